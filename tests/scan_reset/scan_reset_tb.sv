// Reset after scan shift testbench
`timescale 1ns/1ps

module scan_reset_tb;

  // Chains, flops with a reset and the cases
  `include "scan_reset_tables.svh"

  localparam int SCAN_PORTS = 9;

  // Shift at 100 MHz on both clocks, then the functional clocks. The tex_clk period of
  // 937 ps is split 469 + 468 ps, so that it is exact at 1 ps resolution.
  localparam realtime SHIFT_HALF = 5.0;
  localparam realtime TEX_LOW = 0.469;
  localparam realtime TEX_HIGH = 0.468;
  localparam realtime CFG_HALF = 2.5;

  // Minimum reset lengths, and the tex_clk edge after the release at which req_ready rises
  localparam realtime TEX_RESET_LENGTH = 20.0;
  localparam realtime CFG_RESET_LENGTH = 5.0;
  localparam int READY_EDGE = 260;
  localparam int READY_LATE_SYNC = 261;

  // Bounds of the run
  localparam int KIND_TEX = 0;
  localparam int KIND_CFG = 1;
  localparam int KIND_BOTH = 2;
  localparam int SERVED_WITHIN = 1500;
  localparam int REG_WITHIN = 400;
  localparam int RESULT_WITHIN = 2000;
  localparam int QUIET_CYCLES = 64;
  localparam int FILL_DELAY = 4;
  localparam int SHOW_AT_MOST = 20;
  localparam int NAME_AT_MOST = 5;
  localparam realtime TIME_LIMIT = 400000.0;

  localparam string KIND_NAME [3] = '{"tex_rst_n alone", "cfg_rst_n alone", "both resets"};

  logic tex_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tex_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic functional = 1'b0;

  logic         req_valid = 1'b0;
  wire          req_ready;
  logic [143:0] req_data = '0;
  wire          res_valid;
  logic         res_ready = 1'b0;
  wire  [137:0] res_data;
  wire          fill_addr_valid;
  logic         fill_addr_ready = 1'b0;
  wire  [39:0]  fill_addr;
  logic         fill_data_valid = 1'b0;
  wire          fill_data_ready;
  logic [127:0] fill_data = '0;
  logic         reg_req = 1'b0;
  wire          reg_ack;
  logic         reg_write = 1'b0;
  logic [5:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire  [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  wire  [SCAN_PORTS-1:0] scan_out;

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

  // Functional clocks, stopped low while the shift drives both clocks itself
  always begin
    if (functional) begin
      #TEX_LOW tex_clk = 1'b1;
      #TEX_HIGH tex_clk = 1'b0;
    end else begin
      @(posedge functional);
    end
  end

  always begin
    if (functional) begin
      #CFG_HALF cfg_clk = 1'b1;
      #CFG_HALF cfg_clk = 1'b0;
    end else begin
      @(posedge functional);
    end
  end

  logic [CHAINS-1:0] stimulus [1:CASES*SHIFT_CYCLES];
  logic [MAX_LENGTH:0] prefix [CHAINS];

  int current = 0;
  int errors = 0;
  int shown = 0;
  int checks = 0;
  int checks_planned = 0;

  // Report a broken expectation
  task automatic error(input string message);
    errors++;
    shown++;
    if (shown <= SHOW_AT_MOST) begin
      $display("scan_reset: ERROR case %0d (%s): %s at %0.3f ns", current + 1, KIND_NAME[KIND[current]],
               message, $realtime);
    end
  endtask

  // Report a port rule once per case, and count each cycle that breaks it
  int broken [string];

  task automatic error_once(input string rule, input string message);
    if (!broken.exists(rule)) begin
      broken[rule] = 0;
      error(message);
    end else begin
      errors++;
    end
    broken[rule]++;
  endtask

  // ---------------------------------------------------------------------------
  // tex_clk side: ports from the fall of tex_rst_n, transfers and the agents

  bit tex_checking = 1'b0;
  bit tex_agents = 1'b0;
  bit tex_counting = 1'b0;
  int tex_edge = 0;
  int ready_edge = -1;
  int ready_limit = READY_LATE_SYNC;
  bit request_go = 1'b0;
  bit request_taken = 1'b0;
  int request_edge = -1;
  bit result_seen = 1'b0;
  bit result_ok = 1'b0;
  int result_edge = -1;
  int fill_count = 0;
  bit fill_seen [4];
  logic [127:0] fill_queue [$];
  int fill_wait = 0;
  bit fill_taken = 1'b0;
  int fills_outstanding = 0;
  int fills_returned = 0;

  task automatic check_tex_ports(input string when);
    if (req_ready !== 1'b0 || res_valid !== 1'b0 || fill_addr_valid !== 1'b0 || fill_data_ready !== 1'b0) begin
      error_once("quiet", $sformatf("port active in tex reset (%s): req_ready %b res_valid %b fill_addr_valid %b fill_data_ready %b",
                                    when, req_ready, res_valid, fill_addr_valid, fill_data_ready));
    end
  endtask

  always @(negedge tex_rst_n) begin
    if (tex_checking) begin
      #0.001;
      check_tex_ports("1 ps after tex_rst_n fell");
    end
  end

  // Count the edges from the first one that samples tex_rst_n high
  always @(posedge tex_rst_n) begin
    tex_edge = 0;
    tex_counting = tex_checking;
  end

  // Sample the ports in the middle of every tex_clk cycle
  always @(negedge tex_clk) begin
    if (tex_checking) begin
      if ($isunknown({req_ready, res_valid, fill_addr_valid, fill_data_ready})) begin
        error_once("unknown", $sformatf("unknown port: req_ready %b res_valid %b fill_addr_valid %b fill_data_ready %b",
                                        req_ready, res_valid, fill_addr_valid, fill_data_ready));
      end else begin
        if (!tex_rst_n || !tex_counting) begin
          check_tex_ports("falling tex_clk edge");
        end
        if (req_ready && ready_edge < 0) begin
          ready_edge = tex_edge;
          if (tex_edge < READY_EDGE) begin
            error($sformatf("req_ready rose at edge %0d after the release, before the tag clear could end (%0d)",
                            tex_edge, READY_EDGE));
          end
        end
        if (tex_counting && ready_edge < 0 && tex_edge > ready_limit) begin
          error($sformatf("req_ready still low at edge %0d after the release", tex_edge));
          ready_edge = tex_edge;
        end
        if (res_valid && !request_taken) begin
          error_once("stale result", "res_valid with no request taken since the reset");
        end
        if (res_valid && result_seen) begin
          error_once("extra result", "res_valid after the only result");
        end
        if (fill_addr_valid && !request_taken) begin
          error_once("stale fill", "fill_addr_valid with no request taken since the reset");
        end
        if (fill_addr_valid && fill_count == BLOCKS[current]) begin
          error_once("extra fill", "fill_addr_valid after every block of the request was sent");
        end
        if (fill_data_ready && fills_outstanding == 0) begin
          error_once("fill ready", "fill_data_ready with no fill address awaiting data");
        end
      end
    end
  end

  // Take the transfers at every rising edge after the release
  always @(posedge tex_clk) begin
    if (tex_counting && tex_rst_n) begin
      tex_edge++;
      if (req_valid && req_ready) begin
        request_taken = 1'b1;
        request_edge = tex_edge;
      end
      if (res_valid && res_ready) begin
        if (!result_seen) begin
          checks++;
        end
        if (res_data !== RESULT[current]) begin
          error($sformatf("result %h, the model gives %h", res_data, RESULT[current]));
        end
        if (!request_taken || result_seen) begin
          error($sformatf("result %h answers no request", res_data));
        end
        if (!result_seen) begin
          result_ok = request_taken && res_data === RESULT[current];
          result_edge = tex_edge;
        end
        result_seen = 1'b1;
      end
      if (fill_addr_valid && fill_addr_ready) begin
        int block;
        block = -1;
        for (int n = 0; n < BLOCKS[current]; n++) begin
          if (fill_addr === FILL_ADDRESS[current][n]) begin
            block = n;
          end
        end
        if (block < 0) begin
          error($sformatf("fill address %h is no block of the request", fill_addr));
        end else if (fill_seen[block]) begin
          error($sformatf("fill address %h sent twice", fill_addr));
        end else begin
          fill_seen[block] = 1'b1;
          fill_queue.push_back(FILL_DATA[current][block]);
        end
        fill_count++;
        fills_outstanding++;
      end
      if (fill_data_valid && fill_data_ready) begin
        fills_outstanding--;
        fills_returned++;
        fill_taken = 1'b1;
      end
    end
  end

  // Drive the request source, result sink and fill port, reset with tex_rst_n
  always @(negedge tex_clk) begin
    if (!tex_agents || !tex_rst_n) begin
      req_valid = 1'b0;
      res_ready = 1'b0;
      fill_addr_ready = 1'b0;
      fill_data_valid = 1'b0;
    end else begin
      // Hold both ready inputs low until the request is taken, so that a stale result or fill
      // address that the reset missed waits at the port, where the checks see it.
      res_ready = request_taken;
      fill_addr_ready = request_taken;
      req_valid = request_go && !request_taken;
      req_data = REQUEST[current];
      if (fill_taken) begin
        fill_taken = 1'b0;
        void'(fill_queue.pop_front());
        fill_data_valid = 1'b0;
        fill_wait = FILL_DELAY;
      end
      if (fill_wait > 0) begin
        fill_wait--;
      end else if (!fill_data_valid && fill_queue.size() > 0) begin
        fill_data = fill_queue[0];
        fill_data_valid = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // cfg_clk side: reg_ack from the first edge in reset, and the register master

  bit cfg_checking = 1'b0;
  bit cfg_in_reset_window = 1'b0;
  int cfg_reset_edges = 0;
  int cfg_rise_edges = 0;
  bit ack_before = 1'b0;
  bit req_at_edge = 1'b0;
  bit master_started = 1'b0;
  int unrequested = 0;
  int unrequested_least = 0;
  int unrequested_most = 0;
  realtime cfg_fall_time = 0.0;

  always @(negedge cfg_rst_n) begin
    cfg_fall_time = $realtime;
    cfg_reset_edges = 0;
  end

  always @(posedge cfg_rst_n) begin
    cfg_rise_edges = 0;
  end

  always @(posedge cfg_clk) begin
    req_at_edge = reg_req;
    if (!cfg_rst_n && $realtime > cfg_fall_time) begin
      cfg_reset_edges++;
    end
    if (cfg_rst_n) begin
      cfg_rise_edges++;
    end
  end

  // Judge one sample of reg_ack
  task automatic sample_ack();
    if ($isunknown(reg_ack)) begin
      error_once("unknown ack", $sformatf("reg_ack %b", reg_ack));
    end else if (cfg_in_reset_window) begin
      // reg_ack may still be high between the fall of cfg_rst_n and the first edge in reset
      if ((cfg_rst_n || cfg_reset_edges >= 1) && reg_ack !== 1'b0) begin
        error_once("ack in reset", "reg_ack high in cfg reset");
      end
    end else if (reg_ack && !ack_before && !req_at_edge) begin
      if (!master_started && unrequested < unrequested_most) begin
        unrequested++;
        $display("scan_reset: case %0d: reg_ack for the access that the shift left on the cfg_clk side", current + 1);
      end else begin
        error("reg_ack rose with no request from the master");
      end
    end
    ack_before = reg_ack;
  endtask

  always @(negedge cfg_clk) begin
    if (cfg_checking) begin
      if (cfg_in_reset_window && cfg_rst_n && cfg_rise_edges >= 2) begin
        cfg_in_reset_window = 1'b0;
      end
      sample_ack();
    end
  end

  // Run one four-phase access
  task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    @(negedge cfg_clk);
    if (!master_started) begin
      master_started = 1'b1;
      if (unrequested < unrequested_least) begin
        error($sformatf("%0d reg_ack before the first access, the shift left %0d to serve",
                        unrequested, unrequested_least));
      end
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_WITHIN);
    if (reg_ack !== 1'b1) begin
      error($sformatf("access to %0d not acknowledged in %0d cfg_clk cycles", address, REG_WITHIN));
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 4) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      error($sformatf("reg_ack still high after the access to %0d", address));
    end
  endtask

  task automatic reg_read_check(input logic [5:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    reg_access(1'b0, address, 32'd0, rdata);
    checks++;
    if (rdata !== expected) begin
      error($sformatf("%s reads %h, expected %h", what, rdata, expected));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run steps

  // Compare every flop with a reset in one domain with its reset value
  task automatic check_reset_flops(input bit on_cfg);
    int checked;
    int wrong;
    checked = 0;
    wrong = 0;
    for (int n = 0; n < RESET_FLOPS; n++) begin
      if (RESET_ON_CFG[n] == on_cfg) begin
        checked++;
        if (reset_qn[n] !== RESET_QN[n]) begin
          wrong++;
          if (wrong <= NAME_AT_MOST) begin
            error($sformatf("%s holds QN %b, its reset value gives %b", RESET_NAME[n], reset_qn[n], RESET_QN[n]));
          end else begin
            errors++;
          end
        end
      end
    end
    checks++;
    $display("scan_reset: case %0d: %0d of %0d %s flops with a reset off their reset value at the end of the reset",
             current + 1, wrong, checked, on_cfg ? "cfg_clk" : "tex_clk");
  endtask

  // Shift one pattern into every chain and check the chains and the flops
  task automatic shift(input int index);
    int base;
    int outputs;
    int wrong;
    int off [2];
    logic expected;
    base = index * SHIFT_CYCLES;
    outputs = 0;
    wrong = 0;
    scan_en = 1'b1;
    for (int cycle = 1; cycle <= SHIFT_CYCLES; cycle++) begin
      scan_in = stimulus[base + cycle];
      #SHIFT_HALF;
      tex_clk = 1'b1;
      cfg_clk = 1'b1;
      #SHIFT_HALF;
      tex_clk = 1'b0;
      cfg_clk = 1'b0;

      // Check each scan output once its chain is full
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          expected = stimulus[base + cycle - LENGTH[chain] + 1][chain] ^ prefix[chain][LENGTH[chain]];
          outputs++;
          if (scan_out[chain] !== expected) begin
            wrong++;
            error($sformatf("scan_out[%0d] %b after shift cycle %0d, expected %b", chain, scan_out[chain],
                            cycle, expected));
          end
        end
      end
    end

    // Check every flop against the pattern
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 1; position <= LENGTH[chain]; position++) begin
        expected = stimulus[base + SHIFT_CYCLES - position + 1][chain] ^ prefix[chain][position];
        if (state[chain][position - 1] !== expected) begin
          wrong++;
          error($sformatf("chain %0d position %0d holds %b after the shift, expected %b", chain, position,
                          state[chain][position - 1], expected));
        end
      end
    end
    checks++;

    // Check the scanned cfg_clk side flops that the case was worked out from
    if (!scanned_request_qn !== SCANNED_REQUEST[index] || !scanned_reg_ack_qn !== SCANNED_ACK[index]
        || !scanned_held_write_qn !== SCANNED_HELD_WRITE[index]
        || ~scanned_held_address_qn !== SCANNED_HELD_ADDRESS[index]) begin
      error("cfg_clk side request, reg_ack or held words differ from the values the case was worked out from");
    end

    // Count the flops that the shift left off their reset value
    off = '{0, 0};
    for (int n = 0; n < RESET_FLOPS; n++) begin
      if (reset_qn[n] !== RESET_QN[n]) begin
        off[RESET_ON_CFG[n]]++;
      end
    end
    $display("scan_reset: case %0d: shifted %0d cycles, %0d scan outputs checked, %0d mismatches; %0d tex_clk and %0d cfg_clk flops with a reset left off their reset value",
             index + 1, SHIFT_CYCLES, outputs, wrong, off[0], off[1]);
  endtask

  // Stop the functional clocks, low
  task automatic stop_clocks();
    functional = 1'b0;
    #(4 * CFG_HALF);
  endtask

  // Hold tex_rst_n low for its minimum length
  task automatic tex_reset();
    tex_checking = 1'b1;
    tex_rst_n = 1'b0;
    #TEX_RESET_LENGTH;
    check_reset_flops(1'b0);
    tex_rst_n = 1'b1;
    tex_agents = 1'b1;
  endtask

  // Hold cfg_rst_n low for its minimum length, and check the cfg_clk flops at the next edge
  task automatic cfg_reset();
    cfg_checking = 1'b1;
    cfg_in_reset_window = 1'b1;
    ack_before = 1'b0;
    cfg_rst_n = 1'b0;
    #CFG_RESET_LENGTH;
    cfg_rst_n = 1'b1;
    fork
      begin
        @(posedge cfg_clk);
        #0.01;
        check_reset_flops(1'b1);
      end
    join_none
  endtask

  task automatic run_case(input int index);
    int kind;
    int waited;
    int cleared_reads;
    logic [31:0] rdata;

    // Fresh case state
    current = index;
    shown = 0;
    broken.delete();
    kind = KIND[index];
    tex_edge = 0;
    tex_counting = 1'b0;
    ready_edge = -1;
    ready_limit = (kind == KIND_TEX && SCANNED_REQUEST[index]) ? SERVED_WITHIN : READY_LATE_SYNC;
    request_go = 1'b0;
    request_taken = 1'b0;
    request_edge = -1;
    result_seen = 1'b0;
    result_ok = 1'b0;
    result_edge = -1;
    fill_count = 0;
    fill_seen = '{default: 1'b0};
    fill_queue.delete();
    fill_wait = FILL_DELAY;
    fill_taken = 1'b0;
    fills_outstanding = 0;
    fills_returned = 0;
    master_started = 1'b0;
    unrequested = 0;
    unrequested_least = 0;
    unrequested_most = 0;

    checks_planned += ((kind == KIND_TEX) ? 5 : 6) + 2 * $countones(CLEARED[index]);
    $display("scan_reset: case %0d of %0d, %s, round %0d: shifting %0d cycles", index + 1, CASES,
             KIND_NAME[kind], index / 3 + 1, SHIFT_CYCLES);
    shift(index);

    // Leave shift mode, then reset at once, before the first functional edge
    #1.0;
    scan_en = 1'b0;
    #0.5;
    case (kind)
      KIND_TEX: begin
        // tex_rst_n leaves the cfg_clk side as the shift set it. An access that the shift left in
        // its request level is served after the release, and its acknowledge is allowed once.
        cfg_checking = 1'b1;
        cfg_in_reset_window = 1'b0;
        unrequested_least = SCANNED_REQUEST[index] ? 1 : int'(SCANNED_ACK[index]);
        unrequested_most = int'(SCANNED_REQUEST[index]) + int'(SCANNED_ACK[index]);
        req_at_edge = 1'b0;
        ack_before = 1'b0;
        sample_ack();
        $display("scan_reset: case %0d: tex_rst_n low for %0.1f ns", index + 1, TEX_RESET_LENGTH);
        fork
          tex_reset();
          functional = 1'b1;
        join
      end
      KIND_CFG: begin
        $display("scan_reset: case %0d: cfg_rst_n low for %0.1f ns", index + 1, CFG_RESET_LENGTH);
        fork
          cfg_reset();
          functional = 1'b1;
        join
        repeat (3) @(posedge cfg_clk);

        // The tex_clk side still holds the state that the shift left, which no reset has set, so
        // the first accesses are checked after a tex_rst_n alone.
        $display("scan_reset: case %0d: tex_clk side left as shifted; tex_rst_n low for %0.1f ns", index + 1,
                 TEX_RESET_LENGTH);
        @(negedge tex_clk);
        #0.1;
        tex_reset();
      end
      KIND_BOTH: begin
        $display("scan_reset: case %0d: tex_rst_n low for %0.1f ns and cfg_rst_n for %0.1f ns", index + 1,
                 TEX_RESET_LENGTH, CFG_RESET_LENGTH);
        fork
          tex_reset();
          cfg_reset();
          functional = 1'b1;
        join
      end
      default: begin
        error($sformatf("unknown case kind %0d", kind));
      end
    endcase

    // Wait for an access that the shift left on the cfg_clk side to be served
    waited = 0;
    if (kind == KIND_TEX && SCANNED_REQUEST[index]) begin
      while (req_ready !== 1'b1 && waited < SERVED_WITHIN) begin
        @(posedge tex_clk);
        waited++;
      end
    end
    while (reg_ack !== 1'b0 && waited < SERVED_WITHIN) begin
      @(posedge tex_clk);
      waited++;
    end
    if (waited >= SERVED_WITHIN) begin
      error($sformatf("access left by the shift not served in %0d tex_clk cycles", SERVED_WITHIN));
    end

    // Write the descriptor, then offer the request
    reg_access(1'b1, 6'(2 * DESC_INDEX[index]), BASE_WRITE[index], rdata);
    reg_access(1'b1, 6'(2 * DESC_INDEX[index] + 1), FORMAT_WRITE[index], rdata);
    request_go = 1'b1;
    $display("scan_reset: case %0d: descriptor %0d written, request offered", index + 1, DESC_INDEX[index]);

    // Read the descriptor back, and every other one that the reset cleared
    reg_read_check(6'(2 * DESC_INDEX[index]), BASE_READ[index], "DESC_BASE of the written descriptor");
    reg_read_check(6'(2 * DESC_INDEX[index] + 1), FORMAT_READ[index], "DESC_FORMAT of the written descriptor");
    cleared_reads = 0;
    for (int n = 0; n < 16; n++) begin
      if (CLEARED[index][n]) begin
        reg_read_check(6'(2 * n), 32'd0, $sformatf("DESC_BASE(%0d) after the reset", n));
        reg_read_check(6'(2 * n + 1), 32'd0, $sformatf("DESC_FORMAT(%0d) after the reset", n));
        cleared_reads += 2;
      end
    end
    $display("scan_reset: case %0d: descriptor %0d reads back as written, %0d words of the others read 0",
             index + 1, DESC_INDEX[index], cleared_reads);

    // Wait for the result, then for a quiet tail
    waited = 0;
    while (!result_seen && waited < RESULT_WITHIN) begin
      @(posedge tex_clk);
      waited++;
    end
    if (!result_seen) begin
      error($sformatf("no result in %0d tex_clk cycles after the descriptor reads", RESULT_WITHIN));
    end
    repeat (QUIET_CYCLES) @(posedge tex_clk);
    if (ready_edge < 0) begin
      error("req_ready never rose");
    end
    if (fill_count != BLOCKS[current] || fills_returned != BLOCKS[current]) begin
      error($sformatf("%0d fill addresses and %0d fills for a request of %0d blocks", fill_count, fills_returned,
                      BLOCKS[current]));
    end
    $display("scan_reset: case %0d: req_ready rose at edge %0d, request taken at edge %0d, fills returned %0d, result at edge %0d %s",
             index + 1, ready_edge, request_edge, fills_returned, result_edge,
             result_ok ? "matches the model" : "wrong");

    foreach (broken[rule]) begin
      $display("scan_reset: case %0d: rule \"%s\" broken in %0d samples", index + 1, rule, broken[rule]);
    end

    // Quiet the bench before the next shift
    tex_checking = 1'b0;
    tex_counting = 1'b0;
    tex_agents = 1'b0;
    cfg_checking = 1'b0;
    request_go = 1'b0;
    stop_clocks();
  endtask

  initial begin
    $readmemb("scan_reset_stimulus.mem", stimulus);

    // Sum the inversions up to each position
    for (int chain = 0; chain < CHAINS; chain++) begin
      prefix[chain][0] = 1'b0;
      for (int position = 1; position <= MAX_LENGTH; position++) begin
        prefix[chain][position] = prefix[chain][position - 1] ^ INVERTING[chain][position - 1];
      end
    end
    if (CHAINS != SCAN_PORTS) begin
      error($sformatf("%0d chains for %0d scan ports", CHAINS, SCAN_PORTS));
    end

    // Power-on, which sets the reset synchronizers that no chain holds
    $display("scan_reset: power-on, both resets low for %0.1f ns", TEX_RESET_LENGTH);
    tex_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    functional = 1'b1;
    #TEX_RESET_LENGTH;
    tex_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);
    stop_clocks();

    for (int index = 0; index < CASES; index++) begin
      run_case(index);
    end

    // Judge the run
    if (checks != checks_planned) begin
      error($sformatf("%0d of %0d planned checks ran", checks, checks_planned));
    end
    if (errors > 0) begin
      $error("scan_reset: FAIL, %0d errors in %0d cases", errors, CASES);
    end else begin
      $display("scan_reset: PASS, %0d cases, %0d checks, every result and register read as the model gives", CASES, checks);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #TIME_LIMIT;
    $error("scan_reset: FAIL, time limit of %0.0f ns reached", TIME_LIMIT);
    $finish;
  end

endmodule
