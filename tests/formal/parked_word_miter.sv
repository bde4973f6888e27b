// Parked queue with a free word for the synthesized texel

module parked_word_miter (
  input  logic             clk,
  input  logic             rst,
  input  logic             write,
  input  logic [3:0]       write_present,
  input  logic [3:0][31:0] write_word,
  input  logic [31:0]      free_word,
  input  logic [3:0][3:0]  write_wait,
  input  logic [3:0][1:0]  write_word_index,
  input  logic [52:0]      write_context,
  input  logic             capture_valid,
  input  logic [3:0]       capture_id,
  input  logic [127:0]     capture_data,
  input  logic             carry_start,
  input  logic             release_entry,
  input  logic [1:0]       release_index
);

  logic [3:0][31:0] other_word;
  logic             available_original;
  logic [1:0]       candidate_original;
  logic [3:0][31:0] word_original;
  logic [52:0]      context_original;
  logic             empty_original;
  logic             available_other;
  logic [1:0]       candidate_other;
  logic [3:0][31:0] word_other;
  logic [52:0]      context_other;
  logic             empty_other;

  // Replace the word of the synthesized texel
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (write_context[52] && write_context[51:50] == 2'(k)) begin
        other_word[k] = free_word;
      end else begin
        other_word[k] = write_word[k];
      end
    end
  end

  // Tie scan_en low, as in functional mode
  cg_parked_queue #(.PARKED_DEPTH (4)) u_original (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .write (write), .write_present (write_present), .write_word (write_word),
    .write_wait (write_wait), .write_word_index (write_word_index),
    .write_context (write_context), .capture_valid (capture_valid),
    .capture_id (capture_id), .capture_data (capture_data),
    .carry_available (available_original), .carry_index (candidate_original),
    .carry_start (carry_start), .release_entry (release_entry),
    .release_index (release_index), .release_word (word_original),
    .release_context (context_original), .empty (empty_original)
  );

  cg_parked_queue_copy #(.PARKED_DEPTH (4)) u_other (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .write (write), .write_present (write_present), .write_word (other_word),
    .write_wait (write_wait), .write_word_index (write_word_index),
    .write_context (write_context), .capture_valid (capture_valid),
    .capture_id (capture_id), .capture_data (capture_data),
    .carry_available (available_other), .carry_index (candidate_other),
    .carry_start (carry_start), .release_entry (release_entry),
    .release_index (release_index), .release_word (word_other),
    .release_context (context_other), .empty (empty_other)
  );

  // Start both copies in the same state
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (u_original.word_q == u_other.word_q);
      assume (u_original.context_q == u_other.context_q);
      assume (u_original.present_q == u_other.present_q);
      assume (u_original.wait_q == u_other.wait_q);
      assume (u_original.word_index_q == u_other.word_index_q);
      assume (u_original.valid_q == u_other.valid_q);
      assume (u_original.leaving_q == u_other.leaving_q);
    end
  end

  // Compare the released entry except the word of its synthesized texel
  always_comb begin
    assert (available_original == available_other);
    assert (candidate_original == candidate_other);
    assert (context_original == context_other);
    assert (empty_original == empty_other);
    for (int k = 0; k < 4; k++) begin
      if (!(context_original[52] && context_original[51:50] == 2'(k))) begin
        assert (word_original[k] == word_other[k]);
      end
    end
  end

  // Hold every other register and every other word equal
  always_comb begin
    assert (u_original.context_q == u_other.context_q);
    assert (u_original.present_q == u_other.present_q);
    assert (u_original.wait_q == u_other.wait_q);
    assert (u_original.word_index_q == u_other.word_index_q);
    assert (u_original.valid_q == u_other.valid_q);
    assert (u_original.leaving_q == u_other.leaving_q);
    for (int e = 0; e < 4; e++) begin
      for (int k = 0; k < 4; k++) begin
        if (!(u_original.context_q[e][52] && u_original.context_q[e][51:50] == 2'(k))) begin
          assert (u_original.word_q[e][k] == u_other.word_q[e][k]);
        end
      end
    end
  end

endmodule
