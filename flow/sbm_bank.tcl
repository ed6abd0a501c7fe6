# sbm_bank layout settings, by stage (lengths in um)

set design sbm_bank
set sdc constraints/sbm_bank.sdc
set macro_cells {fakeram_256x128}
set block_cells {}

# Floorplan
set floorplan(utilization) 0.53
set floorplan(core_margin) 1.08
set floorplan(min_channel) 5.0

# Macro placement: one row of mirrored pairs along the top edge, pin edges facing a shared channel
set macros(edge) top
set macros(halo_x) 1.0
set macros(halo_y) 2.0
set macros(channel_density) 60

# Pins, all on the edge that faces the spine, in data-flow order from left to right. Each data bit
# brings its write and both returns together, and the controls sit in the middle, where every bit
# slice is nearest.
set pins(edge) bottom
set pins(layer) M5
set pins(order) {
  {ring_clk ring_rst_n bank_id ring_in_valid ring_in_data ring_out_valid ring_out_data
   ring_scan_in ring_scan_out scan_en scan_in scan_out}
  {bits 0 127 wr_data ret0_data ret1_data}
  {wake rst_n wr_valid wr_xor wr_slot wr_sub wr_credit rd0_valid rd0_slot rd0_sub rd0_older
   clk rd1_valid rd1_slot rd1_sub rd1_older ret0_valid ret0_pop ret1_valid ret1_pop}
  {bits 128 255 wr_data ret0_data ret1_data}
}

# Power grid: M1 and M2 rails, M5 straps over cells and macros, M6 straps that are the supply pins
set power(rail_width) 0.018
set power(m5_width) 0.12
set power(m5_spacing) 0.072
set power(m5_pitch) 2.7
set power(m5_offset) 0.3
set power(m6_width) 0.288
set power(m6_spacing) 0.096
set power(m6_pitch) 5.4
set power(m6_offset) 0.513
set power(sram_m5_pitch) 2.7
set power(sram_m5_offset) 0.9
set power(macro_halo) 1.0
set power(tap_distance) 25

# Routing. Global routing keeps a quarter of each layer's tracks back for the detailed router.
set routing(signal) M2-M6
set routing(clock) M4-M6
set routing(top_layer) M6
set routing(adjustment) 0.25

# Scan: four core chains and one ring chain, each between its own ports
set scan(swap) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan(chains) {
  clk {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]}
  ring_clk {ring_scan_in ring_scan_out}
}
set scan(enable) scan_en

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
# A cluster at the middle of each queue and of each return stage, before the cover
set spares(anchors) {u_write_queue.* u_read0_queue.* u_read1_queue.* u_return0.* u_return1.*}
set scan(band) 5.4
set scan(inverter) INVx2_ASAP7_75t_L
set scan(buffer) BUFx2_ASAP7_75t_L

# Stage checks: inputs bounded by set_max_delay alone, with no input delay
set check(max_delay_inputs) {}

# Placement
set place(density) 0.60
set place(setup_margin) 10

# Clock tree. Wires are estimated on M5, where the trunks run. The skew bound keeps the registers
# close enough that the SRAM groups, clocked ahead of the registers that feed them, stay inside the
# partition's 80 ps.
set cts(buffers) {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set cts(root_buffer) BUFx16f_ASAP7_75t_L
set cts(wire_layer) M5
set cts(max_skew) 30
set cts(sram_lead) 40
set cts(register_delay) {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set cts(sram_root_buffer) BUFx16f_ASAP7_75t_L
set cts(sram_mouth_buffers) {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set cts(sram_pin_buffer) BUFx16f_ASAP7_75t_L

# Repair after the tree: setup at the slow corner, hold at the fast one. The hold margin covers
# what extraction and flat timing add to hold inside the bank.
set repair(setup_margin) 10
set repair(hold_margin) 15
set repair(hold_cells) {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
# Hold slack that the ECO stage keeps at every endpoint in its own timing. Sign-off's extraction has
# read the bank's hold up to 2 ps below this stage's.
set repair(eco_hold_target) 5.0
# The ECO's delay cell for a hold endpoint, and the setup slack in ps that its endpoint must have
set repair(eco_hold_cell) HB1xp67_ASAP7_75t_R
set repair(eco_hold_setup) 60

# Fill: every gap in the rows, taps kept. The wide decap cells keep the filler count down, and the
# filler of half a site closes what is left.
set fill(cells) {}
foreach flavour {L R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill(cells) ${cell}_ASAP7_75t_$flavour
  }
}
