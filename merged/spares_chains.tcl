proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc is_flop {master_name} {
  return [regexp {__s?e?df[a-z]+_[0-9]+$} $master_name]
}

proc is_buffer {master_name} {
  return [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} $master_name]
}

# Instance that drives a net, looking through buffers. Returns NULL for a
# port or an undriven net.
proc driver_through_buffers {net} {
  while { $net != "NULL" } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || ![is_buffer [[$driver getMaster] getName]] } {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

# Returns {x y distance} on a row's centre line, in database units.
proc nearest_row_point {rows x y} {
  set best {}
  set best_distance -1
  foreach row $rows {
    lassign $row xl yl xh yh
    set px [expr { int(min(max($x, $xl), $xh)) }]
    set py [expr { ($yl + $yh) / 2 }]
    set distance [expr { hypot($px - $x, $py - $y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best_distance $distance
      set best [list $px $py $distance]
    }
  }
  return $best
}

# First row position farther than reach from every point, or an empty list.
proc first_uncovered {rows points reach} {
  foreach row $rows {
    lassign $row xl yl xh yh
    set y [expr { ($yl + $yh) / 2 }]
    set spans {}
    foreach point $points {
      lassign $point px py
      set dy [expr { abs($py - $y) }]
      if { $dy < $reach } {
        set half [expr { sqrt($reach * $reach - $dy * $dy) }]
        lappend spans [list [expr { $px - $half }] [expr { $px + $half }]]
      }
    }
    set covered $xl
    foreach span [lsort -real -index 0 $spans] {
      lassign $span from to
      if { $from > $covered } {
        break
      }
      set covered [expr { max($covered, $to) }]
    }
    if { $covered < $xh } {
      return [list [expr { min($covered + $reach * 0.9, $xh) }] $y]
    }
  }
  return {}
}

# Columns are walked north and south in turn from the south-west. Their
# count is even, so that a chain also ends at the south edge by the scan pins.
proc snake_order {units} {
  set xs {}
  set ys {}
  foreach unit $units {
    lassign [dict get $unit point] x y
    lappend xs $x
    lappend ys $y
  }
  set x_low [tcl::mathfunc::min {*}$xs]
  set span [expr { max(1.0, [tcl::mathfunc::max {*}$xs] - $x_low) }]
  set area [expr { $span * max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) }]
  set width [expr { sqrt(3.0 * $area / [llength $units]) }]
  set columns [expr { max(2, 2 * int(round($span / $width / 2.0))) }]
  set width [expr { $span / $columns * 1.000001 }]

  set keyed {}
  foreach unit $units {
    lassign [dict get $unit point] x y
    set column [expr { int(($x - $x_low) / $width) }]
    set key [expr { $column % 2 == 0 ? $y : -$y }]
    lappend keyed [list $column $key $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports_dir [expr { [info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "." }]

# SETTINGS
# Clusters lie on a triangular lattice whose covering radius is the 150 um
# reach less 10 um for legalization. Revision B's function is in this netlist, so
# the clusters serve the derivative's own late changes: gate clusters on the
# lattice and in the address channels, flop clusters on both clocks beside the
# units whose control is most likely to change, among them each lane's staging
# buffer and the shared schedule, drive clusters beside the nets that cross the
# block, and mux clusters at the read path.
set library_prefix sky130_fd_sc_hd__
set spare_reach [expr { 140 * $dbu }]
set lattice_pitch [expr { sqrt(3.0) * $spare_reach }]
set lattice_line [expr { 1.5 * $spare_reach }]
set channel_depth [expr { 60 * $dbu }]
set channel_pins {csb0 web0}
set hot_offset_x [expr { 36 * $dbu }]
set hot_offset_y [expr { 14 * $dbu }]
set tie_cell conb_1
set cluster_kinds [dict create \
  gate  {inv_2 inv_2 nand2_1 nor2_1 nor2b_1 a21oi_1} \
  drive {inv_2 inv_2 inv_4 inv_4} \
  core  {sdfrtp_4 sdfrtp_4 and3_1 nor3b_1 a21o_1 a21oi_1} \
  apb   {sdfrtp_4 sdfrtp_4 sdfrtp_4 sdfrtp_4 inv_2 inv_2} \
  read  {mux2_2 mux2_2 mux2_2 mux2_2}]
set kind_domain [dict create gate "" drive "" core core_clk apb apb_clk read ""]
# Places where a late change is likely, each with its anchor and the clusters that
# it gets: {name kind count anchor-type anchor}. Flop anchors are the centre of the
# flops whose names match, read without the netlist's escapes.
set hot_spots {
  {harmonic_sum core 2 flops u_harm_sum.*}
  {saturation_flags core 1 flops u_regs.saturation_flag*}
  {lane_0 core 2 flops {u_lane\[0\].*}}
  {lane_1 core 2 flops {u_lane\[1\].*}}
  {lane_2 core 2 flops {u_lane\[2\].*}}
  {staging_0 core 2 flops {u_lane\[0\].u_memory.staged_*}}
  {staging_1 core 2 flops {u_lane\[1\].u_memory.staged_*}}
  {staging_2 core 2 flops {u_lane\[2\].u_memory.staged_*}}
  {schedule core 2 flops u_mem_sched.*}
  {receiver core 2 flops u_probe_rx.*}
  {status_sync apb 2 flops u_regs.u_saturation_sync.*}
  {configuration apb 2 flops u_regs.config_*}
  {link apb 2 flops u_regs.held_*}
  {sequencer_flops core 2 flops u_bin_seq.*}
  {alignment_flops core 2 flops u_align.*}
  {read_path read 2 port apb_prdata[8]}
  {sequencer drive 1 flops u_bin_seq.*}
  {harmonic_drive drive 1 flops u_harm_sum.*}
  {alignment drive 1 flops u_align.*}
}
set clock_ports {clk core_clk apb_pclk apb_clk}
set core_chains 8
set sync_patterns {*sync* *handshake* *_reset}

foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    utl::error FLW 810 "spares: the design already holds spare cells, so it was stitched before"
  }
}

# CLOCK DOMAINS
array set flop_domain {}
array set flop_negedge {}
array set flop_gated {}
foreach {port domain} $clock_ports {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    utl::error FLW 811 "spares: clock port $port not found"
  }
  set queue [list [list [$bterm getNet] 0 0]]
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net inverted gated
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [is_flop $master_name] && $pin in {CLK CLK_N} } {
        set flop_domain($inst) $domain
        set flop_negedge($inst) [expr { $inverted ^ [regexp {tn_[0-9]+$} $master_name] }]
        set flop_gated($inst) $gated
      } elseif { [regexp {__s?dlclkp_} $master_name] && $pin == "CLK" } {
        lappend queue [list [[$inst findITerm GCLK] getNet] $inverted 1]
      } elseif { [regexp {__(clk)?inv_} $master_name] } {
        lappend queue [list [[$inst findITerm Y] getNet] [expr { !$inverted }] $gated]
      } elseif { [is_buffer $master_name] } {
        lappend queue [list [[$inst findITerm X] getNet] $inverted $gated]
      }
    }
  }
}

# A flop without scan pins (a falling-edge flop, which the scan swap leaves as it is) joins
# no chain and anchors no spare.
set flops {}
foreach inst [$block getInsts] {
  if { [is_flop [[$inst getMaster] getName]] } {
    if { ![info exists flop_domain($inst)] } {
      utl::error FLW 812 "spares: flop [$inst getName] is on neither clock port"
    }
    if { [[$inst getMaster] findMTerm SCD] == "NULL" } {
      if { !$flop_negedge($inst) } {
        utl::error FLW 820 "spares: rising-edge flop [$inst getName] has no scan pins"
      }
      continue
    }
    lappend flops $inst
  }
}

# ROWS
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_height [expr { [lindex $rows 0 3] - [lindex $rows 0 1] }]

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

# SYNTHESIZED CELL AREA
# The share is counted against the cells of the synthesized netlist, before
# scan, taps and repair, the same figure that the floorplan check uses.
set synth_area 0.0
foreach path $::env(CFB_SYNTH_NETLIST) {
  set stream [open $path]
  while { [gets $stream line] >= 0 } {
    if { [regexp "^\\s*(${library_prefix}\\w+)\\s+\\S+\\s*\\(" $line -> master_name] } {
      set master [$db findMaster $master_name]
      if { $master != "NULL" } {
        set synth_area [expr { $synth_area + double([$master getWidth]) * [$master getHeight] }]
      }
    }
  }
  close $stream
}
if { $synth_area == 0.0 } {
  utl::error FLW 813 "spares: no cells found in $::env(CFB_SYNTH_NETLIST)"
}

# CHANNEL CLUSTERS
# A macro's channel is the strip beside its port 0 select pins.
set points {}
foreach macro $macros {
  set box [$macro getBBox]
  set votes [dict create south 0 north 0 west 0 east 0]
  foreach pin $channel_pins {
    set iterm [$macro findITerm $pin]
    if { $iterm == "NULL" } {
      continue
    }
    set pin_box [$iterm getBBox]
    set px [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set py [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    set gaps [dict create south [expr { $py - [$box yMin] }] north [expr { [$box yMax] - $py }] \
      west [expr { $px - [$box xMin] }] east [expr { [$box xMax] - $px }]]
    dict incr votes [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  }
  lassign [lsort -stride 2 -index 1 -integer -decreasing $votes] side count
  if { $count == 0 } {
    utl::error FLW 819 "spares: [$macro getName] has none of the pins $channel_pins"
  }
  set half_depth [expr { $channel_depth / 2 }]
  switch $side {
    south { set target [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { [$box yMin] - $half_depth }]] }
    north { set target [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { [$box yMax] + $half_depth }]] }
    west  { set target [list [expr { [$box xMin] - $half_depth }] [expr { ([$box yMin] + [$box yMax]) / 2 }]] }
    east  { set target [list [expr { [$box xMax] + $half_depth }] [expr { ([$box yMin] + [$box yMax]) / 2 }]] }
  }
  lassign [nearest_row_point $rows {*}$target] px py distance
  if { $distance > $half_depth } {
    utl::warn FLW 814 "spares: channel of [$macro getName] has no row within [expr { $distance / $dbu }] um of its centre"
  }
  set shared 0
  foreach point $points {
    if { hypot([lindex $point 0] - $px, [lindex $point 1] - $py) < $channel_depth } {
      set shared 1
    }
  }
  if { !$shared } {
    lappend points [list $px $py gate channel]
  }
}

# HOT SPOTS
# Each anchor is the driver of a net or port or the centre of a unit's
# flops, and its clusters sit in the rows around it.
set hot_lines {}
set anchor_uses [dict create]
foreach spot $hot_spots {
  lassign $spot spot_name kind count anchor_type anchor
  if { $anchor_type == "port" } {
    set port [$block findBTerm $anchor]
    if { $port == "NULL" || [$port getNet] == "NULL" } {
      utl::error FLW 815 "spares: port $anchor of $spot_name not found"
    }
    set driver [driver_through_buffers [$port getNet]]
    if { $driver == "NULL" } {
      utl::error FLW 815 "spares: port $anchor of $spot_name has no driving cell"
    }
    set centre [inst_centre $driver]
  } elseif { $anchor_type == "net" } {
    set net [$block findNet $anchor]
    if { $net == "NULL" } {
      utl::error FLW 815 "spares: tap net $anchor of $spot_name not found"
    }
    set driver [driver_through_buffers $net]
    if { $driver == "NULL" } {
      utl::error FLW 815 "spares: tap net $anchor of $spot_name has no driving cell"
    }
    set centre [inst_centre $driver]
  } else {
    set sum_x 0.0
    set sum_y 0.0
    set found 0
    foreach flop $flops {
      if { [string match $anchor [string map {\\ ""} [$flop getName]]] } {
        lassign [inst_centre $flop] x y
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        incr found
      }
    }
    if { $found == 0 } {
      utl::error FLW 815 "spares: no flop matches $anchor for $spot_name"
    }
    set centre [list [expr { $sum_x / $found }] [expr { $sum_y / $found }]]
  }
  lassign $centre ax ay
  # Spots that share an anchor take the next free places around it.
  set first [expr { [dict exists $anchor_uses $anchor] ? [dict get $anchor_uses $anchor] : ($count == 1 ? 0 : 1) }]
  set offsets [lrange {{0 0} {-1 -1} {1 -1} {-1 1} {1 1} {0 -2} {0 2} {-2 0} {2 0}} $first end]
  if { [llength $offsets] < $count } {
    utl::error FLW 818 "spares: no room left around the anchor of $spot_name"
  }
  dict set anchor_uses $anchor [expr { $first + $count }]
  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $offsets $i] dx dy
    lassign [nearest_row_point $rows [expr { $ax + $dx * $hot_offset_x }] [expr { $ay + $dy * $hot_offset_y }]] px py
    lappend points [list $px $py $kind $spot_name]
  }
  lappend hot_lines [format "%-14s %-5s %d  anchor %.1f %.1f" $spot_name $kind $count \
    [expr { $ax / double($dbu) }] [expr { $ay / double($dbu) }]]
}

# Spots whose anchors lie within a micron of each other would give two clusters
# one name, so a repeated point moves two rows up, then two rows down, then half a
# hot-spot offset to either side, and further each round, until its name is free.
# Beside a macro or the core's edge the nearest row in one direction can be the
# point's own row again.
set point_names [dict create]
set spread {}
foreach point $points {
  lassign $point px py kind origin
  set name [format "spare_%d_%d" [expr { int($px / $dbu) }] [expr { int($py / $dbu) }]]
  set start_x $px
  set start_y $py
  set moves {}
  for { set round 1 } { $round <= 10 } { incr round } {
    set dy [expr { 2 * $round * $row_height }]
    set dx [expr { $round * $hot_offset_x / 2 }]
    lappend moves [list 0 $dy] [list 0 [expr { -$dy }]] [list $dx 0] [list [expr { -$dx }] 0]
  }
  foreach move $moves {
    if { ![dict exists $point_names $name] } {
      break
    }
    lassign $move dx dy
    lassign [nearest_row_point $rows [expr { $start_x + $dx }] [expr { $start_y + $dy }]] px py
    set name [format "spare_%d_%d" [expr { int($px / $dbu) }] [expr { int($py / $dbu) }]]
  }
  if { [dict exists $point_names $name] } {
    utl::error FLW 819 "spares: no free place near the $origin spot"
  }
  dict set point_names $name 1
  lappend spread [list $px $py $kind $origin]
}
set points $spread

# LATTICE
# Alternate lines are shifted by half a pitch. A lattice point off the rows
# moves to the nearest row if that is within the reach, and is dropped
# otherwise or when a cluster already stands within a third of a pitch of it.
# Rows still out of reach then get a cluster each, and lattice and gap points
# that the others cover are dropped again.
proc lattice_points {rows fixed area pitch line_step reach offset_x offset_y} {
  lassign $area xl yl xh yh
  set points $fixed
  set line 0
  for { set y [expr { $yl + $offset_y - $line_step }] } { $y < $yh + $line_step } { set y [expr { $y + $line_step }] } {
    set shift [expr { ($line % 2) * $pitch / 2.0 }]
    for { set x [expr { $xl + $offset_x + $shift - $pitch }] } { $x < $xh + $pitch } { set x [expr { $x + $pitch }] } {
      lassign [nearest_row_point $rows $x $y] px py distance
      if { $distance > $reach } {
        continue
      }
      set crowded 0
      foreach point $points {
        if { hypot([lindex $point 0] - $px, [lindex $point 1] - $py) < $pitch / 3.0 } {
          set crowded 1
          break
        }
      }
      if { !$crowded } {
        lappend points [list $px $py gate lattice]
      }
    }
    incr line
  }

  while { [llength [set gap [first_uncovered $rows $points $reach]]] > 0 } {
    lassign [nearest_row_point $rows {*}$gap] px py distance
    lappend points [list $px $py gate gap]
  }

  for { set i [expr { [llength $points] - 1 }] } { $i >= [llength $fixed] } { incr i -1 } {
    set trial [lreplace $points $i $i]
    if { [llength [first_uncovered $rows $trial $reach]] == 0 } {
      set points $trial
    }
  }
  return $points
}

set xs {}
set ys {}
foreach row $rows {
  lappend xs [lindex $row 0] [lindex $row 2]
  lappend ys [lindex $row 1] [lindex $row 3]
}
set area [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]

# The lattice's offset is taken from twelve trials, for the fewest clusters.
set best {}
foreach fraction_x {0.0 0.25 0.5 0.75} {
  foreach fraction_y {0.0 0.333 0.667} {
    set trial [lattice_points $rows $points $area $lattice_pitch $lattice_line $spare_reach \
      [expr { $fraction_x * $lattice_pitch }] [expr { $fraction_y * $lattice_line }]]
    if { [llength $best] == 0 || [llength $trial] < [llength $best] } {
      set best $trial
      set best_offset [list $fraction_x $fraction_y]
    }
  }
}
set points $best

# SPARE CELLS
# Every spare is dont_touch, so that repair keeps its size. The flops get the
# mark after stitching, and the clock tree step lifts it while it builds the tree. Each flop takes the clock
# net of the nearest ungated flop of its domain, and none may end a scan chain,
# since a change can make it the first stage of a synchronizer.
set flop_points {}
foreach flop $flops {
  lappend flop_points [concat [inst_centre $flop] $flop]
}
set scan_en_net [[$block findBTerm scan_en] getNet]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_units {}
set spare_area 0.0
set kind_counts [dict create gate 0 drive 0 core 0 apb 0 read 0]
set cluster_lines {}
set clusters {}
foreach point $points {
  lassign $point px py kind origin
  set prefix [format "spare_%d_%d" [expr { int($px / $dbu) }] [expr { int($py / $dbu) }]]
  dict incr kind_counts $kind
  set domain [dict get $kind_domain $kind]

  set tie [odb::dbInst_create $block [$db findMaster $library_prefix$tie_cell] ${prefix}_tie]
  set low_net [odb::dbNet_create $block ${prefix}_low]
  set high_net [odb::dbNet_create $block ${prefix}_high]
  [$tie findITerm LO] connect $low_net
  [$tie findITerm HI] connect $high_net
  $tie setDoNotTouch 1

  set clock_net "NULL"
  if { $domain != "" } {
    foreach item [lsort -real -index 0 [lmap flop_point $flop_points {
      lassign $flop_point x y flop
      list [expr { hypot($x - $px, $y - $py) }] $flop
    }]] {
      set flop [lindex $item 1]
      if { $flop_domain($flop) == $domain && !$flop_gated($flop) && !$flop_negedge($flop) } {
        set clock_net [[$flop findITerm CLK] getNet]
        break
      }
    }
    if { $clock_net == "NULL" } {
      utl::error FLW 817 "spares: no ungated $domain flop to take a clock from"
    }
  }

  set cells [list $tie]
  set cluster_flops {}
  set counts [dict create]
  foreach cell [dict get $cluster_kinds $kind] {
    set master [$db findMaster $library_prefix$cell]
    if { $master == "NULL" } {
      utl::error FLW 816 "spares: no master $library_prefix$cell"
    }
    set base [regsub {_[0-9]+$} $cell ""]
    dict incr counts $base
    set gate [odb::dbInst_create $block $master ${prefix}_${base}_[expr { [dict get $counts $base] - 1 }]]
    if { [is_flop $library_prefix$cell] } {
      [$gate findITerm CLK] connect $clock_net
      [$gate findITerm D] connect $low_net
      [$gate findITerm RESET_B] connect $high_net
      [$gate findITerm SCE] connect $scan_en_net
      set flop_domain($gate) $domain
      set flop_negedge($gate) 0
      lappend cluster_flops $gate
    } else {
      foreach iterm [$gate getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $low_net
        }
      }
      $gate setDoNotTouch 1
    }
    lappend cells $gate
  }

  # Two rows around the cluster point
  lassign [nearest_row_point $rows $px [expr { $py + $row_height }]] above_x above_y
  set lower {}
  set upper {}
  set lower_width 0
  set upper_width 0
  foreach cell $cells {
    set width [[$cell getMaster] getWidth]
    if { $lower_width <= $upper_width } {
      lappend lower $cell
      incr lower_width $width
    } else {
      lappend upper $cell
      incr upper_width $width
    }
  }
  foreach {line line_width line_y} [list $lower $lower_width $py $upper $upper_width $above_y] {
    set x [expr { $px - $line_width / 2 }]
    set x [expr { $x - $x % $site_width }]
    foreach cell $line {
      $cell setLocation $x [expr { $line_y - $row_height / 2 }]
      $cell setPlacementStatus PLACED
      incr x [[$cell getMaster] getWidth]
    }
  }

  foreach cell $cells {
    set master [$cell getMaster]
    set spare_area [expr { $spare_area + double([$master getWidth]) * [$master getHeight] }]
  }
  if { [llength $cluster_flops] > 0 } {
    lappend spare_units [dict create flops $cluster_flops point [list $px $py] domain $domain \
      negedge 0 unsafe_end 1]
  }
  lappend clusters [list $px $py]
  lappend cluster_lines [format "%-24s %10.1f %10.1f  %-5s %-9s %s" $prefix \
    [expr { $px / double($dbu) }] [expr { $py / double($dbu) }] $kind [expr { $domain == "" ? "-" : $domain }] $origin]
}

# SYNCHRONIZER UNITS
# Each first stage is chained straight into the stage it feeds, so that it
# drives no other flop, and no chain may end on it.
array set sync_group {}
foreach flop $flops {
  set segments [lrange [split [$flop getName] .] 0 end-1]
  set key ""
  for { set i 0 } { $i < [llength $segments] } { incr i } {
    foreach pattern $sync_patterns {
      if { [string match $pattern [lindex $segments $i]] } {
        set key [join [lrange $segments 0 $i] .]
      }
    }
  }
  if { $key != "" } {
    set sync_group($flop) $key
  }
}

array set successor {}
array set has_predecessor {}
array set first_stage {}
foreach flop [array names sync_group] {
  set driver [driver_through_buffers [[$flop findITerm D] getNet]]
  if { $driver != "NULL" && [info exists sync_group($driver)] \
         && $sync_group($driver) == $sync_group($flop) } {
    if { ![info exists successor($driver)] } {
      set successor($driver) $flop
      set has_predecessor($flop) 1
    }
  } else {
    set first_stage($flop) 1
  }
}

set units {}
foreach flop $flops {
  if { [info exists has_predecessor($flop)] } {
    continue
  }
  set members [list $flop]
  set last $flop
  while { [info exists successor($last)] } {
    set last $successor($last)
    lappend members $last
  }
  lappend units [dict create flops $members point [inst_centre $flop] \
    domain $flop_domain($flop) negedge $flop_negedge($flop) \
    unsafe_end [info exists first_stage($last)]]
}
set units [concat $units $spare_units]

# CHAIN ORDER
# One core chain for each vertical strip of equal flop count. Falling-edge
# flops go to the front of their chain.
set core_units {}
set apb_units {}
set core_flops 0
foreach unit $units {
  if { [dict get $unit domain] == "apb_clk" } {
    lappend apb_units $unit
  } else {
    lappend core_units $unit
    incr core_flops [llength [dict get $unit flops]]
  }
}

set strips {}
for { set i 0 } { $i < $core_chains } { incr i } {
  lappend strips {}
}
set placed 0
foreach unit [lsort -command {apply {{a b} {
  expr { [lindex [dict get $a point] 0] - [lindex [dict get $b point] 0] }
}}} $core_units] {
  set index [expr { min($core_chains - 1, $placed * $core_chains / $core_flops) }]
  lset strips $index [concat [lindex $strips $index] [list $unit]]
  incr placed [llength [dict get $unit flops]]
}

set chains {}
foreach strip [concat $strips [list $apb_units]] {
  set ordered [snake_order $strip]
  set ordered [lsort -command {apply {{a b} {
    expr { [dict get $b negedge] - [dict get $a negedge] }
  }}} $ordered]
  if { [dict get [lindex $ordered end] unsafe_end] } {
    for { set i [expr { [llength $ordered] - 2 }] } { $i >= 0 } { incr i -1 } {
      if { ![dict get [lindex $ordered $i] unsafe_end] } {
        set safe [lindex $ordered $i]
        set ordered [lreplace $ordered $i $i]
        lappend ordered $safe
        break
      }
    }
  }
  set chain {}
  foreach unit $ordered {
    set chain [concat $chain [dict get $unit flops]]
  }
  lappend chains $chain
}

# STITCHING
set report [open $reports_dir/scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s %9s  %-48s %s" chain clock length wire_um first last]
set index 0
foreach chain $chains {
  set domain [expr { $index < $core_chains ? "core_clk" : "apb_clk" }]
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if { $in_port == "NULL" || $out_port == "NULL" } {
    utl::error FLW 818 "spares: scan port of chain $index not found"
  }

  set in_net [$in_port getNet]
  if { $in_net == "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $in_net
  }
  set loads {}
  foreach iterm [$in_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 1 } {
    set in_buffer [[lindex $loads 0] getInst]
    if { [is_buffer [[$in_buffer getMaster] getName]] } {
      set in_net [[$in_buffer findITerm X] getNet]
    }
  }
  set previous_net $in_net

  set in_box [$in_port getBBox]
  set previous_point [list [expr { ([$in_box xMin] + [$in_box xMax]) / 2 }] [expr { ([$in_box yMin] + [$in_box yMax]) / 2 }]]
  set wire 0
  set k 0
  foreach flop $chain {
    lassign [inst_centre $flop] x y
    incr wire [expr { abs($x - [lindex $previous_point 0]) + abs($y - [lindex $previous_point 1]) }]
    set previous_point [list $x $y]
    # A tap net is dont_touch, and odb refuses to connect to one unless the mark is lifted.
    set held [$previous_net isDoNotTouch]
    $previous_net setDoNotTouch 0
    [$flop findITerm SCD] connect $previous_net
    $previous_net setDoNotTouch $held
    set q [$flop findITerm Q]
    if { [$q getNet] == "NULL" } {
      $q connect [odb::dbNet_create $block "scan_chain_${index}_$k"]
    }
    set previous_net [$q getNet]
    incr k
  }

  set old_net [$out_port getNet]
  set port_buffer "NULL"
  if { $old_net != "NULL" } {
    foreach iterm [$old_net getITerms] {
      if { [$iterm isOutputSignal] && [is_buffer [[[$iterm getInst] getMaster] getName]] \
             && [string match output* [[$iterm getInst] getName]] } {
        set port_buffer [$iterm getInst]
      }
    }
  }
  if { $port_buffer != "NULL" } {
    set dead_net [[$port_buffer findITerm A] getNet]
    [$port_buffer findITerm A] connect $previous_net
  } else {
    set dead_net $old_net
    $out_port disconnect
    $out_port connect $previous_net
  }

  # Old tie path
  while { $dead_net != "NULL" && [llength [$dead_net getBTerms]] == 0 } {
    set readers 0
    set driver "NULL"
    foreach iterm [$dead_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr readers
      }
    }
    if { $readers > 0 } {
      break
    }
    odb::dbNet_destroy $dead_net
    set dead_net "NULL"
    if { $driver == "NULL" } {
      break
    }
    set driver_input "NULL"
    set driver_busy 0
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set driver_input $iterm
      } elseif { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set driver_busy 1
      }
    }
    if { $driver_busy } {
      break
    }
    if { $driver_input != "NULL" } {
      set dead_net [$driver_input getNet]
    }
    odb::dbInst_destroy $driver
  }

  set out_box [$out_port getBBox]
  incr wire [expr { abs(([$out_box xMin] + [$out_box xMax]) / 2 - [lindex $previous_point 0]) \
    + abs(([$out_box yMin] + [$out_box yMax]) / 2 - [lindex $previous_point 1]) }]
  puts $report [format "%-6d %-9s %6d %9.0f  %-48s %s" $index $domain [llength $chain] [expr { $wire / double($dbu) }] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report

# Spare flops take dont_touch only once they are stitched.
foreach unit $spare_units {
  foreach flop [dict get $unit flops] {
    $flop setDoNotTouch 1
  }
}

# SPARE REPORT
set worst 0.0
foreach row $rows {
  lassign $row xl yl xh yh
  set y [expr { ($yl + $yh) / 2 }]
  foreach x [list $xl [expr { ($xl + $xh) / 2 }] $xh] {
    set nearest -1
    foreach cluster $clusters {
      lassign $cluster px py
      set distance [expr { hypot($px - $x, $py - $y) }]
      if { $nearest < 0 || $distance < $nearest } {
        set nearest $distance
      }
    }
    set worst [expr { max($worst, $nearest) }]
  }
}
set share [expr { 100.0 * $spare_area / $synth_area }]
set report [open $reports_dir/spares.rpt w]
puts $report [format "clusters            %d (%s)" [llength $clusters] $kind_counts]
puts $report [format "lattice             pitch %.1f um, covering radius %.1f um, offset %s of a pitch and a line" \
  [expr { $lattice_pitch / $dbu }] [expr { $spare_reach / $dbu }] $best_offset]
puts $report [format "spare area          %.1f um2 of %.1f um2 synthesized cell area (%.2f%%)" \
  [expr { $spare_area / $dbu / $dbu }] [expr { $synth_area / $dbu / $dbu }] $share]
puts $report [format "row sample distance %.1f um at most (row ends and centres)" [expr { $worst / $dbu }]]
puts $report ""
puts $report [join $hot_lines \n]
puts $report ""
puts $report [format "%-24s %10s %10s  %-5s %-9s %s" cluster x_um y_um kind clock origin]
puts $report [join $cluster_lines \n]
close $report

puts "spares: [llength $clusters] clusters ($kind_counts), [format %.2f $share]% of the synthesized cell area"
puts "scan: [llength $chains] chains, lengths [lmap chain $chains { llength $chain }]"
