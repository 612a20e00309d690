# Taps and spare cells of revision C, found by query on revision B's routed database.
# The plan table is printed from here, and the ECO script connects what it finds.
set block [ord::get_db_block]
set used {}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr { (abs($ax - $bx) + abs($ay - $by)) / 1000.0 }]
}

proc net {name} {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 860 "revc: net $name not found"
  }
  return $net
}

proc inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 861 "revc: instance $name not found"
  }
  return $inst
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 862 "revc: net [$net getName] has no driving cell"
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  if { [llength $inputs] == 1 } {
    return [lindex $inputs 0]
  }
  return "NULL"
}

# Clock port behind a flop, through the tree's buffers and inverters.
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input [single_input [driver $net]]
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# A spare is free while its output drives nothing, or for a flop, while its D is
# still tied by its cluster's tie cell.
proc is_free {inst} {
  global used
  if { [lsearch -exact $used [$inst getName]] >= 0 } {
    return 0
  }
  set master [[$inst getMaster] getName]
  if { [string match *sdfrtp* $master] } {
    set d [[$inst findITerm D] getNet]
    return [expr { $d != "NULL" && [string match *__conb_1 [[[driver $d] getMaster] getName]] }]
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return 0
    }
  }
  return 1
}

proc free_spares {type {clock ""}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match spare_* [$inst getName]] || ![string match *__$type [[$inst getMaster] getName]] } {
      continue
    }
    if { ![is_free $inst] } {
      continue
    }
    if { $clock != "" && [clock_port $inst] != $clock } {
      continue
    }
    lappend found $inst
  }
  return $found
}

# The nearest free spare of one kind to a point.
proc nearest {type anchor {clock ""}} {
  global used
  set best "NULL"
  set best_distance -1
  foreach inst [free_spares $type $clock] {
    set d [distance [centre $inst] $anchor]
    if { $best_distance < 0 || $d < $best_distance } {
      set best $inst
      set best_distance $d
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 863 "revc: no free $type spare left"
  }
  lappend used [$best getName]
  return $best
}

# Two free flops of one clock where the first's output feeds the second's scan input,
# so that the first stage feeds nothing but the second, nearest a point.
proc nearest_pair {anchor clock} {
  global used
  set best {}
  set best_distance -1
  set flops [free_spares sdfrtp_4 $clock]
  foreach first $flops {
    set q [[$first findITerm Q] getNet]
    foreach second $flops {
      if { $second == $first || [[$second findITerm SCD] getNet] != $q } {
        continue
      }
      set d [distance [centre $first] $anchor]
      if { $best_distance < 0 || $d < $best_distance } {
        set best [list $first $second]
        set best_distance $d
      }
    }
  }
  if { $best == {} } {
    utl::error FLW 864 "revc: no chained pair of free $clock flops left"
  }
  foreach flop $best {
    lappend used [$flop getName]
  }
  return $best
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
  set best $root
  set best_distance -1
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set d [distance [centre [driver $current]] $point]
    if { $best_distance < 0 || $d < $best_distance } {
      set best $current
      set best_distance $d
    }
    foreach iterm [$current getITerms] {
      if { [$iterm isInputSignal] && [is_buffer [$iterm getInst]] } {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return $best
}

# Walk back from a net through single-input cells to the flop that drives it.
proc source_flop {net} {
  while { 1 } {
    set source [driver $net]
    if { [$source findITerm Q] != "NULL" } {
      return $source
    }
    set input [single_input $source]
    if { $input == "NULL" } {
      return "NULL"
    }
    set net [$input getNet]
  }
}

proc midpoint {nets} {
  set x 0
  set y 0
  foreach net $nets {
    lassign [centre [driver $net]] nx ny
    incr x $nx
    incr y $ny
  }
  return [list [expr { $x / [llength $nets] }] [expr { $y / [llength $nets] }]]
}

proc midpoint_of {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [list [expr { ($ax + $bx) / 2 }] [expr { ($ay + $by) / 2 }]]
}

# TAPS
# CONFIG's write select is the enable of its clock gate. Its read select is the term
# that gates CONFIG.BANK into apb_prdata[0]: the partner pin of the bank's input on
# the first gate behind the port buffers.
set config_write [[[inst u_regs.u_config_gate.u_gate] findITerm GATE] getNet]

set read_gate [driver [[$block findBTerm "apb_prdata\[0\]"] getNet]]
while { [single_input $read_gate] != "NULL" } {
  set read_gate [driver [[single_input $read_gate] getNet]]
}
set config_read "NULL"
foreach iterm [$read_gate getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set flop [source_flop [$iterm getNet]]
  if { $flop != "NULL" && [$flop getName] == "u_regs.config_bank\$_DFF_PP0_" } {
    set pin [[$iterm getMTerm] getName]
    set partner [string map {1 2 2 1} $pin]
    set config_read [[$read_gate findITerm $partner] getNet]
  }
}
if { $config_read == "NULL" } {
  utl::error FLW 865 "revc: CONFIG's read select not found at apb_prdata\[0\]"
}

set pwdata [[[lindex [[[$block findBTerm "apb_pwdata\[31\]"] getNet] getITerms] 0] getInst] findITerm X]
set write_bit [$pwdata getNet]
set port_buffer [driver [[$block findBTerm "apb_prdata\[31\]"] getNet]]
set read_bit [[$port_buffer findITerm A] getNet]

set errors {}
foreach bit {0 1 2 3 4} {
  lappend errors [net "u_regs.sticky_error\[$bit\]"]
}
set pending0 [net "u_align.beat_pending\[0\]"]
set pending1 [net "u_align.beat_pending\[1\]"]

# SPARES
# The APB spare flops stand about 400 um from the read port, with no mux2 near them.
# The next value is formed in a gate cluster between the flop and CONFIG's write
# select (~write & bit from a nor2, then an a21oi and an inverter), and the bit
# reaches the read-back mux by the port through four inverters.
set config_flop [inst u_regs.config_bank\$_DFF_PP0_]
set interlock [nearest sdfrtp_4 [centre $config_flop] apb_pclk]
set read_mux [nearest mux2_2 [centre $port_buffer]]
set load_here [midpoint_of [centre $interlock] [centre [driver $config_write]]]
set load_keep [nearest nor2_1 $load_here]
set load_gate [nearest a21oi_1 $load_here]
set load_next [nearest inv_2 $load_here]
set out_first [nearest inv_2 [centre $interlock]]
lassign [centre $interlock] from_x from_y
lassign [centre $read_mux] to_x to_y
set out_chain [list $out_first]
foreach share {0.3 0.65 0.9} {
  lappend out_chain [nearest inv_2 [list [expr { int($from_x + $share * ($to_x - $from_x)) }] \
    [expr { int($from_y + $share * ($to_y - $from_y)) }]]]
}

set pending1_flop [driver $pending1]
set decision [nearest sdfrtp_4 [centre $pending1_flop] clk]
lassign [nearest_pair [centre $interlock] clk] stage1 stage2

# The beat gate is an and3b beside the beat's flop, and its output reaches the
# readers, up to 300 um away, through an inv_2 and an inv_4.
set gate [nearest and3b_1 [centre $pending1_flop]]
set beat_readers {}
foreach iterm [$pending1 getITerms] {
  if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] != "SCD" } {
    lappend beat_readers [centre [$iterm getInst]]
  }
}
set readers_x 0
set readers_y 0
foreach point $beat_readers {
  lassign $point x y
  incr readers_x $x
  incr readers_y $y
}
set readers_here [list [expr { $readers_x / [llength $beat_readers] }] [expr { $readers_y / [llength $beat_readers] }]]
set beat_near [nearest inv_2 [midpoint_of [centre $gate] $readers_here]]
set beat_far [nearest inv_4 [centre $beat_near]]

# The error OR is built in one gate cluster beside the sticky flops, and its result
# crosses to the decision through an inv_2 and an inv_4.
set error_here [midpoint $errors]
set any_low [nearest nor2_1 $error_here]
set any_mid [nearest nor2b_1 $error_here]
set any_high [nearest a21oi_1 $error_here]
set any_error [nearest nand2_1 $error_here]
set judge [nearest and3b_1 [centre [driver $pending0]]]
set any_near [nearest inv_2 [centre $any_error]]
set any_far [nearest inv_4 [midpoint_of [centre $any_error] [centre $judge]]]
set keep [nearest a21o_1 [centre $decision]]

# Bit 31 of the write data reaches the load gate from its input buffer through two
# inv_2 spread along the way, since the gate can stand 600 um away, too far for the
# buffer's own slew. Few inv_4 spares are left, and the error OR needs one. These
# two pairs take their spares after the other cells, which keep theirs.
proc inverter_pair {from to shares} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set pair {}
  foreach share $shares {
    lappend pair [nearest inv_2 [list [expr { int($from_x + $share * ($to_x - $from_x)) }] \
      [expr { int($from_y + $share * ($to_y - $from_y)) }]]]
  }
  return $pair
}
lassign [inverter_pair [centre [driver $write_bit]] [centre $load_gate] {0.35 0.7}] write_near write_far

# The first beat's flop is a small one, and the decision can stand 250 um from it,
# so its two readers there take it through two inv_2 that stand beside the flop,
# where the second drives the way to them. Spread along the way, the pair took a
# cluster 250 um off it and ran the first beat's nets beside revision B's flag.
lassign [inverter_pair [centre [driver $pending0]] [centre $judge] {0.0 0.0}] pending_near pending_far

set apb_reset [tree_net_near [[$config_flop findITerm RESET_B] getNet] [centre $interlock]]
set sync_reset [tree_net_near [[[driver [lindex $errors 0]] findITerm RESET_B] getNet] [centre $stage1]]
set decision_reset [tree_net_near [[$pending1_flop findITerm RESET_B] getNet] [centre $decision]]

# TABLE
proc tap_line {role net} {
  set source [driver $net]
  lassign [centre $source] x y
  return [format "  %-24s %-36s %-34s %-28s %7.1f %7.1f" $role [$net getName] [$source getName] \
    [regsub {sky130_fd_sc_hd__} [[$source getMaster] getName] {}] [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}

# The distance of a cell is that of the farthest other pin on any net that it joins
# in function, so it is read once the cell is connected. Scan, clock and reset pins
# are left out.
proc cell_line {role inst} {
  set here [centre $inst]
  set far 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [[$iterm getMTerm] getName] in {SCD SCE CLK RESET_B} } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] == $inst } {
        continue
      }
      set d [distance $here [centre [$other getInst]]]
      if { $d > $far } {
        set far $d
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set d [distance $here [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
      if { $d > $far } {
        set far $d
      }
    }
  }
  lassign $here x y
  return [format "  %-24s %-28s %-10s %7.1f %7.1f %7.1f" $role [$inst getName] \
    [regsub {sky130_fd_sc_hd__} [[$inst getMaster] getName] {}] [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] $far]
}

set plan_taps [list \
  [list "CONFIG write select" $config_write] [list "CONFIG read select" $config_read] \
  [list "write data bit 31" $write_bit] [list "read word bit 31" $read_bit] \
  [list "ORDER" [lindex $errors 0]] [list "SPREAD" [lindex $errors 1]] [list "OVERRUN" [lindex $errors 2]] \
  [list "TURN" [lindex $errors 3]] [list "MISMATCH" [lindex $errors 4]] \
  [list "first beat pending" $pending0] [list "second beat pending" $pending1] \
  [list "APB reset" $apb_reset] [list "core reset (sync)" $sync_reset] [list "core reset (hold)" $decision_reset]]

set plan_cells [list \
  [list "INTERLOCK" $interlock] [list "INTERLOCK kept" $load_keep] [list "INTERLOCK load" $load_gate] \
  [list "next value" $load_next] [list "write bit, first" $write_near] [list "write bit, second" $write_far] \
  [list "INTERLOCK read-back" $read_mux] \
  [list "INTERLOCK out, first" [lindex $out_chain 0]] [list "INTERLOCK out, second" [lindex $out_chain 1]] \
  [list "INTERLOCK out, third" [lindex $out_chain 2]] [list "INTERLOCK out, fourth" [lindex $out_chain 3]] \
  [list "synchronizer 1" $stage1] [list "synchronizer 2" $stage2] \
  [list "no ORDER, TURN" $any_low] [list "no ORDER, OVERRUN, TURN" $any_mid] [list "no SPREAD, MISMATCH" $any_high] \
  [list "any error" $any_error] [list "any error, first" $any_near] [list "any error, second" $any_far] \
  [list "first beat, first" $pending_near] [list "first beat, second" $pending_far] \
  [list "hold request" $judge] [list "hold next" $keep] [list "hold" $decision] [list "beat gate" $gate] \
  [list "beat out, first" $beat_near] [list "beat out, second" $beat_far]]

proc print_plan {channel} {
  global plan_taps plan_cells
  puts $channel "taps: role, net, driver, master, driver x y (um)"
  foreach tap $plan_taps {
    puts $channel [tap_line {*}$tap]
  }
  puts $channel "cells: role, spare, master, x y (um), farthest pin on the nets it joins (um, Manhattan)"
  foreach cell $plan_cells {
    puts $channel [cell_line {*}$cell]
  }
  puts $channel "cells: [llength $plan_cells]"
}
