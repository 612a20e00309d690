foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(CFB_CHECK_DB)

sta::redirect_string_begin
read_sdc $::env(CFB_SDC_FILE)
set text [sta::redirect_string_end]

set count 0
foreach line [split $text "\n"] {
  if {[string match -nocase {*warning*} $line] || [string match -nocase {*error*} $line]} {
    puts "  $line"
    incr count
  }
}
puts "SDC check: $count warnings from $::env(CFB_SDC_FILE)"
exit [expr {$count > 0}]
