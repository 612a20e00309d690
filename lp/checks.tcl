source $::env(CFB_BASE_CHECKS_TCL)

# CONSTRAINTS
# The base's check, but the timer carries no clock through a memory's port 1 gate, whose
# enable is tied low, so the ten clk1 pins are reported unclocked. Exactly those pins are
# accepted, since csb1 is held high and dout1 has no reader; any other line still fails.
proc check_constraints {} {
  set ::env(CFB_CHECK_DB) $::env(OBJECTS_DIR)/sdc_check.odb
  write_db $::env(CFB_CHECK_DB)
  set script [file join [file dirname $::env(CFB_BASE_CHECKS_TCL)] sdc_check.tcl]
  set status [catch {exec $::env(OPENROAD_EXE) -no_splash -threads 1 -exit $script >@ stdout 2>@ stderr}]
  file delete $::env(CFB_CHECK_DB)
  if {$status != 0} {
    utl::error FLW 921 "Constraints in $::env(CFB_SDC_FILE) do not read cleanly."
  }

  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set text [string trim [sta::redirect_string_end]]

  set memories 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr memories
    }
  }
  set stopped {}
  set left {}
  set listing 0
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There (is|are) (\d+) unclocked register/latch pins?\.$} $line -> verb count]} {
      set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> pin] && [string match *.u_macro/clk1 $pin]} {
      lappend stopped $pin
    } elseif {$line ne ""} {
      set listing 0
      lappend left $line
    }
  }
  if {[llength $stopped] > 0 && ([llength $stopped] != $count || $count != $memories)} {
    lappend left "unclocked pins: $count listed, [llength $stopped] of them port 1 clocks of $memories memories"
  }
  if {[llength $left] > 0} {
    puts [join $left "\n"]
    utl::error FLW 922 "check_setup is not clean."
  }

  utl::info FLW 924 "Constraints: every name matched, and check_setup is clean but for [llength $stopped] stopped port 1 clocks."
}
