// Reference unit behind u_reference_gate, inside the control unit as designed. The other units
// of sbm_control are cut, so their outputs, the control unit's inputs and the register file
// data are free.
module root_gate_reference_unit
  import sbm_pkg::*;
#(
  parameter bit CHECK = 1'b0
) (
  input  logic                        clk,
  output logic [2:0]                  link_grant,
  output logic [2:0]                  link_done,
  output logic [2:0][SLOT_BITS-1:0]   link_next,
  output logic                        walk_pop,
  output logic                        freed_valid,
  output logic [SLOT_BITS-1:0]        freed_slot,
  output logic [STAGE_BITS-1:0]       freed_stage,
  output logic                        walk_done,
  output logic [COUNT_BITS-1:0]       walk_count
);

  logic       reset_holds;
  logic [2:0] link_holds;

  sbm_control u_control (
    .clk (clk)
  );

  reset_contract u_reset (
    .clk   (clk),
    .rst_n (u_control.rst_n),
    .holds (reset_holds)
  );

  always_comb begin
    assume (reset_holds);
  end

  // Promised to the ingress and the egress ports: link answers
  for (genvar i = 0; i < 3; i++) begin : g_link
    answer_contract u_link (
      .clk   (clk),
      .rst_n (u_control.rst_n),
      .valid (u_control.link_valid[i]),
      .grant (u_control.link_grant[i]),
      .done  (u_control.link_done[i]),
      .holds (link_holds[i])
    );
  end

  always_comb begin
    if (CHECK) begin
      assert (&link_holds);
    end
  end

  // Compared outputs. Data is zero while its qualifier is low.
  always_comb begin
    link_grant = u_control.u_reference_unit.link_grant;
    link_done = u_control.u_reference_unit.link_done;
    for (int i = 0; i < 3; i++) begin
      link_next[i] = link_done[i] ? u_control.u_reference_unit.link_next[i] : '0;
    end
    walk_pop = u_control.u_reference_unit.walk_pop;
    freed_valid = u_control.u_reference_unit.freed_valid;
    freed_slot = freed_valid ? u_control.u_reference_unit.freed_slot : '0;
    freed_stage = freed_valid ? u_control.u_reference_unit.freed_stage : '0;
    walk_done = u_control.u_reference_unit.walk_done;
    walk_count = walk_done ? u_control.u_reference_unit.walk_count : '0;
  end

endmodule
