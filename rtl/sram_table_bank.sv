// Table bank: one 256x64 single-port SRAM. Its clock is gated by the port
// enable, because the macro's view charges clock energy on every edge.
module sram_table_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic sram_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  fakeram_256x64 u_sram (
    .clk     (sram_clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
