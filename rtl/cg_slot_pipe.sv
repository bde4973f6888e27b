// Slot record, cycles 13 and 14

module cg_slot_pipe #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             read,
  input  logic             carry,
  input  logic [WIDTH-1:0] payload,

  output logic             read_middle_q,
  output logic [WIDTH-1:0] payload_middle_q,
  output logic             read_q,
  output logic             carry_q,
  output logic [WIDTH-1:0] payload_q
);

  logic             carry_middle_q;
  logic             middle_clk;
  logic             last_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_middle_q  <= 1'b0;
      carry_middle_q <= 1'b0;
      read_q         <= 1'b0;
      carry_q        <= 1'b0;
    end else begin
      read_middle_q  <= read;
      carry_middle_q <= carry;
      read_q         <= read_middle_q;
      carry_q        <= carry_middle_q;
    end
  end

  // Move the payload only behind a busy slot
  cg_clock_gate u_middle_gate (
    .clk          (clk),
    .enable       (read | carry),
    .scan_en      (scan_en),
    .reset_active (rst),
    .gated_clk    (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    payload_middle_q <= payload;
  end

  cg_clock_gate u_last_gate (
    .clk          (clk),
    .enable       (read_middle_q | carry_middle_q),
    .scan_en      (scan_en),
    .reset_active (rst),
    .gated_clk    (last_clk)
  );

  always_ff @(posedge last_clk) begin
    payload_q <= payload_middle_q;
  end

endmodule
