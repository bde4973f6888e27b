// Texel cache, cycles 12 to 16 and 21

module cg_cache #(
  parameter int PARKED_DEPTH = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              fe_valid,
  input  logic [3:0]        fe_fetch,
  input  logic [3:0][1:0]   fe_bank,
  input  logic [3:0][35:0]  fe_block,
  input  logic [3:0][1:0]   fe_word,
  input  logic [1:0]        fe_format,
  input  logic [1:0]        fe_select,
  input  logic              fe_compare_enable,
  input  logic [2:0]        fe_compare_func,
  input  logic [31:0]       fe_depth_ref,
  input  logic [9:0]        fe_tag,
  output logic              fe_stall,

  output logic              tx_valid,
  output logic [3:0][31:0]  tx_texel,
  output logic [2:0][31:0]  tx_operand,
  output logic              tx_corner,
  output logic [1:0]        tx_synth,
  output logic [1:0]        tx_format,
  output logic [1:0]        tx_select,
  output logic              tx_compare_enable,
  output logic [2:0]        tx_compare_func,
  output logic [31:0]       tx_depth_ref,
  output logic [9:0]        tx_tag,

  input  logic              out_valid,
  input  logic [127:0]      out_data,
  input  logic [9:0]        out_tag,

  output logic              res_valid,
  input  logic              res_ready,
  output logic [137:0]      res_data,

  output logic              fill_addr_valid,
  input  logic              fill_addr_ready,
  output logic [39:0]       fill_addr,
  input  logic              fill_data_valid,
  output logic              fill_data_ready,
  input  logic [127:0]      fill_data,

  input  logic              clear_start,
  output logic              clear_busy,
  output logic              cache_empty
);

  localparam int PARK_INDEX_WIDTH = $clog2(PARKED_DEPTH);
  localparam int FILL_INDEX_WIDTH = $clog2(4 * PARKED_DEPTH);
  localparam int RESULT_DEPTH = PARKED_DEPTH + 11;
  localparam int FLIGHT_WIDTH = $clog2(RESULT_DEPTH + 4);
  localparam int TEXEL_WIDTH = 1 + 2 + 2 + 1 + 2 + 8 + 28;
  localparam int SLOT_WIDTH = 2 + PARK_INDEX_WIDTH + 4 * TEXEL_WIDTH + 53;

  // Issue outputs
  logic                             take;
  logic                             start;
  logic                             fill_start;
  logic                             carry_start;
  logic [3:0]                       bank_read;
  logic [3:0][7:0]                  bank_read_set;
  logic                             issue_read;
  logic                             issue_last;
  logic                             issue_second;
  logic                             issue_carry;
  logic [PARK_INDEX_WIDTH-1:0]      issue_carry_index;
  logic [3:0]                       issue_fetch;
  logic [3:0][1:0]                  issue_bank;
  logic [3:0][1:0]                  issue_word;
  logic [3:0]                       issue_texel_second;
  logic [3:0][1:0]                  issue_lead;
  logic [3:0][7:0]                  issue_set;
  logic [3:0][27:0]                 issue_tag;
  logic [52:0]                      issue_context;

  // Slot record in cycle 14
  logic                             middle_read;
  logic [1+PARK_INDEX_WIDTH:0]      middle_flags;
  logic [3:0]                       middle_fetch;
  logic [3:0][1:0]                  middle_bank;
  logic [3:0][1:0]                  middle_word;
  logic [3:0]                       middle_texel_second;
  logic [3:0][1:0]                  middle_lead;
  logic [3:0][7:0]                  middle_set;
  logic [3:0][27:0]                 middle_tag;
  logic [52:0]                      middle_context;

  // Slot record at the miss decision
  logic                             decide_read;
  logic                             decide_carry;
  logic                             decide_last;
  logic                             decide_second;
  logic [PARK_INDEX_WIDTH-1:0]      decide_carry_index;
  logic [3:0]                       decide_fetch;
  logic [3:0][1:0]                  decide_bank;
  logic [3:0][1:0]                  decide_word;
  logic [3:0]                       decide_texel_second;
  logic [3:0][1:0]                  decide_lead;
  logic [3:0][7:0]                  decide_set;
  logic [3:0][27:0]                 decide_tag;
  logic [52:0]                      decide_context;

  // Banks
  logic [3:0][28:0]                 bank_tag_word;
  logic [3:0][127:0]                bank_data_word;
  logic [3:0][31:0]                 selected_word;
  logic [7:0]                       clear_set;

  // Miss decision outputs
  logic                             release_credit;
  logic [3:0]                       new_fill;
  logic [3:0][1:0]                  new_fill_rank;
  logic                             park_write;
  logic [3:0]                       park_present;
  logic [3:0][31:0]                 park_word;
  logic [3:0][FILL_INDEX_WIDTH-1:0] park_wait;
  logic [3:0][31:0]                 merge_word;
  logic                             hit_done;
  logic                             carry;
  logic [PARK_INDEX_WIDTH-1:0]      carry_index;
  logic [52:0]                      hit_context;

  // Parked queue and fills
  logic                             carry_available;
  logic [PARK_INDEX_WIDTH-1:0]      carry_candidate;
  logic [3:0][31:0]                 carry_word;
  logic [52:0]                      carry_context;
  logic                             parked_empty;
  logic [3:0]                       match_any;
  logic [3:0][FILL_INDEX_WIDTH-1:0] match_index;
  logic [3:0]                       match_capture;
  logic [FILL_INDEX_WIDTH-1:0]      fill_tail;
  logic                             send_available;
  logic [35:0]                      send_block;
  logic                             send_advance;
  logic                             return_advance;
  logic [FILL_INDEX_WIDTH-1:0]      return_id;
  logic [1:0]                       return_bank;
  logic [7:0]                       return_set;
  logic [27:0]                      return_tag;
  logic                             fill_pending;
  logic [1:0]                       fill_bank;
  logic [7:0]                       fill_set;
  logic [28:0]                      tag_write_data;
  logic [127:0]                     data_write_data;
  logic                             capture_valid;
  logic [FILL_INDEX_WIDTH-1:0]      capture_id;
  logic [127:0]                     capture_data;
  logic                             fill_list_empty;
  logic                             fill_ports_idle;
  logic                             result_credit_available;
  logic [FLIGHT_WIDTH-1:0]          in_flight_q;

  // Issue
  cg_issue #(
    .PARKED_DEPTH (PARKED_DEPTH)
  ) u_issue (
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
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
    .carry_index             (carry_candidate),
    .park_release_decision   (release_credit),
    .park_release_free       (carry),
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

  // Slot record through the SRAM read
  cg_slot_pipe #(
    .WIDTH (SLOT_WIDTH)
  ) u_slot_pipe (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .read      (issue_read),
    .carry     (issue_carry),
    .payload   ({issue_last, issue_second, issue_carry_index, issue_fetch, issue_bank,
                 issue_word, issue_texel_second, issue_lead, issue_set, issue_tag,
                 issue_context}),
    .read_middle_q    (middle_read),
    .payload_middle_q ({middle_flags, middle_fetch, middle_bank, middle_word,
                        middle_texel_second, middle_lead, middle_set, middle_tag,
                        middle_context}),
    .read_q    (decide_read),
    .carry_q   (decide_carry),
    .payload_q ({decide_last, decide_second, decide_carry_index, decide_fetch, decide_bank,
                 decide_word, decide_texel_second, decide_lead, decide_set, decide_tag,
                 decide_context})
  );

  // Tag clear
  cg_tag_clear u_tag_clear (
    .clk         (clk),
    .rst         (rst),
    .clear_start (clear_start),
    .clear_busy  (clear_busy),
    .clear_set   (clear_set)
  );

  // Banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    cg_bank u_bank (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .read            (bank_read[b]),
      .read_set        (bank_read_set[b]),
      .fill            (fill_start & (fill_bank == 2'(b))),
      .fill_set        (fill_set),
      .clear           (clear_busy),
      .clear_set       (clear_set),
      .tag_write_data  (tag_write_data),
      .data_write_data (data_write_data),
      .tag_word        (bank_tag_word[b]),
      .data_word       (bank_data_word[b])
    );
  end

  cg_texel_select u_texel_select (
    .bank_data     (bank_data_word),
    .texel_bank    (decide_bank),
    .texel_word    (decide_word),
    .selected_word (selected_word)
  );

  // Miss decision
  cg_miss_decision #(
    .PARKED_DEPTH (PARKED_DEPTH)
  ) u_miss_decision (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .slot_read        (decide_read),
    .slot_last        (decide_last),
    .slot_second      (decide_second),
    .slot_carry       (decide_carry),
    .slot_carry_index (decide_carry_index),
    .texel_fetch      (decide_fetch),
    .texel_bank       (decide_bank),
    .texel_word       (decide_word),
    .texel_second     (decide_texel_second),
    .texel_lead       (decide_lead),
    .texel_tag        (decide_tag),
    .slot_context     (decide_context),
    .bank_tag_word    (bank_tag_word),
    .selected_word    (selected_word),
    .match_any        (match_any),
    .match_index      (match_index),
    .match_capture    (match_capture),
    .fill_tail        (fill_tail),
    .capture_data     (capture_data),
    .release_credit   (release_credit),
    .new_fill         (new_fill),
    .new_fill_rank    (new_fill_rank),
    .park_write       (park_write),
    .park_present     (park_present),
    .park_word        (park_word),
    .park_wait        (park_wait),
    .merge_word_q     (merge_word),
    .hit_done_q       (hit_done),
    .carry_q          (carry),
    .carry_index_q    (carry_index),
    .context_q        (hit_context)
  );

  // Parked requests
  cg_parked_queue #(
    .PARKED_DEPTH (PARKED_DEPTH)
  ) u_parked_queue (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .write            (park_write),
    .write_present    (park_present),
    .write_word       (park_word),
    .write_wait       (park_wait),
    .write_word_index (decide_word),
    .write_context    (decide_context),
    .capture_valid    (capture_valid),
    .capture_id       (capture_id),
    .capture_data     (capture_data),
    .carry_available  (carry_available),
    .carry_index      (carry_candidate),
    .carry_start      (carry_start),
    .release_entry    (carry),
    .release_index    (carry_index),
    .release_word     (carry_word),
    .release_context  (carry_context),
    .empty            (parked_empty)
  );

  // Outstanding fills
  cg_fill_list #(
    .PARKED_DEPTH (PARKED_DEPTH)
  ) u_fill_list (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .early_read     (middle_read),
    .slot_read      (decide_read),
    .early_set      (middle_set),
    .early_tag      (middle_tag),
    .texel_bank     (decide_bank),
    .texel_set      (decide_set),
    .texel_tag      (decide_tag),
    .match_any      (match_any),
    .match_index    (match_index),
    .match_capture  (match_capture),
    .new_fill       (new_fill),
    .new_fill_rank  (new_fill_rank),
    .tail           (fill_tail),
    .send_available (send_available),
    .send_block     (send_block),
    .send_advance   (send_advance),
    .return_advance (return_advance),
    .return_id      (return_id),
    .return_bank    (return_bank),
    .return_set     (return_set),
    .return_tag     (return_tag),
    .capture_valid  (capture_valid),
    .capture_id     (capture_id),
    .empty          (fill_list_empty)
  );

  cg_fill_ports #(
    .FILL_INDEX_WIDTH (FILL_INDEX_WIDTH)
  ) u_fill_ports (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .fill_addr_valid (fill_addr_valid),
    .fill_addr_ready (fill_addr_ready),
    .fill_addr       (fill_addr),
    .fill_data_valid (fill_data_valid),
    .fill_data_ready (fill_data_ready),
    .fill_data       (fill_data),
    .send_available  (send_available),
    .send_block      (send_block),
    .send_advance    (send_advance),
    .return_advance  (return_advance),
    .return_id       (return_id),
    .return_bank     (return_bank),
    .return_set      (return_set),
    .return_tag      (return_tag),
    .fill_pending    (fill_pending),
    .fill_bank       (fill_bank),
    .fill_set        (fill_set),
    .fill_start      (fill_start),
    .clear_busy      (clear_busy),
    .tag_write_data  (tag_write_data),
    .data_write_data (data_write_data),
    .capture_valid   (capture_valid),
    .capture_id      (capture_id),
    .capture_data    (capture_data),
    .idle            (fill_ports_idle)
  );

  // Texel record out
  cg_texel_output u_texel_output (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .hit_done          (hit_done),
    .hit_word          (merge_word),
    .hit_context       (hit_context),
    .carry             (carry),
    .carry_word        (carry_word),
    .carry_context     (carry_context),
    .tx_valid          (tx_valid),
    .tx_texel          (tx_texel),
    .tx_operand        (tx_operand),
    .tx_corner         (tx_corner),
    .tx_synth          (tx_synth),
    .tx_format         (tx_format),
    .tx_select         (tx_select),
    .tx_compare_enable (tx_compare_enable),
    .tx_compare_func   (tx_compare_func),
    .tx_depth_ref      (tx_depth_ref),
    .tx_tag            (tx_tag)
  );

  // Results
  cg_result_buffer #(
    .RESULT_DEPTH (RESULT_DEPTH)
  ) u_result_buffer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_tag          (out_tag),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .start            (start),
    .credit_available (result_credit_available)
  );

  // Count requests between the take and the result buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight_q <= '0;
    end else begin
      in_flight_q <= in_flight_q + FLIGHT_WIDTH'(take) - FLIGHT_WIDTH'(out_valid);
    end
  end

  assign cache_empty = (in_flight_q == '0) & fill_list_empty & fill_ports_idle;

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!out_valid || in_flight_q != '0);
      assert (!clear_start || (cache_empty && parked_empty));
    end
  end

endmodule
