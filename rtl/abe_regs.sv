// Register block in clk_core, the core side of the register-port handshake.
module abe_regs
  import abe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,            // level from clk_cfg
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,        // level to clk_cfg
  output logic [31:0] read_data,

  input  logic [15:0] events,
  input  logic [15:0] dropped,
  input  logic [15:0] early,
  input  logic [15:0] late,
  output logic        clear_events,
  output logic        clear_dropped,
  output logic        clear_early,
  output logic        clear_late,
  output logic [3:0]  signal_width,
  output logic [3:0]  sideband_width
);

  // HANDSHAKE
  // Address, write enable and data are held by the front end while the request is high,
  // so they are read here only once the synchronized request is seen.
  logic request_seen;
  logic access;
  logic write_access;

  abe_sync u_request_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .level_in  (request),
    .level_out (request_seen)
  );

  assign access = request_seen && !acknowledge;
  assign write_access = access && request_write;

  // READ MUX
  logic [31:0] read_value;

  always_comb begin
    case (request_address)
      ADDR_ID:      read_value = BLOCK_ID;
      ADDR_BANDS:   read_value = {20'd0, sideband_width, 4'd0, signal_width};
      ADDR_SLOT:    read_value = {12'd0, 4'(RASTERIZERS), 16'(SLOT_CYCLES)};
      ADDR_EVENTS:  read_value = {16'd0, events};
      ADDR_DROPPED: read_value = {16'd0, dropped};
      ADDR_EARLY:   read_value = {16'd0, early};
      ADDR_LATE:    read_value = {16'd0, late};
      default:      read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // The read data has no reset, so that a core reset cannot change it while the front
  // end captures it. It is loaded only in the access cycle.
  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= read_value;
    end
  end

  // BANDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      signal_width <= RESET_SIGNAL_WIDTH;
      sideband_width <= RESET_SIDEBAND_WIDTH;
    end else if (write_access && (request_address == ADDR_BANDS)) begin
      signal_width <= request_data[3:0];
      sideband_width <= request_data[11:8];
    end
  end

  // COUNTER CLEARS
  assign clear_events = write_access && (request_address == ADDR_EVENTS);
  assign clear_dropped = write_access && (request_address == ADDR_DROPPED);
  assign clear_early = write_access && (request_address == ADDR_EARLY);
  assign clear_late = write_access && (request_address == ADDR_LATE);

endmodule
