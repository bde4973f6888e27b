// Cache bank

module cg_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         read,
  input  logic [7:0]   read_set,
  input  logic         fill,
  input  logic [7:0]   fill_set,
  input  logic         clear,
  input  logic [7:0]   clear_set,

  input  logic [28:0]  tag_write_data,
  input  logic [127:0] data_write_data,

  output logic [28:0]  tag_word,
  output logic [127:0] data_word
);

  logic         access;
  logic         access_clk;
  logic         words_clk;
  logic [7:0]   address_q;
  logic         tag_enable_q;
  logic         tag_write_q;
  logic         data_enable_q;
  logic         data_write_q;
  logic         read_done_q;
  logic [31:0]  tag_read_data;
  logic [127:0] data_read_data;

  // Interface registers beside the macros
  assign access = read | fill | clear;

  cg_clock_gate u_access_gate (
    .clk          (clk),
    .enable       (access),
    .scan_en      (scan_en),
    .reset_active (rst),
    .gated_clk    (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (read) begin
      address_q <= read_set;
    end else if (fill) begin
      address_q <= fill_set;
    end else begin
      address_q <= clear_set;
    end
  end

  // Drop the enables in every idle cycle so a macro is never left reading
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_enable_q  <= 1'b0;
      tag_write_q   <= 1'b0;
      data_enable_q <= 1'b0;
      data_write_q  <= 1'b0;
      read_done_q   <= 1'b0;
    end else begin
      tag_enable_q  <= access;
      tag_write_q   <= fill | clear;
      data_enable_q <= read | fill;
      data_write_q  <= fill;
      read_done_q   <= tag_enable_q & ~tag_write_q;
    end
  end

  // Macros
  cg_tag_ram u_tag_ram (
    .clk        (clk),
    .enable     (tag_enable_q),
    .write      (tag_write_q),
    .address    (address_q),
    .write_data ({3'b000, tag_write_data}),
    .read_data  (tag_read_data)
  );

  cg_data_ram u_data_low (
    .clk        (clk),
    .enable     (data_enable_q),
    .write      (data_write_q),
    .address    (address_q),
    .write_data (data_write_data[63:0]),
    .read_data  (data_read_data[63:0])
  );

  cg_data_ram u_data_high (
    .clk        (clk),
    .enable     (data_enable_q),
    .write      (data_write_q),
    .address    (address_q),
    .write_data (data_write_data[127:64]),
    .read_data  (data_read_data[127:64])
  );

  // Register the words only after a read, never after an idle or write cycle
  cg_clock_gate u_words_gate (
    .clk          (clk),
    .enable       (read_done_q),
    .scan_en      (scan_en),
    .reset_active (rst),
    .gated_clk    (words_clk)
  );

  always_ff @(posedge words_clk) begin
    tag_word  <= tag_read_data[28:0];
    data_word <= data_read_data;
  end

endmodule
