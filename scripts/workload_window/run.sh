#!/bin/sh
# Workload phase times on the RTL
# Usage: scripts/workload_window/run.sh   (make workload-window)
set -e
work=${QCMP_WINDOW_DIR:-build/workload_window}
mkdir -p "$work"
echo "workload_window: building the bench with the probe"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir "$work/obj" --cc --main --exe --prefix Vbench \
  --top-module qcmp_tb -o bench --x-initial unique --x-assign unique -Itb -Irtl \
  scripts/workload_window/cells.sv tb/fakeram_256x64_model.sv rtl/*.sv tb/qcmp_tb.sv \
  scripts/workload_window/probe.sv > "$work/build.log" 2>&1
make -s -C "$work/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$work/build.log" 2>&1
from_ns=$(sed -n 's/^from_ns = \([0-9]*\)$/\1/p' signoff/qcmp.toml)
to_ns=$(sed -n 's/^to_ns = \([0-9]*\)$/\1/p' signoff/qcmp.toml)
echo "workload_window: running the workload, power window ${from_ns:-none} to ${to_ns:-none} ns"
"$work/obj/bench" +verilator+seed+1 +test=workload +period_ns=0.9375 +from_ns=${from_ns:-0} +to_ns=${to_ns:-0} \
  > "$work/run.log"
grep -q "^BENCH PASS" "$work/run.log"
grep "^PROBE\|^case\|^workload\|^qcmp_tb" "$work/run.log"
