// Two-entry stream buffer whose ready comes straight from a register
module stream_skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             open_next,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             ready_register;
  logic             main_valid;
  logic             skid_valid;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             main_free;
  logic             main_load;
  logic             skid_load;
  logic             skid_valid_next;

  assign in_ready = ready_register & ~reset;
  assign take = in_valid & in_ready;
  assign out_valid = main_valid;
  assign out_data = main_data;

  // A beat goes to the main register when it is free, else to the skid
  assign main_free = ~main_valid | out_ready;
  assign main_load = main_free & (skid_valid | take);
  assign skid_load = take & ~main_free;
  assign skid_valid_next = ~main_free & (skid_valid | take);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_register <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_register <= open_next & ~skid_valid_next;
      main_valid <= ~main_free | skid_valid | take;
      skid_valid <= skid_valid_next;
    end
  end

  // Data registers
  logic main_clk;
  logic skid_clk;

  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      main_data <= skid_data;
    end else begin
      main_data <= in_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
