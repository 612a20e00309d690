# Hooks may be sourced inside a procedure, so the values that the procedures below share are global.
global block dbu core_xmin core_xmax core_ymin core_ymax site_width

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_xmin [expr {[$core xMin] / double($dbu)}]
set core_xmax [expr {[$core xMax] / double($dbu)}]
set core_ymin [expr {[$core yMin] / double($dbu)}]
set core_ymax [expr {[$core yMax] / double($dbu)}]

set channel 60.0                ;# on every side of a memory that carries pins
set west_column 200.0           ;# west of the west memories, for the probe receiver and address wires
set east_column 170.0           ;# east of the east memories, for the drive logic and pins
set outer_strip 70.0            ;# between a memory row and its core edge, for the port 0 wires
set site_width 0.46
set pin_grid 6.9                ;# SRAM top edges sit 0.8 um above a multiple of this
set pin_grid_offset 0.8

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_site {x} {
  global core_xmin site_width
  return [expr {$core_xmin + round(($x - $core_xmin) / $site_width) * $site_width}]
}

proc snap_grid {top} {
  global pin_grid pin_grid_offset
  return [expr {round(($top - $pin_grid_offset) / $pin_grid) * $pin_grid + $pin_grid_offset}]
}

# Side of the macro outline nearest to one of its pins, for the orientation it has now.
proc pin_side {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 906 "Macro [$inst getName] has no pin $pin."
  }
  set box [$inst getBBox]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
  set gaps [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  return [lindex [lsort -stride 2 -index 1 -real $gaps] 0]
}

# FIND MACROS
set macro_of [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_lane\[([0-9]+)\]\.u_memory\.u_sram\.u_macro$} $name -> lane]} {
    dict set macro_of lane$lane $inst
  } elseif {$name eq "u_align.u_delay.u_macro"} {
    dict set macro_of align $inst
  } else {
    utl::error FLW 901 "Macro $name has no place in the floorplan."
  }
}
if {[lsort [dict keys $macro_of]] ne {align lane0 lane1 lane2}} {
  utl::error FLW 903 "Found memories [lsort [dict keys $macro_of]], not three lanes and the alignment memory."
}

# ARRANGEMENT
# Two rows of two. Every lane memory turns port 1 to the band between the rows, where the
# staging buffers, the lane datapaths and the shared schedule meet, and port 0 to its outer
# strip. Lane 1 is turned end for end so that all three port 1 address sides face the
# central column. The alignment memory stands below lane 1 with port 0 facing the band,
# next to the east edge where the drive pins are.
# Each entry: role, row, column end, orientation, side of port 0 data, side of port 1 data.
set arrangement {
  lane0 north west MX  north south
  lane1 north east R180 north south
  lane2 south west R0  south north
  align south east MX  north south
}

set macro_height [um [[[dict get $macro_of lane0] getMaster] getHeight]]
set macro_width [um [[[dict get $macro_of lane0] getMaster] getWidth]]
set south_top [snap_grid [expr {$core_ymin + $outer_strip + $macro_height}]]
set north_top [snap_grid [expr {$core_ymax - $outer_strip}]]
set row_y [dict create south [expr {$south_top - $macro_height}] north [expr {$north_top - $macro_height}]]
set column_x [dict create west [snap_site [expr {$core_xmin + $west_column}]] \
  east [snap_site [expr {$core_xmax - $east_column - $macro_width}]]]

proc place_at {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

foreach {role row end orient port0_side port1_side} $arrangement {
  set inst [dict get $macro_of $role]
  $inst setOrient $orient
  place_at $inst [dict get $column_x $end] [dict get $row_y $row]
  if {[pin_side $inst clk0] ne $port0_side || [pin_side $inst dout1\[0\]] ne $port1_side} {
    utl::error FLW 907 "[$inst getName] in $orient has port 0 on the [pin_side $inst clk0] side and port 1 on the [pin_side $inst dout1\[0\]] side."
  }
  set box [$inst getBBox]
  utl::info FLW 905 [format "%-36s %-4s %9.3f %9.3f to %9.3f %9.3f  address %s, port 1 address %s" [$inst getName] $orient \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [pin_side $inst csb0] [pin_side $inst csb1]]
}

# CHANNEL CHECK
# Every memory keeps a channel on each side, to the core edge and to its neighbours.
set boxes {}
dict for {role inst} $macro_of {
  set box [$inst getBBox]
  lappend boxes [list $role [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach item $boxes {
  lassign $item role x1 y1 x2 y2
  if {$x1 - $core_xmin < $channel || $core_xmax - $x2 < $channel || $y1 - $core_ymin < $channel || $core_ymax - $y2 < $channel} {
    utl::error FLW 908 "$role leaves less than a $channel um channel to the core edge."
  }
  foreach other $boxes {
    lassign $other other_role u1 v1 u2 v2
    if {$other_role eq $role} {
      continue
    }
    if {$u1 < $x2 + $channel && $x1 - $channel < $u2 && $v1 < $y2 + $channel && $y1 - $channel < $v2} {
      set gap [expr {max($u1 - $x2, $x1 - $u2, $v1 - $y2, $y1 - $v2)}]
      if {$gap < 2 * $channel} {
        utl::error FLW 909 "$role and $other_role stand [format %.1f $gap] um apart, short of two channels."
      }
    }
  }
}

# ADDRESS CHANNELS
# Soft blockages keep the global placer out of the channels beside the short edges, where
# the address and select pins are, so that their wires can leave the memory.
proc soft_blockage {x_low y_low x_high y_high} {
  global block dbu
  set blockage [odb::dbBlockage_create $block [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]]
  $blockage setSoft
}

foreach item $boxes {
  lassign $item role x1 y1 x2 y2
  soft_blockage [expr {$x1 - $channel}] $y1 $x1 $y2
  soft_blockage $x2 $y1 [expr {$x2 + $channel}] $y2
}
