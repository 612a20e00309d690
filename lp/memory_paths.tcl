set session_mode func
source [file join [file dirname [info script]] .. flow corner_session.tcl]

# MEMORY PATHS
# The worst path of each kind at the memories, in func at this corner: selects, writes,
# addresses and data into port 0, the clock gates' enables, and the read data out of
# port 0 into the wrapper's register, which has half a period after the gated clock.
proc worst {label delay args} {
  if {[llength [lindex $args end]] == 0} {
    puts "MEMORY $label none"
    return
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

set macros [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
set inputs {}
foreach pin {csb0 web0 addr0* din0* wmask0*} {
  lappend inputs {*}[get_pins -of_objects $macros -filter "name =~ $pin"]
}
set outputs [get_pins -of_objects $macros -filter "name =~ dout0*"]
set gates [get_pins -quiet -hierarchical *.u_clock0_gate.u_gate/GATE]
set stage_gates [get_pins -quiet -hierarchical *_stage_gate.u_gate/GATE]

set delay [expr {$::env(CORNER) eq "fast" ? "min" : "max"}]
worst "port 0 inputs" $delay -to $inputs
worst "memory gate enables" $delay -to $gates
worst "lane stage gate enables" $delay -to $stage_gates
worst "read data" $delay -from $outputs
