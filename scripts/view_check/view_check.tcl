# Chip-side timing of one qcmp model

set work $::env(VIEW_CHECK_WORK)

# Read the chip flops and the block model
foreach library $::env(VIEW_CHECK_LIBRARIES) {
  read_liberty $library
}
read_liberty $::env(VIEW_CHECK_MODEL)

# Link the wrapper and apply the chip side
read_verilog $work/chip.v
link_design qcmp_chip
read_sdc $work/chip.sdc
read_sdf $work/chip.sdf
puts "view_check: linked qcmp_chip with [llength [get_cells *]] cells"

# Record what the annotation and the loads reached
file delete $work/loads.rpt
report_annotated_delay -report_unannotated > $work/annotated_delay.rpt
report_annotated_check -setup -hold -report_unannotated > $work/annotated_check.rpt
foreach net [get_nets -quiet {out_data[0] out_valid run0_ready reg_rdata[0] scan_out[0]}] {
  report_net -digits 3 [get_full_name $net] >> $work/loads.rpt
}

# Report the clock latencies, with the model's own
report_clock_latency -include_internal_latency -digits 3 > $work/latency.rpt

# Write the worst slack of each port
set ports [open $work/ports.tsv]
gets $ports
set file [open $work/slacks.tsv w]
puts $file "port\tsetup_ps\thold_ps"
while {[gets $ports line] >= 0} {
  lassign [split $line "\t"] port direction group endpoint
  if {$endpoint eq "-"} continue
  set pin [get_pins $endpoint]
  puts $file "$port\t[get_property $pin slack_max]\t[get_property $pin slack_min]"
}
close $file
close $ports
puts "view_check: port slacks in $work/slacks.tsv"

# Report the worst boundary paths
report_checks -path_delay max -to [get_pins u_qcmp/*] -format full_clock_expanded -digits 3 > $work/paths.rpt
report_checks -path_delay min -to [get_pins u_qcmp/*] -format full_clock_expanded -digits 3 >> $work/paths.rpt
report_checks -path_delay max -from [get_pins u_qcmp/*] -format full_clock_expanded -digits 3 >> $work/paths.rpt
report_checks -path_delay min -from [get_pins u_qcmp/*] -format full_clock_expanded -digits 3 >> $work/paths.rpt
puts "view_check: done"
