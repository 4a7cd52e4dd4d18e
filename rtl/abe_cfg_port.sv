// Register-port front end in clk_cfg, which carries each access across to clk_core once.
module abe_cfg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,         // raw rst_core_n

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
  logic request_port;
  logic idle;

  assign idle = !request && !cfg_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_port <= 1'b0;
    end else begin
      request_port <= cfg_req;
    end
  end

  // CORE STATE
  // The core's reset reaches this side through a plain synchronizer, so that every
  // term of the capture below is synchronous here. An acknowledge seen before the
  // flag falls belongs to an access that the core performed before its reset.
  logic core_ready;
  logic acknowledge_seen;

  abe_sync u_core_ready (
    .clk       (clk),
    .rst_n     (rst_n),
    .level_in  (core_rst_n),
    .level_out (core_ready)
  );

  abe_sync u_acknowledge_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .level_in  (acknowledge),
    .level_out (acknowledge_seen)
  );

  // HELD REQUEST
  // These registers have no reset, so that neither domain's reset can change them while
  // the core reads them. They load only with the front end out of reset and the transfer
  // idle on both sides. The ready flag follows the reset one edge late, which costs nothing
  // because a request cannot rise before that edge.
  logic front_end_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_end_ready <= 1'b0;
    end else begin
      front_end_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (front_end_ready && idle && !acknowledge_seen) begin
      request_write <= cfg_we;
      request_address <= cfg_addr;
      request_data <= cfg_wdata;
    end
  end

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
