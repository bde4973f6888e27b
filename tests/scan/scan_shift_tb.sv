// Scan shift testbench
`timescale 1ns/10ps

module scan_shift_tb;

  // Chain lengths, inversions and flop probes
  `include "scan_chains.svh"

  localparam int HALF_PERIOD = 5;
  localparam int REPORT_EVERY = 500;
  localparam int PROBE_EVERY = 32;

  logic tex_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [1:CYCLES];
  logic [MAX_LENGTH:0] prefix [CHAINS];
  int errors = 0;
  int unknowns = 0;
  int outputs_checked = 0;
  int states_checked = 0;

  always #HALF_PERIOD tex_clk = ~tex_clk;
  always #HALF_PERIOD cfg_clk = ~cfg_clk;

  cube_gather dut (
    .tex_clk(tex_clk),
    .tex_rst_n(1'b0),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(1'b0),
    .req_valid(1'b0),
    .req_ready(),
    .req_data('0),
    .res_valid(),
    .res_ready(1'b0),
    .res_data(),
    .fill_addr_valid(),
    .fill_addr_ready(1'b0),
    .fill_addr(),
    .fill_data_valid(1'b0),
    .fill_data_ready(),
    .fill_data('0),
    .reg_req(1'b0),
    .reg_ack(),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_rdata(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Report a wrong or unknown bit
  task automatic report(input string what, input int chain, input int position, input int cycle,
                        input logic expected, input logic actual);
    if ($isunknown(actual)) begin
      unknowns++;
    end
    errors++;
    if (errors <= 20) begin
      $display("scan_shift: MISMATCH %s, chain %0d position %0d, cycle %0d: expected %b, got %b",
               what, chain, position, cycle, expected, actual);
    end
  endtask

  // Check every scan output once its chain is full
  task automatic check_outputs(input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle >= LENGTH[chain]) begin
        logic expected;
        expected = stimulus[cycle - LENGTH[chain] + 1][chain] ^ prefix[chain][LENGTH[chain]];
        outputs_checked++;
        if (scan_out[chain] !== expected) begin
          report("scan_out", chain, LENGTH[chain], cycle, expected, scan_out[chain]);
        end
      end
    end
  endtask

  // Check every flop that the pattern has reached
  task automatic check_states(input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 1; position <= LENGTH[chain] && position <= cycle; position++) begin
        logic expected;
        expected = stimulus[cycle - position + 1][chain] ^ prefix[chain][position];
        states_checked++;
        if (state[chain][position - 1] !== expected) begin
          report("flop QN", chain, position, cycle, expected, state[chain][position - 1]);
        end
      end
    end
  endtask

  initial begin
    $readmemb("scan_stimulus.mem", stimulus);

    // Sum the inversions up to each position
    for (int chain = 0; chain < CHAINS; chain++) begin
      prefix[chain][0] = 1'b0;
      for (int position = 1; position <= MAX_LENGTH; position++) begin
        prefix[chain][position] = prefix[chain][position - 1] ^ INVERTING[chain][position - 1];
      end
    end

    // Shift one bit into every chain each cycle
    $display("scan_shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, MAX_LENGTH, CYCLES);
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #(2 * HALF_PERIOD - 1);
      check_outputs(cycle);
      if (cycle % PROBE_EVERY == 0 || cycle == CYCLES) begin
        check_states(cycle);
      end
      if (cycle % REPORT_EVERY == 0) begin
        $display("scan_shift: cycle %0d of %0d, %0d outputs and %0d flop states checked, %0d mismatches",
                 cycle, CYCLES, outputs_checked, states_checked, errors);
      end
      #1;
    end

    // Judge the run
    if (errors > 0) begin
      $error("scan_shift: FAIL, %0d mismatches (%0d unknown) in %0d outputs and %0d flop states",
             errors, unknowns, outputs_checked, states_checked);
    end else begin
      $display("scan_shift: PASS, %0d outputs and %0d flop states checked over %0d cycles",
               outputs_checked, states_checked, CYCLES);
    end
    $finish;
  end

endmodule
