set corner $::env(CLOCK_CORNER)
set limit $::env(BALANCE_LIMIT)

# LIBRARIES AND DESIGN
set libraries [dict create \
  slow    sky130_fd_sc_hd__ss_100C_1v60.lib \
  typical sky130_fd_sc_hd__tt_025C_1v80.lib \
  fast    sky130_fd_sc_hd__ff_n40C_1v95.lib]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $libraries $corner]
read_liberty $::env(SRAM_LIB)
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# GATE ABOVE EACH SINK
# Walks up the clock net through buffers and inverters to the first clock gate, if any,
# and counts the buffer levels between that gate and the sink.
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return NULL
}

proc gate_above {iterm} {
  set levels 0
  while {1} {
    set driver [driver_of $iterm]
    if {$driver eq "NULL"} {
      return [list root $levels]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *dlclkp* $master]} {
      return [list [$inst getName] $levels]
    }
    if {![string match *clkbuf* $master] && ![string match *clkinv* $master] && ![string match *__buf_* $master] \
        && ![string match *__inv_* $master]} {
      return [list root $levels]
    }
    incr levels
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return [list root $levels]
    }
  }
}

# GROUPS
set block [ord::get_db_block]
set groups [dict create]
foreach pin [all_registers -clock_pins -clock core_clk] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival < -1e30} {
    continue
  }
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  lassign [gate_above $iterm] gate levels
  if {$gate eq "root"} {
    set group ungated
  } elseif {[string match *stage_gate* $gate]} {
    set group stage
  } elseif {[string match *clock0_gate* $gate]} {
    set group memory
  } else {
    set group other
  }
  dict lappend groups $group [list $arrival $levels]
}

set means [dict create]
foreach group {ungated stage memory other} {
  if {![dict exists $groups $group]} {
    continue
  }
  set values [dict get $groups $group]
  set arrivals [lsort -real [lmap value $values {lindex $value 0}]]
  set levels [lmap value $values {lindex $value 1}]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set level_sum 0
  foreach level $levels {
    incr level_sum $level
  }
  set count [llength $arrivals]
  dict set means $group [expr {$sum / $count}]
  puts [format "BALANCE %-8s %5d sinks  min %6.3f  mean %6.3f  max %6.3f ns  buffer levels below the gate %.1f" \
    $group $count [lindex $arrivals 0] [expr {$sum / $count}] [lindex $arrivals end] [expr {double($level_sum) / $count}]]
}

# GATES
set gate_arrivals {}
foreach inst [$block getInsts] {
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    set name [$inst getName]
    lappend gate_arrivals [list [get_property [get_pins $name/CLK] arrival_max_rise] $name]
  }
}
set gate_arrivals [lsort -real -index 0 $gate_arrivals]
puts [format "BALANCE gates    %5d at CLK  min %6.3f  max %6.3f ns" [llength $gate_arrivals] \
  [lindex $gate_arrivals 0 0] [lindex $gate_arrivals end 0]]

# VERDICT
# The flops behind the lane stage gates must end, on average, within the limit of the free
# ones.
if {![dict exists $means stage] || ![dict exists $means ungated]} {
  puts "BALANCE FAIL: no flops behind lane stage gates or none free"
  exit 1
}
set lag [expr {[dict get $means stage] - [dict get $means ungated]}]
if {abs($lag) > $limit} {
  puts [format "BALANCE FAIL: flops behind the lane stage gates end %+.3f ns from the free ones on average, limit %.3f ns" $lag $limit]
  exit 1
}
puts [format "BALANCE PASS: flops behind the lane stage gates end %+.3f ns from the free ones on average, limit %.3f ns" $lag $limit]
