// Table builder. After a block is counted we read the histogram one row per
// slot of 33 cycles, normalize each row to 4,096 one entry a cycle, and write
// frequency, cumulative, reciprocal and shift into the table banks, with the
// reading, normalizing and writing of successive rows overlapped. The largest
// entry takes the row's residual, so it goes through again in the 33rd cycle
// of the slot with its final frequency, for its cost and its table write. The
// column sums follow as a 33rd row, the order-0 row, written only if order 0
// is chosen, and the fixed schedule makes the build time depend on the order alone.
module table_builder
  import hornero_rans_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic          hist_block_done,
  input  block_config_t hist_block_config,
  output logic          hist_block_taken,
  input  logic          hist_idle,
  output logic          readout_valid,
  output logic [4:0]    readout_context,
  output logic [2:0]    readout_word,
  input  logic          readout_data_valid,
  input  logic [63:0]   readout_data,

  output logic          build_active,
  output logic          table_write_valid,
  output logic [3:0]    table_write_banks,
  output logic [7:0]    table_write_address,
  output table_entry_t  table_write_entry,
  output logic          table_ready,
  output block_config_t table_config,
  output logic          table_order,
  input  logic          encode_intake_done,
  input  logic          header_done
);

  // Schedule
  localparam int SLOT_CYCLES = 33;
  localparam int CONTEXT_ROWS = 32;
  localparam logic [5:0] ORDER0_ROW = 6'd32;
  localparam logic [5:0] DIVIDER_LAST_SLOT = 6'd33;
  localparam logic [5:0] COST_CYCLE = 6'd32;

  // Restoring steps per divider stage, 1 or 2. One step a stage takes more
  // flops but also closes timing with RVT cells only. Either way the delay
  // line makes the reciprocal path one slot long.
  localparam int DIVIDE_STEPS = 2;
  localparam int DIVIDER_STAGES = 1 + (13 + DIVIDE_STEPS - 1) / DIVIDE_STEPS;
  localparam int RECIPROCAL_STAGES = 1 + 32 / DIVIDE_STEPS;
  localparam int RECIPROCAL_PATH = SLOT_CYCLES;
  localparam int DELAY_STAGES = RECIPROCAL_PATH - RECIPROCAL_STAGES;
  localparam int COST_STAGES = 4;

  // Times in build cycles, at the end of which a step is loaded. Row r is read
  // in slot r, enters the divider in slot r + 1 and reaches the reciprocal
  // output one slot and a few cycles later. The order-0 row's output waits
  // until the order is decided, after its own cost cycle.
  localparam int TAKEN_TIME = (CONTEXT_ROWS - 1) * SLOT_CYCLES + 30;
  localparam int OUTPUT_START_TIME = SLOT_CYCLES + DIVIDER_STAGES + RECIPROCAL_PATH;
  localparam int DECISION_TIME = (CONTEXT_ROWS + 2) * SLOT_CYCLES - 1 + DIVIDER_STAGES + COST_STAGES;
  localparam int STALL_TIME = OUTPUT_START_TIME + 1 + CONTEXT_ROWS * SLOT_CYCLES;
  localparam int STALL_CYCLES = DECISION_TIME + 1 - STALL_TIME;

  localparam logic [5:0] TAKEN_SLOT = 6'(TAKEN_TIME / SLOT_CYCLES);
  localparam logic [5:0] TAKEN_CYCLE = 6'(TAKEN_TIME % SLOT_CYCLES);
  localparam logic [5:0] OUTPUT_START_SLOT = 6'(OUTPUT_START_TIME / SLOT_CYCLES);
  localparam logic [5:0] OUTPUT_START_CYCLE = 6'(OUTPUT_START_TIME % SLOT_CYCLES);
  localparam logic [5:0] DECISION_SLOT = 6'(DECISION_TIME / SLOT_CYCLES);
  localparam logic [5:0] DECISION_CYCLE = 6'(DECISION_TIME % SLOT_CYCLES);
  localparam logic [5:0] STALL_SLOT = 6'(STALL_TIME / SLOT_CYCLES);
  localparam logic [5:0] STALL_CYCLE = 6'(STALL_TIME % SLOT_CYCLES);

  // Build control
  logic       start;
  logic       running;
  logic       running_next;
  logic       finish;
  logic       banks_free;
  logic [5:0] slot;
  logic [5:0] cycle;
  logic [5:0] slot_next;
  logic [5:0] cycle_next;

  assign start = hist_block_done & hist_idle & banks_free & ~running & ~build_active;
  assign running_next = start | (running & ~finish);

  always_comb begin
    if (start) begin
      slot_next = '0;
      cycle_next = '0;
    end else if (cycle == COST_CYCLE) begin
      slot_next = slot + 6'd1;
      cycle_next = '0;
    end else begin
      slot_next = slot;
      cycle_next = cycle + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      slot <= '0;
      cycle <= '0;
    end else if (start | running) begin
      running <= running_next;
      slot <= slot_next;
      cycle <= cycle_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      banks_free <= 1'b1;
    end else if (start) begin
      banks_free <= 1'b0;
    end else if (header_done) begin
      banks_free <= 1'b1;
    end
  end

  // Configuration
  logic config_clk;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (start),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    table_config <= hist_block_config;
  end

  // Histogram readout, one word every fourth cycle
  logic read_next;

  assign read_next = running_next & (slot_next < 6'(CONTEXT_ROWS)) & ~cycle_next[5] & (cycle_next[1:0] == 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      readout_valid <= 1'b0;
      hist_block_taken <= 1'b0;
    end else begin
      readout_valid <= read_next;
      hist_block_taken <= running & (slot == TAKEN_SLOT) & (cycle == TAKEN_CYCLE);
    end
  end

  always_ff @(posedge clk) begin
    readout_context <= slot_next[4:0];
    readout_word <= cycle_next[4:2];
  end

  // Word arrivals: a histogram word, or a column sum word for the order-0 row
  logic word_arrival;
  logic word_accumulate;
  logic row_complete;
  logic first_row;
  logic column_replay;
  logic replay_load;

  // The row buffer keeps shifting through the order-0 row's divider slot
  assign word_arrival = running & (slot <= DIVIDER_LAST_SLOT) & ~cycle[5] & (cycle[1:0] == 2'd3);
  assign word_accumulate = running & (slot <= DIVIDER_LAST_SLOT) & (cycle[4:2] != 3'd0 || cycle[5]) & (cycle[1:0] == 2'd0);
  assign row_complete = running & (slot <= DIVIDER_LAST_SLOT) & (cycle == COST_CYCLE);
  assign first_row = slot == '0;
  assign column_replay = slot == ORDER0_ROW;
  assign replay_load = running & column_replay & ~cycle[5] & (cycle[1:0] == 2'd2);

  logic             incoming_clk;
  logic [3:0][16:0] incoming;
  logic [3:0][16:0] row_counts [8];
  logic [3:0][16:0] column_sum [8];

  clock_gate u_incoming_gate (
    .clk         (clk),
    .enable      (readout_data_valid | replay_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (incoming_clk)
  );

  // Histogram data is registered as it arrives, and the column sums take its
  // place for the order-0 row
  always_ff @(posedge incoming_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (readout_data_valid) begin
        incoming[lane] <= {1'b0, readout_data[16*lane +: 16]};
      end else begin
        incoming[lane] <= column_sum[0][lane];
      end
    end
  end

  // Row buffer, column sums and pair statistics
  logic             buffer_clk;
  logic [1:0][16:0] pair_total;
  logic [1:0][16:0] pair_largest;
  logic [1:0]       pair_lane;
  logic [2:0]       word_index;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (word_arrival),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int word = 0; word < 7; word++) begin
      row_counts[word] <= row_counts[word+1];
      column_sum[word] <= column_sum[word+1];
    end
    row_counts[7] <= incoming;
    for (int lane = 0; lane < 4; lane++) begin
      if (first_row) begin
        column_sum[7][lane] <= incoming[lane];
      end else begin
        column_sum[7][lane] <= column_sum[0][lane] + incoming[lane];
      end
    end

    // Lower symbol on a tie
    for (int pair = 0; pair < 2; pair++) begin
      pair_total[pair] <= incoming[2*pair] + incoming[2*pair+1];
      if (incoming[2*pair+1] > incoming[2*pair]) begin
        pair_largest[pair] <= incoming[2*pair+1];
        pair_lane[pair] <= 1'b1;
      end else begin
        pair_largest[pair] <= incoming[2*pair];
        pair_lane[pair] <= 1'b0;
      end
    end
    word_index <= cycle[4:2];
  end

  // Row total and largest entry. The earlier word keeps the largest on a tie,
  // and within the word the lower pair does.
  logic        row_clk;
  logic        first_word;
  logic [16:0] row_total;
  logic [16:0] row_largest;
  logic [4:0]  row_largest_index;
  logic [16:0] total_base;
  logic [16:0] total_sum;
  logic [16:0] total_carry;
  logic [16:0] row_total_next;
  logic        low_pair_wins;
  logic        take_low_pair;
  logic        take_high_pair;
  logic [4:0]  row_largest_index_next;

  assign first_word = word_index == 3'd0;
  assign total_base = first_word ? 17'd0 : row_total;
  assign total_sum = total_base ^ pair_total[0] ^ pair_total[1];
  assign total_carry = {(total_base[15:0] & pair_total[0][15:0]) | (total_base[15:0] & pair_total[1][15:0]) | (pair_total[0][15:0] & pair_total[1][15:0]), 1'b0};
  assign row_total_next = total_sum + total_carry;

  assign low_pair_wins = pair_largest[0] >= pair_largest[1];
  assign take_low_pair = low_pair_wins & (first_word | (pair_largest[0] > row_largest));
  assign take_high_pair = ~low_pair_wins & (first_word | (pair_largest[1] > row_largest));

  always_comb begin
    if (take_low_pair) begin
      row_largest_index_next = {word_index, 1'b0, pair_lane[0]};
    end else if (take_high_pair) begin
      row_largest_index_next = {word_index, 1'b1, pair_lane[1]};
    end else begin
      row_largest_index_next = row_largest_index;
    end
  end

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (word_accumulate),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_total <= row_total_next;
    row_largest_index <= row_largest_index_next;
    if (take_low_pair) begin
      row_largest <= pair_largest[0];
    end else if (take_high_pair) begin
      row_largest <= pair_largest[1];
    end
  end

  // Row being normalized, and the one before it
  logic        normalize_clk;
  logic [16:0] normalize_total;
  logic [4:0]  normalize_largest_index;
  logic [4:0]  pending_largest_index;

  clock_gate u_normalize_gate (
    .clk         (clk),
    .enable      (row_complete),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (normalize_clk)
  );

  always_ff @(posedge normalize_clk) begin
    normalize_total <= row_total_next;
    normalize_largest_index <= row_largest_index_next;
    pending_largest_index <= normalize_largest_index;
  end

  // Divider input: one entry a cycle, then the cost cycle
  typedef struct packed {
    logic cost_cycle;
    logic first;
    logic largest;
    logic order0;
  } entry_tag_t;

  logic        divider_in_valid;
  entry_tag_t  divider_in_tag;
  logic        divider_out_valid;
  logic [16:0] divider_out_count;
  logic [12:0] divider_out_frequency;
  entry_tag_t  divider_out_tag;

  assign divider_in_valid = running & (slot != '0) & (slot <= DIVIDER_LAST_SLOT);
  assign divider_in_tag = '{
    cost_cycle: cycle == COST_CYCLE,
    first:      cycle == '0,
    largest:    cycle == {1'b0, normalize_largest_index},
    order0:     slot == DIVIDER_LAST_SLOT
  };

  frequency_divider #(
    .STEPS     (DIVIDE_STEPS),
    .TAG_WIDTH (4)
  ) u_divider (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .enable        (running),
    .in_valid      (divider_in_valid),
    .in_count      (row_counts[0][cycle[1:0]]),
    .in_total      (normalize_total),
    .in_tag        (divider_in_tag),
    .out_valid     (divider_out_valid),
    .out_count     (divider_out_count),
    .out_frequency (divider_out_frequency),
    .out_tag       (divider_out_tag)
  );

  // Row sum and the largest entry
  logic        entry_out;
  logic        cost_out;
  logic        result_clk;
  logic [12:0] row_sum;
  logic [12:0] largest_frequency;
  logic [16:0] largest_count;
  logic [12:0] largest_final;

  assign entry_out = divider_out_valid & ~divider_out_tag.cost_cycle;
  assign cost_out = divider_out_valid & divider_out_tag.cost_cycle;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (entry_out),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (divider_out_tag.first) begin
      row_sum <= divider_out_frequency;
    end else begin
      row_sum <= row_sum + divider_out_frequency;
    end

    if (divider_out_tag.largest) begin
      largest_frequency <= divider_out_frequency;
      largest_count <= divider_out_count;
    end
  end

  // The residual goes to the largest entry. Sums are kept modulo 8192, since a
  // row's residual lies between -32 and 16, and an empty row stays empty.
  always_comb begin
    if (row_sum == '0) begin
      largest_final = '0;
    end else begin
      largest_final = largest_frequency + 13'd4096 - row_sum;
    end
  end

  // Entries for the cost and the reciprocal. In the cost cycle the largest
  // entry comes again with its final frequency, and its count is left out of
  // the cost until then.
  logic        pipeline_clk;
  logic        cost_valid;
  logic        cost_restart;
  logic [16:0] cost_count;
  logic [12:0] entry_frequency;

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (running),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= divider_out_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    cost_restart <= entry_out & divider_out_tag.first & divider_out_tag.order0;
    if (cost_out) begin
      entry_frequency <= largest_final;
      cost_count <= largest_count;
    end else if (divider_out_tag.largest) begin
      entry_frequency <= divider_out_frequency;
      cost_count <= '0;
    end else begin
      entry_frequency <= divider_out_frequency;
      cost_count <= divider_out_count;
    end
  end

  // Final frequency and index of the largest entry, kept while the row is written
  logic        largest_clk;
  logic [12:0] write_largest_frequency;
  logic [4:0]  write_largest_index;

  clock_gate u_largest_gate (
    .clk         (clk),
    .enable      (cost_out),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (largest_clk)
  );

  always_ff @(posedge largest_clk) begin
    write_largest_frequency <= largest_final;
    write_largest_index <= pending_largest_index;
  end

  // Cost and order
  logic [23:0] cost_order1;
  logic [23:0] cost_order0;
  logic        decide;
  logic        decided;

  cost_accumulator u_cost (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .enable       (running),
    .start        (start),
    .in_valid     (cost_valid),
    .in_restart   (cost_restart),
    .in_frequency (entry_frequency),
    .in_count     (cost_count),
    .cost_order1  (cost_order1),
    .cost_order0  (cost_order0)
  );

  assign decide = running & (slot == DECISION_SLOT) & (cycle == DECISION_CYCLE);

  always_ff @(posedge clk) begin
    if (reset) begin
      table_order <= 1'b0;
      decided <= 1'b0;
    end else if (start) begin
      decided <= 1'b0;
    end else if (decide) begin
      decided <= 1'b1;
      case (table_config.order_mode)
        ORDER_FORCE_0: table_order <= 1'b0;
        ORDER_FORCE_1: table_order <= 1'b1;
        default:       table_order <= cost_order1 < cost_order0;
      endcase
    end
  end

  // Reciprocals. An entry must not reach the output before its row's cost
  // cycle, when the largest entry's final frequency is known for the
  // cumulative sums, so a delay line makes up the path to a full slot. The
  // order-0 row waits at the output until the order is known, so the delay
  // line and the pipeline hold for a few cycles before its first entry.
  logic        stall;
  logic        reciprocal_clk;
  logic [12:0] reciprocal_input;
  logic [12:0] output_frequency;
  logic [31:0] output_reciprocal;
  logic [3:0]  output_shift;

  assign stall = running & (slot == STALL_SLOT) & (cycle >= STALL_CYCLE) & (cycle < STALL_CYCLE + 6'(STALL_CYCLES));

  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (running & ~stall),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (reciprocal_clk)
  );

  if (DELAY_STAGES > 0) begin : delay
    logic [12:0] line [DELAY_STAGES];

    always_ff @(posedge reciprocal_clk) begin
      line[0] <= entry_frequency;
      for (int stage = 1; stage < DELAY_STAGES; stage++) begin
        line[stage] <= line[stage-1];
      end
    end

    assign reciprocal_input = line[DELAY_STAGES-1];
  end else begin : direct
    assign reciprocal_input = entry_frequency;
  end

  reciprocal_divider #(
    .STEPS (DIVIDE_STEPS)
  ) u_reciprocal (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .enable         (running & ~stall),
    .in_frequency   (reciprocal_input),
    .out_frequency  (output_frequency),
    .out_reciprocal (output_reciprocal),
    .out_shift      (output_shift)
  );

  // Table writes: each row's entries in order, except the largest, which is
  // written in the cost cycle once its final reciprocal is out
  logic       output_active;
  logic [5:0] output_row;
  logic [5:0] output_symbol;
  logic       output_advance;

  assign output_advance = output_active & ~stall;
  assign finish = output_advance & (output_row == ORDER0_ROW) & (output_symbol == COST_CYCLE);

  always_ff @(posedge clk) begin
    if (reset) begin
      output_active <= 1'b0;
      output_row <= '0;
      output_symbol <= '0;
    end else if (running & (slot == OUTPUT_START_SLOT) & (cycle == OUTPUT_START_CYCLE)) begin
      output_active <= 1'b1;
      output_row <= '0;
      output_symbol <= '0;
    end else if (finish) begin
      output_active <= 1'b0;
    end else if (output_advance & (output_symbol == COST_CYCLE)) begin
      output_row <= output_row + 6'd1;
      output_symbol <= '0;
    end else if (output_advance) begin
      output_symbol <= output_symbol + 6'd1;
    end
  end

  logic        order0_output;
  logic        largest_output;
  logic        cost_cycle_output;
  logic        write_next;
  logic        write_last_next;
  logic        write_last;
  logic [12:0] cumulative_frequency;
  logic [12:0] cumulative;
  logic [12:0] cumulative_sum;
  logic [3:0]  row_banks;
  logic [7:0]  symbol_address;

  assign order0_output = output_row == ORDER0_ROW;
  assign largest_output = output_symbol == {1'b0, write_largest_index};
  assign cost_cycle_output = output_symbol == COST_CYCLE;
  assign write_next = output_advance & ~largest_output & (~order0_output | ~table_order);
  assign write_last_next = write_next & cost_cycle_output & order0_output;
  assign cumulative_frequency = largest_output ? write_largest_frequency : output_frequency;
  assign cumulative = (output_symbol == '0) ? 13'd0 : cumulative_sum;
  assign row_banks = order0_output ? 4'b1111 : (4'b0001 << output_row[1:0]);
  assign symbol_address = order0_output ? {3'd0, output_symbol[4:0]} : {output_row[4:2], output_symbol[4:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      table_write_valid <= 1'b0;
      write_last <= 1'b0;
    end else begin
      table_write_valid <= write_next;
      write_last <= write_last_next;
    end
  end

  logic        output_clk;
  logic [11:0] largest_cumulative;
  logic [7:0]  largest_address;
  logic [3:0]  write_shift;
  logic [31:0] write_reciprocal;
  logic [11:0] write_cumulative;
  logic [12:0] write_frequency;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_advance),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    cumulative_sum <= cumulative + cumulative_frequency;
    if (largest_output) begin
      largest_cumulative <= cumulative[11:0];
      largest_address <= symbol_address;
    end

    write_shift <= output_shift;
    write_reciprocal <= output_reciprocal;
    write_frequency <= output_frequency;
    table_write_banks <= row_banks;
    if (cost_cycle_output) begin
      write_cumulative <= largest_cumulative;
      table_write_address <= largest_address;
    end else begin
      write_cumulative <= cumulative[11:0];
      table_write_address <= symbol_address;
    end
  end

  assign table_write_entry = {3'd0, write_shift, write_reciprocal, write_cumulative, write_frequency};

  // Build state seen by the rest of the slice. With order 1 the build ends as
  // the order is decided, which is after the last context row's writes.
  always_ff @(posedge clk) begin
    if (reset) begin
      build_active <= 1'b0;
      table_ready <= 1'b0;
    end else if (start) begin
      build_active <= 1'b1;
      table_ready <= 1'b0;
    end else if ((table_write_valid & write_last) | (build_active & decided & table_order)) begin
      build_active <= 1'b0;
      table_ready <= 1'b1;
    end else if (encode_intake_done) begin
      table_ready <= 1'b0;
    end
  end

endmodule
