# Times the reset of every flop that the reset-skew bench forces, from the source of its
# link reset to its reset pin. The release (rise) counts from the clock edge at the source's
# clock pin. The assertion (fall) counts from the fall at the source's output, because the
# timer does not follow a flop's asynchronous clear and launches that fall at the clock too.
# The spread of a group is its latest late arrival less its earliest late one, and the bound
# takes in the derates as well (latest late less earliest early).
set corner $::env(CORNER)
set report $::env(REPORT)
set session_mode func
source [file join [file dirname [info script]] corner_session.tcl]

# BENCH LISTS
set file [open $::env(BENCH)]
set bench [read $file]
close $file

if {![regexp {localparam\s+real\s+SKEW_NS\s*=\s*([0-9.]+)} $bench -> bench_skew]} {
  puts "RESET SPREAD FAIL: no SKEW_NS in $::env(BENCH)"
  exit 2
}

set ends {}
foreach chunk [split [string map {endtask \x00} $bench] \x00] {
  if {[regexp {task\s+automatic\s+force_(\w+)_end\M(.*)$} $chunk -> end body]} {
    foreach {- name} [regexp -all -inline {force\s+dut\.([\w.\[\]]+)\s*=} $body] {
      dict lappend ends $end $name
    }
  }
}
if {[dict size $ends] != 2} {
  puts "RESET SPREAD FAIL: found the flop lists of [dict size $ends] link ends in $::env(BENCH), not 2"
  exit 2
}

# FLOPS
# A register keeps its RTL name up to the first $, and a bus register has one flop a bit.
set registers {}
set buses {}
foreach cell [all_registers -cells] {
  regsub {\$.*$} [get_full_name $cell] {} base
  dict lappend registers $base $cell
  if {[regsub {\[[0-9]+\]$} $base {} bus]} {
    dict lappend buses $bus $cell
  }
}

proc reset_pin {cell} {
  foreach name {RESET_B SET_B} {
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name==$name"]
    if {[llength $pin] == 1} {
      return $pin
    }
  }
  return {}
}

# Source of one edge at a reset pin, and the early and late arrival there less that at the
# source's output, or at its clock pin for the release of a register source. Arrivals are
# read from the pins, because a path found for the early fall carries the rise arrivals.
proc reset_arrival {pin edge} {
  set starts {}
  set routes {}
  foreach delay {min max} {
    set path [find_timing_paths -${edge}_to $pin -unconstrained -path_delay $delay]
    if {[llength $path] != 1} {
      error "no $delay $edge path to its reset"
    }
    dict set starts $delay [lindex [get_property $path points] 0]
    dict set routes $delay [get_property $path points]
  }

  # The APB end's reset is the AND of two synchronizers, and its early and late paths can
  # start at different ones. They are then timed from the first pin that both pass.
  if {[get_property [dict get $starts min] pin] ne [get_property [dict get $starts max] pin]} {
    set early_pins [lmap point [dict get $routes min] {get_full_name [get_property $point pin]}]
    set joint {}
    foreach point [dict get $routes max] {
      if {[lsearch -exact $early_pins [get_full_name [get_property $point pin]]] >= 0} {
        set joint $point
        break
      }
    }
    if {$joint eq "" || [get_property [get_property $joint pin] direction] ne "output"} {
      error "early and late $edge paths from different sources"
    }
    # Both arrivals are read on the early and late paths themselves, each from its own
    # arrival at the gate, so that the gate's delay in each is the one that its own input
    # and slew give: the gate's latest arrival can come through its other input, with
    # another slew, and differ from the late path's by 0.04 ns. The cells after the gate
    # must keep the edge, as the arcs' senses show.
    set start [get_property $joint pin]
    set source [get_full_name [get_property $start instance]]
    set delays {}
    foreach delay {min max} {
      set points [dict get $routes $delay]
      set names [lmap point $points {get_full_name [get_property $point pin]}]
      set at [lsearch -exact $names [get_full_name $start]]
      if {$at < 0} {
        error "$delay $edge path to its reset misses [get_full_name $start]"
      }
      set inversions 0
      for {set i $at} {$i < [llength $points] - 1} {incr i} {
        set from [get_property [lindex $points $i] pin]
        set to [get_property [lindex $points [expr {$i + 1}]] pin]
        if {[get_full_name [get_property $from instance]] ne [get_full_name [get_property $to instance]]} {
          continue
        }
        set sense [get_property [get_timing_edges -from $from -to $to] sense]
        if {$sense eq "negative_unate"} {
          incr inversions
        } elseif {$sense ne "positive_unate"} {
          error "$edge at its reset is not a $edge at [get_full_name $start] ($sense arc at [get_full_name $to])"
        }
      }
      if {$inversions % 2} {
        error "$edge at its reset is not a $edge at [get_full_name $start]"
      }
      dict set delays $delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points $at] arrival]}]
    }
    set early [dict get $delays min]
    set late [dict get $delays max]
    return [list $source $early $late]
  }
  set start [get_property [dict get $starts max] pin]

  # Only a tree that keeps the polarity of its source is measured
  if {abs([get_property [dict get $starts max] arrival] - [get_property $start arrival_max_$edge]) > 1e-4} {
    error "$edge at its reset is not a $edge at [get_full_name $start]"
  }

  set reference $start
  if {[get_property $start is_port]} {
    set source [get_full_name $start]
  } else {
    set instance [get_property $start instance]
    regsub {\$.*$} [get_full_name $instance] {} source
    set clock_pin [get_pins -quiet -of_objects $instance -filter "is_register_clock==1"]
    if {$edge eq "rise" && [llength $clock_pin] == 1} {
      set reference $clock_pin
    }
  }
  set early [expr {[get_property $pin arrival_min_$edge] - [get_property $reference arrival_min_$edge]}]
  set late [expr {[get_property $pin arrival_max_$edge] - [get_property $reference arrival_max_$edge]}]
  return [list $source $early $late]
}

set problems {}
set rows {}
dict for {end names} $ends {
  foreach name $names {
    if {[dict exists $registers $name]} {
      set cells [dict get $registers $name]
    } elseif {[dict exists $buses $name]} {
      set cells [dict get $buses $name]
    } else {
      lappend problems "$name (no flop)"
      continue
    }
    foreach cell $cells {
      set flop [get_full_name $cell]
      set pin [reset_pin $cell]
      if {$pin eq ""} {
        lappend problems "$flop (no reset pin)"
        continue
      }
      set row [dict create end $end flop $flop pin [get_property [get_property $pin liberty_port] name]]
      foreach edge {rise fall} {
        if {[catch {reset_arrival $pin $edge} arrival]} {
          lappend problems "$flop ($arrival)"
          break
        }
        lassign $arrival source early late
        if {[dict exists $row source] && [dict get $row source] ne $source} {
          lappend problems "$flop (release from [dict get $row source], assertion from $source)"
          break
        }
        dict set row source $source
        dict set row ${edge}min $early
        dict set row ${edge}max $late
      }
      if {[dict exists $row fallmax]} {
        lappend rows $row
      }
    }
  }
}

if {[llength $problems] > 0} {
  foreach item $problems {
    puts "not measured: $item"
  }
  puts "RESET SPREAD FAIL: [llength $problems] of the bench's flops not measured at $corner"
  exit 1
}

# SPREAD
proc spread {rows} {
  set result {}
  foreach edge {rise fall} {
    set late {}
    set early {}
    foreach row $rows {
      lappend late [dict get $row ${edge}max]
      lappend early [dict get $row ${edge}min]
    }
    set late [lsort -real $late]
    set early [lsort -real $early]
    lappend result [expr {[lindex $late end] - [lindex $late 0]}] [expr {[lindex $late end] - [lindex $early 0]}]
  }
  return $result
}

set lines {}
lappend lines "Reset arrival at the link flops, $corner corner, func mode, in ns (early / late)"
lappend lines "release (rise) from the source's clock pin, assertion (fall) from the source's output"
lappend lines ""
lappend lines [format "%-5s %-24s %-50s %-8s %15s %15s" end source flop pin release assertion]
foreach row $rows {
  lappend lines [format "%-5s %-24s %-50s %-8s %7.3f %7.3f %7.3f %7.3f" \
    [dict get $row end] [dict get $row source] [dict get $row flop] [dict get $row pin] \
    [dict get $row risemin] [dict get $row risemax] [dict get $row fallmin] [dict get $row fallmax]]
}

lappend lines ""
lappend lines [format "%-36s %5s %19s %19s" group flops "release spread" "assertion spread"]
lappend lines [format "%-36s %5s %9s %9s %9s %9s" "" "" late bound late bound]
set groups {}
foreach row $rows {
  dict lappend groups "source [dict get $row source]" $row
}
foreach row $rows {
  dict lappend groups "end [dict get $row end]" $row
}
set widest 0.0
set widest_label none
dict for {group members} $groups {
  lassign [spread $members] release release_bound assertion assertion_bound
  lappend lines [format "%-36s %5d %9.3f %9.3f %9.3f %9.3f" $group [llength $members] \
    $release $release_bound $assertion $assertion_bound]
  foreach {value label} [list $release_bound "release, $group" $assertion_bound "assertion, $group"] {
    if {$value > $widest} {
      set widest $value
      set widest_label $label
    }
  }
}

# The bench resets the early flops SKEW_NS before an edge and the rest SKEW_NS after it,
# so its window is twice SKEW_NS and must hold the widest bound.
set window [expr {2.0 * $bench_skew}]
set verdict [expr {$widest <= $window ? "within" : "WIDER than"}]
lappend lines ""
lappend lines [format "RESET SPREAD %s: %d flops, widest bound %.3f ns (%s), %s the %.3f ns window of the skew bench" \
  $corner [llength $rows] $widest $widest_label $verdict $window]

# REPORT
set out [open $report w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
