# Timing repair after the clock tree
# Port delays count from the mean clock arrival at the registers, which exists
# only once the tree is built, so the functional SDC is read again first. The
# flow has dropped SDC_FILE by this stage, so its path comes as QCMP_FUNC_SDC.
set ::clock_tree_built 1
read_sdc $::env(QCMP_FUNC_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize and power the new cells
repair_timing_helper
detailed_placement
source $::env(QCMP_HOOKS)/connect_supplies.tcl
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
