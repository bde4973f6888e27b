// Texel record to the output datapath, cycle 16

module cg_texel_output (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             hit_done,
  input  logic [3:0][31:0] hit_word,
  input  logic [52:0]      hit_context,
  input  logic             carry,
  input  logic [3:0][31:0] carry_word,
  input  logic [52:0]      carry_context,

  output logic             tx_valid,
  output logic [3:0][31:0] tx_texel,
  output logic [2:0][31:0] tx_operand,
  output logic             tx_corner,
  output logic [1:0]       tx_synth,
  output logic [1:0]       tx_format,
  output logic [1:0]       tx_select,
  output logic             tx_compare_enable,
  output logic [2:0]       tx_compare_func,
  output logic [31:0]      tx_depth_ref,
  output logic [9:0]       tx_tag
);

  logic texel_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= hit_done | carry;
    end
  end

  cg_clock_gate u_texel_gate (
    .clk          (clk),
    .enable       (hit_done | carry),
    .scan_en      (scan_en),
    .reset_active (rst),
    .gated_clk    (texel_clk)
  );

  // A hit and a parked entry never meet in one slot
  always_ff @(posedge texel_clk) begin
    if (carry) begin
      tx_texel <= carry_word;
      {tx_corner, tx_synth, tx_format, tx_select, tx_compare_enable, tx_compare_func,
       tx_depth_ref, tx_tag} <= carry_context;
    end else begin
      tx_texel <= hit_word;
      {tx_corner, tx_synth, tx_format, tx_select, tx_compare_enable, tx_compare_func,
       tx_depth_ref, tx_tag} <= hit_context;
    end
  end

  // place the corner operands
  // The three fetched texels of a corner quad leave in ascending gather order on a register
  // of their own, so that the average in cycle 17 starts without a select.
  logic [3:0][31:0] next_word;
  logic             next_corner;
  logic [1:0]       next_synth;
  logic             operand_clk;

  assign next_word = carry ? carry_word : hit_word;
  assign next_corner = carry ? carry_context[52] : hit_context[52];
  assign next_synth = carry ? carry_context[51:50] : hit_context[51:50];

  cg_clock_gate u_operand_gate (
    .clk          (clk),
    .enable       ((hit_done | carry) & next_corner),
    .scan_en      (scan_en),
    .reset_active (rst),
    .gated_clk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    tx_operand[0] <= next_synth == 2'd0 ? next_word[1] : next_word[0];
    tx_operand[1] <= next_synth <= 2'd1 ? next_word[2] : next_word[1];
    tx_operand[2] <= next_synth == 2'd3 ? next_word[2] : next_word[3];
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(hit_done && carry));
    end
  end

endmodule
