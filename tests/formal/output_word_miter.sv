// Output datapath with a free word for the synthesized texel

module output_word_miter (
  input  logic             clk,
  input  logic             rst,
  input  logic             tx_valid,
  input  logic [3:0][31:0] tx_texel,
  input  logic [31:0]      free_word,
  input  logic [2:0][31:0] tx_operand,
  input  logic             tx_corner,
  input  logic [1:0]       tx_synth,
  input  logic [1:0]       tx_format,
  input  logic [1:0]       tx_select,
  input  logic             tx_compare_enable,
  input  logic [2:0]       tx_compare_func,
  input  logic [31:0]      tx_depth_ref,
  input  logic [9:0]       tx_tag
);

  logic [3:0][31:0] other_texel;
  logic             valid_original;
  logic [127:0]     data_original;
  logic [9:0]       tag_original;
  logic             valid_other;
  logic [127:0]     data_other;
  logic [9:0]       tag_other;

  // Replace the word of the synthesized texel
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      other_texel[k] = (tx_corner && tx_synth == 2'(k)) ? free_word : tx_texel[k];
    end
  end

  // Tie scan_en low, as in functional mode
  cg_output_path u_original (
    .clk (clk), .rst (rst), .scan_en (1'b0), .tx_valid (tx_valid), .tx_texel (tx_texel),
    .tx_operand (tx_operand), .tx_corner (tx_corner), .tx_synth (tx_synth),
    .tx_format (tx_format), .tx_select (tx_select), .tx_compare_enable (tx_compare_enable),
    .tx_compare_func (tx_compare_func), .tx_depth_ref (tx_depth_ref), .tx_tag (tx_tag),
    .out_valid (valid_original), .out_data (data_original), .out_tag (tag_original)
  );

  cg_output_path_copy u_other (
    .clk (clk), .rst (rst), .scan_en (1'b0), .tx_valid (tx_valid), .tx_texel (other_texel),
    .tx_operand (tx_operand), .tx_corner (tx_corner), .tx_synth (tx_synth),
    .tx_format (tx_format), .tx_select (tx_select), .tx_compare_enable (tx_compare_enable),
    .tx_compare_func (tx_compare_func), .tx_depth_ref (tx_depth_ref), .tx_tag (tx_tag),
    .out_valid (valid_other), .out_data (data_other), .out_tag (tag_other)
  );

  // Start both copies in the same state
  // opt_merge shares every register that both copies load alike. The texel registers and the
  // output stages see different words, so their start values are tied here.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (u_original.first_texel == u_other.first_texel);
      assume (u_original.second_texel == u_other.second_texel);
      assume (data_original == data_other);
    end
  end

  // Compare every output
  always_comb begin
    assert (valid_original == valid_other);
    assert (tag_original == tag_other);
    assert (data_original == data_other);
  end

  // Hold every other texel word and every converted value equal
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (!(u_original.first_corner && u_original.first_synth == 2'(k))) begin
        assert (u_original.first_texel[k] == u_other.first_texel[k]);
      end
      if (!u_original.second_synthesized[k]) begin
        assert (u_original.second_texel[k] == u_other.second_texel[k]);
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane
    always_comb begin
      if (!started) begin
        assume (u_original.g_texel[k].u_output_stage.value_q
                == u_other.g_texel[k].u_output_stage.value_q);
        assume (u_original.g_texel[k].u_output_stage.round_up_q
                == u_other.g_texel[k].u_output_stage.round_up_q);
      end
      assert (u_original.g_texel[k].u_output_stage.value_q
              == u_other.g_texel[k].u_output_stage.value_q);
      assert (u_original.g_texel[k].u_output_stage.round_up_q
              == u_other.g_texel[k].u_output_stage.round_up_q);
    end
  end

endmodule
