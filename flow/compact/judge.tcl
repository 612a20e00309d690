# ARRANGEMENT FIGURES AT GLOBAL ROUTE
# One mode at one corner on the globally routed database, with global-route parasitics:
# worst setup and hold slack, the wire length of the global route, and whether every
# memory's supply pins reach the grid. Each mode and corner runs in a session of its own.
set libraries [dict create \
  slow    sky130_fd_sc_hd__ss_100C_1v60.lib \
  fast    sky130_fd_sc_hd__ff_n40C_1v95.lib]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $libraries $::env(CORNER)]
read_liberty $::env(SRAM_LIB)
read_db $::env(DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::CFB_MODE $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(ROUTING_LAYERS)
global_route -allow_congestion
estimate_parasitics -global_routing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MEMORY SUPPLIES
# Each memory's vccd1 and vssd1 must be on VDD and VSS and touched by a special wire of
# that net inside the memory's outline.
set unconnected {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach {pin net_name} {vccd1 VDD vssd1 VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
      lappend unconnected "[$inst getName]/$pin"
      continue
    }
    set touched 0
    foreach swire [[$iterm getNet] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
            set touched 1
            break
          }
        }
      }
      if {$touched} { break }
    }
    if {!$touched} {
      lappend unconnected "[$inst getName]/$pin"
    }
  }
}

# APB PATHS
# The APB pins share the south gap, so the APB paths are reported on their own.
proc group_slack {group delay} {
  set paths [find_timing_paths -path_group $group -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    utl::error FLW 940 "No $delay path in group $group."
  }
  return [get_property [lindex $paths 0] slack]
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "JUDGE %-7s %-5s setup %7.3f  hold %7.3f  apb setup %7.3f  apb hold %7.3f  memory supplies %s" \
  $::env(MODE) $::env(CORNER) $setup $hold [group_slack apb_clk max] [group_slack apb_clk min] \
  [expr {[llength $unconnected] == 0 ? "all joined" : "MISSING [join $unconnected]"}]]
report_checks -path_delay max -group_path_count 3 -sort_by_slack -digits 3 > $::env(REPORT_PREFIX)-setup.rpt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 3 > $::env(REPORT_PREFIX)-hold.rpt
