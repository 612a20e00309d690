source $::env(CFB_PADDING_TCL)

# SPARE FLOPS
# They stay dont_touch so that repair keeps their drive, except while the tree builder
# connects their clocks, which it refuses on a dont_touch cell.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_* [$inst getName]] && [string match *sdfrtp* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 0
  }
}

# CORE CENTRE
# The middle of the band between the memory rows, on the centre line of the core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < $core_middle} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set band_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set band_y [expr {($south_top + $north_bottom) / 2.0 / $dbu}]

# CORE CLOCK TRUNK
# The clk pin sits on the south edge in the central column. The trunk climbs the column to
# a buffer at the band centre, with repeaters spaced evenly wherever it is longer than
# CTS_TRUNK_STEP, and that buffer drives the tree.
set clock_term [$block findBTerm clk]
lassign [$clock_term getFirstPinLocation] found pin_x pin_y
set pin_x [expr {$pin_x / double($dbu)}]
set pin_y [expr {$pin_y / double($dbu)}]
set climb [expr {$band_y - $pin_y}]
set run [expr {abs($band_x - $pin_x)}]
set stages [expr {int(ceil(($climb + $run) / $::env(CTS_TRUNK_STEP)))}]
set trunk_net [$clock_term getNet]
for {set stage 1} {$stage <= $stages} {incr stage} {
  set length [expr {$stage * ($climb + $run) / $stages}]
  if {$length <= $climb} {
    set location [list $pin_x [expr {$pin_y + $length}]]
  } else {
    set location [list [expr {$pin_x + ($band_x > $pin_x ? 1 : -1) * ($length - $climb)}] $band_y]
  }
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [$trunk_net getName] \
    -location $location -buffer_name clk_trunk_$stage -net_name clk_trunk_$stage]
  set trunk_net [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
}
utl::info FLW 931 [format "Core clock trunk: %d buffer(s), %.0f um up and %.0f um along to (%.1f, %.1f)." \
  $stages $climb $run $band_x $band_y]

# TREE
# The tree is built from the clock sources, so that branches behind the clock gates are
# balanced against the rest, and both ports of every memory are sinks.
set ::env(CTS_ARGS) [list -buf_list $::env(CTS_BUF_LIST) -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_skew $::env(CTS_MAX_SKEW)]
