// Output datapath

module cg_output_path (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             tx_valid,
  input  logic [3:0][31:0] tx_texel,
  input  logic [2:0][31:0] tx_operand,
  input  logic             tx_corner,
  input  logic [1:0]       tx_synth,
  input  logic [1:0]       tx_format,
  input  logic [1:0]       tx_select,
  input  logic             tx_compare_enable,
  input  logic [2:0]       tx_compare_func,
  input  logic [31:0]      tx_depth_ref,
  input  logic [9:0]       tx_tag,
  output logic             out_valid,
  output logic [127:0]     out_data,
  output logic [9:0]       out_tag
);

  // advance valid bits
  logic first_valid;
  logic second_valid;
  logic third_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      third_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      first_valid <= tx_valid;
      second_valid <= first_valid;
      third_valid <= second_valid;
      out_valid <= third_valid;
    end
  end

  // gate each stage on the record entering it
  logic clk_first;
  logic clk_second;
  logic clk_third;
  logic clk_fourth;

  cg_clock_gate u_gate_first (
    .clk          (clk),
    .enable       (tx_valid),
    .scan_en      (scan_en),
    .reset_active (rst),
    .gated_clk    (clk_first)
  );

  cg_clock_gate u_gate_second (
    .clk          (clk),
    .enable       (first_valid),
    .scan_en      (scan_en),
    .reset_active (rst),
    .gated_clk    (clk_second)
  );

  cg_clock_gate u_gate_third (
    .clk          (clk),
    .enable       (second_valid),
    .scan_en      (scan_en),
    .reset_active (rst),
    .gated_clk    (clk_third)
  );

  cg_clock_gate u_gate_fourth (
    .clk          (clk),
    .enable       (third_valid),
    .scan_en      (scan_en),
    .reset_active (rst),
    .gated_clk    (clk_fourth)
  );

  // capture the record
  logic [3:0][31:0] first_texel;
  logic             first_corner;
  logic [1:0]       first_synth;
  logic [1:0]       first_format;
  logic [1:0]       first_channel;
  logic             first_compare_enable;
  logic [2:0]       first_compare_func;
  logic [31:0]      first_depth_ref;
  logic [9:0]       first_tag;

  always_ff @(posedge clk_first) begin
    first_texel <= tx_texel;
    first_corner <= tx_corner;
    first_synth <= tx_synth;
    first_format <= tx_format;
    first_channel <= tx_compare_enable ? 2'd0 : tx_select;
    first_compare_enable <= tx_compare_enable;
    first_compare_func <= tx_compare_func;
    first_depth_ref <= tx_depth_ref;
    first_tag <= tx_tag;
  end

  // carry the record into cycle 18
  logic [31:0]      average_unorm;
  logic [31:0]      average_float;
  logic [3:0][31:0] second_texel;
  logic [3:0]       second_synthesized;
  logic             second_corner;
  logic [1:0]       second_format;
  logic [1:0]       second_channel;
  logic             second_compare_enable;
  logic [2:0]       second_compare_func;
  logic [31:0]      second_depth_ref;
  logic [9:0]       second_tag;

  always_ff @(posedge clk_second) begin
    for (int k = 0; k < 4; k++) begin
      second_synthesized[k] <= first_corner && first_synth == 2'(k);
    end
    second_texel <= first_texel;
    second_corner <= first_corner;
    second_format <= first_format;
    second_channel <= first_channel;
    second_compare_enable <= first_compare_enable;
    second_compare_func <= first_compare_func;
    second_depth_ref <= first_depth_ref;
    second_tag <= first_tag;
  end

  // average the corner texels over cycles 17 to 19
  // The average has gates of its own that open only for corner records.
  logic clk_average_first;
  logic clk_average_second;
  logic clk_average_third;

  cg_clock_gate u_gate_average_first (
    .clk          (clk),
    .enable       (tx_valid & tx_corner),
    .scan_en      (scan_en),
    .reset_active (rst),
    .gated_clk    (clk_average_first)
  );

  cg_clock_gate u_gate_average_second (
    .clk          (clk),
    .enable       (first_valid & first_corner),
    .scan_en      (scan_en),
    .reset_active (rst),
    .gated_clk    (clk_average_second)
  );

  cg_clock_gate u_gate_average_third (
    .clk          (clk),
    .enable       (second_valid & second_corner),
    .scan_en      (scan_en),
    .reset_active (rst),
    .gated_clk    (clk_average_third)
  );

  cg_corner_average u_corner_average (
    .clk_first     (clk_average_first),
    .clk_second    (clk_average_second),
    .clk_third     (clk_average_third),
    .operand       (tx_operand),
    .format        (tx_format),
    .average_unorm (average_unorm),
    .average_float (average_float)
  );

  // convert, then compare or select
  logic             third_compare_enable;
  logic [2:0]       third_compare_func;
  logic [31:0]      third_depth_ref;
  logic [9:0]       third_tag;

  always_ff @(posedge clk_third) begin
    third_compare_enable <= second_compare_enable;
    third_compare_func <= second_compare_func;
    third_depth_ref <= second_depth_ref;
    third_tag <= second_tag;
  end

  always_ff @(posedge clk_fourth) begin
    out_tag <= third_tag;
  end

  for (genvar k = 0; k < 4; k++) begin : g_texel
    logic [31:0] texel;

    // insert the UNORM average
    // The average has a register of its own in cycle 18 and is picked here, so that the
    // division by three ends at a register and not at the four texel selects.
    assign texel = second_synthesized[k] ? average_unorm : second_texel[k];

    cg_output_stage u_output_stage (
      .clk_convert    (clk_third),
      .clk_result     (clk_fourth),
      .texel          (texel),
      .format         (second_format),
      .channel        (second_channel),
      .use_average    (second_synthesized[k] && second_format[1] && second_channel == 2'd0),
      .average_float  (average_float),
      .compare_enable (third_compare_enable),
      .compare_func   (third_compare_func),
      .depth_ref      (third_depth_ref),
      .result         (out_data[32*k+:32])
    );
  end

endmodule
