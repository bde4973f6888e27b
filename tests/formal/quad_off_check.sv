// Unfetched texels from the quad former to the cache

module quad_off_check (
  input  logic              clk_remap,
  input  logic              clk_address,
  input  logic [15:0]       s_grid,
  input  logic [15:0]       t_grid,
  input  logic [3:0]        log2_size,
  input  logic [2:0]        face,
  input  logic [35:0]       base
);

  logic [13:0]      column_low;
  logic [13:0]      column_high;
  logic [13:0]      row_low;
  logic [13:0]      row_high;
  logic             off_left;
  logic             off_right;
  logic             off_bottom;
  logic             off_top;
  logic [3:0]       fetch;
  logic [3:0][2:0]  texel_face;
  logic [3:0][13:0] texel_x;
  logic [3:0][13:0] texel_y;
  logic [3:0]       fe_fetch;
  logic [3:0][1:0]  fe_bank;
  logic [3:0][35:0] fe_block;
  logic [3:0][1:0]  fe_word;

  cg_quad_former_checked u_quad_former (
    .s_grid (s_grid), .t_grid (t_grid), .log2_size (log2_size),
    .column_low (column_low), .column_high (column_high),
    .row_low (row_low), .row_high (row_high),
    .off_left (off_left), .off_right (off_right), .off_bottom (off_bottom), .off_top (off_top)
  );

  cg_seam_remap u_seam_remap (
    .stage_clk (clk_remap), .face (face), .log2_size (log2_size),
    .column_low (column_low), .column_high (column_high),
    .row_low (row_low), .row_high (row_high),
    .off_left (off_left), .off_right (off_right), .off_bottom (off_bottom), .off_top (off_top),
    .fetch (fetch), .texel_face (texel_face), .texel_x (texel_x), .texel_y (texel_y)
  );

  cg_block_address u_block_address (
    .stage_clk ({clk_address, clk_remap}), .base (base), .log2_size (log2_size),
    .fetch (fetch), .texel_face (texel_face), .texel_x (texel_x), .texel_y (texel_y),
    .fe_fetch (fe_fetch), .fe_bank (fe_bank), .fe_block (fe_block), .fe_word (fe_word)
  );

  // Take face sizes from 2 to 16384
  // The descriptor table clamps every written size to this range.
  always_comb begin
    assume (log2_size >= 4'd1 && log2_size <= 4'd14);
  end

  // Note which registers have been loaded
  // The stage gates are open in reset, so both have loaded before the reset ends.
  logic remap_loaded = 1'b0;
  logic address_loaded = 1'b0;

  always_ff @(posedge clk_remap) begin
    remap_loaded <= 1'b1;
  end

  always_ff @(posedge clk_address) begin
    address_loaded <= remap_loaded;
  end

  // Check that at most one texel is left unfetched
  always_comb begin
    assert ($countones(~fetch) <= 1 || !remap_loaded);
    assert ($countones(~fe_fetch) <= 1 || !address_loaded);
  end

endmodule
