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

remove_fillers
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc qcmp_eco_clamp {value low high} {
  return [expr {max($low, min($high, $value))}]
}

# Buffer every output port that its driver feeds straight
# The flow buffers the ports before the chains exist, and a scan output that
# was left on its tie cell is driven from the chain tail alone.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ([string match BUF* [[[$driver getInst] getMaster] getName]]
      && [llength [$net getITerms]] == 1)} {
    continue
  }
  # The port keeps its net, which may carry the port's name: the driver and
  # the other loads move to a new net that feeds the buffer
  set name "[string map {\[ _ \] {}} [$bterm getName]]_port_buffer_eco"
  set inst [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $name]
  set feed [odb::dbNet_create $block "${name}_feed"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $feed
  }
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $net
  set box [$bterm getBBox]
  set x [qcmp_eco_clamp [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$core xMin] + 2 * $dbu}] [expr {[$core xMax] - 4 * $dbu}]]
  set y [qcmp_eco_clamp [expr {([$box yMin] + [$box yMax]) / 2}] [expr {[$core yMin] + 2 * $dbu}] [expr {[$core yMax] - 4 * $dbu}]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr port_buffers
  puts "eco: [$bterm getName] buffered by $name, driven by [[$driver getInst] getName]"
}
puts "eco: $port_buffers output ports buffered"

# Clock the SRAMs later
# Their branch from the register tree reaches the SRAM clock pins ahead of
# the earliest register (about 15 ps at SS on route-r2), which widens the
# clock's skew. One more clock buffer beside each pin delays it, where the
# SRAM's own outputs have that delay and the setup margin as slack. The
# buffer's new net has no extracted wire here, so QCMP_ECO_SRAM_DELAY is the
# delay that sign-off read after routing (29 ps at SS in eco-r2), not the
# one that this session sees.
set sram_buffer BUFx4f_ASAP7_75t_L
set sram_delay $::env(QCMP_ECO_SRAM_DELAY)
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
      continue
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set slack 1e9
    foreach path [find_timing_paths -from [get_pins $pin_name] -path_delay max -group_path_count 1] {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
    if {$slack - $sram_delay < $::env(QCMP_ECO_SETUP_MARGIN)} {
      puts [format "eco: %s launches with %.1f ps of setup slack, left alone" $pin_name $slack]
      continue
    }
    set name "[$inst getName]_clock_eco"
    set buffer [odb::dbInst_create $block [$db findMaster $sram_buffer] $name]
    set out [odb::dbNet_create $block "${name}_net"]
    $out setSigType CLOCK
    $iterm disconnect
    $iterm connect $out
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    lassign [$iterm getAvgXY] found dx dy
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lassign [[$other getInst] getLocation] dx dy
      }
    }
    lassign [$iterm getAvgXY] found px py
    $buffer setLocation [expr {($dx + $px) / 2}] [expr {($dy + $py) / 2}]
    $buffer setPlacementStatus PLACED
    incr sram_buffers
    puts [format "eco: %s clocked through %s, %.1f ps of setup slack from it" $pin_name $name $slack]
  }
}
puts "eco: $sram_buffers SRAM clock pins delayed"

# Bring the latest port registers to an earlier leaf of their tree
# The specification holds the port registers within 30 ps of their mean
# arrival at every corner in func. A register later than the mean by more
# than QCMP_ECO_PORT_LATE (ps, at SS) moves to the nearest leaf net whose
# registers are clocked no later than the mean, and no more than 10 ps
# before it, and that comes from the same clock gate or root.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set port_insts [dict create]
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {![get_property $pin is_port]} {
    dict set port_insts [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
  }
}
# The source of a clock net: the first cell above it that is not a clock
# buffer (a clock gate or a root), with the count of inverters on the way. A
# register may move only to a leaf with the same source.
proc qcmp_eco_clock_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "port:[$net getName]/$inverted"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {1 - $inverted}]
    } elseif {![string match BUF* $master]} {
      return "[$inst getName]/$inverted"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "eco: no clock source above [$net getName]"
}
set port_moves 0
foreach clock_name {clk} {
  set arrivals [dict create]
  set leaf_sum [dict create]
  set leaf_count [dict create]
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst_name [[$iterm getInst] getName]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    if {[dict exists $port_insts $inst_name]} {
      dict set arrivals $inst_name $arrival
    }
    # Leaf nets: the mean arrival of the registers on each
    set net_name [[$iterm getNet] getName]
    dict incr leaf_count $net_name
    dict set leaf_sum $net_name [expr {([dict exists $leaf_sum $net_name] ? [dict get $leaf_sum $net_name] : 0.0) + $arrival}]
  }
  if {[dict size $arrivals] == 0} {
    continue
  }
  set sum 0.0
  dict for {inst_name arrival} $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set mean [expr {$sum / [dict size $arrivals]}]

  set leaves {}
  dict for {net_name count} $leaf_count {
    set leaf_mean [expr {[dict get $leaf_sum $net_name] / $count}]
    if {$leaf_mean <= $mean && $leaf_mean >= $mean - 10.0} {
      set driver ""
      foreach iterm [[$block findNet $net_name] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver ne ""} {
        lassign [$driver getAvgXY] found x y
        lappend leaves [list $net_name $x $y $leaf_mean [qcmp_eco_clock_source [$block findNet $net_name]]]
      }
    }
  }
  puts [format "eco: %d %s port registers, mean arrival %.1f ps at SS, %d leaf nets near the mean" \
    [dict size $arrivals] $clock_name $mean [llength $leaves]]
  dict for {inst_name arrival} $arrivals {
    if {$arrival - $mean <= $::env(QCMP_ECO_PORT_LATE)} {
      continue
    }
    set clock_pin [[$block findInst $inst_name] findITerm CLK]
    lassign [$clock_pin getAvgXY] found px py
    set source [qcmp_eco_clock_source [$clock_pin getNet]]
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
      lassign $leaf net_name x y leaf_mean leaf_source
      if {$leaf_source ne $source} {
        continue
      }
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq "" || $best_distance > 40 * $dbu} {
      puts [format "eco: port register %s at %.1f ps has no leaf near the mean within 40 um below %s" $inst_name $arrival $source]
      continue
    }
    set old_net [[$clock_pin getNet] getName]
    $clock_pin disconnect
    $clock_pin connect [$block findNet [lindex $best 0]]
    incr port_moves
    puts [format "eco: port register %s at %.1f ps (mean %.1f) moved from %s to %s (%.1f ps, %.1f um), both below %s" \
      $inst_name $arrival $mean $old_net [lindex $best 0] [lindex $best 3] [expr {$best_distance / double($dbu)}] $source]
  }
}
puts "eco: $port_moves port registers moved to earlier leaves"

# Repair slew, setup and hold in func
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_design -slew_margin $::env(QCMP_ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(QCMP_ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(QCMP_ECO_FUNC_HOLD_MARGIN)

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
