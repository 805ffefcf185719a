#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# unit_sim.sh - one unit bench in Poppy, four-state
# ----------------------------------------------------------------------------
# Runner for tests/unit/run_unit.sh: UNIT_SIM=tools/unit_sim.sh
set -euo pipefail

work=$1
bench=$2
lanes=$3
vectors=$4
shift 4

repo=$(cd "$(dirname "$0")/.." && pwd)
parameter=()
[[ $lanes != - ]] && parameter=(-G "LANES=$lanes")

cd "$work"
poppy sim --top "$bench" "${parameter[@]}" --seed 1 "$repo/tests/unit/$bench.sv" "$@" +vectors="$vectors"
