# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The met5 straps run the full width of the die and end in the VDD and VSS block pins on
# the west and east edges, the only feed points. The met4 pitch puts at least one strap
# pair across every 50 um channel row between memories.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 3.20 -pitch 54.40 -offset 27.20 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# MEMORY GRID
# The core met5 straps cross every memory and drop onto its met4 vccd1 and vssd1 rings.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells sky130_sram_1kbyte_1rw1r_32x256_8 \
  -halo {5 5 5 5} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
