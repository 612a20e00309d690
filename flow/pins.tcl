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
set probe [ports_like probe_*]
place_side $probe west [expr {$band_middle + ([llength $probe] - 1) * $stream_pitch / 2.0}] -$stream_pitch
set drive [ports_like drive_*]
place_side $drive east [expr {$band_middle + ([llength $drive] - 1) * $stream_pitch / 2.0}] -$stream_pitch

# CLOCK
# clk enters the south edge at the free spot nearest the vertical centre line: a channel
# between memories (a space of 50 um or more) or the west end of the free edge beyond them.
set channel_minimum 50.0
set south_free [expr {[lindex $south_macros end 1] + 20.0}]
set centre_line [expr {$die_xmax / 2.0}]
set clock_x $south_free
set previous_edge [expr {[$core xMin] / double($dbu)}]
foreach macro $south_macros {
  lassign $macro left right
  set middle [expr {($previous_edge + $left) / 2.0}]
  if {$left - $previous_edge >= $channel_minimum && abs($middle - $centre_line) < abs($clock_x - $centre_line)} {
    set clock_x $middle
  }
  set previous_edge $right
}
place_side clk south $clock_x 0
utl::info FLW 912 [format "clk at x %.2f, %.1f um from the centre line" $clock_x [expr {abs($clock_x - $centre_line)}]]

# APB AND SCAN
# Both groups sit on the free south edge east of the south row, beside the register file.
set south_pitch 4.60
set apb [ports_like apb_*]
place_side $apb south $south_free $south_pitch
set test [concat [ports_like rst_n] [ports_like scan_*]]
set test_first [expr {$south_free + ([llength $apb] + 4) * $south_pitch}]
set south_last [expr {$test_first + ([llength $test] - 1) * $south_pitch}]
if {$south_last > [$core xMax] / double($dbu)} {
  utl::error FLW 913 [format "APB and scan pins run to x %.1f, past the core edge." $south_last]
}
place_side $test south $test_first $south_pitch

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $::placed_ports [$bterm getName]]} {
    utl::error FLW 911 "Port [$bterm getName] has no place on the block edge."
  }
}
