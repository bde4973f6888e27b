// Descriptor table

module cg_descriptor_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [3:0]  write_index,
  input  logic [35:0] write_base,
  input  logic [9:0]  write_settings,

  input  logic [3:0]  read_index,
  output logic [35:0] read_base,
  output logic [9:0]  read_settings,

  input  logic [3:0]  desc_index,
  output logic [35:0] desc_base,
  output logic [3:0]  desc_log2_size,
  output logic [1:0]  desc_format,
  output logic        desc_compare_enable,
  output logic [2:0]  desc_compare_func
);

  logic [15:0][35:0] entry_base;
  logic [15:0][9:0]  entry_settings;
  logic [15:0][3:0]  entry_log2_size;
  logic [15:0][1:0]  entry_format;

  for (genvar n = 0; n < 16; n++) begin : g_entry
    logic        entry_clk;
    logic [35:0] base;
    logic [9:0]  settings;
    logic [3:0]  written_size;
    logic [1:0]  written_format;

    // Write the whole descriptor in one cycle
    cg_clock_gate u_entry_gate (
      .clk          (clk),
      .enable       (write_enable && (write_index == n)),
      .scan_en      (scan_en),
      .reset_active (rst),
      .gated_clk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        base     <= '0;
        settings <= '0;
      end else begin
        base     <= write_base;
        settings <= write_settings;
      end
    end

    assign entry_base[n]     = base;
    assign entry_settings[n] = settings;

    // Clamp the face size and fold format 3 ahead of the read mux
    // The read port is on the front end's cycle-1 path, so only the mux follows desc_index.
    assign written_size   = settings[3:0];
    assign written_format = settings[5:4];

    always_comb begin
      entry_log2_size[n] = written_size;
      if (written_size == 4'd0) begin
        entry_log2_size[n] = 4'd1;
      end else if (written_size == 4'd15) begin
        entry_log2_size[n] = 4'd14;
      end
    end

    assign entry_format[n] = (written_format == 2'd3) ? 2'd2 : written_format;
  end

  // Read back as written for the register port
  assign read_base     = entry_base[read_index];
  assign read_settings = entry_settings[read_index];

  // Read for the request entering cycle 1
  assign desc_base           = entry_base[desc_index];
  assign desc_log2_size      = entry_log2_size[desc_index];
  assign desc_format         = entry_format[desc_index];
  assign desc_compare_enable = entry_settings[desc_index][6];
  assign desc_compare_func   = entry_settings[desc_index][9:7];

endmodule
