// Histogram unit. Counts sit in four register-file banks, one per ctx[1:0], with
// four 16-bit counts to a word. The updates of a beat are first merged by word, and
// each group then either adds into its bank's newest waiting entry or takes a new
// entry in the bank's 16-entry ring. Every bank issues its head entry each cycle
// into a read, saturating add and write. After reset we clear all words, and the
// builder reads the counts back with clear on read.
module histogram_unit (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  input  logic            update_valid,
  input  logic [3:0]      update_mask,
  input  logic [3:0][4:0] update_context,
  input  logic [3:0][4:0] update_symbol,
  output logic            update_ready,
  output logic            clear_done,
  output logic            idle,

  input  logic            readout_valid,
  input  logic [4:0]      readout_context,
  input  logic [2:0]      readout_word,
  output logic            readout_data_valid,
  output logic [63:0]     readout_data
);

  localparam int BANKS = 4;
  localparam int UPDATES = 4;
  localparam int ENTRIES = 16;
  localparam int INCREMENT_BITS = 7;

  // Four free entries are needed to take a beat
  localparam int READY_OCCUPANCY = ENTRIES - UPDATES;

  // ---------------------------------------------------------------------------
  // Clear sweep

  logic       clearing;
  logic [5:0] clear_address;
  logic       clear_done_next;

  assign clear_done_next = clear_done | (clearing & (clear_address == 6'd63));

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_address <= '0;
      clear_done <= 1'b0;
    end else begin
      clearing <= clearing & ~clear_done_next;
      clear_address <= clear_address + 6'(clearing);
      clear_done <= clear_done_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat decode and merge within the beat, shared by the banks

  logic                            accept;
  logic [UPDATES-1:0]              update_present;
  logic [UPDATES-1:0][1:0]         update_bank;
  logic [UPDATES-1:0][5:0]         update_address;
  logic [UPDATES-1:0][3:0]         update_count_select;
  logic [UPDATES-1:0][UPDATES-1:0] same_word;
  logic [UPDATES-1:0]              leader;
  logic [UPDATES-1:0][3:0][2:0]    group_increment;

  assign accept = update_valid & update_ready;

  always_comb begin
    for (int u = 0; u < UPDATES; u++) begin
      update_present[u] = update_mask[u];
      update_bank[u] = update_context[u][1:0];
      update_address[u] = {update_context[u][4:2], update_symbol[u][4:2]};
      update_count_select[u] = 4'b0001 << update_symbol[u][1:0];
    end
  end

  // The first update of each word leads its group and carries the group's counts.
  // Placement ignores accept, which gates only the writes, so the late valid stays off the data path.
  always_comb begin
    for (int u = 0; u < UPDATES; u++) begin
      same_word[u][u] = update_present[u];
      for (int v = 0; v < u; v++) begin
        logic match;
        match = (update_context[u] == update_context[v]) & (update_symbol[u][4:2] == update_symbol[v][4:2]);
        same_word[u][v] = update_present[v] & match;
        same_word[v][u] = update_present[u] & match;
      end
    end
    for (int u = 0; u < UPDATES; u++) begin
      leader[u] = update_present[u];
      for (int v = 0; v < u; v++) begin
        leader[u] = leader[u] & ~same_word[u][v];
      end
      for (int k = 0; k < 4; k++) begin
        group_increment[u][k] = '0;
        for (int v = 0; v < UPDATES; v++) begin
          group_increment[u][k] = group_increment[u][k] + 3'(same_word[u][v] & update_count_select[v][k]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Banks

  logic [BANKS-1:0]             bank_idle;
  logic [BANKS-1:0]             bank_room_next;
  logic [BANKS-1:0][63:0]       bank_read_data;
  logic                         readout_stage_valid;
  logic [1:0]                   readout_stage_bank;
  logic [5:0]                   readout_address;

  assign readout_address = {readout_context[4:2], readout_word};

  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_slice

    // Update ring and its newest entry
    logic [4:0]                                     occupancy;
    logic [3:0]                                     head;
    logic [3:0]                                     tail;
    logic                                           issue;
    logic                                           newest_open;
    logic [5:0]                                     newest_address;
    logic [3:0][INCREMENT_BITS-1:0]                 newest_increment;
    logic [ENTRIES-1:0][5:0]                        entry_address;
    logic [ENTRIES-1:0][3:0][INCREMENT_BITS-1:0]    entry_increment;

    // Placement of the beat's groups
    logic [UPDATES-1:0]                             relevant;
    logic [UPDATES-1:0]                             first;
    logic [1:0]                                     first_source;
    logic                                           merge;
    logic [UPDATES-1:0]                             bank_leader;
    logic [UPDATES-1:0]                             last;
    logic [1:0]                                     last_source;
    logic [UPDATES-1:0][1:0]                        leader_position;
    logic [2:0]                                     leader_count;
    logic [4:1]                                     leader_at_least;
    logic [3:0][1:0]                                rank_source;
    logic [3:0][1:0]                                tail_source;
    logic [3:0][1:0]                                slot_source;
    logic [3:0]                                     merge_pick;
    logic [3:0][INCREMENT_BITS-1:0]                 merged_increment;
    logic [3:0][5:0]                                slot_address;
    logic [3:0][3:0][INCREMENT_BITS-1:0]            slot_increment;
    logic [2:0]                                     allocation_count;
    logic [ENTRIES-1:0]                             tail_select;
    logic [ENTRIES-1:0]                             group_window;
    logic [ENTRIES-1:0]                             entry_write;
    logic                                           bank_write;
    logic [4:0]                                     occupancy_base;
    logic [4:0]                                     room_after;
    logic [4:0]                                     busy_after;
    logic [4:0]                                     open_after;
    logic [4:0][4:0]                                occupancy_after;
    logic [4:0][3:0]                                tail_after;

    // Only the bank's first group can match the newest entry, because the groups of a beat hold different words
    always_comb begin
      for (int u = 0; u < UPDATES; u++) begin
        relevant[u] = update_present[u] & (update_bank[u] == 2'(bank));
        bank_leader[u] = relevant[u] & leader[u];
      end
      for (int u = 0; u < UPDATES; u++) begin
        first[u] = relevant[u];
        last[u] = bank_leader[u];
        for (int v = 0; v < u; v++) begin
          first[u] = first[u] & ~relevant[v];
        end
        for (int v = u + 1; v < UPDATES; v++) begin
          last[u] = last[u] & ~bank_leader[v];
        end
      end
      first_source = {first[2] | first[3], first[1] | first[3]};
      last_source = {last[2] | last[3], last[1] | last[3]};
      merge = 1'b0;
      for (int u = 0; u < UPDATES; u++) begin
        merge = merge | (first[u] & (update_address[u] == newest_address));
      end
      merge = merge & newest_open;
    end

    // Leader k of the bank goes k entries past the tail, or k - 1 with a merge, which
    // moves every source one slot along and puts the first group at tail - 1.
    always_comb begin
      leader_count = '0;
      for (int u = 0; u < UPDATES; u++) begin
        leader_position[u] = leader_count[1:0];
        leader_count = leader_count + 3'(bank_leader[u]);
      end
      leader_at_least[1] = |relevant;
      for (int j = 2; j <= 4; j++) begin
        leader_at_least[j] = leader_count >= 3'(j);
      end
      for (int rank = 0; rank < 4; rank++) begin
        rank_source[rank] = '0;
        for (int u = 0; u < UPDATES; u++) begin
          rank_source[rank] = rank_source[rank] | ({2{bank_leader[u] & (leader_position[u] == 2'(rank))}} & 2'(u));
        end
      end
      for (int slot = 0; slot < 4; slot++) begin
        tail_source[slot] = rank_source[2'(slot) - tail[1:0]];
      end
      for (int slot = 0; slot < 4; slot++) begin
        slot_source[slot] = merge ? tail_source[(slot + 1) % 4] : tail_source[slot];
        merge_pick[slot] = merge & (tail[1:0] - 2'd1 == 2'(slot));
      end
      allocation_count = accept ? leader_count - 3'(merge) : '0;
    end

    // Entry e loads slot e mod 4. The merge slot is tail - 1, which a new entry
    // reaches only as the fourth one, and a beat with a merge has at most three.
    always_comb begin
      for (int k = 0; k < 4; k++) begin
        merged_increment[k] = newest_increment[k] + INCREMENT_BITS'(group_increment[first_source][k]);
      end
      for (int slot = 0; slot < 4; slot++) begin
        slot_address[slot] = update_address[slot_source[slot]];
        for (int k = 0; k < 4; k++) begin
          slot_increment[slot][k] = merge_pick[slot] ? merged_increment[k] : INCREMENT_BITS'(group_increment[slot_source[slot]][k]);
        end
      end
    end

    // The groups write one run of entries from tail, or from tail - 1 with a merge, so the late merge only shifts the run
    always_comb begin
      tail_select = ENTRIES'(1) << tail;
      for (int e = 0; e < ENTRIES; e++) begin
        group_window[e] = 1'b0;
        for (int j = 0; j < 4; j++) begin
          group_window[e] = group_window[e] | (tail_select[(e - j + ENTRIES) % ENTRIES] & leader_at_least[j + 1]);
        end
      end
      for (int e = 0; e < ENTRIES; e++) begin
        entry_write[e] = accept & (merge ? group_window[(e + 1) % ENTRIES] : group_window[e]);
      end
    end

    // Ring state is prepared for every number of new entries, so the late count only selects
    assign occupancy_base = occupancy - 5'(issue);

    always_comb begin
      for (int count = 0; count <= 4; count++) begin
        occupancy_after[count] = occupancy_base + 5'(count);
        tail_after[count] = tail + 4'(count);
        room_after[count] = occupancy_after[count] <= 5'(READY_OCCUPANCY);
        busy_after[count] = occupancy_after[count] != '0;
        open_after[count] = occupancy_after[count] > 5'd1;
      end
    end

    assign bank_room_next[bank] = room_after[allocation_count];
    assign bank_write = accept & leader_at_least[1];

    always_ff @(posedge clk) begin
      if (reset) begin
        issue <= 1'b0;
        newest_open <= 1'b0;
        occupancy <= '0;
        head <= '0;
        tail <= '0;
      end else begin
        issue <= busy_after[allocation_count];
        newest_open <= open_after[allocation_count];
        occupancy <= occupancy_after[allocation_count];
        head <= head + 4'(issue);
        tail <= tail_after[allocation_count];
      end
    end

    // Copy of the newest entry, so the merge needs no read of the ring. The
    // bank's last group lands there, which is the first group when it merged alone.
    logic newest_clk;

    clock_gate u_newest_gate (
      .clk         (clk),
      .enable      (bank_write),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (newest_clk)
    );

    always_ff @(posedge newest_clk) begin
      newest_address <= update_address[last_source];
      for (int k = 0; k < 4; k++) begin
        newest_increment[k] <= (merge & ~leader_at_least[2]) ? merged_increment[k] : INCREMENT_BITS'(group_increment[last_source][k]);
      end
    end

    for (genvar e = 0; e < ENTRIES; e++) begin : entry
      logic                                 entry_clk;
      logic [5:0]                           address;
      logic [3:0][INCREMENT_BITS-1:0]       increment;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_write[e]),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        address <= slot_address[e % 4];
        increment <= slot_increment[e % 4];
      end

      assign entry_address[e] = address;
      assign entry_increment[e] = increment;
    end

    // Read, add and write pipeline
    logic                                  sum_valid;
    logic                                  sum_forward;
    logic [5:0]                            sum_address;
    logic [3:0][INCREMENT_BITS-1:0]        sum_increment;
    logic [63:0]                           forward_data;
    logic [63:0]                           sum_base;
    logic [63:0]                           sum_data;
    logic                                  readout_here;
    logic                                  read_enable;
    logic [5:0]                            read_address;
    logic                                  write_enable;
    logic [5:0]                            write_address;
    logic [63:0]                           write_data;
    logic                                  sum_clk;
    logic                                  forward_clk;

    assign readout_here = readout_valid & (readout_context[1:0] == 2'(bank));

    always_ff @(posedge clk) begin
      if (reset) begin
        sum_valid <= 1'b0;
        sum_forward <= 1'b0;
      end else begin
        sum_valid <= issue;
        sum_forward <= issue & sum_valid & (entry_address[head] == sum_address);
      end
    end

    clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (issue),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    // The head takes no merge in its issue cycle, so its counts are final here
    always_ff @(posedge sum_clk) begin
      sum_address <= entry_address[head];
      sum_increment <= entry_increment[head];
    end

    // The register file returns the old word when it is written on the read edge, so we forward the write
    assign sum_base = sum_forward ? forward_data : bank_read_data[bank];

    // Carry select: the upper nine bits are stepped by the carry of the low add, and saturate when they are all ones
    always_comb begin
      for (int k = 0; k < 4; k++) begin
        logic [7:0] low;
        logic [8:0] high;
        logic       high_full;
        low = {1'b0, sum_base[16*k +: 7]} + {1'b0, sum_increment[k]};
        high = sum_base[16*k + 7 +: 9];
        high_full = &high;
        sum_data[16*k + 7 +: 9] = low[7] ? ((high + 9'd1) | {9{high_full}}) : high;
        sum_data[16*k +: 7] = low[6:0] | {7{low[7] & high_full}};
      end
    end

    clock_gate u_forward_gate (
      .clk         (clk),
      .enable      (sum_valid),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (forward_clk)
    );

    always_ff @(posedge forward_clk) begin
      forward_data <= sum_data;
    end

    // Clear and readout write zeros
    assign read_enable = issue | readout_here;
    assign read_address = issue ? entry_address[head] : readout_address;
    assign write_enable = sum_valid | clearing | readout_here;
    assign write_address = sum_valid ? sum_address : (clearing ? clear_address : readout_address);
    assign write_data = sum_data & {64{sum_valid}};

    sram_hist_bank u_bank (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (bank_read_data[bank]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    ({64{1'b1}})
    );

    assign bank_idle[bank] = ~issue & ~sum_valid;
  end

  // ---------------------------------------------------------------------------
  // Status

  always_ff @(posedge clk) begin
    if (reset) begin
      update_ready <= 1'b0;
    end else begin
      update_ready <= clear_done_next & (&bank_room_next);
    end
  end

  assign idle = clear_done & (&bank_idle);

  // ---------------------------------------------------------------------------
  // Builder readout

  always_ff @(posedge clk) begin
    if (reset) begin
      readout_stage_valid <= 1'b0;
      readout_data_valid <= 1'b0;
    end else begin
      readout_stage_valid <= readout_valid;
      readout_data_valid <= readout_stage_valid;
    end
  end

  logic readout_bank_clk;
  logic readout_data_clk;

  clock_gate u_readout_bank_gate (
    .clk         (clk),
    .enable      (readout_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (readout_bank_clk)
  );

  clock_gate u_readout_data_gate (
    .clk         (clk),
    .enable      (readout_stage_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (readout_data_clk)
  );

  always_ff @(posedge readout_bank_clk) begin
    readout_stage_bank <= readout_context[1:0];
  end

  always_ff @(posedge readout_data_clk) begin
    readout_data <= bank_read_data[readout_stage_bank];
  end

endmodule
