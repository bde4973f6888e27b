// Block, bank and word address

module cg_block_address (
  input  logic [1:0]            stage_clk,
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

  logic [13:0]      half_next;
  logic [3:0][13:0] half_q;
  logic [35:0]      base_q;
  logic [3:0][28:0] offset;
  logic [3:0][35:0] block_next;
  logic [3:0][1:0]  bank_next;
  logic [3:0][1:0]  word_next;

  // Decode blocks per row, 2^(L-1), as a one-hot of L-1
  always_comb begin
    for (int h = 0; h < 14; h++) begin
      half_next[h] = (log2_size == 4'(h + 1));
    end
  end

  // Stage 10: one copy of the decode per texel, to keep each select's load small
  always_ff @(posedge stage_clk[0]) begin
    half_q <= {4{half_next}};
    base_q <= base;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [12:0] bx;
      logic [12:0] by;
      logic        swizzle_x;
      logic        swizzle_y;

      bx = texel_x[k][13:1];
      by = texel_y[k][13:1];

      // Place face, block row and block column by the face size
      offset[k] = 29'(bx);
      for (int h = 0; h < 14; h++) begin
        offset[k] = offset[k] | ({29{half_q[k][h]}} & ((29'(texel_face[k]) << (2 * h)) | (29'(by) << h)));
      end

      // Swizzle the bank by face axis: X (0,0), Y (1,0), Z (0,1)
      swizzle_x = (texel_face[k][2:1] == 2'd1);
      swizzle_y = (texel_face[k][2:1] == 2'd2);

      if (fetch[k]) begin
        block_next[k] = base_q + 36'(offset[k]);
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
  always_ff @(posedge stage_clk[1]) begin
    fe_fetch <= fetch;
    fe_bank  <= bank_next;
    fe_block <= block_next;
    fe_word  <= word_next;
  end

endmodule
