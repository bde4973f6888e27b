// Quad former

module cg_quad_former (
  input  logic [15:0] s_grid,
  input  logic [15:0] t_grid,
  input  logic [3:0]  log2_size,
  output logic [13:0] column_low,
  output logic [13:0] column_high,
  output logic [13:0] row_low,
  output logic [13:0] row_high,
  output logic        off_left,
  output logic        off_right,
  output logic        off_bottom,
  output logic        off_top
);

  logic [15:0] s_below;
  logic [16:0] s_above;
  logic [15:0] t_below;
  logic [16:0] t_above;
  logic [14:0] size;

  // Form i0 = (G-1)/2 and i1 = (G+1)/2, rounded down
  assign s_below = s_grid - 16'd1;
  assign s_above = {1'b0, s_grid} + 17'd1;
  assign t_below = t_grid - 16'd1;
  assign t_above = {1'b0, t_grid} + 17'd1;

  assign column_low  = s_below[14:1];
  assign column_high = s_above[14:1];
  assign row_low     = t_below[14:1];
  assign row_high    = t_above[14:1];

  // Flag texels off the face: i0 = -1 or i1 = N
  assign size       = 15'd1 << log2_size;
  assign off_left   = (s_grid == 16'd0);
  assign off_right  = (s_above[15:1] == size);
  assign off_bottom = (t_grid == 16'd0);
  assign off_top    = (t_above[15:1] == size);

endmodule
