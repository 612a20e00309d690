source $::env(CFB_PADDING_TCL)

# SPARE FLOPS
# They stay dont_touch so that repair keeps their drive, except while the tree builder
# connects their clocks, which it refuses on a dont_touch cell.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_* [$inst getName]] && [string match *sdfrtp* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 0
  }
}

# BAND
# The band lies between the macro row on the south core edge and the one on the north edge.
source $::env(CFB_MACRO_ROWS_TCL)
set band_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set band_y $band_middle

# CORE CLOCK TRUNK
# The clk pin sits in the south channel nearest the centre line. The trunk climbs that
# channel into the band and runs along it to a buffer at the band centre, with repeaters
# spaced evenly along the path wherever it is longer than CTS_TRUNK_STEP. The buffer at
# the centre drives the tree over the band.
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
# The tree is built from the clock sources, not from named nets, so that branches behind
# clock gates are balanced against the rest and a gate takes the place of a buffer level.
set ::env(CTS_ARGS) [list -buf_list $::env(CTS_BUF_LIST) -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_skew $::env(CTS_MAX_SKEW)]
