# Revision C on revision B's routed database: the logic of eco/revc_rtl.patch mapped
# onto spare cells, then routed again. No cell is added, removed or moved.
read_db $::env(BASE_DB)
source [file join [file dirname [info script]] revc_plan.tcl]
set touched {}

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

proc output {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# INTERLOCK
# next = write & bit | ~write & INTERLOCK, as ~(write & bit | ~(write | ~INTERLOCK))
# inverted once more. The read-back mux after the base's read word is selected by
# CONFIG's read select.
set interlock_bit [[$interlock findITerm Q] getNet]
set chain_source $interlock_bit
set chain_nets {}
foreach inverter $out_chain name {out_n out_near out_far_n out} {
  set chain_net [new_net u_regs.config_interlock_$name]
  attach $inverter A $chain_source
  attach $inverter Y $chain_net
  lappend chain_nets $chain_net
  set chain_source $chain_net
}
set interlock_out_n [lindex $chain_nets 0]
set interlock_out [lindex $chain_nets end]

set interlock_keep [new_net u_regs.config_interlock_keep]
set interlock_next_n [new_net u_regs.config_interlock_next_n]
set interlock_next [new_net u_regs.config_interlock_next]
attach $load_keep A $config_write
attach $load_keep B $interlock_out_n
attach $load_keep Y $interlock_keep
set write_bit_n [new_net u_regs.config_write_bit_n]
set write_bit_far [new_net u_regs.config_write_bit]
attach $write_near A $write_bit
attach $write_near Y $write_bit_n
attach $write_far A $write_bit_n
attach $write_far Y $write_bit_far
attach $load_gate A1 $config_write
attach $load_gate A2 $write_bit_far
attach $load_gate B1 $interlock_keep
attach $load_gate Y $interlock_next_n
attach $load_next A $interlock_next_n
attach $load_next Y $interlock_next
attach $interlock D $interlock_next
attach $interlock RESET_B $apb_reset

set read_merged [new_net "u_regs.read_merged\[31\]"]
attach $read_mux A0 $read_bit
attach $read_mux A1 $interlock_out
attach $read_mux S $config_read
attach $read_mux X $read_merged
attach $port_buffer A $read_merged

# SYNCHRONIZER
# The first stage's output is the scan input of the second, so it feeds nothing else.
attach $stage1 D $interlock_bit
attach $stage1 RESET_B $sync_reset
attach $stage2 D [[$stage1 findITerm Q] getNet]
attach $stage2 RESET_B $sync_reset
set interlock_on [[$stage2 findITerm Q] getNet]

# ERROR OR
# any = ~(~(ORDER | TURN) & ~OVERRUN & ~(SPREAD | MISMATCH)). The a21oi takes SPREAD
# on both inputs of its AND, so that it serves as a nor2. TURN's flop is the weakest
# of the five, so it drives a single input.
set none_low [new_net u_regs.error_none_low]
set none_mid [new_net u_regs.error_none_mid]
set none_high [new_net u_regs.error_none_high]
set any_here [new_net u_regs.error_any]
set any_n [new_net u_regs.error_any_n]
set any_there [new_net u_regs.error_any_far]
attach $any_low A [lindex $errors 0]
attach $any_low B [lindex $errors 3]
attach $any_low Y $none_low
attach $any_mid A [lindex $errors 2]
attach $any_mid B_N $none_low
attach $any_mid Y $none_mid
attach $any_high A1 [lindex $errors 1]
attach $any_high A2 [lindex $errors 1]
attach $any_high B1 [lindex $errors 4]
attach $any_high Y $none_high
attach $any_error A $none_mid
attach $any_error B $none_high
attach $any_error Y $any_here
attach $any_near A $any_here
attach $any_near Y $any_n
attach $any_far A $any_n
attach $any_far Y $any_there

# DECISION
# The hold loads interlock_on & any while beat_pending[0] is low and keeps its value
# while it is high. beat_pending[0] reaches the decision through two inverters.
set hold_request [new_net u_align.hold_request]
set hold_next [new_net u_align.hold_next]
set hold [[$decision findITerm Q] getNet]
set pending_n [new_net u_align.beat_pending_first_n]
set pending_far_net [new_net u_align.beat_pending_first]
attach $pending_near A $pending0
attach $pending_near Y $pending_n
attach $pending_far A $pending_n
attach $pending_far Y $pending_far_net
attach $judge A_N $pending_far_net
attach $judge B $interlock_on
attach $judge C $any_there
attach $judge X $hold_request
attach $keep A1 $pending_far_net
attach $keep A2 $hold
attach $keep B1 $hold_request
attach $keep X $hold_next
attach $decision D $hold_next
attach $decision RESET_B $decision_reset

# BEAT GATE
# Every functional reader of beat_pending[1] moves behind the gate, an and3b with the
# beat on both of its true inputs, and its two inverters. The scan input of the next
# flop in the chain stays on the flop's own output.
set beat_out [new_net u_align.beat_out]
$pending1 setDoNotTouch 0
foreach iterm [$pending1 getITerms] {
  if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] == "SCD" } {
    continue
  }
  set reader [$iterm getInst]
  set held [$reader isDoNotTouch]
  $reader setDoNotTouch 0
  $iterm disconnect
  $iterm connect $beat_out
  $reader setDoNotTouch $held
}
lappend touched $pending1
set beat_gated [new_net u_align.beat_gated]
set beat_gated_n [new_net u_align.beat_gated_n]
attach $gate A_N $hold
attach $gate B $pending1
attach $gate C $pending1
attach $gate X $beat_gated
attach $beat_near A $beat_gated
attach $beat_near Y $beat_gated_n
attach $beat_far A $beat_gated_n
attach $beat_far Y $beat_out

# REPORT
set report [open $::env(ECO_REPORT) w]
print_plan $report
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
