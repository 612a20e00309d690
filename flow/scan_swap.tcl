proc scan_twin {db master_name} {
  if { ![regexp {^(.*__)(e?df[a-z]+)_([0-9]+)$} $master_name -> prefix base drive] } {
    return ""
  }
  foreach strength [list $drive 1 2 4] {
    set twin [$db findMaster "${prefix}s${base}_${strength}"]
    if { $twin != "NULL" } {
      return $twin
    }
  }
  return ""
}

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE NET
set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" } {
  utl::error FLW 801 "scan swap: the design has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if { $scan_en_net == "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# FLOPS TO SWAP
set flops {}
# A falling-edge flop keeps its master and joins no chain: at the front of a chain, the only
# place where it holds a bit of its own, its scan input would be a path of half a period from
# scan_in, which the port budget of 40% of the period cannot meet in func mode.
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {__s?e?df[a-z]+_[0-9]+$} $master_name] && ![regexp {__se?df} $master_name]
       && ![regexp {tn_[0-9]+$} $master_name] } {
    set twin [scan_twin $db $master_name]
    if { $twin == "" } {
      lappend missing "[$inst getName] ($master_name)"
    } else {
      lappend flops [list $inst $twin]
    }
  }
}
if { [llength $missing] > 0 } {
  utl::error FLW 802 "scan swap: no scan twin for [llength $missing] flops, first [lindex $missing 0]"
}

# SWAP
# odb cannot swap to a master with more pins, so each flop is rebuilt under
# its own name with the same connections, placement and attributes.
array set swapped {}
foreach pair $flops {
  lassign $pair flop twin
  set name [$flop getName]
  set old_master [[$flop getMaster] getName]
  $flop rename "${name}__unscanned"
  set scan_flop [odb::dbInst_create $block $twin $name]

  # odb refuses to connect or disconnect a dont_touch net, which the revision B
  # taps are, so the mark is lifted for the swap.
  set held_nets {}
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net isDoNotTouch] } {
      $net setDoNotTouch 0
      lappend held_nets $net
    }
  }

  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set new_iterm [$scan_flop findITerm $pin]
    if { $new_iterm == "NULL" } {
      utl::error FLW 803 "scan swap: [$twin getName] has no pin $pin for $name"
    }
    $new_iterm connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_en_net

  $scan_flop setOrient [$flop getOrient]
  lassign [$flop getLocation] x y
  $scan_flop setLocation $x $y
  $scan_flop setPlacementStatus [$flop getPlacementStatus]
  $scan_flop setDoNotTouch [$flop isDoNotTouch]
  odb::dbInst_destroy $flop
  foreach net $held_nets {
    $net setDoNotTouch 1
  }

  set key "$old_master -> [$twin getName]"
  if { [info exists swapped($key)] } {
    incr swapped($key)
  } else {
    set swapped($key) 1
  }
}

# SUMMARY
puts "scan swap: [llength $flops] flops replaced by scan flops"
foreach key [lsort [array names swapped]] {
  puts [format "  %-60s %6d" $key $swapped($key)]
}
