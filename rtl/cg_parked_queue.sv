// Parked-request queue

module cg_parked_queue #(
  parameter int PARKED_DEPTH = 8,
  parameter int PARK_INDEX_WIDTH = $clog2(PARKED_DEPTH),
  parameter int FILL_INDEX_WIDTH = $clog2(4 * PARKED_DEPTH)
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  input  logic                             write,
  input  logic [3:0]                       write_present,
  input  logic [3:0][31:0]                 write_word,
  input  logic [3:0][FILL_INDEX_WIDTH-1:0] write_wait,
  input  logic [3:0][1:0]                  write_word_index,
  input  logic [52:0]                      write_context,

  input  logic                             capture_valid,
  input  logic [FILL_INDEX_WIDTH-1:0]      capture_id,
  input  logic [127:0]                     capture_data,

  output logic                             carry_available,
  output logic [PARK_INDEX_WIDTH-1:0]      carry_index,
  input  logic                             carry_start,

  input  logic                             release_entry,
  input  logic [PARK_INDEX_WIDTH-1:0]      release_index,
  output logic [3:0][31:0]                 release_word,
  output logic [52:0]                      release_context,

  output logic                             empty
);

  logic [PARKED_DEPTH-1:0]                       valid_q;
  logic [PARKED_DEPTH-1:0]                       leaving_q;
  logic [PARKED_DEPTH-1:0][3:0]                  present_q;
  logic [PARKED_DEPTH-1:0][3:0][FILL_INDEX_WIDTH-1:0] wait_q;
  logic [PARKED_DEPTH-1:0][3:0][1:0]             word_index_q;
  logic [PARKED_DEPTH-1:0][3:0][31:0]            word_q;
  logic [PARKED_DEPTH-1:0][52:0]                 context_q;

  logic [PARK_INDEX_WIDTH-1:0]                   allocate_index;
  logic                                          allocate_found;
  logic [PARKED_DEPTH-1:0]                       write_here;
  logic [PARKED_DEPTH-1:0][3:0]                  capture_here;
  logic [PARKED_DEPTH-1:0]                       complete;
  logic [PARKED_DEPTH-1:0]                       entry_clk;

  // Allocate the lowest free entry
  always_comb begin
    allocate_index = '0;
    allocate_found = 1'b0;
    for (int e = PARKED_DEPTH - 1; e >= 0; e--) begin
      if (!valid_q[e]) begin
        allocate_index = PARK_INDEX_WIDTH'(e);
        allocate_found = 1'b1;
      end
    end
  end

  // Match waiting texels against the fill being captured
  always_comb begin
    for (int e = 0; e < PARKED_DEPTH; e++) begin
      write_here[e] = write & (allocate_index == PARK_INDEX_WIDTH'(e));
      for (int k = 0; k < 4; k++) begin
        capture_here[e][k] = capture_valid & valid_q[e] & ~present_q[e][k]
                             & (wait_q[e][k] == capture_id);
      end
      complete[e] = valid_q[e] & ~leaving_q[e] & (&present_q[e]);
    end
  end

  // Pick the lowest completed entry for the next free slot
  always_comb begin
    carry_index = '0;
    for (int e = PARKED_DEPTH - 1; e >= 0; e--) begin
      if (complete[e]) begin
        carry_index = PARK_INDEX_WIDTH'(e);
      end
    end
  end

  assign carry_available = |complete;
  assign empty = ~|valid_q;

  // Entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q   <= '0;
      leaving_q <= '0;
    end else begin
      for (int e = 0; e < PARKED_DEPTH; e++) begin
        if (write_here[e]) begin
          valid_q[e] <= 1'b1;
        end else if (release_entry && release_index == PARK_INDEX_WIDTH'(e)) begin
          valid_q[e]   <= 1'b0;
          leaving_q[e] <= 1'b0;
        end else if (carry_start && carry_index == PARK_INDEX_WIDTH'(e)) begin
          leaving_q[e] <= 1'b1;
        end
      end
    end
  end

  // Entry contents, each on its own gate
  for (genvar e = 0; e < PARKED_DEPTH; e++) begin : g_entry
    cg_clock_gate u_entry_gate (
      .clk          (clk),
      .enable       (write_here[e] | (|capture_here[e])),
      .scan_en      (scan_en),
      .reset_active (rst),
      .gated_clk    (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      if (write_here[e]) begin
        context_q[e]    <= write_context;
        present_q[e]    <= write_present;
        wait_q[e]       <= write_wait;
        word_index_q[e] <= write_word_index;
        word_q[e]       <= write_word;
      end else begin
        for (int k = 0; k < 4; k++) begin
          if (capture_here[e][k]) begin
            present_q[e][k] <= 1'b1;
            word_q[e][k]    <= capture_data[32 * word_index_q[e][k] +: 32];
          end
        end
      end
    end
  end

  // Read the entry that leaves
  assign release_word = word_q[release_index];
  assign release_context = context_q[release_index];

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!write || allocate_found);
      assert (!carry_start || carry_available);
    end
  end

endmodule
