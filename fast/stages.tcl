# DESIGN
# PARASITICS is placement (estimates with an ideal clock), global_route or a SPEF file.
set libraries [dict create \
  slow    sky130_fd_sc_hd__ss_100C_1v60.lib \
  typical sky130_fd_sc_hd__tt_025C_1v80.lib \
  fast    sky130_fd_sc_hd__ff_n40C_1v95.lib]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $libraries $::env(CORNER)]
read_liberty $::env(SRAM_LIB)
read_db $::env(DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::CFB_MODE $::env(MODE)
set parasitics $::env(PARASITICS)
set ::clock_tree_built [expr {$parasitics ne "placement"}]
read_sdc $::env(SDC)
switch -- $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    source $::env(ROUTING_LAYERS)
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  default {
    read_spef $parasitics
  }
}

# STAGES
# Endpoints by register name: {stage pattern}. The first pattern that matches a
# register's name takes its data pins.
set stages {
  {I        {u_lane\[*\].operand_*}}
  {M1       {u_lane\[*\].u_cmul.m1_*}}
  {M2       {u_lane\[*\].u_cmul.p_*}}
  {leak     {u_lane\[*\].leaked_*}}
  {A        {u_lane\[*\].a_*}}
  {R        {u_lane\[*\].r_*}}
  {partial  {u_lane\[*\].partial_*}}
  {sum      {u_harm_sum.*}}
}
set stage_pins [dict create]
set memory_inputs {}
foreach pin [all_registers -data_pins] {
  set inst [get_property $pin instance]
  set name [get_full_name $inst]
  if {[string match sky130_sram_* [get_property $inst ref_name]]} {
    lappend memory_inputs $pin
    continue
  }
  foreach stage $stages {
    lassign $stage stage_name pattern
    if {[string match $pattern $name]} {
      dict lappend stage_pins $stage_name $pin
      break
    }
  }
}

proc stage_line {label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    puts [format "STAGE %-4s %-5s %-16s none" $::env(MODE) $::env(CORNER) $label]
    return
  }
  set path [lindex $paths 0]
  puts [format "STAGE %-4s %-5s %-16s %7.3f  %s -> %s" $::env(MODE) $::env(CORNER) $label \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set operand_x [get_pins -quiet -hierarchical {u_lane*operand_x*/Q}]
set operand_w [get_pins -quiet -hierarchical {u_lane*operand_w*/Q}]
set booth [get_pins -quiet -hierarchical {u_lane*booth_*/Q}]
foreach stage $stages {
  set stage_name [lindex $stage 0]
  if {![dict exists $stage_pins $stage_name]} {
    puts [format "STAGE %-4s %-5s %-16s none" $::env(MODE) $::env(CORNER) $stage_name]
    continue
  }
  stage_line $stage_name -to [dict get $stage_pins $stage_name]
  if {$stage_name eq "M1"} {
    stage_line "M1 from x" -from $operand_x -to [dict get $stage_pins M1]
    if {[llength $operand_w]} {
      stage_line "M1 from w" -from $operand_w -to [dict get $stage_pins M1]
    }
    if {[llength $booth]} {
      stage_line "M1 from digits" -from $booth -to [dict get $stage_pins M1]
    }
  }
}
set memories [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_sram_*" *]
stage_line "memory inputs" -to $memory_inputs
stage_line "memory reads" -from $memories
stage_line "probe ports" -from [get_ports probe_*]
stage_line "drive ports" -to [get_ports drive_*]
stage_line "apb read" -to [get_ports apb_prdata*]
stage_line "apb inputs" -from [get_ports apb_*]
stage_line "worst"
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 3 > $::env(REPORT_PREFIX).rpt
