// Reciprocal of the major axis

module cg_reciprocal (
  input  logic [3:0]  stage_clk,
  input  logic [22:0] fraction,
  input  logic [6:0]  seed_index,
  output logic [27:0] reciprocal
);

  logic [25:0] step_constant;
  logic [19:0] seed_square;
  logic [22:0] fraction_q3;
  logic [25:0] step_constant_q3;
  logic [19:0] seed_square_q3;
  logic [42:0] difference_4;
  logic [23:0] significand;
  logic [22:0] fraction_q4;
  logic [23:0] significand_q4;
  logic [25:0] significand_triple_q4;
  logic [26:0] significand_quintuple_q4;
  logic [26:0] significand_septuple_q4;
  logic [19:0] estimate_q4;
  logic [27:0] product_5;
  logic [19:0] estimate_q5;
  logic [21:0] estimate_triple_q5;
  logic [22:0] estimate_quintuple_q5;
  logic [22:0] estimate_septuple_q5;
  logic [14:0]     error;
  logic [3:0][7:1] error_digit_q5;
  logic [4:1]      error_top_q5;
  logic [49:0] sum_6;

  // Pick digit times x from its ready multiples
  function automatic logic [26:0] significand_multiple(input logic [2:0] digit);
    case (digit)
      3'd0:    significand_multiple = 27'd0;
      3'd1:    significand_multiple = 27'(significand_q4);
      3'd2:    significand_multiple = 27'({significand_q4, 1'b0});
      3'd3:    significand_multiple = 27'(significand_triple_q4);
      3'd4:    significand_multiple = 27'({significand_q4, 2'b00});
      3'd5:    significand_multiple = significand_quintuple_q4;
      3'd6:    significand_multiple = 27'({significand_triple_q4, 1'b0});
      default: significand_multiple = significand_septuple_q4;
    endcase
  endfunction

  // Pick digit times y1 from its ready multiples, by a one-hot digit
  function automatic logic [22:0] estimate_multiple(input logic [7:1] digit);
    estimate_multiple = ({23{digit[1]}} & 23'(estimate_q5))
                      | ({23{digit[2]}} & 23'({estimate_q5, 1'b0}))
                      | ({23{digit[3]}} & 23'(estimate_triple_q5))
                      | ({23{digit[4]}} & 23'({estimate_q5, 2'b00}))
                      | ({23{digit[5]}} & estimate_quintuple_q5)
                      | ({23{digit[6]}} & 23'({estimate_triple_q5, 1'b0}))
                      | ({23{digit[7]}} & estimate_septuple_q5);
  endfunction

  // The two tables read separate copies of the index, to halve the load on each index bit
  cg_reciprocal_seed u_seed (
    .step_index    (fraction[22:16]),
    .square_index  (seed_index),
    .step_constant (step_constant),
    .seed_square   (seed_square)
  );

  // Stage 3: seed terms
  always_ff @(posedge stage_clk[0]) begin
    fraction_q3      <= fraction;
    step_constant_q3 <= step_constant;
    seed_square_q3   <= seed_square;
  end

  // Stage 4: first Newton step, y1 = 2*y0 - x*y0^2
  // The table holds the product with the index bits of x, so only the low 16 bits are multiplied here.
  assign difference_4 = {1'b1, step_constant_q3, 16'd0} - fraction_q3[15:0] * seed_square_q3;

  // Form 3, 5 and 7 times x beside it, for the radix-8 digits of the next stage
  assign significand = {1'b1, fraction_q3};

  always_ff @(posedge stage_clk[1]) begin
    fraction_q4              <= fraction_q3;
    significand_triple_q4    <= 26'(significand) * 26'd3;
    significand_quintuple_q4 <= 27'(significand) * 27'd5;
    significand_septuple_q4  <= 27'(significand) * 27'd7;
    estimate_q4              <= difference_4[42:23];
  end

  assign significand_q4 = {1'b1, fraction_q4};

  // Stage 5: error term of the second step from the low bits of x*y1
  // Each 3-bit digit of y1 picks a ready multiple of x, so that no digit is recoded here.
  always_comb begin
    product_5 = '0;
    for (int j = 0; j < 7; j++) begin
      product_5 = product_5 + 28'(significand_multiple(3'(estimate_q4 >> (3 * j))) << (3 * j));
    end
  end

  assign error = ~product_5[27:13];

  // Form 3, 5 and 7 times y1 beside it, and keep the error term as one-hot radix-8 digits.
  // The error term never exceeds 20143, so its top digit is at most 4.
  always_ff @(posedge stage_clk[2]) begin
    estimate_q5           <= estimate_q4;
    estimate_triple_q5    <= 22'(estimate_q4) * 22'd3;
    estimate_quintuple_q5 <= 23'(estimate_q4) * 23'd5;
    estimate_septuple_q5  <= 23'(estimate_q4) * 23'd7;
    for (int j = 0; j < 4; j++) begin
      for (int v = 1; v < 8; v++) begin
        error_digit_q5[j][v] <= (error[3 * j +: 3] == 3'(v));
      end
    end
    for (int v = 1; v < 5; v++) begin
      error_top_q5[v] <= (error[14:12] == 3'(v));
    end
  end

  // Stage 6: y2 = y1 * (1 + error), each digit of the error term picking a ready multiple of y1
  always_comb begin
    sum_6 = {estimate_q5, 30'd0};
    for (int j = 0; j < 4; j++) begin
      sum_6 = sum_6 + (50'(estimate_multiple(error_digit_q5[j])) << (3 * j));
    end
    sum_6 = sum_6 + (50'(estimate_multiple({3'b000, error_top_q5})) << 12);
  end

  always_ff @(posedge stage_clk[3]) begin
    reciprocal <= sum_6[49:22];
  end

endmodule
