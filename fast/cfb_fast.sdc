# MODE
# CFB_MODE selects func, shift or capture, as a Tcl or environment variable.
if {[info exists ::CFB_MODE]} {
    set mode $::CFB_MODE
} elseif {[info exists ::env(CFB_MODE)]} {
    set mode $::env(CFB_MODE)
} else {
    set mode func
}

switch -- $mode {
    func {
        # The speed grade's core clock, 90 MHz.
        set core_period 11.111
        set apb_period 40.0
        set scan_mode_value 0
        set scan_en_value 0
    }
    shift {
        set core_period 50.0
        set apb_period 50.0
        set scan_mode_value 1
        set scan_en_value 1
    }
    capture {
        set core_period 50.0
        set apb_period 50.0
        set scan_mode_value 1
        set scan_en_value 0
    }
    default {
        error "cfb_fast.sdc: unknown mode $mode"
    }
}

# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.40 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# APB CLOCK
create_clock -name apb_clk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 0.80 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# scan_mode is static: 0 in normal operation, 1 in both test modes, where it
# bypasses the reset synchronizers and hands the clock gates to scan_en.
set_case_analysis $scan_mode_value [get_ports scan_mode]
# scan_en holds the chains in shift (1) or lets the flops capture (0), and is
# never switched inside a mode.
set_case_analysis $scan_en_value [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own delays carry twice the cell derate.
set sram [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# DRIVERS, LOADS AND SLEW
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk apb_pclk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# The SRAM view limits address and mask slew to 0.04 ns, which no cell meets.
# The flow reads a copy of the view without that limit, and every pin, the
# SRAM inputs included, is held to this one.
set_max_transition 0.75 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

set probe_ports [get_ports probe_*]
set drive_ports [get_ports drive_*]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set apb_scan_in [get_ports {scan_in[8]}]
set apb_scan_out [get_ports {scan_out[8]}]
set test_controls [get_ports {scan_mode scan_en}]

set core_scan_budget [expr {0.4 * $core_period}]
set apb_scan_budget [expr {0.4 * $apb_period}]

if {$mode eq "func"} {
    set probe_budget 6.0
    set drive_budget 6.7
    set apb_budget 16.0
} else {
    set probe_budget $core_scan_budget
    set drive_budget $core_scan_budget
    set apb_budget $apb_scan_budget
}

# West probe stream
set_input_delay {*}$core_outside -max $probe_budget $probe_ports
set_input_delay {*}$core_outside -min 0.0 $probe_ports

# East drive stream
set_output_delay {*}$core_outside -max $drive_budget $drive_ports
set_output_delay {*}$core_outside -min 0.0 $drive_ports

# South APB
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# South scan, chains 0 to 7 on clk and chain 8 on apb_pclk
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$apb_outside -max $apb_scan_budget $apb_scan_in
set_input_delay {*}$apb_outside -min 0.0 $apb_scan_in
set_output_delay {*}$apb_outside -max $apb_scan_budget $apb_scan_out
set_output_delay {*}$apb_outside -min 0.0 $apb_scan_out

# Test controls reach registers of both clocks
set_input_delay {*}$core_outside -max $core_scan_budget $test_controls
set_input_delay {*}$core_outside -min 0.0 $test_controls
set_input_delay {*}$apb_outside -max $apb_scan_budget -add_delay $test_controls
set_input_delay {*}$apb_outside -min 0.0 -add_delay $test_controls

# ASYNCHRONOUS RESETS
# rst_n and apb_presetn assert asynchronously and are released through a reset
# synchronizer of their own domain (directly in scan_mode), so they carry a
# bound of one core period of the speed grade (11.111 ns) instead of a budget.
set reset_ports [get_ports {rst_n apb_presetn}]
set_max_delay 11.111 -ignore_clock_latency -from $reset_ports
# A zero delay names each pin's own clock, so no input is left without one.
set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
set_input_delay {*}$apb_outside 0.0 [get_ports apb_presetn]
# Release is retimed by the synchronizer, so no hold check applies from the pins.
set_false_path -hold -from $reset_ports

# CLOCK CROSSINGS
# core_clk and apb_clk are asynchronous. Every crossing goes through a two-flop
# synchronizer, or is held data whose capture waits for a synchronized toggle, so
# each path is bounded to one core period of the speed grade (11.111 ns), so that a
# held value settles well before the toggle that releases its capture has passed
# two synchronizer flops. Hold is not checked.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Hold across the crossings is meaningless between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
