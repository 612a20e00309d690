# MACRO ROWS
# Rows are told apart by position: the north row meets the north core edge and the south row
# the south core edge. A memory in the band belongs to neither.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set first_row [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$first_row yMax] - [$first_row yMin]}]
set south_macros {}
set north_bottom [expr {[$core yMax] / double($dbu)}]
set south_top [expr {[$core yMin] / double($dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] >= [$core yMax] - $row_height} {
    set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
  } elseif {[$box yMin] <= [$core yMin] + $row_height} {
    lappend south_macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
  }
}
set south_macros [lsort -real -index 0 $south_macros]
set band_middle [expr {($south_top + $north_bottom) / 2.0}]
