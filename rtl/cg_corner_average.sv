// Corner texel average

module cg_corner_average (
  input  logic             clk_first,
  input  logic             clk_second,
  input  logic             clk_third,
  input  logic [3:0][31:0] texel,
  input  logic [1:0]       synth,
  input  logic [1:0]       format,
  output logic [31:0]      average_unorm,
  output logic [31:0]      average_float
);

  // pick the fetched texels in gather order
  logic [2:0][31:0] source;

  assign source[0] = synth == 2'd0 ? texel[1] : texel[0];
  assign source[1] = synth <= 2'd1 ? texel[2] : texel[1];
  assign source[2] = synth == 2'd3 ? texel[2] : texel[3];

  // split UNORM channels
  logic                 wide;
  logic [2:0][3:0][9:0] channel;

  assign wide = format == 2'd1;

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      if (wide) begin
        channel[t][0] = source[t][9:0];
        channel[t][1] = source[t][19:10];
        channel[t][2] = source[t][29:20];
        channel[t][3] = {8'd0, source[t][31:30]};
      end else begin
        channel[t][0] = {2'd0, source[t][7:0]};
        channel[t][1] = {2'd0, source[t][15:8]};
        channel[t][2] = {2'd0, source[t][23:16]};
        channel[t][3] = {2'd0, source[t][31:24]};
      end
    end
  end

  // sum channels and add the first two floats
  logic [3:0][11:0] channel_sum;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      channel_sum[c] = 12'(channel[0][c]) + 12'(channel[1][c]) + 12'(channel[2][c]) + 12'd1;
    end
  end

  logic        partial_special;
  logic [31:0] partial_special_word;
  logic        partial_sign;
  logic [9:0]  partial_exponent;
  logic [22:0] partial_fraction;
  logic        partial_round_up;
  logic [31:0] partial;

  cg_fp32_add u_add_first (
    .a            (source[0]),
    .b            (source[1]),
    .special      (partial_special),
    .special_word (partial_special_word),
    .sign         (partial_sign),
    .exponent     (partial_exponent),
    .fraction     (partial_fraction),
    .round_up     (partial_round_up)
  );

  cg_fp32_round u_round_partial (
    .special      (partial_special),
    .special_word (partial_special_word),
    .sign         (partial_sign),
    .exponent     (partial_exponent),
    .fraction     (partial_fraction),
    .round_up     (partial_round_up),
    .word         (partial)
  );

  logic [3:0][11:0] channel_sum_q;
  logic             wide_q;
  logic [31:0]      partial_q;
  logic [31:0]      third_q;

  always_ff @(posedge clk_first) begin
    channel_sum_q <= channel_sum;
    wide_q <= wide;
    partial_q <= partial;
    third_q <= source[2];
  end

  // divide channel sums by three
  // floor(x / 3) equals (x * 2731) >> 13 for every x below 8192, and sums reach 3070.
  logic [3:0][23:0] scaled_sum;
  logic [3:0][9:0]  quotient;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      scaled_sum[c] = 24'(channel_sum_q[c]) * 24'd2731;
      quotient[c] = scaled_sum[c][22:13];
    end
  end

  assign average_unorm = wide_q ? {quotient[3][1:0], quotient[2], quotient[1], quotient[0]}
                                 : {quotient[3][7:0], quotient[2][7:0], quotient[1][7:0], quotient[0][7:0]};

  // add the third float, leaving the rounding to the multiplier
  logic        total_special;
  logic [31:0] total_special_word;
  logic        total_sign;
  logic [9:0]  total_exponent;
  logic [22:0] total_fraction;
  logic        total_round_up;

  cg_fp32_add u_add_second (
    .a            (partial_q),
    .b            (third_q),
    .special      (total_special),
    .special_word (total_special_word),
    .sign         (total_sign),
    .exponent     (total_exponent),
    .fraction     (total_fraction),
    .round_up     (total_round_up)
  );

  logic        total_special_q;
  logic [31:0] total_special_word_q;
  logic        total_sign_q;
  logic [9:0]  total_exponent_q;
  logic [22:0] total_fraction_q;
  logic        total_round_up_q;

  always_ff @(posedge clk_second) begin
    total_special_q <= total_special;
    total_special_word_q <= total_special_word;
    total_sign_q <= total_sign;
    total_exponent_q <= total_exponent;
    total_fraction_q <= total_fraction;
    total_round_up_q <= total_round_up;
  end

  // multiply the second sum by one third
  // The sum is rounded inside the multiplier, and the product is rounded in the next cycle.
  logic        product_special;
  logic [31:0] product_special_word;
  logic        product_sign;
  logic [9:0]  product_exponent;
  logic [22:0] product_fraction;
  logic        product_round_up;

  cg_fp32_mul_third u_mul_third (
    .operand_special      (total_special_q),
    .operand_special_word (total_special_word_q),
    .operand_sign         (total_sign_q),
    .operand_exponent     (total_exponent_q),
    .operand_fraction     (total_fraction_q),
    .operand_round_up     (total_round_up_q),
    .special              (product_special),
    .special_word         (product_special_word),
    .sign                 (product_sign),
    .exponent             (product_exponent),
    .fraction             (product_fraction),
    .round_up             (product_round_up)
  );

  logic        product_special_q;
  logic [31:0] product_special_word_q;
  logic        product_sign_q;
  logic [9:0]  product_exponent_q;
  logic [22:0] product_fraction_q;
  logic        product_round_up_q;

  always_ff @(posedge clk_third) begin
    product_special_q <= product_special;
    product_special_word_q <= product_special_word;
    product_sign_q <= product_sign;
    product_exponent_q <= product_exponent;
    product_fraction_q <= product_fraction;
    product_round_up_q <= product_round_up;
  end

  // round the product early in cycle 20
  cg_fp32_round u_round_product (
    .special      (product_special_q),
    .special_word (product_special_word_q),
    .sign         (product_sign_q),
    .exponent     (product_exponent_q),
    .fraction     (product_fraction_q),
    .round_up     (product_round_up_q),
    .word         (average_float)
  );

endmodule
