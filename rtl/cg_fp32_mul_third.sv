// FP32 multiply by 0x3EAAAAAB, on an unrounded operand

module cg_fp32_mul_third (
  input  logic        operand_special,
  input  logic [31:0] operand_special_word,
  input  logic        operand_sign,
  input  logic [9:0]  operand_exponent,
  input  logic [22:0] operand_fraction,
  input  logic        operand_round_up,
  output logic        special,
  output logic [31:0] special_word,
  output logic        sign,
  output logic [9:0]  exponent,
  output logic [22:0] fraction,
  output logic        round_up
);

  localparam logic [31:0] CanonicalNan = 32'h7FC0_0000;
  localparam logic [23:0] ThirdSignificand = 24'hAAAAAB;

  // multiply the rounded significand
  // The operand's rounding increment is added as one more multiple of the constant, which
  // keeps the increment off the path. The constant has exponent -2, so a significand at
  // exponent e gives e - 2 or e - 1.
  logic [47:0] full;

  assign full = {1'b1, operand_fraction} * ThirdSignificand
              + (operand_round_up ? {24'd0, ThirdSignificand} : 48'd0);

  // normalize by at most one place, dropping the leading one
  logic [22:0] kept;
  logic        guard;
  logic        sticky;

  always_comb begin
    if (full[47]) begin
      kept = full[46:24];
      guard = full[23];
      sticky = full[22:0] != 23'd0;
      exponent = operand_exponent - 10'd1;
    end else begin
      kept = full[45:23];
      guard = full[22];
      sticky = full[21:0] != 22'd0;
      exponent = operand_exponent - 10'd2;
    end
  end

  assign sign = operand_sign;
  assign fraction = kept;
  assign round_up = guard & (sticky | kept[0]);

  // settle the operand's own flush and overflow
  // An operand below 2^-126 is exact, so its rounding never lifts it to a normal number.
  logic operand_carry;
  logic operand_flush;
  logic operand_overflow;

  assign operand_carry = operand_round_up & (operand_fraction == 23'h7F_FFFF);
  assign operand_flush = operand_exponent[9] || operand_exponent == 10'd0;
  assign operand_overflow = !operand_exponent[9]
                         && (operand_exponent >= 10'd255 || (operand_carry && operand_exponent == 10'd254));

  // select special results
  always_comb begin
    special = 1'b1;
    if (operand_special) begin
      if (operand_special_word[30:23] == 8'hFF && operand_special_word[22:0] != 23'd0) begin
        special_word = CanonicalNan;
      end else if (operand_special_word[30:23] == 8'hFF) begin
        special_word = operand_special_word;
      end else begin
        special_word = {operand_special_word[31], 31'd0};
      end
    end else if (operand_overflow) begin
      special_word = {operand_sign, 8'hFF, 23'd0};
    end else if (operand_flush) begin
      special_word = {operand_sign, 31'd0};
    end else begin
      special = 1'b0;
      special_word = 32'h0000_0000;
    end
  end

endmodule
