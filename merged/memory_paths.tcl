set session_mode func
source [file join [file dirname [info script]] .. flow corner_session.tcl]

# MEMORY PATHS
# The worst path of each kind at the memories, in func at this corner: selects, writes,
# addresses and data into port 0, the shared port 1 address, the read data out of each
# port into the wrapper's registers, and the staging buffer's head through the leak stage
# into stage A.
proc worst {label delay args} {
  foreach list [list [lindex $args end] [lindex $args end-2]] {
    if {[llength $list] == 0} {
      puts "MEMORY $label none"
      return
    }
  }
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts "MEMORY $label none"
    return
  }
  set path [lindex $paths 0]
  puts [format "MEMORY %-26s %-4s %+.3f ns  %s to %s" $label $delay [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc flops_named {pattern} {
  return [get_cells -quiet -hierarchical -filter "is_sequential == true && full_name =~ $pattern"]
}

set macros [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
set lane_macros [get_cells -hierarchical -filter "ref_name =~ sky130_sram_* && full_name =~ u_lane*"]
set inputs {}
foreach pin {csb0 web0 addr0* din0* wmask0*} {
  lappend inputs {*}[get_pins -of_objects $macros -filter "name =~ $pin"]
}
set port1_inputs {}
foreach pin {csb1 addr1*} {
  lappend port1_inputs {*}[get_pins -of_objects $lane_macros -filter "name =~ $pin"]
}
set port0_outputs [get_pins -of_objects $macros -filter "name =~ dout0*"]
set port1_outputs [get_pins -of_objects $lane_macros -filter "name =~ dout1*"]
set read1_flops [flops_named {u_lane?*?.u_memory.u_sram.read_data1*}]
set staging_flops [flops_named {u_lane?*?.u_memory.staged_*}]
set leak_flops [flops_named {u_lane?*?.leaked_*}]
set stage_a_flops [concat [flops_named {u_lane?*?.a_i*}] [flops_named {u_lane?*?.a_q*}]]

set delay [expr {$::env(CORNER) eq "fast" ? "min" : "max"}]
worst "port 0 inputs" $delay -from [all_registers] -to $inputs
worst "port 1 address" $delay -from [all_registers] -to $port1_inputs
worst "port 0 read data" $delay -from $port0_outputs -to [all_registers]
worst "port 1 read data" $delay -from $port1_outputs -to $read1_flops
worst "port 1 into staging" $delay -from $read1_flops -to $staging_flops
worst "staging into leak stage" $delay -from $staging_flops -to $leak_flops
worst "leak stage into stage A" $delay -from $leak_flops -to $stage_a_flops
