// Miss decision, cycle 15

module cg_miss_decision #(
  parameter int PARKED_DEPTH = 8,
  parameter int PARK_INDEX_WIDTH = $clog2(PARKED_DEPTH),
  parameter int FILL_INDEX_WIDTH = $clog2(4 * PARKED_DEPTH)
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        slot_read,
  input  logic                        slot_last,
  input  logic                        slot_second,
  input  logic                        slot_carry,
  input  logic [PARK_INDEX_WIDTH-1:0] slot_carry_index,
  input  logic [3:0]                  texel_fetch,
  input  logic [3:0][1:0]             texel_bank,
  input  logic [3:0][1:0]             texel_word,
  input  logic [3:0]                  texel_second,
  input  logic [3:0][1:0]             texel_lead,
  input  logic [3:0][27:0]            texel_tag,
  input  logic [52:0]                 slot_context,

  input  logic [3:0][28:0]            bank_tag_word,
  input  logic [3:0][31:0]            selected_word,

  input  logic [3:0]                  match_any,
  input  logic [3:0][FILL_INDEX_WIDTH-1:0] match_index,
  input  logic [3:0]                  match_capture,
  input  logic [FILL_INDEX_WIDTH-1:0] fill_tail,
  input  logic [127:0]                capture_data,

  output logic                        release_credit,
  output logic [3:0]                  new_fill,
  output logic [3:0][1:0]             new_fill_rank,

  output logic                        park_write,
  output logic [3:0]                  park_present,
  output logic [3:0][31:0]            park_word,
  output logic [3:0][FILL_INDEX_WIDTH-1:0] park_wait,

  output logic [3:0][31:0]            merge_word_q,
  output logic                        hit_done_q,
  output logic                        carry_q,
  output logic [PARK_INDEX_WIDTH-1:0] carry_index_q,
  output logic [52:0]                 context_q
);

  logic [3:0][28:0] texel_tag_word;
  logic [3:0]       bank_hit;
  logic [3:0]       in_slot;
  logic [3:0]       hit_now;
  logic [3:0][31:0] word_now;
  logic [3:0]       texel_miss;
  logic             decide;
  logic             request_miss;
  logic [3:0]       merge_hit_q;
  logic [3:0]       merge_clk;
  logic             stage_clk;

  // Compare the tag of every texel against the word of its bank
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      texel_tag_word[k] = bank_tag_word[texel_bank[k]];
      bank_hit[k] = texel_tag_word[k][28] & (texel_tag_word[k][27:0] == texel_tag[k]);
      in_slot[k] = texel_fetch[k] & (texel_second[k] == slot_second);
      hit_now[k] = in_slot[k] ? bank_hit[k] : merge_hit_q[k];
      word_now[k] = in_slot[k] ? selected_word[k] : merge_word_q[k];
      texel_miss[k] = texel_fetch[k] & ~hit_now[k];
    end
  end

  // Decide once per request, at its last read slot
  assign decide = slot_read & slot_last;
  assign request_miss = |texel_miss;
  assign release_credit = decide & ~request_miss;
  assign park_write = decide & request_miss;

  // Send each missing block once, from the first texel of its block
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      new_fill[k] = decide & texel_miss[k] & ~match_any[k] & (texel_lead[k] == 2'(k));
    end
    new_fill_rank[0] = 2'd0;
    new_fill_rank[1] = 2'(new_fill[0]);
    new_fill_rank[2] = 2'(new_fill[0]) + 2'(new_fill[1]);
    new_fill_rank[3] = 2'(new_fill[0]) + 2'(new_fill[1]) + 2'(new_fill[2]);
  end

  // Build the parked entry, taking a fill captured at this very edge straight from its data
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      park_present[k] = ~texel_miss[k] | match_capture[k];
      if (texel_miss[k]) begin
        park_word[k] = capture_data[32 * texel_word[k] +: 32];
      end else begin
        park_word[k] = word_now[k];
      end
      if (match_any[k]) begin
        park_wait[k] = match_index[k];
      end else begin
        park_wait[k] = fill_tail + FILL_INDEX_WIDTH'(new_fill_rank[texel_lead[k]]);
      end
    end
  end

  // Keep the hit flags and words of the texels read so far
  for (genvar k = 0; k < 4; k++) begin : g_merge
    cg_clock_gate u_merge_gate (
      .clk          (clk),
      .enable       (slot_read & in_slot[k]),
      .scan_en      (scan_en),
      .reset_active (rst),
      .gated_clk    (merge_clk[k])
    );

    always_ff @(posedge merge_clk[k]) begin
      merge_hit_q[k]  <= bank_hit[k];
      merge_word_q[k] <= selected_word[k];
    end
  end

  // Texel-select stage
  always_ff @(posedge clk) begin
    if (rst) begin
      hit_done_q <= 1'b0;
      carry_q    <= 1'b0;
    end else begin
      hit_done_q <= release_credit;
      carry_q    <= slot_carry;
    end
  end

  cg_clock_gate u_stage_gate (
    .clk          (clk),
    .enable       (release_credit | slot_carry),
    .scan_en      (scan_en),
    .reset_active (rst),
    .gated_clk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    carry_index_q <= slot_carry_index;
    context_q     <= slot_context;
  end

endmodule
