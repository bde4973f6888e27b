// Output datapath against its average gate mutant

module average_gate_miter (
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

  // Start both copies in the same state
  // opt_merge gives every register that both copies load alike one shared start value. The
  // first average stage is clocked differently, so its start values are tied here.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (u_original.u_corner_average.channel_sum_q == u_mutated.u_corner_average.channel_sum_q);
      assume (u_original.u_corner_average.wide_q == u_mutated.u_corner_average.wide_q);
      assume (u_original.u_corner_average.partial_special_q == u_mutated.u_corner_average.partial_special_q);
      assume (u_original.u_corner_average.partial_special_sign_q == u_mutated.u_corner_average.partial_special_sign_q);
      assume (u_original.u_corner_average.partial_special_inf_q == u_mutated.u_corner_average.partial_special_inf_q);
      assume (u_original.u_corner_average.partial_special_nan_q == u_mutated.u_corner_average.partial_special_nan_q);
      assume (u_original.u_corner_average.partial_sign_q == u_mutated.u_corner_average.partial_sign_q);
      assume (u_original.u_corner_average.partial_exponent_q == u_mutated.u_corner_average.partial_exponent_q);
      assume (u_original.u_corner_average.partial_fraction_q == u_mutated.u_corner_average.partial_fraction_q);
      assume (u_original.u_corner_average.partial_round_up_q == u_mutated.u_corner_average.partial_round_up_q);
      assume (u_original.u_corner_average.third_q == u_mutated.u_corner_average.third_q);
      assume (u_original.u_corner_average.third_exponent_above_q == u_mutated.u_corner_average.third_exponent_above_q);
      assume (u_original.u_corner_average.third_exponent_below_q == u_mutated.u_corner_average.third_exponent_below_q);
    end
  end

  // Compare the first average stage wherever the second stage loads it outside reset
  always_comb begin
    if (u_original.first_valid && u_original.first_corner) begin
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
  end

endmodule
