set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_xmax [expr {[$die xMax] / double($dbu)}]
set die_ymax [expr {[$die yMax] / double($dbu)}]

# MEMORY ROWS
# The band lies between the south row's top and the north row's bottom. The drive pins
# stand beside the alignment memory, and the south pins between the memories' columns.
set south_top 0.0
set north_bottom $die_ymax
set west_column_end 0.0
set east_column_start $die_xmax
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  if {$y1 < $die_ymax / 2.0} {
    set south_top [expr {max($south_top, $y2)}]
  } else {
    set north_bottom [expr {min($north_bottom, $y1)}]
  }
  if {$x2 < $die_xmax / 2.0} {
    set west_column_end [expr {max($west_column_end, $x2)}]
  } else {
    set east_column_start [expr {min($east_column_start, $x1)}]
  }
  if {[string match *u_align.u_delay.u_macro [$inst getName]]} {
    set align_middle [expr {($y1 + $y2) / 2.0}]
  }
}
set band_middle [expr {($south_top + $north_bottom) / 2.0}]

# PORT GROUPS
proc ports_like {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc snap {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Each pin is placed on a track of its layer, and every port placed is ticked off.
proc place_side {names side first step} {
  set block [ord::get_db_block]
  set die_xmax [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
  set position $first
  foreach name $names {
    switch $side {
      west  { place_pin -pin_name $name -layer met3 -location [list 0.5 [snap $position 0.34 0.68]] \
                -pin_size {1.00 0.60} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer met3 -location [list [expr {$die_xmax - 0.5}] [snap $position 0.34 0.68]] \
                -pin_size {1.00 0.60} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer met2 -location [list [snap $position 0.23 0.46] 0.5] \
                -pin_size {0.28 1.00} -force_to_die_boundary }
    }
    dict set ::placed_ports $name 1
    set position [expr {$position + $step}]
  }
}

set ::placed_ports {}
set stream_pitch 4.08

# PROBE AND DRIVE
# The probe stream enters at the band middle, where the receiver feeds all three lanes.
# The drive stream leaves beside the alignment memory, centred on its height.
set probe [ports_like probe_*]
place_side $probe west [expr {$band_middle + ([llength $probe] - 1) * $stream_pitch / 2.0}] -$stream_pitch
set drive [ports_like drive_*]
place_side $drive east [expr {$align_middle + ([llength $drive] - 1) * $stream_pitch / 2.0}] -$stream_pitch

# SOUTH EDGE
# The APB pins, clk, rst_n and the scan pins are centred in the central column, below the
# register file, with clk between the APB and test groups and two free pitches either side.
set south_pitch 2.76
set clock_space 2
set apb [ports_like apb_*]
set test [concat [ports_like rst_n] [ports_like scan_*]]
set span [expr {([llength $apb] + [llength $test] - 1 + 2 * $clock_space) * $south_pitch}]
set column_middle [expr {($west_column_end + $east_column_start) / 2.0}]
set first [expr {$column_middle - $span / 2.0}]
if {$first < $west_column_end || $first + $span > $east_column_start} {
  utl::error FLW 913 [format "APB, clock and scan pins need %.1f um of the %.1f um central column." \
    $span [expr {$east_column_start - $west_column_end}]]
}
place_side $apb south $first $south_pitch
set clock_x [expr {$first + ([llength $apb] - 1 + $clock_space) * $south_pitch}]
place_side clk south $clock_x 0
place_side $test south [expr {$clock_x + $clock_space * $south_pitch}] $south_pitch
utl::info FLW 912 [format "band middle %.2f, drive pins about %.2f, south pins %.2f to %.2f um, clk at x %.2f" \
  $band_middle $align_middle $first [expr {$first + $span}] $clock_x]

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $::placed_ports [$bterm getName]]} {
    utl::error FLW 911 "Port [$bterm getName] has no place on the block edge."
  }
}
