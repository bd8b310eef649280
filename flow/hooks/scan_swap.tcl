# Scan flop swap
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable port
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "scan_en drives no net"
}

# Replace each DFFHQNx<n> by SDFHx<n> of the same Vt. Both give QN = !D, so
# only SE and SI are new. swapMaster refuses masters with more terminals,
# so each flop is rebuilt under its own name.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF} $name]} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
    lappend refused "[$inst getName] ($name)"
    continue
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }

  # Hold SE on scan_en and loop SI back to the flop's own QN until the
  # chains are stitched by location after global placement
  [$flop findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${inst_name}_scan_loop"]
    [$flop findITerm QN] connect $output
  }
  [$flop findITerm SI] connect $output
  incr swapped
}
if {[llength $refused] > 0} {
  utl::error FLW 922 "flops without a scan twin: [join [lrange $refused 0 9] {, }]"
}

# Count the sequential cells that are left
set flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    incr flops
  }
}
puts "scan: swapped $swapped flops to their scan twins, $flops scan flops in all"
