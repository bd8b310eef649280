# Scan chain and shift group view
set database $::env(QCMP_DB)
set view [expr {[info exists ::env(QCMP_CHAINS_VIEW)] ? $::env(QCMP_CHAINS_VIEW) : "views/qcmp_chains.txt"}]
read_db $database
set block [ord::get_db_block]

# Name the clock roots with their shift groups
set roots {u_root_g0 0 u_root_reg 0 u_root_g1 1 u_root_g2 2 u_root_g3 3}

# Find the root that clocks a net, back through clock gates, buffers and
# inverters
proc qcmp_chain_root {net roots} {
  set id [$net getId]
  if {[info exists ::qcmp_chain_root_of($id)]} {
    return $::qcmp_chain_root_of($id)
  }
  set root ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[regexp {^([^/]+)/} [$inst getName] -> top] && [dict exists $roots $top]} {
      set root $top
    } elseif {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set root [qcmp_chain_root [[$inst findITerm CLK] getNet] $roots]
    } elseif {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
      set root [qcmp_chain_root [[lindex $inputs 0] getNet] $roots]
    }
  }
  set ::qcmp_chain_root_of($id) $root
  return $root
}

# Find the scan inputs and scan outputs that a net reaches through buffers
# and inverters, each with the inversions on the way
proc qcmp_chain_next {net} {
  set found {}
  set queue [list $net 0]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net inversions]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([regexp {^SDF} $master] && $pin eq "SI") || ([regexp {^DLL} $master] && $pin eq "D")} {
        lappend found [list inst $inst $inversions]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet] [expr {$inversions + [regexp {^INV} $master]}]
          }
        }
      }
    }
  }
  return $found
}

# Count the chains from the scan ports
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}

# Collect the scan flops
set unchained {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    dict set unchained [$inst getName] 1
  }
}

# Trace each chain from scan_in to scan_out
set lines {}
set errors {}
set lengths {}
set group_flops {0 0 0 0}
set root_flops {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set elements {}
  set flops 0
  set latches 0
  set inversions 0
  set previous_group 0
  set lockup_group ""
  set tail ""
  while 1 {
    set next [expr {$net eq "NULL" ? {} : [qcmp_chain_next $net]}]
    if {[llength $next] != 1} {
      lappend errors "chain $chain breaks after [llength $elements] elements ([llength $next] scan loads)"
      break
    }
    lassign [lindex $next 0] type element path_inversions
    incr inversions $path_inversions
    if {$type eq "port"} {
      if {$element ne "scan_out\[$chain\]"} {
        lappend errors "chain $chain ends on $element"
      }
      break
    }
    set name [$element getName]
    set root [qcmp_chain_root [[$element findITerm CLK] getNet] $roots]
    if {$root eq ""} {
      lappend errors "$name hangs on no group root"
      break
    }
    set group [dict get $roots $root]
    if {[regexp {^DLL} [[$element getMaster] getName]]} {
      set kind latch
      incr latches
      if {$flops == 0 && $group != 0} {
        lappend errors "chain $chain starts at a latch in g$group"
      }
      set lockup_group $group
      set net [[$element findITerm Q] getNet]
    } else {
      set kind flop
      incr flops
      incr inversions
      if {![dict exists $unchained $name]} {
        lappend errors "$name sits in two chains or twice in one"
        break
      }
      dict unset unchained $name
      if {$flops == 1 && $latches == 0} {
        lappend errors "chain $chain has no head latch"
      }
      if {$group > $previous_group && $lockup_group ne $previous_group} {
        lappend errors "chain $chain passes from g$previous_group to g$group at $name without a lockup latch"
      }
      lset group_flops $group [expr {[lindex $group_flops $group] + 1}]
      dict incr root_flops $root
      set previous_group $group
      set lockup_group ""
      set tail $name
      set net [[$element findITerm QN] getNet]
    }
    lappend elements [format "%d %s g%d %d %s" [llength $elements] $kind $group [expr {$inversions % 2}] [string map {\\ ""} $name]]
  }

  # Check the tail
  if {$tail ne "" && $previous_group != 0} {
    lappend errors "chain $chain ends in g$previous_group"
  }
  if {[regexp {sync/first_stage} $tail]} {
    lappend errors "chain $chain ends on the synchronizer stage $tail"
  }
  lappend lengths $flops
  lappend lines [format "chain %d scan_in\[%d\] scan_out\[%d\] length %d inversions %d parity %s latches %d" \
    $chain $chain $chain $flops $inversions [expr {$inversions % 2 ? "odd" : "even"}] $latches]
  lappend lines {*}$elements
  puts [format "chains: chain %2d %4d flops %d latches %4d inversions" $chain $flops $latches $inversions]
}

# Check that every scan flop is on a chain and the lengths are balanced
if {[dict size $unchained] > 0} {
  lappend errors "[dict size $unchained] scan flops are on no chain, such as [lindex [dict keys $unchained] 0]"
}
if {$chains == 0} {
  lappend errors "no scan_in ports"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend errors "chain lengths run from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}
if {[llength $errors] > 0} {
  foreach error [lrange $errors 0 19] {
    puts "chains: $error"
  }
  utl::error FLW 941 "[llength $errors] scan chain errors in $database"
}

# Write the view
set file [open $view w]
puts $file "# Scan chains and shift groups of qcmp, generated by scripts/write_chains.tcl from [file tail $database]; do not edit"
puts $file "# chain <index> <scan_in> <scan_out> length <flops> inversions <count> parity <even|odd> latches <count>"
puts $file "# <position> <flop|latch> <shift group> <inversion parity from scan_in to the element output> <instance>"
puts $file "# group <shift group> <root instance> <clock root net> flops <count>"
foreach {root group} $roots {
  set net [expr {[$block findInst $root/u_mode_mux] eq "NULL" ? "NULL" : [[[$block findInst $root/u_mode_mux] findITerm Y] getNet]}]
  puts $file [format "group g%d %s %s flops %d" $group $root \
    [expr {$net eq "NULL" ? "-" : [$net getName]}] [expr {[dict exists $root_flops $root] ? [dict get $root_flops $root] : 0}]]
}
puts $file [join $lines "\n"]
close $file
puts [format "chains: %d chains of %d to %d flops, g0 %d g1 %d g2 %d g3 %d, written to %s" $chains \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] {*}$group_flops $view]
