// Projection onto the face

module cg_projection (
  input  logic [6:0]  stage_clk,
  input  logic [7:0]  major_exp,
  input  logic [22:0] major_fraction,
  input  logic [6:0]  seed_index,
  input  logic        s_negative,
  input  logic [7:0]  s_exp,
  input  logic [23:0] s_significand,
  input  logic        t_negative,
  input  logic [7:0]  t_exp,
  input  logic [23:0] t_significand,
  input  logic [3:0]  log2_size,
  output logic [15:0] s_grid,
  output logic [15:0] t_grid
);

  localparam int CARRY = 4;

  logic [27:0] reciprocal;
  logic [65:0] carry_q [CARRY];
  logic [1:0]  negative_q6;
  logic [7:0]  s_shift_q6;
  logic [7:0]  t_shift_q6;
  logic [23:0] s_significand_q6;
  logic [23:0] t_significand_q6;
  logic [25:0] s_triple_q6;
  logic [26:0] s_quintuple_q6;
  logic [26:0] s_septuple_q6;
  logic [25:0] t_triple_q6;
  logic [26:0] t_quintuple_q6;
  logic [26:0] t_septuple_q6;
  logic [4:0]  grid_shift;
  logic [30:0] grid_ones;
  logic [33:0] s_top;
  logic [33:0] s_middle;
  logic [33:0] s_bottom;
  logic [33:0] t_top;
  logic [33:0] t_middle;
  logic [33:0] t_bottom;
  logic [1:0]  negative_q7;
  logic [3:0]  log2_size_q7;
  logic [7:0]  s_shift_q7;
  logic [7:0]  t_shift_q7;
  logic [32:0] s_top_q7;
  logic [33:0] s_middle_q7;
  logic [23:0] s_bottom_q7;
  logic [32:0] t_top_q7;
  logic [33:0] t_middle_q7;
  logic [23:0] t_bottom_q7;
  logic [42:0] s_sum;
  logic [42:0] t_sum;
  logic [1:0]  negative_q8;
  logic [14:1] size_bit_q8;
  logic [13:1] size_mask_q8;
  logic [14:0] s_select_q8;
  logic [14:0] t_select_q8;
  logic [30:0] s_window_q8;
  logic [30:0] t_window_q8;
  logic [30:0] s_quotient_q8;
  logic [30:0] t_quotient_q8;
  logic [13:0] s_part;
  logic [13:0] t_part;
  logic        s_sticky;
  logic        t_sticky;
  logic [13:0] s_complement;
  logic [13:0] t_complement;

  // Decode the total shift d + k, 16 to 30, as a one-hot; 31 and above leave nothing
  function automatic logic [14:0] shift_select(input logic [7:0] difference, input logic [4:0] shift);
    logic [8:0] total;
    total = 9'(difference) + 9'(shift);
    for (int j = 0; j < 15; j++) begin
      shift_select[j] = (total == 9'(16 + j));
    end
  endfunction

  // Mark the bits of the quotient that the ratio keeps below the grid step, d to d + k - 1
  function automatic logic [30:0] sticky_window(input logic [7:0] difference, input logic [30:0] ones);
    if (difference < 8'd31) begin
      sticky_window = ones << difference;
    end else begin
      sticky_window = '0;
    end
  endfunction

  // Shift the quotient down by the one-hot total shift
  function automatic logic [13:0] shift_down(input logic [30:0] value, input logic [14:0] select);
    logic [13:0] shifted;
    shifted = '0;
    for (int j = 0; j < 15; j++) begin
      shifted = shifted | ({14{select[j]}} & 14'(value >> (16 + j)));
    end
    return shifted;
  endfunction

  // Pick digit times the significand from its ready multiples
  function automatic logic [26:0] pick_multiple(input logic [2:0] digit, input logic [23:0] single,
                                                input logic [25:0] triple, input logic [26:0] quintuple,
                                                input logic [26:0] septuple);
    case (digit)
      3'd0:    pick_multiple = 27'd0;
      3'd1:    pick_multiple = 27'(single);
      3'd2:    pick_multiple = 27'({single, 1'b0});
      3'd3:    pick_multiple = 27'(triple);
      3'd4:    pick_multiple = 27'({single, 2'b00});
      3'd5:    pick_multiple = quintuple;
      3'd6:    pick_multiple = 27'({triple, 1'b0});
      default: pick_multiple = septuple;
    endcase
  endfunction

  // Multiply the significand by up to 10 bits of y2, one radix-8 digit a row
  function automatic logic [33:0] multiply(input logic [9:0] multiplier, input logic [23:0] single,
                                           input logic [25:0] triple, input logic [26:0] quintuple,
                                           input logic [26:0] septuple);
    logic [2:0] digit;
    multiply = '0;
    for (int j = 0; j < 4; j++) begin
      digit    = 3'(multiplier >> (3 * j));
      multiply = multiply + (34'(pick_multiple(digit, single, triple, quintuple, septuple)) << (3 * j));
    end
  endfunction

  cg_reciprocal u_reciprocal (
    .stage_clk  (stage_clk[3:0]),
    .fraction   (major_fraction),
    .seed_index (seed_index),
    .reciprocal (reciprocal)
  );

  // Stage 3: exponent differences
  cg_stage_register #(
    .WIDTH (66)
  ) u_carry_3 (
    .stage_clk (stage_clk[0]),
    .d         ({t_negative, s_negative, major_exp - s_exp, major_exp - t_exp,
                 s_significand, t_significand}),
    .q         (carry_q[0])
  );

  // Stages 4 to 6: wait for the reciprocal
  for (genvar k = 1; k < CARRY; k++) begin : g_carry
    cg_stage_register #(
      .WIDTH (66)
    ) u_carry (
      .stage_clk (stage_clk[k]),
      .d         (carry_q[k-1]),
      .q         (carry_q[k])
    );
  end

  assign {negative_q6, s_shift_q6, t_shift_q6, s_significand_q6, t_significand_q6} = carry_q[CARRY-1];

  // Stage 6: 3, 5 and 7 times each significand, for the radix-8 digits of y2
  always_ff @(posedge stage_clk[3]) begin
    s_triple_q6    <= 26'(carry_q[CARRY-2][47:24]) * 26'd3;
    s_quintuple_q6 <= 27'(carry_q[CARRY-2][47:24]) * 27'd5;
    s_septuple_q6  <= 27'(carry_q[CARRY-2][47:24]) * 27'd7;
    t_triple_q6    <= 26'(carry_q[CARRY-2][23:0]) * 26'd3;
    t_quintuple_q6 <= 27'(carry_q[CARRY-2][23:0]) * 27'd5;
    t_septuple_q6  <= 27'(carry_q[CARRY-2][23:0]) * 27'd7;
  end

  // Stage 7: sc*y2 and tc*y2 as three partial products each, from 9, 10 and 9 bits of y2
  // The lowest product only carries into bit 9 of the sum, so its low 9 bits are dropped here.
  assign s_top    = multiply({1'b0, reciprocal[27:19]}, s_significand_q6, s_triple_q6, s_quintuple_q6,
                             s_septuple_q6);
  assign s_middle = multiply(reciprocal[18:9], s_significand_q6, s_triple_q6, s_quintuple_q6,
                             s_septuple_q6);
  assign s_bottom = multiply({1'b0, reciprocal[8:0]}, s_significand_q6, s_triple_q6, s_quintuple_q6,
                             s_septuple_q6);
  assign t_top    = multiply({1'b0, reciprocal[27:19]}, t_significand_q6, t_triple_q6, t_quintuple_q6,
                             t_septuple_q6);
  assign t_middle = multiply(reciprocal[18:9], t_significand_q6, t_triple_q6, t_quintuple_q6,
                             t_septuple_q6);
  assign t_bottom = multiply({1'b0, reciprocal[8:0]}, t_significand_q6, t_triple_q6, t_quintuple_q6,
                             t_septuple_q6);

  always_ff @(posedge stage_clk[4]) begin
    negative_q7   <= negative_q6;
    log2_size_q7  <= log2_size;
    s_shift_q7    <= s_shift_q6;
    t_shift_q7    <= t_shift_q6;
    s_top_q7      <= s_top[32:0];
    s_middle_q7   <= s_middle;
    s_bottom_q7   <= s_bottom[32:9];
    t_top_q7      <= t_top[32:0];
    t_middle_q7   <= t_middle;
    t_bottom_q7   <= t_bottom[32:9];
  end

  // Stage 8: sum the partial products, decode the shifts beside the sum
  assign s_sum = {s_top_q7, 10'd0} + 43'(s_middle_q7) + 43'(s_bottom_q7);
  assign t_sum = {t_top_q7, 10'd0} + 43'(t_middle_q7) + 43'(t_bottom_q7);

  // Grid step k = 30 - L and its low k ones
  assign grid_shift = 5'd30 - 5'(log2_size_q7);
  assign grid_ones  = (31'd1 << grid_shift) - 31'd1;

  always_ff @(posedge stage_clk[5]) begin
    negative_q8   <= negative_q7;
    size_bit_q8   <= 14'((15'd1 << log2_size_q7) >> 1);
    size_mask_q8  <= 13'(((15'd1 << log2_size_q7) - 15'd1) >> 1);
    s_select_q8   <= shift_select(s_shift_q7, grid_shift);
    t_select_q8   <= shift_select(t_shift_q7, grid_shift);
    s_window_q8   <= sticky_window(s_shift_q7, grid_ones);
    t_window_q8   <= sticky_window(t_shift_q7, grid_ones);
    s_quotient_q8 <= s_sum[42:12];
    t_quotient_q8 <= t_sum[42:12];
  end

  // Stage 9: grid position G, from the quotient Q in one shift.
  // The ratio R = Q >> d gives G = floor((2^30 +- R) / 2^k), so G is found from Q >> (d + k) and
  // from whether any of the bits d to d + k - 1 of Q is set. R stays below 2^30, so Q >> (d + k)
  // stays below 2^L. G is then 2^L + (R >> k) on the positive side, an OR, and 2^L - (R >> k) - sticky
  // on the negative side, the complement within L bits plus one unless a lost bit was set.
  assign s_part       = shift_down(s_quotient_q8, s_select_q8);
  assign t_part       = shift_down(t_quotient_q8, t_select_q8);
  assign s_sticky     = |(s_quotient_q8 & s_window_q8);
  assign t_sticky     = |(t_quotient_q8 & t_window_q8);
  assign s_complement = ~s_part & {size_mask_q8, 1'b1};
  assign t_complement = ~t_part & {size_mask_q8, 1'b1};

  always_ff @(posedge stage_clk[6]) begin
    if (negative_q8[0]) begin
      s_grid <= 16'(s_complement) + 16'(!s_sticky);
    end else begin
      s_grid <= 16'({size_bit_q8, 1'b0} | {1'b0, s_part});
    end
    if (negative_q8[1]) begin
      t_grid <= 16'(t_complement) + 16'(!t_sticky);
    end else begin
      t_grid <= 16'({size_bit_q8, 1'b0} | {1'b0, t_part});
    end
  end

endmodule
