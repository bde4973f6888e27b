// Cache issue, cycle 12

module cg_issue #(
  parameter int PARKED_DEPTH = 8,
  parameter int PARK_INDEX_WIDTH = $clog2(PARKED_DEPTH)
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        fe_valid,
  input  logic [3:0]                  fe_fetch,
  input  logic [3:0][1:0]             fe_bank,
  input  logic [3:0][35:0]            fe_block,
  input  logic [3:0][1:0]             fe_word,
  input  logic [1:0]                  fe_format,
  input  logic [1:0]                  fe_select,
  input  logic                        fe_compare_enable,
  input  logic [2:0]                  fe_compare_func,
  input  logic [31:0]                 fe_depth_ref,
  input  logic [9:0]                  fe_tag,
  output logic                        fe_stall,
  output logic                        take,

  input  logic                        clear_busy,
  input  logic                        fill_pending,
  input  logic                        carry_available,
  input  logic [PARK_INDEX_WIDTH-1:0] carry_index,
  input  logic                        park_release_decision,
  input  logic                        park_release_free,
  input  logic                        result_credit_available,

  output logic                        start,
  output logic                        fill_start,
  output logic                        carry_start,
  output logic [3:0]                  bank_read,
  output logic [3:0][7:0]             bank_read_set,

  output logic                        slot_read_q,
  output logic                        slot_last_q,
  output logic                        slot_second_q,
  output logic                        slot_carry_q,
  output logic [PARK_INDEX_WIDTH-1:0] slot_carry_index_q,
  output logic [3:0]                  texel_fetch_q,
  output logic [3:0][1:0]             texel_bank_q,
  output logic [3:0][1:0]             texel_word_q,
  output logic [3:0]                  texel_second_q,
  output logic [3:0][1:0]             texel_lead_q,
  output logic [3:0][7:0]             texel_set_q,
  output logic [3:0][27:0]            texel_tag_q,
  output logic [52:0]                 context_q
);

  localparam int RECORD_WIDTH = 4 + 8 + 144 + 8 + 50;
  localparam int CREDIT_WIDTH = $clog2(PARKED_DEPTH + 1);

  logic [RECORD_WIDTH-1:0] fe_record;
  logic [RECORD_WIDTH-1:0] skid_record_q;
  logic [RECORD_WIDTH-1:0] record;
  logic                    skid_valid_q;
  logic                    skid_phase_q;
  logic                    skid_clk;
  logic                    skid_load;
  logic                    candidate_valid;
  logic                    phase;

  logic [3:0]              fetch;
  logic [3:0][1:0]         bank;
  logic [3:0][35:0]        block;
  logic [3:0][1:0]         word;
  logic [49:0]             side;
  logic [3:0][3:0]         same_block;
  logic [3:0]              second;
  logic [3:0][1:0]         lead;
  logic                    conflict;
  logic                    corner;
  logic [1:0]              synth;
  logic                    two_slots;

  logic                    second_slot;
  logic                    gap_slot;
  logic                    read_slot;
  logic                    park_credit_available;
  logic [CREDIT_WIDTH-1:0] park_credit_q;
  logic                    slot_clk;

  // Candidate from the skid buffer first, else the cycle-11 record
  assign take = fe_valid & ~skid_valid_q;
  assign fe_stall = skid_valid_q;
  assign fe_record = {fe_fetch, fe_bank, fe_block, fe_word, fe_format, fe_select,
                      fe_compare_enable, fe_compare_func, fe_depth_ref, fe_tag};
  assign record = skid_valid_q ? skid_record_q : fe_record;
  assign candidate_valid = skid_valid_q | fe_valid;
  assign phase = skid_valid_q & skid_phase_q;
  assign {fetch, bank, block, word, side} = record;

  // Pair up texels that share a block
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        same_block[j][k] = (block[j] == block[k]) && (bank[j] == bank[k]);
      end
    end
  end

  // Place each fetched texel in the first or the second read slot
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      second[k] = 1'b0;
      for (int j = 0; j < k; j++) begin
        if (fetch[j] && !second[j] && bank[j] == bank[k] && !same_block[j][k]) begin
          second[k] = 1'b1;
        end
      end
      second[k] = second[k] & fetch[k];
    end
  end

  // Find the first texel of each block
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lead[k] = 2'(k);
      for (int j = 3; j >= 0; j--) begin
        if (j < k && fetch[j] && same_block[j][k]) begin
          lead[k] = 2'(j);
        end
      end
    end
  end

  assign conflict = |second;
  assign corner = ~&fetch;
  assign two_slots = conflict | corner;

  always_comb begin
    synth = 2'd0;
    for (int k = 0; k < 4; k++) begin
      if (!fetch[k]) begin
        synth = 2'(k);
      end
    end
  end

  // Choose the slot
  assign park_credit_available = (park_credit_q != '0) | park_release_decision;
  assign second_slot = phase & conflict & ~clear_busy;
  assign gap_slot = phase & ~conflict & ~clear_busy;

  always_comb begin
    start = 1'b0;
    fill_start = 1'b0;
    carry_start = 1'b0;
    if (gap_slot) begin
      fill_start = fill_pending;
      carry_start = carry_available;
    end else if (phase || clear_busy) begin
      start = 1'b0;
    end else if (fill_pending) begin
      fill_start = 1'b1;
      carry_start = carry_available;
    end else if (carry_available) begin
      carry_start = 1'b1;
    end else if (candidate_valid && park_credit_available && result_credit_available) begin
      start = 1'b1;
    end
  end

  assign read_slot = start | second_slot;

  // Read the first texel of each bank in the first slot, so the address does not wait for
  // the block compare
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b] = 1'b0;
      bank_read_set[b] = 8'd0;
      for (int k = 3; k >= 0; k--) begin
        if (phase && second[k] && bank[k] == 2'(b)) begin
          bank_read[b] = read_slot;
          bank_read_set[b] = block[k][8:1];
        end
        if (!phase && fetch[k] && bank[k] == 2'(b)) begin
          bank_read[b] = read_slot;
          bank_read_set[b] = block[k][8:1];
        end
      end
    end
  end

  // Skid buffer
  assign skid_load = take & ~(start & ~two_slots);

  cg_clock_gate u_skid_gate (
    .clk          (clk),
    .enable       (skid_load),
    .scan_en      (scan_en),
    .reset_active (rst),
    .gated_clk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_record_q <= fe_record;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid_q <= 1'b0;
      skid_phase_q <= 1'b0;
    end else if (skid_load) begin
      skid_valid_q <= 1'b1;
      skid_phase_q <= start;
    end else if (skid_valid_q && (second_slot || gap_slot)) begin
      skid_valid_q <= 1'b0;
    end else if (skid_valid_q && start) begin
      skid_valid_q <= two_slots;
      skid_phase_q <= two_slots;
    end
  end

  // Parked-queue credits
  always_ff @(posedge clk) begin
    if (rst) begin
      park_credit_q <= CREDIT_WIDTH'(PARKED_DEPTH);
    end else begin
      park_credit_q <= park_credit_q - CREDIT_WIDTH'(start)
                       + CREDIT_WIDTH'(park_release_decision)
                       + CREDIT_WIDTH'(park_release_free);
    end
  end

  // Slot record
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_read_q  <= 1'b0;
      slot_carry_q <= 1'b0;
    end else begin
      slot_read_q  <= read_slot;
      slot_carry_q <= carry_start;
    end
  end

  cg_clock_gate u_slot_gate (
    .clk          (clk),
    .enable       (read_slot | carry_start),
    .scan_en      (scan_en),
    .reset_active (rst),
    .gated_clk    (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_last_q        <= ~(start & conflict);
    slot_second_q      <= phase;
    slot_carry_index_q <= carry_index;
    texel_fetch_q      <= fetch;
    texel_bank_q       <= bank;
    texel_word_q       <= word;
    texel_second_q     <= second;
    texel_lead_q       <= lead;
    for (int k = 0; k < 4; k++) begin
      texel_set_q[k] <= block[k][8:1];
      texel_tag_q[k] <= {block[k][35:9], block[k][0]};
    end
    context_q <= {corner, synth, side};
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!rst && read_slot) begin
      for (int k = 0; k < 4; k++) begin
        for (int j = 0; j < k; j++) begin
          assert (!(second[j] && second[k] && bank[j] == bank[k] && !same_block[j][k]));
          assert (!(fetch[j] && fetch[k] && block[j] == block[k] && bank[j] != bank[k]));
        end
      end
      assert (!(corner && conflict));
    end
  end

endmodule
