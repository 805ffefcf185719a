# =============================================================================
# model.mk  Reference model tests and the generated test cases
# =============================================================================

MODEL_CASES_DIR := tests/cases
MODEL_CHECK_DIR := build/model/cases

.PHONY: cases cases-check model-test

cases:
	python3 model/gen_cases.py --out $(MODEL_CASES_DIR)

# Regenerates every case beside the committed ones and compares them
cases-check:
	rm -rf $(MODEL_CHECK_DIR)
	python3 model/gen_cases.py --quiet --out $(MODEL_CHECK_DIR)
	for case in $(MODEL_CHECK_DIR)/*/; do \
	  diff -r -q $$case $(MODEL_CASES_DIR)/$$(basename $$case) || exit 1; \
	done

model-test:
	for test in tests/model/test_*.py; do \
	  python3 $$test || exit 1; \
	done
