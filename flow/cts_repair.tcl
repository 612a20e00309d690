foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_* [$inst getName]] && [string match *sdfrtp* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
  }
}

# The SDC is read again with the tree in place, so that port budgets count from the
# clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(CFB_SDC_FILE)
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

repair_timing_helper

# The margin covers the step from placement estimates to routed wires.
source $::env(CFB_TEST_CONTROLS_TCL)
repair_test_controls 20

source $::env(CFB_PORT_BUFFERS_TCL)
buffer_bare_ports sky130_fd_sc_hd__buf_4
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/4_cts_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/4_cts_hold_paths.rpt
