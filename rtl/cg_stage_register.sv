// Pipeline stage register

module cg_stage_register #(
  parameter int WIDTH = 1
) (
  input  logic             stage_clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge stage_clk) begin
    q <= d;
  end

endmodule
