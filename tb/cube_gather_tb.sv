// Cube-map gather testbench

`timescale 1ns/1ps

module cube_gather_tb;

  localparam int RECORD_BITS = 720;
  localparam int MAX_RECORDS = 8192;
  localparam int MAX_DESCRIPTORS = 1 + 16 * 8;
  localparam int MAX_PHASES = 32;
  localparam int TAGS = 1024;

  // record flags
  localparam int ISOLATE = 1;
  localparam int CORNER = 2;
  localparam int CONFLICT = 4;
  localparam int PLAIN = 8;

  // unit figures the checks rest on
  localparam int PARKED_DEPTH = 4;
  localparam int PLAIN_LATENCY = 21;
  localparam int CLEAR_CYCLES = 256;
  localparam real TEX_RESET_MIN_NS = 20.0;
  localparam real CFG_RESET_MIN_NS = 5.0;

  // req_ready rises at tex_clk edge 260 after a tex reset, the edge that first samples tex_rst_n
  // high being edge 1, and no cfg_clk edge up to the sixth after cfg_rst_n rises raises reg_ack
  localparam int READY_EDGE = 260;
  localparam int ACK_EDGE = 6;

  // whole cycles that cover the minimum reset lengths
  localparam int TEX_RESET_CYCLES = 22;
  localparam int CFG_RESET_CYCLES = 2;

  // register map
  localparam logic [5:0] CONTROL = 6'd32;
  localparam logic [5:0] STATUS = 6'd33;

  // limits
  localparam longint CYCLE_LIMIT = 600000;
  localparam int STALL_LIMIT = 20000;
  localparam int REG_TIMEOUT = 4000;
  localparam int MAX_ERRORS = 20;

  // clocks and resets
  real period_ns;
  real tex_high_ns;
  logic tex_clk;
  logic cfg_clk;
  logic tex_rst_n;
  logic cfg_rst_n;

  // ports
  logic         req_valid;
  logic         req_ready;
  logic [143:0] req_data;
  logic         res_valid;
  logic         res_ready;
  logic [137:0] res_data;
  logic         fill_addr_valid;
  logic         fill_addr_ready;
  logic [39:0]  fill_addr;
  logic         fill_data_valid;
  logic         fill_data_ready;
  logic [127:0] fill_data;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [5:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  cube_gather dut (
    .tex_clk         (tex_clk),
    .tex_rst_n       (tex_rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_data        (req_data),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .fill_addr_valid (fill_addr_valid),
    .fill_addr_ready (fill_addr_ready),
    .fill_addr       (fill_addr),
    .fill_data_valid (fill_data_valid),
    .fill_data_ready (fill_data_ready),
    .fill_data       (fill_data),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // test data
  string test_name;
  int seed;
  logic [RECORD_BITS-1:0] records [MAX_RECORDS];
  logic [63:0] descriptors [MAX_DESCRIPTORS];
  int record_count;
  int table_count;

  // bench state (set at declaration, so a random start state cannot arm a check early)
  longint cycle = 0;
  int errors = 0;
  int generation;
  logic [31:0] rng_state;

  // ---------------------------------------------------------------------------
  // helpers

  function automatic logic [31:0] special_word(logic [3:0] index);
    case (index)
      4'd0: return 32'h0000_0000;
      4'd1: return 32'h8000_0000;
      4'd2: return 32'h7F80_0000;
      4'd3: return 32'hFF80_0000;
      4'd4: return 32'h7FC0_0000;
      4'd5: return 32'h7F80_0001;
      4'd6: return 32'h0000_0001;
      4'd7: return 32'h807F_FFFF;
      4'd8: return 32'h3F80_0000;
      4'd9: return 32'hBF80_0000;
      4'd10: return 32'h7F7F_FFFF;
      4'd11: return 32'h7F00_0000;
      4'd12: return 32'h3F7F_FFFF;
      4'd13: return 32'h0080_0000;
      4'd14: return 32'hFFFF_FFFF;
      default: return 32'h3EAA_AAAB;
    endcase
  endfunction

  function automatic logic [31:0] texel_word(logic [35:0] block, logic [1:0] word,
                                             logic [7:0] gen);
    logic [31:0] x;
    logic [31:0] y;
    x = block[31:0];
    y = {16'd0, gen, 2'b00, word, block[35:32]};
    x = x ^ (y * 32'h85EBCA6B);
    x = x * 32'h9E3779B1;
    x = x ^ (x >> 15);
    x = x * 32'hC2B2AE35;
    x = x ^ (x >> 13);
    x = x + y * 32'h27D4EB2F;
    x = x * 32'h165667B1;
    x = x ^ (x >> 16);
    if (gen[7]) begin
      return {x[31], 31'd1 << (x % 32'd31)};
    end
    if (x[27:24] == 4'd0) begin
      x = special_word(x[31:28]);
    end
    return x;
  endfunction

  function automatic logic [127:0] block_data(logic [35:0] block, logic [7:0] gen);
    logic [127:0] data;
    for (int w = 0; w < 4; w++) begin
      data[32*w +: 32] = texel_word(block, w[1:0], gen);
    end
    return data;
  endfunction

  function automatic logic [31:0] random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic logic [143:0] record_request(int index);
    return records[index][143:0];
  endfunction

  function automatic logic [127:0] record_expected(int index);
    return records[index][271:144];
  endfunction

  function automatic logic [127:0] record_alternate(int index);
    return records[index][399:272];
  endfunction

  function automatic int record_latency(int index);
    return int'(records[index][407:400]);
  endfunction

  function automatic int record_flags(int index);
    return int'(records[index][415:408]);
  endfunction

  function automatic int record_phase(int index);
    return int'(records[index][423:416]);
  endfunction

  function automatic int record_generation(int index);
    return int'(records[index][431:424]);
  endfunction

  // blocks of the quad, with the current table and with the next
  function automatic logic [35:0] record_block(int index, int k, bit next_table);
    return records[index][432 + 144 * next_table + 36 * k +: 36];
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR [%0.3f ns, cycle %0d] %s: %s", $realtime, cycle, test_name, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("%s: done at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $fatal(1, "testbench failed");
    end
  endtask

  // ---------------------------------------------------------------------------
  // clocks

  initial begin
    tex_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.937;
    end
    tex_high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - tex_high_ns);
      tex_clk = 1'b1;
      #(tex_high_ns);
      tex_clk = 1'b0;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #1.3;
    forever begin
      cfg_clk = 1'b1;
      #2.5;
      cfg_clk = 1'b0;
      #2.5;
    end
  end

  // ---------------------------------------------------------------------------
  // drive registers, gated by the bench's own reset state

  logic         req_valid_q;
  logic [143:0] req_data_q;
  logic         res_ready_q;
  logic         fill_addr_ready_q;
  logic         fill_data_valid_q;
  logic [127:0] fill_data_q;
  logic         reg_req_q;
  logic         reg_write_q;
  logic [5:0]   reg_addr_q;
  logic [31:0]  reg_wdata_q;

  // The request source, result sink and fill port share tex_rst_n, and the
  // register master shares cfg_rst_n, so their handshakes drop at once.
  assign req_valid = req_valid_q & tex_rst_n;
  assign req_data = req_data_q;
  assign res_ready = res_ready_q & tex_rst_n;
  assign fill_addr_ready = fill_addr_ready_q & tex_rst_n;
  assign fill_data_valid = fill_data_valid_q & tex_rst_n;
  assign fill_data = fill_data_q;
  assign reg_req = reg_req_q & cfg_rst_n;
  assign reg_write = reg_write_q;
  assign reg_addr = reg_addr_q;
  assign reg_wdata = reg_wdata_q;
  assign scan_en = 1'b0;
  assign scan_in = '0;

  // ---------------------------------------------------------------------------
  // traffic settings, changed by the run programs

  int req_gap_percent;
  bit req_pause;
  int res_ready_percent;
  bit res_stall;
  int fill_addr_ready_percent;
  bit fill_addr_stall;
  int fill_delay_min;
  int fill_delay_max;
  int fill_gap_percent;
  bit fill_hold;
  longint fill_release;

  // ---------------------------------------------------------------------------
  // scoreboard

  int send_queue [$];
  bit inflight [TAGS];
  int tag_record [TAGS];
  longint tag_cycle [TAGS];
  realtime tag_time [TAGS];
  bit tag_isolated [TAGS];
  bit tag_clean [TAGS];
  int outstanding;
  bit isolated_busy;
  int next_tag;
  int current_record;
  bit req_taken;
  longint accepted_count;
  longint result_count;
  longint last_result_cycle;
  int last_latency;
  int max_checked_latency;
  int latency_checks;

  // descriptor rewrite windows, per phase
  realtime window_start [MAX_PHASES];
  realtime window_end [MAX_PHASES];
  realtime latest_old [MAX_PHASES];
  realtime earliest_new [MAX_PHASES];
  int window_phase;

  // fill responder
  logic [39:0] fill_queue_addr [$];
  longint fill_queue_due [$];
  longint fill_addr_count;
  longint fill_data_count;
  bit fill_taken;

  // port history for the hold rules
  bit res_pending;
  logic [137:0] res_last;
  bit fill_addr_pending;
  logic [39:0] fill_addr_last;
  bit fill_data_last = 1'b0;

  // reset tracking
  bit tex_reset_seen = 1'b0;
  int tex_reset_edges = 0;
  longint tex_release_cycle;
  bit tex_released;
  bit cfg_reset_seen = 1'b0;
  int cfg_reset_edges = 0;
  realtime cfg_fall_time = 0.0;
  int cfg_rise_edges = 3;
  bit reset_applied = 1'b0;
  realtime tex_fall_time = 0.0;
  realtime last_tex_edge = 0.0;
  int tex_rise_edges = 3;

  task automatic clear_windows();
    for (int p = 0; p < MAX_PHASES; p++) begin
      window_start[p] = 1.0e12;
      window_end[p] = 1.0e12;
      latest_old[p] = -1.0;
      earliest_new[p] = 1.0e12;
    end
    window_phase = -1;
  endtask

  task automatic reset_tex_agents();
    for (int t = 0; t < TAGS; t++) begin
      inflight[t] = 1'b0;
    end
    outstanding = 0;
    isolated_busy = 1'b0;
    send_queue.delete();
    fill_queue_addr.delete();
    fill_queue_due.delete();
    req_valid_q = 1'b0;
    fill_data_valid_q = 1'b0;
    req_taken = 1'b0;
    fill_taken = 1'b0;
    res_pending = 1'b0;
    fill_addr_pending = 1'b0;
    fill_data_last = 1'b0;
  endtask

  always @(negedge tex_rst_n) begin
    tex_reset_seen = 1'b1;
    reset_applied = 1'b1;
    tex_fall_time = $realtime;
    reset_tex_agents();
  end

  // Count a tex_clk edge at the same time as the release, which the synchronizer may take.
  always @(posedge tex_rst_n) begin
    tex_rise_edges = (last_tex_edge == $realtime) ? 1 : 0;
  end

  // Require the four tex_clk handshake outputs to be 0, which the synchronized reset
  // ensures from the fall of tex_rst_n until its release.
  task automatic check_tex_quiet(string when);
    if (req_ready !== 1'b0 || res_valid !== 1'b0 || fill_addr_valid !== 1'b0
        || fill_data_ready !== 1'b0) begin
      fail($sformatf("port active in tex reset (%s): req_ready %b res_valid %b fill_addr_valid %b fill_data_ready %b",
                     when, req_ready, res_valid, fill_addr_valid, fill_data_ready));
    end
  endtask

  // Check the ports 1 ps after tex_rst_n falls, before any clock edge can act.
  always @(negedge tex_rst_n) begin
    #0.001;
    if (!tex_rst_n) begin
      check_tex_quiet("1 ps after tex_rst_n fell");
    end
  end

  // Check them at every falling tex_clk edge in reset, up to the one after the first rising
  // edge that samples tex_rst_n high (the synchronizer releases at the second).
  always @(negedge tex_clk) begin
    if (reset_applied && ((!tex_rst_n && $realtime > tex_fall_time)
                          || (tex_rst_n && tex_rise_edges < 2))) begin
      check_tex_quiet("falling tex_clk edge");
    end
  end

  always @(negedge cfg_rst_n) begin
    cfg_reset_seen = 1'b1;
    cfg_fall_time = $realtime;
  end

  // Every fill address must be a block that an accepted, unanswered request reads.
  function automatic bit fill_needed(logic [35:0] block);
    for (int t = 0; t < TAGS; t++) begin
      if (inflight[t]) begin
        for (int k = 0; k < 8; k++) begin
          if (record_block(tag_record[t], k % 4, k / 4) == block) begin
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic bit fill_outstanding(logic [39:0] address);
    foreach (fill_queue_addr[n]) begin
      if (fill_queue_addr[n] == address) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_result(logic [137:0] word);
    int tag;
    int index;
    int phase;
    logic [127:0] got;
    logic [127:0] expected;
    logic [127:0] alternate;
    realtime accepted;
    bit ok;
    int latency;

    tag = int'(word[137:128]);
    got = word[127:0];
    if (!inflight[tag]) begin
      fail($sformatf("result with tag %0d answers no request in flight (data %h)", tag, got));
      return;
    end
    index = tag_record[tag];
    phase = record_phase(index);
    expected = record_expected(index);
    alternate = record_alternate(index);
    accepted = tag_time[tag];
    latency = int'(cycle - tag_cycle[tag]);

    // Requests accepted before the descriptor write starts must use the old
    // descriptor and those after its acknowledge the new one.
    if (expected == alternate) begin
      ok = (got == expected);
    end else if (accepted < window_start[phase]) begin
      ok = (got == expected);
    end else if (accepted > window_end[phase]) begin
      ok = (got == alternate);
      expected = alternate;
    end else begin
      ok = (got == expected) || (got == alternate);
      if (got == expected && accepted > latest_old[phase]) begin
        latest_old[phase] = accepted;
      end
      if (got == alternate && accepted < earliest_new[phase]) begin
        earliest_new[phase] = accepted;
      end
    end
    if (!ok) begin
      fail($sformatf("tag %0d record %0d phase %0d accepted at cycle %0d: expected %h got %h%s",
                     tag, index, phase, tag_cycle[tag], expected, got,
                     (record_expected(index) != record_alternate(index))
                       ? $sformatf(" (old %h new %h)", record_expected(index),
                                   record_alternate(index))
                       : ""));
    end

    // hit latency of a request that ran alone with the result port ready
    last_latency = latency;
    if (record_latency(index) != 0 && tag_isolated[tag] && tag_clean[tag]) begin
      latency_checks++;
      if (latency > max_checked_latency) begin
        max_checked_latency = latency;
      end
      if (latency > record_latency(index)) begin
        fail($sformatf("tag %0d record %0d: hit latency %0d cycles, limit %0d (flags %0h)",
                       tag, index, latency, record_latency(index), record_flags(index)));
      end
    end

    inflight[tag] = 1'b0;
    outstanding--;
    if (tag_isolated[tag]) begin
      isolated_busy = 1'b0;
    end
    result_count++;
    last_result_cycle = cycle;
  endtask

  // ---------------------------------------------------------------------------
  // tex_clk sampling and checks

  always @(posedge tex_clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: cycle limit reached");
      finish_run();
    end

    // reset: no port may offer or accept a transfer
    last_tex_edge = $realtime;
    if (!tex_rst_n) begin
      tex_reset_edges++;
      tex_released = 1'b0;
      // Check every edge in reset, the first included (skip one at the fall's own time)
      if (reset_applied && $realtime > tex_fall_time) begin
        check_tex_quiet($sformatf("rising tex_clk edge %0d in reset", tex_reset_edges));
      end
    end else begin
      // Check the first two edges after the release of the pin, which the synchronizer takes
      tex_rise_edges++;
      if (reset_applied && tex_rise_edges <= 2) begin
        check_tex_quiet($sformatf("rising tex_clk edge %0d after tex_rst_n rose", tex_rise_edges));
      end
      if (tex_reset_edges > 0) begin
        tex_release_cycle = cycle - (tex_rise_edges - 1);
        tex_released = 1'b1;
      end
      tex_reset_edges = 0;

      // req_ready rises at edge READY_EDGE at the earliest, counting the edge that first samples
      // tex_rst_n high as edge 1, so edge READY_EDGE + 1 is the first that may see it high.
      if (tex_released && req_ready && cycle - tex_release_cycle + 1 <= READY_EDGE) begin
        fail($sformatf("req_ready high at edge %0d from the one that first sampled tex_rst_n high, expected from edge %0d",
                       cycle - tex_release_cycle + 1, READY_EDGE + 1));
      end
    end

    if (tex_rst_n && reset_applied) begin
      // request transfer
      if (req_valid && req_ready) begin
        int tag;
        tag = int'(req_data[143:134]);
        if (inflight[tag]) begin
          fail($sformatf("bench sent tag %0d twice", tag));
        end
        inflight[tag] = 1'b1;
        tag_record[tag] = current_record;
        tag_cycle[tag] = cycle;
        tag_time[tag] = $realtime;
        tag_isolated[tag] = (record_flags(current_record) & ISOLATE) != 0;
        tag_clean[tag] = 1'b1;
        outstanding++;
        accepted_count++;
        req_taken = 1'b1;
      end

      // contention on the result port spoils a latency measurement
      if (!res_ready) begin
        for (int t = 0; t < TAGS; t++) begin
          if (inflight[t]) begin
            tag_clean[t] = 1'b0;
          end
        end
      end

      // result port
      if (res_pending && (!res_valid || res_data !== res_last)) begin
        fail($sformatf("res_valid or res_data changed before the transfer (was %h, now valid %b data %h)",
                       res_last, res_valid, res_data));
      end
      if ($isunknown(res_valid)) begin
        fail("res_valid unknown");
      end
      if (res_valid && res_ready) begin
        check_result(res_data);
      end
      res_pending = res_valid && !res_ready;
      res_last = res_data;

      // fill_data_ready only with an address awaiting its data, and low after each fill
      if ($isunknown(fill_data_ready)) begin
        fail("fill_data_ready unknown");
      end
      if (fill_data_ready && fill_queue_addr.size() == 0) begin
        fail("fill_data_ready high with no fill address awaiting its data");
      end
      if (fill_data_ready && fill_data_last) begin
        fail("fill_data_ready high in the cycle after a fill transfer");
      end
      fill_data_last = fill_data_valid && fill_data_ready;

      // fill address port
      if (fill_addr_pending && (!fill_addr_valid || fill_addr !== fill_addr_last)) begin
        fail($sformatf("fill_addr_valid or fill_addr changed before the transfer (was %h)",
                       fill_addr_last));
      end
      if ($isunknown(fill_addr_valid)) begin
        fail("fill_addr_valid unknown");
      end
      if (fill_addr_valid && fill_addr_ready) begin
        if (fill_addr[3:0] != 4'd0) begin
          fail($sformatf("fill address %h not block aligned", fill_addr));
        end
        if (fill_outstanding(fill_addr)) begin
          fail($sformatf("fill address %h repeated while outstanding", fill_addr));
        end
        if (!fill_needed(fill_addr[39:4])) begin
          fail($sformatf("fill address %h is a block that no request in flight reads", fill_addr));
        end
        fill_queue_addr.push_back(fill_addr);
        fill_queue_due.push_back(cycle + random_range(fill_delay_min, fill_delay_max));
        fill_addr_count++;
      end
      fill_addr_pending = fill_addr_valid && !fill_addr_ready;
      fill_addr_last = fill_addr;

      // fill data port
      if (fill_data_valid && fill_data_ready) begin
        void'(fill_queue_addr.pop_front());
        void'(fill_queue_due.pop_front());
        fill_data_count++;
        fill_taken = 1'b1;
      end
      if ($isunknown(req_ready)) begin
        fail("req_ready unknown");
      end

      // progress
      if (outstanding > 0 && cycle - last_result_cycle > STALL_LIMIT) begin
        fail($sformatf("no result for %0d cycles with %0d requests outstanding",
                       STALL_LIMIT, outstanding));
        last_result_cycle = cycle;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // tex_clk drivers

  function automatic int free_tag();
    for (int n = 0; n < TAGS; n++) begin
      int tag;
      tag = (next_tag + n) % TAGS;
      if (!inflight[tag]) begin
        next_tag = (tag + 1) % TAGS;
        return tag;
      end
    end
    return -1;
  endfunction

  always @(negedge tex_clk) begin
    if (!tex_rst_n || tex_reset_seen) begin
      tex_reset_seen = 1'b0;
      reset_tex_agents();
      res_ready_q = 1'b0;
      fill_addr_ready_q = 1'b0;
    end else begin
      // request source
      if (!req_valid_q || req_taken) begin
        req_valid_q = 1'b0;
        if (send_queue.size() > 0 && !req_pause && !isolated_busy && !chance(req_gap_percent)) begin
          int index;
          bit isolate;
          index = send_queue[0];
          isolate = (record_flags(index) & ISOLATE) != 0;
          if (!isolate || outstanding == 0) begin
            int tag;
            tag = free_tag();
            if (tag >= 0) begin
              void'(send_queue.pop_front());
              current_record = index;
              req_data_q = record_request(index);
              req_data_q[143:134] = tag[9:0];
              req_valid_q = 1'b1;
              if (isolate) begin
                isolated_busy = 1'b1;
              end
            end
          end
        end
      end
      req_taken = 1'b0;

      // result sink
      res_ready_q = !res_stall && chance(res_ready_percent);

      // fill address sink
      fill_addr_ready_q = !fill_addr_stall && chance(fill_addr_ready_percent);

      // fill data source
      if (!fill_data_valid_q || fill_taken) begin
        fill_data_valid_q = 1'b0;
        if (fill_queue_addr.size() > 0 && (!fill_hold || fill_data_count < fill_release)
            && cycle >= fill_queue_due[0]
            && !chance(fill_gap_percent)) begin
          fill_data_q = block_data(fill_queue_addr[0][39:4], generation[7:0]);
          fill_data_valid_q = 1'b1;
        end
      end
      fill_taken = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // register master on cfg_clk

  typedef enum int {MASTER_IDLE, MASTER_WAIT_ACK, MASTER_WAIT_LOW} master_state_t;

  master_state_t master_state;
  bit reg_start;
  bit reg_busy;
  bit reg_aborted;
  bit reg_cmd_write;
  logic [5:0] reg_cmd_addr;
  logic [31:0] reg_cmd_wdata;
  logic [31:0] reg_result;
  int reg_wait_cycles;
  longint cfg_cycle;
  realtime last_cfg_edge = 0.0;
  realtime reg_req_rise;
  realtime reg_ack_rise;
  longint reg_req_rise_cycle;
  longint reg_req_rise_cfg_cycle;
  bit ack_sampled;
  bit req_sampled;
  logic [31:0] rdata_sampled;
  int transfer_cfg_cycles;
  int transfer_tex_cycles;
  bit checks_armed = 1'b0;

  always @(posedge reg_ack) begin
    reg_ack_rise = $realtime;
  end

  // reg_ack and reg_rdata come from cfg_clk registers, so they may change
  // only at a rising cfg_clk edge, whatever either reset does.
  always @(reg_ack or reg_rdata) begin
    if (checks_armed && $realtime != last_cfg_edge) begin
      fail($sformatf("reg_ack or reg_rdata changed away from a cfg_clk edge (ack %b rdata %h)",
                     reg_ack, reg_rdata));
    end
  end

  // Count a cfg_clk edge at the same time as the release, which the synchronizer may take.
  always @(posedge cfg_rst_n) begin
    cfg_rise_edges = (last_cfg_edge == $realtime) ? 1 : 0;
  end

  // Require reg_ack to be 0 from the first rising cfg_clk edge in reset until the
  // synchronizer releases the reset at the second rising edge after cfg_rst_n rises.
  always @(negedge cfg_clk) begin
    if (reset_applied && ((!cfg_rst_n && cfg_reset_edges >= 1) || (cfg_rst_n && cfg_rise_edges < 2))
        && reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack %b at a falling cfg_clk edge in cfg reset", reg_ack));
    end
  end

  always @(posedge cfg_clk) begin
    last_cfg_edge = $realtime;
    cfg_cycle++;

    // Sample the value that the previous edge in reset left (skip an edge at the fall's own time)
    if (!cfg_rst_n) begin
      if ($realtime > cfg_fall_time) begin
        cfg_reset_edges++;
      end
      if (cfg_reset_edges >= 2 && reset_applied && reg_ack !== 1'b0) begin
        fail("reg_ack high in cfg reset");
      end
    end else begin
      cfg_reset_edges = 0;
      cfg_rise_edges++;
      // The first two edges are in reset and an access taken at the third is acknowledged at
      // its third edge, so no edge up to ACK_EDGE can raise reg_ack.
      if (cfg_rise_edges <= ACK_EDGE && reset_applied && reg_ack !== 1'b0) begin
        fail($sformatf("reg_ack high at cfg_clk edge %0d after cfg_rst_n rose", cfg_rise_edges));
      end
    end

    // four-phase rules
    if (cfg_rst_n && checks_armed) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack unknown");
      end
      if (reg_ack && !ack_sampled && !req_sampled) begin
        fail("reg_ack rose while reg_req was low");
      end
      if (reg_ack && ack_sampled && !req_sampled) begin
        fail("reg_ack still high at the edge after the one that sampled reg_req low");
      end
      if (!reg_ack && ack_sampled && req_sampled) begin
        fail("reg_ack fell while reg_req was high");
      end
      if (reg_ack && ack_sampled && !reg_cmd_write && reg_rdata !== rdata_sampled) begin
        fail("reg_rdata changed while reg_ack was high");
      end
    end
    ack_sampled = reg_ack;
    req_sampled = reg_req;
    rdata_sampled = reg_rdata;
  end

  always @(negedge cfg_clk) begin
    // Change the held words at every edge while reg_req is low, which the protocol allows,
    // so a unit that captures them outside a transfer reads a wrong word.
    if (!reg_req_q) begin
      reg_write_q = random_word() % 2 == 0;
      reg_addr_q = 6'(random_word());
      reg_wdata_q = random_word();
    end

    if (!cfg_rst_n || cfg_reset_seen) begin
      cfg_reset_seen = 1'b0;
      reg_req_q = 1'b0;
      if (reg_busy) begin
        reg_aborted = 1'b1;
        reg_busy = 1'b0;
      end
      master_state = MASTER_IDLE;
    end else begin
      case (master_state)
        MASTER_IDLE: begin
          if (reg_start) begin
            reg_start = 1'b0;
            reg_write_q = reg_cmd_write;
            reg_addr_q = reg_cmd_addr;
            reg_wdata_q = reg_cmd_wdata;
            reg_req_q = 1'b1;
            reg_req_rise = $realtime;
            reg_req_rise_cycle = cycle;
            reg_req_rise_cfg_cycle = cfg_cycle;
            reg_wait_cycles = 0;
            if (window_phase >= 0) begin
              window_start[window_phase] = $realtime;
            end
            master_state = MASTER_WAIT_ACK;
          end
        end
        MASTER_WAIT_ACK: begin
          reg_wait_cycles++;
          if (ack_sampled) begin
            reg_result = rdata_sampled;
            reg_req_q = 1'b0;
            if (window_phase >= 0) begin
              window_end[window_phase] = reg_ack_rise;
              window_phase = -1;
            end
            master_state = MASTER_WAIT_LOW;
          end
        end
        MASTER_WAIT_LOW: begin
          reg_wait_cycles++;
          if (!ack_sampled) begin
            transfer_cfg_cycles = int'(cfg_cycle - reg_req_rise_cfg_cycle);
            transfer_tex_cycles = int'(cycle - reg_req_rise_cycle);
            reg_busy = 1'b0;
            master_state = MASTER_IDLE;
          end
        end
        default: master_state = MASTER_IDLE;
      endcase
      if (master_state != MASTER_IDLE && reg_wait_cycles > REG_TIMEOUT) begin
        fail($sformatf("register transfer to %0d not completed after %0d cfg cycles",
                       reg_addr_q, REG_TIMEOUT));
        reg_req_q = 1'b0;
        reg_aborted = 1'b1;
        reg_busy = 1'b0;
        master_state = MASTER_IDLE;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // run program tasks

  task automatic tex_cycles(int count);
    repeat (count) @(posedge tex_clk);
  endtask

  task automatic cfg_cycles(int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  task automatic reg_begin(bit write, logic [5:0] address, logic [31:0] data);
    while (reg_busy) @(posedge cfg_clk);
    reg_cmd_write = write;
    reg_cmd_addr = address;
    reg_cmd_wdata = data;
    reg_aborted = 1'b0;
    reg_busy = 1'b1;
    reg_start = 1'b1;
  endtask

  task automatic reg_end(output logic [31:0] rdata, output bit ok);
    while (reg_busy) @(posedge cfg_clk);
    rdata = reg_result;
    ok = !reg_aborted;
  endtask

  task automatic reg_access(bit write, logic [5:0] address, logic [31:0] data,
                            output logic [31:0] rdata, output bit ok);
    reg_begin(write, address, data);
    reg_end(rdata, ok);
  endtask

  task automatic reg_write_word(logic [5:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit ok;
    reg_access(1'b1, address, data, rdata, ok);
    if (!ok) begin
      fail($sformatf("register write to %0d aborted", address));
    end
  endtask

  task automatic reg_read_word(logic [5:0] address, output logic [31:0] rdata);
    bit ok;
    reg_access(1'b0, address, 32'd0, rdata, ok);
    if (!ok) begin
      fail($sformatf("register read of %0d aborted", address));
    end
  endtask

  function automatic logic [31:0] desc_base_word(int table_index, int n);
    return descriptors[1 + 16 * table_index + n][31:0];
  endfunction

  function automatic logic [31:0] desc_format_word(int table_index, int n);
    return descriptors[1 + 16 * table_index + n][63:32];
  endfunction

  // Set the bits that the registers ignore, BASE[3:0] and FORMAT[31:18], so
  // the read-back and every result also check that they are ignored.
  task automatic write_descriptor(int table_index, int n);
    reg_write_word(6'(2 * n), desc_base_word(table_index, n) | 32'(n | 1));
    reg_write_word(6'(2 * n + 1), desc_format_word(table_index, n) | {14'(14'h2A5A ^ n), 18'd0});
  endtask

  task automatic check_descriptor(int table_index, int n);
    logic [31:0] base;
    logic [31:0] format;
    reg_read_word(6'(2 * n), base);
    reg_read_word(6'(2 * n + 1), format);
    if (base !== {desc_base_word(table_index, n)[31:4], 4'd0}
        || format !== desc_format_word(table_index, n)) begin
      fail($sformatf("descriptor %0d reads %h %h, expected %h %h", n, format, base,
                     desc_format_word(table_index, n),
                     {desc_base_word(table_index, n)[31:4], 4'd0}));
    end
  endtask

  task automatic load_table(int table_index);
    for (int n = 0; n < 16; n++) begin
      write_descriptor(table_index, n);
    end
  endtask

  task automatic set_generation(int value);
    if (fill_queue_addr.size() != 0) begin
      fail($sformatf("%0d fills outstanding when the memory changes", fill_queue_addr.size()));
    end
    generation = value;
  endtask

  // Invalidate, then check that the clear is over by the time STATUS is read.
  task automatic invalidate();
    logic [31:0] status;
    reg_write_word(CONTROL, 32'd1);
    if (fill_queue_addr.size() != 0) begin
      fail("invalidation acknowledged with a fill outstanding");
    end
    reg_read_word(STATUS, status);
    if (status !== 32'd0) begin
      fail($sformatf("STATUS reads %h after an invalidation", status));
    end
  endtask

  task automatic send(int index);
    send_queue.push_back(index);
  endtask

  task automatic send_phase(int phase);
    for (int n = 1; n <= record_count; n++) begin
      if (record_phase(n) == phase) begin
        send(n);
      end
    end
  endtask

  function automatic int first_of_phase(int phase);
    for (int n = 1; n <= record_count; n++) begin
      if (record_phase(n) == phase) begin
        return n;
      end
    end
    return -1;
  endfunction

  function automatic int phase_size(int phase);
    int count;
    count = 0;
    for (int n = 1; n <= record_count; n++) begin
      if (record_phase(n) == phase) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic wait_sent(int limit);
    int waited;
    waited = 0;
    while (send_queue.size() > 0 || req_valid_q) begin
      @(posedge tex_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("requests not accepted after %0d cycles (%0d queued)", limit,
                       send_queue.size()));
        return;
      end
    end
  endtask

  task automatic drain(int limit = 20000);
    int waited;
    waited = 0;
    while (send_queue.size() > 0 || req_valid_q || outstanding > 0 || fill_queue_addr.size() > 0) begin
      @(posedge tex_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not drained after %0d cycles: %0d queued, %0d outstanding, %0d fills",
                       limit, send_queue.size(), outstanding, fill_queue_addr.size()));
        return;
      end
    end
  endtask

  task automatic wait_ready(int limit = 2000);
    int waited;
    waited = 0;
    while (!req_ready) begin
      @(posedge tex_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("req_ready not high %0d cycles after reset", limit));
        return;
      end
    end
  endtask

  task automatic default_traffic();
    req_gap_percent = 0;
    req_pause = 1'b0;
    res_ready_percent = 100;
    res_stall = 1'b0;
    fill_addr_ready_percent = 100;
    fill_addr_stall = 1'b0;
    fill_delay_min = 4;
    fill_delay_max = 8;
    fill_gap_percent = 0;
    fill_hold = 1'b0;
    fill_release = 0;
  endtask

  // Assert tex_rst_n just after a falling edge and release it just after a
  // rising edge, so the request source can start in the first cycle after.
  task automatic tex_reset(int cycles);
    @(negedge tex_clk);
    #0.05;
    tex_rst_n = 1'b0;
    repeat (cycles) @(posedge tex_clk);
    #0.05;
    tex_rst_n = 1'b1;
  endtask

  task automatic cfg_reset(int cycles);
    @(negedge cfg_clk);
    #0.05;
    cfg_rst_n = 1'b0;
    repeat (cycles) @(posedge cfg_clk);
    #0.05;
    cfg_rst_n = 1'b1;
  endtask

  task automatic both_reset(int tex_length, int cfg_length);
    @(negedge cfg_clk);
    #0.05;
    tex_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        repeat (tex_length) @(posedge tex_clk);
        #0.05;
        tex_rst_n = 1'b1;
      end
      begin
        repeat (cfg_length) @(posedge cfg_clk);
        #0.05;
        cfg_rst_n = 1'b1;
      end
    join
  endtask

  // Hold a reset for exactly its minimum, starting at a point that moves
  // with the round so the release meets both clocks at different phases.
  task automatic tex_reset_exact(real length, int round);
    @(negedge tex_clk);
    #(0.05 + 0.11 * (round % 8));
    tex_rst_n = 1'b0;
    #(length);
    tex_rst_n = 1'b1;
  endtask

  task automatic cfg_reset_exact(real length, int round);
    @(negedge cfg_clk);
    #(0.05 + 0.37 * (round % 8));
    cfg_rst_n = 1'b0;
    #(length);
    cfg_rst_n = 1'b1;
  endtask

  task automatic both_reset_exact(int round);
    @(negedge cfg_clk);
    #(0.05 + 0.29 * (round % 8));
    tex_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        #(TEX_RESET_MIN_NS);
        tex_rst_n = 1'b1;
      end
      begin
        #(CFG_RESET_MIN_NS);
        cfg_rst_n = 1'b1;
      end
    join
  endtask

  task automatic start_run();
    logic [31:0] status;

    default_traffic();
    both_reset(TEX_RESET_CYCLES + 2, CFG_RESET_CYCLES + 3);
    checks_armed = 1'b1;

    // the tag clear after reset shows in STATUS, far from its end
    reg_read_word(STATUS, status);
    if (cycle < tex_release_cycle + CLEAR_CYCLES - 40 && status !== 32'd1) begin
      fail($sformatf("STATUS reads %h during the tag clear after reset", status));
    end

    load_table(0);
    for (int n = 0; n < 16; n++) begin
      check_descriptor(0, n);
    end
    wait_ready();
    reg_read_word(STATUS, status);
    if (status !== 32'd0) begin
      fail($sformatf("STATUS reads %h after the tag clear", status));
    end
    $display("%s: reset done, %0d records, %0d descriptor tables, cycle %0d", test_name,
             record_count, table_count, cycle);
  endtask

  task automatic progress(string message);
    $display("%s: %s (cycle %0d, %0d results, %0d fills)", test_name, message, cycle,
             result_count, fill_addr_count);
  endtask

  // ---------------------------------------------------------------------------
  // runs

  // Warm a hit set, time one isolated hit, then measure results per 1000
  // cycles in a stream of hits, and end with a mixed stream for activity.
  task automatic run_workload();
    int hits;
    int first;
    longint start_results;
    int peak;

    start_run();
    hits = phase_size(0);
    first = first_of_phase(0);
    send_phase(0);
    drain();
    progress("hit set warm");

    send(first);
    drain();
    $display("FIGURE hit_latency_cycles %0d", last_latency);
    if (last_latency > PLAIN_LATENCY) begin
      fail($sformatf("isolated hit took %0d cycles", last_latency));
    end

    for (int n = 0; n < 1600; n++) begin
      send(first + n % hits);
    end
    tex_cycles(300);
    start_results = result_count;
    tex_cycles(1000);
    peak = int'(result_count - start_results);
    drain();
    $display("FIGURE peak_gathers_per_kcycle %0d", peak);
    if (peak < 1000) begin
      fail($sformatf("hit stream gave %0d results in 1000 cycles", peak));
    end

    res_ready_percent = 90;
    fill_delay_min = 6;
    fill_delay_max = 30;
    req_gap_percent = 10;
    send_phase(1);
    drain();
    progress("mixed stream done");
  endtask

  // Warm each corner or seam quad, then time it alone as a hit.
  task automatic run_sequence(int first_phase, int last_phase);
    for (int phase = first_phase; phase <= last_phase; phase++) begin
      if (phase_size(phase) == 0) begin
        continue;
      end
      send_phase(phase);
      drain(200000);
      progress($sformatf("phase %0d done, %0d latency checks, worst %0d", phase,
                         latency_checks, max_checked_latency));
    end
  endtask

  task automatic run_corners();
    start_run();
    run_sequence(1, 17);
  endtask

  task automatic run_split();
    start_run();
    fill_delay_min = 2;
    fill_delay_max = 12;
    for (int n = 1; n <= record_count; n++) begin
      if (record_phase(n) <= 3) begin
        send(n);
      end
    end
    drain(100000);
    progress($sformatf("%0d latency checks, worst %0d", latency_checks, max_checked_latency));

    // Load each further table and send its phase: descriptor entries at every format, every
    // compare function off the corners, R32F corners rounded on their sticky bit, and compares
    // of zero against words next to it.
    for (int table_index = 1; table_index < table_count; table_index++) begin
      load_table(table_index);
      set_generation(record_generation(first_of_phase(3 + table_index)));
      send_phase(3 + table_index);
      drain();
      progress($sformatf("table %0d done", table_index));
    end
  endtask

  // Replacement and aliasing one request at a time, an invalidation between
  // passes, and an invalidation issued while a burst still waits for fills.
  task automatic run_replace();
    start_run();
    send_phase(0);
    drain(100000);
    progress("generation 0 done");

    invalidate();
    set_generation(1);
    send_phase(1);
    drain(100000);
    progress("generation 1 done");

    invalidate();
    set_generation(2);
    fill_delay_min = 20;
    fill_delay_max = 80;
    send_phase(2);
    wait_sent(20000);
    if (fill_queue_addr.size() == 0) begin
      fail("no fill outstanding when the invalidation starts");
    end
    invalidate();
    if (outstanding > 0 && res_ready_percent == 100) begin
      progress($sformatf("%0d results still queued after the invalidation", outstanding));
    end
    set_generation(3);
    send_phase(3);
    drain();
    progress("generation 3 done");

    // Invalidate while the result port is held and requests wait in the front end. Every
    // request that transferred before the acknowledge must finish with the words from before
    // the clear, so the memory changes at the acknowledge, and the same quads read after it
    // fetch anew.
    invalidate();
    set_generation(4);
    send_phase(4);
    drain();
    res_stall = 1'b1;
    send_phase(5);
    begin
      int low;
      low = 0;
      while (low < 8) begin
        @(posedge tex_clk);
        low = req_ready ? 0 : low + 1;
      end
    end
    reg_begin(1'b1, CONTROL, 32'd1);
    switch_at_ack(5, 400);
    drain();
    send_phase(6);
    drain();
    progress("invalidation behind a held result port done");

    // Start an invalidation on an idle unit and send a short burst 0 to 15 tex_clk cycles after
    // reg_req rises, so that some requests transfer just before req_ready falls and are still
    // in the front end while the cache is empty.
    for (int offset = 0; offset < 16; offset++) begin
      reg_begin(1'b1, CONTROL, 32'd1);
      while (!reg_req) @(posedge tex_clk);
      tex_cycles(offset);
      send_phase(7 + offset);
      switch_at_ack(7 + offset, 0);
      drain();
    end
    progress("bursts at the start of an invalidation done");
  endtask

  // Wait for the acknowledge of the access in progress, releasing a held result port after
  // the given cycles, and change the memory to the next generation at once. A request of the
  // phase must read the old generation if it transferred before the acknowledge and the new
  // one after it.
  task automatic switch_at_ack(int phase, int release_cycles);
    logic [31:0] rdata;
    bit ok;
    for (int n = 0; !reg_ack; n++) begin
      @(posedge tex_clk);
      if (n == release_cycles) begin
        res_stall = 1'b0;
      end
      if (n == STALL_LIMIT) begin
        fail("invalidation not acknowledged");
        break;
      end
    end
    set_generation(generation + 1);
    window_start[phase] = reg_ack_rise;
    window_end[phase] = reg_ack_rise;
    res_stall = 1'b0;
    reg_end(rdata, ok);
    if (!ok) begin
      fail("invalidation aborted");
    end
  endtask

  // Hold m misses parked with their fills withheld and measure the hit rate.
  task automatic run_parked();
    int hits;
    int first;
    longint start_results;
    int rate;

    start_run();
    hits = phase_size(0);
    first = first_of_phase(0);
    send_phase(0);
    drain();
    progress("hit set warm");

    for (int parked = 1; parked <= 10; parked++) begin
      longint fills_before;
      int waited;
      fills_before = fill_addr_count;
      fill_hold = 1'b1;
      send_phase(parked);
      wait_sent(2000);
      waited = 0;
      while (fill_addr_count - fills_before < longint'(parked) && waited < 500) begin
        @(posedge tex_clk);
        waited++;
      end
      if (parked <= PARKED_DEPTH && fill_addr_count - fills_before != longint'(parked)) begin
        fail($sformatf("%0d misses sent, %0d fill addresses seen", parked,
                       fill_addr_count - fills_before));
      end
      for (int n = 0; n < 500; n++) begin
        send(first + n % hits);
      end
      tex_cycles(100);
      start_results = result_count;
      tex_cycles(300);
      rate = int'(result_count - start_results);
      progress($sformatf("%0d parked: %0d hits in 300 cycles", parked, rate));
      if (parked <= PARKED_DEPTH - 3 && rate < 300) begin
        fail($sformatf("hit rate %0d/300 with %0d entries parked", rate, parked));
      end
      fill_hold = 1'b0;
      drain();
    end

    // Fill the outstanding-fill list to its 4 x PARKED_DEPTH entries with fills held back. The
    // last fill takes the identifier of the fill captured before, whose block still sits in the
    // fill write register, so a parked texel that takes it early gets a wrong word.
    begin
      longint fills_before;
      int waited;
      fills_before = fill_addr_count;
      fill_hold = 1'b1;
      send_phase(11);
      wait_sent(2000);
      waited = 0;
      while (fill_addr_count - fills_before < 4 * PARKED_DEPTH && waited < 500) begin
        @(posedge tex_clk);
        waited++;
      end
      if (fill_addr_count - fills_before != 4 * PARKED_DEPTH) begin
        fail($sformatf("%0d misses on four blocks each sent, %0d fill addresses seen",
                       PARKED_DEPTH, fill_addr_count - fills_before));
      end
      tex_cycles(50);
      progress($sformatf("fill list full: %0d fills held", fill_queue_addr.size()));

      // Return the four fills of the oldest parked request, so that its entry frees, and park
      // one more request on four cold blocks there. Its last fill again takes the identifier
      // of the fill still in the fill write register, now in entries 0, 1 and 2.
      for (int n = 0; n < PARKED_DEPTH - 1; n++) begin
        longint results_before;
        results_before = result_count;
        fill_release = fill_data_count + 4;
        waited = 0;
        while (result_count == results_before && waited < 500) begin
          @(posedge tex_clk);
          waited++;
        end
        fills_before = fill_addr_count;
        send(first_of_phase(12) + n);
        wait_sent(2000);
        waited = 0;
        while (fill_addr_count - fills_before < 4 && waited < 500) begin
          @(posedge tex_clk);
          waited++;
        end
        if (result_count != results_before + 1 || fill_addr_count - fills_before != 4) begin
          fail($sformatf("%0d results after four fills returned, %0d fill addresses for a miss on four blocks",
                         result_count - results_before, fill_addr_count - fills_before));
        end
        tex_cycles(50);
      end
      progress($sformatf("fill list full again in each entry: %0d fills held", fill_queue_addr.size()));
      fill_hold = 1'b0;
      drain();
      progress("fill list drained");
    end

    // A hit stream with gaps against a ready result port takes and returns a result credit at
    // the same edge at every count of free credits. Each round then holds the result port, and
    // the unit must hold exactly as many requests as it takes from empty.
    begin
      int capacity;
      int held;
      send_phase(0);
      drain();
      for (int n = 0; n < 200; n++) begin
        send(first + n % hits);
      end
      hold_results(capacity);
      res_stall = 1'b0;
      drain();
      progress($sformatf("%0d requests held with the result port stalled", capacity));
      for (int round = 0; round < 16; round++) begin
        req_gap_percent = 5 * (round % 8);
        res_ready_percent = (round < 8) ? 100 : 85;
        for (int n = 0; n < 250; n++) begin
          send(first + (n + round) % hits);
        end
        tex_cycles(200);
        hold_results(held);
        if (held != capacity) begin
          fail($sformatf("%0d requests held with the result port stalled after round %0d, %0d from empty",
                         held, round, capacity));
        end
        res_stall = 1'b0;
      end
      req_gap_percent = 0;
      res_ready_percent = 100;
      drain();
      progress("result credit rounds done");
    end
  endtask

  // Hold the result port until req_ready has stayed low for 30 edges, and give the count of
  // requests that the unit then holds. A gap in the requests stays in the front end as a
  // bubble, so a gapless stream against a ready result port first clears the bubbles out.
  task automatic hold_results(output int held);
    int low;
    req_gap_percent = 0;
    res_ready_percent = 100;
    tex_cycles(30);
    res_stall = 1'b1;
    low = 0;
    while (low < 30) begin
      @(posedge tex_clk);
      low = req_ready ? 0 : low + 1;
    end
    if (send_queue.size() == 0) begin
      fail("request stream ran out before the unit was full");
    end
    held = outstanding;
  endtask

  // Rewrite descriptor 3 under traffic that names it.
  task automatic run_rewrite();
    clear_windows();
    start_run();
    req_gap_percent = 15;
    fill_delay_min = 4;
    fill_delay_max = 40;
    for (int phase = 0; phase < table_count - 1; phase++) begin
      int variant;
      longint accepted_before;
      variant = phase % 3;
      accepted_before = accepted_count;
      send_phase(phase);
      while (accepted_count - accepted_before < 20 + 8 * phase) @(posedge tex_clk);

      // stall the result port until the input holds requests
      if (variant == 2) begin
        int low;
        res_stall = 1'b1;
        low = 0;
        while (low < 8) begin
          @(posedge tex_clk);
          low = req_ready ? 0 : low + 1;
        end
        progress("input full with the result port stalled");
      end

      reg_write_word(6'd6, desc_base_word(phase + 1, 3));
      if (variant == 1) begin
        tex_cycles(150);
      end
      window_phase = phase;
      reg_begin(1'b1, 6'd7, desc_format_word(phase + 1, 3));
      if (variant == 2) begin
        tex_cycles(60);
        res_stall = 1'b0;
      end
      begin
        logic [31:0] rdata;
        bit ok;
        reg_end(rdata, ok);
        if (!ok) begin
          fail("descriptor write aborted");
        end
      end
      drain();
      if (latest_old[phase] > earliest_new[phase]) begin
        fail($sformatf("phase %0d: a request accepted at %0.3f ns used the old descriptor after one accepted at %0.3f ns used the new one",
                       phase, latest_old[phase], earliest_new[phase]));
      end
      progress($sformatf("rewrite %0d done (variant %0d)", phase, variant));
    end
    check_descriptor(table_count - 1, 3);
  endtask

  // The transfer kinds that a reset can cut: a descriptor commit, a read and
  // an invalidation.
  int desc5_table;
  realtime release_time;

  task automatic reset_in_transfer(int kind, bit tex_side, int offset);
    string acknowledged;
    logic [31:0] rdata;
    logic [31:0] format;
    logic [31:0] new_format;
    bit ok;

    // traffic with fills outstanding around the transfer
    fill_delay_min = 40;
    fill_delay_max = 60;
    send_phase(desc5_table);

    // Hold a commit in its wait for the input: stall the result port and
    // queue more requests than the pipeline and result buffer can take.
    new_format = desc_format_word(0, 7) ^ 32'h0000_2000;
    if (kind == 0) begin
      int low;
      res_stall = 1'b1;
      for (int n = 0; n < 8; n++) begin
        send_phase(desc5_table);
      end
      low = 0;
      while (low < 8 && send_queue.size() > 0) begin
        @(posedge tex_clk);
        low = req_ready ? 0 : low + 1;
      end
    end

    case (kind)
      0: reg_begin(1'b1, 6'd15, new_format);
      1: reg_begin(1'b0, 6'd11, 32'd0);
      default: reg_begin(1'b1, CONTROL, 32'd1);
    endcase
    while (!reg_req) @(posedge cfg_clk);
    if (tex_side) begin
      @(negedge tex_clk);
      repeat (offset) @(negedge tex_clk);
      #0.05;
      tex_rst_n = 1'b0;
      repeat (TEX_RESET_CYCLES) @(posedge tex_clk);
      #0.05;
      tex_rst_n = 1'b1;
      release_time = $realtime;
      res_stall = 1'b0;
    end else begin
      @(negedge cfg_clk);
      repeat (offset) @(negedge cfg_clk);
      #0.05;
      cfg_rst_n = 1'b0;
      repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
      #0.05;
      cfg_rst_n = 1'b1;
    end
    reg_end(rdata, ok);
    if (tex_side && !ok) begin
      fail($sformatf("transfer kind %0d lost by a tex reset at cycle %0d of it", kind, offset));
    end

    // An acknowledge before the release returns the old word, one after it the cleared word.
    acknowledged = (reg_ack_rise < release_time) ? "before" : "after";
    if (tex_side && kind == 1) begin
      logic [31:0] expected;
      expected = (reg_ack_rise < release_time) ? desc_format_word(desc5_table, 5) : 32'd0;
      if (rdata !== expected) begin
        fail($sformatf("read of descriptor 5 cut by a tex reset at cycle %0d returns %h, expected %h (acknowledged %s the release)",
                       offset, rdata, expected, acknowledged));
      end
    end

    // A read right after a cfg reset that cut a commit still waiting for the
    // input must not complete with the commit's late acknowledge.
    if (!tex_side && kind == 0) begin
      reg_begin(1'b0, 6'd15, 32'd0);
      tex_cycles(40);
      res_stall = 1'b0;
      reg_end(format, ok);
      if (!ok) begin
        fail("read after a cfg reset aborted");
      end
      if (format !== desc_format_word(0, 7) && format !== new_format) begin
        fail($sformatf("descriptor 7 format reads %h after a cfg reset at cycle %0d of its write",
                       format, offset));
      end
      write_descriptor(0, 7);
    end

    // A commit cut by tex_rst_n leaves the cleared descriptor or the whole new one, and the
    // new one if it was acknowledged after the release.
    if (tex_side && kind == 0) begin
      reg_read_word(6'd15, format);
      if (format !== new_format && (format !== 32'd0 || reg_ack_rise > release_time)) begin
        fail($sformatf("descriptor 7 format reads %h after a tex reset at cycle %0d of its write (acknowledged %s the release)",
                       format, offset, acknowledged));
      end
    end

    // descriptor 5 written and read back at once, then used
    desc5_table = 1 - desc5_table;
    fill_delay_min = 4;
    fill_delay_max = 8;
    write_descriptor(desc5_table, 5);
    check_descriptor(desc5_table, 5);
    if (tex_side) begin
      wait_ready();
    end
    drain();
    send_phase(desc5_table);
    drain();
  endtask

  // An access started while tex_rst_n is low must wait for the release and
  // then take effect. A read returns the cleared word.
  task automatic access_in_tex_reset(int offset, bit read);
    logic [31:0] base;
    logic [31:0] value;
    logic [31:0] rdata;
    bit ok;

    base = desc_base_word(0, 9) ^ (32'h0001_0000 * (offset + 1));
    value = desc_format_word(0, 9) ^ (32'h0000_0100 * (offset + 1));
    @(negedge tex_clk);
    #0.05;
    tex_rst_n = 1'b0;
    fork
      begin
        repeat (TEX_RESET_CYCLES) @(posedge tex_clk);
        #0.05;
        tex_rst_n = 1'b1;
      end
      begin
        repeat (offset + 1) @(negedge cfg_clk);
        if (read) begin
          reg_begin(1'b0, 6'd19, 32'd0);
        end else begin
          reg_write_word(6'd18, base);
          reg_begin(1'b1, 6'd19, value);
        end
      end
    join
    reg_end(rdata, ok);
    if (!ok) begin
      fail($sformatf("register %s started in tex reset was aborted", read ? "read" : "write"));
    end
    if (read && rdata !== 32'd0) begin
      fail($sformatf("descriptor 9 format read started %0d cfg cycles into tex reset returns %h, expected 0",
                     offset, rdata));
    end
    if (!read) begin
      logic [31:0] base_read;
      reg_read_word(6'd18, base_read);
      reg_read_word(6'd19, rdata);
      if (rdata !== value || base_read !== {base[31:4], 4'd0}) begin
        fail($sformatf("descriptor 9 reads %h %h after writes started %0d cfg cycles into tex reset, expected %h %h",
                       rdata, base_read, offset, value, {base[31:4], 4'd0}));
      end
    end
    wait_ready();
    write_descriptor(desc5_table, 5);
    send_phase(desc5_table);
    drain();
  endtask

  // A write started in tex reset and cut by a cfg reset, then at once a write
  // to another descriptor. Neither may take the other's address or data.
  task automatic crossed_resets(int start_offset, int cfg_offset);
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [31:0] rdata;
    bit ok;

    first_value = 32'h0000_0500 | (32'(start_offset) << 12) | (32'(cfg_offset) << 15);
    second_value = 32'h0000_0900 | (32'(cfg_offset) << 12) | (32'(start_offset) << 15);
    @(negedge tex_clk);
    #0.05;
    tex_rst_n = 1'b0;
    fork
      begin
        repeat (TEX_RESET_CYCLES) @(posedge tex_clk);
        #0.05;
        tex_rst_n = 1'b1;
      end
      begin
        repeat (start_offset + 1) @(negedge cfg_clk);
        reg_begin(1'b1, 6'd21, first_value);
        repeat (cfg_offset + 1) @(negedge cfg_clk);
        #0.05;
        cfg_rst_n = 1'b0;
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        #0.05;
        cfg_rst_n = 1'b1;
        reg_begin(1'b1, 6'd23, second_value);
      end
    join
    reg_end(rdata, ok);
    if (!ok) begin
      fail("register write after a cfg reset inside a tex reset was aborted");
    end

    // check the two written descriptors
    reg_read_word(6'd21, rdata);
    if (rdata !== 32'd0 && rdata !== first_value) begin
      fail($sformatf("descriptor 10 format reads %h, expected 0 or %h", rdata, first_value));
    end
    reg_read_word(6'd23, rdata);
    if (rdata !== second_value) begin
      fail($sformatf("descriptor 11 format reads %h, expected %h (write started %0d cfg cycles into tex reset, cfg reset %0d after)",
                     rdata, second_value, start_offset, cfg_offset));
    end
    // A FORMAT write alone takes the staging register, whose value after a tex
    // reset is left open, so only the untouched descriptor 12 is checked whole.
    for (int n = 24; n <= 25; n++) begin
      reg_read_word(6'(n), rdata);
      if (rdata !== 32'd0) begin
        fail($sformatf("register %0d reads %h after the resets, expected 0", n, rdata));
      end
    end
    wait_ready();
    write_descriptor(desc5_table, 5);
    send_phase(desc5_table);
    drain();
  endtask

  task automatic run_reset_transfer();
    logic [31:0] rdata;
    int cfg_length;
    int tex_length;

    start_run();
    desc5_table = 0;

    // unmapped words and CONTROL read 0, and writes to them change nothing
    for (int address = 32; address < 64; address += 3) begin
      if (address != 32) begin
        reg_write_word(6'(address), 32'hFFFF_FFFF);
      end
      reg_read_word(6'(address), rdata);
      if (rdata !== 32'd0) begin
        fail($sformatf("register %0d reads %h, expected 0", address, rdata));
      end
    end
    reg_write_word(CONTROL, 32'd0);
    for (int n = 0; n < 16; n++) begin
      check_descriptor(0, n);
    end

    // length of an undisturbed transfer in each clock
    reg_read_word(6'd11, rdata);
    cfg_length = transfer_cfg_cycles + 2;
    tex_length = transfer_tex_cycles + 4;
    progress($sformatf("a read takes %0d cfg cycles, %0d tex cycles", transfer_cfg_cycles,
                       transfer_tex_cycles));

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= cfg_length; offset++) begin
        reset_in_transfer(kind, 1'b0, offset);
      end
      progress($sformatf("cfg reset in every cycle of transfer kind %0d", kind));
      for (int offset = 0; offset <= tex_length; offset++) begin
        reset_in_transfer(kind, 1'b1, offset);
      end
      progress($sformatf("tex reset in every cycle of transfer kind %0d", kind));
    end
    for (int offset = 0; offset <= 5; offset++) begin
      access_in_tex_reset(offset, 1'b0);
      access_in_tex_reset(offset, 1'b1);
    end
    progress("accesses started in tex reset done");
    for (int start_offset = 0; start_offset <= 2; start_offset++) begin
      for (int cfg_offset = 0; cfg_offset <= 2; cfg_offset++) begin
        crossed_resets(start_offset, cfg_offset);
      end
    end
    progress("cfg resets inside tex resets done");
  endtask

  // Each reset alone in mid-traffic, then a request and a register access in
  // the first cycle after it ends.
  task automatic run_reset_traffic();
    logic [31:0] rdata;
    bit ok;

    start_run();
    res_ready_percent = 80;
    fill_delay_min = 5;
    fill_delay_max = 40;
    req_gap_percent = 10;
    for (int phase = 0; phase < 9; phase += 2) begin
      if (phase > 0) begin
        invalidate();
        set_generation(phase);
      end
      send_phase(phase);
      tex_cycles(40 + 37 * phase);
      progress($sformatf("tex reset with %0d outstanding, %0d fills", outstanding,
                         fill_queue_addr.size()));
      tex_reset(TEX_RESET_CYCLES + phase);
      set_generation(phase + 1);
      send(first_of_phase(phase + 1));
      reg_begin(1'b1, 6'd30, desc_base_word(0, 15) ^ 32'h100);
      reg_end(rdata, ok);
      if (!ok) begin
        fail("register write after a tex reset aborted");
      end
      check_descriptor(0, 15);
      load_table(0);
      check_descriptor(0, 3);
      wait_ready();
      send_phase(phase + 1);
      tex_cycles(30 + 11 * phase);

      // cfg reset alone while a transfer is in progress
      reg_begin(1'b1, 6'd31, desc_format_word(0, 15) ^ 32'h4000);
      cfg_cycles(1 + phase / 2);
      cfg_reset(CFG_RESET_CYCLES + phase / 2);
      write_descriptor(0, 15);
      check_descriptor(0, 15);
      drain();
      progress($sformatf("phase %0d and %0d done", phase, phase + 1));
    end
  endtask

  // Both resets at their minimum length, alone and together.
  task automatic run_reset_min();
    start_run();
    res_ready_percent = 90;
    fill_delay_min = 5;
    fill_delay_max = 30;
    for (int round = 0; round < 8; round++) begin
      send_phase(round);
      tex_cycles(50 + 13 * round);
      if (round % 3 != 0) begin
        reg_begin(1'b1, 6'd31, desc_format_word(0, 15));
        cfg_cycles(round % 4);
      end
      case (round % 3)
        0: tex_reset_exact(TEX_RESET_MIN_NS, round);
        1: cfg_reset_exact(CFG_RESET_MIN_NS, round);
        default: both_reset_exact(round);
      endcase
      if (round % 3 != 1) begin
        set_generation(round + 1);
        load_table(0);
        wait_ready();
      end
      check_descriptor(0, 0);
      if (round % 3 == 1) begin
        drain();
        invalidate();
        set_generation(round + 1);
      end
      drain();
      progress($sformatf("round %0d done", round));
    end
    send_phase(8);
    drain();
  endtask

  // Long back-pressure on the result and fill address ports.
  task automatic run_backpressure();
    start_run();
    fill_delay_min = 2;
    fill_delay_max = 20;
    for (int segment = 0; segment < 3; segment++) begin
      for (int n = 1 + segment * 300; n <= (segment + 1) * 300 && n <= record_count; n++) begin
        send(n);
      end
      case (segment)
        0: begin
          res_stall = 1'b1;
          tex_cycles(800);
          progress("result port held for 800 cycles");
          res_stall = 1'b0;
        end
        1: begin
          fill_addr_stall = 1'b1;
          tex_cycles(600);
          progress("fill address port held for 600 cycles");
          fill_addr_stall = 1'b0;
        end
        default: begin
          res_ready_percent = 30;
          fill_addr_ready_percent = 40;
          fill_gap_percent = 50;
          fill_delay_max = 200;
          tex_cycles(1000);
          res_stall = 1'b1;
          fill_addr_stall = 1'b1;
          tex_cycles(300);
          res_stall = 1'b0;
          fill_addr_stall = 1'b0;
        end
      endcase
      drain(50000);
      progress($sformatf("segment %0d done", segment));
    end
  endtask

  // Corner misses whose fills return at every alignment against a stream of
  // corner hits.
  task automatic run_corner_park();
    int hits;
    int first;
    int misses;
    int first_miss;

    start_run();
    hits = phase_size(0);
    first = first_of_phase(0);
    misses = phase_size(1);
    first_miss = first_of_phase(1);
    send_phase(0);
    drain();
    for (int n = 0; n < misses; n++) begin
      fill_delay_min = 1 + n % 16;
      fill_delay_max = fill_delay_min;
      for (int k = 0; k < 40; k++) begin
        if (k == 10) begin
          send(first_miss + n);
        end
        send(first + k % hits);
      end
      wait_sent(2000);
    end
    drain();
    progress("corner misses done");
    send_phase(2);
    drain();
    progress("R32F corner specials done");

    // Send a second request on a cold block 0 to 23 hits after the first. A short fill delay
    // walks the second read slot past the fill's bubble, and a long one parks both.
    first_miss = first_of_phase(3);
    for (int n = 0; n < phase_size(3) / 2; n++) begin
      fill_delay_min = (n < 24) ? 2 : 40;
      fill_delay_max = fill_delay_min;
      send(first_miss + 2 * n);
      for (int k = 0; k < n % 24; k++) begin
        send(first + k % hits);
      end
      send(first_miss + 2 * n + 1);
      wait_sent(2000);
    end
    drain();
    progress("second requests on a missing block done");

    // Park a request that misses two blocks, whose fills return back to back, then send one on
    // its first block 0 to 23 hits later. The second request parks in the next entry, and one
    // of the delays puts its decision between the first fill's write and its capture, with the
    // second fill taking the fill write register at the very next bubble.
    first_miss = first_of_phase(7);
    fill_delay_min = 2;
    fill_delay_max = 2;
    for (int n = 0; n < phase_size(7) / 2; n++) begin
      send(first_miss + 2 * n);
      for (int k = 0; k < n; k++) begin
        send(first + k % hits);
      end
      send(first_miss + 2 * n + 1);
      drain(2000);
    end
    progress("second requests behind a two-block miss done");

    // R32F corners with close exponents, one descriptor table each
    fill_delay_min = 4;
    fill_delay_max = 8;
    for (int table_index = 1; table_index < table_count; table_index++) begin
      load_table(table_index);
      send_phase(3 + table_index);
      drain();
      progress($sformatf("R32F corners of table %0d done", table_index));
    end
  endtask

  task automatic run_random();
    start_run();
    for (int phase = 0; phase < 4; phase++) begin
      if (phase > 0) begin
        if (chance(50)) begin
          drain();
        end else begin
          wait_sent(20000);
        end
        invalidate();
        set_generation(phase);
      end
      req_gap_percent = random_range(0, 40);
      res_ready_percent = random_range(40, 100);
      fill_addr_ready_percent = random_range(40, 100);
      fill_gap_percent = random_range(0, 40);
      fill_delay_min = random_range(1, 10);
      fill_delay_max = fill_delay_min + random_range(0, 100);
      send_phase(phase);
      progress($sformatf("phase %0d: gaps %0d%%, result ready %0d%%, fill ready %0d%%, fill delay %0d..%0d",
                         phase, req_gap_percent, res_ready_percent, fill_addr_ready_percent,
                         fill_delay_min, fill_delay_max));
    end
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // main

  initial begin
    string path;

    // quiet state before anything runs
    tex_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    reset_applied = 1'b0;
    cycle = 0;
    cfg_cycle = 0;
    errors = 0;
    generation = 0;
    outstanding = 0;
    next_tag = 0;
    current_record = 0;
    accepted_count = 0;
    result_count = 0;
    last_result_cycle = 0;
    last_latency = 0;
    max_checked_latency = 0;
    latency_checks = 0;
    fill_addr_count = 0;
    fill_data_count = 0;
    tex_reset_seen = 1'b0;
    tex_reset_edges = 0;
    tex_release_cycle = 0;
    tex_released = 1'b0;
    cfg_reset_seen = 1'b0;
    cfg_reset_edges = 0;
    cfg_fall_time = 0.0;
    cfg_rise_edges = 3;
    tex_fall_time = 0.0;
    last_tex_edge = 0.0;
    tex_rise_edges = 3;
    reg_start = 1'b0;
    reg_busy = 1'b0;
    reg_aborted = 1'b0;
    reg_req_q = 1'b0;
    reg_write_q = 1'b0;
    reg_addr_q = '0;
    reg_wdata_q = '0;
    reg_result = '0;
    reg_wait_cycles = 0;
    master_state = MASTER_IDLE;
    ack_sampled = 1'b0;
    req_sampled = 1'b0;
    rdata_sampled = '0;
    last_cfg_edge = 0.0;
    reg_req_rise = 0.0;
    reg_ack_rise = 0.0;
    checks_armed = 1'b0;
    res_ready_q = 1'b0;
    fill_addr_ready_q = 1'b0;
    req_data_q = '0;
    fill_data_q = '0;
    for (int t = 0; t < TAGS; t++) begin
      tag_record[t] = 0;
      tag_cycle[t] = 0;
      tag_time[t] = 0.0;
      tag_isolated[t] = 1'b0;
      tag_clean[t] = 1'b0;
    end
    reset_tex_agents();
    clear_windows();
    default_traffic();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng_state = 32'h2545F491 ^ seed;
    if (rng_state == 0) begin
      rng_state = 1;
    end

    // test data
    for (int n = 0; n < MAX_RECORDS; n++) begin
      records[n] = '0;
    end
    for (int n = 0; n < MAX_DESCRIPTORS; n++) begin
      descriptors[n] = '0;
    end
    path = {"tests/cases/", test_name, ".hex"};
    $readmemh(path, records);
    $readmemh({"tests/cases/", test_name, "_desc.hex"}, descriptors);
    record_count = int'(records[0][31:0]);
    table_count = int'(descriptors[0][31:0]);
    if (record_count == 0 || record_count >= MAX_RECORDS || table_count == 0) begin
      $display("ERROR test data for %s is empty or too large", test_name);
      $display("BENCH FAIL");
      $fatal(1, "bad test data");
    end
    $display("%s: seed %0d, tex_clk %0.3f ns, cfg_clk 5.000 ns", test_name, seed, period_ns);

    // Assert both resets before the first clock edge, so no unit starts from X
    #0.1;
    tex_rst_n = 1'b0;
    cfg_rst_n = 1'b0;

    case (test_name)
      "workload": run_workload();
      "corners": run_corners();
      "split": run_split();
      "replace": run_replace();
      "parked": run_parked();
      "rewrite": run_rewrite();
      "reset_transfer": run_reset_transfer();
      "reset_traffic": run_reset_traffic();
      "reset_min": run_reset_min();
      "backpressure": run_backpressure();
      "corner_park": run_corner_park();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    if (outstanding != 0) begin
      fail($sformatf("%0d requests never answered", outstanding));
    end
    progress($sformatf("%0d requests, %0d results", accepted_count, result_count));
    finish_run();
  end

endmodule
