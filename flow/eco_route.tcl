# Global routing of the ECO's database
# Run through the flow's make (target run, FLOW_VARIANT=eco) after
# flow/eco.tcl, which writes 5_0_eco.odb with every signal wire taken out.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_0_eco.odb
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/5_0_eco.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(QCMP_HOOKS)/layer_rc.tcl
set_propagated_clock [all_clocks]

# Route every signal net
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt -congestion_iterations 30 -verbose
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
puts "eco_route: globally routed database written"
