// Miss decision against its in-slot mutant

module miss_slot_miter (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 slot_read,
  input  logic                 slot_last,
  input  logic                 slot_second,
  input  logic                 slot_carry,
  input  logic [1:0]           slot_carry_index,
  input  logic [3:0]           texel_fetch,
  input  logic [3:0][1:0]      texel_bank,
  input  logic [3:0][1:0]      texel_word,
  input  logic [3:0]           texel_second,
  input  logic [3:0][1:0]      texel_lead,
  input  logic [3:0][27:0]     texel_tag,
  input  logic [52:0]          slot_context,
  input  logic [3:0][28:0]     bank_tag_word,
  input  logic [3:0][31:0]     selected_word,
  input  logic [3:0]           match_any,
  input  logic [3:0][3:0]      match_index,
  input  logic [3:0]           match_capture,
  input  logic [3:0]           fill_tail,
  input  logic [127:0]         capture_data
);

  logic             release_original;
  logic [3:0]       new_fill_original;
  logic [3:0][1:0]  rank_original;
  logic             park_original;
  logic [3:0]       present_original;
  logic [3:0][31:0] park_word_original;
  logic [3:0][3:0]  wait_original;
  logic [3:0][31:0] merge_original;
  logic             hit_done_original;
  logic             carry_original;
  logic [1:0]       carry_index_original;
  logic [52:0]      context_original;

  logic             release_mutated;
  logic [3:0]       new_fill_mutated;
  logic [3:0][1:0]  rank_mutated;
  logic             park_mutated;
  logic [3:0]       present_mutated;
  logic [3:0][31:0] park_word_mutated;
  logic [3:0][3:0]  wait_mutated;
  logic [3:0][31:0] merge_mutated;
  logic             hit_done_mutated;
  logic             carry_mutated;
  logic [1:0]       carry_index_mutated;
  logic [52:0]      context_mutated;

  // Tie scan_en low, as in functional mode
  cg_miss_decision #(.PARKED_DEPTH (4)) u_original (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .slot_read (slot_read), .slot_last (slot_last), .slot_second (slot_second),
    .slot_carry (slot_carry), .slot_carry_index (slot_carry_index),
    .texel_fetch (texel_fetch), .texel_bank (texel_bank), .texel_word (texel_word),
    .texel_second (texel_second), .texel_lead (texel_lead), .texel_tag (texel_tag),
    .slot_context (slot_context), .bank_tag_word (bank_tag_word), .selected_word (selected_word),
    .match_any (match_any), .match_index (match_index), .match_capture (match_capture),
    .fill_tail (fill_tail), .capture_data (capture_data),
    .release_credit (release_original), .new_fill (new_fill_original),
    .new_fill_rank (rank_original), .park_write (park_original),
    .park_present (present_original), .park_word (park_word_original),
    .park_wait (wait_original), .merge_word_q (merge_original),
    .hit_done_q (hit_done_original), .carry_q (carry_original),
    .carry_index_q (carry_index_original), .context_q (context_original)
  );

  cg_miss_decision_mutated #(.PARKED_DEPTH (4)) u_mutated (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .slot_read (slot_read), .slot_last (slot_last), .slot_second (slot_second),
    .slot_carry (slot_carry), .slot_carry_index (slot_carry_index),
    .texel_fetch (texel_fetch), .texel_bank (texel_bank), .texel_word (texel_word),
    .texel_second (texel_second), .texel_lead (texel_lead), .texel_tag (texel_tag),
    .slot_context (slot_context), .bank_tag_word (bank_tag_word), .selected_word (selected_word),
    .match_any (match_any), .match_index (match_index), .match_capture (match_capture),
    .fill_tail (fill_tail), .capture_data (capture_data),
    .release_credit (release_mutated), .new_fill (new_fill_mutated),
    .new_fill_rank (rank_mutated), .park_write (park_mutated),
    .park_present (present_mutated), .park_word (park_word_mutated),
    .park_wait (wait_mutated), .merge_word_q (merge_mutated),
    .hit_done_q (hit_done_mutated), .carry_q (carry_mutated),
    .carry_index_q (carry_index_mutated), .context_q (context_mutated)
  );

  // Start both copies in the same state
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (u_original.merge_hit_q == u_mutated.merge_hit_q);
      assume (merge_original == merge_mutated);
      assume (hit_done_original == hit_done_mutated);
      assume (carry_original == carry_mutated);
      assume (carry_index_original == carry_index_mutated);
      assume (context_original == context_mutated);
    end
  end

  // Note which texels the last read slot held
  logic [3:0] slot_held;
  logic [3:0] held_q;
  logic       decide;

  assign decide = slot_read & slot_last;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_held[k] = texel_fetch[k] & (texel_second[k] == slot_second);
    end
  end

  always_ff @(posedge clk) begin
    if (slot_read) begin
      held_q <= slot_held;
    end
  end

  // Assume what the issue stage guarantees at a decision
  // The issue proof shows both: a texel read in the slot before is held there, and only the
  // synthesized texel of a corner quad is left unfetched.
  always_comb begin
    if (decide) begin
      for (int k = 0; k < 4; k++) begin
        assume (!texel_fetch[k] || slot_held[k] || held_q[k]);
        assume (texel_fetch[k] || (slot_context[52] && slot_context[51:50] == 2'(k)));
      end
    end
  end

  // Compare the decision, the parked entry and the hit record
  always_comb begin
    assert (release_original == release_mutated);
    assert (park_original == park_mutated);
    assert (new_fill_original == new_fill_mutated);
    assert (rank_original == rank_mutated);
    assert (hit_done_original == hit_done_mutated);
    assert (carry_original == carry_mutated);
    assert (carry_index_original == carry_index_mutated);
    assert (context_original == context_mutated);
    if (park_original) begin
      assert (present_original == present_mutated);
      assert (wait_original == wait_mutated);
      for (int k = 0; k < 4; k++) begin
        if (!(slot_context[52] && slot_context[51:50] == 2'(k))) begin
          assert (park_word_original[k] == park_word_mutated[k]);
        end
      end
    end
    if (hit_done_original) begin
      for (int k = 0; k < 4; k++) begin
        if (!(context_original[52] && context_original[51:50] == 2'(k))) begin
          assert (merge_original[k] == merge_mutated[k]);
        end
      end
    end
  end

  // Hold the merge registers of a texel equal once a read slot has held it
  always_comb begin
    if (started) begin
      for (int k = 0; k < 4; k++) begin
        if (held_q[k]) begin
          assert (u_original.merge_hit_q[k] == u_mutated.merge_hit_q[k]);
          assert (merge_original[k] == merge_mutated[k]);
        end
      end
    end
  end

endmodule
