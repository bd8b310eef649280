# Stage report
# Run through the flow's make (target run, RUN_SCRIPT) with QCMP_DB set to a
# database of this flow and QCMP_SDC to the SDC that the stage wrote.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(QCMP_DB)
read_sdc $::env(QCMP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report slack at both corners
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end

# Count cells, flops and the SLVT share
set block [ord::get_db_block]
set cells 0
set physical 0
set macros 0
set flops 0
set latches 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] ne "CORE"} {
    incr physical
    continue
  }
  incr cells
  set name [$master getName]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[regexp {^(SDF|DFF)} $name]} {
    incr flops
  }
  if {[regexp {^DLL} $name]} {
    incr latches
  }
}
puts [format "report: cells %d, tap and end cells %d, macros %d, flops %d, latches %d, SLVT %d (%.1f%%)" \
  $cells $physical $macros $flops $latches $slvt [expr {100.0 * $slvt / $cells}]]
report_design_area
