# Supply connection
# Cells that repair and the clock tree add join no supply net until
# global_connect runs, and the flow itself runs it only at the final report.
# Connect them here so that every saved database is complete. global_connect
# passes over don't-touch cells, so the kept delay cells are released for it.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
puts "supplies: connected, [llength $kept] don't-touch cells released and kept again"
