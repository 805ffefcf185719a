#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_core.sh - build and run the front-end, core and smoke benches
# ----------------------------------------------------------------------------
# Verilator runs the benches unless UNIT_SIM names another runner, which is
# called as: UNIT_SIM WORK_DIR BENCH LANES VECTOR_DIR SOURCES...
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${1:-$repo/build/unit}")
mkdir -p "$build"

# The macro models print every access unless VERBOSE is 0, so the benches
# read quiet copies.
kit=$PDK_ROOT/sky130A/libs.ref
macros=""
mkdir -p "$build/models"
for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
    sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
        "$kit/sky130_sram_macros/verilog/$macro.v" > "$build/models/$macro.v"
    macros="$macros $build/models/$macro.v"
done
cells="-DFUNCTIONAL -DUNIT_DELAY= -v $kit/sky130_fd_sc_hd/verilog/primitives.v
       -v $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
core_rtl="$repo/rtl/win_buffer.sv $repo/rtl/psf_table.sv $repo/rtl/track_ctrl.sv $repo/rtl/result_out.sv
          $repo/rtl/sram_256x32.sv $repo/rtl/sram_512x32.sv"
top_rtl=$(ls "$repo"/rtl/*.sv)

verilate() {
    local work=$1 bench=$2 lanes=$3
    shift 4
    local parameter=()
    [[ $lanes != - ]] && parameter=(-GLANES="$lanes")
    verilator --binary --timing --assert -j 8 -Wno-fatal -Wno-lint -Wno-style \
        --top-module "$bench" "${parameter[@]}" -Mdir "$work" -o sim \
        +incdir+"$repo/tests/unit" "$repo/tests/unit/$bench.sv" "$@" > "$work.build.log" 2>&1 \
        || { echo "$bench: build failed, see $work.build.log"; return 1; }
    "$work/sim"
}

# bench, lanes (or - for none), sources
run_bench() {
    local bench=$1 lanes=$2
    shift 2
    local work=$build/$bench.$lanes
    mkdir -p "$work"
    if ${UNIT_SIM:-verilate} "$work" "$bench" "$lanes" "$build" "$@" > "$work.log" 2>&1 \
        && grep -q "^BENCH PASS" "$work.log"; then
        grep -E "^(LANES|track_cycles|$bench:)" "$work.log" || true
    else
        grep -E "ERROR|FAIL|Error" "$work.log" | head -5
        echo "$bench at LANES $lanes failed, see $work.log"
        return 1
    fi
}

# The front-end benches take the whole RTL and find their units in it.
status=0
for bench in win_capture_tb pix_fifo_tb pix_correct_tb frontend_tb; do
    # shellcheck disable=SC2086
    run_bench "$bench" - $top_rtl $macros $cells || status=1
done
for lanes in 4 5; do
    # shellcheck disable=SC2086
    run_bench core_ctrl_tb "$lanes" $core_rtl $macros || status=1
    # shellcheck disable=SC2086
    run_bench fgs_smoke_tb "$lanes" $top_rtl $macros $cells || status=1
done
exit $status
