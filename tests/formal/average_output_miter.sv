// Output datapath results against the average gate mutant

module average_output_miter (
  input  logic             clk,
  input  logic             rst,
  input  logic             tx_valid,
  input  logic [3:0][31:0] tx_texel,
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

  logic         valid_original;
  logic [127:0] data_original;
  logic [9:0]   tag_original;
  logic         valid_mutated;
  logic [127:0] data_mutated;
  logic [9:0]   tag_mutated;

  // Tie scan_en low, as in functional mode
  cg_output_path u_original (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .tx_valid          (tx_valid),
    .tx_texel          (tx_texel),
    .tx_operand        (tx_operand),
    .tx_corner         (tx_corner),
    .tx_synth          (tx_synth),
    .tx_format         (tx_format),
    .tx_select         (tx_select),
    .tx_compare_enable (tx_compare_enable),
    .tx_compare_func   (tx_compare_func),
    .tx_depth_ref      (tx_depth_ref),
    .tx_tag            (tx_tag),
    .out_valid         (valid_original),
    .out_data          (data_original),
    .out_tag           (tag_original)
  );

  cg_output_path_mutated u_mutated (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .tx_valid          (tx_valid),
    .tx_texel          (tx_texel),
    .tx_operand        (tx_operand),
    .tx_corner         (tx_corner),
    .tx_synth          (tx_synth),
    .tx_format         (tx_format),
    .tx_select         (tx_select),
    .tx_compare_enable (tx_compare_enable),
    .tx_compare_func   (tx_compare_func),
    .tx_depth_ref      (tx_depth_ref),
    .tx_tag            (tx_tag),
    .out_valid         (valid_mutated),
    .out_data          (data_mutated),
    .out_tag           (tag_mutated)
  );

  // Start in the power-on reset
  // The interface specification (Resets, Minimum lengths) holds both resets low for 20 ns at
  // power-on, far more than the two edges assumed here. The second edge loads every stage
  // through its open gate. opt_merge gives every register that both copies load alike one shared
  // start value.
  logic [1:0] edges = 2'd0;
  logic       started;

  always_ff @(posedge clk) begin
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  assign started = edges == 2'd2;

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // Tie the cut logic of the mutated copy to the original
  // average_output.sby cuts the arithmetic between the registers of the mutated copy. Each cut
  // output may take any value, except that equal inputs give equal outputs, which every
  // combinational block does. Two copies of an adder then need not be compared bit by bit.
  always_comb begin
    if (u_original.u_corner_average.channel_sum_q == u_mutated.u_corner_average.channel_sum_q) begin
      assume (u_original.u_corner_average.quotient == u_mutated.u_corner_average.quotient);
    end
    if (u_original.u_corner_average.partial_special_q == u_mutated.u_corner_average.partial_special_q &&
        u_original.u_corner_average.partial_special_sign_q == u_mutated.u_corner_average.partial_special_sign_q &&
        u_original.u_corner_average.partial_special_inf_q == u_mutated.u_corner_average.partial_special_inf_q &&
        u_original.u_corner_average.partial_special_nan_q == u_mutated.u_corner_average.partial_special_nan_q &&
        u_original.u_corner_average.partial_sign_q == u_mutated.u_corner_average.partial_sign_q &&
        u_original.u_corner_average.partial_exponent_q == u_mutated.u_corner_average.partial_exponent_q &&
        u_original.u_corner_average.partial_fraction_q == u_mutated.u_corner_average.partial_fraction_q &&
        u_original.u_corner_average.partial_round_up_q == u_mutated.u_corner_average.partial_round_up_q &&
        u_original.u_corner_average.third_q == u_mutated.u_corner_average.third_q &&
        u_original.u_corner_average.third_exponent_above_q == u_mutated.u_corner_average.third_exponent_above_q &&
        u_original.u_corner_average.third_exponent_below_q == u_mutated.u_corner_average.third_exponent_below_q) begin
      assume (u_original.u_corner_average.total_special == u_mutated.u_corner_average.total_special);
      assume (u_original.u_corner_average.total_special_word == u_mutated.u_corner_average.total_special_word);
      assume (u_original.u_corner_average.total_sign == u_mutated.u_corner_average.total_sign);
      assume (u_original.u_corner_average.total_exponent_base == u_mutated.u_corner_average.total_exponent_base);
      assume (u_original.u_corner_average.total_exponent_drop == u_mutated.u_corner_average.total_exponent_drop);
      assume (u_original.u_corner_average.total_fraction == u_mutated.u_corner_average.total_fraction);
      assume (u_original.u_corner_average.total_round_up == u_mutated.u_corner_average.total_round_up);
    end
    if (u_original.u_corner_average.total_special_q == u_mutated.u_corner_average.total_special_q &&
        u_original.u_corner_average.total_special_word_q == u_mutated.u_corner_average.total_special_word_q &&
        u_original.u_corner_average.total_sign_q == u_mutated.u_corner_average.total_sign_q &&
        u_original.u_corner_average.total_exponent_base_q == u_mutated.u_corner_average.total_exponent_base_q &&
        u_original.u_corner_average.total_exponent_drop_q == u_mutated.u_corner_average.total_exponent_drop_q &&
        u_original.u_corner_average.total_fraction_q == u_mutated.u_corner_average.total_fraction_q &&
        u_original.u_corner_average.total_round_up_q == u_mutated.u_corner_average.total_round_up_q) begin
      assume (u_original.u_corner_average.product_special == u_mutated.u_corner_average.product_special);
      assume (u_original.u_corner_average.product_special_word == u_mutated.u_corner_average.product_special_word);
      assume (u_original.u_corner_average.product_sign == u_mutated.u_corner_average.product_sign);
      assume (u_original.u_corner_average.product_exponent == u_mutated.u_corner_average.product_exponent);
      assume (u_original.u_corner_average.product_fraction == u_mutated.u_corner_average.product_fraction);
      assume (u_original.u_corner_average.product_round_up == u_mutated.u_corner_average.product_round_up);
    end
    if (u_original.u_corner_average.product_special_q == u_mutated.u_corner_average.product_special_q &&
        u_original.u_corner_average.product_special_word_q == u_mutated.u_corner_average.product_special_word_q &&
        u_original.u_corner_average.product_sign_q == u_mutated.u_corner_average.product_sign_q &&
        u_original.u_corner_average.product_exponent_q == u_mutated.u_corner_average.product_exponent_q &&
        u_original.u_corner_average.product_fraction_q == u_mutated.u_corner_average.product_fraction_q &&
        u_original.u_corner_average.product_round_up_q == u_mutated.u_corner_average.product_round_up_q) begin
      assume (u_original.u_corner_average.average_float == u_mutated.u_corner_average.average_float);
    end
  end

  // Hold each average stage equal while a corner record needs it
  // These strengthen the induction. A stage that loads in reset can differ until the next
  // corner record reloads it, and no valid record reads it in between.
  always_comb begin
    if (started && u_original.first_valid && u_original.first_corner) begin
      assert (u_original.u_corner_average.channel_sum_q == u_mutated.u_corner_average.channel_sum_q);
      assert (u_original.u_corner_average.wide_q == u_mutated.u_corner_average.wide_q);
      assert (u_original.u_corner_average.partial_special_q == u_mutated.u_corner_average.partial_special_q);
      assert (u_original.u_corner_average.partial_special_sign_q == u_mutated.u_corner_average.partial_special_sign_q);
      assert (u_original.u_corner_average.partial_special_inf_q == u_mutated.u_corner_average.partial_special_inf_q);
      assert (u_original.u_corner_average.partial_special_nan_q == u_mutated.u_corner_average.partial_special_nan_q);
      assert (u_original.u_corner_average.partial_sign_q == u_mutated.u_corner_average.partial_sign_q);
      assert (u_original.u_corner_average.partial_exponent_q == u_mutated.u_corner_average.partial_exponent_q);
      assert (u_original.u_corner_average.partial_fraction_q == u_mutated.u_corner_average.partial_fraction_q);
      assert (u_original.u_corner_average.partial_round_up_q == u_mutated.u_corner_average.partial_round_up_q);
      assert (u_original.u_corner_average.third_q == u_mutated.u_corner_average.third_q);
      assert (u_original.u_corner_average.third_exponent_above_q == u_mutated.u_corner_average.third_exponent_above_q);
      assert (u_original.u_corner_average.third_exponent_below_q == u_mutated.u_corner_average.third_exponent_below_q);
    end
    if (started && u_original.second_synthesized != 4'd0) begin
      assert (u_original.second_corner);
    end
    if (started && u_original.second_valid && u_original.second_corner) begin
      assert (u_original.u_corner_average.average_unorm == u_mutated.u_corner_average.average_unorm);
      assert (u_original.u_corner_average.total_special_q == u_mutated.u_corner_average.total_special_q);
      assert (u_original.u_corner_average.total_special_word_q == u_mutated.u_corner_average.total_special_word_q);
      assert (u_original.u_corner_average.total_sign_q == u_mutated.u_corner_average.total_sign_q);
      assert (u_original.u_corner_average.total_exponent_base_q == u_mutated.u_corner_average.total_exponent_base_q);
      assert (u_original.u_corner_average.total_exponent_drop_q == u_mutated.u_corner_average.total_exponent_drop_q);
      assert (u_original.u_corner_average.total_fraction_q == u_mutated.u_corner_average.total_fraction_q);
      assert (u_original.u_corner_average.total_round_up_q == u_mutated.u_corner_average.total_round_up_q);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_texel
    always_comb begin
      if (u_original.g_texel[k].u_output_stage.code == u_mutated.g_texel[k].u_output_stage.code &&
          u_original.g_texel[k].u_output_stage.wide == u_mutated.g_texel[k].u_output_stage.wide &&
          u_original.g_texel[k].u_output_stage.channel == u_mutated.g_texel[k].u_output_stage.channel) begin
        assume (u_original.g_texel[k].u_output_stage.unorm_value == u_mutated.g_texel[k].u_output_stage.unorm_value);
        assume (u_original.g_texel[k].u_output_stage.unorm_round_up == u_mutated.g_texel[k].u_output_stage.unorm_round_up);
      end
      if (u_original.g_texel[k].u_output_stage.sample == u_mutated.g_texel[k].u_output_stage.sample &&
          u_original.g_texel[k].u_output_stage.depth_ref == u_mutated.g_texel[k].u_output_stage.depth_ref &&
          u_original.g_texel[k].u_output_stage.compare_func == u_mutated.g_texel[k].u_output_stage.compare_func) begin
        assume (u_original.g_texel[k].u_output_stage.pass == u_mutated.g_texel[k].u_output_stage.pass);
      end
    end

    always_comb begin
      if (started && u_original.third_valid) begin
        assert (u_original.g_texel[k].u_output_stage.value_q == u_mutated.g_texel[k].u_output_stage.value_q);
        assert (u_original.g_texel[k].u_output_stage.round_up_q == u_mutated.g_texel[k].u_output_stage.round_up_q);
        assert (u_original.g_texel[k].u_output_stage.use_average_q == u_mutated.g_texel[k].u_output_stage.use_average_q);
        if (u_original.g_texel[k].u_output_stage.use_average_q) begin
          assert (u_original.u_corner_average.product_special_q == u_mutated.u_corner_average.product_special_q);
          assert (u_original.u_corner_average.product_special_word_q == u_mutated.u_corner_average.product_special_word_q);
          assert (u_original.u_corner_average.product_sign_q == u_mutated.u_corner_average.product_sign_q);
          assert (u_original.u_corner_average.product_exponent_q == u_mutated.u_corner_average.product_exponent_q);
          assert (u_original.u_corner_average.product_fraction_q == u_mutated.u_corner_average.product_fraction_q);
          assert (u_original.u_corner_average.product_round_up_q == u_mutated.u_corner_average.product_round_up_q);
        end
      end
    end
  end

  // Compare every result that leaves the datapath
  always_comb begin
    assert (valid_original == valid_mutated);
    assert (tag_original == tag_mutated);
    if (started && valid_original) begin
      assert (data_original == data_mutated);
    end
  end

endmodule
