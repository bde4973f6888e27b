// Result buffer with a free word while out_valid is low

module result_word_miter (
  input  logic         clk,
  input  logic         rst,
  input  logic         out_valid,
  input  logic [127:0] out_data,
  input  logic [127:0] free_data,
  input  logic [9:0]   out_tag,
  input  logic         res_ready,
  input  logic         start
);

  localparam int RESULT_DEPTH = 15;
  localparam int STORE_DEPTH = RESULT_DEPTH - 1;

  logic [127:0] other_data;
  logic         valid_original;
  logic [137:0] data_original;
  logic         credit_original;
  logic         valid_other;
  logic [137:0] data_other;
  logic         credit_other;

  // Replace the data of every cycle without a result
  assign other_data = out_valid ? out_data : free_data;

  // Tie scan_en low, as in functional mode
  cg_result_buffer #(.RESULT_DEPTH (RESULT_DEPTH)) u_original (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_tag          (out_tag),
    .res_valid        (valid_original),
    .res_ready        (res_ready),
    .res_data         (data_original),
    .start            (start),
    .credit_available (credit_original)
  );

  cg_result_buffer_copy #(.RESULT_DEPTH (RESULT_DEPTH)) u_other (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .out_valid        (out_valid),
    .out_data         (other_data),
    .out_tag          (out_tag),
    .res_valid        (valid_other),
    .res_ready        (res_ready),
    .res_data         (data_other),
    .start            (start),
    .credit_available (credit_other)
  );

  // Start in the power-on reset
  logic [1:0] edges = 2'd0;
  logic       started;

  always_ff @(posedge clk) begin
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  assign started = edges == 2'd2;

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // Note the entries written by a result since the reset
  logic [STORE_DEPTH-1:0] written;

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
    end else begin
      written <= written | u_original.push_entry;
    end
  end

  // Hold the control of both copies equal
  // The pointers and counts feed back into themselves, so opt_merge cannot share them.
  always_comb begin
    if (started) begin
      assert (u_original.head_q == u_other.head_q);
      assert (u_original.tail_q == u_other.tail_q);
      assert (u_original.count_q == u_other.count_q);
      assert (u_original.credit_q == u_other.credit_q);
      assert (u_original.res_valid == u_other.res_valid);
      assert (u_original.u_output_gate.u_icg.enable_latched == u_other.u_output_gate.u_icg.enable_latched);
    end
  end

  // Hold the queue pointers to the count
  // Once every entry holds a result, a push into a full store can no longer read back an
  // entry from the reset, so the pointers are only tied together before that.
  logic [4:0] stored;
  logic [4:0] tail_sum;
  logic [3:0] tail_expected;

  assign stored = 5'($countones(u_original.count_q));
  assign tail_sum = 5'(u_original.head_q) + stored;
  assign tail_expected = tail_sum >= 5'(STORE_DEPTH) ? 4'(tail_sum - 5'(STORE_DEPTH)) : 4'(tail_sum);

  always_comb begin
    if (started) begin
      assert (u_original.head_q < 4'(STORE_DEPTH));
      assert (u_original.tail_q < 4'(STORE_DEPTH));
      for (int i = 0; i < STORE_DEPTH - 1; i++) begin
        assert (!u_original.count_q[i + 1] || u_original.count_q[i]);
      end
      assert (&written || u_original.tail_q == tail_expected);
    end
  end

  // Hold every stored result equal
  for (genvar e = 0; e < STORE_DEPTH; e++) begin : g_entry
    logic [4:0] offset;

    assign offset = e >= u_original.head_q ? 5'(e) - 5'(u_original.head_q)
                                           : 5'(e) + 5'(STORE_DEPTH) - 5'(u_original.head_q);

    always_comb begin
      if (started) begin
        if (offset < stored) begin
          assert (written[e]);
        end
        assert (u_original.g_entry[e].u_entry_gate.u_icg.enable_latched == u_other.g_entry[e].u_entry_gate.u_icg.enable_latched);
        if (written[e]) begin
          assert (u_original.store_q[e] == u_other.store_q[e]);
        end
      end
    end
  end

  // Compare every result offered on the port
  always_comb begin
    if (started && valid_original) begin
      assert (data_original == data_other);
    end
  end

endmodule
