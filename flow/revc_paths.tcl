# Slack of revision C's new paths, one corner a session, from the cells that the ECO
# report names by role.
set corner $::env(CORNER)
set session_mode func
source [file join [file dirname [info script]] corner_session.tcl]

set cells [dict create]
set report [open $::env(ECO_REPORT)]
while { [gets $report line] >= 0 } {
  if { [regexp {^  (.+?)\s+(spare_\S+)\s+(\S+)\s+[0-9.]+\s+[0-9.]+\s+[0-9.]+$} $line -> role inst master] } {
    dict set cells $role $inst
  }
}
close $report
foreach role {"INTERLOCK" "INTERLOCK read-back" "synchronizer 1" "hold" "beat gate" "hold next"} {
  if { ![dict exists $cells $role] } {
    error "revc paths: no cell for $role in $::env(ECO_REPORT)"
  }
}

# Hold is false between the clocks, so the crossing has setup alone.
proc slack_line {name delays args} {
  global corner
  foreach delay $delays {
    set path [lindex [find_timing_paths -path_delay $delay {*}$args] 0]
    if { $path == "" } {
      error "revc paths: no $delay path for $name"
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $::summary [format "PATH %-22s %-7s %s %7.3f  %s -> %s" $name $corner \
      [expr { $delay == "max" ? "setup" : "hold " }] $slack $start $end]
  }
}

file mkdir $::env(REPORT_DIR)
set summary [open $::env(REPORT_DIR)/$corner.txt w]
set interlock [dict get $cells "INTERLOCK"]
set read_mux [dict get $cells "INTERLOCK read-back"]
set stage1 [dict get $cells "synchronizer 1"]
set hold [dict get $cells "hold"]
set gate [dict get $cells "beat gate"]

slack_line read-back {max min} -through [get_pins $read_mux/S] -to [get_ports {apb_prdata[31]}]
slack_line read-word {max min} -through [get_pins $read_mux/A0] -to [get_ports {apb_prdata[31]}]
slack_line interlock-load {max min} -to [get_pins $interlock/D]
slack_line crossing max -to [get_pins $stage1/D]
slack_line error-or {max min} -to [get_pins $hold/D]
slack_line decision-gate {max min} -through [get_pins $gate/X]
report_checks -path_delay max -through [get_pins $read_mux/S] -to [get_ports {apb_prdata[31]}] -digits 3 > $::env(REPORT_DIR)/$corner-read-back.rpt
report_checks -path_delay max -to [get_pins $hold/D] -digits 3 > $::env(REPORT_DIR)/$corner-error-or.rpt
report_checks -path_delay max -through [get_pins $gate/X] -digits 3 > $::env(REPORT_DIR)/$corner-decision-gate.rpt
report_checks -path_delay min -through [get_pins $gate/X] -digits 3 >> $::env(REPORT_DIR)/$corner-decision-gate.rpt
close $summary
