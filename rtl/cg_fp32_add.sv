// FP32 adder, flush to zero, rounding left to the caller

module cg_fp32_add (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        special,
  output logic [31:0] special_word,
  output logic        sign,
  output logic [9:0]  exponent,
  output logic [22:0] fraction,
  output logic        round_up
);

  localparam logic [31:0] CanonicalNan = 32'h7FC0_0000;

  // classify operands
  logic a_zero;
  logic b_zero;
  logic a_inf;
  logic b_inf;
  logic a_nan;
  logic b_nan;

  assign a_zero = a[30:23] == 8'h00;
  assign b_zero = b[30:23] == 8'h00;
  assign a_inf = a[30:23] == 8'hFF && a[22:0] == 23'd0;
  assign b_inf = b[30:23] == 8'hFF && b[22:0] == 23'd0;
  assign a_nan = a[30:23] == 8'hFF && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hFF && b[22:0] != 23'd0;

  // order by exponent
  // At equal exponents the far path only adds and the near path tries both orders, so the
  // fraction compare is not needed.
  logic        swap;
  logic        big_sign;
  logic        small_sign;
  logic [7:0]  big_exponent;
  logic [23:0] big_significand;
  logic [23:0] small_significand;

  assign swap = b[30:23] > a[30:23];
  assign big_sign = swap ? b[31] : a[31];
  assign small_sign = swap ? a[31] : b[31];
  assign big_exponent = swap ? b[30:23] : a[30:23];
  assign big_significand = {1'b1, swap ? b[22:0] : a[22:0]};
  assign small_significand = (swap ? a_zero : b_zero) ? 24'd0 : {1'b1, swap ? a[22:0] : b[22:0]};

  // split into near and far paths
  // Only a subtraction at a distance of 0 or 1 can cancel more than one leading bit, so
  // only that path needs the full normalization, and it needs no wide alignment.
  logic [7:0] distance_ab;
  logic [7:0] distance_ba;
  logic [7:0] distance;
  logic       subtract;
  logic       near;

  assign distance_ab = a[30:23] - b[30:23];
  assign distance_ba = b[30:23] - a[30:23];
  assign distance = swap ? distance_ba : distance_ab;
  assign subtract = big_sign ^ small_sign;
  assign near = subtract && distance[7:1] == 7'd0;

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
  logic [9:0]  far_exponent;

  always_comb begin
    if (far_raw[27]) begin
      far_normal = {far_raw[26:2], far_raw[1] | far_raw[0]};
      far_exponent = {2'b00, big_exponent} + 10'd1;
    end else if (far_raw[26]) begin
      far_normal = far_raw[25:0];
      far_exponent = {2'b00, big_exponent};
    end else begin
      far_normal = {far_raw[24:0], 1'b0};
      far_exponent = {2'b00, big_exponent} - 10'd1;
    end
  end

  // subtract on the near path, both ways at equal exponents
  logic [25:0] near_forward;
  logic [24:0] near_reverse;
  logic        near_negative;
  logic [24:0] near_raw;
  logic [4:0]  leading;
  logic [23:0] near_normal;
  logic [9:0]  near_exponent;

  assign near_forward = {1'b0, big_significand, 1'b0}
                      - {1'b0, distance[0] ? {1'b0, small_significand} : {small_significand, 1'b0}};
  assign near_reverse = {small_significand, 1'b0} - {big_significand, 1'b0};
  assign near_negative = near_forward[25];
  assign near_raw = near_negative ? near_reverse : near_forward[24:0];

  always_comb begin
    leading = 5'd25;
    for (int i = 0; i < 25; i++) begin
      if (near_raw[i]) begin
        leading = 5'(24 - i);
      end
    end
  end

  assign near_normal = 24'(near_raw << leading);
  assign near_exponent = {2'b00, big_exponent} - {5'd0, leading};

  // hand over the normalized sum with its rounding decision
  // The near path has at most one bit below the fraction and no sticky bits.
  assign sign = near && near_negative ? small_sign : big_sign;
  assign exponent = near ? near_exponent : far_exponent;
  assign fraction = near ? near_normal[23:1] : far_normal[25:3];
  assign round_up = near ? near_normal[0] & near_normal[1]
                         : far_normal[2] & (far_normal[3] | far_normal[1] | far_normal[0]);

  // select special results
  always_comb begin
    special = 1'b1;
    if (a_nan || b_nan || (a_inf && b_inf && a[31] != b[31])) begin
      special_word = CanonicalNan;
    end else if (a_inf) begin
      special_word = a;
    end else if (b_inf) begin
      special_word = b;
    end else if (a_zero && b_zero) begin
      special_word = {a[31] & b[31], 31'd0};
    end else begin
      special = near && near_raw == 25'd0;
      special_word = 32'h0000_0000;
    end
  end

endmodule
