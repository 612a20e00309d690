source $::env(CFB_CHECKS_TCL)

# SETUP REPAIR
# Setup is repaired once here on placement parasitics, and hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# CHECKS
check_placement -verbose
check_macros
check_supplies
check_constraints

# REPORTS
set reports $::env(REPORTS_DIR)
report_worst_slack -max
report_tns
report_checks -path_delay max -corner slow -group_path_count 50 -format end > $reports/3_place_endpoints.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
report_design_area
