// Fill address and fill data ports

module cg_fill_ports #(
  parameter int FILL_INDEX_WIDTH = 5
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  output logic                        fill_addr_valid,
  input  logic                        fill_addr_ready,
  output logic [39:0]                 fill_addr,
  input  logic                        fill_data_valid,
  output logic                        fill_data_ready,
  input  logic [127:0]                fill_data,

  input  logic                        send_available,
  input  logic [35:0]                 send_block,
  output logic                        send_advance,

  output logic                        return_advance,
  input  logic [FILL_INDEX_WIDTH-1:0] return_id,
  input  logic [1:0]                  return_bank,
  input  logic [7:0]                  return_set,
  input  logic [27:0]                 return_tag,

  output logic                        fill_pending,
  output logic [1:0]                  fill_bank,
  output logic [7:0]                  fill_set,
  input  logic                        fill_start,
  input  logic                        clear_busy,

  output logic [28:0]                 tag_write_data,
  output logic [127:0]                data_write_data,

  output logic                        capture_valid,
  output logic [FILL_INDEX_WIDTH-1:0] capture_id,
  output logic [127:0]                capture_data,

  output logic                        idle
);

  logic                        address_load;
  logic                        address_transfer;
  logic                        address_clk;
  logic [FILL_INDEX_WIDTH:0]   awaiting_q;
  logic [FILL_INDEX_WIDTH:0]   awaiting_up;
  logic [FILL_INDEX_WIDTH:0]   awaiting_down;

  logic                        data_transfer;
  logic                        data_clk;
  logic                        data_valid_q;
  logic                        data_valid_next;
  logic [127:0]                data_q;
  logic [FILL_INDEX_WIDTH-1:0] data_id_q;
  logic [27:0]                 data_tag_q;

  logic                        write_clk;
  logic                        tag_clk;
  logic                        write_phase_q;
  logic                        capture_phase_q;

  // Fill address register, reloaded whenever it is empty or taken
  assign address_transfer = fill_addr_valid & fill_addr_ready;
  assign address_load = (~fill_addr_valid | fill_addr_ready) & send_available;
  assign send_advance = address_load;

  cg_clock_gate u_address_gate (
    .clk          (clk),
    .enable       (address_load),
    .scan_en      (scan_en),
    .reset_active (rst),
    .gated_clk    (address_clk)
  );

  always_ff @(posedge address_clk) begin
    fill_addr <= {send_block, 4'b0000};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_addr_valid <= 1'b0;
    end else if (address_load) begin
      fill_addr_valid <= 1'b1;
    end else if (fill_addr_ready) begin
      fill_addr_valid <= 1'b0;
    end
  end

  // Count addresses sent whose data has not returned
  assign awaiting_up = awaiting_q + 1'b1;
  assign awaiting_down = awaiting_q - 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      awaiting_q <= '0;
    end else if (address_transfer && !data_transfer) begin
      awaiting_q <= awaiting_up;
    end else if (data_transfer && !address_transfer) begin
      awaiting_q <= awaiting_down;
    end
  end

  // Fill data register, ready only while empty and a fill is due
  assign data_transfer = fill_data_valid & fill_data_ready;
  assign return_advance = data_transfer;
  assign data_valid_next = data_transfer | (data_valid_q & ~fill_start);

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid_q    <= 1'b0;
      fill_data_ready <= 1'b0;
    end else begin
      data_valid_q    <= data_valid_next;
      fill_data_ready <= ~data_valid_next & ((awaiting_q != '0) | address_transfer);
    end
  end

  cg_clock_gate u_data_gate (
    .clk          (clk),
    .enable       (data_transfer),
    .scan_en      (scan_en),
    .reset_active (rst),
    .gated_clk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q     <= fill_data;
    data_id_q  <= return_id;
    fill_bank  <= return_bank;
    fill_set   <= return_set;
    data_tag_q <= return_tag;
  end

  assign fill_pending = data_valid_q;

  // Hold the fill for the SRAM write at b+1 and the parked capture at b+2
  cg_clock_gate u_write_gate (
    .clk          (clk),
    .enable       (fill_start),
    .scan_en      (scan_en),
    .reset_active (rst),
    .gated_clk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    data_write_data <= data_q;
    capture_id      <= data_id_q;
  end

  cg_clock_gate u_tag_gate (
    .clk          (clk),
    .enable       (fill_start | clear_busy),
    .scan_en      (scan_en),
    .reset_active (rst),
    .gated_clk    (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (clear_busy) begin
      tag_write_data <= '0;
    end else begin
      tag_write_data <= {1'b1, data_tag_q};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_phase_q   <= 1'b0;
      capture_phase_q <= 1'b0;
    end else begin
      write_phase_q   <= fill_start;
      capture_phase_q <= write_phase_q;
    end
  end

  assign capture_valid = capture_phase_q;
  assign capture_data = data_write_data;
  assign idle = ~data_valid_q & ~write_phase_q & ~capture_phase_q;

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!fill_start || data_valid_q);
      assert (!(fill_start && write_phase_q));
    end
  end

endmodule
