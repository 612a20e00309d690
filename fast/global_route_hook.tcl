# LINK RESET ENDS
# Repair buffers the link resets for load and hold, and the flops of one end of the request
# crossing can end up at different depths of their reset's buffer tree (1.18 ns apart at ss
# in the first layout, against the reset-skew bench's 0.7 ns window). Each flop of an end is
# moved onto the net of the end's latest flop when both nets hang on the same buffer tree.
# A later release only adds removal slack, and recovery has most of a period to spare.
set block [ord::get_db_block]

set file [open $::env(CFB_SKEW_BENCH)]
set bench [read $file]
close $file

set ends {}
foreach chunk [split [string map {endtask \x00} $bench] \x00] {
  if {[regexp {task\s+automatic\s+force_(\w+)_end\M(.*)$} $chunk -> end body]} {
    foreach {- name} [regexp -all -inline {force\s+dut\.([\w.\[\]]+)\s*=} $body] {
      dict lappend ends $end $name
    }
  }
}
if {[dict size $ends] != 2} {
  utl::error FLW 960 "link reset: found the flop lists of [dict size $ends] link ends, not 2"
}

# A register keeps its RTL name up to the first $, and a bus register has one flop a bit.
set registers {}
foreach inst [$block getInsts] {
  if {[regsub {\$.*$} [string map {\\ ""} [$inst getName]] {} base]} {
    dict lappend registers $base $inst
    if {[regsub {\[[0-9]+\]$} $base {} bus]} {
      dict lappend registers $bus $inst
    }
  }
}

proc tree_nets {net} {
  set nets [list $net]
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} [[$driver getMaster] getName]]} {
      return $nets
    }
    set net [[$driver findITerm A] getNet]
    lappend nets $net
  }
}

global_route -start_incremental
set moved 0
dict for {end names} $ends {
  set pins {}
  foreach name $names {
    if {![dict exists $registers $name]} {
      utl::error FLW 961 "link reset: no flop for $name"
    }
    foreach inst [dict get $registers $name] {
      set iterm [$inst findITerm RESET_B]
      if {$iterm eq "NULL"} {
        utl::error FLW 962 "link reset: [$inst getName] has no RESET_B"
      }
      lappend pins $iterm
    }
  }

  set latest {}
  set latest_arrival -1
  foreach iterm $pins {
    set arrival [get_property [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "lib_pin_name==RESET_B"] arrival_max_rise]
    if {$arrival > $latest_arrival} {
      set latest_arrival $arrival
      set latest [$iterm getNet]
    }
  }
  set latest_tree [tree_nets $latest]

  foreach iterm $pins {
    set net [$iterm getNet]
    if {$net eq $latest} {
      continue
    }
    set shared 0
    foreach ancestor [tree_nets $net] {
      if {[lsearch -exact $latest_tree $ancestor] >= 0} {
        set shared 1
      }
    }
    if {!$shared} {
      utl::warn FLW 963 "link reset: [[$iterm getInst] getName] is on another tree, left as it is"
      continue
    }
    $iterm disconnect
    $iterm connect $latest
    incr moved
  }
  utl::info FLW 964 "link reset: $end end on [$latest getName], [llength $pins] flops"
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_link_reset.rpt
estimate_parasitics -global_routing
utl::info FLW 965 "link reset: moved $moved reset pins"

source $::env(CFB_BASE_GLOBAL_ROUTE_TCL)
