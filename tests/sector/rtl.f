rtl/abe_pkg.sv
rtl/abe_clock_gate.sv
rtl/abe_sram_1p.sv
rtl/abe_sram_2p.sv
rtl/abe_recip_table.sv
rtl/abe_track_store.sv
rtl/abe_hit_map.sv
rtl/abe_claim_bank.sv
rtl/abe_square_root.sv
rtl/abe_span_bounds.sv
rtl/abe_group_queue.sv
rtl/abe_tile_walker.sv
rtl/abe_classifier.sv
rtl/abe_collect.sv
rtl/abe_rasterizer.sv
rtl/abe_sector_control.sv
rtl/abe_sum_output.sv
rtl/abe_sector.sv
