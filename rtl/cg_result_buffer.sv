// Result buffer, cycle 21

module cg_result_buffer #(
  parameter int RESULT_DEPTH = 19
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         out_valid,
  input  logic [127:0] out_data,
  input  logic [9:0]   out_tag,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [137:0] res_data,

  input  logic         start,
  output logic         credit_available
);

  localparam int STORE_DEPTH = RESULT_DEPTH - 1;
  localparam int INDEX_WIDTH = $clog2(STORE_DEPTH);

  logic [STORE_DEPTH-1:0][137:0] store_q;
  logic [INDEX_WIDTH-1:0]        head_q;
  logic [INDEX_WIDTH-1:0]        tail_q;
  logic [STORE_DEPTH-1:0]        count_q;
  logic [RESULT_DEPTH-1:0]       credit_q;
  logic                          transfer;
  logic                          output_load;
  logic                          output_clk;
  logic                          store_empty;
  logic                          from_store;
  logic                          push;
  logic [STORE_DEPTH-1:0]        push_entry;
  logic [STORE_DEPTH-1:0]        store_clk;
  logic [137:0]                  head_data;
  logic [INDEX_WIDTH-1:0]        head_next;
  logic [INDEX_WIDTH-1:0]        tail_next;
  logic [STORE_DEPTH-1:0]        count_load;
  logic [STORE_DEPTH-1:0]        count_hold;
  logic [STORE_DEPTH-1:0]        count_up;
  logic [STORE_DEPTH-1:0]        count_down;
  logic [RESULT_DEPTH-1:0]       credit_hold;
  logic [RESULT_DEPTH-1:0]       credit_return;
  logic [RESULT_DEPTH-1:0]       credit_up;
  logic [RESULT_DEPTH-1:0]       credit_down;

  assign transfer = res_valid & res_ready;
  assign output_load = ~res_valid | res_ready;
  assign store_empty = ~count_q[0];
  always_comb begin
    head_data = store_q[0];
    for (int e = 1; e < STORE_DEPTH; e++) begin
      if (head_q == INDEX_WIDTH'(e)) begin
        head_data = store_q[e];
      end
    end
  end

  // The output register takes the oldest stored result, else the incoming one
  assign from_store = output_load & ~store_empty;
  assign push = out_valid & ~(output_load & store_empty);

  cg_clock_gate u_output_gate (
    .clk          (clk),
    .enable       (output_load),
    .scan_en      (scan_en),
    .reset_active (rst),
    .gated_clk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= ~store_empty | out_valid;
    end
    if (store_empty) begin
      res_data <= {out_tag, out_data};
    end else begin
      res_data <= head_data;
    end
  end

  // Storage behind the output register
  always_comb begin
    for (int e = 0; e < STORE_DEPTH; e++) begin
      push_entry[e] = push & (tail_q == INDEX_WIDTH'(e));
    end
  end

  for (genvar e = 0; e < STORE_DEPTH; e++) begin : g_entry
    cg_clock_gate u_entry_gate (
      .clk          (clk),
      .enable       (push_entry[e]),
      .scan_en      (scan_en),
      .reset_active (rst),
      .gated_clk    (store_clk[e])
    );

    always_ff @(posedge store_clk[e]) begin
      store_q[e] <= {out_tag, out_data};
    end
  end

  // Count entries and credits as thermometer codes, so res_ready only picks a shift
  assign head_next = (head_q == INDEX_WIDTH'(STORE_DEPTH - 1)) ? '0 : head_q + 1'b1;
  assign tail_next = (tail_q == INDEX_WIDTH'(STORE_DEPTH - 1)) ? '0 : tail_q + 1'b1;
  assign count_up = {count_q[STORE_DEPTH-2:0], 1'b1};
  assign count_down = {1'b0, count_q[STORE_DEPTH-1:1]};
  assign credit_up = {credit_q[RESULT_DEPTH-2:0], 1'b1};
  assign credit_down = {1'b0, credit_q[RESULT_DEPTH-1:1]};

  always_comb begin
    if (output_load && !store_empty) begin
      count_load = out_valid ? count_q : count_down;
    end else begin
      count_load = count_q;
    end
    count_hold = out_valid ? count_up : count_q;
    if (start) begin
      credit_hold = credit_down;
      credit_return = credit_q;
    end else begin
      credit_hold = credit_q;
      credit_return = credit_up;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q   <= '0;
      tail_q   <= '0;
      count_q  <= '0;
      credit_q <= '1;
    end else begin
      if (push) begin
        tail_q <= tail_next;
      end
      if (from_store) begin
        head_q <= head_next;
      end
      count_q  <= output_load ? count_load : count_hold;
      credit_q <= transfer ? credit_return : credit_hold;
    end
  end

  assign credit_available = credit_q[0];

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!push || !count_q[STORE_DEPTH-1] || from_store);
      assert (!start || credit_q[0]);
      assert (!transfer || !credit_q[RESULT_DEPTH-1]);
    end
  end

endmodule
