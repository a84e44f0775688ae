// Reciprocal and shift for a table entry. The frequency f is normalized to
// F = f << (12 - e), with e = floor(log2 f), so that ceil(2^(32+l) / f) becomes
// ceil(2^45 / F) for every f that is not a power of two. A restoring divider
// forms the quotient STEPS bits a stage, and one entry enters every cycle. The
// remainder is zero only for F = 4096, the powers of two, whose quotient of
// 2^33 gives a reciprocal of 0.
module reciprocal_divider
  import hornero_rans_pkg::*;
#(
  parameter int STEPS = 1
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [12:0] in_frequency,
  output logic [12:0] out_frequency,
  output logic [31:0] out_reciprocal,
  output logic [3:0]  out_shift
);

  localparam int STAGES = 32 / STEPS;

  // One restoring step: returns the quotient bit and the new remainder
  function automatic logic [13:0] divide_step(
    input logic [12:0] remainder,
    input logic [12:0] divisor
  );
    logic [14:0] difference;
    difference = {1'b0, remainder, 1'b0} - {2'b0, divisor};
    if (difference[14]) begin
      divide_step = {1'b0, remainder[11:0], 1'b0};
    end else begin
      divide_step = {1'b1, difference[12:0]};
    end
  endfunction

  logic gated_clk;

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (enable),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Normalization of the registered frequency. Quotient bit 32 is 1 and
  // leaves a remainder of 8192 - F, except for F = 4096, where it leaves 0.
  logic [16:0] normalized;
  logic [12:0] start_divisor;
  logic [3:0]  start_zeros;
  logic [12:0] start_remainder;

  assign normalized = frequency_normalize(in_frequency);

  always_ff @(posedge gated_clk) begin
    start_divisor <= normalized[12:0];
    start_zeros <= normalized[16:13];
    if (normalized[11:0] == '0) begin
      start_remainder <= '0;
    end else begin
      start_remainder <= 13'd0 - normalized[12:0];
    end
  end

  // Quotient bits 31 to 0, STEPS a stage
  for (genvar stage = 1; stage <= STAGES; stage++) begin : step
    logic [12:0]             divisor;
    logic [3:0]              zeros;
    logic [stage*STEPS-1:0]  quotient;

    logic [12:0]             previous_divisor;
    logic [3:0]              previous_zeros;
    logic [12:0]             previous_remainder;
    logic [12:0]             partial [STEPS+1];
    logic [STEPS-1:0]        new_bits;
    logic [13:0]             result  [STEPS];

    if (stage == 1) begin : first
      assign previous_divisor = start_divisor;
      assign previous_zeros = start_zeros;
      assign previous_remainder = start_remainder;
    end else begin : later
      assign previous_divisor = step[stage-1].divisor;
      assign previous_zeros = step[stage-1].zeros;
      assign previous_remainder = step[stage-1].divide.remainder;
    end

    always_comb begin
      partial[0] = previous_remainder;
      for (int index = 0; index < STEPS; index++) begin
        result[index] = divide_step(partial[index], previous_divisor);
        new_bits[STEPS-1-index] = result[index][13];
        partial[index+1] = result[index][12:0];
      end
    end

    always_ff @(posedge gated_clk) begin
      divisor <= previous_divisor;
      zeros <= previous_zeros;
    end

    // The last remainder is not needed
    if (stage < STAGES) begin : divide
      logic [12:0] remainder;

      always_ff @(posedge gated_clk) begin
        remainder <= partial[STEPS];
      end
    end

    if (stage == 1) begin : top_bits
      always_ff @(posedge gated_clk) begin
        quotient <= new_bits;
      end
    end else begin : lower_bits
      always_ff @(posedge gated_clk) begin
        quotient <= {step[stage-1].quotient, new_bits};
      end
    end
  end

  // Results. The remainder is nonzero unless F = 4096, so every other
  // quotient is rounded up by one.
  logic [12:0] final_divisor;
  logic [3:0]  final_zeros;
  logic        zero;
  logic        power_of_two;

  assign final_divisor = step[STAGES].divisor;
  assign final_zeros = step[STAGES].zeros;
  assign zero = !final_divisor[12];
  assign power_of_two = final_divisor[11:0] == '0;

  assign out_frequency = final_divisor >> final_zeros;

  always_comb begin
    if (zero) begin
      out_reciprocal = '0;
      out_shift = '0;
    end else if (power_of_two) begin
      out_reciprocal = '0;
      out_shift = 4'd12 - final_zeros;
    end else begin
      out_reciprocal = step[STAGES].quotient + 32'd1;
      out_shift = 4'd13 - final_zeros;
    end
  end

endmodule
