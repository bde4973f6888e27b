// FP32 adder, flush to zero, rounding left to the caller

module cg_fp32_add (
  input  logic        a_special,
  input  logic        a_special_sign,
  input  logic        a_special_inf,
  input  logic        a_special_nan,
  input  logic        a_sign,
  input  logic [9:0]  a_exponent,
  input  logic [22:0] a_fraction,
  input  logic        a_round_up,
  input  logic [31:0] b,
  input  logic [7:0]  b_exponent_above,
  input  logic [7:0]  b_exponent_below,
  output logic        special,
  output logic [31:0] special_word,
  output logic        sign,
  output logic [9:0]  exponent_base,
  output logic [4:0]  exponent_drop,
  output logic [22:0] fraction,
  output logic        round_up
);

  localparam logic [31:0] CanonicalNan = 32'h7FC0_0000;

  // round the first operand beside the exponent compare
  // The first operand is a sum whose rounding is still pending, or a word with round_up 0. A
  // carry out of the increment leaves a zero fraction and moves only the exponent, so the
  // compare below is made both ways and picked by the carry.
  logic        carry;
  logic [22:0] rounded_fraction;
  logic [7:0]  rounded_exponent;

  assign carry = a_round_up & (a_fraction == 23'h7F_FFFF);
  assign rounded_fraction = a_fraction + {22'd0, a_round_up};
  assign rounded_exponent = a_exponent[7:0] + {7'd0, carry};

  // settle the first operand's flush and overflow
  // A sum below 2^-126 is exact, so its round-up bit is never set and the flush test can
  // use the exponent before rounding.
  logic a_flush;
  logic a_overflow;
  logic a_zero;
  logic a_inf;
  logic a_nan;
  logic a_value_sign;

  assign a_flush = a_exponent[9] || a_exponent == 10'd0;
  assign a_overflow = !a_exponent[9]
                   && (a_exponent[8] || a_exponent[7:0] == 8'hFF || (carry && a_exponent[7:0] == 8'hFE));
  assign a_zero = a_special ? !a_special_inf && !a_special_nan : a_flush;
  assign a_inf = a_special ? a_special_inf : a_overflow;
  assign a_nan = a_special && a_special_nan;
  assign a_value_sign = a_special ? a_special_sign : a_sign;

  // classify the second operand
  logic b_zero;
  logic b_inf;
  logic b_nan;

  assign b_zero = b[30:23] == 8'h00;
  assign b_inf = b[30:23] == 8'hFF && b[22:0] == 23'd0;
  assign b_nan = b[30:23] == 8'hFF && b[22:0] != 23'd0;

  // compare exponents with and without the carry
  // A zero first operand must lose the compare, so that the sum is exactly the second one.
  // Nine bits hold the differences, because the carried one reaches 256 only with an
  // overflow, whose result is special.
  logic [8:0] difference_plain;
  logic [8:0] difference_carried;
  logic [7:0] reverse_plain;
  logic [7:0] reverse_carried;
  logic       a_smaller;
  logic       swap;
  logic [7:0] distance;

  assign difference_plain = {1'b0, a_exponent[7:0]} - {1'b0, b[30:23]};
  assign difference_carried = {1'b0, a_exponent[7:0]} - {1'b0, b[30:23]} + 9'd1;
  assign reverse_plain = b[30:23] - a_exponent[7:0];
  assign reverse_carried = b[30:23] - a_exponent[7:0] - 8'd1;
  assign a_smaller = carry ? difference_carried[8] : difference_plain[8];
  assign swap = a_zero || a_smaller;

  always_comb begin
    if (a_smaller) begin
      distance = carry ? reverse_carried : reverse_plain;
    end else begin
      distance = carry ? difference_carried[7:0] : difference_plain[7:0];
    end
  end

  // find the exponent cases of the near path by equality alone
  // The second exponent plus and minus one come from the caller, so that the near path needs
  // no subtraction. A carry of the first operand moves it one case along. A carried first
  // operand is a power of two, and b one above it cancels at most one bit, which the far
  // path sums exactly, so b_above has no carried case.
  logic plain_equal;
  logic plain_above;
  logic plain_below;
  logic exponent_equal;
  logic a_above;
  logic b_above;

  assign plain_equal = a_exponent[7:0] == b[30:23];
  assign plain_above = a_exponent[7:0] == b_exponent_above;
  assign plain_below = a_exponent[7:0] == b_exponent_below;
  assign exponent_equal = !a_zero && (carry ? plain_below : plain_equal);
  assign a_above = !a_zero && (carry ? plain_equal : plain_above);
  assign b_above = plain_below;

  // order by exponent
  // At equal exponents the far path only adds and the near path tries both orders, so the
  // fraction compare is not needed.
  logic        big_sign;
  logic        small_sign;
  logic [7:0]  big_exponent;
  logic [23:0] big_significand;
  logic [23:0] small_significand;

  assign big_sign = swap ? b[31] : a_value_sign;
  assign small_sign = swap ? a_value_sign : b[31];
  assign big_exponent = swap ? b[30:23] : rounded_exponent;
  assign big_significand = swap ? {1'b1, b[22:0]} : {1'b1, rounded_fraction};
  assign small_significand = swap ? (a_zero ? 24'd0 : {1'b1, rounded_fraction})
                                  : (b_zero ? 24'd0 : {1'b1, b[22:0]});

  // split into near and far paths
  // Only a subtraction at a distance of 0 or 1 can cancel more than one leading bit, so
  // only that path needs the full normalization, and it needs no wide alignment.
  logic subtract;
  logic near;

  assign subtract = big_sign ^ small_sign;
  assign near = subtract && (exponent_equal || a_above || b_above);

  // align the smaller operand on the far path
  // Distances of 26 and more leave only the sticky bit, so the shift is clamped at 31.
  logic [4:0]  shift;
  logic [55:0] shifted;
  logic [27:0] small_aligned;
  logic [27:0] big_aligned;
  logic [27:0] far_raw;

  assign shift = distance[7:5] != 3'd0 ? 5'd31 : distance[4:0];
  assign shifted = {small_significand, 32'd0} >> shift;
  assign small_aligned = {1'b0, shifted[55:30], shifted[29:0] != 30'd0};
  assign big_aligned = {1'b0, big_significand, 3'b000};
  assign far_raw = subtract ? big_aligned - small_aligned : big_aligned + small_aligned;

  // normalize the far path by at most one place
  logic [25:0] far_normal;
  logic [4:0]  far_drop;

  always_comb begin
    if (far_raw[27]) begin
      far_normal = {far_raw[26:2], far_raw[1] | far_raw[0]};
      far_drop = 5'd0;
    end else if (far_raw[26]) begin
      far_normal = far_raw[25:0];
      far_drop = 5'd1;
    end else begin
      far_normal = {far_raw[24:0], 1'b0};
      far_drop = 5'd2;
    end
  end

  // subtract on the near path for each exponent case
  // Equal exponents (both ways), a one above b and b one above a are subtracted at once and
  // picked by the exponent case, so the subtraction does not wait for the order. A zero
  // first operand takes the case of b above a, which gives b.
  logic [23:0] a_near;
  logic [23:0] b_near;
  logic [25:0] near_equal;
  logic [24:0] near_equal_reverse;
  logic [24:0] near_a_above;
  logic [24:0] near_b_above;
  logic        near_negative;
  logic [24:0] near_raw;
  logic [4:0]  leading;
  logic [23:0] near_normal;

  assign a_near = a_zero ? 24'd0 : {1'b1, rounded_fraction};
  assign b_near = b_zero ? 24'd0 : {1'b1, b[22:0]};
  assign near_equal = {1'b0, a_near, 1'b0} - {1'b0, b_near, 1'b0};
  assign near_equal_reverse = {b_near, 1'b0} - {a_near, 1'b0};
  assign near_a_above = {a_near, 1'b0} - {1'b0, b_near};
  assign near_b_above = {b_near, 1'b0} - {1'b0, a_near};

  assign near_negative = exponent_equal && near_equal[25];

  always_comb begin
    if (exponent_equal) begin
      near_raw = near_negative ? near_equal_reverse : near_equal[24:0];
    end else if (a_above) begin
      near_raw = near_a_above;
    end else begin
      near_raw = near_b_above;
    end
  end

  always_comb begin
    leading = 5'd25;
    for (int i = 0; i < 25; i++) begin
      if (near_raw[i]) begin
        leading = 5'(24 - i);
      end
    end
  end

  assign near_normal = 24'(near_raw << leading);

  // hand over the normalized sum with its rounding decision
  // The exponent is left as a base and a drop, exponent_base - exponent_drop, so that a
  // caller can finish the subtraction in the next cycle. The near path has at most one bit
  // below the fraction and no sticky bits.
  assign sign = near && near_negative ? small_sign : big_sign;
  assign exponent_base = {2'b00, big_exponent} + {9'd0, !near};
  assign exponent_drop = near ? leading : far_drop;
  assign fraction = near ? near_normal[23:1] : far_normal[25:3];
  assign round_up = near ? near_normal[0] & near_normal[1]
                         : far_normal[2] & (far_normal[3] | far_normal[1] | far_normal[0]);

  // select special results
  always_comb begin
    special = 1'b1;
    if (a_nan || b_nan || (a_inf && b_inf && a_value_sign != b[31])) begin
      special_word = CanonicalNan;
    end else if (a_inf) begin
      special_word = {a_value_sign, 8'hFF, 23'd0};
    end else if (b_inf) begin
      special_word = {b[31], 8'hFF, 23'd0};
    end else if (a_zero && b_zero) begin
      special_word = {a_value_sign & b[31], 31'd0};
    end else begin
      special = near && near_raw == 25'd0;
      special_word = 32'h0000_0000;
    end
  end

endmodule
