# Hooks may be sourced inside a procedure, so the values that the procedures below share are global.
global block dbu core_xmin core_xmax channel gap site_width macro_of

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_xmin [expr {[$core xMin] / double($dbu)}]
set core_xmax [expr {[$core xMax] / double($dbu)}]
set core_ymin [expr {[$core yMin] / double($dbu)}]
set core_ymax [expr {[$core yMax] / double($dbu)}]

set channel 60.26               ;# beside the address and select pins of each macro: 60 um on the site grid
set band_column 150.0           ;# between a band memory and the west or east edge, for the stream logic and pins
set minimum_gap 20.0            ;# between the idle port 1 sides of two neighbours
set site_width 0.46
set row_height 2.72
set pin_grid 6.9                ;# SRAM top edges sit 0.8 um above a multiple of this
set pin_grid_offset 0.8

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_site {x} {
  global core_xmin site_width
  return [expr {$core_xmin + floor(($x - $core_xmin) / $site_width + 1e-6) * $site_width}]
}

proc snap_site_up {x} {
  global core_xmin site_width
  return [expr {$core_xmin + ceil(($x - $core_xmin) / $site_width - 1e-6) * $site_width}]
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
proc macro_role {name} {
  foreach role {state_i state_q coef} {
    if {[regexp "u_${role}\\.u_macro\$" $name] && [regexp {lane[^0-9]*([0-9]+)} $name -> lane]} {
      return $role$lane
    }
  }
  if {[regexp {u_align\.u_delay\.u_macro$} $name]} {
    return align0
  }
  return {}
}

set macro_of [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set role [macro_role [$inst getName]]
  if {$role eq ""} {
    utl::error FLW 901 "Macro [$inst getName] has no place in the floorplan."
  }
  dict set macro_of $role $inst
}
set lanes [expr {([dict size $macro_of] - 1) / 3}]
if {[dict size $macro_of] != 3 * $lanes + 1} {
  utl::error FLW 903 "Found [dict size $macro_of] memories, which is no whole number of lanes."
}

# ARRANGEMENT
# The compact core is 2,195.58 um wide, so a row takes two mirrored pairs (2 x 1,019.82 um)
# and leaves one gap between them; the two memories left over stand at the ends of the band.
# Rows list each memory west to east with its orientation. The band entries give the end of
# the band, the orientation and the side that port 0 faces. Each named arrangement is one
# that was taken to global route (doc/plan.rst, section Compact derivative).
set arrangement [expr {[info exists ::env(CFB_ARRANGEMENT)] ? $::env(CFB_ARRANGEMENT) : "ends"}]
if {$lanes != 3} {
  utl::error FLW 902 "No compact floorplan for $lanes lanes."
}
switch $arrangement {
  ends {
    # Lane 0's coefficients at the west end of the band and the alignment memory at the
    # east end; lane 1 holds the south-west pair and lane 2 the north-east pair.
    set north {state_i0 MY state_q0 R0 state_i2 MY state_q2 R0}
    set south {state_i1 R180 state_q1 MX coef1 R180 coef2 MX}
    set band {coef0 west R180 north align0 east R0 south}
  }
  ends_south {
    # As ends, with lane 0's coefficients facing the south half of the band.
    set north {state_i0 MY state_q0 R0 state_i2 MY state_q2 R0}
    set south {state_i1 R180 state_q1 MX coef1 R180 coef2 MX}
    set band {coef0 west MY south align0 east R0 south}
  }
  east {
    # Both band memories in the east half, the alignment memory at the end and lane 2's
    # coefficients beside it, so that the west end of the band is open to the probe stream.
    set north {state_i0 MY state_q0 R0 coef0 MY state_i2 R0}
    set south {state_i1 R180 state_q1 MX coef1 R180 state_q2 MX}
    set band {align0 east R0 south coef2 beside R180 north}
  }
  default {
    utl::error FLW 902 "No compact arrangement named $arrangement."
  }
}

# ORIENTATION
# Each orientation is checked against the pins of the LEF: clk0 and the data pins must face
# the band and the address pins must lie on a west or east side.
proc orient_one {role orient port_side} {
  global macro_of
  if {![dict exists $macro_of $role]} {
    utl::error FLW 904 "No $role memory found."
  }
  set inst [dict get $macro_of $role]
  $inst setOrient $orient
  set data_side [pin_side $inst clk0]
  set address_side [pin_side $inst csb0]
  if {$data_side ne $port_side || $address_side ni {west east}} {
    utl::error FLW 907 "[$inst getName] in $orient has port 0 on the $data_side side and its address on the $address_side side."
  }
  return [list $inst $address_side]
}

proc orient_all {entries port_side} {
  set insts {}
  foreach {role orient} $entries {
    lappend insts [orient_one $role $orient $port_side]
  }
  return $insts
}

set north_insts [orient_all $north south]
set south_insts [orient_all $south north]
set band_insts {}
foreach {role end orient port_side} $band {
  lappend band_insts [concat [orient_one $role $orient $port_side] $end]
}

# ROW SPACING
# A west address side needs a channel before the macro unless the neighbour already opened
# one, an east address side needs one after it, and two idle sides that meet need a gap.
proc row_spacing {insts} {
  global channel
  set fixed 0.0
  set gaps 0
  set previous edge
  foreach item $insts {
    lassign $item inst address_side
    if {$address_side eq "west" && $previous ne "east"} {
      set fixed [expr {$fixed + $channel}]
    } elseif {$address_side eq "east" && $previous eq "west"} {
      incr gaps
    }
    set fixed [expr {$fixed + [um [[$inst getMaster] getWidth]]}]
    if {$address_side eq "east"} {
      set fixed [expr {$fixed + $channel}]
    }
    set previous $address_side
  }
  return [list $fixed $gaps]
}

# The fullest row sets one gap for every row, so the pairs of both rows line up.
set gap {}
foreach insts [list $north_insts $south_insts] {
  lassign [row_spacing $insts] fixed gaps
  if {$fixed > $core_xmax - $core_xmin} {
    utl::error FLW 908 "A macro row needs [format %.2f $fixed] um of a [format %.2f [expr {$core_xmax - $core_xmin}]] um core."
  }
  if {$gaps > 0} {
    set share [expr {floor(($core_xmax - $core_xmin - $fixed) / $gaps / $site_width) * $site_width}]
    if {$gap eq "" || $share < $gap} {
      set gap $share
    }
  }
}
if {$gap ne "" && $gap < $minimum_gap} {
  utl::error FLW 909 "Gaps of [format %.2f $gap] um between mirrored pairs leave no room for the port 1 wiring."
}

# EDGE POSITIONS
# The north row hangs from the north edge and the south row stands on the south edge, both
# with their top edges on the pin grid.
set macro_height [um [[[lindex $north_insts 0 0] getMaster] getHeight]]
set north_top [expr {floor(($core_ymax - $pin_grid_offset) / $pin_grid) * $pin_grid + $pin_grid_offset}]
set south_top [expr {ceil(($core_ymin + $macro_height - $pin_grid_offset) / $pin_grid) * $pin_grid + $pin_grid_offset}]
set north_y [expr {$north_top - $macro_height}]
set south_y [expr {$south_top - $macro_height}]

# Both rows must cover the outer core row, or a sliver of untapped row is left beside them.
if {$core_ymax - $north_top >= $row_height || $south_y - $core_ymin >= $row_height} {
  utl::error FLW 910 "Core edges [format %.2f $core_ymin] and [format %.2f $core_ymax] leave a row beside the macro rows."
}

# PLACE ROWS
proc place_at {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc place_row {insts y} {
  global core_xmin channel gap
  set x $core_xmin
  set previous edge
  foreach item $insts {
    lassign $item inst address_side
    if {$address_side eq "west" && $previous ne "east"} {
      set x [expr {$x + $channel}]
    } elseif {$address_side eq "east" && $previous eq "west"} {
      set x [expr {$x + $gap}]
    }
    set x [snap_site_up $x]
    place_at $inst $x $y
    set x [expr {$x + [um [[$inst getMaster] getWidth]]}]
    if {$address_side eq "east"} {
      set x [expr {$x + $channel}]
    }
    set previous $address_side
  }
}

place_row $north_insts $north_y
place_row $south_insts $south_y

# BAND MACROS
# A band memory stands at the west or east end of the band, centred on its height, with a
# column to the core edge for the stream logic and pins, and its channel on the band side.
# One placed "beside" the memory before it stands west of it, sharing that one's channel.
set band_middle [expr {($south_top + $north_y) / 2.0}]
set previous {}
foreach item $band_insts {
  lassign $item inst address_side end
  set width [um [[$inst getMaster] getWidth]]
  set top [expr {round(($band_middle + $macro_height / 2.0 - $pin_grid_offset) / $pin_grid) * $pin_grid + $pin_grid_offset}]
  switch $end {
    west {
      set x [snap_site_up [expr {$core_xmin + $band_column}]]
    }
    east {
      set x [snap_site [expr {$core_xmax - $band_column - $width}]]
    }
    beside {
      if {$previous eq "" || [lindex $previous 1] ne "west" || $address_side ne "east"} {
        utl::error FLW 914 "[$inst getName] must face the channel on the west side of the band memory before it."
      }
      set x [snap_site [expr {[um [[[lindex $previous 0] getBBox] xMin]] - $channel - $width}]]
    }
  }
  if {$end ne "beside" && ($end eq "west") == ($address_side eq "west")} {
    utl::error FLW 914 "[$inst getName] at the $end end has its address on the $address_side side, away from the band."
  }
  place_at $inst $x [expr {$top - $macro_height}]
  set previous $item
}

foreach item [concat $north_insts $south_insts $band_insts] {
  set inst [lindex $item 0]
  set box [$inst getBBox]
  utl::info FLW 905 [format "%-32s %-4s %9.3f %9.3f to %9.3f %9.3f  address %s" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [lindex $item 1]]
}

# CHANNEL MOUTHS
# Soft blockages keep the global placer out of the address channels and their mouths, where
# the address and clock wires leave the band. The gaps between the pairs are wide enough
# for rows and stay open: the south one holds the register file behind the APB pins.
proc soft_blockage {x_low y_low x_high y_high} {
  global block dbu
  if {$x_high - $x_low < 1.0 || $y_high - $y_low < 1.0} {
    return
  }
  set blockage [odb::dbBlockage_create $block [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]]
  $blockage setSoft
}

set mouth 30.0
foreach {insts y_low y_high} [list $north_insts [expr {$north_y - $mouth}] $core_ymax \
                                   $south_insts $core_ymin [expr {$south_top + $mouth}]] {
  foreach item $insts {
    lassign $item inst address_side
    set box [$inst getBBox]
    if {$address_side eq "west"} {
      soft_blockage [expr {[um [$box xMin]] - $channel}] $y_low [um [$box xMin]] $y_high
    } else {
      soft_blockage [um [$box xMax]] $y_low [expr {[um [$box xMax]] + $channel}] $y_high
    }
  }
}
# A band memory's channel opens into the band at both ends, so it gets a mouth at each.
foreach item $band_insts {
  lassign $item inst address_side
  set box [$inst getBBox]
  set y_low [expr {[um [$box yMin]] - $mouth}]
  set y_high [expr {[um [$box yMax]] + $mouth}]
  if {$address_side eq "west"} {
    soft_blockage [expr {[um [$box xMin]] - $channel}] $y_low [um [$box xMin]] $y_high
  } else {
    soft_blockage [um [$box xMax]] $y_low [expr {[um [$box xMax]] + $channel}] $y_high
  }
}
