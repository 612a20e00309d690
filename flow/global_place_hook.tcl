if {[info exists ::env(CFB_SPARES_TCL)] && $::env(CFB_SPARES_TCL) ne ""} {
  source $::env(CFB_SPARES_TCL)
}

# Taps marked repair keep their mark only through the floorplan and the spare plan.
set tap_file [open $::env(CFB_TAPS)]
while { [gets $tap_file line] >= 0 } {
  if { [lindex $line 1] == "repair" } {
    [[ord::get_db_block] findNet [lindex $line 0]] setDoNotTouch 0
  }
}
close $tap_file

source $::env(CFB_CHECKS_TCL)
check_macros
check_supplies -floorplanning
check_constraints

estimate_parasitics -placement
report_worst_slack -max
report_tns
