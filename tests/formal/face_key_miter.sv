// Face select against its key mutant

module face_key_miter (
  input  logic        stage_clk,
  input  logic [31:0] dir_x,
  input  logic [31:0] dir_y,
  input  logic [31:0] dir_z
);

  logic [2:0]       face [2];
  logic [7:0]       major_exp [2];
  logic [22:0]      major_fraction [2];
  logic [6:0]       seed_index [2];
  logic [1:0]       s_negative;
  logic [7:0]       s_exp [2];
  logic [23:0]      s_significand [2];
  logic [1:0]       t_negative;
  logic [7:0]       t_exp [2];
  logic [23:0]      t_significand [2];

  cg_face_select u_original (
    .stage_clk (stage_clk), .dir_x (dir_x), .dir_y (dir_y), .dir_z (dir_z),
    .face (face[0]), .major_exp (major_exp[0]), .major_fraction (major_fraction[0]),
    .seed_index (seed_index[0]), .s_negative (s_negative[0]), .s_exp (s_exp[0]),
    .s_significand (s_significand[0]), .t_negative (t_negative[0]), .t_exp (t_exp[0]),
    .t_significand (t_significand[0])
  );

  cg_face_select_mutated u_mutated (
    .stage_clk (stage_clk), .dir_x (dir_x), .dir_y (dir_y), .dir_z (dir_z),
    .face (face[1]), .major_exp (major_exp[1]), .major_fraction (major_fraction[1]),
    .seed_index (seed_index[1]), .s_negative (s_negative[1]), .s_exp (s_exp[1]),
    .s_significand (s_significand[1]), .t_negative (t_negative[1]), .t_exp (t_exp[1]),
    .t_significand (t_significand[1])
  );

  // Compare every output once both copies have loaded
  logic loaded = 1'b0;

  always_ff @(posedge stage_clk) begin
    loaded <= 1'b1;
  end

  always_comb begin
    if (loaded) begin
      assert (face[0] == face[1]);
      assert (major_exp[0] == major_exp[1]);
      assert (major_fraction[0] == major_fraction[1]);
      assert (seed_index[0] == seed_index[1]);
      assert (s_negative[0] == s_negative[1]);
      assert (s_exp[0] == s_exp[1]);
      assert (s_significand[0] == s_significand[1]);
      assert (t_negative[0] == t_negative[1]);
      assert (t_exp[0] == t_exp[1]);
      assert (t_significand[0] == t_significand[1]);
    end
  end

endmodule
