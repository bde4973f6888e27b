// Request skid buffer

module cg_skid_buffer #(
  parameter int WIDTH = 144
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             req_valid,
  output logic             req_ready,
  input  logic [WIDTH-1:0] req_data,
  input  logic             accept_enable,
  input  logic             advance,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             empty
);

  logic             take;
  logic             push;
  logic             pop;
  logic [1:0]       count_q;
  logic [1:0]       count_next;
  logic             write_pointer_q;
  logic             read_pointer_q;
  logic [1:0]       entry_write;
  logic [1:0]       entry_clk;
  logic [WIDTH-1:0] entry_q [2];

  assign take  = req_valid & req_ready;
  assign empty = (count_q == 2'd0);

  // Bypass straight into the request register when nothing is queued
  assign head_valid = !empty | take;
  assign head_data  = empty ? req_data : entry_q[read_pointer_q];

  assign pop  = advance & !empty;
  assign push = take & !(advance & empty);

  always_comb begin
    count_next = count_q;
    if (push & !pop) begin
      count_next = count_q + 2'd1;
    end else if (pop & !push) begin
      count_next = count_q - 2'd1;
    end
  end

  // Update occupancy and ready
  always_ff @(posedge clk) begin
    if (rst) begin
      count_q         <= 2'd0;
      write_pointer_q <= 1'b0;
      read_pointer_q  <= 1'b0;
      req_ready       <= 1'b0;
    end else begin
      count_q <= count_next;
      if (push) begin
        write_pointer_q <= !write_pointer_q;
      end
      if (pop) begin
        read_pointer_q <= !read_pointer_q;
      end
      req_ready <= accept_enable & (count_next != 2'd2);
    end
  end

  // Store entries
  for (genvar i = 0; i < 2; i++) begin : g_entry
    assign entry_write[i] = push & (write_pointer_q == i[0]);

    cg_clock_gate u_gate (
      .clk          (clk),
      .enable       (entry_write[i]),
      .scan_en      (scan_en),
      .reset_active (rst),
      .gated_clk    (entry_clk[i])
    );

    cg_stage_register #(
      .WIDTH (WIDTH)
    ) u_entry (
      .stage_clk (entry_clk[i]),
      .d         (req_data),
      .q         (entry_q[i])
    );
  end

endmodule
