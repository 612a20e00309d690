# LANE STAGE GATES AS LEAVES
# Each lane stage gate loads 64 to 168 flops, so the tree builder hangs two levels of
# cluster buffers below it and its flops end later than the free ones. The gate is cloned
# once for each cluster of at most CFB_GATE_LEAF flops, placed at the cluster's centre, so
# that each copy takes a leaf buffer's place; every copy shares the gate's enable, test
# enable and clock.
set block [ord::get_db_block]
set leaf_size $::env(CFB_GATE_LEAF)

proc split_flops {terms size} {
  if {[llength $terms] <= $size} {
    return [list $terms]
  }
  set xs [lmap term $terms {lindex [$term getAvgXY] 1}]
  set ys [lmap term $terms {lindex [$term getAvgXY] 2}]
  set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set keyed [lmap term $terms {list [lindex [$term getAvgXY] $index] $term}]
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_flops [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_flops [lrange $sorted $half end] $size]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match *_stage_gate.u_gate [$inst getName]]} {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach term [$output getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  set clusters [split_flops $loads $leaf_size]
  if {[llength $clusters] < 2} {
    continue
  }
  set number 0
  foreach cluster [lrange $clusters 1 end] {
    incr number
    set name "[$gate getName]_leaf$number"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach term $cluster {
      $term disconnect
      $term connect $net
      lassign [$term getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $copy setPlacementStatus PLACED
    incr copies
  }
  set sum_x 0
  set sum_y 0
  foreach term [lindex $clusters 0] {
    lassign [$term getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  $gate setLocation [expr {$sum_x / [llength [lindex $clusters 0]]}] [expr {$sum_y / [llength [lindex $clusters 0]]}]
}
global_connect
detailed_placement
utl::info FLW 962 "Lane stage gates: [llength $gates] gates, $copies copies added, at most $leaf_size flops each."

source $::env(CFB_BASE_CTS_TCL)
