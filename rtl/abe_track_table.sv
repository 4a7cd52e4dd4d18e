// Double-buffered track table and the dispatch of seeds to the sectors their annulus box touches.
module abe_track_table
  import abe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,

  input  logic                  seed_write,
  input  logic [SEED_WIDTH-1:0] seed_data,
  input  logic                  write_buffer,

  input  logic                  slot_start,
  input  logic [4:0]            slot_seeds,
  input  logic [3:0]            slot_signal_width,
  input  logic [3:0]            slot_sideband_width,

  output logic [3:0]            dispatch_targets,
  output logic [3:0]            dispatch_index,
  output logic [7:0]            dispatch_weight,
  output logic [6:0]            dispatch_radius,
  output logic [6:0]            dispatch_row,
  output logic [6:0]            dispatch_column,
  output logic [7:0]            dispatch_ident
);

  // BANKS
  // Each bank is a shift register. Seeds shift in at entry 15 as they arrive,
  // and the dispatch shifts the bank 16 times and reads entry 0, so neither side needs a mux.
  logic [3:0] dispatch_step;
  logic       dispatching;
  logic [1:0] bank_enable;
  logic [1:0] bank_clock;
  logic [1:0][SEED_WIDTH-1:0] bank_head;

  assign dispatching = slot_start || (dispatch_step != 4'd0);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_enable[bank] = (write_buffer == 1'(bank)) ? seed_write : dispatching;

    abe_clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_enable[bank]),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .clk_gated (bank_clock[bank])
    );

    logic [SEED_WIDTH-1:0] entries [MAX_TRACKS];

    always_ff @(posedge bank_clock[bank] or negedge rst_n) begin
      if (!rst_n) begin
        for (int entry = 0; entry < MAX_TRACKS; entry++) begin
          entries[entry] <= '0;
        end
      end else begin
        for (int entry = 0; entry < MAX_TRACKS - 1; entry++) begin
          entries[entry] <= entries[entry + 1];
        end
        entries[MAX_TRACKS - 1] <= seed_data;
      end
    end

    assign bank_head[bank] = entries[0];
  end

  // DISPATCH
  // After n writes the seeds sit in entries 16 - n to 15, so seed k reaches entry 0
  // in dispatch step 16 - n + k.
  logic [SEED_WIDTH-1:0] head;
  logic [4:0]            position;
  logic [7:0]            reach;
  logic [3:0]            widest;
  logic [6:0]            row;
  logic [6:0]            column;
  logic                  rows_low;
  logic                  rows_high;
  logic                  columns_low;
  logic                  columns_high;

  assign head = write_buffer ? bank_head[0] : bank_head[1];
  assign position = {1'b0, dispatch_step} + slot_seeds;

  // The signal band reaches past the sideband when hs > hb
  assign widest = (slot_signal_width > slot_sideband_width) ? slot_signal_width : slot_sideband_width;
  assign reach = {1'b0, head[20:14]} + {4'd0, widest};
  assign row = head[13:7];
  assign column = head[6:0];

  assign rows_low = {2'b00, row} <= 9'd63 + {1'b0, reach};
  assign rows_high = {2'b00, row} + {1'b0, reach} >= 9'd64;
  assign columns_low = {2'b00, column} <= 9'd63 + {1'b0, reach};
  assign columns_high = {2'b00, column} + {1'b0, reach} >= 9'd64;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_step <= 4'd0;
      dispatch_targets <= 4'd0;
      dispatch_index <= 4'd0;
      dispatch_weight <= 8'd0;
      dispatch_radius <= 7'd0;
      dispatch_row <= 7'd0;
      dispatch_column <= 7'd0;
      dispatch_ident <= 8'd0;
    end else begin
      if (dispatching) begin
        dispatch_step <= dispatch_step + 1'b1;
      end
      if (dispatching && position[4]) begin
        dispatch_targets <= {rows_high && columns_high, rows_high && columns_low,
                             rows_low && columns_high, rows_low && columns_low};
      end else begin
        dispatch_targets <= 4'd0;
      end
      dispatch_index <= position[3:0];
      dispatch_weight <= head[28:21];
      dispatch_radius <= head[20:14];
      dispatch_row <= row;
      dispatch_column <= column;
      dispatch_ident <= head[36:29];
    end
  end

endmodule
