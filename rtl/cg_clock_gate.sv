// Clock gate wrapper

module cg_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic reset_active,
  output logic gated_clk
);

  logic open_gate;

  // Keep the gate open during reset so gated control state is cleared too
  assign open_gate = enable | reset_active;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
