// Row normalization divider. Each entry gets floor((4096 n + floor(T/2)) / T),
// which equals round half up of 4096 n / T, raised to 1 for n > 0 and forced
// to 0 for n = 0. A restoring divider forms the 13 quotient bits, STEPS a
// stage, and accepts one entry a cycle. The high part of the dividend is below T, and
// its low bits are those of T itself, so only n and T travel down the pipeline.
module frequency_divider #(
  parameter int STEPS = 1,
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 enable,
  input  logic                 in_valid,
  input  logic [16:0]          in_count,
  input  logic [16:0]          in_total,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [16:0]          out_count,
  output logic [12:0]          out_frequency,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int QUOTIENT_BITS = 13;
  localparam int STAGES = (QUOTIENT_BITS + STEPS - 1) / STEPS;

  // One restoring step: returns the quotient bit and the new remainder
  function automatic logic [16:0] divide_step(
    input logic [15:0] remainder,
    input logic        next_bit,
    input logic [16:0] total
  );
    logic [16:0] partial;
    logic [17:0] difference;
    partial = {remainder, next_bit};
    difference = {1'b0, partial} - {1'b0, total};
    if (difference[17]) begin
      divide_step = {1'b0, partial[15:0]};
    end else begin
      divide_step = {1'b1, difference[15:0]};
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

  // Input stage: high part of the dividend
  logic [16:0]          dividend_high;
  logic                 entry_valid;
  logic [16:0]          entry_count;
  logic [16:0]          entry_total;
  logic [15:0]          entry_remainder;
  logic                 entry_bit;
  logic [TAG_WIDTH-1:0] entry_tag;

  assign dividend_high = in_count + {13'd0, in_total[16:13]};

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= in_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    entry_count <= in_count;
    entry_total <= in_total;
    entry_remainder <= dividend_high[16:1];
    entry_bit <= dividend_high[0];
    entry_tag <= in_tag;
  end

  // STEPS quotient bits a stage, from bit 12 down
  for (genvar stage = 1; stage <= STAGES; stage++) begin : step
    localparam int HIGH = QUOTIENT_BITS - 1 - (stage - 1) * STEPS;
    localparam int COUNT = (HIGH + 1 < STEPS) ? HIGH + 1 : STEPS;
    localparam int KNOWN = QUOTIENT_BITS - HIGH - 1 + COUNT;

    logic                 valid;
    logic [16:0]          count;
    logic [KNOWN-1:0]     quotient;
    logic [TAG_WIDTH-1:0] tag;

    logic                 previous_valid;
    logic [16:0]          previous_count;
    logic [16:0]          previous_total;
    logic [15:0]          previous_remainder;
    logic                 top_bit;
    logic [TAG_WIDTH-1:0] previous_tag;
    logic [15:0]          partial [COUNT+1];
    logic [COUNT-1:0]     new_bits;
    logic [16:0]          result  [COUNT];

    if (stage == 1) begin : first
      assign previous_valid = entry_valid;
      assign previous_count = entry_count;
      assign previous_total = entry_total;
      assign previous_remainder = entry_remainder;
      assign top_bit = entry_bit;
      assign previous_tag = entry_tag;
    end else begin : later
      assign previous_valid = step[stage-1].valid;
      assign previous_count = step[stage-1].count;
      assign previous_total = step[stage-1].divide.total;
      assign previous_remainder = step[stage-1].divide.remainder;
      assign top_bit = 1'b0;
      assign previous_tag = step[stage-1].tag;
    end

    // Dividend bit 12 comes from the input stage, the lower ones from T
    always_comb begin
      partial[0] = previous_remainder;
      for (int index = 0; index < COUNT; index++) begin
        if (HIGH - index == QUOTIENT_BITS - 1) begin
          result[index] = divide_step(partial[index], top_bit, previous_total);
        end else begin
          result[index] = divide_step(partial[index], previous_total[HIGH-index+1], previous_total);
        end
        new_bits[COUNT-1-index] = result[index][16];
        partial[index+1] = result[index][15:0];
      end
    end

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        valid <= 1'b0;
      end else begin
        valid <= previous_valid;
      end
    end

    always_ff @(posedge gated_clk) begin
      count <= previous_count;
      tag <= previous_tag;
    end

    // The last stage keeps only the quotient
    if (stage < STAGES) begin : divide
      logic [16:0] total;
      logic [15:0] remainder;

      always_ff @(posedge gated_clk) begin
        total <= previous_total;
        remainder <= partial[COUNT];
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

  // Frequency: 0 for an absent symbol, at least 1 otherwise
  logic [12:0] quotient;

  assign quotient = step[STAGES].quotient;

  always_comb begin
    if (out_count == '0) begin
      out_frequency = '0;
    end else if (quotient == '0) begin
      out_frequency = 13'd1;
    end else begin
      out_frequency = quotient;
    end
  end

  assign out_valid = step[STAGES].valid;
  assign out_count = step[STAGES].count;
  assign out_tag = step[STAGES].tag;

endmodule
