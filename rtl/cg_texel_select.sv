// Texel-select crossbar

module cg_texel_select (
  input  logic [3:0][127:0] bank_data,
  input  logic [3:0][1:0]   texel_bank,
  input  logic [3:0][1:0]   texel_word,
  output logic [3:0][31:0]  selected_word
);

  logic [3:0][127:0] texel_block;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      texel_block[k] = bank_data[texel_bank[k]];
      selected_word[k] = texel_block[k][32 * texel_word[k] +: 32];
    end
  end

endmodule
