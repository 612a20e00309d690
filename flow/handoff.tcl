set corner $::env(CORNER)

# One corner a session, and no driving cells on the ports, or the model carries the
# slow corner or the port driver into every arc and hides hold at the top.
set session_mode func
source [file join [file dirname [info script]] corner_session.tcl]

# VIEWS
write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name cfb $::env(LIB)
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
