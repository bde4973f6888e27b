// Output stage, one texel

module cg_output_stage (
  input  logic        clk_convert,
  input  logic        clk_result,
  input  logic [31:0] texel,
  input  logic [1:0]  format,
  input  logic [1:0]  channel,
  input  logic        use_average,
  input  logic [31:0] average_float,
  input  logic        compare_enable,
  input  logic [2:0]  compare_func,
  input  logic [31:0] depth_ref,
  output logic [31:0] result
);

  // unpack the UNORM channel
  logic       wide;
  logic [9:0] code;

  assign wide = format == 2'd1;

  always_comb begin
    if (wide) begin
      case (channel)
        2'd0: code = texel[9:0];
        2'd1: code = texel[19:10];
        2'd2: code = texel[29:20];
        default: code = {8'd0, texel[31:30]};
      endcase
    end else begin
      case (channel)
        2'd0: code = {2'd0, texel[7:0]};
        2'd1: code = {2'd0, texel[15:8]};
        2'd2: code = {2'd0, texel[23:16]};
        default: code = {2'd0, texel[31:24]};
      endcase
    end
  end

  logic [31:0] unorm_value;
  logic        unorm_round_up;

  cg_unorm_to_float u_unorm_to_float (
    .code      (code),
    .width_ten (wide && channel != 2'd3),
    .width_two (wide && channel == 2'd3),
    .value     (unorm_value),
    .round_up  (unorm_round_up)
  );

  // pick the R32F component
  logic [31:0] float_value;

  always_comb begin
    case (channel)
      2'd0: float_value = texel;
      2'd3: float_value = 32'h3F80_0000;
      default: float_value = 32'h0000_0000;
    endcase
  end

  logic [31:0] value_q;
  logic        round_up_q;
  logic        use_average_q;

  always_ff @(posedge clk_convert) begin
    value_q <= format[1] ? float_value : unorm_value;
    round_up_q <= !format[1] && unorm_round_up;
    use_average_q <= use_average;
  end

  // round the UNORM value beside the rounding of the product
  // A UNORM fraction never carries into the exponent, so only the fraction is incremented.
  logic [31:0] rounded_value;

  assign rounded_value = {value_q[31:23], value_q[22:0] + {22'd0, round_up_q}};

  // compare or pass the value
  logic [31:0] sample;
  logic        pass;

  assign sample = use_average_q ? average_float : rounded_value;

  cg_depth_compare u_depth_compare (
    .depth_ref       (depth_ref),
    .texel           (sample),
    .function_select (compare_func),
    .pass            (pass)
  );

  always_ff @(posedge clk_result) begin
    if (compare_enable) begin
      result <= pass ? 32'h3F80_0000 : 32'h0000_0000;
    end else begin
      result <= sample;
    end
  end

endmodule
