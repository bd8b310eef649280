# SRAM row drop estimate
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply $::env(QCMP_SUPPLY)
set sram_mw $::env(QCMP_SRAM_MW)
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]

# Find the SRAMs and the bump column that carries most of them
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]
set pitch $::env(QCMP_BUMP_PITCH)
set pad $::env(QCMP_BUMP_PAD)
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set columns [expr {int(floor(($die_width - $pad) / $pitch)) + 1}]
set array_llx [expr {($die_width - $pitch * ($columns - 1)) / 2.0 - $pitch / 2.0}]
set most 0
for {set column 0} {$column < $columns} {incr column} {
  set count 0
  foreach inst $srams {
    set box [$inst getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $array_llx}]
    if {int(floor($center / $pitch)) == $column} {
      incr count
    }
  }
  set most [expr {max($most, $count)}]
}

# Estimate by hand: the row's power density, and the drop of the M8/M9
# mesh around one bump. A bump of one supply serves two array cells, fed
# through its pad; a disc of that area with uniform load drops
# I Rs / 2pi (ln(R / r0) - 1/2). Each supply's straps cover 1.6 of every
# 5.2 um on M8 and M9 at about 0.35 ohm a square.
set row_mw [expr {[llength $srams] * $sram_mw}]
set row_density [expr {$row_mw / ($core_width * $sram_height) * 1e3}]
set cell_mw [expr {$most * $sram_mw}]
set cell_density [expr {$cell_mw / ($pitch * $pitch) * 1e3}]
set bump_ma [expr {$cell_mw / $supply}]
set sheet [expr {0.35 / (1.6 / 5.2)}]
set radius [expr {sqrt(2 * $pitch * $pitch / acos(-1))}]
set pad_radius [expr {$pad / sqrt(acos(-1))}]
set drop_mv [expr {$bump_ma * $sheet / (2 * acos(-1)) * (log($radius / $pad_radius) - 0.5)}]
puts [format "sram_ir: %d SRAMs at %.1f mW, %.1f mW over a %.1f x %.1f um row: %.2f W/mm2" \
  [llength $srams] $sram_mw $row_mw $core_width $sram_height $row_density]
puts [format "sram_ir: worst bump cell carries %d SRAMs, %.1f mW (%.2f W/mm2), %.2f mA a bump" \
  $most $cell_mw $cell_density $bump_ma]
puts [format "sram_ir: mesh %.2f ohm/sq a supply, bump reach %.1f um, pad radius %.1f um" \
  $sheet $radius $pad_radius]
puts [format "sram_ir: hand estimate %.2f mV, %.2f%% of %.2f V a rail" \
  $drop_mv [expr {100.0 * $drop_mv / 1000.0 / $supply}] $supply]

# Solve the grid with the SRAMs as the only load, fed at the bumps. The
# analysis adds a set instance power to the Liberty power, so each SRAM is
# topped up from its Liberty figure at the clock period to the budget.
source $::env(QCMP_HOOKS)/layer_rc.tcl
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {
  set liberty [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
  set extra [expr {max(0.0, $sram_mw * 1e-3 - $liberty)}]
  set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $cell] getName] -power $extra
}
puts [format "sram_ir: Liberty power %.3f mW an SRAM, topped up by %.3f mW" \
  [expr {$liberty * 1e3}] [expr {$extra * 1e3}]]
foreach name {VDD VSS} {
  set_pdnsim_net_voltage -net $name -voltage [expr {$name eq "VDD" ? $supply : 0.0}]
  analyze_power_grid -net $name -vsrc $::env(RESULTS_DIR)/bumps_$name.vsrc \
    -error_file $::env(REPORTS_DIR)/sram_ir_$name.rpt
}
