set corner $::env(CORNER)

# LIBRARIES
set libraries [dict create \
  slow    sky130_fd_sc_hd__ss_100C_1v60.lib \
  typical sky130_fd_sc_hd__tt_025C_1v80.lib \
  fast    sky130_fd_sc_hd__ff_n40C_1v95.lib]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $libraries $corner]
read_liberty $::env(SRAM_LIB)

# DESIGN
# One corner a session, and no driving cells on the ports, or the model carries the
# slow corner or the port driver into every arc and hides hold at the top.
read_db $::env(DB)
set ::CFB_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# VIEWS
write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name cfb $::env(LIB)
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
