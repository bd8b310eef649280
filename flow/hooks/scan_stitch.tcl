# Scan chain stitching
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Name the clock roots with their shift groups. The register root shifts
# with g0 but is a tree of its own, so its flops form a segment of their own.
set roots {u_root_g0 0 u_root_reg 0 u_root_g1 1 u_root_g2 2 u_root_g3 3}
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]

# List the input signal pins of a cell
proc qcmp_scan_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Find the output net of a cell
proc qcmp_scan_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Find the driver pin of a net, or "" for a port or an undriven net
proc qcmp_scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Find the root that clocks a net, back through clock gates, buffers and
# inverters
proc qcmp_scan_root {net roots} {
  set id [$net getId]
  if {[info exists ::qcmp_scan_root_of($id)]} {
    return $::qcmp_scan_root_of($id)
  }
  set root ""
  set driver [qcmp_scan_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set inputs [qcmp_scan_inputs $inst]
    if {[regexp {^([^/]+)/} [$inst getName] -> top] && [dict exists $roots $top]} {
      set root $top
    } elseif {[regexp {^ICG} $master]} {
      set root [qcmp_scan_root [[$inst findITerm CLK] getNet] $roots]
    } elseif {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
      set root [qcmp_scan_root [[lindex $inputs 0] getNet] $roots]
    }
  }
  set ::qcmp_scan_root_of($id) $root
  return $root
}

# Find the net that a port reaches through its input buffers
proc qcmp_scan_port_net {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  while {[llength [$net getITerms]] == 1} {
    set load [lindex [$net getITerms] 0]
    set inst [$load getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      break
    }
    set net [qcmp_scan_output $inst]
  }
  return $net
}

# Order units over a strip in rows of about one unit spacing, west to east
# and back, starting at the end nearer to the given point
proc qcmp_scan_serpentine {units x y} {
  if {[llength $units] < 2} {
    return $units
  }
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set x_span [expr {max(0.27, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_span [expr {max(0.27, [tcl::mathfunc::max {*}$ys] - $y_low)}]
  set band [expr {max(0.27, sqrt($x_span * $y_span / [llength $units]))}]
  set keyed {}
  foreach unit $units {
    set row [expr {int(([lindex $unit 1] - $y_low) / $band)}]
    set key [expr {$row % 2 ? -[lindex $unit 0] : [lindex $unit 0]}]
    lappend keyed [list $row $key $unit]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
  set first [lindex $ordered 0]
  set last [lindex $ordered end]
  if {abs([lindex $last 0] - $x) + abs([lindex $last 1] - $y) <
      abs([lindex $first 0] - $x) + abs([lindex $first 1] - $y)} {
    set ordered [lreverse $ordered]
  }
  return $ordered
}

# Place a cell on the row and site nearest to a point
proc qcmp_scan_place {block inst x y} {
  set dbu [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs([$box yMin] - $y * $dbu)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site [$row getSpacing]
  set column [expr {round(($x * $dbu - [$box xMin] - $width / 2.0) / $site)}]
  set column [expr {max(0, min($column, ([$box xMax] - [$box xMin] - $width) / $site))}]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {[$box xMin] + $column * $site}] [$box yMin]
  $inst setPlacementStatus PLACED
}

# Count the chains from the scan ports
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  if {[$block findBTerm "scan_out\[$chains\]"] eq "NULL"} {
    utl::error FLW 931 "scan_in\[$chains\] has no scan_out twin"
  }
  incr chains
}
if {$chains == 0} {
  utl::error FLW 932 "no scan_in ports"
}

# Collect the scan flops with their places and shift groups
array unset ::qcmp_scan_root_of
set flops {}
set unrooted {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set root [expr {$clock eq "NULL" ? "" : [qcmp_scan_root $clock $roots]}]
  if {$root eq ""} {
    lappend unrooted [$inst getName]
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict set flops [$inst getName] [list $x $y [dict get $roots $root] $root $inst]
}
if {[llength $unrooted] > 0} {
  utl::error FLW 933 "[llength $unrooted] scan flops hang on no group root: [join [lrange $unrooted 0 4] {, }]"
}
set flop_count [dict size $flops]

# Keep each synchronizer's first stage directly ahead of its second stage,
# so that no chain ends on it and its output feeds only the next stage
set paired {}
set units {}
dict for {name flop} $flops {
  if {![regexp {sync/first_stage} $name]} {
    continue
  }
  set net [[[lindex $flop 4] findITerm QN] getNet]
  set next ""
  for {set depth 0} {$depth < 4 && $next eq ""} {incr depth} {
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[dict exists $flops [$inst getName]] && [[$load getMTerm] getName] eq "D"} {
        set next [$inst getName]
        break
      }
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [llength [qcmp_scan_inputs [$load getInst]]] == 1} {
        set net [qcmp_scan_output [$load getInst]]
        break
      }
    }
  }
  if {$next eq "" || [lindex [dict get $flops $next] 2] != [lindex $flop 2]} {
    utl::error FLW 934 "synchronizer stage $name has no second stage in its group"
  }
  lappend units [concat [lrange $flop 0 3] [list [list $name $next]]]
  lappend paired $name $next
}
dict for {name flop} $flops {
  if {$name ni $paired} {
    lappend units [concat [lrange $flop 0 3] [list [list $name]]]
  }
}
puts "scan: $flop_count scan flops, [expr {[llength $paired] / 2}] synchronizers kept in pairs, $chains chains"

# Cut the die into one strip a chain, west to east, with lengths equal
# within one flop. A pair that would straddle a cut waits for the next strip.
set base [expr {$flop_count / $chains}]
set extra [expr {$flop_count % $chains}]
set strips {}
set strip {}
set filled 0
set waiting {}
set chain 0
set target [expr {$base + ($chain < $extra)}]
foreach unit [lsort -real -index 0 $units] {
  lappend waiting $unit
  set left {}
  foreach candidate $waiting {
    set size [llength [lindex $candidate 4]]
    if {$filled + $size <= $target} {
      lappend strip $candidate
      incr filled $size
    } else {
      lappend left $candidate
    }
    if {$filled == $target && $chain < $chains - 1} {
      lappend strips $strip
      set strip {}
      set filled 0
      incr chain
      set target [expr {$base + ($chain < $extra)}]
    }
  }
  set waiting $left
}
if {[llength $waiting] > 0} {
  utl::error FLW 935 "[llength $waiting] flops left over after the last strip"
}
lappend strips $strip

# Give a strip without g0 flops the nearest g0 flop of another strip for
# its tail, in exchange for its own flop nearest to that one
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lindex $strips $chain]
  if {[lsearch -exact -index 2 $strip 0] >= 0} {
    continue
  }
  set xs [lmap unit $strip {lindex $unit 0}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set best ""
  for {set donor 0} {$donor < $chains} {incr donor} {
    set others [lindex $strips $donor]
    if {[llength [lsearch -all -exact -index 2 $others 0]] < 2} {
      continue
    }
    foreach index [lsearch -all -exact -index 2 $others 0] {
      set unit [lindex $others $index]
      if {[llength [lindex $unit 4]] != 1} {
        continue
      }
      set distance [expr {max(0.0, $x_low - [lindex $unit 0], [lindex $unit 0] - $x_high)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $donor $index]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 936 "no g0 flop can end chain $chain"
  }
  lassign $best distance donor index
  set others [lindex $strips $donor]
  set gift [lindex $others $index]
  set swap ""
  for {set own 0} {$own < [llength $strip]} {incr own} {
    set unit [lindex $strip $own]
    if {[llength [lindex $unit 4]] != 1} {
      continue
    }
    set distance [expr {abs([lindex $unit 0] - [lindex $gift 0]) + abs([lindex $unit 1] - [lindex $gift 1])}]
    if {$swap eq "" || $distance < [lindex $swap 0]} {
      set swap [list $distance $own]
    }
  }
  set own [lindex $swap 1]
  lset strips $donor [lreplace $others $index $index [lindex $strip $own]]
  lset strips $chain [lreplace $strip $own $own $gift]
  puts [format "scan: chain %d takes its tail from chain %d, %.1f um away" $chain $donor [lindex $best 0]]
}

# Order each strip by group and root, then by place
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lindex $strips $chain]
  set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  set order {}
  foreach {root group} $roots {
    set segment [lsearch -all -inline -exact -index 3 $strip $root]
    if {[llength $segment] == 0} {
      continue
    }
    set segment [qcmp_scan_serpentine $segment $x $y]
    set order [concat $order $segment]
    set x [lindex $segment end 0]
    set y [lindex $segment end 1]
  }

  # Move the g0 unit nearest the end of the chain to the tail
  set tail ""
  set best ""
  for {set index 0} {$index < [llength $order]} {incr index} {
    set unit [lindex $order $index]
    if {[lindex $unit 2] != 0} {
      continue
    }
    set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set tail $index
    }
  }
  if {$tail eq ""} {
    utl::error FLW 936 "chain $chain has no g0 flop for its tail"
  }
  set unit [lindex $order $tail]
  set order [concat [lreplace $order $tail $tail] [list $unit]]
  lappend orders [concat {*}[lmap unit $order {lindex $unit 4}]]
}

# Put every scan enable on scan_en
set scan_enable [qcmp_scan_port_net $block scan_en]
dict for {name flop} $flops {
  set pin [[lindex $flop 4] findITerm SE]
  if {[$pin getNet] ne $scan_enable} {
    $pin disconnect
    $pin connect $scan_enable
  }
}

# Stitch each chain: head latch, flops, lockup latches, tail to scan_out
set summary {}
set latch_total 0
set wire_total 0.0
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set first [lindex [dict get $flops [lindex $order 0]] 4]
  set g0_clock ""
  foreach name $order {
    if {[lindex [dict get $flops $name] 2] == 0} {
      set g0_clock [[[lindex [dict get $flops $name] 4] findITerm CLK] getNet]
      break
    }
  }

  # Add the head latch in g0, fed by scan_in
  set head [odb::dbInst_create $block $latch_master "scan_head_$chain"]
  [$head findITerm D] connect [qcmp_scan_port_net $block "scan_in\[$chain\]"]
  [$head findITerm CLK] connect $g0_clock
  set output [odb::dbNet_create $block "scan_head_${chain}_q"]
  [$head findITerm Q] connect $output
  set place [dict get $flops [lindex $order 0]]
  qcmp_scan_place $block $head [lindex $place 0] [lindex $place 1]

  set group 0
  set latches 1
  set counts {0 0 0 0}
  set x [lindex $place 0]
  set y [lindex $place 1]
  set wire 0.0
  set previous $head
  foreach name $order {
    set flop [dict get $flops $name]
    set inst [lindex $flop 4]

    # Add a lockup latch on the earlier group's clock when the group rises.
    # A chain after the head latch needs none, since that latch is in g0.
    if {[lindex $flop 2] > $group} {
      if {$previous ne $head} {
        set lockup [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_g$group"]
        [$lockup findITerm D] connect $output
        [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set output [odb::dbNet_create $block "scan_lockup_${chain}_g${group}_q"]
        [$lockup findITerm Q] connect $output
        qcmp_scan_place $block $lockup [expr {($x + [lindex $flop 0]) / 2.0}] [expr {($y + [lindex $flop 1]) / 2.0}]
        incr latches
      }
      set group [lindex $flop 2]
    }

    # Feed SI from the element before
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $output
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "${name}_scan"]
      [$inst findITerm QN] connect $output
    }
    lset counts [lindex $flop 2] [expr {[lindex $counts [lindex $flop 2]] + 1}]
    set wire [expr {$wire + abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
    set x [lindex $flop 0]
    set y [lindex $flop 1]
    set previous $inst
  }

  # Drive scan_out from the tail in place of the tie cell
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver [qcmp_scan_driver $port_net]
  set tie_net ""
  if {$driver ne "" && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
    set tie_net $port_net
    $port disconnect
    $port connect $output
  } elseif {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [lindex [qcmp_scan_inputs [$driver getInst]] 0]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $output
  } else {
    utl::error FLW 937 "scan_out\[$chain\] is not driven by a tie cell"
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set tie [qcmp_scan_driver $tie_net]
    if {[llength [$tie_net getITerms]] == 1 && $tie ne "" &&
        [regexp {^TIE} [[[$tie getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
  }

  set length [llength $order]
  incr latch_total $latches
  set wire_total [expr {$wire_total + $wire}]
  puts [format "scan: chain %2d %-12s %-13s %4d flops (g0 %3d g1 %3d g2 %3d g3 %3d) %d latches %4d inversions (%s) %6.0f um" \
    $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $length {*}$counts $latches $length \
    [expr {$length % 2 ? "odd" : "even"}] $wire]
  lappend summary $length
}

# Report the balance
set shortest [tcl::mathfunc::min {*}$summary]
set longest [tcl::mathfunc::max {*}$summary]
puts [format "scan: %d chains, %d to %d flops, %d flops and %d latches stitched, %.0f um between elements" \
  $chains $shortest $longest $flop_count $latch_total $wire_total]
if {$longest - $shortest > 1} {
  utl::error FLW 938 "chain lengths differ by [expr {$longest - $shortest}] flops"
}

# Buffer the test inputs at their pins
# The flow buffers the ports before the chains exist, and it skips inputs
# under case analysis, so scan_en and test_mode get their buffers here. Each
# scan input also gets a hold cell, because the shift SDC lets scan_in change
# at the mean clock arrival of g0 and the flow repairs hold in func only.
proc qcmp_scan_buffer_port {block port masters} {
  set db [ord::get_db]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [$net getITerms]
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set feed $net
  set index 0
  foreach master $masters {
    set name "[string map {\[ _ \] {}} $port]_port_buffer_$index"
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set out [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $out
    qcmp_scan_place $block $inst [expr {$x + 1.0 + $index}] $y
    set feed $out
    incr index
  }
  foreach load $loads {
    $load disconnect
    $load connect $feed
  }
  puts "scan: $port buffered by [join $masters { and }] ahead of [llength $loads] loads"
}

qcmp_scan_buffer_port $block scan_en {BUFx2_ASAP7_75t_R}
qcmp_scan_buffer_port $block test_mode {BUFx2_ASAP7_75t_R}
for {set chain 0} {$chain < $chains} {incr chain} {
  qcmp_scan_buffer_port $block "scan_in\[$chain\]" {BUFx2_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
}
