// UNORM code to FP32

module cg_unorm_to_float (
  input  logic [9:0]  code,
  input  logic        width_ten,
  input  logic        width_two,
  output logic [31:0] value,
  output logic        round_up
);

  // code / (2^n - 1) is the n-bit code repeated forever after the binary point, so the
  // significand is that pattern shifted to its leading one.
  logic [39:0] pattern;
  logic [3:0]  leading;
  logic        full_scale;

  always_comb begin
    if (width_ten) begin
      pattern = {4{code[9:0]}};
      full_scale = code[9:0] == 10'h3FF;
      leading = 4'd10;
      for (int i = 0; i < 10; i++) begin
        if (code[i]) begin
          leading = 4'(9 - i);
        end
      end
    end else if (width_two) begin
      pattern = {20{code[1:0]}};
      full_scale = code[1:0] == 2'b11;
      leading = code[1] ? 4'd0 : 4'd1;
    end else begin
      pattern = {5{code[7:0]}};
      full_scale = code[7:0] == 8'hFF;
      leading = 4'd8;
      for (int i = 0; i < 8; i++) begin
        if (code[i]) begin
          leading = 4'(7 - i);
        end
      end
    end
  end

  // take 23 fraction bits and a round bit after the leading one
  // The repeating tail is never zero, so the round bit alone decides. The increment is left
  // to the caller, and it cannot carry out because a pattern of all ones is the full-scale code.
  logic [23:0] normal;
  logic [22:0] fraction;
  logic [7:0]  exponent;

  assign normal = 24'((pattern << leading) >> 15);
  assign fraction = normal[23:1];
  assign exponent = 8'd126 - {4'd0, leading};

  // select zero and one
  logic zero;

  assign zero = width_ten ? code[9:0] == 10'd0 : width_two ? code[1:0] == 2'd0 : code[7:0] == 8'd0;

  always_comb begin
    round_up = 1'b0;
    if (zero) begin
      value = 32'h0000_0000;
    end else if (full_scale) begin
      value = 32'h3F80_0000;
    end else begin
      value = {1'b0, exponent, fraction};
      round_up = normal[0];
    end
  end

endmodule
