#!/bin/sh
# Four-state reset simulation in Icarus
# Usage: scripts/four_state/run.sh [+skip_reset]   (the plusarg must fail)
set -e
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
work=${QCMP_FOUR_STATE_DIR:-build/four_state}
mkdir -p "$work"
echo "four_state: compiling the RTL with the kit's cell models"
iverilog -g2012 -DQCMP_SRAM_NO_SURVEY -o "$work/qcmp.vvp" -s qcmp_four_state_tb \
  scripts/four_state/qcmp_four_state_tb.sv rtl/*.sv tb/fakeram_256x64_model.sv \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" 2> "$work/compile.log"
echo "four_state: simulating"
vvp -n "$work/qcmp.vvp" "$@" | tee "$work/run.log"
grep -qx "four_state: PASS" "$work/run.log" && ! grep -q "four_state: FAIL" "$work/run.log"
