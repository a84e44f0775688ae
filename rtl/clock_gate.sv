// Integrated clock gate. The gate also opens while the internal reset is
// asserted, so a gated register never misses the synchronous reset.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  logic open_gate;

  assign open_gate = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
