// Encode lane: codes the steps of its 32/LANES interleaved rANS states. The
// states circulate in a ring of 32/LANES pipeline stages that moves only on
// advance, so each state meets its next step when it comes back to stage 0.
// Stage 0 renormalizes and emits words, the next five stages form the quotient
// with the reciprocal and the new state, and the rest of the ring only delays.
module encode_lane
  import hornero_rans_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             advance,
  input  lane_step_t       step,
  input  logic             step_drain,
  output logic [1:0]       word_valid,
  output logic [1:0][15:0] word,
  output logic             final_valid,
  output logic [31:0]      final_state
);

  localparam int STAGES = STATES / LANES;
  localparam logic [31:0] INITIAL_STATE = 32'h0001_0000;

  // x * (2^32 + reciprocal): 33 rows, reduced to 4 in stage 1
  localparam int PRODUCT_WIDTH = 65;
  localparam int PRODUCT_ROWS = 33;
  localparam int PRODUCT_LEVELS = 6;

  // q * (4096 - f) + x + c: 14 rows, reduced to 4 in stage 4
  localparam int UPDATE_ROWS = SCALE_BITS + 2;
  localparam int UPDATE_LEVELS = 4;

  // Stages from here on hold finished states
  localparam int FIRST_DELAY = 5;

  function automatic int rows_after(int rows, int levels);
    int remaining;

    remaining = rows;
    for (int level = 0; level < levels; level++) begin
      remaining = remaining - remaining / 3;
    end
    return remaining;
  endfunction

  logic ring_clk;

  clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (advance),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  // Ring registers
  logic [STAGES-1:0] fresh;

  logic [31:0]                renorm_state;
  logic [31:0]                renorm_reciprocal;
  logic [3:0]                 renorm_shift;
  logic [SCALE_BITS-1:0]      renorm_complement;
  logic [SCALE_BITS-1:0]      renorm_cumulative;

  logic [3:0][PRODUCT_WIDTH-1:0] product_rows;
  logic [31:0]                   product_state;
  logic [3:0]                    product_shift;
  logic [SCALE_BITS-1:0]         product_complement;
  logic [SCALE_BITS-1:0]         product_cumulative;

  logic [32:0]                high_sum;
  logic [32:0]                high_carry;
  logic                       low_carry;
  logic [31:0]                quotient_state;
  logic [3:0]                 quotient_shift;
  logic [SCALE_BITS-1:0]      quotient_complement;
  logic [SCALE_BITS-1:0]      quotient_cumulative;

  logic [32:0]                quotient_sum;
  logic [31:0]                update_state;
  logic [3:0]                 update_shift;
  logic [SCALE_BITS-1:0]      update_complement;
  logic [SCALE_BITS-1:0]      update_cumulative;

  logic [3:0][31:0]           update_rows;

  logic [STAGES-1:FIRST_DELAY][31:0] loop_state;

  // Stage 0: renormalization
  logic             coding;
  logic [31:0]      state_in;
  logic             raw_emit;
  logic [31:0]      raw_shifted;
  logic [31:0]      symbol_in;
  logic             symbol_emit;
  logic [31:0]      symbol_shifted;
  logic [31:0]      state_out;

  always_comb begin
    coding = step.valid & ~step_drain;
    state_in = fresh[STAGES-1] ? INITIAL_STATE : loop_state[STAGES-1];

    // Escape: raw byte with frequency 16 and cumulative 16 * byte
    raw_emit = coding & step.escape & (state_in[31:24] != '0);
    raw_shifted = raw_emit ? {16'h0000, state_in[31:16]} : state_in;
    symbol_in = step.escape ? {raw_shifted[23:4], step.raw_byte, raw_shifted[3:0]} : state_in;

    // x >= f * 2^20, with f = 4096 giving 2^32
    symbol_emit = coding & ({1'b0, symbol_in[31:20]} >= step.entry.frequency);
    symbol_shifted = symbol_emit ? {16'h0000, symbol_in[31:16]} : symbol_in;

    if (step_drain) begin
      state_out = INITIAL_STATE;
    end else if (coding) begin
      state_out = symbol_shifted;
    end else begin
      state_out = state_in;
    end
  end

  // An idle step runs with a zero reciprocal and complement, so x' = x
  always_ff @(posedge ring_clk) begin
    renorm_state <= state_out;
    renorm_reciprocal <= coding ? step.entry.reciprocal : '0;
    renorm_shift <= coding ? step.entry.shift : '0;
    renorm_complement <= coding ? SCALE_BITS'(-step.entry.frequency) : '0;
    renorm_cumulative <= coding ? step.entry.cumulative : '0;
  end

  // Stage 1: partial products of the quotient, in carry-save form
  logic [PRODUCT_WIDTH-1:0] product_tree [PRODUCT_LEVELS + 1][PRODUCT_ROWS];

  always_comb begin
    for (int level = 0; level <= PRODUCT_LEVELS; level++) begin
      for (int row = 0; row < PRODUCT_ROWS; row++) begin
        product_tree[level][row] = '0;
      end
    end
    product_tree[0][0] = PRODUCT_WIDTH'(renorm_state) << 32;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (renorm_reciprocal[bit_index]) begin
        product_tree[0][bit_index + 1] = PRODUCT_WIDTH'(renorm_state) << bit_index;
      end
    end

    for (int level = 0; level < PRODUCT_LEVELS; level++) begin
      for (int group = 0; group < rows_after(PRODUCT_ROWS, level) / 3; group++) begin
        product_tree[level + 1][2 * group] = product_tree[level][3 * group]
                                           ^ product_tree[level][3 * group + 1]
                                           ^ product_tree[level][3 * group + 2];
        product_tree[level + 1][2 * group + 1] = ((product_tree[level][3 * group] & product_tree[level][3 * group + 1])
                                               | (product_tree[level][3 * group] & product_tree[level][3 * group + 2])
                                               | (product_tree[level][3 * group + 1] & product_tree[level][3 * group + 2])) << 1;
      end
      for (int rest = 0; rest < rows_after(PRODUCT_ROWS, level) % 3; rest++) begin
        product_tree[level + 1][2 * (rows_after(PRODUCT_ROWS, level) / 3) + rest] = product_tree[level][3 * (rows_after(PRODUCT_ROWS, level) / 3) + rest];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    for (int row = 0; row < 4; row++) begin
      product_rows[row] <= product_tree[PRODUCT_LEVELS][row];
    end
    product_state <= renorm_state;
    product_shift <= renorm_shift;
    product_complement <= renorm_complement;
    product_cumulative <= renorm_cumulative;
  end

  // Stage 2: last carry-save levels, and the carry out of the low 32 bits
  logic [PRODUCT_WIDTH-1:0] partial_sum;
  logic [PRODUCT_WIDTH-1:0] partial_carry;
  logic [PRODUCT_WIDTH-1:0] product_sum;
  logic [PRODUCT_WIDTH-1:0] product_carry;
  logic [32:0]              low_total;

  always_comb begin
    partial_sum = product_rows[0] ^ product_rows[1] ^ product_rows[2];
    partial_carry = ((product_rows[0] & product_rows[1])
                   | (product_rows[0] & product_rows[2])
                   | (product_rows[1] & product_rows[2])) << 1;
    product_sum = partial_sum ^ partial_carry ^ product_rows[3];
    product_carry = ((partial_sum & partial_carry)
                   | (partial_sum & product_rows[3])
                   | (partial_carry & product_rows[3])) << 1;
    low_total = 33'(product_sum[31:0]) + 33'(product_carry[31:0]);
  end

  always_ff @(posedge ring_clk) begin
    high_sum <= product_sum[PRODUCT_WIDTH-1:32];
    high_carry <= product_carry[PRODUCT_WIDTH-1:32];
    low_carry <= low_total[32];
    quotient_state <= product_state;
    quotient_shift <= product_shift;
    quotient_complement <= product_complement;
    quotient_cumulative <= product_cumulative;
  end

  // Stage 3: mulhi(x, rcp) + x, in 33 bits
  always_ff @(posedge ring_clk) begin
    quotient_sum <= high_sum + high_carry + 33'(low_carry);
    update_state <= quotient_state;
    update_shift <= quotient_shift;
    update_complement <= quotient_complement;
    update_cumulative <= quotient_cumulative;
  end

  // Stage 4: q = sum >> shift, below 2^20 after renormalization, then
  // q * (4096 - f) + x + c in carry-save form
  logic [19:0] quotient;
  logic [31:0] update_tree [UPDATE_LEVELS + 1][UPDATE_ROWS];

  always_comb begin
    quotient = 20'(quotient_sum >> update_shift);

    for (int level = 0; level <= UPDATE_LEVELS; level++) begin
      for (int row = 0; row < UPDATE_ROWS; row++) begin
        update_tree[level][row] = '0;
      end
    end
    for (int bit_index = 0; bit_index < SCALE_BITS; bit_index++) begin
      if (update_complement[bit_index]) begin
        update_tree[0][bit_index] = 32'(quotient) << bit_index;
      end
    end
    update_tree[0][SCALE_BITS] = update_state;
    update_tree[0][SCALE_BITS + 1] = 32'(update_cumulative);

    for (int level = 0; level < UPDATE_LEVELS; level++) begin
      for (int group = 0; group < rows_after(UPDATE_ROWS, level) / 3; group++) begin
        update_tree[level + 1][2 * group] = update_tree[level][3 * group]
                                          ^ update_tree[level][3 * group + 1]
                                          ^ update_tree[level][3 * group + 2];
        update_tree[level + 1][2 * group + 1] = ((update_tree[level][3 * group] & update_tree[level][3 * group + 1])
                                              | (update_tree[level][3 * group] & update_tree[level][3 * group + 2])
                                              | (update_tree[level][3 * group + 1] & update_tree[level][3 * group + 2])) << 1;
      end
      for (int rest = 0; rest < rows_after(UPDATE_ROWS, level) % 3; rest++) begin
        update_tree[level + 1][2 * (rows_after(UPDATE_ROWS, level) / 3) + rest] = update_tree[level][3 * (rows_after(UPDATE_ROWS, level) / 3) + rest];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    for (int row = 0; row < 4; row++) begin
      update_rows[row] <= update_tree[UPDATE_LEVELS][row];
    end
  end

  // Stage 5: new state
  logic [31:0] update_sum;
  logic [31:0] update_carry;
  logic [31:0] next_sum;
  logic [31:0] next_carry;

  always_comb begin
    update_sum = update_rows[0] ^ update_rows[1] ^ update_rows[2];
    update_carry = ((update_rows[0] & update_rows[1])
                  | (update_rows[0] & update_rows[2])
                  | (update_rows[1] & update_rows[2])) << 1;
    next_sum = update_sum ^ update_carry ^ update_rows[3];
    next_carry = ((update_sum & update_carry)
                | (update_sum & update_rows[3])
                | (update_carry & update_rows[3])) << 1;
  end

  // Later stages only delay, so that each state's loop closes in exactly
  // STAGES advances
  always_ff @(posedge ring_clk) begin
    loop_state[FIRST_DELAY] <= next_sum + next_carry;
    for (int stage = FIRST_DELAY + 1; stage < STAGES; stage++) begin
      loop_state[stage] <= loop_state[stage - 1];
    end
  end

  // States that have not been round the ring since reset start at 2^16
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      fresh <= '1;
    end else begin
      fresh <= {fresh[STAGES-2:0], 1'b0};
    end
  end

  // Outputs of the step taken in this cycle
  always_ff @(posedge ring_clk) begin
    word[0] <= state_in[15:0];
    word[1] <= symbol_in[15:0];
  end

  logic final_clk;

  clock_gate u_final_gate (
    .clk         (clk),
    .enable      (advance & step_drain),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk) begin
    final_state <= state_in;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= '0;
      final_valid <= 1'b0;
    end else begin
      word_valid <= {advance & symbol_emit, advance & raw_emit};
      final_valid <= advance & step_drain;
    end
  end

endmodule
