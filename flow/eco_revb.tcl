# Revision B on the routed base: the logic of eco/revb_rtl.patch mapped onto spare cells,
# then routed again. No cell is added, removed or moved, and only wires change.
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]
set used {}
set touched {}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc net {name} {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 850 "eco: net $name not found"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 851 "eco: net [$net getName] has no driving cell"
}

# Clock port behind a flop, through the tree's buffers and inverters.
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    set input "NULL"
    foreach iterm [$source getITerms] {
      if { [$iterm isInputSignal] } {
        set input $iterm
      }
    }
    set net [$input getNet]
  }
  return ""
}

# Centre of the cells that read a net.
proc readers_centre {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [centre [$iterm getInst]] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 853 "eco: net [$net getName] has no reader"
  }
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

# The nearest unused spares of one cell (sdfrtp_4, say), and of one clock for flops.
proc spares {type count anchor {clock ""}} {
  global used
  set block [ord::get_db_block]
  lassign $anchor ax ay
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![string match spare_* $name] || ![string match *__$type [[$inst getMaster] getName]] \
           || [lsearch -exact $used $name] >= 0 } {
      continue
    }
    if { $clock != "" && [clock_port $inst] != $clock } {
      continue
    }
    lassign [centre $inst] x y
    lappend candidates [list [expr { hypot($x - $ax, $y - $ay) }] $inst]
  }
  if { [llength $candidates] < $count } {
    utl::error FLW 852 "eco: only [llength $candidates] free $type spares, $count needed"
  }
  set chosen {}
  foreach item [lrange [lsort -real -index 0 $candidates] 0 [expr { $count - 1 }]] {
    lappend chosen [lindex $item 1]
    lappend used [[lindex $item 1] getName]
  }
  return $chosen
}

# odb refuses to connect to a dont_touch cell or net, which spares and taps are.
proc attach {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if { $old != "NULL" } {
    lappend touched $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  lappend touched $net
}

proc new_net {name} {
  global touched
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend touched $net
  return $net
}

# Every reader of a net moves to another net.
proc move_readers {from to} {
  global touched
  $from setDoNotTouch 0
  foreach iterm [$from getITerms] {
    if { [$iterm isInputSignal] } {
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $to
      $inst setDoNotTouch $held
    }
  }
  lappend touched $from $to
}

proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
}

# The net of a reset tree, starting from one of its leaves, whose driver stands
# nearest a point. The tree is walked up to its root through buffers, then down.
proc tree_net_near {leaf point} {
  set root $leaf
  while { 1 } {
    set source [driver $root]
    if { ![is_buffer $source] } {
      break
    }
    set root [[$source findITerm A] getNet]
  }
  lassign $point px py
  set best $root
  set best_distance -1
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [centre [driver $current]] x y
    set distance [expr { hypot($x - $px, $y - $py) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $current
      set best_distance $distance
    }
    foreach iterm [$current getITerms] {
      if { [$iterm isInputSignal] && [is_buffer [$iterm getInst]] } {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return $best
}

proc report_change {change cells} {
  global report
  puts $report "$change: [llength $cells] cells"
  foreach inst $cells {
    lassign [centre $inst] x y
    puts $report [format "  %-32s %-26s %9.1f %9.1f" [$inst getName] [[$inst getMaster] getName] \
      [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# ABORT-GAP HOLD
# state_store = state_write & ~frame_gap_hold, one nor2b a lane, which every
# reader of the lane's state_write now reads instead. The gap bit crosses the
# block to the lanes through an inv_2 and an inv_4 beside its register. Each
# nor2b stands by the readers, since a lane's write enable can be read 500 um from
# its driver and the driver is sized for that wire.
set gap [net u_bin_seq.frame_gap_hold]
set here [centre [driver $gap]]
set first [spares inv_2 1 $here]
set second [spares inv_4 1 $here]
set gap_n [new_net u_bin_seq.frame_gap_n]
set gap_lanes [new_net u_bin_seq.frame_gap_lanes]
attach $first A $gap
attach $first Y $gap_n
attach $second A $gap_n
attach $second Y $gap_lanes
set gap_cells [list $first $second]
foreach lane {0 1 2} {
  set write [net "u_lane\[$lane\].state_write"]
  set gate [spares nor2b_1 1 [readers_centre $write]]
  set store [new_net "u_lane\[$lane\].state_store"]
  move_readers $write $store
  attach $gate A $gap_lanes
  attach $gate B_N $write
  attach $gate Y $store
  lappend gap_cells $gate
}
report_change "abort-gap hold" $gap_cells

# SATURATION FLAGS
# The strobe crosses the harmonic sum to its cavity number through an inv_2 and
# an inv_4, and is decoded by cavity there. A sticky flop per cavity on core_clk
# takes set | (flag & ~clear) from one a21o, so a set wins over a clear in the
# same cycle. A two-flop synchronizer to apb_pclk without reset sits beside the
# STATUS synchronizers, and a mux2 into each of apb_prdata[11:8] selected by the
# STATUS read beside the read port. The clear's inverter beside its driver
# carries it to the flags, with little load on the clear's own weak driver.
set strobe [net u_harm_sum.sum_saturated]
set cavity0 [net "u_harm_sum.sum_cavity\[0\]"]
set cavity1 [net "u_harm_sum.sum_cavity\[1\]"]
set clear [net u_regs.clear_now]
set status_select [net u_regs.status_select]
set strobe_flop [driver $strobe]

set strobe_here [centre $strobe_flop]
set first [spares inv_2 1 $strobe_here]
set second [spares inv_4 1 $strobe_here]
set strobe_n [new_net u_harm_sum.sum_saturated_n]
set strobe_far [new_net u_harm_sum.sum_saturated_far]
attach $first A $strobe
attach $first Y $strobe_n
attach $second A $strobe_n
attach $second Y $strobe_far
set flag_cells [list $first $second]

set here [centre [driver $cavity0]]
set decode [concat [spares nor3b_1 1 $here] [spares and3b_1 2 $here] [spares and3_1 1 $here]]
set sets {}
foreach cavity {0 1 2 3} {
  lappend sets [new_net "u_regs.saturation_set\[$cavity\]"]
}
lassign $decode nor3b and3b_1 and3b_2 and3
attach $nor3b A $cavity1
attach $nor3b B $cavity0
attach $nor3b C_N $strobe_far
attach $nor3b Y [lindex $sets 0]
attach $and3b_1 A_N $cavity1
attach $and3b_1 B $cavity0
attach $and3b_1 C $strobe_far
attach $and3b_1 X [lindex $sets 1]
attach $and3b_2 A_N $cavity0
attach $and3b_2 B $cavity1
attach $and3b_2 C $strobe_far
attach $and3b_2 X [lindex $sets 2]
attach $and3 A $cavity0
attach $and3 B $cavity1
attach $and3 C $strobe_far
attach $and3 X [lindex $sets 3]
set flag_cells [concat $flag_cells $decode]

set clear_inverter [spares inv_2 1 [centre [driver $clear]]]
set keep [new_net u_regs.saturation_keep]
attach $clear_inverter A $clear
attach $clear_inverter Y $keep
lappend flag_cells $clear_inverter

set sticky [spares sdfrtp_4 4 $here clk]
# The flags take the core reset, as the strobe's register does, from the leaf of
# its tree nearest them.
set core_reset [tree_net_near [[$strobe_flop findITerm RESET_B] getNet] [centre [lindex $sticky 0]]]
set holds [spares a21o_1 4 $here]
set flags {}
foreach cavity {0 1 2 3} flop $sticky hold $holds {
  set flag [[$flop findITerm Q] getNet]
  set next [new_net "u_regs.saturation_next\[$cavity\]"]
  attach $hold A1 $flag
  attach $hold A2 $keep
  attach $hold B1 [lindex $sets $cavity]
  attach $hold X $next
  attach $flop D $next
  attach $flop RESET_B $core_reset
  lappend flags $flag
  lappend flag_cells $flop $hold
}

set sync_here [centre [[ord::get_db_block] findInst "u_regs.u_status_sync.stage1\[0\]\$_DFF_P_"]]
set stages [spares sdfrtp_4 8 $sync_here apb_pclk]
set read_port [[ord::get_db_block] findBTerm "apb_prdata\[8\]"]
set muxes [spares mux2_2 4 [centre [driver [$read_port getNet]]]]
foreach cavity {0 1 2 3} flag $flags mux $muxes {
  set first [lindex $stages [expr { 2 * $cavity }]]
  set second [lindex $stages [expr { 2 * $cavity + 1 }]]
  attach $first D $flag
  attach $second D [[$first findITerm Q] getNet]
  set synced [[$second findITerm Q] getNet]

  set port_buffer [driver [[[ord::get_db_block] findBTerm "apb_prdata\[[expr { 8 + $cavity }]\]"] getNet]]
  set word_bit [[$port_buffer findITerm A] getNet]
  set merged [new_net "u_regs.read_merged\[[expr { 8 + $cavity }]\]"]
  attach $port_buffer A $merged
  attach $mux A0 $word_bit
  attach $mux A1 $synced
  attach $mux S $status_select
  attach $mux X $merged
  lappend flag_cells $first $second $mux
}
report_change "saturation flags" $flag_cells
close $report

# ROUTING
# The touched nets lose their wires and are routed again from new guides.
set destroyed 0
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [llength [lsort -unique $touched]] nets touched, $destroyed wires destroyed"

global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_DRC)
check_antennas
write_db $::env(OUT_DB)
