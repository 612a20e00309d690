set corner $::env(CLOCK_CORNER)
set cap $::env(CLOCK_CAP)
set clock_name core_clk

# LIBRARIES
set libraries [dict create \
  slow    sky130_fd_sc_hd__ss_100C_1v60.lib \
  typical sky130_fd_sc_hd__tt_025C_1v80.lib \
  fast    sky130_fd_sc_hd__ff_n40C_1v95.lib]
if {![dict exists $libraries $corner]} {
  puts "CLOCK INSERTION FAIL: unknown corner $corner"
  exit 2
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $libraries $corner]
read_liberty $::env(SRAM_LIB)

# DESIGN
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

# SINKS
set flops {}
set memories {}
foreach pin [all_registers -clock_pins -clock $clock_name] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match sky130_sram_* $cell]} {
    # A pin behind a shut gate is listed with no arrival.
    if {[get_property $pin arrival_max_rise] > -1e30} {
      lappend memories $pin
    }
  } elseif {[get_property $pin is_register_clock]} {
    lappend flops $pin
  }
}

proc summary {label pins} {
  set values {}
  foreach pin $pins {
    lappend values [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  set values [lsort -real -index 0 $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + [lindex $value 0]}]
  }
  set count [llength $values]
  set low [lindex $values 0 0]
  set high [lindex $values end 0]
  puts [format "%-8s %6d  min %6.3f  max %6.3f  mean %6.3f  skew %6.3f ns   latest %s" \
    $label $count $low $high [expr {$sum / $count}] [expr {$high - $low}] [lindex $values end 1]]
  return [list $low $high]
}

# STOPPED PINS
# A memory clock pin that carries no clock fails, unless its pin name is one that
# CLOCK_STOPPED allows, as the low-power revision's port 1 clocks, whose gates are shut.
set allowed [expr {[info exists ::env(CLOCK_STOPPED)] ? $::env(CLOCK_STOPPED) : ""}]
set clocked [lmap pin $memories {get_full_name $pin}]
set stopped {}
set missing {}
foreach inst [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
  foreach port {clk0 clk1} {
    set name [get_full_name $inst]/$port
    if {$name in $clocked} {
      continue
    }
    if {$port in $allowed} {
      lappend stopped $name
    } else {
      lappend missing $name
    }
  }
}
if {[llength $missing] > 0} {
  puts "CLOCK INSERTION FAIL: SRAM clock pins without $clock_name: [join $missing { }]"
  exit 2
}

if {[llength $flops] == 0 || [llength $memories] == 0} {
  puts "CLOCK INSERTION FAIL: [llength $flops] flops and [llength $memories] SRAM clock pins found on $clock_name"
  exit 2
}

# REPORT
puts "Clock insertion of $clock_name at $corner, late arrival from the clk port"
lassign [summary flops $flops] flop_low flop_high
lassign [summary sram $memories] sram_low sram_high
lassign [summary all [concat $flops $memories]] low high
if {[llength $stopped] > 0} {
  puts "stopped  [llength $stopped] SRAM clock pins carry no clock: [join [lsort -dictionary $stopped] { }]"
}

set verdict [expr {$high <= $cap ? "PASS" : "FAIL"}]
puts [format "CLOCK INSERTION %s: %.3f ns at %s against the %.3f ns cap, skew %.3f ns" $verdict $high $corner $cap [expr {$high - $low}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
