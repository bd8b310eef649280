# Bumps
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set m9 [$tech findLayer M9]

# Lay one array over the block, centred, with every pad inside the die, and
# VDD and VSS alternating as a checkerboard
set pitch $::env(QCMP_BUMP_PITCH)
set pad $::env(QCMP_BUMP_PAD)
set columns [expr {int(floor(($die_width - $pad) / $pitch)) + 1}]
set rows [expr {int(floor(($die_height - $pad) / $pitch)) + 1}]
set x0 [expr {($die_width - $pitch * ($columns - 1)) / 2.0}]
set y0 [expr {($die_height - $pitch * ($rows - 1)) / 2.0}]
set bumps {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    lappend bumps [list $net [expr {$x0 + $i * $pitch}] [expr {$y0 + $j * $pitch}]]
  }
}

proc qcmp_overlaps {box rect} {
  lassign $rect x1 y1 x2 y2
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# Draw each pad as bars across the straps of its own supply. M9 may be at
# most 2 um wide, so a solid pad breaks the width rule. Bars of the strap
# width cross the straps and tie them together, and the middle bar runs
# through the bump centre, where the feed point lies.
set bar_width 1.6
set bar_pitch 3.6
set bars [expr {int(floor(($pad - $bar_width) / $bar_pitch)) + 1}]
set straps_vertical [expr {[$m9 getDirection] eq "VERTICAL"}]

# Clear the other supply's M9 straps and M8-M9 vias from under each pad,
# 1 um beyond its edge (the spacing of wide M9), then draw the pad over the
# straps of its own supply
set keepout [expr {round(($pad / 2.0 + 1.0) * $dbu)}]
set half [expr {round($pad / 2.0 * $dbu)}]
foreach bump $bumps {
  lassign $bump name x y
  set other [$block findNet [expr {$name eq "VDD" ? "VSS" : "VDD"}]]
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  set rect [list [expr {$cx - $keepout}] [expr {$cy - $keepout}] \
    [expr {$cx + $keepout}] [expr {$cy + $keepout}]]
  foreach swire [$other getSWires] {
    foreach box [$swire getWires] {
      if {![qcmp_overlaps $box $rect]} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getTopLayer] getName] eq "M9"} {
          odb::dbSBox_destroy $box
        }
        continue
      }
      if {[[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set type [$box getWireShapeType]
      set x1 [$box xMin]
      set x2 [$box xMax]
      set y1 [$box yMin]
      set y2 [$box yMax]
      odb::dbSBox_destroy $box
      if {$y1 < [lindex $rect 1]} {
        odb::dbSBox_create $swire $m9 $x1 $y1 $x2 [lindex $rect 1] $type
      }
      if {$y2 > [lindex $rect 3]} {
        odb::dbSBox_create $swire $m9 $x1 [lindex $rect 3] $x2 $y2 $type
      }
    }
  }
  set own [lindex [[$block findNet $name] getSWires] 0]
  for {set bar [expr {-($bars / 2)}]} {$bar <= $bars / 2} {incr bar} {
    set low [expr {round(($bar * $bar_pitch - $bar_width / 2.0) * $dbu)}]
    set high [expr {round(($bar * $bar_pitch + $bar_width / 2.0) * $dbu)}]
    if {$straps_vertical} {
      odb::dbSBox_create $own $m9 [expr {$cx - $half}] [expr {$cy + $low}] \
        [expr {$cx + $half}] [expr {$cy + $high}] STRIPE
    } else {
      odb::dbSBox_create $own $m9 [expr {$cx + $low}] [expr {$cy - $half}] \
        [expr {$cx + $high}] [expr {$cy + $half}] STRIPE
    }
  }
}
puts [format "bumps: %d x %d array at %.0f um pitch from (%.3f, %.3f), %.0f um M9 pads of %d bars" \
  $columns $rows $pitch $x0 $y0 $pad $bars]

# Write the feed points: one source file a supply for the flow's own drop
# analysis (x, y, size, volts), and the points of the sign-off
# configuration's power sources (flow/hooks/bump_sources.tcl)
set volts [dict create VDD $::env(QCMP_SUPPLY) VSS 0.0]
foreach name {VDD VSS} {
  set stream [open $::env(RESULTS_DIR)/bumps_$name.vsrc w]
  foreach bump $bumps {
    lassign $bump net x y
    if {$net eq $name} {
      puts $stream [format "%.3f, %.3f, %.3f, %.3f" $x $y $pad [dict get $volts $name]]
    }
  }
  close $stream
}
set ::qcmp_bumps $bumps
source $::env(QCMP_HOOKS)/bump_sources.tcl
