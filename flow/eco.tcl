# Timing ECO on the routed database
# Run through the flow's make (target run, FLOW_VARIANT=eco), which sets the
# platform's Liberty lists, rules and results folder. QCMP_BASE_DB names the
# routed database, QCMP_HOLD_TARGETS the hold misses of the test modes. The
# result is written as the ECO variant's globally routed database, which the
# flow's own steps then route in detail and report.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(QCMP_BASE_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(QCMP_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(QCMP_HOOKS)/layer_rc.tcl
set_propagated_clock [all_clocks]

# Extract the routed wires for both corners
# The tech LEF gives the cuts no resistance. Use the platform's via figures
# (setRC.tcl, there in kohm) so that extraction counts them.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_base.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
file delete $spef
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Note every instance, to find what the repair changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew, setup and hold in func
remove_fillers
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_design -slew_margin $::env(QCMP_ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(QCMP_ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(QCMP_ECO_HOLD_MARGIN)

# Delay the capture and shift hold misses at their endpoints
# Functional repair cannot see these paths. Each endpoint gets hold cells on
# its own input, enough for both corners, and only where func setup can spare
# their delay. The delays (ps, SS then FF) are the kit's Liberty figures at a
# light load.
set hold_cells {
  HB1xp67_ASAP7_75t_R {28.0 15.0}
  HB2xp67_ASAP7_75t_R {42.0 22.0}
  HB3xp67_ASAP7_75t_R {58.0 29.0}
  HB4xp67_ASAP7_75t_R {75.0 38.0}
}
set needs [dict create]
foreach targets $::env(QCMP_HOLD_TARGETS) {
  set stream [open $targets]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s+(slow|fast)\s+(-?[0-9.]+)\s*$} $line -> pin_name corner need]} {
      set pair [expr {[dict exists $needs $pin_name] ? [dict get $needs $pin_name] : {0.0 0.0}}]
      set index [expr {$corner eq "slow" ? 0 : 1}]
      lset pair $index [expr {max([lindex $pair $index], $need)}]
      dict set needs $pin_name $pair
    }
  }
  close $stream
}
set delayed 0
set skipped 0
set inserted 0
dict for {pin_name need} $needs {
  lassign $need need_slow need_fast
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    puts "eco: no pin $pin_name"
    incr skipped
    continue
  }

  # Take the smallest cell that covers both corners, else a chain of the largest
  set cells {}
  foreach {cell delays} $hold_cells {
    if {[lindex $delays 0] >= $need_slow && [lindex $delays 1] >= $need_fast} {
      set cells [list $cell]
      break
    }
  }
  if {$cells eq ""} {
    lassign [dict get $hold_cells $cell] slow fast
    set count [expr {max(int(ceil($need_slow / $slow)), int(ceil($need_fast / $fast)))}]
    set cells [lrepeat $count $cell]
  }
  set cost 0.0
  foreach cell $cells {
    set cost [expr {$cost + [lindex [dict get $hold_cells $cell] 0]}]
  }
  set setup [get_property $pin slack_max]
  if {[llength $cells] > 4 || $setup - $cost < $::env(QCMP_ECO_SETUP_MARGIN)} {
    puts [format "eco: %s needs %d cells, func setup slack %.1f ps, left alone" $pin_name [llength $cells] $setup]
    incr skipped
    continue
  }
  foreach cell $cells {
    incr inserted
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold_$inserted -net_name eco_hold_${inserted}_net
  }
  incr delayed
}
puts "eco: $delayed test-mode hold endpoints delayed by $inserted cells, $skipped left alone"

# Legalize what changed, with every other cell locked. Where the new cells
# do not fit among locked ones, legalize again with all cells free.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set failed [catch {detailed_placement} message]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$failed} {
  puts "eco: legalizing with the other cells locked failed ($message), legalizing with all cells free"
  detailed_placement
}
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed_insts $inst
  }
}
puts "eco: [llength $changed_insts] cells new, resized or moved"
if {[llength $changed_insts] == 0} {
  puts "eco: nothing to change, the routed database stands"
  exit
}

# Route every signal net again
# An incremental detailed route of the changed nets on the routed database
# ran into hundreds of thousands of violations and ran out of memory, so the
# wires are taken out and the nets routed again from global routing.
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr routed
  }
}
puts "eco: wires of $routed nets taken out"
source $::env(QCMP_HOOKS)/connect_supplies.tcl
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt -congestion_iterations 30 -verbose
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
puts "eco: written with [llength $changed_insts] cells new, resized or moved"
