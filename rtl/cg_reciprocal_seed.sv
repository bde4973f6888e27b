// Reciprocal seed table

module cg_reciprocal_seed (
  input  logic [6:0]  index,
  output logic [9:0]  seed,
  output logic [19:0] seed_square
);

  // Look up 2^18 / (257 + 2i) rounded to nearest, the reciprocal of the interval midpoint
  always_comb begin
    seed        = 10'd0;
    seed_square = 20'd0;
    for (int i = 0; i < 128; i++) begin
      if (index == i[6:0]) begin
        seed        = 10'((524288 + 257 + 2 * i) / (514 + 4 * i));
        seed_square = 20'(((524288 + 257 + 2 * i) / (514 + 4 * i)) * ((524288 + 257 + 2 * i) / (514 + 4 * i)));
      end
    end
  end

endmodule
