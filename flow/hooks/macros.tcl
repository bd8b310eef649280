# SRAM row along the north edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_urx - $core_llx}]

# Find the SRAMs by bank and word, west to east
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  # Accept the instance names u_sram_b<bank>_w<word> and those of a
  # generate loop, g_bank[<bank>].g_word[<word>]
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {u_sram_b([01])_w([0-4])} $name -> bank word]
      && ![regexp {g_bank\[([01])\]\.g_word\[([0-4])\]} $name -> bank word]} {
    utl::error FLW 901 "macro [$inst getName] is not a tombstone SRAM"
  }
  lappend srams [list [expr {$bank * 5 + $word}] $inst]
}
if {[llength $srams] != 10} {
  utl::error FLW 902 "found [llength $srams] SRAMs, expected 10"
}
set srams [lsort -integer -index 0 $srams]

set master [[lindex $srams 0 1] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

# Spread five mirrored pairs over the width. The pair's west SRAM is
# mirrored (MY) so that both pin edges face the channel between them, and
# adjacent pairs stand back to back, 1 um apart.
set back_gap 1.0
set channel [expr {($core_width - 10 * $sram_width - 4 * $back_gap) / 5.0 - 0.1}]
if {$channel < 3.0} {
  utl::error FLW 903 [format "core %.2f um wide leaves a %.2f um pin channel" $core_width $channel]
}

# Sit flush with the north core edge; 42 um is a whole number of M4 pitches
set y [expr {$core_ury - $sram_height}]

# Put each pin centre, 0.012 um in from the pin edge, on an M5 track
# (offset 0.012, pitch 0.048): the pin edge of an R0 SRAM on a multiple of
# 0.048 um, that of an MY SRAM 0.024 um past one
proc qcmp_snap_up {x offset} {
  return [expr {ceil(($x - $offset) / 0.048 - 1e-6) * 0.048 + $offset}]
}

set cursor $core_llx
set columns {}
for {set pair 0} {$pair < 5} {incr pair} {
  set west_pins [qcmp_snap_up [expr {$cursor + $sram_width}] 0.024]
  set east_pins [qcmp_snap_up [expr {$west_pins + $channel}] 0.0]
  lappend columns [list $west_pins $east_pins]
  set cursor [expr {$east_pins + $sram_width + $back_gap}]
}

# Centre the row by a whole number of tracks
set shift [expr {floor(($core_urx - ($cursor - $back_gap)) / 2.0 / 0.048) * 0.048}]
set placements {}
for {set pair 0} {$pair < 5} {incr pair} {
  lassign [lindex $columns $pair] west_pins east_pins
  set west_pins [expr {$west_pins + $shift}]
  set east_pins [expr {$east_pins + $shift}]
  set west [lindex $srams [expr {2 * $pair}] 1]
  set east [lindex $srams [expr {2 * $pair + 1}] 1]
  place_macro -macro_name [$west getName] -location [list [expr {$west_pins - $sram_width}] $y] \
    -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list $east_pins $y] -orientation R0 -exact
  lappend placements [list $west_pins $east_pins]
}

# Fix them and report
foreach item $srams {
  set inst [lindex $item 1]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-40s %s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Record the area at start, flops already at scan size, for the floorplan check
set start_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set start_area [expr {$start_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
odb::dbDoubleProperty_create $block qcmp_start_area_um2 $start_area
puts [format "macros: %.1f um2 of cells and SRAMs, %.2f%% of the core" $start_area \
  [expr {100.0 * $start_area * $dbu * $dbu / [$core area]}]]

# Block the pin channels softly so that global placement leaves them to
# buffers and does not choke their mouths
foreach item $placements {
  lassign $item west_pins east_pins
  set width [expr {$east_pins - $west_pins}]
  puts [format "macros: pin channel %.3f to %.3f um (%.3f um wide)" $west_pins $east_pins $width]
  set blockage [odb::dbBlockage_create $block [expr {round($west_pins * $dbu)}] \
    [expr {round($y * $dbu)}] [expr {round($east_pins * $dbu)}] [$core yMax]]
  $blockage setSoft
}

# Count SRAMs in each column of the bump array, as bumps.tcl lays it out
set pitch $::env(QCMP_BUMP_PITCH)
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set columns [expr {int(floor(($die_width - $::env(QCMP_BUMP_PAD)) / $pitch)) + 1}]
set array_llx [expr {($die_width - $pitch * ($columns - 1)) / 2.0 - $pitch / 2.0}]
for {set column 0} {$column < $columns} {incr column} {
  set count 0
  set llx [expr {$array_llx + $pitch * $column}]
  foreach item $srams {
    set box [[lindex $item 1] getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {$center >= $llx && $center < $llx + $pitch} {
      incr count
    }
  }
  puts [format "macros: bump column %d (%.1f to %.1f um) carries %d SRAMs" \
    $column $llx [expr {$llx + $pitch}] $count]
}
