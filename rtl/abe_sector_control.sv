// Slot sequence of the sector: claim pass, barrier, collect pass, with tracks dealt out in index order.
module abe_sector_control
  import abe_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              slot_start,
  input  logic [MAX_TRACKS-1:0]             received,
  input  logic [RASTERIZERS-1:0]            want,
  input  logic [RASTERIZERS-1:0]            idle,
  input  logic                              banks_busy,

  output logic                              pass_active,
  output logic                              collect,
  output logic [RASTERIZERS-1:0]            assign_valid,
  output logic [3:0]                        assign_index
);

  typedef enum logic [2:0] {
    STOPPED,
    WAIT,
    CLAIM,
    BARRIER,
    COLLECT
  } state_t;

  state_t     state;
  logic [4:0] elapsed;
  logic [4:0] pointer;

  // TRACK DEALER
  logic available;
  logic dealt;

  always_comb begin
    available = 1'b0;
    assign_index = '0;
    for (int index = MAX_TRACKS - 1; index >= 0; index--) begin
      if (received[index] && 5'(index) >= pointer) begin
        available = 1'b1;
        assign_index = 4'(index);
      end
    end
  end

  always_comb begin
    assign_valid = '0;
    dealt = 1'b0;
    for (int requester = 0; requester < RASTERIZERS; requester++) begin
      if (!dealt && pass_active && available && want[requester]) begin
        assign_valid[requester] = 1'b1;
        dealt = 1'b1;
      end
    end
  end

  // PASS SEQUENCE
  logic finished;

  assign pass_active = state == CLAIM || state == COLLECT;
  assign collect = state == COLLECT;
  assign finished = !available && &idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STOPPED;
      elapsed <= '0;
      pointer <= '0;
    end else if (slot_start) begin
      state <= WAIT;
      elapsed <= '0;
      pointer <= '0;
    end else begin
      if (dealt) begin
        pointer <= {1'b0, assign_index} + 5'd1;
      end
      case (state)
        WAIT: begin
          elapsed <= elapsed + 5'd1;
          if (int'(elapsed) == CLAIM_START - 2) begin
            state <= CLAIM;
          end
        end
        CLAIM: begin
          if (finished) begin
            state <= BARRIER;
          end
        end
        BARRIER: begin
          if (!banks_busy) begin
            pointer <= '0;
            state <= COLLECT;
          end
        end
        COLLECT: begin
          if (finished) begin
            state <= STOPPED;
          end
        end
        default: begin
          state <= STOPPED;
        end
      endcase
    end
  end

endmodule
