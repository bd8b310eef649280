# Timing path report
# Run through the flow's make (target run, RUN_SCRIPT) with QCMP_DB,
# QCMP_SDC, QCMP_MODE, QCMP_CORNER (slow, typ or fast), QCMP_SPEF (the
# sign-off run's parasitics of that corner), QCMP_CHECK (setup or hold),
# QCMP_TO (an endpoint pin) and QCMP_PATH_REPORT.

puts "report_path: $::env(QCMP_CHECK) to $::env(QCMP_TO), $::env(QCMP_MODE) at $::env(QCMP_CORNER)"
read_db $::env(QCMP_DB)

# Read one corner's Liberty, the SRAM's typical view with it
set lists {slow WC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
foreach library [concat $::env([dict get $lists $::env(QCMP_CORNER)]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(QCMP_SDC)

# Hold the root selects and the scan flops at shift instead of scan_en
# With scan_en held at 1 the timer stops every clock at the clock gates, whose
# CLK to GCLK arcs depend on SE, so the trees below them would carry no clock.
if {$::env(QCMP_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins {u_root_*/*_mux/A2}]
  set_case_analysis 0 [get_pins {u_root_*/*_mux/B2}]
  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]
}

# Read the sign-off run's parasitics
read_spef $::env(QCMP_SPEF)

# Report the path
set endpoint [get_pins $::env(QCMP_TO)]
if {[llength $endpoint] != 1} {
  error "report_path: no single pin $::env(QCMP_TO)"
}
set side [dict get {setup max hold min} $::env(QCMP_CHECK)]
report_checks -path_delay $side -to $endpoint -format full_clock_expanded \
  -fields {slew cap fanout} -digits 4 > $::env(QCMP_PATH_REPORT)
set stream [open $::env(QCMP_PATH_REPORT)]
set text [read $stream]
close $stream
if {![regexp {([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
  error "report_path: no slack in $::env(QCMP_PATH_REPORT)"
}
puts "report_path: slack $slack ps"
