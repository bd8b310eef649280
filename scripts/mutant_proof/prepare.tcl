# Flat miter for the mutant proofs
yosys -import

set work $::env(MUTANT_WORK)
set snapshot_tags $::env(SNAPSHOT_TAGS)

# Read both copies, with the SRAM wrapper as a black box
read_verilog -icells scripts/mutant_proof/icg_model.v
read_slang --no-implicit-memories --blackboxed-module qcmp_sram_256x64 \
  -G SNAPSHOT_TAGS=$snapshot_tags --top tomb_check_miter \
  rtl/qcmp_tomb_check.sv rtl/qcmp_clock_gate.sv rtl/qcmp_sram_256x64.sv \
  tb/fakeram_256x64_model.sv $work/qcmp_tomb_check_mutant.sv \
  scripts/mutant_proof/tomb_check_miter.sv
hierarchy -check -top tomb_check_miter
yosys proc
flatten
opt_clean

# Clock every gated flop from clk with its gate enable
formalff -declockgate
opt_clean
select -assert-none {t:$dlatch t:$_DLATCH_*}
select -assert-none {t:$dff t:$dffe %u w:clk %co1:+[CLK] %d}

write_rtlil $work/flat.il
