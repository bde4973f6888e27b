// FP32 rounding and packing

module cg_fp32_round (
  input  logic        special,
  input  logic [31:0] special_word,
  input  logic        sign,
  input  logic [9:0]  exponent,
  input  logic [22:0] fraction,
  input  logic        round_up,
  output logic [31:0] word
);

  // round to nearest even
  // A carry out of the increment leaves a zero fraction, so only the exponent moves. Both
  // exponent cases are checked beside the increment to keep them off the path.
  logic        round_carry;
  logic [22:0] rounded;
  logic [9:0]  carried_exponent;
  logic        flush_plain;
  logic        flush_carried;
  logic        overflow_plain;
  logic        overflow_carried;

  assign round_carry = round_up & (fraction == 23'h7F_FFFF);
  assign rounded = fraction + {22'd0, round_up};
  assign carried_exponent = exponent + 10'd1;
  assign flush_plain = exponent[9] || exponent == 10'd0;
  assign flush_carried = carried_exponent[9] || carried_exponent == 10'd0;
  assign overflow_plain = !exponent[9] && exponent >= 10'd255;
  assign overflow_carried = !carried_exponent[9] && carried_exponent >= 10'd255;

  // pack, flush and saturate
  always_comb begin
    if (special) begin
      word = special_word;
    end else if (round_carry ? flush_carried : flush_plain) begin
      word = {sign, 31'd0};
    end else if (round_carry ? overflow_carried : overflow_plain) begin
      word = {sign, 8'hFF, 23'd0};
    end else begin
      word = {sign, round_carry ? carried_exponent[7:0] : exponent[7:0], rounded};
    end
  end

endmodule
