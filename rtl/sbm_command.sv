// The command unit takes one command at a time from the command port, makes its checks in the
// order of the specification and answers with one response word. Commands that change storage
// queue their chain walks and respond only once the walks are done, so a command that follows
// a response sees all of its effects. Nothing here waits for a resource that only a later
// command could free: a refused allocation answers NO_SLOTS at once.
module sbm_command
  import sbm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          core_ready,

  // Command port
  input  logic                          cmd_valid,
  output logic                          cmd_ready,
  input  logic [63:CMD_SRC_PLANE_LSB]   cmd_data,
  output logic                          cmd_rsp_valid,
  input  logic                          cmd_rsp_ready,
  output logic [15:0]                   cmd_rsp_data,

  // Context table
  output logic [CTX_BITS-1:0]           command_ctx,
  output logic [CTX_BITS-1:0]           command_src_ctx,
  input  logic                          command_open,
  input  logic [PLANES-1:0]             command_allocated,
  input  logic                          command_src_open,
  input  logic [PLANES-1:0]             command_src_allocated,
  input  logic [PLANES-1:0]             command_src_complete,
  output logic                          open_set,
  output logic                          release_commit,
  output logic                          mem_request,
  output logic                          mem_write,
  output logic [CTX_BITS-1:0]           mem_ctx,
  output logic [PLANES*SLOT_BITS-1:0]   mem_write_data,
  output logic [PLANE_BITS-1:0]         mem_plane,
  output logic                          mem_complete,
  input  logic                          mem_grant,
  input  logic [PLANES*SLOT_BITS-1:0]   mem_read_data,

  // Holders table
  input  logic                          busy,
  input  logic [PLANES-1:0]             deferred_planes,

  // Allocator
  input  logic                          quota_valid,
  input  logic [STAGES-1:0]             quota_ok,
  output logic                          pick_start,
  output logic [STAGE_BITS-1:0]         pick_stage,
  input  logic                          pick_done,
  input  logic [SLOT_BITS-1:0]          alloc_head,

  // Walk queue
  output logic                          walk_valid,
  output logic                          walk_alloc,
  output logic                          walk_update,
  output logic                          walk_decrement,
  output logic [SLOT_BITS-1:0]          walk_head,
  output logic [STAGE_BITS-1:0]         walk_stage,
  input  logic                          walk_ready,
  input  logic                          walk_done,
  input  logic [COUNT_BITS-1:0]         walk_count
);

  typedef enum logic [4:0] {
    IDLE,
    DECODE,
    CHECK,
    QUOTA,
    PICK,
    ALLOC_PUSH,
    ALLOC_WAIT,
    SOURCE_READ,
    SOURCE_DATA,
    COUNT_PUSH,
    COUNT_WAIT,
    SHARE_PUSH,
    SHARE_WAIT,
    TARGET_READ,
    TARGET_DATA,
    TARGET_WRITE,
    RELEASE_PUSH,
    RESPOND
  } state_t;

  state_t                         state;

  logic                           ready_reg;
  logic                           response_valid;
  logic [3:0]                     status;

  logic [3:0]                     opcode;
  logic [7:0]                     tag;
  logic [CTX_BITS-1:0]            ctx;
  logic [PLANE_BITS-1:0]          plane;
  logic [STAGE_BITS-1:0]          stage;
  logic [CTX_BITS-1:0]            src_ctx;
  logic [PLANE_BITS-1:0]          src_plane;

  logic                           ctx_open;
  logic [PLANES-1:0]              ctx_allocated;
  logic                           src_open;
  logic [PLANES-1:0]              src_allocated;
  logic [PLANES-1:0]              src_complete;
  logic                           plane_allocated;
  logic                           ctx_busy;
  logic                           source_valid;

  logic [PLANES*SLOT_BITS-1:0]    row;
  logic [SLOT_BITS-1:0]           share_head;
  logic [SLOT_BITS-1:0]           new_head;
  logic [PLANES-1:0]              walk_mask;
  logic [PLANE_BITS-1:0]          walk_plane;
  logic [2:0]                     outstanding;
  logic                           pushed;

  logic                           accept;
  logic                           answered;

  // The top drops both handshakes asynchronously with the port-side reset
  assign cmd_ready = ready_reg;
  assign cmd_rsp_valid = response_valid;
  assign cmd_rsp_data = {tag, opcode, status};

  assign accept = cmd_valid & cmd_ready;
  assign answered = response_valid & cmd_rsp_ready;

  // Command word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opcode <= OP_NOP;
      tag <= '0;
    end else if (accept) begin
      opcode <= cmd_data[CMD_OPCODE_LSB +: 4];
      tag <= cmd_data[CMD_TAG_LSB +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      ctx <= cmd_data[CMD_CTX_LSB +: CTX_BITS];
      plane <= cmd_data[CMD_PLANE_LSB +: PLANE_BITS];
      stage <= cmd_data[CMD_STAGE_LSB +: STAGE_BITS];
      src_ctx <= cmd_data[CMD_SRC_CTX_LSB +: CTX_BITS];
      src_plane <= cmd_data[CMD_SRC_PLANE_LSB +: PLANE_BITS];
    end
  end

  assign command_ctx = ctx;
  assign command_src_ctx = src_ctx;

  // Flags for the checks, the context's row first and its plane one cycle later
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      ctx_open <= command_open;
      ctx_allocated <= command_allocated;
      ctx_busy <= busy;
      src_open <= command_src_open;
      src_allocated <= command_src_allocated;
      src_complete <= command_src_complete;
    end
  end

  assign plane_allocated = ctx_allocated[plane];
  assign source_valid = src_open & src_allocated[src_plane] & src_complete[src_plane];

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ready_reg <= 1'b0;
      response_valid <= 1'b0;
      status <= ST_OK;
      outstanding <= '0;
      walk_mask <= '0;
    end else begin
      outstanding <= outstanding + {2'b00, pushed && state == RELEASE_PUSH}
                     - {2'b00, walk_done && state == RELEASE_PUSH};
      case (state)
        IDLE: begin
          if (accept) begin
            ready_reg <= 1'b0;
            state <= DECODE;
          end else if (core_ready) begin
            ready_reg <= 1'b1;
          end
        end

        DECODE: begin
          state <= CHECK;
        end

        CHECK: begin
          state <= RESPOND;
          response_valid <= 1'b1;
          status <= ST_OK;
          case (opcode)
            OP_NOP: begin
              status <= ST_OK;
            end
            OP_OPEN: begin
              if (ctx_open) begin
                status <= ST_CTX_OPEN;
              end else if (ctx_busy) begin
                status <= ST_CTX_BUSY;
              end
            end
            OP_EXTEND: begin
              if (!ctx_open) begin
                status <= ST_CTX_CLOSED;
              end else if (plane_allocated) begin
                status <= ST_PLANE_IN_USE;
              end else begin
                state <= QUOTA;
                response_valid <= 1'b0;
              end
            end
            OP_SHARE: begin
              if (!ctx_open) begin
                status <= ST_CTX_CLOSED;
              end else if (plane_allocated) begin
                status <= ST_PLANE_IN_USE;
              end else if (!source_valid) begin
                status <= ST_SOURCE_INVALID;
              end else begin
                state <= SOURCE_READ;
                response_valid <= 1'b0;
              end
            end
            OP_RELEASE: begin
              if (!ctx_open) begin
                status <= ST_CTX_CLOSED;
              end else begin
                walk_mask <= command_allocated & ~deferred_planes;
                state <= TARGET_READ;
                response_valid <= 1'b0;
              end
            end
            default: begin
              status <= ST_BAD_OPCODE;
            end
          endcase
        end

        // EXTEND
        QUOTA: begin
          if (quota_valid) begin
            if (quota_ok[stage]) begin
              state <= PICK;
            end else begin
              status <= ST_NO_SLOTS;
              response_valid <= 1'b1;
              state <= RESPOND;
            end
          end
        end

        PICK: begin
          if (pick_done) begin
            state <= ALLOC_PUSH;
          end
        end

        ALLOC_PUSH: begin
          if (walk_ready) begin
            state <= ALLOC_WAIT;
          end
        end

        ALLOC_WAIT: begin
          if (walk_done) begin
            state <= TARGET_READ;
          end
        end

        // SHARE
        SOURCE_READ: begin
          if (mem_grant) begin
            state <= SOURCE_DATA;
          end
        end

        SOURCE_DATA: begin
          share_head <= mem_read_data[src_plane*SLOT_BITS +: SLOT_BITS];
          state <= COUNT_PUSH;
        end

        COUNT_PUSH: begin
          if (walk_ready) begin
            state <= COUNT_WAIT;
          end
        end

        COUNT_WAIT: begin
          if (walk_done) begin
            if (walk_count == COUNT_BITS'(COUNT_MAX)) begin
              status <= ST_COUNT_LIMIT;
              response_valid <= 1'b1;
              state <= RESPOND;
            end else begin
              state <= SHARE_PUSH;
            end
          end
        end

        SHARE_PUSH: begin
          if (walk_ready) begin
            state <= SHARE_WAIT;
          end
        end

        SHARE_WAIT: begin
          if (walk_done) begin
            state <= TARGET_READ;
          end
        end

        // Row of the command's context
        TARGET_READ: begin
          if (mem_grant) begin
            state <= TARGET_DATA;
          end
        end

        TARGET_DATA: begin
          row <= mem_read_data;
          if (opcode == OP_RELEASE) begin
            state <= RELEASE_PUSH;
          end else begin
            // One constant select per plane. A variable part-select write is read for mutation
            // as a shift by a negative amount, which the simulator evaluates wrongly.
            for (int p = 0; p < PLANES; p++) begin
              if (plane == PLANE_BITS'(p)) begin
                row[p*SLOT_BITS +: SLOT_BITS] <= new_head;
              end
            end
            state <= TARGET_WRITE;
          end
        end

        TARGET_WRITE: begin
          if (mem_grant) begin
            status <= ST_OK;
            response_valid <= 1'b1;
            state <= RESPOND;
          end
        end

        // RELEASE walks of the planes that no egress port holds
        RELEASE_PUSH: begin
          if (pushed) begin
            walk_mask[walk_plane] <= 1'b0;
          end
          if (walk_mask == '0 && outstanding == '0) begin
            status <= ST_OK;
            response_valid <= 1'b1;
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if (answered) begin
            response_valid <= 1'b0;
            ready_reg <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // OPEN and RELEASE take effect at the edge that ends their check. The context row is read
  // after the RELEASE edge, which keeps that edge two cycles after the command's acceptance
  // whatever the lookups do to the memory port. Nothing writes the row before the response.
  assign open_set = (state == CHECK) & (opcode == OP_OPEN) & ~ctx_open & ~ctx_busy;
  assign release_commit = (state == CHECK) & (opcode == OP_RELEASE) & ctx_open;

  // Context memory access
  assign new_head = (opcode == OP_SHARE) ? share_head : alloc_head;
  assign mem_request = (state == SOURCE_READ) | (state == TARGET_READ) | (state == TARGET_WRITE);
  assign mem_write = (state == TARGET_WRITE);
  assign mem_ctx = (state == SOURCE_READ) ? src_ctx : ctx;
  assign mem_write_data = row;
  assign mem_plane = plane;
  assign mem_complete = (opcode == OP_SHARE);

  // Allocator
  assign pick_start = (state == QUOTA) & quota_valid & quota_ok[stage];
  assign pick_stage = stage;

  // Walks
  always_comb begin
    walk_plane = '0;
    for (int p = PLANES - 1; p >= 0; p--) begin
      if (walk_mask[p]) begin
        walk_plane = PLANE_BITS'(p);
      end
    end
  end

  always_comb begin
    walk_valid = 1'b0;
    walk_alloc = 1'b0;
    walk_update = 1'b1;
    walk_decrement = 1'b0;
    walk_head = share_head;
    walk_stage = stage;
    case (state)
      ALLOC_PUSH: begin
        walk_valid = 1'b1;
        walk_alloc = 1'b1;
      end
      COUNT_PUSH: begin
        walk_valid = 1'b1;
        walk_update = 1'b0;
      end
      SHARE_PUSH: begin
        walk_valid = 1'b1;
      end
      RELEASE_PUSH: begin
        walk_valid = |walk_mask;
        walk_decrement = 1'b1;
        walk_head = row[walk_plane*SLOT_BITS +: SLOT_BITS];
      end
      default: begin
      end
    endcase
  end

  assign pushed = walk_valid & walk_ready;

endmodule
