if {[info exists ::env(CFB_SPARES_TCL)] && $::env(CFB_SPARES_TCL) ne ""} {
  source $::env(CFB_SPARES_TCL)
}

source $::env(CFB_CHECKS_TCL)
check_macros
check_supplies -floorplanning
check_constraints

estimate_parasitics -placement
report_worst_slack -max
report_tns
