// Cube-map gather unit

module cube_gather #(
  parameter int PARKED_DEPTH = 4
) (
  input  logic         tex_clk,
  input  logic         tex_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [143:0] req_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [137:0] res_data,

  output logic         fill_addr_valid,
  input  logic         fill_addr_ready,
  output logic [39:0]  fill_addr,
  input  logic         fill_data_valid,
  output logic         fill_data_ready,
  input  logic [127:0] fill_data,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic             tex_rst;
  logic             cfg_rst;

  logic             req_ready_q;
  logic             res_valid_q;
  logic             fill_addr_valid_q;
  logic             fill_data_ready_q;

  logic             accept_enable;
  logic             input_empty;
  logic             front_end_empty;
  logic             cache_empty;
  logic             clear_start;
  logic             clear_busy;

  logic [3:0]       desc_index;
  logic [35:0]      desc_base;
  logic [3:0]       desc_log2_size;
  logic [1:0]       desc_format;
  logic             desc_compare_enable;
  logic [2:0]       desc_compare_func;

  logic             fe_valid;
  logic [3:0]       fe_fetch;
  logic [3:0][1:0]  fe_bank;
  logic [3:0][35:0] fe_block;
  logic [3:0][1:0]  fe_word;
  logic [1:0]       fe_format;
  logic [1:0]       fe_select;
  logic             fe_compare_enable;
  logic [2:0]       fe_compare_func;
  logic [31:0]      fe_depth_ref;
  logic [9:0]       fe_tag;
  logic             fe_stall;

  logic             tx_valid;
  logic [3:0][31:0] tx_texel;
  logic [2:0][31:0] tx_operand;
  logic             tx_corner;
  logic [1:0]       tx_synth;
  logic [1:0]       tx_format;
  logic [1:0]       tx_select;
  logic             tx_compare_enable;
  logic [2:0]       tx_compare_func;
  logic [31:0]      tx_depth_ref;
  logic [9:0]       tx_tag;

  logic             out_valid;
  logic [127:0]     out_data;
  logic [9:0]       out_tag;

  // Release each reset in its own domain
  cg_reset_sync u_tex_reset_sync (
    .clk     (tex_clk),
    .reset_n (tex_rst_n),
    .rst     (tex_rst)
  );

  cg_reset_sync u_cfg_reset_sync (
    .clk     (cfg_clk),
    .reset_n (cfg_rst_n),
    .rst     (cfg_rst)
  );

  // Register port, descriptors and invalidation
  cg_control u_control (
    .tex_clk             (tex_clk),
    .tex_rst             (tex_rst),
    .cfg_clk             (cfg_clk),
    .cfg_rst             (cfg_rst),
    .scan_en             (scan_en),
    .reg_req             (reg_req),
    .reg_ack             (reg_ack),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .req_ready           (req_ready_q),
    .input_empty         (input_empty),
    .front_end_empty     (front_end_empty),
    .cache_empty         (cache_empty),
    .clear_busy          (clear_busy),
    .accept_enable       (accept_enable),
    .clear_start         (clear_start),
    .desc_index          (desc_index),
    .desc_base           (desc_base),
    .desc_log2_size      (desc_log2_size),
    .desc_format         (desc_format),
    .desc_compare_enable (desc_compare_enable),
    .desc_compare_func   (desc_compare_func)
  );

  // Cycles 1 to 11
  cg_front_end u_front_end (
    .clk                 (tex_clk),
    .rst                 (tex_rst),
    .scan_en             (scan_en),
    .req_valid           (req_valid),
    .req_ready           (req_ready_q),
    .req_data            (req_data),
    .accept_enable       (accept_enable),
    .input_empty         (input_empty),
    .front_end_empty     (front_end_empty),
    .desc_index          (desc_index),
    .desc_base           (desc_base),
    .desc_log2_size      (desc_log2_size),
    .desc_format         (desc_format),
    .desc_compare_enable (desc_compare_enable),
    .desc_compare_func   (desc_compare_func),
    .fe_valid            (fe_valid),
    .fe_fetch            (fe_fetch),
    .fe_bank             (fe_bank),
    .fe_block            (fe_block),
    .fe_word             (fe_word),
    .fe_format           (fe_format),
    .fe_select           (fe_select),
    .fe_compare_enable   (fe_compare_enable),
    .fe_compare_func     (fe_compare_func),
    .fe_depth_ref        (fe_depth_ref),
    .fe_tag              (fe_tag),
    .fe_stall            (fe_stall)
  );

  // Cycles 12 to 16 and 21
  cg_cache #(
    .PARKED_DEPTH (PARKED_DEPTH)
  ) u_cache (
    .clk               (tex_clk),
    .rst               (tex_rst),
    .scan_en           (scan_en),
    .fe_valid          (fe_valid),
    .fe_fetch          (fe_fetch),
    .fe_bank           (fe_bank),
    .fe_block          (fe_block),
    .fe_word           (fe_word),
    .fe_format         (fe_format),
    .fe_select         (fe_select),
    .fe_compare_enable (fe_compare_enable),
    .fe_compare_func   (fe_compare_func),
    .fe_depth_ref      (fe_depth_ref),
    .fe_tag            (fe_tag),
    .fe_stall          (fe_stall),
    .tx_valid          (tx_valid),
    .tx_texel          (tx_texel),
    .tx_operand        (tx_operand),
    .tx_corner         (tx_corner),
    .tx_synth          (tx_synth),
    .tx_format         (tx_format),
    .tx_select         (tx_select),
    .tx_compare_enable (tx_compare_enable),
    .tx_compare_func   (tx_compare_func),
    .tx_depth_ref      (tx_depth_ref),
    .tx_tag            (tx_tag),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_tag           (out_tag),
    .res_valid         (res_valid_q),
    .res_ready         (res_ready),
    .res_data          (res_data),
    .fill_addr_valid   (fill_addr_valid_q),
    .fill_addr_ready   (fill_addr_ready),
    .fill_addr         (fill_addr),
    .fill_data_valid   (fill_data_valid),
    .fill_data_ready   (fill_data_ready_q),
    .fill_data         (fill_data),
    .clear_start       (clear_start),
    .clear_busy        (clear_busy),
    .cache_empty       (cache_empty)
  );

  // Cycles 17 to 20
  cg_output_path u_output_path (
    .clk               (tex_clk),
    .rst               (tex_rst),
    .scan_en           (scan_en),
    .tx_valid          (tx_valid),
    .tx_texel          (tx_texel),
    .tx_operand        (tx_operand),
    .tx_corner         (tx_corner),
    .tx_synth          (tx_synth),
    .tx_format         (tx_format),
    .tx_select         (tx_select),
    .tx_compare_enable (tx_compare_enable),
    .tx_compare_func   (tx_compare_func),
    .tx_depth_ref      (tx_depth_ref),
    .tx_tag            (tx_tag),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_tag           (out_tag)
  );

  // Leave the scan chains to be stitched after placement
  assign scan_out = '0;

  // Close the tex_clk ports while their domain is in reset
  // The synchronized reset asserts asynchronously, so no port offers or takes a transfer from the
  // moment tex_rst_n falls, not only from the first clock edge after it. reg_ack stays a plain
  // register, because it must change only at a cfg_clk edge, and it clears at the first one.
  assign req_ready = req_ready_q & !tex_rst;
  assign res_valid = res_valid_q & !tex_rst;
  assign fill_addr_valid = fill_addr_valid_q & !tex_rst;
  assign fill_data_ready = fill_data_ready_q & !tex_rst;

endmodule
