// Register-port front end in clk_cfg, which carries each access across to clk_core once.
module abe_cfg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,         // raw rst_core_n
  input  logic        test_mode,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        request,            // level to clk_core
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,        // level from clk_core
  input  logic [31:0] read_data
);

  // PORT REGISTERS
  // Address, write enable and data are taken only while no access is open,
  // so they stay fixed while the core may read them.
  logic request_port;
  logic idle;

  assign idle = !request && !cfg_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_port <= 1'b0;
      request_write <= 1'b0;
      request_address <= 16'd0;
      request_data <= 32'd0;
    end else begin
      request_port <= cfg_req;
      if (idle) begin
        request_write <= cfg_we;
        request_address <= cfg_addr;
        request_data <= cfg_wdata;
      end
    end
  end

  // CORE STATE
  // The core-in-reset flag is set at once by rst_core_n and released two clk_cfg edges
  // after it, to keep an acknowledge from before the reset from being taken.
  logic core_ready;
  logic acknowledge_seen;

  abe_reset_sync u_core_ready (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_ready)
  );

  abe_sync u_acknowledge_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .level_in  (acknowledge),
    .level_out (acknowledge_seen)
  );

  // HANDSHAKE
  // The request level and cfg_ack are the two states of the transfer, idle when both are low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else if (idle) begin
      if (request_port && !acknowledge_seen && core_ready) begin
        request <= 1'b1;
      end
    end else if (request) begin
      if (acknowledge_seen && core_ready) begin
        request <= 1'b0;
        cfg_ack <= 1'b1;
        cfg_rdata <= read_data;
      end
    end else if (!request_port && !acknowledge_seen) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end
  end

endmodule
