// Tag clear engine

module cg_tag_clear (
  input  logic       clk,
  input  logic       rst,
  input  logic       clear_start,
  output logic       clear_busy,
  output logic [7:0] clear_set
);

  // Start a clear out of reset, and again on request
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_busy <= 1'b1;
      clear_set  <= 8'd0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_set  <= 8'd0;
    end else if (clear_busy) begin
      clear_busy <= clear_set != 8'd255;
      clear_set  <= clear_set + 8'd1;
    end
  end

endmodule
