# REVISION B TAPS
# The floorplan removes logic that nothing reads, and keeps only dont_touch
# nets, so every net that revision B taps is marked here by name.
set tap_file [open $::env(CFB_TAPS)]
set tap_count 0
while { [gets $tap_file line] >= 0 } {
  set name [lindex $line 0]
  if { $name == "" || [string index $name 0] == "#" } {
    continue
  }
  set net [get_nets -quiet $name]
  if { [llength $net] != 1 } {
    utl::error FLW 830 "taps: net $name not found in the netlist"
  }
  set_dont_touch $net
  incr tap_count
}
close $tap_file
puts "taps: $tap_count nets set dont_touch"
