// Reciprocal seed table

module cg_reciprocal_seed (
  input  logic [6:0]  step_index,
  input  logic [6:0]  square_index,
  output logic [25:0] step_constant,
  output logic [19:0] seed_square
);

  // Seed T0 = 2^18 / (257 + 2i) rounded to nearest, the reciprocal of the interval midpoint
  function automatic int seed(input int i);
    return (524288 + 257 + 2 * i) / (514 + 4 * i);
  endfunction

  // Look up T0 * 2^18 - (128 + i) * T0^2, the part of 2*y0 - x*y0^2 fixed by the index bits.
  // Every entry lies in [2^26, 2^27), so bit 26 is left out of the table.
  always_comb begin
    step_constant = 26'd0;
    for (int i = 0; i < 128; i++) begin
      if (step_index == i[6:0]) begin
        step_constant = 26'(seed(i) * 262144 - (128 + i) * seed(i) * seed(i) - 67108864);
      end
    end
  end

  // Look up T0^2
  always_comb begin
    seed_square = 20'd0;
    for (int i = 0; i < 128; i++) begin
      if (square_index == i[6:0]) begin
        seed_square = 20'(seed(i) * seed(i));
      end
    end
  end

endmodule
