// Projection onto the face

module cg_projection (
  input  logic [6:0]  stage_clk,
  input  logic [7:0]  major_exp,
  input  logic [22:0] major_fraction,
  input  logic        s_negative,
  input  logic [7:0]  s_exp,
  input  logic [23:0] s_significand,
  input  logic        t_negative,
  input  logic [7:0]  t_exp,
  input  logic [23:0] t_significand,
  input  logic [3:0]  log2_size,
  output logic [15:0] s_grid,
  output logic [15:0] t_grid
);

  localparam int CARRY = 4;

  logic [27:0] reciprocal;
  logic [65:0] carry_q [CARRY];
  logic [1:0]  negative_q6;
  logic [7:0]  s_shift_q6;
  logic [7:0]  t_shift_q6;
  logic [23:0] s_significand_q6;
  logic [23:0] t_significand_q6;
  logic [1:0]  negative_q7;
  logic [7:0]  s_shift_q7;
  logic [7:0]  t_shift_q7;
  logic [37:0] s_high_q7;
  logic [37:0] s_low_q7;
  logic [37:0] t_high_q7;
  logic [37:0] t_low_q7;
  logic [51:0] s_product;
  logic [51:0] t_product;
  logic [30:0] s_quotient;
  logic [30:0] t_quotient;
  logic [1:0]  negative_q8;
  logic [30:0] s_ratio_q8;
  logic [30:0] t_ratio_q8;
  logic [31:0] s_position;
  logic [31:0] t_position;
  logic [4:0]  grid_shift;

  cg_reciprocal u_reciprocal (
    .stage_clk  (stage_clk[3:0]),
    .fraction   (major_fraction),
    .reciprocal (reciprocal)
  );

  // Stage 3: exponent differences
  cg_stage_register #(
    .WIDTH (66)
  ) u_carry_3 (
    .stage_clk (stage_clk[0]),
    .d         ({t_negative, s_negative, major_exp - s_exp, major_exp - t_exp,
                 s_significand, t_significand}),
    .q         (carry_q[0])
  );

  // Stages 4 to 6: wait for the reciprocal
  for (genvar k = 1; k < CARRY; k++) begin : g_carry
    cg_stage_register #(
      .WIDTH (66)
    ) u_carry (
      .stage_clk (stage_clk[k]),
      .d         (carry_q[k-1]),
      .q         (carry_q[k])
    );
  end

  assign {negative_q6, s_shift_q6, t_shift_q6, s_significand_q6, t_significand_q6} = carry_q[CARRY-1];

  // Stage 7: sc*y2 and tc*y2 as two half products each
  always_ff @(posedge stage_clk[4]) begin
    negative_q7 <= negative_q6;
    s_shift_q7  <= s_shift_q6;
    t_shift_q7  <= t_shift_q6;
    s_high_q7   <= s_significand_q6 * reciprocal[27:14];
    s_low_q7    <= s_significand_q6 * reciprocal[13:0];
    t_high_q7   <= t_significand_q6 * reciprocal[27:14];
    t_low_q7    <= t_significand_q6 * reciprocal[13:0];
  end

  // Stage 8: sum the halves, then align by the exponent difference
  assign s_product  = {s_high_q7, 14'd0} + {14'd0, s_low_q7};
  assign t_product  = {t_high_q7, 14'd0} + {14'd0, t_low_q7};
  assign s_quotient = s_product[51:21];
  assign t_quotient = t_product[51:21];

  always_ff @(posedge stage_clk[5]) begin
    negative_q8 <= negative_q7;
    s_ratio_q8  <= (s_shift_q7[7:5] != 3'd0) ? 31'd0 : (s_quotient >> s_shift_q7[4:0]);
    t_ratio_q8  <= (t_shift_q7[7:5] != 3'd0) ? 31'd0 : (t_quotient >> t_shift_q7[4:0]);
  end

  // Stage 9: offset by one and scale to the face grid
  assign s_position = negative_q8[0] ? (32'h4000_0000 - {1'b0, s_ratio_q8}) : (32'h4000_0000 + {1'b0, s_ratio_q8});
  assign t_position = negative_q8[1] ? (32'h4000_0000 - {1'b0, t_ratio_q8}) : (32'h4000_0000 + {1'b0, t_ratio_q8});

  assign grid_shift = 5'd14 - {1'b0, log2_size};

  always_ff @(posedge stage_clk[6]) begin
    s_grid <= s_position[31:16] >> grid_shift;
    t_grid <= t_position[31:16] >> grid_shift;
  end

endmodule
