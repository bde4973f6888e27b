// Texel output with a free word for the synthesized texel

module texel_word_miter (
  input  logic             clk,
  input  logic             rst,
  input  logic             hit_done,
  input  logic [3:0][31:0] hit_word,
  input  logic [52:0]      hit_context,
  input  logic             carry,
  input  logic [3:0][31:0] carry_word,
  input  logic [52:0]      carry_context,
  input  logic [31:0]      free_hit,
  input  logic [31:0]      free_carry
);

  logic [3:0][31:0] other_hit;
  logic [3:0][31:0] other_carry;

  logic             valid_original;
  logic [3:0][31:0] texel_original;
  logic [2:0][31:0] operand_original;
  logic [52:0]      context_original;
  logic             valid_other;
  logic [3:0][31:0] texel_other;
  logic [2:0][31:0] operand_other;
  logic [52:0]      context_other;

  // Replace the word of the synthesized texel
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      other_hit[k] = (hit_context[52] && hit_context[51:50] == 2'(k)) ? free_hit : hit_word[k];
      other_carry[k] = (carry_context[52] && carry_context[51:50] == 2'(k)) ? free_carry
                                                                             : carry_word[k];
    end
  end

  // Tie scan_en low, as in functional mode
  cg_texel_output u_original (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .hit_done (hit_done), .hit_word (hit_word), .hit_context (hit_context),
    .carry (carry), .carry_word (carry_word), .carry_context (carry_context),
    .tx_valid (valid_original), .tx_texel (texel_original), .tx_operand (operand_original),
    .tx_corner (context_original[52]), .tx_synth (context_original[51:50]),
    .tx_format (context_original[49:48]), .tx_select (context_original[47:46]),
    .tx_compare_enable (context_original[45]), .tx_compare_func (context_original[44:42]),
    .tx_depth_ref (context_original[41:10]), .tx_tag (context_original[9:0])
  );

  cg_texel_output_copy u_other (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .hit_done (hit_done), .hit_word (other_hit), .hit_context (hit_context),
    .carry (carry), .carry_word (other_carry), .carry_context (carry_context),
    .tx_valid (valid_other), .tx_texel (texel_other), .tx_operand (operand_other),
    .tx_corner (context_other[52]), .tx_synth (context_other[51:50]),
    .tx_format (context_other[49:48]), .tx_select (context_other[47:46]),
    .tx_compare_enable (context_other[45]), .tx_compare_func (context_other[44:42]),
    .tx_depth_ref (context_other[41:10]), .tx_tag (context_other[9:0])
  );

  // Start both copies in the same state
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (valid_original == valid_other);
      assume (texel_original == texel_other);
      assume (operand_original == operand_other);
      assume (context_original == context_other);
    end
  end

  // Compare the record except the word of its synthesized texel
  always_comb begin
    assert (valid_original == valid_other);
    assert (context_original == context_other);
    assert (operand_original == operand_other);
    for (int k = 0; k < 4; k++) begin
      if (!(context_original[52] && context_original[51:50] == 2'(k))) begin
        assert (texel_original[k] == texel_other[k]);
      end
    end
  end

endmodule
