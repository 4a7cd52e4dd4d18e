// Spine pipeline that carries hits, seeds and the slot bus to the two pairs of sector windows.
module abe_hit_steer
  import abe_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               hit_valid,
  input  logic                               hit_buffer,
  input  logic [HIT_WIDTH-1:0]               hit_data,

  input  logic [3:0]                         seed_targets,
  input  logic [3:0]                         seed_index,
  input  logic [7:0]                         seed_weight,
  input  logic [6:0]                         seed_radius,
  input  logic [6:0]                         seed_row,
  input  logic [6:0]                         seed_column,
  input  logic [7:0]                         seed_ident,

  input  logic                               slot_start,
  input  logic                               slot_buffer,
  input  logic [3:0]                         slot_signal_width,
  input  logic [3:0]                         slot_sideband_width,
  input  logic [4:0]                         slot_seeds,
  input  logic                               slot_lost,

  output logic [3:0]                         sector_hit_valid,
  output logic [3:0]                         sector_hit_buffer,
  output logic [3:0][6:0]                    sector_hit_addr,
  output logic [3:0][31:0]                   sector_hit_bitmap,
  output logic [3:0]                         sector_trk_valid,
  output logic [3:0][3:0]                    sector_trk_index,
  output logic [3:0][SECTOR_SEED_WIDTH-1:0]  sector_trk_seed,
  output logic [3:0]                         sector_slot_start,
  output logic [3:0]                         sector_slot_buffer,
  output logic [3:0][3:0]                    sector_slot_signal_width,
  output logic [3:0][3:0]                    sector_slot_sideband_width,

  output logic [3:0]                         east_targets,
  output logic [3:0]                         east_index,
  output logic [7:0]                         east_ident,
  output logic                               east_slot_start,
  output logic [4:0]                         east_slot_seeds,
  output logic                               east_slot_lost
);

  // WEST PAIR (SECTORS 0 AND 2)
  logic [3:0]  west_hit_targets;
  logic        west_hit_buffer;
  logic [6:0]  west_hit_addr;
  logic [31:0] west_hit_bitmap;
  logic [3:0]  west_seed_targets;
  logic [3:0]  west_seed_index;
  logic [7:0]  west_seed_weight;
  logic [6:0]  west_seed_radius;
  logic [6:0]  west_seed_row;
  logic        west_row_sign;      // sign of row - 64
  logic [6:0]  west_seed_column;
  logic [7:0]  west_seed_ident;
  logic        west_slot_start;
  logic        west_slot_buffer;
  logic [3:0]  west_signal_width;
  logic [3:0]  west_sideband_width;
  logic [4:0]  west_slot_seeds;
  logic        west_slot_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_hit_targets <= 4'd0;
      west_hit_buffer <= 1'b0;
      west_hit_addr <= 7'd0;
      west_hit_bitmap <= 32'd0;
      west_seed_targets <= 4'd0;
      west_seed_index <= 4'd0;
      west_seed_weight <= 8'd0;
      west_seed_radius <= 7'd0;
      west_seed_row <= 7'd0;
      west_row_sign <= 1'b1;
      west_seed_column <= 7'd0;
      west_seed_ident <= 8'd0;
      west_slot_start <= 1'b0;
      west_slot_buffer <= 1'b0;
      west_signal_width <= RESET_SIGNAL_WIDTH;
      west_sideband_width <= RESET_SIDEBAND_WIDTH;
      west_slot_seeds <= 5'd0;
      west_slot_lost <= 1'b0;
    end else begin
      west_hit_targets <= hit_valid ? 4'b0001 << hit_data[40:39] : 4'b0000;
      west_hit_buffer <= hit_buffer;
      west_hit_addr <= hit_data[38:32];
      west_hit_bitmap <= hit_data[31:0];
      west_seed_targets <= seed_targets;
      west_seed_index <= seed_index;
      west_seed_weight <= seed_weight;
      west_seed_radius <= seed_radius;
      west_seed_row <= seed_row;
      west_row_sign <= !seed_row[6];
      west_seed_column <= seed_column;
      west_seed_ident <= seed_ident;
      west_slot_start <= slot_start;
      west_slot_buffer <= slot_buffer;
      west_signal_width <= slot_signal_width;
      west_sideband_width <= slot_sideband_width;
      west_slot_seeds <= slot_seeds;
      west_slot_lost <= slot_lost;
    end
  end

  // MIDDLE PAIR (SECTORS 1 AND 3)
  logic [1:0]  middle_hit_targets;
  logic        middle_hit_buffer;
  logic [6:0]  middle_hit_addr;
  logic [31:0] middle_hit_bitmap;
  logic [3:0]  middle_seed_targets;
  logic [3:0]  middle_seed_index;
  logic [7:0]  middle_seed_weight;
  logic [6:0]  middle_seed_radius;
  logic [6:0]  middle_seed_row;
  logic        middle_row_sign;
  logic [5:0]  middle_seed_column;
  logic        middle_column_sign;   // sign of column - 64
  logic [7:0]  middle_seed_ident;
  logic        middle_slot_start;
  logic        middle_slot_buffer;
  logic [3:0]  middle_signal_width;
  logic [3:0]  middle_sideband_width;
  logic [4:0]  middle_slot_seeds;
  logic        middle_slot_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_hit_targets <= 2'd0;
      middle_hit_buffer <= 1'b0;
      middle_hit_addr <= 7'd0;
      middle_hit_bitmap <= 32'd0;
      middle_seed_targets <= 4'd0;
      middle_seed_index <= 4'd0;
      middle_seed_weight <= 8'd0;
      middle_seed_radius <= 7'd0;
      middle_seed_row <= 7'd0;
      middle_row_sign <= 1'b1;
      middle_seed_column <= 6'd0;
      middle_column_sign <= 1'b1;
      middle_seed_ident <= 8'd0;
      middle_slot_start <= 1'b0;
      middle_slot_buffer <= 1'b0;
      middle_signal_width <= RESET_SIGNAL_WIDTH;
      middle_sideband_width <= RESET_SIDEBAND_WIDTH;
      middle_slot_seeds <= 5'd0;
      middle_slot_lost <= 1'b0;
    end else begin
      middle_hit_targets <= {west_hit_targets[3], west_hit_targets[1]};
      middle_hit_buffer <= west_hit_buffer;
      middle_hit_addr <= west_hit_addr;
      middle_hit_bitmap <= west_hit_bitmap;
      middle_seed_targets <= west_seed_targets;
      middle_seed_index <= west_seed_index;
      middle_seed_weight <= west_seed_weight;
      middle_seed_radius <= west_seed_radius;
      middle_seed_row <= west_seed_row;
      middle_row_sign <= west_row_sign;
      middle_seed_column <= west_seed_column[5:0];
      middle_column_sign <= !west_seed_column[6];
      middle_seed_ident <= west_seed_ident;
      middle_slot_start <= west_slot_start;
      middle_slot_buffer <= west_slot_buffer;
      middle_signal_width <= west_signal_width;
      middle_sideband_width <= west_sideband_width;
      middle_slot_seeds <= west_slot_seeds;
      middle_slot_lost <= west_slot_lost;
    end
  end

  // SECTOR BUSES
  // Centres are sector-local and signed: row - 64 in sectors 2 and 3, column - 64 in 1 and 3.
  logic [7:0] west_row_low;
  logic [7:0] west_row_high;
  logic [7:0] west_column_low;
  logic [7:0] middle_row_low;
  logic [7:0] middle_row_high;
  logic [7:0] middle_column_high;

  assign west_row_low = {1'b0, west_seed_row};
  assign west_row_high = {west_row_sign, west_row_sign, west_seed_row[5:0]};
  assign west_column_low = {1'b0, west_seed_column};
  assign middle_row_low = {1'b0, middle_seed_row};
  assign middle_row_high = {middle_row_sign, middle_row_sign, middle_seed_row[5:0]};
  assign middle_column_high = {middle_column_sign, middle_column_sign, middle_seed_column};

  assign sector_hit_valid = {middle_hit_targets[1], west_hit_targets[2], middle_hit_targets[0], west_hit_targets[0]};
  assign sector_hit_buffer = {middle_hit_buffer, west_hit_buffer, middle_hit_buffer, west_hit_buffer};
  assign sector_hit_addr = {middle_hit_addr, west_hit_addr, middle_hit_addr, west_hit_addr};
  assign sector_hit_bitmap = {middle_hit_bitmap, west_hit_bitmap, middle_hit_bitmap, west_hit_bitmap};

  assign sector_trk_valid = {middle_seed_targets[3], west_seed_targets[2], middle_seed_targets[1], west_seed_targets[0]};
  assign sector_trk_index = {middle_seed_index, west_seed_index, middle_seed_index, west_seed_index};
  assign sector_trk_seed[0] = {west_seed_weight, west_seed_radius, west_row_low, west_column_low};
  assign sector_trk_seed[1] = {middle_seed_weight, middle_seed_radius, middle_row_low, middle_column_high};
  assign sector_trk_seed[2] = {west_seed_weight, west_seed_radius, west_row_high, west_column_low};
  assign sector_trk_seed[3] = {middle_seed_weight, middle_seed_radius, middle_row_high, middle_column_high};

  assign sector_slot_start = {middle_slot_start, west_slot_start, middle_slot_start, west_slot_start};
  assign sector_slot_buffer = {middle_slot_buffer, west_slot_buffer, middle_slot_buffer, west_slot_buffer};
  assign sector_slot_signal_width = {middle_signal_width, west_signal_width, middle_signal_width, west_signal_width};
  assign sector_slot_sideband_width = {middle_sideband_width, west_sideband_width, middle_sideband_width, west_sideband_width};

  // EAST BOUND
  assign east_targets = middle_seed_targets;
  assign east_index = middle_seed_index;
  assign east_ident = middle_seed_ident;
  assign east_slot_start = middle_slot_start;
  assign east_slot_seeds = middle_slot_seeds;
  assign east_slot_lost = middle_slot_lost;

endmodule
