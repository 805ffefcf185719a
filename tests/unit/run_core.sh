#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_core.sh - build and run the core control and top-level smoke benches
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
    verilator --binary --timing --assert -j 8 -Wno-fatal -Wno-lint -Wno-style \
        --top-module "$bench" -GLANES="$lanes" -Mdir "$work" -o sim \
        +incdir+"$repo/tests/unit" "$repo/tests/unit/$bench.sv" "$@" > "$work.build.log" 2>&1 \
        || { echo "$bench: build failed, see $work.build.log"; return 1; }
    "$work/sim"
}

status=0
for lanes in 4 5; do
    for bench in core_ctrl_tb fgs_smoke_tb; do
        sources="$core_rtl $macros"
        [[ $bench == fgs_smoke_tb ]] && sources="$top_rtl $macros $cells"
        work=$build/$bench.$lanes
        mkdir -p "$work"
        # shellcheck disable=SC2086
        if ${UNIT_SIM:-verilate} "$work" "$bench" "$lanes" "$build" $sources > "$work.log" 2>&1 \
            && grep -q "^BENCH PASS" "$work.log"; then
            grep -E "^(LANES|track_cycles)" "$work.log"
        else
            grep -E "ERROR|FAIL|Error" "$work.log" | head -5
            echo "$bench at LANES $lanes failed, see $work.log"
            status=1
        fi
    done
done
exit $status
