set corner $::env(CORNER)
set mode $::env(MODE)
set reports $::env(REPORT_DIR)
file mkdir $reports

set session_mode $mode
source [file join [file dirname [info script]] corner_session.tcl]

# SLACK
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set tns [sta::total_negative_slack -max]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap} -digits 3 > $reports/hold.rpt

# CLOCK PINS
# Arrival and slew at every register clock pin, macros and clock gates left out as
# the tree's own cells.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set master [get_property [get_property $pin instance] ref_name]
    if {[string match sky130_sram_* $master] || [string match *dlclkp* $master]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set sinks [get_full_name $pin] [expr {($early + $late) / 2.0}]
  }
  return $sinks
}

set worst_clock_slew 0.0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_clock_slew} {
    set worst_clock_slew $slew
    set worst_clock_slew_pin [get_full_name $pin]
  }
}

# ARRIVAL SPREAD
# Port registers must sit within the window of the mean arrival. The widest offset of
# any register bounds them, and sign-off measures the port registers themselves.
set lines {}
foreach clock {core_clk apb_clk} {
  set sinks [clock_sinks $clock]
  if {[dict size $sinks] == 0} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $sinks]] / [dict size $sinks]}]
  set worst 0.0
  dict for {pin arrival} $sinks {
    if {abs($arrival - $mean) > $worst} {
      set worst [expr {abs($arrival - $mean)}]
      set worst_pin $pin
    }
  }
  set arrivals [lsort -real [dict values $sinks]]
  lappend lines [format "  %-8s %4d sinks  mean %.3f  min %.3f  max %.3f ns  widest offset %.3f ns (%s)" \
    $clock [dict size $sinks] $mean [lindex $arrivals 0] [lindex $arrivals end] $worst $worst_pin]
}

# ELECTRICAL
# The timer leaves nets held by case analysis out of the slew check, so the limits are
# read with the test controls free, as sign-off reads them.
unset_case_analysis [get_ports {scan_en scan_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
proc count_violators {kind} {
  with_output_to_variable text [list report_check_types -$kind -violators]
  return [regexp -all -line {\(VIOLATED\)$} $text]
}
set slew_misses [count_violators max_slew]
set cap_misses [count_violators max_capacitance]
set fanout_misses [count_violators max_fanout]

# SUMMARY
set summary [format "TIMING %-7s %-7s setup %7.3f  tns %8.3f  hold %7.3f  slew %d  cap %d  fanout %d  clock slew %.0f ps (%s)" \
  $mode $corner $setup $tns $hold $slew_misses $cap_misses $fanout_misses [expr {$worst_clock_slew * 1000.0}] $worst_clock_slew_pin]
set out [open $reports/summary.txt w]
puts $out $summary
puts $out [join $lines "\n"]
close $out
puts $summary
puts [join $lines "\n"]
