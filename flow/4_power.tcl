# Power grid: taps, M1 and M2 rails, M5 straps over cells and SRAMs, M6 straps that are the supply pins

set previous_stage 3_pins
source flow/open.tcl

# Taps and end caps. tapcell cuts the rows again, so it gets the macro halos too.
tapcell -distance $power(tap_distance) -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $macros(halo_x) -halo_width_y $macros(halo_y)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $power(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $power(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $power(m5_width) -spacing $power(m5_spacing) \
  -pitch $power(m5_pitch) -offset $power(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $power(m6_width) -spacing $power(m6_spacing) \
  -pitch $power(m6_pitch) -offset $power(m6_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Each SRAM gets denser M5 straps of its own, placed from its outline so that every strap lands on
# its M4 supply bars
define_pdn_grid -name srams -voltage_domains CORE -macro -default -halo $power(macro_halo)
add_pdn_stripe -grid srams -layer M5 -width $power(m5_width) -spacing $power(m5_spacing) \
  -pitch $power(sram_m5_pitch) -offset $power(sram_m5_offset)
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

write_db $build_dir/4_power.odb
