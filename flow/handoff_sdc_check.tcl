# LIBRARIES
set libraries [dict create \
  slow    sky130_fd_sc_hd__ss_100C_1v60.lib \
  typical sky130_fd_sc_hd__tt_025C_1v80.lib \
  fast    sky130_fd_sc_hd__ff_n40C_1v95.lib]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $libraries $::env(CORNER)]
read_liberty $::env(SRAM_LIB)

# DESIGN
# A fresh run with none of the project's own set-up, so the file must bring its
# clocks, their propagation and every budget itself.
read_db $::env(DB)
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# COMPARISON
set reference [open $::env(REFERENCE)]
lassign [read $reference] reference_setup reference_hold
close $reference

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_change [expr {$setup - $reference_setup}]
set hold_change [expr {$hold - $reference_hold}]

set line [format "%-7s %-7s setup %7.4f (project SDC %7.4f, %+.4f)  hold %7.4f (project SDC %7.4f, %+.4f)" \
  $::env(MODE) $::env(CORNER) $setup $reference_setup $setup_change $hold $reference_hold $hold_change]
set out [open $::env(REPORT) w]
puts $out $line
close $out
puts $line

if {$::env(STRICT) && max(abs($setup_change), abs($hold_change)) > $::env(TOLERANCE)} {
  error "the stand-alone SDC of $::env(MODE) times apart from the project's SDC at $::env(CORNER)"
}
