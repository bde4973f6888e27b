// Reciprocal of the major axis

module cg_reciprocal (
  input  logic [3:0]  stage_clk,
  input  logic [22:0] fraction,
  output logic [27:0] reciprocal
);

  logic [9:0]  seed;
  logic [19:0] seed_square;
  logic [22:0] fraction_q3;
  logic [9:0]  seed_q3;
  logic [19:0] seed_square_q3;
  logic [43:0] difference_4;
  logic [22:0] fraction_q4;
  logic [19:0] estimate_q4;
  logic [27:0] product_5;
  logic [19:0] estimate_q5;
  logic [14:0] error_q5;
  logic [49:0] sum_6;

  cg_reciprocal_seed u_seed (
    .index       (fraction[22:16]),
    .seed        (seed),
    .seed_square (seed_square)
  );

  // Stage 3: seed and its square
  always_ff @(posedge stage_clk[0]) begin
    fraction_q3    <= fraction;
    seed_q3        <= seed;
    seed_square_q3 <= seed_square;
  end

  // Stage 4: first Newton step, y1 = 2*y0 - x*y0^2
  assign difference_4 = {seed_q3, 34'd0} - {1'b1, fraction_q3} * seed_square_q3;

  always_ff @(posedge stage_clk[1]) begin
    fraction_q4 <= fraction_q3;
    estimate_q4 <= difference_4[42:23];
  end

  // Stage 5: error term of the second step from the low bits of x*y1
  assign product_5 = {1'b1, fraction_q4} * estimate_q4;

  always_ff @(posedge stage_clk[2]) begin
    estimate_q5 <= estimate_q4;
    error_q5    <= ~product_5[27:13];
  end

  // Stage 6: y2 = y1 * (1 + error)
  assign sum_6 = {estimate_q5, 30'd0} + estimate_q5 * error_q5;

  always_ff @(posedge stage_clk[3]) begin
    reciprocal <= sum_6[49:22];
  end

endmodule
