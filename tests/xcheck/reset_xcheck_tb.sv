// Reset X check testbench
`timescale 1ns/1ps

module reset_xcheck_tb;

  // The tex_clk period of 937 ps is split 468 + 469 ps, so that it is exact at 1 ps resolution.
  localparam realtime TEX_HIGH = 0.468;
  localparam realtime TEX_LOW = 0.469;
  localparam realtime CFG_HALF = 2.5;
  localparam realtime TEX_RESET_LENGTH = 20.0;
  localparam realtime CFG_RESET_LENGTH = 5.0;
  localparam int CLEAR_CYCLES = 256;
  localparam int READY_WITHIN = 300;
  localparam int AFTER_READY_CYCLES = 64;
  localparam int CFG_ALONE_CYCLES = 120;
  localparam int REPORT_EVERY = 100;
  localparam int SHOW_AT_MOST = 20;
  localparam realtime TIME_LIMIT = 2000.0;

  logic tex_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tex_rst_n;
  logic cfg_rst_n;

  wire req_ready;
  wire res_valid;
  wire fill_addr_valid;
  wire fill_data_ready;
  wire reg_ack;
  wire [137:0] res_data;
  wire [39:0] fill_addr;
  wire [31:0] reg_rdata;
  wire [8:0] scan_out;

  always begin
    #TEX_LOW tex_clk = 1'b1;
    #TEX_HIGH tex_clk = 1'b0;
  end

  always #CFG_HALF cfg_clk = ~cfg_clk;

  // Idle inputs, scan off
  cube_gather dut (
    .tex_clk(tex_clk),
    .tex_rst_n(tex_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_data(144'd0),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_data(res_data),
    .fill_addr_valid(fill_addr_valid),
    .fill_addr_ready(1'b1),
    .fill_addr(fill_addr),
    .fill_data_valid(1'b0),
    .fill_data_ready(fill_data_ready),
    .fill_data(128'd0),
    .reg_req(1'b0),
    .reg_ack(reg_ack),
    .reg_write(1'b0),
    .reg_addr(6'd0),
    .reg_wdata(32'd0),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  localparam int OUTPUTS = 5;
  localparam string NAMES [OUTPUTS] = '{"req_ready", "res_valid", "fill_addr_valid", "fill_data_ready", "reg_ack"};

  wire [OUTPUTS-1:0] control = {reg_ack, fill_data_ready, fill_addr_valid, res_valid, req_ready};

  // Checking starts for the tex_clk outputs when tex_rst_n first rises, and for reg_ack when
  // cfg_rst_n first rises.
  logic tex_checking = 1'b0;
  logic cfg_checking = 1'b0;
  int unsigned unknowns [OUTPUTS] = '{default: 0};
  int unsigned samples [OUTPUTS] = '{default: 0};
  int unsigned total_unknowns = 0;
  int unsigned errors = 0;
  int unsigned tex_cycles = 0;
  int unsigned rises = 0;

  // Sample the control outputs in the middle of every tex_clk cycle
  always @(negedge tex_clk) begin
    tex_cycles++;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (index < OUTPUTS - 1 ? tex_checking : cfg_checking) begin
        samples[index]++;
        if ($isunknown(control[index])) begin
          unknowns[index]++;
          total_unknowns++;
          if (total_unknowns <= SHOW_AT_MOST) begin
            $display("reset_xcheck: UNKNOWN %s = %b at %0.3f ns", NAMES[index], control[index], $realtime);
          end
        end
      end
    end
  end

  // Report a broken expectation
  task automatic failure(input string message);
    errors++;
    $display("reset_xcheck: ERROR %s at %0.3f ns", message, $realtime);
  endtask

  // Count tex_clk edges until req_ready is 1, and check it against the tag clear
  task automatic await_ready(input string phase);
    int unsigned cycles;
    cycles = 0;
    while (req_ready !== 1'b1 && cycles < READY_WITHIN) begin
      @(posedge tex_clk);
      cycles++;
      #0.1;
    end
    if (req_ready !== 1'b1) begin
      failure($sformatf("%s: req_ready still %b %0d cycles after the release", phase, req_ready, cycles));
    end else if (cycles < CLEAR_CYCLES) begin
      failure($sformatf("%s: req_ready rose %0d cycles after the release, before the %0d-cycle tag clear could end",
                        phase, cycles, CLEAR_CYCLES));
    end else begin
      rises++;
      $display("reset_xcheck: %s: req_ready rose %0d tex_clk cycles after the release", phase, cycles);
    end
  endtask

  // Run a number of tex_clk cycles, with a progress line now and then
  task automatic run_cycles(input string phase, input int count);
    for (int cycle = 1; cycle <= count; cycle++) begin
      @(posedge tex_clk);
      if (cycle % REPORT_EVERY == 0) begin
        $display("reset_xcheck: %s: %0d of %0d cycles, %0d unknown samples so far", phase, cycle, count, total_unknowns);
      end
    end
  endtask

  initial begin
    int unsigned unknown_at_start;

    // Power-on: both resets asserted together at time 0, each for its minimum length. The pins
    // are driven from X in a statement of their own, so that the asynchronous reset sees an edge.
    $display("reset_xcheck: power-on, tex_rst_n low for %0.1f ns, cfg_rst_n low for %0.1f ns", TEX_RESET_LENGTH, CFG_RESET_LENGTH);
    tex_rst_n = 1'b0;
    cfg_rst_n = 1'b0;

    // Confirm that the run starts unknown, before any clock edge
    #0.2;
    unknown_at_start = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(control[index])) begin
        unknown_at_start++;
      end
    end
    $display("reset_xcheck: %0d of %0d control outputs unknown before the first clock edge", unknown_at_start, OUTPUTS);
    if (unknown_at_start == 0) begin
      failure("no control output is unknown at the start, so the simulator did not start from X");
    end
    #(CFG_RESET_LENGTH - 0.2);
    cfg_rst_n = 1'b1;
    cfg_checking = 1'b1;
    #(TEX_RESET_LENGTH - CFG_RESET_LENGTH);
    tex_rst_n = 1'b1;
    tex_checking = 1'b1;
    await_ready("power-on");
    run_cycles("power-on", AFTER_READY_CYCLES);

    // tex_rst_n alone
    #0.3;
    $display("reset_xcheck: tex_rst_n alone, low for %0.1f ns", TEX_RESET_LENGTH);
    tex_rst_n = 1'b0;
    #TEX_RESET_LENGTH;
    tex_rst_n = 1'b1;
    await_ready("tex_rst_n alone");
    run_cycles("tex_rst_n alone", AFTER_READY_CYCLES);

    // cfg_rst_n alone
    #1.1;
    $display("reset_xcheck: cfg_rst_n alone, low for %0.1f ns", CFG_RESET_LENGTH);
    cfg_rst_n = 1'b0;
    #CFG_RESET_LENGTH;
    cfg_rst_n = 1'b1;
    run_cycles("cfg_rst_n alone", CFG_ALONE_CYCLES);

    // Judge the run
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("reset_xcheck: %s, %0d samples, %0d unknown", NAMES[index], samples[index], unknowns[index]);
      if (samples[index] == 0) begin
        failure($sformatf("%s was never sampled", NAMES[index]));
      end
    end
    if (total_unknowns > 0 || errors > 0 || rises != 2) begin
      $error("reset_xcheck: FAIL, %0d unknown samples and %0d other errors in %0d tex_clk cycles",
             total_unknowns, errors, tex_cycles);
    end else begin
      $display("reset_xcheck: PASS, no unknown control output in %0d tex_clk cycles after reset", samples[0]);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #TIME_LIMIT;
    $error("reset_xcheck: FAIL, time limit of %0.0f ns reached", TIME_LIMIT);
    $finish;
  end

endmodule
