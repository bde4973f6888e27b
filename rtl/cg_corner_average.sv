// Corner texel average

module cg_corner_average (
  input  logic             clk_first,
  input  logic             clk_second,
  input  logic             clk_third,
  input  logic [2:0][31:0] operand,
  input  logic [1:0]       format,
  output logic [31:0]      average_unorm,
  output logic [31:0]      average_float
);

  // split UNORM channels
  logic                 wide;
  logic [2:0][3:0][9:0] channel;

  assign wide = format == 2'd1;

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      if (wide) begin
        channel[t][0] = operand[t][9:0];
        channel[t][1] = operand[t][19:10];
        channel[t][2] = operand[t][29:20];
        channel[t][3] = {8'd0, operand[t][31:30]};
      end else begin
        channel[t][0] = {2'd0, operand[t][7:0]};
        channel[t][1] = {2'd0, operand[t][15:8]};
        channel[t][2] = {2'd0, operand[t][23:16]};
        channel[t][3] = {2'd0, operand[t][31:24]};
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

  logic        first_special;
  logic        first_inf;
  logic        first_nan;
  logic        partial_special;
  logic [31:0] partial_special_word;
  logic        partial_sign;
  logic [9:0]  partial_exponent_base;
  logic [4:0]  partial_exponent_drop;
  logic [9:0]  partial_exponent;
  logic [22:0] partial_fraction;
  logic        partial_round_up;

  assign first_inf = operand[0][30:23] == 8'hFF && operand[0][22:0] == 23'd0;
  assign first_nan = operand[0][30:23] == 8'hFF && operand[0][22:0] != 23'd0;
  assign first_special = operand[0][30:23] == 8'h00 || operand[0][30:23] == 8'hFF;

  cg_fp32_add u_add_first (
    .a_special        (first_special),
    .a_special_sign   (operand[0][31]),
    .a_special_inf    (first_inf),
    .a_special_nan    (first_nan),
    .a_sign           (operand[0][31]),
    .a_exponent       ({2'b00, operand[0][30:23]}),
    .a_fraction       (operand[0][22:0]),
    .a_round_up       (1'b0),
    .b                (operand[1]),
    .b_exponent_above (operand[1][30:23] + 8'd1),
    .b_exponent_below (operand[1][30:23] - 8'd1),
    .special          (partial_special),
    .special_word     (partial_special_word),
    .sign             (partial_sign),
    .exponent_base    (partial_exponent_base),
    .exponent_drop    (partial_exponent_drop),
    .fraction         (partial_fraction),
    .round_up         (partial_round_up)
  );

  assign partial_exponent = partial_exponent_base - {5'd0, partial_exponent_drop};

  // keep the first sum unrounded
  // Its rounding runs in cycle 18 beside the exponent compare of the second addition. A
  // special word is a signed zero, an infinity or the canonical NaN, so three bits hold it.
  logic partial_special_inf;
  logic partial_special_nan;

  assign partial_special_inf = partial_special_word[30:23] == 8'hFF && partial_special_word[22:0] == 23'd0;
  assign partial_special_nan = partial_special_word[30:23] == 8'hFF && partial_special_word[22:0] != 23'd0;

  logic [3:0][11:0] channel_sum_q;
  logic             wide_q;
  logic             partial_special_q;
  logic             partial_special_sign_q;
  logic             partial_special_inf_q;
  logic             partial_special_nan_q;
  logic             partial_sign_q;
  logic [9:0]       partial_exponent_q;
  logic [22:0]      partial_fraction_q;
  logic             partial_round_up_q;
  logic [31:0]      third_q;
  logic [7:0]       third_exponent_above_q;
  logic [7:0]       third_exponent_below_q;

  always_ff @(posedge clk_first) begin
    channel_sum_q <= channel_sum;
    wide_q <= wide;
    partial_special_q <= partial_special;
    partial_special_sign_q <= partial_special_word[31];
    partial_special_inf_q <= partial_special_inf;
    partial_special_nan_q <= partial_special_nan;
    partial_sign_q <= partial_sign;
    partial_exponent_q <= partial_exponent;
    partial_fraction_q <= partial_fraction;
    partial_round_up_q <= partial_round_up;
    third_q <= operand[2];
    third_exponent_above_q <= operand[2][30:23] + 8'd1;
    third_exponent_below_q <= operand[2][30:23] - 8'd1;
  end

  // divide channel sums by three
  // A sum less its remainder is an exact multiple of three, and every quotient is below 1024,
  // so the quotient is that difference times 683 (the inverse of 3 modulo 1024) in ten bits,
  // and the remainder adds a constant. No product bit above the tenth is needed. The
  // remainder comes from the sum of the base-4 digits, because 4 leaves 1 when divided by 3.
  logic [3:0][4:0] digit_sum;
  logic [3:0][1:0] remainder;
  logic [3:0][9:0] correction;
  logic [3:0][9:0] quotient;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      digit_sum[c] = 5'(channel_sum_q[c][1:0]) + 5'(channel_sum_q[c][3:2]) + 5'(channel_sum_q[c][5:4])
                   + 5'(channel_sum_q[c][7:6]) + 5'(channel_sum_q[c][9:8]) + 5'(channel_sum_q[c][11:10]);
      remainder[c] = 2'(digit_sum[c] % 5'd3);
      case (remainder[c])
        2'd1: correction[c] = 10'd341;
        2'd2: correction[c] = 10'd682;
        default: correction[c] = 10'd0;
      endcase
      quotient[c] = channel_sum_q[c][9:0] * 10'd683 + correction[c];
    end
  end

  always_ff @(posedge clk_second) begin
    average_unorm <= wide_q ? {quotient[3][1:0], quotient[2], quotient[1], quotient[0]}
                            : {quotient[3][7:0], quotient[2][7:0], quotient[1][7:0], quotient[0][7:0]};
  end

  // add the third float, leaving the rounding to the multiplier
  logic        total_special;
  logic [31:0] total_special_word;
  logic        total_sign;
  logic [9:0]  total_exponent_base;
  logic [4:0]  total_exponent_drop;
  logic [22:0] total_fraction;
  logic        total_round_up;

  cg_fp32_add u_add_second (
    .a_special        (partial_special_q),
    .a_special_sign   (partial_special_sign_q),
    .a_special_inf    (partial_special_inf_q),
    .a_special_nan    (partial_special_nan_q),
    .a_sign           (partial_sign_q),
    .a_exponent       (partial_exponent_q),
    .a_fraction       (partial_fraction_q),
    .a_round_up       (partial_round_up_q),
    .b                (third_q),
    .b_exponent_above (third_exponent_above_q),
    .b_exponent_below (third_exponent_below_q),
    .special          (total_special),
    .special_word     (total_special_word),
    .sign             (total_sign),
    .exponent_base    (total_exponent_base),
    .exponent_drop    (total_exponent_drop),
    .fraction         (total_fraction),
    .round_up         (total_round_up)
  );

  // leave the exponent as base and drop
  logic        total_special_q;
  logic [31:0] total_special_word_q;
  logic        total_sign_q;
  logic [9:0]  total_exponent_base_q;
  logic [4:0]  total_exponent_drop_q;
  logic [22:0] total_fraction_q;
  logic        total_round_up_q;

  always_ff @(posedge clk_second) begin
    total_special_q <= total_special;
    total_special_word_q <= total_special_word;
    total_sign_q <= total_sign;
    total_exponent_base_q <= total_exponent_base;
    total_exponent_drop_q <= total_exponent_drop;
    total_fraction_q <= total_fraction;
    total_round_up_q <= total_round_up;
  end

  // multiply the second sum by one third
  // The sum is rounded inside the multiplier, and the product is rounded in the next cycle.
  logic [9:0]  total_exponent;
  logic        product_special;
  logic [31:0] product_special_word;
  logic        product_sign;
  logic [9:0]  product_exponent;
  logic [22:0] product_fraction;
  logic        product_round_up;

  assign total_exponent = total_exponent_base_q - {5'd0, total_exponent_drop_q};

  cg_fp32_mul_third u_mul_third (
    .operand_special      (total_special_q),
    .operand_special_word (total_special_word_q),
    .operand_sign         (total_sign_q),
    .operand_exponent     (total_exponent),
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
