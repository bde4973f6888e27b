// Issue stage and slot record seen at the miss decision

module issue_slot_check (
  input  logic             clk,
  input  logic             rst,
  input  logic             fe_valid,
  input  logic [3:0]       fe_fetch,
  input  logic [3:0][1:0]  fe_bank,
  input  logic [3:0][35:0] fe_block,
  input  logic [3:0][1:0]  fe_word,
  input  logic [1:0]       fe_format,
  input  logic [1:0]       fe_select,
  input  logic             fe_compare_enable,
  input  logic [2:0]       fe_compare_func,
  input  logic [31:0]      fe_depth_ref,
  input  logic [9:0]       fe_tag,
  input  logic             clear_busy,
  input  logic             fill_pending,
  input  logic             carry_available,
  input  logic [1:0]       carry_index,
  input  logic             park_release_decision,
  input  logic             park_release_free,
  input  logic             result_credit_available
);

  localparam int SLOT_WIDTH = 2 + 2 + 4 * 44 + 53;

  logic             fe_stall;
  logic             take;
  logic             start;
  logic             fill_start;
  logic             carry_start;
  logic [3:0]       bank_read;
  logic [3:0][7:0]  bank_read_set;
  logic             issue_read;
  logic             issue_last;
  logic             issue_second;
  logic             issue_carry;
  logic [1:0]       issue_carry_index;
  logic [3:0]       issue_fetch;
  logic [3:0][1:0]  issue_bank;
  logic [3:0][1:0]  issue_word;
  logic [3:0]       issue_texel_second;
  logic [3:0][1:0]  issue_lead;
  logic [3:0][7:0]  issue_set;
  logic [3:0][27:0] issue_tag;
  logic [52:0]      issue_context;

  logic             middle_read;
  logic [SLOT_WIDTH-1:0] middle_payload;
  logic             decide_read;
  logic             decide_carry;
  logic             decide_last;
  logic             decide_second;
  logic [1:0]       decide_carry_index;
  logic [3:0]       decide_fetch;
  logic [3:0][1:0]  decide_bank;
  logic [3:0][1:0]  decide_word;
  logic [3:0]       decide_texel_second;
  logic [3:0][1:0]  decide_lead;
  logic [3:0][7:0]  decide_set;
  logic [3:0][27:0] decide_tag;
  logic [52:0]      decide_context;

  // Tie scan_en low, as in functional mode
  cg_issue_checked #(.PARKED_DEPTH (4)) u_issue (
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (1'b0),
    .fe_valid                (fe_valid),
    .fe_fetch                (fe_fetch),
    .fe_bank                 (fe_bank),
    .fe_block                (fe_block),
    .fe_word                 (fe_word),
    .fe_format               (fe_format),
    .fe_select               (fe_select),
    .fe_compare_enable       (fe_compare_enable),
    .fe_compare_func         (fe_compare_func),
    .fe_depth_ref            (fe_depth_ref),
    .fe_tag                  (fe_tag),
    .fe_stall                (fe_stall),
    .take                    (take),
    .clear_busy              (clear_busy),
    .fill_pending            (fill_pending),
    .carry_available         (carry_available),
    .carry_index             (carry_index),
    .park_release_decision   (park_release_decision),
    .park_release_free       (park_release_free),
    .result_credit_available (result_credit_available),
    .start                   (start),
    .fill_start              (fill_start),
    .carry_start             (carry_start),
    .bank_read               (bank_read),
    .bank_read_set           (bank_read_set),
    .slot_read_q             (issue_read),
    .slot_last_q             (issue_last),
    .slot_second_q           (issue_second),
    .slot_carry_q            (issue_carry),
    .slot_carry_index_q      (issue_carry_index),
    .texel_fetch_q           (issue_fetch),
    .texel_bank_q            (issue_bank),
    .texel_word_q            (issue_word),
    .texel_second_q          (issue_texel_second),
    .texel_lead_q            (issue_lead),
    .texel_set_q             (issue_set),
    .texel_tag_q             (issue_tag),
    .context_q               (issue_context)
  );

  // Pack the slot record as the cache does
  cg_slot_pipe #(.WIDTH (SLOT_WIDTH)) u_slot_pipe (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .read             (issue_read),
    .carry            (issue_carry),
    .payload          ({issue_last, issue_second, issue_carry_index, issue_fetch, issue_bank,
                        issue_word, issue_texel_second, issue_lead, issue_set, issue_tag,
                        issue_context}),
    .read_middle_q    (middle_read),
    .payload_middle_q (middle_payload),
    .read_q           (decide_read),
    .carry_q          (decide_carry),
    .payload_q        ({decide_last, decide_second, decide_carry_index, decide_fetch, decide_bank,
                        decide_word, decide_texel_second, decide_lead, decide_set, decide_tag,
                        decide_context})
  );

  // Hold reset for the first seven edges
  // The first edge can find a gate latch closed, and the slot record takes three more edges to
  // reach the decision through open gates. The reset of the block is far longer.
  logic [2:0] edges = 3'd0;
  logic       started;

  assign started = edges == 3'd7;

  always_ff @(posedge clk) begin
    if (!started) begin
      edges <= edges + 3'd1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // Leave at most one texel unfetched
  // The quad former never flags both sides of one axis, so only one texel can be off the face
  // in both directions (quad_off.sby). The two registers between it and fe_fetch load only from
  // it, and their gates are open in reset.
  always_comb begin
    assume ($countones(~fe_fetch) <= 1);
  end

  // Note which texels the last read slot held
  logic [3:0] slot_held;
  logic [3:0] held_q;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_held[k] = decide_fetch[k] & (decide_texel_second[k] == decide_second);
    end
  end

  always_ff @(posedge clk) begin
    if (decide_read) begin
      held_q <= slot_held;
    end
  end

  // Unpack the middle slot record
  logic             middle_last;
  logic             middle_second;
  logic [1:0]       middle_carry_index;
  logic [3:0]       middle_fetch;
  logic [3:0][1:0]  middle_bank;
  logic [3:0][1:0]  middle_word;
  logic [3:0]       middle_texel_second;
  logic [3:0][1:0]  middle_lead;
  logic [3:0][7:0]  middle_set;
  logic [3:0][27:0] middle_tag;
  logic [52:0]      middle_context;

  assign {middle_last, middle_second, middle_carry_index, middle_fetch, middle_bank, middle_word,
          middle_texel_second, middle_lead, middle_set, middle_tag, middle_context} = middle_payload;

  // Check what the miss decision assumes at a decision
  always_comb begin
    if (edges >= 3'd4 && decide_read && decide_last) begin
      for (int k = 0; k < 4; k++) begin
        assert (!decide_fetch[k] || slot_held[k] || held_q[k]);
        assert (decide_fetch[k] || (decide_context[52] && decide_context[51:50] == 2'(k)));
      end
    end
  end

  // Keep the synthesized texel in step with the fetch flags at every stage
  // Each stage holds a record of its own once the reset has passed it through an open gate.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (edges >= 3'd1 && u_issue.skid_valid_q) begin
        assert (u_issue.fetch[k] || (u_issue.corner && u_issue.synth == 2'(k)));
      end
      if (edges >= 3'd2) begin
        assert (issue_fetch[k] || (issue_context[52] && issue_context[51:50] == 2'(k)));
      end
      if (edges >= 3'd3) begin
        assert (middle_fetch[k] || (middle_context[52] && middle_context[51:50] == 2'(k)));
      end
      if (edges >= 3'd4) begin
        assert (decide_fetch[k] || (decide_context[52] && decide_context[51:50] == 2'(k)));
      end
    end
  end

  // Mark only the first slot of a conflict as not last
  always_comb begin
    if (edges >= 3'd1) begin
      if (issue_read) begin
        assert (issue_second ? issue_last : issue_last == ~|issue_texel_second);
      end
      if (middle_read) begin
        assert (middle_second ? middle_last : middle_last == ~|middle_texel_second);
      end
      if (decide_read) begin
        assert (decide_second ? decide_last : decide_last == ~|decide_texel_second);
      end
    end
  end

  // Keep the first slot of a request as the latest read until its second slot
  logic [3:0] skid_held;

  assign skid_held = u_issue.fetch & ~u_issue.second;

  always_comb begin
    if (edges >= 3'd1) begin
      if (u_issue.skid_valid_q && u_issue.skid_phase_q) begin
        if (issue_read) begin
          assert (!issue_second && issue_fetch == u_issue.fetch
                  && issue_texel_second == u_issue.second);
        end else if (middle_read) begin
          assert (!middle_second && middle_fetch == u_issue.fetch
                  && middle_texel_second == u_issue.second);
        end else if (decide_read) begin
          assert (!decide_second && decide_fetch == u_issue.fetch
                  && decide_texel_second == u_issue.second);
        end else begin
          assert (held_q == skid_held);
        end
      end
      if (issue_read && issue_second) begin
        if (middle_read) begin
          assert (!middle_second && middle_fetch == issue_fetch
                  && middle_texel_second == issue_texel_second);
        end else if (decide_read) begin
          assert (!decide_second && decide_fetch == issue_fetch
                  && decide_texel_second == issue_texel_second);
        end else begin
          assert (held_q == (issue_fetch & ~issue_texel_second));
        end
      end
      if (middle_read && middle_second) begin
        if (decide_read) begin
          assert (!decide_second && decide_fetch == middle_fetch
                  && decide_texel_second == middle_texel_second);
        end else begin
          assert (held_q == (middle_fetch & ~middle_texel_second));
        end
      end
      if (decide_read && decide_second) begin
        assert (held_q == (decide_fetch & ~decide_texel_second));
      end
    end
  end

endmodule
