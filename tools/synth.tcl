lassign $argv lanes out_dir sram_lib sram_lef sdc_file
set sources [lrange $argv 5 end]

set_thread_count 4

# LIBRARIES
# The slow corner comes first, since the first library sets the units.
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_lib

# Technology and cell LEF replace the wire load model with real wires.
read_lef -tech $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef $sram_lef

# CELLS NOT USED
# probe_p and probec_p draw metal on every layer.
# Delay cells are kept for hold repair in layout.
# lpflow cells serve power domains, and the block has one.
set_dont_use {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__dlygate4sd*
    sky130_fd_sc_hd__dlymetal6s*
    sky130_fd_sc_hd__clkdlybuf4s*
    sky130_fd_sc_hd__lpflow_*
}

# REGISTERS
# Registers keep the names and values of the RTL, so that the rtl check of
# sign-off and the equivalence proof pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n apb_presetn}

# SOURCES
read_rtl -top cfb -parameter LANES=$lanes $sources

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# Cell delays are derated 5% beyond the sign-off derate, to leave room for the
# scan multiplexers and the wires that layout adds.
set_timing_derate -late 1.10 -cell_delay

# Every instantiated clock gate stays, including one whose enable is constant.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# SYNTHESIS
file mkdir $out_dir
synthesize -effort high -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/cfb.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -group_path_count 40 -format end > $out_dir/endpoints.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_check_types -violators > $out_dir/electrical.txt
