# sbm_top layout settings, by stage (lengths in um)

set design sbm_top
set sdc constraints/sbm_top.sdc
set macro_cells {fakeregfile_128x64 fakeram_32x46}
set block_cells {sbm_bank}

# Floorplan: two banks stacked about the spine give the height, two banks about the middle column
# the width
set floorplan(spine_height) 60.0
set floorplan(column_width) 240.0
set floorplan(core_margin) 1.08
set floorplan(aspect) 1.5
set floorplan(max_channel) 12.0
# The bank's clock pin sits a few um off the middle of its edge, so the unmirrored east banks have
# theirs a little farther from the spine's middle than the west banks
set floorplan(bank_clock_pin) clk
set floorplan(clock_pin_spread) 10.0

# Banks: side, half and orientation of each. North banks keep their pin edge at the bottom, and the
# south banks are mirrored about the x-axis, so every pin edge lies on the spine.
set macros(banks) {
  u_bank0 {west north R0}
  u_bank1 {east north R0}
  u_bank2 {west south MX}
  u_bank3 {east south MX}
}

# Top SRAMs: a row on each edge of the spine, centred in the column, west to east. The context SRAM
# sits north, under the command unit, and the reference unit's two register files south, a mirrored
# pair whose pins face a shared channel. This puts the reference unit in the column's south half.
set macros(sram_rows) {
  north {fakeram_32x46 R0}
  south {fakeregfile_128x64 MY fakeregfile_128x64 R0}
}
set macros(sram_channel) 10.0
set macros(halo_x) 1.0
set macros(halo_y) 2.0

# Pins. Ingress enters the spine's west end and egress leaves its east end, from north to south on
# M4 and M6. The command port, ring, clocks, resets and scan enter the column's north edge on M5,
# west to east, with the clock in the middle of the column.
set pins(side_layers) {M4 M6}
set pins(north_layer) M5
set pins(inset) 2.0
set pins(west) {
  {ig_valid ig_ready ig_xor ig_ctx ig_plane ig_beat}
  {bits 0 255 ig_data}
}
set pins(east) {
  {eg0_req_valid eg0_req_ready eg0_req_ctx eg0_req_plane eg0_valid eg0_ready eg0_last eg0_error eg0_beat}
  {bits 0 255 eg0_data}
  {eg1_req_valid eg1_req_ready eg1_req_ctx eg1_req_plane eg1_valid eg1_ready eg1_last eg1_error eg1_beat}
  {bits 0 255 eg1_data}
}
set pins(north_west) {
  {scan_en scan_in scan_out ring_scan_in ring_scan_out}
  {ring_rst_n ring_clk ring_in_valid ring_in_data ring_out_valid ring_out_data rst_n}
}
set pins(north_clock) clk
set pins(north_east) {
  {cmd_valid cmd_ready cmd_data cmd_rsp_valid cmd_rsp_ready cmd_rsp_data}
}

# Power grid. Cells get the bank's own stack (M1 and M2 rails, M5 and M6 straps). M7 straps run
# over the whole die and drop onto the banks' M6 supply pins, and M8 and M9 carry the mesh to the
# bumps. Each layer's VDD and VSS straps alternate at half its pitch.
set power(rail_width) 0.018
set power(m5_width) 0.12
set power(m5_spacing) 0.072
set power(m5_pitch) 5.4
set power(m5_offset) 0.3
set power(m6_width) 0.288
set power(m6_spacing) 0.096
set power(m6_pitch) 5.4
set power(m6_offset) 0.513
set power(m7_width) 0.544
set power(m7_pitch) 5.4
set power(m7_offset) 2.0
set power(m8_width) 1.6
set power(m8_pitch) 10.8
set power(m8_offset) 2.0
set power(m9_width) 1.6
set power(m9_pitch) 10.8
set power(m9_offset) 4.0
set power(sram_m5_pitch) 2.7
set power(sram_m5_offset) 0.9
set power(macro_halo) 1.0
set power(tap_distance) 25
# pdngen's default via arrays break the cut spacing above M6
set power(m6_m7_cut_pitch) 0.078
set power(m8_m9_cut_pitch) 0.114

# Bumps: each rail's bumps 50 um apart, VSS offset by half a pitch both ways. Sign-off gets each
# bump as points on its M9 straps spread over the pad.
set power(bump_pitch) 50.0
set power(bump_pad) 16.0
set power(bump_points) {-6.0 0.0 6.0}
set power(supply_volts) 0.7

# The platform gives M8 and M9 no resistance. These are the extraction rules' values.
set power(m8_resistance) 8.4e-3
set power(m9_resistance) 8.9e-3

# Routing: signals up to M7. Over the banks only M7 is free, and it runs north-south alone.
set routing(signal) M2-M7
set routing(clock) M4-M7
set routing(top_layer) M7
set routing(adjustment) 0.25

# Scan: the top's own four core chains and one ring chain. The banks' chains stay inside the banks.
set scan(swap) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan(chains) {
  clk {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]}
  ring_clk {ring_scan_in[0] ring_scan_out[0]}
}
set scan(enable) scan_en
set scan(band) 5.4
set scan(inverter) INVx2_ASAP7_75t_L
set scan(buffer) BUFx2_ASAP7_75t_L

# Spares for metal-only changes (flow/6_spares.tcl): clusters over the registers' area, every
# register within the planning radius of one, more clusters where registers are densest until the
# spares reach their share of the cells. Sizes are those that the design itself uses, in RVT.
set spares(bin) 6.0
set spares(radius) 36.0
set spares(share) 0.013
set spares(clock) clk
set spares(clock_pin) CLK
set spares(tie) TIELOx1_ASAP7_75t_R
set spares(tie_pin) L
set spares(cluster) {
  DFFHQNx1_ASAP7_75t_R 2
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  INVx1_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 1
  BUFx4_ASAP7_75t_R 1
  AND2x2_ASAP7_75t_R 1
  OR2x2_ASAP7_75t_R 1
  AO21x1_ASAP7_75t_R 1
  OA21x2_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  HB2xp67_ASAP7_75t_R 1
  HB3xp67_ASAP7_75t_R 1
}
# A cluster at the middle of each unit that a late fix is likeliest to touch, before the cover
set spares(anchors) {u_control.u_context_table.* u_control.u_command.* u_control.u_reference_unit.*}

# Stage checks: the asynchronous resets are bounded by set_max_delay alone, with no input delay
set check(max_delay_inputs) {rst_n ring_rst_n}

# Placement
set place(density) 0.60
set place(setup_margin) 10
set place(port_buffer) BUFx2_ASAP7_75t_L
# Regions of the beat registers (doc/plan.rst, spine registers by the data flow). Each entry names
# a region, its place, and its members as register patterns with the range of their first index.
# None is set: the three sets tried, the beat registers at both ends of the spine, the pair
# registers alone, and the east pair's write registers alone, each broke setup by 99 to 147 ps
# after the tree (runs/top_release_1_1.rst). flow/regions.tcl makes them when set.
set place(region_margin) 2.0
set place(regions) {}

# Long runs of the spine (doc/plan.rst): the west pair's return registers stand by banks 0 and 2
# and feed the egress units at the spine's east end, some 330 um away. Their nets keep to M6 and
# M7, whose resistance per um is 58% and 62% of M4's and a third of the estimate for other signals.
# Name, register pattern, pin, layers.
set place(long_runs) {
  return_west {^u_spine\.return_even_data\[} QN M6-M7
}

# Clock tree. The tree builder takes each bank's insertion delay from its timing view and drives the
# bank's clock pin that much earlier than the top's registers. The SRAMs come off the tree while it
# is built and are hung back on a net of their own clock domain, so that they lead the registers
# that drive them. The lead is 30 ps, less than the bank's 40, because the SRAMs must stay within
# 80 ps of the latest of the top's registers, which spread wider than the bank's.
set cts(buffers) {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set cts(root_buffer) BUFx16f_ASAP7_75t_L
set cts(wire_layer) M5
set cts(max_skew) 30
set cts(sram_lead) 30
set cts(sram_buffers) {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set cts(sram_tap_distance) 80.0
# The reference unit's gate drives its registers through three small buffers and is moved up the
# tree by their delay, so that its register files, tapped at the gate, come early without a copy of
# the gate. Four or five buffers put the files or the gate's registers too far from the rest.
set cts(register_delay) {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set cts(sram_buffer_delay) 30.0
# Clock gates aligned after the tree: the gates of the egress units' registers with the spine's
# east return registers, which feed them over short paths
set cts(aligned_gates) {
  g_egress* u_spine.return_odd_data*
}
set cts(scan_enable_slew_margin) 20

# Repair after the tree: setup at the slow corner, hold at the fast one. The hold margin covers
# part of the drop from global to detailed routing (3 to 10 ps on the worst endpoint), and the ECO
# stage mends the few endpoints that it leaves under its own target on the routed wires.
set repair(setup_margin) 10
set repair(hold_margin) 10
# Delay cells from the second size up. At FF and light load HB1xp67 gives about 13 ps for
# 0.058 um2, HB2xp67 20 ps for 0.073, HB3xp67 28 ps for 0.087 and HB4xp67 36 ps for 0.102, so a
# chain grown from the smallest cell pays most area for each picosecond.
set repair(hold_cells) {HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R}
# Hold slack that the ECO stage keeps at every endpoint in its own timing. Sign-off read the top's
# worst hold 1.2 ps below this stage's on a ring input and 4.9 ps below on an SRAM input (layouts of
# the 1.1 work, runs/top_release_1_1.rst), and release 1.1 keeps the 6.8 ps of release 1.0's
# sign-off: 6.8 ps and 2.2 ps for the difference.
set repair(eco_hold_target) 9.0
# The ECO's delay cell for a hold endpoint, and the setup slack in ps that its endpoint must have
set repair(eco_hold_cell) HB1xp67_ASAP7_75t_R
set repair(eco_hold_setup) 60

# Fill: every gap in the rows, taps kept
set fill(cells) {}
foreach flavour {L R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill(cells) ${cell}_ASAP7_75t_$flavour
  }
}

# Late fixes (flow/15_*.tcl). Cells that the patch adds stand at their loads in LVT; the setup repair
# after the patch swaps threshold voltages and adds buffers, and moves no cell of the base.
set eco(add_cells) 1
set eco(setup_margin) 3
set eco(area_per_period) 30
