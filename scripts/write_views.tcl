# Hand-off views

read_db $::env(QCMP_DB)
set out $::env(QCMP_VIEWS_DIR)
file mkdir $out

# Write the abstract, netlist and parasitics
if {![info exists ::env(QCMP_MODE)]} {
  write_abstract_lef -bloat_occupied_layers $out/qcmp.lef
  write_verilog $out/qcmp.v
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/qcmp.spef
  puts "write_views: qcmp.lef, qcmp.v and qcmp.spef in $out"
} else {
  # Read one corner's Liberty
  # Each mode and corner gets a session of its own, because with several
  # corners loaded the model mixes their delays.
  set lists {slow WC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
  foreach library [concat $::env([dict get $lists $::env(QCMP_CORNER)]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
  }

  # Read the mode's SDC without its port drivers
  # write_timing_model counts the clock port's driving cell into every arc,
  # which makes the model's hold look better than the block's, so the view is
  # written from a copy of the SDC without set_driving_cell.
  set name qcmp_$::env(QCMP_MODE)_$::env(QCMP_CORNER)
  set file [open $::env(QCMP_SDC)]
  set text [read $file]
  close $file
  regsub -all -line {^set_driving_cell .*$} $text "" text
  set file [open $out/$name.sdc w]
  puts -nonewline $file $text
  close $file
  set ::clock_tree_built 1
  read_sdc $out/$name.sdc

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_timing_model -library_name $name $out/$name.lib
  puts "write_views: $name.lib in $out"
}
