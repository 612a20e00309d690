# TEST CONTROL NETS
# Nets held by case analysis carry no transition, so the repairs leave the scan_en and
# scan_mode trees over the slew limit, and timing repair may even strip their buffers.
# Both ports are freed for one repair and then held again. The flow runs the func mode,
# where both are 0.
proc repair_test_controls {slew_margin} {
  set test_controls [get_ports {scan_en scan_mode}]
  unset_case_analysis $test_controls
  repair_design -slew_margin $slew_margin
  set_case_analysis 0 $test_controls
}
