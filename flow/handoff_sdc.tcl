set session_mode $::env(MODE)
source [file join [file dirname [info script]] corner_session.tcl]

# STAND-ALONE SDC
# The port budgets are resolved here against this corner's tree, so the file holds
# numbers and a reference pin where the project's SDC calls sign-off's procedures.
write_sdc $::env(OUT)

# REFERENCE SLACK
set figures [open $::env(REFERENCE) w]
puts $figures [format "%.4f %.4f" [sta::worst_slack -max] [sta::worst_slack -min]]
close $figures
