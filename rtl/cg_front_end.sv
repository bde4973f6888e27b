// Front end, cycles 1 to 11

module cg_front_end (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              req_valid,
  output logic              req_ready,
  input  logic [143:0]      req_data,
  input  logic              accept_enable,
  output logic              input_empty,
  output logic              front_end_empty,

  output logic [3:0]        desc_index,
  input  logic [35:0]       desc_base,
  input  logic [3:0]        desc_log2_size,
  input  logic [1:0]        desc_format,
  input  logic              desc_compare_enable,
  input  logic [2:0]        desc_compare_func,

  output logic              fe_valid,
  output logic [3:0]        fe_fetch,
  output logic [3:0][1:0]   fe_bank,
  output logic [3:0][35:0]  fe_block,
  output logic [3:0][1:0]   fe_word,
  output logic [1:0]        fe_format,
  output logic [1:0]        fe_select,
  output logic              fe_compare_enable,
  output logic [2:0]        fe_compare_func,
  output logic [31:0]       fe_depth_ref,
  output logic [9:0]        fe_tag,
  input  logic              fe_stall
);

  // Sideband that rides along: depth, select, tag, format, compare
  localparam int SIDE = 50;
  // Descriptor fields needed late: base and face size
  localparam int DESC = 40;

  logic             advance;
  logic             head_valid;
  logic [143:0]     head_data;
  logic             skid_empty;
  logic [11:1]      valid_q;
  logic             valid_clk;
  logic [11:1]      stage_enable;
  logic [11:1]      stage_clk;

  logic [95:0]      direction_q;
  logic [SIDE-1:0]  side_q [11:1];
  logic [DESC-1:0]  desc_q [9:1];
  logic [2:0]       face_q [9:2];

  logic [7:0]       major_exp;
  logic [22:0]      major_fraction;
  logic [6:0]       seed_index;
  logic             s_negative;
  logic [7:0]       s_exp;
  logic [23:0]      s_significand;
  logic             t_negative;
  logic [7:0]       t_exp;
  logic [23:0]      t_significand;
  logic [15:0]      s_grid;
  logic [15:0]      t_grid;
  logic [13:0]      column_low;
  logic [13:0]      column_high;
  logic [13:0]      row_low;
  logic [13:0]      row_high;
  logic             off_left;
  logic             off_right;
  logic             off_bottom;
  logic             off_top;
  logic [3:0]       texel_fetch;
  logic [3:0][2:0]  texel_face;
  logic [3:0][13:0] texel_x;
  logic [3:0][13:0] texel_y;

  // The whole front end moves or holds together
  assign advance = !fe_stall;

  cg_skid_buffer #(
    .WIDTH (144)
  ) u_skid_buffer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .accept_enable (accept_enable),
    .advance       (advance),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .empty         (skid_empty)
  );

  assign desc_index = head_data[133:130];

  // Valid bits
  cg_clock_gate u_valid_gate (
    .clk          (clk),
    .enable       (advance),
    .scan_en      (scan_en),
    .reset_active (rst),
    .gated_clk    (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[10:1], head_valid};
    end
  end

  assign input_empty     = skid_empty & !valid_q[1];
  assign front_end_empty = skid_empty & (valid_q == '0);

  // Stage clocks run only for a valid request moving in
  assign stage_enable[1] = advance & head_valid;
  for (genvar k = 2; k <= 11; k++) begin : g_enable
    assign stage_enable[k] = advance & valid_q[k-1];
  end

  for (genvar k = 1; k <= 11; k++) begin : g_stage_gate
    cg_clock_gate u_gate (
      .clk          (clk),
      .enable       (stage_enable[k]),
      .scan_en      (scan_en),
      .reset_active (rst),
      .gated_clk    (stage_clk[k])
    );
  end

  // Cycle 1: request and descriptor
  always_ff @(posedge stage_clk[1]) begin
    direction_q <= head_data[95:0];
    side_q[1]   <= {head_data[127:96], head_data[129:128], head_data[143:134],
                    desc_format, desc_compare_enable, desc_compare_func};
    desc_q[1]   <= {desc_base, desc_log2_size};
  end

  // Cycles 2 to 11: sideband
  for (genvar k = 2; k <= 11; k++) begin : g_side
    cg_stage_register #(
      .WIDTH (SIDE)
    ) u_side (
      .stage_clk (stage_clk[k]),
      .d         (side_q[k-1]),
      .q         (side_q[k])
    );
  end

  for (genvar k = 2; k <= 9; k++) begin : g_desc
    cg_stage_register #(
      .WIDTH (DESC)
    ) u_desc (
      .stage_clk (stage_clk[k]),
      .d         (desc_q[k-1]),
      .q         (desc_q[k])
    );
  end

  for (genvar k = 3; k <= 9; k++) begin : g_face
    cg_stage_register #(
      .WIDTH (3)
    ) u_face (
      .stage_clk (stage_clk[k]),
      .d         (face_q[k-1]),
      .q         (face_q[k])
    );
  end

  // Cycle 2
  cg_face_select u_face_select (
    .stage_clk      (stage_clk[2]),
    .dir_x          (direction_q[31:0]),
    .dir_y          (direction_q[63:32]),
    .dir_z          (direction_q[95:64]),
    .face           (face_q[2]),
    .major_exp      (major_exp),
    .major_fraction (major_fraction),
    .seed_index     (seed_index),
    .s_negative     (s_negative),
    .s_exp          (s_exp),
    .s_significand  (s_significand),
    .t_negative     (t_negative),
    .t_exp          (t_exp),
    .t_significand  (t_significand)
  );

  // Cycles 3 to 9
  cg_projection u_projection (
    .stage_clk      (stage_clk[9:3]),
    .major_exp      (major_exp),
    .major_fraction (major_fraction),
    .seed_index     (seed_index),
    .s_negative     (s_negative),
    .s_exp          (s_exp),
    .s_significand  (s_significand),
    .t_negative     (t_negative),
    .t_exp          (t_exp),
    .t_significand  (t_significand),
    .log2_size      (desc_q[6][3:0]),
    .s_grid         (s_grid),
    .t_grid         (t_grid)
  );

  // Cycle 10
  cg_quad_former u_quad_former (
    .s_grid      (s_grid),
    .t_grid      (t_grid),
    .log2_size   (desc_q[9][3:0]),
    .column_low  (column_low),
    .column_high (column_high),
    .row_low     (row_low),
    .row_high    (row_high),
    .off_left    (off_left),
    .off_right   (off_right),
    .off_bottom  (off_bottom),
    .off_top     (off_top)
  );

  cg_seam_remap u_seam_remap (
    .stage_clk   (stage_clk[10]),
    .face        (face_q[9]),
    .log2_size   (desc_q[9][3:0]),
    .column_low  (column_low),
    .column_high (column_high),
    .row_low     (row_low),
    .row_high    (row_high),
    .off_left    (off_left),
    .off_right   (off_right),
    .off_bottom  (off_bottom),
    .off_top     (off_top),
    .fetch       (texel_fetch),
    .texel_face  (texel_face),
    .texel_x     (texel_x),
    .texel_y     (texel_y)
  );

  // Cycles 10 and 11
  cg_block_address u_block_address (
    .stage_clk  (stage_clk[11:10]),
    .base       (desc_q[9][39:4]),
    .log2_size  (desc_q[9][3:0]),
    .fetch      (texel_fetch),
    .texel_face (texel_face),
    .texel_x    (texel_x),
    .texel_y    (texel_y),
    .fe_fetch   (fe_fetch),
    .fe_bank    (fe_bank),
    .fe_block   (fe_block),
    .fe_word    (fe_word)
  );

  assign fe_valid          = valid_q[11];
  assign fe_depth_ref      = side_q[11][49:18];
  assign fe_select         = side_q[11][17:16];
  assign fe_tag            = side_q[11][15:6];
  assign fe_format         = side_q[11][5:4];
  assign fe_compare_enable = side_q[11][3];
  assign fe_compare_func   = side_q[11][2:0];

endmodule
