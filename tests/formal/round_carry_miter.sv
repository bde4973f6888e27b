// Corner average against its rounding mutant

module round_carry_miter (
  input  logic             clk_first,
  input  logic             clk_second,
  input  logic             clk_third,
  input  logic [2:0][31:0] operand,
  input  logic [1:0]       format
);

  logic [31:0] unorm_original;
  logic [31:0] float_original;
  logic [31:0] unorm_mutated;
  logic [31:0] float_mutated;

  cg_corner_average u_original (
    .clk_first     (clk_first),
    .clk_second    (clk_second),
    .clk_third     (clk_third),
    .operand       (operand),
    .format        (format),
    .average_unorm (unorm_original),
    .average_float (float_original)
  );

  cg_corner_average_mutated u_mutated (
    .clk_first     (clk_first),
    .clk_second    (clk_second),
    .clk_third     (clk_third),
    .operand       (operand),
    .format        (format),
    .average_unorm (unorm_mutated),
    .average_float (float_mutated)
  );

  // Compare both outputs once the product register has been loaded
  // The registers start in any state, the same in both copies. The reset opens the gate of
  // clk_third, so the product register is loaded before any result can leave.
  logic loaded = 1'b0;

  always_ff @(posedge clk_third) begin
    loaded <= 1'b1;
  end

  always_comb begin
    if (loaded) begin
      assert (unorm_original == unorm_mutated);
      assert (float_original == float_mutated);
    end
  end

endmodule
