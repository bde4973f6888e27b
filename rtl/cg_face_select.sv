// Face select

module cg_face_select (
  input  logic        stage_clk,
  input  logic [31:0] dir_x,
  input  logic [31:0] dir_y,
  input  logic [31:0] dir_z,
  output logic [2:0]  face,
  output logic [7:0]  major_exp,
  output logic [22:0] major_fraction,
  output logic [6:0]  seed_index,
  output logic        s_negative,
  output logic [7:0]  s_exp,
  output logic [23:0] s_significand,
  output logic        t_negative,
  output logic [7:0]  t_exp,
  output logic [23:0] t_significand
);

  logic [30:0] key_x;
  logic [30:0] key_y;
  logic [30:0] key_z;
  logic        z_major;
  logic        y_major;
  logic [2:0]  face_next;
  logic [31:0] major;
  logic [31:0] s_source;
  logic [31:0] t_source;
  logic        s_flip;
  logic        t_flip;

  // Flush subnormals to zero, read exponent 255 as an ordinary binade
  assign key_x = (dir_x[30:23] == 8'd0) ? 31'd0 : dir_x[30:0];
  assign key_y = (dir_y[30:23] == 8'd0) ? 31'd0 : dir_y[30:0];
  assign key_z = (dir_z[30:23] == 8'd0) ? 31'd0 : dir_z[30:0];

  // Pick the major axis, ties to Z then Y
  assign z_major = (key_z >= key_y) & (key_z >= key_x);
  assign y_major = !z_major & (key_y >= key_x);

  always_comb begin
    if (z_major) begin
      major     = dir_z;
      s_source  = dir_x;
      t_source  = dir_y;
      face_next = {2'b10, dir_z[31]};
    end else if (y_major) begin
      major     = dir_y;
      s_source  = dir_x;
      t_source  = dir_z;
      face_next = {2'b01, dir_y[31]};
    end else begin
      major     = dir_x;
      s_source  = dir_z;
      t_source  = dir_y;
      face_next = {2'b00, dir_x[31]};
    end
  end

  // Orientation signs: sc negated on +X and -Z, tc negated except on +Y
  assign s_flip = (face_next == 3'd0) | (face_next == 3'd5);
  assign t_flip = (face_next != 3'd2);

  always_ff @(posedge stage_clk) begin
    face           <= face_next;
    major_exp      <= major[30:23];
    major_fraction <= major[22:0];
    seed_index     <= major[22:16];
    s_negative     <= s_source[31] ^ s_flip;
    s_exp          <= s_source[30:23];
    s_significand  <= (s_source[30:23] == 8'd0) ? 24'd0 : {1'b1, s_source[22:0]};
    t_negative     <= t_source[31] ^ t_flip;
    t_exp          <= t_source[30:23];
    t_significand  <= (t_source[30:23] == 8'd0) ? 24'd0 : {1'b1, t_source[22:0]};
  end

endmodule
