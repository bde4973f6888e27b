// Banks of texels that share a block

module same_bank_check (
  input  logic              clk,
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

  cg_quad_former u_quad_former (
    .s_grid (s_grid), .t_grid (t_grid), .log2_size (log2_size),
    .column_low (column_low), .column_high (column_high),
    .row_low (row_low), .row_high (row_high),
    .off_left (off_left), .off_right (off_right), .off_bottom (off_bottom), .off_top (off_top)
  );

  cg_seam_remap u_seam_remap (
    .stage_clk (clk), .face (face), .log2_size (log2_size),
    .column_low (column_low), .column_high (column_high),
    .row_low (row_low), .row_high (row_high),
    .off_left (off_left), .off_right (off_right), .off_bottom (off_bottom), .off_top (off_top),
    .fetch (fetch), .texel_face (texel_face), .texel_x (texel_x), .texel_y (texel_y)
  );

  cg_block_address_checked u_block_address (
    .stage_clk ({clk, clk}), .base (base), .log2_size (log2_size),
    .fetch (fetch), .texel_face (texel_face), .texel_x (texel_x), .texel_y (texel_y),
    .fe_fetch (fe_fetch), .fe_bank (fe_bank), .fe_block (fe_block), .fe_word (fe_word)
  );

  // Take face sizes from 2 to 16384, and grid positions G below 2^(L+1)
  // The descriptor table clamps every written size to this range, and the projection gives G
  // in this range.
  always_comb begin
    assume (log2_size >= 4'd1 && log2_size <= 4'd14);
    assume (17'(s_grid) < (17'd2 << log2_size));
    assume (17'(t_grid) < (17'd2 << log2_size));
  end

  // Note which registers have been loaded
  // Both stages take one clock. Whatever the gating of their clocks, the address stage computes
  // its record from what the remap stage loaded at one edge, so this covers every record.
  logic remap_loaded = 1'b0;
  logic address_loaded = 1'b0;

  always_ff @(posedge clk) begin
    remap_loaded <= 1'b1;
    address_loaded <= remap_loaded;
  end

  // Check that fetched texels in one block are in one bank
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        assert (!address_loaded || !fe_fetch[j] || !fe_fetch[k] || fe_block[j] != fe_block[k]
                || fe_bank[j] == fe_bank[k]);
      end
    end
  end

endmodule
