# TEST CONTROL NETS
source $::env(CFB_TEST_CONTROLS_TCL)
global_route -start_incremental
repair_test_controls 10
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_test_controls.rpt
estimate_parasitics -global_routing

# ANTENNAS
# The memory LEF copy gives each input a gate area, so nets into the macros are repaired
# too. A 30% ratio margin leaves room for the detailed router's longer wires.
repair_antennas -ratio_margin 30
set reports $::env(REPORTS_DIR)
check_antennas -report_file $reports/grt_antennas_first.log

# TIE NETS
# The idle port 1 address pins lie on the outer edge of the north memories, inside the
# halo where no diode can stand, so the repair leaves their tie nets. A diode beside
# the tie cell protects the whole net, because the net is joined below met4.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set report [open $reports/grt_antennas_first.log]
set violating [regexp -all -inline -line {^Net: (\S+)} [read $report]]
close $report
set added 0
global_route -start_incremental
foreach {line net_name} $violating {
  set net [$block findNet $net_name]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set diode [odb::dbInst_create $block $diode_master antenna_diode_tie_$added]
    lassign [$driver getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    incr added
  }
}
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_post_antenna.rpt
utl::info FLW 941 "Added $added diodes beside tie cells."

# CHECKS
check_placement -verbose
check_antennas -report_file $reports/grt_antennas.log
estimate_parasitics -global_routing

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/5_grt_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/5_grt_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_grt_electrical.rpt
