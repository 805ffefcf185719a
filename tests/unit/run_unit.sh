#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_unit.sh - build and run the datapath unit benches
# ----------------------------------------------------------------------------
# Verilator runs the benches unless UNIT_SIM names another runner, which is
# called as: UNIT_SIM WORK_DIR BENCH LANES VECTOR_DIR SOURCES...
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${1:-$repo/build/unit}")
vectors=$build/vectors
mkdir -p "$vectors"

python3 "$repo/tests/unit/fit_vectors.py" "$vectors"

solver_rtl="$repo/rtl/nls_solver.sv $repo/rtl/sum_scaler.sv $repo/rtl/recip_unit.sv"
lane_rtl="$repo/rtl/jac_lane.sv $repo/rtl/normal_acc.sv"

verilate() {
    local work=$1 bench=$2 lanes=$3 vector_dir=$4
    shift 4
    local parameter=()
    [[ $lanes != - ]] && parameter=(-GLANES="$lanes")
    verilator --binary --timing --assert -j 8 -Wno-fatal -Wno-lint -Wno-style \
        --top-module "$bench" "${parameter[@]}" -Mdir "$work" -o sim \
        "$repo/tests/unit/$bench.sv" "$@" > "$work.build.log" 2>&1 \
        || { echo "$bench: build failed, see $work.build.log"; return 1; }
    "$work/sim" +vectors="$vector_dir"
}

# bench name, lanes (or - for none), sources
run_bench() {
    local bench=$1 lanes=$2
    shift 2
    local work=$build/$bench.$lanes
    mkdir -p "$work"
    ${UNIT_SIM:-verilate} "$work" "$bench" "$lanes" "$vectors" "$@" > "$work.log" 2>&1 \
        || { tail -5 "$work.log"; return 1; }
    grep -E "FIGURE|passed" "$work.log"
    grep -q "^0*[1-9][0-9]* passed, 0 failed" "$work.log"
}

status=0
run_bench nls_solver_tb - $solver_rtl || status=1
for lanes in 4 5; do
    run_bench datapath_tb "$lanes" $lane_rtl $solver_rtl || status=1
done
exit $status
