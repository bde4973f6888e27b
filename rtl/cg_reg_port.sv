// Register port, cfg_clk side

module cg_reg_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        held_write,
  output logic [5:0]  held_addr,
  output logic [31:0] held_wdata,
  input  logic        acknowledge,
  input  logic        busy,
  input  logic [31:0] read_data
);

  logic acknowledge_sync;
  logic busy_sync;
  logic idle;
  logic forward;
  logic complete;
  logic held_clk;
  logic rdata_clk;

  // Synchronize the tex_clk levels
  cg_sync u_acknowledge_sync (
    .clk      (clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  cg_sync u_busy_sync (
    .clk      (clk),
    .async_in (busy),
    .sync_out (busy_sync)
  );

  // Forward only once the tex side has let go of the last request
  assign idle     = !request && !reg_ack;
  assign forward  = idle && reg_req && !acknowledge_sync && !busy_sync;
  assign complete = request && acknowledge_sync;

  // Track the master's port values until a request is forwarded
  // The held words have no reset and stay frozen while the tex side is busy, even through a cfg
  // reset, so they never change while the tex side may be capturing them.
  cg_clock_gate u_held_gate (
    .clk          (clk),
    .enable       (idle && !acknowledge_sync && !busy_sync),
    .scan_en      (scan_en),
    .reset_active (1'b0),
    .gated_clk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= reg_write;
    held_addr  <= reg_addr;
    held_wdata <= reg_wdata;
  end

  // Run the four-phase handshakes on both sides
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (forward) begin
        request <= 1'b1;
      end else if (complete) begin
        request <= 1'b0;
      end

      if (complete) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Capture the read data with the acknowledge
  cg_clock_gate u_rdata_gate (
    .clk          (clk),
    .enable       (complete && !held_write),
    .scan_en      (scan_en),
    .reset_active (1'b0),
    .gated_clk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= read_data;
  end

endmodule
