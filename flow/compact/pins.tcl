set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_xmax [expr {[$die xMax] / double($dbu)}]
set die_ymax [expr {[$die yMax] / double($dbu)}]

source $::env(CFB_MACRO_ROWS_TCL)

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
# Both streams enter at the band middle, in the columns beside the band memories.
set probe [ports_like probe_*]
place_side $probe west [expr {$band_middle + ([llength $probe] - 1) * $stream_pitch / 2.0}] -$stream_pitch
set drive [ports_like drive_*]
place_side $drive east [expr {$band_middle + ([llength $drive] - 1) * $stream_pitch / 2.0}] -$stream_pitch

# SOUTH GAP
# The south row holds two mirrored pairs, and the only free south edge is the gap between
# them. The APB pins, clk, rst_n and the scan pins share it at a pitch of three met2
# tracks, with clk between the APB and test groups and two free pitches either side.
set south_pitch 1.38
set clock_space 2
set gap_left {}
set gap_right {}
for {set index 1} {$index < [llength $south_macros]} {incr index} {
  set left [lindex $south_macros [expr {$index - 1}] 1]
  set right [lindex $south_macros $index 0]
  if {$gap_left eq "" || $right - $left > $gap_right - $gap_left} {
    set gap_left $left
    set gap_right $right
  }
}
if {$gap_left eq ""} {
  utl::error FLW 913 "The south row has no gap between memories for the APB and scan pins."
}
set apb [ports_like apb_*]
set test [concat [ports_like rst_n] [ports_like scan_*]]
set span [expr {([llength $apb] + [llength $test] - 1 + 2 * $clock_space) * $south_pitch}]
set first [expr {($gap_left + $gap_right - $span) / 2.0}]
if {$first < $gap_left + 1.0} {
  utl::error FLW 913 [format "APB, clock and scan pins need %.1f um of a %.1f um gap." $span [expr {$gap_right - $gap_left}]]
}
place_side $apb south $first $south_pitch
set clock_x [expr {$first + ([llength $apb] - 1 + $clock_space) * $south_pitch}]
place_side clk south $clock_x 0
place_side $test south [expr {$clock_x + $clock_space * $south_pitch}] $south_pitch
utl::info FLW 912 [format "south gap %.2f to %.2f um, pins %.2f to %.2f um, clk at x %.2f, %.1f um from the centre line" \
  $gap_left $gap_right $first [expr {$first + $span}] $clock_x [expr {abs($clock_x - $die_xmax / 2.0)}]]

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $::placed_ports [$bterm getName]]} {
    utl::error FLW 911 "Port [$bterm getName] has no place on the block edge."
  }
}
