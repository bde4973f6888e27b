// Block, bank and word address

module cg_block_address (
  input  logic                  stage_clk,
  input  logic [35:0]           base,
  input  logic [3:0]            log2_size,
  input  logic [3:0]            fetch,
  input  logic [3:0][2:0]       texel_face,
  input  logic [3:0][13:0]      texel_x,
  input  logic [3:0][13:0]      texel_y,
  output logic [3:0]            fe_fetch,
  output logic [3:0][1:0]       fe_bank,
  output logic [3:0][35:0]      fe_block,
  output logic [3:0][1:0]       fe_word
);

  logic [3:0]       half;
  logic [3:0][28:0] offset;
  logic [3:0][35:0] block_next;
  logic [3:0][1:0]  bank_next;
  logic [3:0][1:0]  word_next;

  // Blocks per row are 2^(L-1)
  assign half = log2_size - 4'd1;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [12:0] bx;
      logic [12:0] by;
      logic        swizzle_x;
      logic        swizzle_y;

      bx = texel_x[k][13:1];
      by = texel_y[k][13:1];

      // Place face, block row and block column by the face size
      offset[k] = (29'(texel_face[k]) << {half, 1'b0}) | (29'(by) << half) | 29'(bx);

      // Swizzle the bank by face axis: X (0,0), Y (1,0), Z (0,1)
      swizzle_x = (texel_face[k][2:1] == 2'd1);
      swizzle_y = (texel_face[k][2:1] == 2'd2);

      if (fetch[k]) begin
        block_next[k] = base + 36'(offset[k]);
        bank_next[k]  = {by[0] ^ swizzle_y, bx[0] ^ swizzle_x};
        word_next[k]  = {texel_y[k][0], texel_x[k][0]};
      end else begin
        block_next[k] = 36'd0;
        bank_next[k]  = 2'd0;
        word_next[k]  = 2'd0;
      end
    end
  end

  // Stage 11 register
  always_ff @(posedge stage_clk) begin
    fe_fetch <= fetch;
    fe_bank  <= bank_next;
    fe_block <= block_next;
    fe_word  <= word_next;
  end

endmodule
