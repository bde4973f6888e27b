// Front end unit testbench

module front_end_tb;

  localparam int MAX_REQUESTS = 8192;
  localparam int MAX_CYCLES   = 32768;
  localparam int LATENCY      = 11;

  logic             clk;
  logic             rst;
  logic             scan_en;
  logic             req_valid;
  logic             req_ready;
  logic [143:0]     req_data;
  logic             accept_enable;
  logic             input_empty;
  logic             front_end_empty;
  logic [3:0]       desc_index;
  logic [35:0]      desc_base;
  logic [3:0]       desc_log2_size;
  logic [1:0]       desc_format;
  logic             desc_compare_enable;
  logic [2:0]       desc_compare_func;
  logic             fe_valid;
  logic [3:0]       fe_fetch;
  logic [3:0][1:0]  fe_bank;
  logic [3:0][35:0] fe_block;
  logic [3:0][1:0]  fe_word;
  logic [1:0]       fe_format;
  logic [1:0]       fe_select;
  logic             fe_compare_enable;
  logic [2:0]       fe_compare_func;
  logic [31:0]      fe_depth_ref;
  logic [9:0]       fe_tag;
  logic             fe_stall;

  logic [143:0]     requests [MAX_REQUESTS];
  logic [215:0]     expected [MAX_REQUESTS];
  logic [45:0]      descriptors [16];
  logic [3:0]       controls [MAX_CYCLES];
  logic [31:0]      sizes [2];
  int               transfer_edge [MAX_REQUESTS];

  initial clk = 1'b0;
  always #5 clk = !clk;

  cg_front_end dut (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_data            (req_data),
    .accept_enable       (accept_enable),
    .input_empty         (input_empty),
    .front_end_empty     (front_end_empty),
    .desc_index          (desc_index),
    .desc_base           (desc_base),
    .desc_log2_size      (desc_log2_size),
    .desc_format         (desc_format),
    .desc_compare_enable (desc_compare_enable),
    .desc_compare_func   (desc_compare_func),
    .fe_valid            (fe_valid),
    .fe_fetch            (fe_fetch),
    .fe_bank             (fe_bank),
    .fe_block            (fe_block),
    .fe_word             (fe_word),
    .fe_format           (fe_format),
    .fe_select           (fe_select),
    .fe_compare_enable   (fe_compare_enable),
    .fe_compare_func     (fe_compare_func),
    .fe_depth_ref        (fe_depth_ref),
    .fe_tag              (fe_tag),
    .fe_stall            (fe_stall)
  );

  // Descriptor table read, combinational as in the top level
  assign {desc_base, desc_log2_size, desc_format, desc_compare_enable, desc_compare_func} =
    descriptors[desc_index];

  // Reciprocal alone, for the sweep over every significand
  logic [22:0] sweep_fraction;
  logic [27:0] sweep_reciprocal;

  cg_reciprocal sweep_dut (
    .stage_clk  ({4{clk}}),
    .fraction   (sweep_fraction),
    .seed_index (sweep_fraction[22:16]),
    .reciprocal (sweep_reciprocal)
  );

  // Compute y2 as the specification states it
  function automatic logic [27:0] spec_reciprocal(input logic [22:0] fraction);
    longint x;
    longint index;
    longint t0;
    longint t1;
    longint low;
    longint error;
    longint t2;
    x     = longint'({1'b1, fraction});
    index = longint'(fraction[22:16]);
    t0    = (524288 + 257 + 2 * index) / (514 + 4 * index);
    t1    = (((t0 <<< 34) - x * t0 * t0) >>> 23) & 64'hF_FFFF;
    low   = ((x * t1) >>> 13) & 64'h7FFF;
    error = 64'h7FFF - low;
    t2    = (((t1 <<< 30) + t1 * error) >>> 22) & 64'hFFF_FFFF;
    return t2[27:0];
  endfunction

  function automatic logic [215:0] record_now();
    logic [215:0] value;
    value = '0;
    for (int k = 0; k < 4; k++) begin
      value[k]                 = fe_fetch[k];
      value[4 + 2 * k +: 2]    = fe_bank[k];
      value[12 + 36 * k +: 36] = fe_block[k];
      value[156 + 2 * k +: 2]  = fe_word[k];
    end
    value[165:164] = fe_format;
    value[167:166] = fe_select;
    value[168]     = fe_compare_enable;
    value[171:169] = fe_compare_func;
    value[203:172] = fe_depth_ref;
    value[213:204] = fe_tag;
    return value;
  endfunction

  // Bench state
  string        folder;
  int           request_count;
  int           cycle_count;
  int           errors;
  int           next_request;
  int           next_capture;
  int           edge_count;
  int           input_count;
  logic         request_in_r1;
  logic         ready_expected;
  logic         held_valid;
  logic         last_stall;
  logic [215:0] last_record;
  logic         last_fe_valid;
  int           latency_min;
  int           latency_max;
  int           latency_checked;
  int           stalled_cycles;
  int           cycle;
  logic [3:0]   control;
  logic         transfer;
  logic         capture;
  int           skid_count;
  int           latency;
  int           corrupt;
  int           compared;
  int           dropped;

  // Run every significand through the reciprocal instead of the unit test
  task automatic reciprocal_sweep();
    logic [22:0] history [4];
    int          sweep_errors;
    sweep_errors = 0;
    corrupt      = -1;
    if ($value$plusargs("corrupt=%d", corrupt)) begin
      $display("front_end_tb: self-test, expected reciprocal of %06h corrupted", corrupt);
    end
    for (int n = 0; n < (1 << 23) + 4; n++) begin
      @(negedge clk);
      if (n >= 4 && sweep_reciprocal !== (spec_reciprocal(history[3]) ^ 28'(int'(history[3]) == corrupt))) begin
        sweep_errors++;
        if (sweep_errors < 10) begin
          $display("front_end_tb: ERROR reciprocal of %06h is %07h, expected %07h", history[3],
                   sweep_reciprocal, spec_reciprocal(history[3]));
        end
      end
      history[3]     = history[2];
      history[2]     = history[1];
      history[1]     = history[0];
      history[0]     = 23'(n);
      sweep_fraction = 23'(n);
      if (n % (1 << 21) == 0) begin
        $display("front_end_tb: reciprocal sweep at %06h, %0d errors", n, sweep_errors);
      end
    end
    if (sweep_errors != 0) begin
      $fatal(1, "front_end_tb: FAIL, reciprocal differs for %0d significands", sweep_errors);
    end
    $display("front_end_tb: reciprocal sweep of %0d significands PASS", 1 << 23);
  endtask

  initial begin
    sweep_fraction = '0;
    if ($test$plusargs("reciprocal_sweep")) begin
      rst      = 1'b1;
      fe_stall = 1'b1;
      reciprocal_sweep();
      $finish;
    end else begin
      unit_test();
      $finish;
    end
  end

  // Drive the front end from the vectors and compare every record
  task automatic unit_test();
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/front_end/vectors";
    end
    sizes[0] = 0;
    sizes[1] = 0;
    $readmemh({folder, "/sizes.hex"}, sizes);
    $readmemh({folder, "/requests.hex"}, requests);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/descriptors.hex"}, descriptors);
    $readmemh({folder, "/controls.hex"}, controls);

    // Flip one expected bit on request: the bench must then fail
    if ($value$plusargs("corrupt=%d", corrupt)) begin
      expected[corrupt][12] = !expected[corrupt][12];
      $display("front_end_tb: self-test, expected record %0d corrupted", corrupt);
    end

    request_count = int'(sizes[0]);
    cycle_count   = int'(sizes[1]);
    $display("front_end_tb: %0d requests, %0d cycles from %s", request_count, cycle_count, folder);
    if (request_count == 0 || cycle_count == 0 || request_count > MAX_REQUESTS ||
        cycle_count > MAX_CYCLES) begin
      $fatal(1, "front_end_tb: FAIL, no vectors");
    end

    errors          = 0;
    next_request    = 0;
    next_capture    = 0;
    edge_count      = 0;
    input_count     = 0;
    request_in_r1   = 1'b0;
    ready_expected  = 1'b0;
    held_valid      = 1'b0;
    last_stall      = 1'b0;
    last_record     = '0;
    last_fe_valid   = 1'b0;
    latency_min     = 1 << 30;
    latency_max     = 0;
    latency_checked = 0;
    stalled_cycles  = 0;
    compared        = 0;
    dropped         = 0;
    scan_en         = 1'b0;
    req_valid       = 1'b0;
    req_data        = '0;

    cycle = 0;
    while (cycle < cycle_count || (next_capture < next_request && cycle < cycle_count + 200)) begin
      control = (cycle < cycle_count) ? controls[cycle] : 4'b0100;

      // Drive this cycle's inputs
      @(negedge clk);
      rst           = control[3];
      fe_stall      = control[1];
      accept_enable = control[2];
      if (rst) begin
        held_valid = 1'b0;
      end else if (!held_valid && control[0] && next_request < request_count) begin
        held_valid = 1'b1;
      end
      req_valid = held_valid;
      req_data  = held_valid ? requests[next_request] : '0;
      #1;

      transfer = req_valid & req_ready;
      capture  = fe_valid & !fe_stall & !rst;

      // Check ready, emptiness and the held record against the bench's own count
      if (!rst && cycle > 0) begin
        if (req_ready !== ready_expected) begin
          $display("front_end_tb: ERROR cycle %0d req_ready %b, expected %b", cycle, req_ready,
                   ready_expected);
          errors++;
        end
        if (input_empty !== (input_count == 0)) begin
          $display("front_end_tb: ERROR cycle %0d input_empty %b with %0d queued", cycle,
                   input_empty, input_count);
          errors++;
        end
        if (front_end_empty !== (next_capture == next_request)) begin
          $display("front_end_tb: ERROR cycle %0d front_end_empty %b with %0d in flight", cycle,
                   front_end_empty, next_request - next_capture);
          errors++;
        end
        if (last_stall && (fe_valid !== last_fe_valid || (fe_valid && record_now() !== last_record))) begin
          $display("front_end_tb: ERROR cycle %0d record changed during a stall", cycle);
          errors++;
        end
      end

      // Compare a taken record with the model
      if (capture) begin
        if (next_capture >= next_request) begin
          $display("front_end_tb: ERROR cycle %0d record with no request in flight", cycle);
          errors++;
        end else begin
          latency = edge_count - transfer_edge[next_capture];
          latency_min = (latency < latency_min) ? latency : latency_min;
          latency_max = (latency > latency_max) ? latency : latency_max;
          if (cycle >= 40 && cycle < 200) begin
            latency_checked++;
            if (latency != LATENCY) begin
              $display("front_end_tb: ERROR request %0d latency %0d, expected %0d", next_capture,
                       latency, LATENCY);
              errors++;
            end
          end
          if (record_now() !== expected[next_capture]) begin
            errors++;
            if (errors < 10) begin
              $display("front_end_tb: ERROR request %0d record differs", next_capture);
              $display("  got      %054h", record_now());
              $display("  expected %054h", expected[next_capture]);
            end
          end
          next_capture++;
          compared++;
        end
      end

      if (transfer) begin
        transfer_edge[next_request] = edge_count;
        next_request++;
        held_valid = 1'b0;
      end

      // Track the skid buffer and request register
      if (rst) begin
        input_count    = 0;
        request_in_r1  = 1'b0;
        ready_expected = 1'b0;
        dropped        = dropped + next_request - next_capture;
        next_capture   = next_request;
      end else begin
        if (!fe_stall) begin
          input_count   = input_count + int'(transfer) - int'(request_in_r1);
          request_in_r1 = (input_count > 0);
        end else begin
          input_count = input_count + int'(transfer);
          stalled_cycles++;
        end
        skid_count = input_count - int'(request_in_r1);
        if (skid_count > 2) begin
          $display("front_end_tb: ERROR cycle %0d skid buffer overrun", cycle);
          errors++;
        end
        ready_expected = accept_enable & (skid_count < 2);
      end

      last_stall    = fe_stall & !rst;
      last_record   = record_now();
      last_fe_valid = fe_valid;

      @(posedge clk);
      edge_count++;
      cycle++;
      if (cycle % 2000 == 0) begin
        $display("front_end_tb: cycle %0d, %0d requests sent, %0d records compared, %0d errors",
                 cycle, next_request, compared, errors);
      end
    end

    if (next_capture < next_request) begin
      $display("front_end_tb: ERROR drain timed out with %0d requests in flight",
               next_request - next_capture);
      errors++;
    end
    $display("front_end_tb: %0d requests sent, %0d records compared, %0d dropped by reset, %0d stalled cycles",
             next_request, compared, dropped, stalled_cycles);
    $display("front_end_tb: latency %0d to %0d edges, %0d no-stall requests at exactly %0d",
             latency_min, latency_max, latency_checked, LATENCY);
    if (latency_checked == 0 || next_request < request_count / 2) begin
      $display("front_end_tb: ERROR too little traffic");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "front_end_tb: FAIL, %0d errors", errors);
    end
    $display("front_end_tb: PASS");
  endtask

endmodule
