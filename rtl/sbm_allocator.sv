// The allocator keeps the free map, the free count and the slots charged to each stage, and
// judges the quota rule for every stage in a three-stage pipeline. An allocation that passes
// takes nine slots, the lowest free slot on each of nine cycles. Freed slots come back one per
// cycle from the reference unit.
module sbm_allocator
  import sbm_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic [7:0]                             reserve1,
  input  logic [7:0]                             reserve2,
  input  logic [7:0]                             reserve3,

  // Quota for an allocation at each stage
  output logic                                   quota_valid,
  output logic [STAGES-1:0]                      quota_ok,

  // Nine picks
  input  logic                                   pick_start,
  input  logic [STAGE_BITS-1:0]                  pick_stage,
  output logic                                   pick_done,
  output logic [SLOTS_PER_PLANE-1:0][SLOT_BITS-1:0] alloc_slots,

  // Slot whose count fell to zero
  input  logic                                   freed_valid,
  input  logic [SLOT_BITS-1:0]                   freed_slot,
  input  logic [STAGE_BITS-1:0]                  freed_stage,

  output logic [8:0]                             free_count
);

  localparam int GROUPS = SLOTS / 16;

  logic [SLOTS-1:0]                free_map;
  logic [STAGES-1:0][8:0]          used;

  logic                            picking;
  logic [3:0]                      pick_index;
  logic [STAGE_BITS-1:0]           stage;

  logic [GROUPS-1:0]               group_any;
  logic [GROUPS-1:0]               group_first;
  logic [GROUPS-1:0][15:0]         inner_first;
  logic [SLOTS-1:0]                first_onehot;
  logic [SLOT_BITS-1:0]            first_slot;
  logic [SLOTS-1:0]                freed_onehot;

  logic [1:0]                      settle;
  logic [3:1][7:0]                 deficit;
  logic [8:0]                      free_delayed1;
  logic [8:0]                      free_delayed2;
  logic [STAGES-1:0][9:0]          need;

  // Lowest free slot, found per group of 16 to keep the loop shallow
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |free_map[16*g +: 16];
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = group_any[g];
      for (int h = 0; h < g; h++) begin
        group_first[g] = group_first[g] & ~group_any[h];
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int j = 0; j < 16; j++) begin
        inner_first[g][j] = free_map[16*g + j];
        for (int k = 0; k < j; k++) begin
          inner_first[g][j] = inner_first[g][j] & ~free_map[16*g + k];
        end
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int j = 0; j < 16; j++) begin
        first_onehot[16*g + j] = group_first[g] & inner_first[g][j];
      end
    end
    first_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (first_onehot[s]) begin
        first_slot = first_slot | SLOT_BITS'(s);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      freed_onehot[s] = freed_valid & (freed_slot == SLOT_BITS'(s));
    end
  end

  // Picks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picking <= 1'b0;
      pick_index <= '0;
      pick_done <= 1'b0;
    end else begin
      pick_done <= picking && pick_index == 4'd8;
      if (pick_start) begin
        picking <= 1'b1;
        pick_index <= '0;
      end else if (picking) begin
        pick_index <= pick_index + 4'd1;
        if (pick_index == 4'd8) begin
          picking <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_start) begin
      stage <= pick_stage;
    end
    if (picking) begin
      alloc_slots[pick_index] <= first_slot;
    end
  end

  // Free map and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      free_count <= 9'(SLOTS);
      used <= '0;
    end else begin
      free_map <= (free_map & ~(picking ? first_onehot : '0)) | freed_onehot;
      free_count <= free_count + {8'd0, freed_valid} - {8'd0, picking};
      for (int s = 0; s < STAGES; s++) begin
        used[s] <= used[s] + {8'd0, picking && stage == STAGE_BITS'(s)}
                   - {8'd0, freed_valid && freed_stage == STAGE_BITS'(s)};
      end
    end
  end

  // Quota pipeline. Every stage samples the free count and the used counts of one edge, so the
  // rule is judged on one consistent state. A free between the stages only widens the margin.
  // The result is trusted three cycles after the last pick.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (picking || pick_start) begin
      settle <= '0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  assign quota_valid = (settle == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deficit <= '0;
      free_delayed1 <= '0;
      free_delayed2 <= '0;
      need <= '0;
      quota_ok <= '0;
    end else begin
      deficit[1] <= ({1'b0, reserve1} > used[1]) ? reserve1 - used[1][7:0] : 8'd0;
      deficit[2] <= ({1'b0, reserve2} > used[2]) ? reserve2 - used[2][7:0] : 8'd0;
      deficit[3] <= ({1'b0, reserve3} > used[3]) ? reserve3 - used[3][7:0] : 8'd0;
      free_delayed1 <= free_count;

      need[3] <= 10'(SLOTS_PER_PLANE);
      need[2] <= 10'(SLOTS_PER_PLANE) + {2'b00, deficit[3]};
      need[1] <= 10'(SLOTS_PER_PLANE) + {2'b00, deficit[3]} + {2'b00, deficit[2]};
      need[0] <= 10'(SLOTS_PER_PLANE) + {2'b00, deficit[3]} + {2'b00, deficit[2]}
                 + {2'b00, deficit[1]};
      free_delayed2 <= free_delayed1;

      for (int s = 0; s < STAGES; s++) begin
        quota_ok[s] <= {1'b0, free_delayed2} >= need[s];
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(picking && free_map == '0)) else $error("allocator picked from an empty map");
      assert (!(freed_valid && free_map[freed_slot])) else $error("slot %0d freed twice", freed_slot);
    end
  end
`endif

endmodule
