// Hit-map ports: hit writes with written flags, and row fetches for the rasterizers.
module abe_hit_map
  import abe_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,
  input  logic                                        test_mode,

  input  logic                                        hit_valid,
  input  logic                                        hit_buffer,
  input  logic [6:0]                                  hit_addr,
  input  logic [31:0]                                 hit_bitmap,

  input  logic                                        slot_start,
  input  logic                                        slot_buffer,

  input  logic [RASTERIZERS-1:0]                      fetch_valid,
  input  logic [RASTERIZERS-1:0][6:0]                 fetch_address,   // {row, half}
  input  logic [RASTERIZERS-1:0][2:0]                 fetch_tag,
  output logic [RASTERIZERS-1:0]                      fetch_grant,

  output logic [1:0]                                  load_valid,
  output logic [1:0][REQUESTER_WIDTH-1:0]             load_requester,
  output logic [1:0][2:0]                             load_tag,
  output logic [1:0][31:0]                            load_data,

  output logic                                        a_enable,
  output logic                                        a_write,
  output logic                                        a_read,
  output logic [7:0]                                  a_address,
  output logic [31:0]                                 a_write_data,
  output logic [31:0]                                 a_bit_mask,
  input  logic [31:0]                                 a_read_data,

  output logic                                        b_enable,
  output logic [7:0]                                  b_address,
  input  logic [31:0]                                 b_read_data
);

  localparam int PORT_A = 0;
  localparam int PORT_B = 1;

  logic [255:0] written;
  logic         read_buffer;
  logic         first_write;

  // WRITTEN FLAGS
  // A hit for the next event can arrive in the cycle of the slot start, so it
  // counts as a first write even though its flag is only cleared by that edge.
  assign first_write = !written[{hit_buffer, hit_addr}] || (slot_start && hit_buffer != slot_buffer);

  // The flags load only on a hit write or a slot start, so each block of 32
  // has a clock gate that opens for those cycles. The gates also stay open
  // from a core reset to the first edge after it, so that the flags are
  // clocked through a reset like every ungated register. A register holds
  // that term, because the reset itself would reach the gates too late.
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  for (genvar block = 0; block < 8; block++) begin : g_written
    logic        flag_clock;
    logic        flag_enable;
    logic [31:0] flags;

    assign flag_enable = !running
                         || (hit_valid && {hit_buffer, hit_addr[6:5]} == 3'(block))
                         || (slot_start && block / 4 != int'(slot_buffer));

    abe_clock_gate u_gate (
      .clk       (clk),
      .enable    (flag_enable),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .clk_gated (flag_clock)
    );

    always_ff @(posedge flag_clock or negedge rst_n) begin
      if (!rst_n) begin
        flags <= '0;
      end else begin
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
          if (hit_valid && {hit_buffer, hit_addr} == 8'(32 * block + bit_index)) begin
            flags[bit_index] <= 1'b1;
          end else if (slot_start && block / 4 != int'(slot_buffer)) begin
            flags[bit_index] <= 1'b0;
          end
        end
      end
    end

    assign written[32 * block +: 32] = flags;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_buffer <= 1'b0;
    end else if (slot_start) begin
      read_buffer <= slot_buffer;
    end
  end

  // FETCH ARBITER
  // Port B serves one rasterizer a cycle in turn, port A the next one when no hit is written.
  logic [REQUESTER_WIDTH-1:0] pointer;
  logic                       b_found;
  logic [REQUESTER_WIDTH-1:0] b_choice;
  logic                       a_found;
  logic [REQUESTER_WIDTH-1:0] a_choice;

  always_comb begin
    b_found = 1'b0;
    b_choice = '0;
    a_found = 1'b0;
    a_choice = '0;
    for (int offset = 0; offset < RASTERIZERS; offset++) begin
      logic [REQUESTER_WIDTH-1:0] candidate;
      candidate = REQUESTER_WIDTH'((int'(pointer) + offset) % RASTERIZERS);
      if (fetch_valid[candidate]) begin
        if (!b_found) begin
          b_found = 1'b1;
          b_choice = candidate;
        end else if (!a_found && !hit_valid) begin
          a_found = 1'b1;
          a_choice = candidate;
        end
      end
    end
  end

  always_comb begin
    fetch_grant = '0;
    if (b_found) begin
      fetch_grant[b_choice] = 1'b1;
    end
    if (a_found) begin
      fetch_grant[a_choice] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (b_found) begin
      pointer <= (int'(b_choice) == RASTERIZERS - 1) ? '0 : b_choice + 1'b1;
    end
  end

  // PORT A INPUTS
  logic data_clock;

  abe_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (hit_valid),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_gated (data_clock)
  );

  always_ff @(posedge data_clock or negedge rst_n) begin
    if (!rst_n) begin
      a_write_data <= '0;
      a_bit_mask <= '0;
    end else begin
      a_write_data <= hit_bitmap;
      a_bit_mask <= first_write ? '1 : hit_bitmap;
    end
  end

  logic a_address_clock;
  logic b_address_clock;

  abe_clock_gate u_a_address_gate (
    .clk       (clk),
    .enable    (hit_valid || a_found),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_gated (a_address_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_enable <= 1'b0;
      a_write <= 1'b0;
      a_read <= 1'b0;
    end else begin
      a_enable <= hit_valid || a_found;
      a_write <= hit_valid;
      a_read <= a_found;
    end
  end

  always_ff @(posedge a_address_clock or negedge rst_n) begin
    if (!rst_n) begin
      a_address <= '0;
    end else if (hit_valid) begin
      a_address <= {hit_buffer, hit_addr};
    end else begin
      a_address <= {read_buffer, fetch_address[a_choice]};
    end
  end

  // PORT B INPUTS
  abe_clock_gate u_b_address_gate (
    .clk       (clk),
    .enable    (b_found),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_gated (b_address_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_enable <= 1'b0;
    end else begin
      b_enable <= b_found;
    end
  end

  always_ff @(posedge b_address_clock or negedge rst_n) begin
    if (!rst_n) begin
      b_address <= '0;
    end else begin
      b_address <= {read_buffer, fetch_address[b_choice]};
    end
  end

  // READ TAGS
  // Stage 1 holds the port inputs, stage 2 sees the memory output, stage 3 its register.
  // The written flag is looked up from the port's address register in stage 1.
  logic [1:0]                             issue_valid;
  logic [1:0][REQUESTER_WIDTH-1:0]        issue_requester;
  logic [1:0][7:0]                        port_address;
  logic [1:0]                             read_valid;
  logic [1:0][REQUESTER_WIDTH-1:0]        read_requester;
  logic [1:0][2:0]                        read_tag;
  logic [1:0]                             output_valid;
  logic [1:0][REQUESTER_WIDTH-1:0]        output_requester;
  logic [1:0][2:0]                        output_tag;
  logic [1:0]                             output_blank;
  logic [1:0]                             data_valid;
  logic [1:0][REQUESTER_WIDTH-1:0]        data_requester;
  logic [1:0][2:0]                        data_tag;
  logic [1:0]                             data_blank;
  logic [1:0][31:0]                       data_word;

  assign issue_valid[PORT_A] = a_found;
  assign issue_valid[PORT_B] = b_found;
  assign issue_requester[PORT_A] = a_choice;
  assign issue_requester[PORT_B] = b_choice;
  assign port_address[PORT_A] = a_address;
  assign port_address[PORT_B] = b_address;

  for (genvar port = 0; port < 2; port++) begin : g_port
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_valid[port] <= 1'b0;
        read_requester[port] <= '0;
        read_tag[port] <= '0;
        output_valid[port] <= 1'b0;
        output_requester[port] <= '0;
        output_tag[port] <= '0;
        output_blank[port] <= 1'b0;
        data_valid[port] <= 1'b0;
        data_requester[port] <= '0;
        data_tag[port] <= '0;
        data_blank[port] <= 1'b0;
      end else begin
        read_valid[port] <= issue_valid[port];
        read_requester[port] <= issue_requester[port];
        read_tag[port] <= fetch_tag[issue_requester[port]];
        output_valid[port] <= read_valid[port];
        output_requester[port] <= read_requester[port];
        output_tag[port] <= read_tag[port];
        output_blank[port] <= !written[port_address[port]];
        data_valid[port] <= output_valid[port];
        data_requester[port] <= output_requester[port];
        data_tag[port] <= output_tag[port];
        data_blank[port] <= output_blank[port];
      end
    end
  end

  // READ DATA
  for (genvar port = 0; port < 2; port++) begin : g_data
    logic        word_clock;
    logic [31:0] held_word;

    abe_clock_gate u_gate (
      .clk       (clk),
      .enable    (output_valid[port]),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .clk_gated (word_clock)
    );

    always_ff @(posedge word_clock or negedge rst_n) begin
      if (!rst_n) begin
        held_word <= '0;
      end else begin
        held_word <= (port == PORT_A) ? a_read_data : b_read_data;
      end
    end

    assign data_word[port] = held_word;
  end

  // An unwritten word of this event reads as zero.
  for (genvar port = 0; port < 2; port++) begin : g_load
    assign load_valid[port] = data_valid[port];
    assign load_requester[port] = data_requester[port];
    assign load_tag[port] = data_tag[port];
    assign load_data[port] = data_blank[port] ? 32'd0 : data_word[port];
  end

endmodule
