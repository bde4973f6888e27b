// Outstanding-fill list

module cg_fill_list #(
  parameter int PARKED_DEPTH = 8,
  parameter int FILL_INDEX_WIDTH = $clog2(4 * PARKED_DEPTH)
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  input  logic                             early_read,
  input  logic                             slot_read,
  input  logic [3:0][7:0]                  early_set,
  input  logic [3:0][27:0]                 early_tag,
  input  logic [3:0][1:0]                  texel_bank,
  input  logic [3:0][7:0]                  texel_set,
  input  logic [3:0][27:0]                 texel_tag,
  output logic [3:0]                       match_any,
  output logic [3:0][FILL_INDEX_WIDTH-1:0] match_index,
  output logic [3:0]                       match_capture,

  input  logic [3:0]                       new_fill,
  input  logic [3:0][1:0]                  new_fill_rank,
  output logic [FILL_INDEX_WIDTH-1:0]      tail,

  output logic                             send_available,
  output logic [35:0]                      send_block,
  input  logic                             send_advance,

  input  logic                             return_advance,
  output logic [FILL_INDEX_WIDTH-1:0]      return_id,
  output logic [1:0]                       return_bank,
  output logic [7:0]                       return_set,
  output logic [27:0]                      return_tag,

  input  logic                             capture_valid,
  input  logic [FILL_INDEX_WIDTH-1:0]      capture_id,

  output logic                             empty
);

  localparam int FILL_DEPTH = 2 ** FILL_INDEX_WIDTH;
  localparam int POINTER_WIDTH = FILL_INDEX_WIDTH + 1;

  logic [FILL_DEPTH-1:0]          valid_q;
  logic [FILL_DEPTH-1:0][1:0]     bank_q;
  logic [FILL_DEPTH-1:0][7:0]     set_q;
  logic [FILL_DEPTH-1:0][27:0]    tag_q;
  logic [POINTER_WIDTH-1:0]       tail_q;
  logic [POINTER_WIDTH-1:0]       send_q;
  logic [POINTER_WIDTH-1:0]       return_q;
  logic [FILL_INDEX_WIDTH-1:0]    head_q;

  logic [3:0][FILL_DEPTH-1:0]     match;
  logic [3:0][FILL_DEPTH-1:0]     early_match;
  logic [3:0][FILL_DEPTH-1:0]     early_match_q;
  logic [3:0][3:0]                late_match;
  logic [FILL_DEPTH-1:0]          last_push_q;
  logic                           early_clk;
  logic                           last_clk;
  logic [3:0]                     last_valid_q;
  logic [3:0][7:0]                last_set_q;
  logic [3:0][27:0]               last_tag_q;
  logic [FILL_DEPTH-1:0][1:0]     last_offset_q;
  logic [FILL_DEPTH-1:0]          capture_entry;
  logic [FILL_DEPTH-1:0]          push_entry;
  logic [FILL_DEPTH-1:0][1:0]     push_offset;
  logic [FILL_DEPTH-1:0]          tail_hot_q;
  logic [FILL_DEPTH-1:0]          tail_hot_next;
  logic [3:0]                     ordered_valid;
  logic [3:0][1:0]                ordered_bank;
  logic [3:0][7:0]                ordered_set;
  logic [3:0][27:0]               ordered_tag;
  logic [2:0]                     push_count;
  logic [FILL_DEPTH-1:0]          entry_clk;

  assign tail = tail_q[FILL_INDEX_WIDTH-1:0];
  assign return_id = return_q[FILL_INDEX_WIDTH-1:0];
  assign empty = ~|valid_q;

  // Compare the blocks of the slot in cycle 14 with the list a cycle ahead. Compare the block
  // address alone, because overlapping descriptors can place one block in two banks.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int e = 0; e < FILL_DEPTH; e++) begin
        early_match[k][e] = valid_q[e] & (set_q[e] == early_set[k]) & (tag_q[e] == early_tag[k]);
      end
    end
  end

  cg_clock_gate u_early_gate (
    .clk          (clk),
    .enable       (early_read),
    .scan_en      (scan_en),
    .reset_active (rst),
    .gated_clk    (early_clk)
  );

  always_ff @(posedge early_clk) begin
    early_match_q <= early_match;
  end

  always_ff @(posedge clk) begin
    last_push_q  <= push_entry;
    last_valid_q <= ordered_valid;
  end

  cg_clock_gate u_last_gate (
    .clk          (clk),
    .enable       (|ordered_valid),
    .scan_en      (scan_en),
    .reset_active (rst),
    .gated_clk    (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_set_q    <= ordered_set;
    last_tag_q    <= ordered_tag;
    last_offset_q <= push_offset;
  end

  // Add the entries pushed at the last edge, which the early compare could not see
  always_comb begin
    for (int e = 0; e < FILL_DEPTH; e++) begin
      capture_entry[e] = capture_valid & (capture_id == FILL_INDEX_WIDTH'(e));
    end
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < 4; r++) begin
        late_match[k][r] = last_valid_q[r] & (last_set_q[r] == texel_set[k])
                           & (last_tag_q[r] == texel_tag[k]);
      end
      match_index[k] = '0;
      for (int e = 0; e < FILL_DEPTH; e++) begin
        match[k][e] = (early_match_q[k][e] & valid_q[e] & ~last_push_q[e])
                      | (last_push_q[e] & late_match[k][last_offset_q[e]]);
        if (match[k][e]) begin
          match_index[k] = match_index[k] | FILL_INDEX_WIDTH'(e);
        end
      end
      match_any[k] = |(early_match_q[k] & valid_q & ~last_push_q) | |late_match[k];
      match_capture[k] = |(match[k] & capture_entry);
    end
  end

  // Order the new fills, then place the r-th one at tail + r
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      ordered_valid[r] = 1'b0;
      ordered_bank[r] = '0;
      ordered_set[r] = '0;
      ordered_tag[r] = '0;
      for (int k = 0; k < 4; k++) begin
        if (new_fill[k] && new_fill_rank[k] == 2'(r)) begin
          ordered_valid[r] = 1'b1;
          ordered_bank[r] = ordered_bank[r] | texel_bank[k];
          ordered_set[r] = ordered_set[r] | texel_set[k];
          ordered_tag[r] = ordered_tag[r] | texel_tag[k];
        end
      end
    end
    for (int e = 0; e < FILL_DEPTH; e++) begin
      push_offset[e] = '0;
      push_entry[e] = 1'b0;
      for (int r = 0; r < 4; r++) begin
        if (tail_hot_q[(e - r + FILL_DEPTH) % FILL_DEPTH]) begin
          push_offset[e] = push_offset[e] | 2'(r);
          push_entry[e] = ordered_valid[r];
        end
      end
    end
    push_count = 3'(new_fill[0]) + 3'(new_fill[1]) + 3'(new_fill[2]) + 3'(new_fill[3]);
  end

  for (genvar e = 0; e < FILL_DEPTH; e++) begin : g_entry
    cg_clock_gate u_entry_gate (
      .clk          (clk),
      .enable       (push_entry[e]),
      .scan_en      (scan_en),
      .reset_active (rst),
      .gated_clk    (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      bank_q[e] <= ordered_bank[push_offset[e]];
      set_q[e]  <= ordered_set[push_offset[e]];
      tag_q[e]  <= ordered_tag[push_offset[e]];
    end
  end

  // Keep the tail also one-hot, so each entry sees its offset from a register
  always_comb begin
    case (push_count)
      3'd1: tail_hot_next = {tail_hot_q[FILL_DEPTH-2:0], tail_hot_q[FILL_DEPTH-1]};
      3'd2: tail_hot_next = {tail_hot_q[FILL_DEPTH-3:0], tail_hot_q[FILL_DEPTH-1:FILL_DEPTH-2]};
      3'd3: tail_hot_next = {tail_hot_q[FILL_DEPTH-4:0], tail_hot_q[FILL_DEPTH-1:FILL_DEPTH-3]};
      3'd4: tail_hot_next = {tail_hot_q[FILL_DEPTH-5:0], tail_hot_q[FILL_DEPTH-1:FILL_DEPTH-4]};
      default: tail_hot_next = tail_hot_q;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_hot_q <= FILL_DEPTH'(1);
    end else begin
      tail_hot_q <= tail_hot_next;
    end
  end

  // Pointers and valid flags
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q  <= '0;
      tail_q   <= '0;
      send_q   <= '0;
      return_q <= '0;
      head_q   <= '0;
    end else begin
      valid_q  <= (valid_q & ~capture_entry) | push_entry;
      tail_q   <= tail_q + POINTER_WIDTH'(push_count);
      send_q   <= send_q + POINTER_WIDTH'(send_advance);
      return_q <= return_q + POINTER_WIDTH'(return_advance);
      head_q   <= head_q + FILL_INDEX_WIDTH'(capture_valid);
    end
  end

  // Next block for the fill address port, and the entry of the next returning fill
  assign send_available = send_q != tail_q;
  assign send_block = {tag_q[send_q[FILL_INDEX_WIDTH-1:0]][27:1],
                       set_q[send_q[FILL_INDEX_WIDTH-1:0]],
                       tag_q[send_q[FILL_INDEX_WIDTH-1:0]][0]};
  assign return_bank = bank_q[return_id];
  assign return_set = set_q[return_id];
  assign return_tag = tag_q[return_id];

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!capture_valid || (capture_id == head_q && valid_q[head_q]));
      assert ((push_entry & valid_q & ~capture_entry) == '0);
      assert (!send_advance || send_available);
      assert (!return_advance || return_q != send_q);
      for (int k = 0; k < 4; k++) begin
        assert (!slot_read || $onehot0(match[k]));
      end
    end
  end

endmodule
