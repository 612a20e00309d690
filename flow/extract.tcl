# The kit's rule sets are about 11% apart: max RC for the slow corner, min for the fast.
set rules [dict create slow max typical nom fast min]
set rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules $::env(CORNER)].calibre

read_db $::env(DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $rules_file
write_spef $::env(SPEF)
