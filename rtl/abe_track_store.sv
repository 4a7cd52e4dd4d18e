// Seeds of the slot's tracks and the band snapshot, held in flops.
module abe_track_store
  import abe_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,
  input  logic                                          test_mode,

  input  logic                                          slot_start,
  input  logic [3:0]                                    slot_signal_width,
  input  logic [3:0]                                    slot_sideband_width,

  input  logic                                          write,
  input  logic [3:0]                                    write_index,
  input  logic [SECTOR_SEED_WIDTH-1:0]                  write_seed,

  input  logic [RASTERIZERS-1:0][3:0]                   read_index,
  output logic [RASTERIZERS-1:0][SECTOR_SEED_WIDTH-1:0] read_seed,

  output logic [MAX_TRACKS-1:0]                         received,
  output logic [3:0]                                    signal_width,
  output logic [3:0]                                    union_width
);

  logic [MAX_TRACKS-1:0][SECTOR_SEED_WIDTH-1:0] seed;
  logic [3:0]                                   sideband_width;

  // BAND SNAPSHOT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      signal_width <= RESET_SIGNAL_WIDTH;
      sideband_width <= RESET_SIDEBAND_WIDTH;
    end else if (slot_start) begin
      signal_width <= slot_signal_width;
      sideband_width <= slot_sideband_width;
    end
  end

  // The union of both bands is what the collect pass visits.
  assign union_width = (sideband_width > signal_width) ? sideband_width : signal_width;

  // RECEIVED FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received <= '0;
    end else begin
      for (int index = 0; index < MAX_TRACKS; index++) begin
        if (write && write_index == 4'(index)) begin
          received[index] <= 1'b1;
        end else if (slot_start) begin
          received[index] <= 1'b0;
        end
      end
    end
  end

  // SEED ENTRIES
  for (genvar index = 0; index < MAX_TRACKS; index++) begin : g_entry
    logic                         entry_clock;
    logic [SECTOR_SEED_WIDTH-1:0] stored;

    abe_clock_gate u_gate (
      .clk       (clk),
      .enable    (write && write_index == 4'(index)),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .clk_gated (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= write_seed;
      end
    end

    assign seed[index] = stored;
  end

  // READ PORTS
  for (genvar port = 0; port < RASTERIZERS; port++) begin : g_read
    assign read_seed[port] = seed[read_index[port]];
  end

endmodule
