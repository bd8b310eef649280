# South band M7 straps
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_top [expr {[$core yMin] + round($::env(QCMP_SOUTH_BAND) * $dbu)}]
set m7 [$tech findLayer M7]

# Collect the mesh's M7 straps and M6 straps in the band, and one M6-M7 via
# of each supply as the grid made it
set straps {}
set crossings {}
set vias {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M6"
            && [[$via getTopLayer] getName] eq "M7" && ![dict exists $vias $name]} {
          dict set vias $name $via
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M7" && [$box yMin] < $band_top && [$box yMax] > $band_top} {
        lappend straps [list [$box xMin] [$box xMax] $name [$box yMin]]
      }
      if {$layer eq "M6" && [$box yMax] <= $band_top && [$box yMin] >= [$core yMin]} {
        lappend crossings [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] $name]
      }
    }
  }
}
set straps [lsort -integer -index 0 $straps]

# Add a strap of the other supply midway between each pair of mesh straps,
# from the core edge to the top of the band, with a via at each M6 strap of
# its own supply
set added 0
foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
  lassign $left x1 x2 left_net bottom
  set width [expr {$x2 - $x1}]
  set center [expr {([lindex $right 0] + $x2) / 2}]
  set name [expr {$left_net eq "VDD" ? "VSS" : "VDD"}]
  set swire [lindex [[$block findNet $name] getSWires] 0]
  set xl [expr {$center - $width / 2}]
  set xh [expr {$xl + $width}]
  odb::dbSBox_create $swire $m7 $xl $bottom $xh $band_top STRIPE
  foreach crossing $crossings {
    lassign $crossing yl yh cl ch net
    if {$net eq $name && $cl <= $xl && $ch >= $xh} {
      odb::dbSBox_create $swire [dict get $vias $name] $center [expr {($yl + $yh) / 2}] STRIPE
    }
  }
  incr added
}
puts [format "south_band: %d M7 straps added over the lower %.1f um" $added $::env(QCMP_SOUTH_BAND)]
