// rst_n is registered once on entry; the flop's output is the internal reset
module reset_register (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

endmodule
