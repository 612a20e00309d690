# PORT BUFFERS
# Timing repair can fold a port buffer into the logic beside it, so a buffer is put back
# on every signal port that meets logic directly. Each port buffer is then kept from the
# later repairs. Clock ports are left to the tree, and antenna diodes do not count.
proc buffer_bare_ports {buffer_cell} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  set added 0
  set kept 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clock_ports} {
      continue
    }
    set cells [port_cells $net]
    if {[llength $cells] != 1 || ![is_buffer [lindex $cells 0]]} {
      set label [regsub -all {[^A-Za-z0-9_]} $name _]
      insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
        -buffer_name port_buffer_$label -net_name port_net_$label
      incr added
      set cells [port_cells [$bterm getNet]]
    }
    foreach inst $cells {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  utl::info FLW 951 "Port buffers: $added added, $kept kept from later repairs."
}

proc port_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

proc is_buffer {inst} {
  return [regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]
}
