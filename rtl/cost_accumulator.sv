// Coded size estimate of a table, in sixteenths of a bit. Each entry adds
// n * (192 - 16e - L[m]) for its final frequency. The accumulator starts with
// the order-1 table overhead, and the first entry of the order-0 row saves the
// order-1 total and restarts it with the order-0 overhead.
module cost_accumulator
  import hornero_rans_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        start,
  input  logic        in_valid,
  input  logic        in_restart,
  input  logic [12:0] in_frequency,
  input  logic [16:0] in_count,
  output logic [23:0] cost_order1,
  output logic [23:0] cost_order0
);

  // Frequency sections in sixteenths of a bit: 256 and 8 beats of 64 bits
  localparam logic [23:0] ORDER1_OVERHEAD = 24'd262144;
  localparam logic [23:0] ORDER0_OVERHEAD = 24'd8192;

  // round(16 log2(1 + m/16))
  function automatic logic [3:0] log_fraction(input logic [3:0] mantissa);
    case (mantissa)
      4'd0:    log_fraction = 4'd0;
      4'd1:    log_fraction = 4'd1;
      4'd2:    log_fraction = 4'd3;
      4'd15:   log_fraction = 4'd15;
      default: log_fraction = mantissa + 4'd1;
    endcase
  endfunction

  // Three terms to two, bit by bit
  function automatic logic [47:0] compress(
    input logic [23:0] first,
    input logic [23:0] second,
    input logic [23:0] third
  );
    logic [23:0] sum;
    logic [23:0] carry;
    sum = first ^ second ^ third;
    carry = {(first[22:0] & second[22:0]) | (first[22:0] & third[22:0]) | (second[22:0] & third[22:0]), 1'b0};
    compress = {sum, carry};
  endfunction

  logic pipeline_clk;

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (enable),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // Bit cost of the frequency: 16 (12 - e) - L[m]
  logic [16:0] normalized;
  logic [3:0]  fraction;
  logic [7:0]  entry_bits;

  assign normalized = frequency_normalize(in_frequency);
  assign fraction = log_fraction(normalized[11:8]);
  assign entry_bits = {normalized[16:13], 4'd0} - {4'd0, fraction};

  logic        bits_valid;
  logic        bits_restart;
  logic [7:0]  bits_value;
  logic [16:0] bits_count;

  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      bits_valid <= 1'b0;
    end else begin
      bits_valid <= in_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    bits_restart <= in_restart;
    bits_value <= entry_bits;
    bits_count <= in_count;
  end

  // Product n * bits in carry-save form: eight partial products, four levels
  // of 3:2 compression
  logic [7:0][23:0] partial;
  logic [23:0]      level_sum   [4];
  logic [23:0]      level_carry [4];

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      partial[position] = bits_value[position] ? ({7'd0, bits_count} << position) : 24'd0;
    end
    {level_sum[0], level_carry[0]} = compress(partial[0], partial[1], partial[2]);
    {level_sum[1], level_carry[1]} = compress(partial[3], partial[4], partial[5]);
    {level_sum[2], level_carry[2]} = compress(level_sum[0], level_carry[0], level_sum[1]);
    {level_sum[3], level_carry[3]} = compress(level_carry[1], partial[6], partial[7]);
  end

  logic        product_valid;
  logic        product_restart;
  logic [23:0] product_sum;
  logic [23:0] product_carry;
  logic [23:0] merge_sum;
  logic [23:0] merge_carry;

  always_comb begin
    {merge_sum, merge_carry} = compress(level_sum[2], level_carry[2], level_sum[3]);
  end

  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= bits_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    product_restart <= bits_restart;
    {product_sum, product_carry} <= compress(merge_sum, merge_carry, level_carry[3]);
  end

  // Accumulator
  logic        accumulate_clk;
  logic [23:0] accumulator;
  logic [23:0] base;
  logic [23:0] total_sum;
  logic [23:0] total_carry;

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (start | product_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  assign base = product_restart ? ORDER0_OVERHEAD : accumulator;

  always_comb begin
    {total_sum, total_carry} = compress(base, product_sum, product_carry);
  end

  always_ff @(posedge accumulate_clk) begin
    if (start) begin
      accumulator <= ORDER1_OVERHEAD;
    end else begin
      accumulator <= total_sum + total_carry;
    end
    if (product_valid & product_restart) begin
      cost_order1 <= accumulator;
    end
  end

  assign cost_order0 = accumulator;

endmodule
