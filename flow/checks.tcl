# CONSTRAINTS
# The SDC is read afresh in a separate session with its messages captured, because the
# copy that the flow carries from stage to stage has already lost any name that matched
# nothing, and a second read in this session would clash with the first.
proc check_constraints {} {
  set ::env(CFB_CHECK_DB) $::env(OBJECTS_DIR)/sdc_check.odb
  write_db $::env(CFB_CHECK_DB)
  set script [file join [file dirname $::env(CFB_CHECKS_TCL)] sdc_check.tcl]
  set status [catch {exec $::env(OPENROAD_EXE) -no_splash -threads 1 -exit $script >@ stdout 2>@ stderr}]
  file delete $::env(CFB_CHECK_DB)
  if {$status != 0} {
    utl::error FLW 921 "Constraints in $::env(CFB_SDC_FILE) do not read cleanly."
  }

  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set text [string trim [sta::redirect_string_end]]
  if {$text ne ""} {
    puts $text
    utl::error FLW 922 "check_setup is not clean."
  }

  utl::info FLW 924 "Constraints: every name matched, and check_setup is clean."
}

# MACROS
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set faults 0
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "  $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "  $name lies outside the core"
      incr faults
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      puts "  $name is off the manufacturing grid"
      incr faults
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        puts "  $name overlaps $other"
        incr faults
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$faults > 0} {
    utl::error FLW 925 "$faults macro placement faults."
  }
  utl::info FLW 926 "Macros: [expr {[llength $boxes] / 2}] placed, fixed, on grid, inside the core, apart."
}

# SUPPLIES
proc check_supplies {args} {
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  utl::info FLW 927 "Supplies: VDD and VSS grids connected."
}
