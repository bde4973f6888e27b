// Cache unit testbench

module cache_tb #(
  parameter int PARKED_DEPTH = 8
);

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic              fe_valid = 1'b0;
  logic [3:0]        fe_fetch;
  logic [3:0][1:0]   fe_bank;
  logic [3:0][35:0]  fe_block;
  logic [3:0][1:0]   fe_word;
  logic [9:0]        fe_tag;
  logic              fe_stall;
  logic              tx_valid;
  logic [3:0][31:0]  tx_texel;
  logic [2:0][31:0]  tx_operand;
  logic              tx_corner;
  logic [1:0]        tx_synth;
  logic [1:0]        tx_format;
  logic [1:0]        tx_select;
  logic              tx_compare_enable;
  logic [2:0]        tx_compare_func;
  logic [31:0]       tx_depth_ref;
  logic [9:0]        tx_tag;
  logic [3:0]        out_valid_q = '0;
  logic [3:0][137:0] out_record_q;
  logic              res_valid;
  logic              res_ready = 1'b1;
  logic [137:0]      res_data;
  logic              fill_addr_valid;
  logic              fill_addr_ready = 1'b1;
  logic [39:0]       fill_addr;
  logic              fill_data_valid = 1'b0;
  logic              fill_data_ready;
  logic [127:0]      fill_data;
  logic              clear_start = 1'b0;
  logic              clear_busy;
  logic              cache_empty;

  always #5 clk = ~clk;

  cg_cache #(
    .PARKED_DEPTH (PARKED_DEPTH)
  ) dut (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .fe_valid (fe_valid), .fe_fetch (fe_fetch), .fe_bank (fe_bank), .fe_block (fe_block),
    .fe_word (fe_word), .fe_format (2'd2), .fe_select (2'd0), .fe_compare_enable (1'b0),
    .fe_compare_func (3'd0), .fe_depth_ref (32'd0), .fe_tag (fe_tag), .fe_stall (fe_stall),
    .tx_valid (tx_valid), .tx_texel (tx_texel), .tx_operand (tx_operand), .tx_corner (tx_corner), .tx_synth (tx_synth),
    .tx_format (tx_format), .tx_select (tx_select), .tx_compare_enable (tx_compare_enable),
    .tx_compare_func (tx_compare_func), .tx_depth_ref (tx_depth_ref), .tx_tag (tx_tag),
    .out_valid (out_valid_q[3]), .out_data (out_record_q[3][127:0]),
    .out_tag (out_record_q[3][137:128]),
    .res_valid (res_valid), .res_ready (res_ready), .res_data (res_data),
    .fill_addr_valid (fill_addr_valid), .fill_addr_ready (fill_addr_ready),
    .fill_addr (fill_addr), .fill_data_valid (fill_data_valid),
    .fill_data_ready (fill_data_ready), .fill_data (fill_data),
    .clear_start (clear_start), .clear_busy (clear_busy), .cache_empty (cache_empty)
  );

  // Memory contents and bank of a block
  int                generation = 0;

  function automatic logic [31:0] memory_word(logic [35:0] block, int w);
    return {block[23:0], 6'd0, 2'(w)} ^ {block[35:24], 20'd0} ^ {generation[3:0], 28'd0};
  endfunction

  function automatic logic [1:0] bank_of(logic [35:0] block);
    return block[2:1];
  endfunction

  // Scoreboard
  logic [3:0]        expect_fetch [1024];
  logic [3:0][35:0]  expect_block [1024];
  logic [3:0][1:0]   expect_word [1024];
  int                take_cycle [1024];
  bit                in_use [1024];
  int                cycle = 0;
  int                errors = 0;
  int                sent = 0;
  int                received = 0;
  int                fills = 0;
  int                latency_max = 0;
  int                latency_min = 1000;
  logic [9:0]        next_tag = '0;
  logic [35:0]       outstanding [$];
  logic [36:0]       resident [1024];
  logic [35:0]       fill_queue [$];
  int                fill_due [$];
  int                fill_delay_min = 1;
  int                fill_delay_max = 20;
  int                pool_tags = 4;
  int                pool_sets = 16;
  int                pool_odd = 1;
  int                pool_tag_base = 0;
  int                pool_set_base = 0;
  bit                fill_hold = 1'b0;
  int                takes = 0;
  bit                corners_on = 1'b1;
  bit                traffic_on = 1'b0;
  bit                random_ready = 1'b0;
  bit                alias_on = 1'b0;
  bit                alias_seen = 1'b0;
  logic [1:0]        alias_bank;
  int                traffic_left = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Build one quad: up to two blocks per bank, or a corner with three banks
  task automatic make_quad(output logic [3:0] fetch, output logic [3:0][35:0] block,
                           output logic [3:0][1:0] word);
    logic [3:0][35:0] pick;
    int distinct;
    int set_pick;
    bit ok;
    do begin
      distinct = $urandom_range(1, 4);
      for (int d = 0; d < 4; d++) begin
        set_pick = $urandom_range(0, pool_sets - 1);
        pick[d] = {27'(pool_tag_base + $urandom_range(0, pool_tags - 1)),
                   8'(set_pick * 17 + pool_set_base), 1'($urandom_range(0, pool_odd))};
      end
      fetch = 4'b1111;
      if (corners_on && $urandom_range(0, 3) == 0) begin
        fetch[$urandom_range(0, 3)] = 1'b0;
        distinct = 4;
      end
      for (int k = 0; k < 4; k++) begin
        block[k] = (distinct == 4) ? pick[k] : pick[$urandom_range(0, distinct - 1)];
        word[k] = 2'($urandom_range(0, 3));
      end
      ok = 1'b1;
      for (int b = 0; b < 4; b++) begin
        logic [35:0] seen [$];
        for (int k = 0; k < 4; k++) begin
          if (fetch[k] && bank_of(block[k]) == 2'(b) && !(block[k] inside {seen})) begin
            seen.push_back(block[k]);
          end
        end
        if (seen.size() > 2 || (fetch != 4'b1111 && seen.size() > 1)) begin
          ok = 1'b0;
        end
      end
    end while (!ok);
  endtask

  // Front end: a new record whenever the last one was taken
  always @(posedge clk) begin
    if (rst) begin
      fe_valid <= 1'b0;
    end else if (!fe_valid || !fe_stall) begin
      if (fe_valid) begin
        take_cycle[fe_tag] = cycle;
        takes++;
      end
      if (traffic_on && traffic_left > 0 && !in_use[next_tag]) begin
        logic [3:0] fetch;
        logic [3:0][35:0] block;
        logic [3:0][1:0] word;
        make_quad(fetch, block, word);
        fe_valid <= 1'b1;
        fe_fetch <= fetch;
        fe_block <= block;
        fe_word <= word;
        alias_bank = (alias_on && $urandom_range(0, 3) == 0) ? 2'($urandom_range(1, 3)) : 2'd0;
        for (int k = 0; k < 4; k++) begin
          fe_bank[k] <= bank_of(block[k]) ^ alias_bank;
        end
        fe_tag <= next_tag;
        expect_fetch[next_tag] = fetch;
        expect_block[next_tag] = block;
        expect_word[next_tag] = word;
        in_use[next_tag] = 1'b1;
        next_tag <= next_tag + 1'b1;
        traffic_left <= traffic_left - 1;
        sent <= sent + 1;
      end else begin
        fe_valid <= 1'b0;
      end
    end
  end

  // Output datapath stand-in: four register stages
  always @(posedge clk) begin
    out_valid_q <= rst ? 4'b0000 : {out_valid_q[2:0], tx_valid};
    out_record_q <= {out_record_q[2:0], {tx_tag, tx_texel}};
  end

  // Check the corner operands against the texel record
  int corner_records = 0;

  always @(posedge clk) begin
    if (!rst && tx_valid && tx_corner) begin
      logic [2:0][31:0] expected;
      expected[0] = tx_synth == 2'd0 ? tx_texel[1] : tx_texel[0];
      expected[1] = tx_synth <= 2'd1 ? tx_texel[2] : tx_texel[1];
      expected[2] = tx_synth == 2'd3 ? tx_texel[2] : tx_texel[3];
      corner_records++;
      if (tx_operand !== expected) begin
        $display("ERROR cycle %0d: tag %0d corner operands %h, expected %h", cycle, tx_tag,
                 tx_operand, expected);
        errors++;
      end
    end
  end

  // Check every result against memory
  always @(posedge clk) begin
    if (!rst && res_valid && res_ready) begin
      logic [9:0] tag;
      int latency;
      tag = res_data[137:128];
      if (!in_use[tag]) begin
        $display("ERROR cycle %0d: result for tag %0d that is not in flight", cycle, tag);
        errors++;
      end
      for (int k = 0; k < 4; k++) begin
        if (expect_fetch[tag][k]
            && res_data[32 * k +: 32] !== memory_word(expect_block[tag][k], expect_word[tag][k])) begin
          $display("ERROR cycle %0d: tag %0d texel %0d is %h, expected %h", cycle, tag, k,
                   res_data[32 * k +: 32], memory_word(expect_block[tag][k], expect_word[tag][k]));
          errors++;
        end
      end
      latency = cycle - take_cycle[tag];
      latency_max = (latency > latency_max) ? latency : latency_max;
      latency_min = (latency < latency_min) ? latency : latency_min;
      in_use[tag] = 1'b0;
      received++;
    end
  end

  // Memory: fills come back in address order after a random delay
  always @(posedge clk) begin
    if (rst || clear_busy) begin
      alias_seen = 1'b0;
      for (int r = 0; r < 1024; r++) begin
        resident[r] = '0;
      end
    end
    if (rst) begin
      fill_data_valid <= 1'b0;
      outstanding.delete();
      fill_queue.delete();
      fill_due.delete();
    end else begin
      if (fill_addr_valid && fill_addr_ready) begin
        if (!alias_on && !alias_seen
            && resident[{bank_of(fill_addr[39:4]), fill_addr[12:5]}] == {1'b1, fill_addr[39:4]}) begin
          $display("ERROR cycle %0d: block %h fetched again while resident", cycle, fill_addr[39:4]);
          errors++;
        end
        if (fill_addr[39:4] inside {outstanding}) begin
          $display("ERROR cycle %0d: block %h requested while outstanding", cycle, fill_addr[39:4]);
          errors++;
        end
        if (fill_addr[3:0] != 4'd0) begin
          $display("ERROR cycle %0d: fill address %h not block aligned", cycle, fill_addr);
          errors++;
        end
        outstanding.push_back(fill_addr[39:4]);
        fill_queue.push_back(fill_addr[39:4]);
        fill_due.push_back(cycle + $urandom_range(fill_delay_min, fill_delay_max));
        fills++;
      end
      if (fill_data_valid && fill_data_ready) begin
        resident[{bank_of(outstanding[0]), outstanding[0][8:1]}] = {1'b1, outstanding[0]};
        void'(outstanding.pop_front());
        fill_data_valid <= 1'b0;
      end
      if ((!fill_data_valid || fill_data_ready) && fill_queue.size() > 0 && fill_due[0] <= cycle
          && !fill_hold) begin
        logic [35:0] block;
        block = fill_queue.pop_front();
        void'(fill_due.pop_front());
        fill_data_valid <= 1'b1;
        for (int w = 0; w < 4; w++) begin
          fill_data[32 * w +: 32] <= memory_word(block, w);
        end
      end
      fill_addr_ready <= $urandom_range(0, 3) != 0;
    end
  end

  // Result sink
  always @(posedge clk) begin
    res_ready <= random_ready ? ($urandom_range(0, 2) != 0) : 1'b1;
  end

  task automatic send_traffic(int count, bit random_sink);
    random_ready = random_sink;
    traffic_left = count;
    traffic_on = 1'b1;
    while (traffic_left > 0) begin
      @(posedge clk);
    end
    traffic_on = 1'b0;
  endtask

  task automatic drain;
    while (received < sent || fe_valid) begin
      @(posedge clk);
    end
    random_ready = 1'b0;
  endtask

  task automatic run_traffic(int count, bit random_sink);
    send_traffic(count, random_sink);
    drain();
  endtask

  // Count the protocol corners that the traffic reached
  int forwarded = 0;
  int list_peak = 0;
  int late_matches = 0;
  int split_partial = 0;
  int gap_fills = 0;
  int gap_carries = 0;
  int shared_waits = 0;
  always @(posedge clk) begin
    if (!rst && dut.park_write) begin
      forwarded += $countones(dut.match_capture & dut.u_miss_decision.texel_miss);
      shared_waits += $countones(dut.match_any & dut.u_miss_decision.texel_miss);
      for (int k = 0; k < 4; k++) begin
        late_matches += int'(|dut.u_fill_list.late_match[k] && dut.u_miss_decision.texel_miss[k]);
      end
      if (dut.decide_second && |(dut.decide_fetch & ~dut.decide_texel_second
                                 & dut.u_miss_decision.hit_now)) begin
        split_partial++;
      end
    end
    if ($countones(dut.u_fill_list.valid_q) > list_peak) begin
      list_peak = $countones(dut.u_fill_list.valid_q);
    end
    if (!rst && dut.u_issue.gap_slot) begin
      gap_fills += int'(dut.fill_start);
      gap_carries += int'(dut.carry_start);
    end
  end

  // Count the cycles of each tag clear
  int busy_cycles = 0;
  always @(posedge clk) begin
    if (!rst && clear_busy) begin
      busy_cycles++;
    end
  end

  // Check that nothing moves at the ports from the second edge in reset
  int reset_edges = 0;
  always @(posedge clk) begin
    reset_edges <= rst ? reset_edges + 1 : 0;
    if (rst && reset_edges >= 1 && (res_valid || fill_addr_valid || fill_data_ready || fe_stall)) begin
      $display("ERROR cycle %0d: port active in reset", cycle);
      errors++;
    end
  end

  initial begin
    int fills_before;
    int start_cycle;
    int takes_before;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    if (!clear_busy) begin
      $display("ERROR: clear_busy low after reset");
      errors++;
    end
    wait (!clear_busy);
    $display("tag clear done after %0d cycles", busy_cycles);
    if (busy_cycles != 256) begin
      $display("ERROR: the tag clear after reset did not take 256 cycles");
      errors++;
    end

    // Mixed traffic with a busy result sink
    run_traffic(3000, 1'b1);
    $display("mixed traffic: %0d results, %0d fills, latency %0d to %0d", received, fills,
             latency_min, latency_max);

    // Slow memory: deep outstanding-fill list and a full parked queue
    fill_delay_min = 40;
    fill_delay_max = 120;
    run_traffic(1500, 1'b1);
    fill_delay_min = 1;
    fill_delay_max = 20;
    $display("slow memory: %0d results, %0d fills, up to %0d fills outstanding", received, fills,
             list_peak);

    // Hits at full rate: warm a conflict-free working set, then stream it
    pool_tags = 1;
    pool_sets = 4;
    pool_odd = 0;
    corners_on = 1'b0;
    run_traffic(200, 1'b0);
    fills_before = fills;
    latency_max = 0;
    latency_min = 1000;
    start_cycle = cycle;
    run_traffic(400, 1'b0);
    $display("hit stream: 400 results in %0d cycles, %0d fills, latency %0d to %0d",
             cycle - start_cycle, fills - fills_before, latency_min, latency_max);
    if (fills != fills_before || latency_max != 10 || cycle - start_cycle > 412) begin
      $display("ERROR: hit stream missed, slowed down or took too long");
      errors++;
    end

    // Two read slots: eight sets, two in each bank, all hits after warming
    pool_sets = 8;
    run_traffic(200, 1'b0);
    fills_before = fills;
    latency_max = 0;
    latency_min = 1000;
    run_traffic(400, 1'b0);
    $display("split reads: latency %0d to %0d, %0d fills", latency_min, latency_max,
             fills - fills_before);
    if (fills != fills_before || latency_max != 11) begin
      $display("ERROR: a request read over two slots missed or took longer than 11");
      errors++;
    end

    // Park PARKED_DEPTH - 3 misses with their fills held, then hits must keep the full rate
    pool_sets = 4;
    fill_hold = 1'b1;
    pool_tag_base = 7;
    pool_tags = 1;
    send_traffic(PARKED_DEPTH - 3, 1'b0);
    pool_tag_base = 0;
    repeat (20) @(posedge clk);
    takes_before = takes;
    start_cycle = cycle;
    send_traffic(300, 1'b0);
    @(posedge clk);
    $display("hits beside %0d parked misses: 300 taken in %0d cycles", PARKED_DEPTH - 3,
             cycle - start_cycle);
    if (takes - takes_before != 300 || cycle - start_cycle > 302) begin
      $display("ERROR: hits slowed down beside parked misses");
      errors++;
    end
    fill_hold = 1'b0;
    drain();

    // One block in two banks, as overlapping descriptors give: fetched once while outstanding
    pool_tags = 4;
    pool_sets = 16;
    pool_odd = 1;
    corners_on = 1'b1;
    alias_on = 1'b1;
    alias_seen = 1'b1;
    run_traffic(1000, 1'b1);
    alias_on = 1'b0;
    $display("aliased banks: %0d results, %0d fills", received, fills);

    // Warm four blocks in the upper sets, invalidate, then each must be fetched once more
    pool_tags = 1;
    pool_sets = 4;
    pool_odd = 0;
    pool_set_base = 128;
    corners_on = 1'b0;
    run_traffic(50, 1'b0);
    fills_before = fills;
    run_traffic(50, 1'b0);
    if (fills != fills_before) begin
      $display("ERROR: warm blocks missed before the invalidation");
      errors++;
    end
    wait (cache_empty);
    @(posedge clk);
    clear_start <= 1'b1;
    generation++;
    busy_cycles = 0;
    @(posedge clk);
    clear_start <= 1'b0;
    @(posedge clk);
    wait (!clear_busy);
    $display("invalidation: clear took %0d cycles", busy_cycles);
    if (busy_cycles != 256) begin
      $display("ERROR: the requested tag clear did not take 256 cycles");
      errors++;
    end
    fills_before = fills;
    run_traffic(50, 1'b0);
    $display("after invalidation: %0d fills", fills - fills_before);
    if (fills - fills_before != 4) begin
      $display("ERROR: expected the four warm blocks to be fetched again");
      errors++;
    end
    pool_set_base = 0;

    // Reset in mid-traffic, then run again from the tag clear
    pool_tags = 4;
    pool_sets = 16;
    pool_odd = 1;
    corners_on = 1'b1;
    send_traffic(100, 1'b1);
    repeat (7) @(posedge clk);
    rst <= 1'b1;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    for (int t = 0; t < 1024; t++) begin
      in_use[t] = 1'b0;
    end
    received = 0;
    sent = 0;
    @(posedge clk);
    wait (!clear_busy);
    $display("reset in traffic: tag clear done at cycle %0d", cycle);
    run_traffic(1000, 1'b1);
    $display("after reset: %0d results, latency %0d to %0d", received, latency_min, latency_max);

    $display("reached: %0d forwarded captures, %0d waits on outstanding fills (%0d on the last push),",
             forwarded, shared_waits, late_matches);
    $display("         %0d split requests parked with a hit slot, %0d fills and %0d entries in corner gaps",
             split_partial, gap_fills, gap_carries);
    $display("         %0d corner records with their operands checked", corner_records);
    if (forwarded == 0 || late_matches == 0 || split_partial == 0 || gap_fills == 0 || gap_carries == 0
        || corner_records == 0) begin
      $display("ERROR: a protocol corner was not reached");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS cache_tb: PARKED_DEPTH %0d", PARKED_DEPTH);
    end else begin
      $fatal(1, "FAIL cache_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL cache_tb: timeout at cycle %0d, %0d of %0d results", cycle, received, sent);
    $finish;
  end

endmodule
