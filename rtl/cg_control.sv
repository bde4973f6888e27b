// Control and register port

module cg_control (
  input  logic        tex_clk,
  input  logic        tex_rst,
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        scan_en,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic        req_ready,
  input  logic        input_empty,
  input  logic        front_end_empty,
  input  logic        cache_empty,
  input  logic        clear_busy,
  output logic        accept_enable,
  output logic        clear_start,

  input  logic [3:0]  desc_index,
  output logic [35:0] desc_base,
  output logic [3:0]  desc_log2_size,
  output logic [1:0]  desc_format,
  output logic        desc_compare_enable,
  output logic [2:0]  desc_compare_func
);

  logic        request;
  logic        held_write;
  logic [5:0]  held_addr;
  logic [31:0] held_wdata;
  logic        acknowledge;
  logic        busy;
  logic [31:0] read_data;
  logic        table_write;
  logic [3:0]  table_index;
  logic [35:0] table_write_base;
  logic [9:0]  table_write_settings;
  logic [35:0] table_read_base;
  logic [9:0]  table_read_settings;

  // cfg_clk side
  cg_reg_port u_reg_port (
    .clk         (cfg_clk),
    .rst         (cfg_rst),
    .scan_en     (scan_en),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .request     (request),
    .held_write  (held_write),
    .held_addr   (held_addr),
    .held_wdata  (held_wdata),
    .acknowledge (acknowledge),
    .busy        (busy),
    .read_data   (read_data)
  );

  // tex_clk side
  cg_reg_target u_reg_target (
    .clk                  (tex_clk),
    .rst                  (tex_rst),
    .scan_en              (scan_en),
    .request              (request),
    .held_write           (held_write),
    .held_addr            (held_addr),
    .held_wdata           (held_wdata),
    .acknowledge          (acknowledge),
    .busy                 (busy),
    .read_data            (read_data),
    .req_ready            (req_ready),
    .input_empty          (input_empty),
    .front_end_empty      (front_end_empty),
    .cache_empty          (cache_empty),
    .clear_busy           (clear_busy),
    .accept_enable        (accept_enable),
    .clear_start          (clear_start),
    .table_write          (table_write),
    .table_index          (table_index),
    .table_write_base     (table_write_base),
    .table_write_settings (table_write_settings),
    .table_read_base      (table_read_base),
    .table_read_settings  (table_read_settings)
  );

  cg_descriptor_table u_descriptor_table (
    .clk                 (tex_clk),
    .rst                 (tex_rst),
    .scan_en             (scan_en),
    .write_enable        (table_write),
    .write_index         (table_index),
    .write_base          (table_write_base),
    .write_settings      (table_write_settings),
    .read_index          (table_index),
    .read_base           (table_read_base),
    .read_settings       (table_read_settings),
    .desc_index          (desc_index),
    .desc_base           (desc_base),
    .desc_log2_size      (desc_log2_size),
    .desc_format         (desc_format),
    .desc_compare_enable (desc_compare_enable),
    .desc_compare_func   (desc_compare_func)
  );

endmodule
