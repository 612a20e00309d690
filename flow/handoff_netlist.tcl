read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(DB)

# PHYSICAL CELLS
# Taps, fill, antenna diodes and cells with neither signal pins nor a timing view stay
# out of the netlist without supplies, as in the flow's final netlist.
set physical_types {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    set signal_pins 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {[$master getType] in $physical_types || [string match ENDCAP* [$master getType]]
        || ($signal_pins == 0 && [get_lib_cells -quiet */$name] eq "")} {
      lappend physical $name
    }
  }
}

# NETLISTS
# The netlist with supplies keeps every instance, so it also serves for LVS.
write_verilog -remove_cells $physical $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(PG_NETLIST)
