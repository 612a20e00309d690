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
set library_prefix sky130_fd_sc_hd__
set spare_pitch_limit [expr { 150 * $dbu }]
set spare_reach [expr { 140 * $dbu }]           ;# 10 um kept for legalization
set channel_depth [expr { 60 * $dbu }]
set channel_pins {csb0 web0}
set spare_share 0.02
set spare_gates {nand2_1 nand2_1 nor2_1 nor2_1 inv_1 inv_1 mux2_1 and2_1 and3_1 and3b_1 nor3b_1 o21a_1 o21ba_1 a21oi_1}
set spare_flop sdfrtp_1
set tie_cell conb_1
set clock_ports {clk core_clk apb_pclk apb_clk}
set core_chains 8
set apb_minimum 8
set east_patterns {u_harm_sum* u_align*}
set east_radius [expr { 300 * $dbu }]
set east_minimum 4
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
      if { [is_flop $master_name] && $pin == "CLK" } {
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

set flops {}
foreach inst [$block getInsts] {
  if { [is_flop [[$inst getMaster] getName]] } {
    lappend flops $inst
    if { ![info exists flop_domain($inst)] } {
      utl::error FLW 812 "spares: flop [$inst getName] is on neither clock port"
    }
  }
}

# ROWS AND CELL AREA
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_height [expr { [lindex $rows 0 3] - [lindex $rows 0 1] }]

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { [$master getType] == "CORE" } {
    set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
  }
}

set cluster_area 0.0
foreach cell [concat $spare_gates $spare_flop] {
  set master [$db findMaster $library_prefix$cell]
  if { $master == "NULL" } {
    utl::error FLW 813 "spares: no master $library_prefix$cell"
  }
  set cluster_area [expr { $cluster_area + double([$master getWidth]) * [$master getHeight] }]
}
set required_clusters [expr { int(ceil($spare_share * $cell_area / $cluster_area)) }]

# CHANNEL CLUSTERS
# A macro's channel is the strip beside its port 0 select pins.
set channel_points {}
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
  lappend channel_points [list $px $py channel]
}

# GRID CLUSTERS
# The pitch starts at the limit and shrinks until the clusters reach the
# area share. Grid points that fall on a macro, or closer than a third of the
# pitch to a channel cluster, are dropped. The coverage pass below fills any
# gap that this leaves at macro edges.
set xs {}
set ys {}
foreach row $rows {
  lappend xs [lindex $row 0] [lindex $row 2]
  lappend ys [lindex $row 1] [lindex $row 3]
}
set area_xl [tcl::mathfunc::min {*}$xs]
set area_xh [tcl::mathfunc::max {*}$xs]
set area_yl [tcl::mathfunc::min {*}$ys]
set area_yh [tcl::mathfunc::max {*}$ys]

set pitch $spare_pitch_limit
while { 1 } {
  set columns [expr { int(ceil(($area_xh - $area_xl) / double($pitch))) }]
  set lines [expr { int(ceil(($area_yh - $area_yl) / double($pitch))) }]
  set step_x [expr { ($area_xh - $area_xl) / double($columns) }]
  set step_y [expr { ($area_yh - $area_yl) / double($lines) }]
  set points $channel_points
  for { set i 0 } { $i < $columns } { incr i } {
    for { set j 0 } { $j < $lines } { incr j } {
      set x [expr { $area_xl + ($i + 0.5) * $step_x }]
      set y [expr { $area_yl + ($j + 0.5) * $step_y }]
      lassign [nearest_row_point $rows $x $y] px py distance
      if { $distance > $row_height } {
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
        lappend points [list $px $py grid]
      }
    }
  }
  if { [llength $points] >= $required_clusters } {
    break
  }
  set pitch [expr { $pitch * 0.9 }]
}

# COVERAGE
while { [llength [set gap [first_uncovered $rows $points $spare_reach]]] > 0 } {
  lassign [nearest_row_point $rows {*}$gap] px py distance
  lappend points [list $px $py gap]
}

# CLUSTER CLOCKS
set apb_x 0.0
set apb_y 0.0
set apb_count 0
set east_x 0.0
set east_y 0.0
set east_count 0
foreach flop $flops {
  lassign [inst_centre $flop] x y
  if { $flop_domain($flop) == "apb_clk" } {
    set apb_x [expr { $apb_x + $x }]
    set apb_y [expr { $apb_y + $y }]
    incr apb_count
  }
  foreach pattern $east_patterns {
    if { [string match $pattern [$flop getName]] } {
      set east_x [expr { $east_x + $x }]
      set east_y [expr { $east_y + $y }]
      incr east_count
      break
    }
  }
}
if { $apb_count == 0 } {
  utl::error FLW 815 "spares: no flop on apb_clk"
}
set apb_centre [list [expr { $apb_x / $apb_count }] [expr { $apb_y / $apb_count }]]

# East end
if { $east_count > 0 } {
  set east_centre [list [expr { $east_x / $east_count }] [expr { $east_y / $east_count }]]
  set offsets {{0 0} {-1 0} {1 0} {0 -1} {0 1}}
  set added 0
  while { 1 } {
    set near 0
    foreach point $points {
      if { hypot([lindex $point 0] - [lindex $east_centre 0], [lindex $point 1] - [lindex $east_centre 1]) <= $east_radius } {
        incr near
      }
    }
    if { $near >= $east_minimum || $added >= [llength $offsets] } {
      break
    }
    lassign [lindex $offsets $added] dx dy
    set target_x [expr { [lindex $east_centre 0] + $dx * 40 * $dbu }]
    set target_y [expr { [lindex $east_centre 1] + $dy * 40 * $dbu }]
    lassign [nearest_row_point $rows $target_x $target_y] px py distance
    lappend points [list $px $py east]
    incr added
  }
} else {
  utl::warn FLW 816 "spares: no flop matches $east_patterns, so the east end is not checked"
  set east_centre {}
}

set flop_points {}
foreach flop $flops {
  lappend flop_points [concat [inst_centre $flop] $flop]
}
set clusters {}
foreach point $points {
  lassign $point px py origin
  set nearest {}
  foreach flop_point $flop_points {
    lassign $flop_point x y flop
    lappend nearest [list [expr { hypot($x - $px, $y - $py) }] $flop]
  }
  set nearest [lrange [lsort -real -index 0 $nearest] 0 15]
  set apb_votes 0
  foreach item $nearest {
    if { $flop_domain([lindex $item 1]) == "apb_clk" } {
      incr apb_votes
    }
  }
  set domain [expr { 2 * $apb_votes > [llength $nearest] ? "apb_clk" : "core_clk" }]
  set apb_distance [expr { hypot($px - [lindex $apb_centre 0], $py - [lindex $apb_centre 1]) }]
  lappend clusters [dict create point [list $px $py] origin $origin domain $domain \
    apb_distance $apb_distance nearest $nearest]
}

set apb_clusters 0
foreach cluster $clusters {
  if { [dict get $cluster domain] == "apb_clk" } {
    incr apb_clusters
  }
}
set by_distance {}
set index 0
foreach cluster $clusters {
  lappend by_distance [list $index [dict get $cluster apb_distance]]
  incr index
}
foreach item [lsort -real -index 1 $by_distance] {
  if { $apb_clusters >= $apb_minimum } {
    break
  }
  set index [lindex $item 0]
  if { [dict get [lindex $clusters $index] domain] == "core_clk" } {
    lset clusters $index [dict replace [lindex $clusters $index] domain apb_clk]
    incr apb_clusters
  }
}

# SPARE CELLS
# The flop is left free of dont_touch, because a dont_touch flop stops the
# clock tree builder.
set scan_en_net [[$block findBTerm scan_en] getNet]
set spare_units {}
set spare_area 0.0
set cluster_lines {}
foreach cluster $clusters {
  lassign [dict get $cluster point] px py
  set domain [dict get $cluster domain]
  set prefix [format "spare_%d_%d" [expr { int($px / $dbu) }] [expr { int($py / $dbu) }]]

  set tie [odb::dbInst_create $block [$db findMaster $library_prefix$tie_cell] ${prefix}_tie]
  set low_net [odb::dbNet_create $block ${prefix}_low]
  set high_net [odb::dbNet_create $block ${prefix}_high]
  [$tie findITerm LO] connect $low_net
  [$tie findITerm HI] connect $high_net
  $tie setDoNotTouch 1

  set cells [list $tie]
  set counts [dict create]
  foreach cell $spare_gates {
    set base [regsub {_[0-9]+$} $cell ""]
    dict incr counts $base
    set gate [odb::dbInst_create $block [$db findMaster $library_prefix$cell] \
      ${prefix}_${base}_[expr { [dict get $counts $base] - 1 }]]
    foreach iterm [$gate getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $low_net
      }
    }
    $gate setDoNotTouch 1
    lappend cells $gate
  }

  # Clock of the nearest ungated flop of the domain
  set clock_net "NULL"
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
  set flop [odb::dbInst_create $block [$db findMaster $library_prefix$spare_flop] ${prefix}_flop]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D] connect $low_net
  [$flop findITerm RESET_B] connect $high_net
  [$flop findITerm SCE] connect $scan_en_net
  lappend cells $flop
  set flop_domain($flop) $domain
  set flop_negedge($flop) 0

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
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach {line line_width line_y} [list $lower $lower_width $py $upper $upper_width $above_y] {
    set x [expr { $px - $line_width / 2 }]
    set x [expr { $x - $x % $site_width }]
    foreach cell $line {
      $cell setLocation $x [expr { $line_y - $row_height / 2 }]
      $cell setPlacementStatus PLACED
      incr x [[$cell getMaster] getWidth]
    }
  }

  foreach cell [lrange $cells 1 end] {
    set master [$cell getMaster]
    set spare_area [expr { $spare_area + double([$master getWidth]) * [$master getHeight] }]
  }
  lappend spare_units [dict create flops [list $flop] point [list $px $py] domain $domain \
    negedge 0 unsafe_end 0]
  lappend cluster_lines [format "%-24s %10.1f %10.1f  %-8s %-8s" $prefix \
    [expr { $px / double($dbu) }] [expr { $py / double($dbu) }] $domain [dict get $cluster origin]]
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
    [$flop findITerm SCD] connect $previous_net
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

# SPARE REPORT
set worst 0.0
foreach row $rows {
  lassign $row xl yl xh yh
  set y [expr { ($yl + $yh) / 2 }]
  foreach x [list $xl [expr { ($xl + $xh) / 2 }] $xh] {
    set nearest -1
    foreach cluster $clusters {
      lassign [dict get $cluster point] px py
      set distance [expr { hypot($px - $x, $py - $y) }]
      if { $nearest < 0 || $distance < $nearest } {
        set nearest $distance
      }
    }
    set worst [expr { max($worst, $nearest) }]
  }
}
set east_flops 0
foreach cluster $clusters {
  if { [llength $east_centre] > 0 && [dict get $cluster domain] == "core_clk" } {
    lassign [dict get $cluster point] px py
    if { hypot($px - [lindex $east_centre 0], $py - [lindex $east_centre 1]) <= $east_radius } {
      incr east_flops
    }
  }
}
set report [open $reports_dir/spares.rpt w]
puts $report [format "clusters            %d (%d needed for the area share, pitch %.1f um)" \
  [llength $clusters] $required_clusters [expr { $pitch / $dbu }]]
puts $report [format "spare area          %.1f um2 of %.1f um2 placed cell area (%.2f%%)" \
  [expr { $spare_area / $dbu / $dbu }] [expr { $cell_area / $dbu / $dbu }] [expr { 100.0 * $spare_area / $cell_area }]]
puts $report [format "apb_clk flops       %d" $apb_clusters]
puts $report [format "east core flops     %d within %.0f um of the harmonic sum" $east_flops [expr { $east_radius / $dbu }]]
puts $report [format "row sample distance %.1f um at most (row ends and centres)" [expr { $worst / $dbu }]]
puts $report ""
puts $report [format "%-24s %10s %10s  %-8s %-8s" cluster x_um y_um clock origin]
puts $report [join $cluster_lines \n]
close $report

puts "spares: [llength $clusters] clusters, [format %.2f [expr { 100.0 * $spare_area / $cell_area }]]% of cell area, $apb_clusters on apb_clk"
puts "scan: [llength $chains] chains, lengths [lmap chain $chains { llength $chain }]"
