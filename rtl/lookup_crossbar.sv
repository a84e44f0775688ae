// Lookup window and table crossbar for the encode pass. Beats wait in an
// eight-slot window while each table bank reads the key of its oldest waiting
// request, and the word read is broadcast to every waiting request with that key.
// Results collect in a per-request buffer, and the oldest beat is steered to the
// lanes once all of its entries are there and the packer can take its words.
module lookup_crossbar
  import hornero_rans_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      table_order,

  input  logic                      window_write,
  input  lane_request_t [LANES-1:0] window_request,
  input  logic                      window_drain,
  output logic                      window_ready,

  output logic [3:0]                bank_read_enable,
  output logic [3:0][7:0]           bank_read_address,
  input  logic [3:0][63:0]          bank_read_data,

  input  logic                      packer_ready,
  output logic [LANES-1:0]          lane_advance,
  output logic                      packer_advance,
  output lane_step_t [LANES-1:0]    lane_step,
  output logic                      step_drain
);

  localparam int SLOTS = 8;
  localparam int BANKS = 4;
  localparam int REQUESTS = SLOTS * LANES;

  // Issue cycles are kept modulo 32, which covers the 32 requests of a full window
  localparam int TIME_BITS = 5;
  localparam int COUNT_BITS = $clog2(LANES + 1);

  // Window pointers and occupancy
  logic [SLOTS-1:0] head;
  logic [SLOTS-1:0] tail;
  logic [3:0]       beat_count;
  logic [SLOTS-1:0] slot_valid;
  logic             write_accept;
  logic             take;

  // Beat contents, written with the beat
  logic [SLOTS-1:0]                    slot_drain;
  logic [REQUESTS-1:0]                 request_valid;
  logic [REQUESTS-1:0]                 request_escape;
  logic [REQUESTS-1:0][7:0]            request_raw_byte;
  logic [REQUESTS-1:0][7:0]            request_address;
  logic [REQUESTS-1:0][BANKS-1:0]      request_bank;
  logic [REQUESTS-1:0][TIME_BITS-1:0]  request_time;

  // Request progress
  logic [REQUESTS-1:0] waiting;
  logic [REQUESTS-1:0] read_pending;
  logic [REQUESTS-1:0] result_arriving;
  logic [REQUESTS-1:0] result_present;

  // Issue schedule. A bank with waiting requests reads one key every cycle,
  // oldest key first, so its keys form a queue that drains at one key a cycle.
  // We therefore give each request its issue cycle when it is written: the
  // cycle of a waiting request with the same key, or the first free cycle of
  // its bank. A request is due when its issue cycle comes round, and the issue
  // itself is then a flag rather than a search for the oldest request.
  logic [TIME_BITS-1:0]              next_cycle;
  logic [REQUESTS-1:0]               due;
  logic [REQUESTS-1:0]               due_soon;
  logic [BANKS-1:0][TIME_BITS:0]     key_count;
  logic [BANKS-1:0][TIME_BITS:0]     keys_left;
  logic [BANKS-1:0]                  bank_idle_next;
  logic [BANKS-1:0][TIME_BITS-1:0]   free_time;
  logic [REQUESTS-1:0]               request_hit;
  logic [REQUESTS-1:0]               still_waiting;

  // Keys queued in a bank are counted with a cycle of lag: the keys left after
  // the previous cycle's read, plus the new keys of the previous beat. This
  // keeps the key compare of the incoming beat off the count's adder.
  logic [BANKS-1:0][TIME_BITS:0]     queued_keys;
  logic [BANKS-1:0][TIME_BITS-1:0]   queue_end;
  logic [BANKS-1:0][COUNT_BITS-1:0]  added_keys;
  logic [BANKS-1:0][COUNT_BITS-1:0]  incoming_keys;

  // Bank reads and result buffer
  logic [BANKS-1:0]            read_issued;
  table_entry_t [BANKS-1:0]    read_data;
  table_entry_t [REQUESTS-1:0] result;
  table_entry_t [REQUESTS-1:0] result_write_data;

  assign window_ready = ~beat_count[3];
  assign write_accept = window_write & window_ready;

  // Bank reads of this cycle
  always_comb begin
    for (int request = 0; request < REQUESTS; request++) begin
      request_hit[request] = waiting[request] & due[request];
      still_waiting[request] = waiting[request] & ~due[request];
      due_soon[request] = request_time[request] == next_cycle;
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      key_count[bank] = queued_keys[bank] + (TIME_BITS + 1)'(added_keys[bank]);
      bank_read_enable[bank] = (queued_keys[bank] != '0) | (added_keys[bank] != '0);
      keys_left[bank] = key_count[bank] - (TIME_BITS + 1)'(bank_read_enable[bank]);
      bank_idle_next[bank] = (queued_keys[bank] == '0 && added_keys[bank] <= COUNT_BITS'(1))
                           || (queued_keys[bank] == (TIME_BITS + 1)'(1) && added_keys[bank] == '0);

      // First free issue cycle for a key written in this cycle
      if (bank_read_enable[bank]) begin
        free_time[bank] = queue_end[bank] + TIME_BITS'(added_keys[bank]);
      end else begin
        free_time[bank] = next_cycle;
      end

      // Every request issued in a bank has the same address
      bank_read_address[bank] = '0;
      for (int request = 0; request < REQUESTS; request++) begin
        bank_read_address[bank] = bank_read_address[bank] | ({8{request_hit[request] & request_bank[request][bank]}} & request_address[request]);
      end
    end
  end

  // Keys of the incoming beat
  logic [LANES-1:0]                 incoming_need;
  logic [LANES-1:0][BANKS-1:0]      incoming_bank;
  logic [LANES-1:0][7:0]            incoming_address;
  logic [LANES-1:0]                 incoming_escape;
  logic [LANES-1:0][7:0]            incoming_raw_byte;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      incoming_need[lane] = window_request[lane].valid & ~window_drain;
      incoming_escape[lane] = window_request[lane].escape;
      incoming_raw_byte[lane] = window_request[lane].raw_byte;
      if (table_order) begin
        incoming_bank[lane] = BANKS'(1) << window_request[lane].context_id[1:0];
        incoming_address[lane] = {window_request[lane].context_id[4:2], window_request[lane].symbol};
      end else begin
        incoming_bank[lane] = BANKS'(1) << lane;
        incoming_address[lane] = {3'b000, window_request[lane].symbol};
      end
    end
  end

  // Issue cycles of the incoming requests
  logic [LANES-1:0]                     joins_waiting;
  logic [LANES-1:0]                     joined_due;
  logic [LANES-1:0][TIME_BITS-1:0]      joined_time;
  logic [LANES-1:0][LANES-1:0]          beat_same_key;
  logic [LANES-1:0]                     new_key;
  logic [LANES-1:0]                     new_key_due;
  logic [LANES-1:0][TIME_BITS-1:0]      new_key_time;
  logic [LANES-1:0]                     incoming_due;
  logic [LANES-1:0][TIME_BITS-1:0]      incoming_time;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      joins_waiting[lane] = 1'b0;
      joined_due[lane] = 1'b0;
      joined_time[lane] = '0;
      for (int request = 0; request < REQUESTS; request++) begin
        logic match;

        match = still_waiting[request]
              & |(incoming_bank[lane] & request_bank[request])
              & (incoming_address[lane] == request_address[request]);
        joins_waiting[lane] = joins_waiting[lane] | match;
        joined_due[lane] = joined_due[lane] | (match & due_soon[request]);
        joined_time[lane] = joined_time[lane] | ({TIME_BITS{match}} & request_time[request]);
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      for (int lower = 0; lower < LANES; lower++) begin
        beat_same_key[lane][lower] = (lower < lane)
                                   & incoming_need[lower]
                                   & |(incoming_bank[lane] & incoming_bank[lower])
                                   & (incoming_address[lane] == incoming_address[lower]);
      end
      new_key[lane] = incoming_need[lane] & ~joins_waiting[lane] & ~|beat_same_key[lane];
    end

    // A new key goes behind the keys still queued in its bank, then behind the
    // new keys of lower lanes in the same bank
    for (int lane = 0; lane < LANES; lane++) begin
      logic [TIME_BITS-1:0] lane_free_time;
      logic                 lane_bank_idle;
      logic [LANES-1:0]     keys_ahead;
      logic [LANES:0]       keys_at_least;

      lane_free_time = '0;
      lane_bank_idle = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        lane_free_time = lane_free_time | ({TIME_BITS{incoming_bank[lane][bank]}} & free_time[bank]);
        lane_bank_idle = lane_bank_idle | (incoming_bank[lane][bank] & bank_idle_next[bank]);
      end

      keys_ahead = '0;
      for (int lower = 0; lower < lane; lower++) begin
        keys_ahead[lower] = new_key[lower] & |(incoming_bank[lane] & incoming_bank[lower]);
      end

      // The count of keys ahead selects among sums formed early. It is kept as
      // a threshold vector rather than a popcount, which synthesis would build
      // from full adders in series with the key compare.
      keys_at_least = '0;
      keys_at_least[0] = 1'b1;
      for (int lower = 0; lower < lane; lower++) begin
        for (int count = LANES; count >= 1; count--) begin
          keys_at_least[count] = keys_at_least[count] | (keys_at_least[count - 1] & keys_ahead[lower]);
        end
      end

      new_key_time[lane] = '0;
      for (int count = 0; count < LANES; count++) begin
        logic exact_count;

        exact_count = keys_at_least[count] & ~keys_at_least[count + 1];
        new_key_time[lane] = new_key_time[lane] | ({TIME_BITS{exact_count}} & (lane_free_time + TIME_BITS'(count)));
      end
      new_key_due[lane] = lane_bank_idle & (keys_ahead == '0);
    end

    // The three sources are exclusive: a lane joins a waiting key, opens a new
    // key, or shares the new key of a lower lane
    for (int lane = 0; lane < LANES; lane++) begin
      incoming_due[lane] = (joins_waiting[lane] & joined_due[lane]) | (new_key[lane] & new_key_due[lane]);
      incoming_time[lane] = ({TIME_BITS{joins_waiting[lane]}} & joined_time[lane]) | ({TIME_BITS{new_key[lane]}} & new_key_time[lane]);
      for (int lower = 0; lower < lane; lower++) begin
        incoming_due[lane] = incoming_due[lane] | (beat_same_key[lane][lower] & new_key[lower] & new_key_due[lower]);
        incoming_time[lane] = incoming_time[lane] | ({TIME_BITS{beat_same_key[lane][lower] & new_key[lower]}} & new_key_time[lower]);
      end
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      logic [LANES-1:0] bank_new_keys;

      for (int lane = 0; lane < LANES; lane++) begin
        bank_new_keys[lane] = write_accept & new_key[lane] & incoming_bank[lane][bank];
      end
      incoming_keys[bank] = COUNT_BITS'($countones(bank_new_keys));
    end
  end

  // Window slots
  for (genvar slot = 0; slot < SLOTS; slot++) begin : slot_storage
    logic                           slot_clk;
    logic                           drain;
    logic [LANES-1:0]               valid;
    logic [LANES-1:0]               escape;
    logic [LANES-1:0][7:0]          raw_byte;
    logic [LANES-1:0][7:0]          address;
    logic [LANES-1:0][BANKS-1:0]    bank;
    logic [LANES-1:0][TIME_BITS-1:0] issue_time;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (write_accept & tail[slot]),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      drain <= window_drain;
      valid <= incoming_need;
      escape <= incoming_escape;
      raw_byte <= incoming_raw_byte;
      address <= incoming_address;
      bank <= incoming_bank;
      issue_time <= incoming_time;
    end

    assign slot_drain[slot] = drain;
    assign request_valid[slot * LANES +: LANES] = valid;
    assign request_escape[slot * LANES +: LANES] = escape;
    assign request_raw_byte[slot * LANES +: LANES] = raw_byte;
    assign request_address[slot * LANES +: LANES] = address;
    assign request_bank[slot * LANES +: LANES] = bank;
    assign request_time[slot * LANES +: LANES] = issue_time;
  end

  // Window control
  logic [SLOTS-1:0] head_next;
  logic [SLOTS-1:0] tail_next;

  assign head_next = {head[SLOTS-2:0], head[SLOTS-1]};
  assign tail_next = {tail[SLOTS-2:0], tail[SLOTS-1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= SLOTS'(1);
      tail <= SLOTS'(1);
      beat_count <= '0;
      slot_valid <= '0;
      next_cycle <= TIME_BITS'(1);
      queued_keys <= '0;
      queue_end <= '0;
      added_keys <= '0;
    end else begin
      if (take) begin
        head <= head_next;
      end

      if (write_accept) begin
        tail <= tail_next;
      end

      beat_count <= beat_count + 4'(write_accept) - 4'(take);

      for (int slot = 0; slot < SLOTS; slot++) begin
        if (write_accept & tail[slot]) begin
          slot_valid[slot] <= 1'b1;
        end else if (take & head[slot]) begin
          slot_valid[slot] <= 1'b0;
        end
      end

      next_cycle <= next_cycle + TIME_BITS'(1);
      queued_keys <= keys_left;
      queue_end <= free_time;
      added_keys <= incoming_keys;
    end
  end

  // Request flags
  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= '0;
      due <= '0;
      read_pending <= '0;
      result_arriving <= '0;
      result_present <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (write_accept & tail[slot]) begin
            waiting[slot * LANES + lane] <= incoming_need[lane];
            due[slot * LANES + lane] <= incoming_due[lane];
            result_present[slot * LANES + lane] <= ~incoming_need[lane];
          end else begin
            waiting[slot * LANES + lane] <= still_waiting[slot * LANES + lane];
            due[slot * LANES + lane] <= due_soon[slot * LANES + lane];
            if (result_arriving[slot * LANES + lane]) begin
              result_present[slot * LANES + lane] <= 1'b1;
            end
          end
        end
      end

      read_pending <= request_hit;
      result_arriving <= read_pending;
    end
  end

  // Bank read-data registers
  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= '0;
    end else begin
      read_issued <= bank_read_enable;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : read_data_register
    logic         read_data_clk;

    clock_gate u_read_data_gate (
      .clk         (clk),
      .enable      (read_issued[bank]),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (read_data_clk)
    );

    table_entry_t data;

    always_ff @(posedge read_data_clk) begin
      data <= bank_read_data[bank];
    end

    assign read_data[bank] = data;
  end

  // Result buffer
  for (genvar request = 0; request < REQUESTS; request++) begin : result_entry
    logic         result_clk;

    always_comb begin
      result_write_data[request] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        result_write_data[request] = result_write_data[request] | ({$bits(table_entry_t){request_bank[request][bank]}} & read_data[bank]);
      end
    end

    clock_gate u_result_gate (
      .clk         (clk),
      .enable      (result_arriving[request]),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    table_entry_t entry;

    always_ff @(posedge result_clk) begin
      entry <= result_write_data[request];
    end

    assign result[request] = entry;
  end

  // Beat that heads the window in the next cycle
  logic [SLOTS-1:0] candidate;
  logic [SLOTS-1:0] slot_ready;
  logic             advance_next;

  assign candidate = take ? head_next : head;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_ready[slot] = slot_valid[slot];
      for (int lane = 0; lane < LANES; lane++) begin
        slot_ready[slot] = slot_ready[slot] & (result_present[slot * LANES + lane] | result_arriving[slot * LANES + lane]);
      end
    end
  end

  assign advance_next = packer_ready & |(candidate & slot_ready);

  // Stall flop copies, one for each region that they enable. The keep on each
  // process stops synthesis from merging the copies back into one flop.
  logic take_copy;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      take_copy <= 1'b0;
    end else begin
      take_copy <= advance_next;
    end
  end

  assign take = take_copy;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_advance_copy
    logic advance_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        advance_copy <= 1'b0;
      end else begin
        advance_copy <= advance_next;
      end
    end

    assign lane_advance[lane] = advance_copy;
  end

  logic packer_advance_copy;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      packer_advance_copy <= 1'b0;
    end else begin
      packer_advance_copy <= advance_next;
    end
  end

  assign packer_advance = packer_advance_copy;

  // Lane inputs for the next cycle
  lane_step_t [LANES-1:0]       step_next;
  logic                         drain_next;
  logic [LANES-1:0]             step_arriving;
  logic [LANES-1:0][BANKS-1:0]  step_bank;
  table_entry_t [LANES-1:0]     step_stored;
  table_entry_t [LANES-1:0]     step_bypass;

  always_comb begin
    drain_next = |(candidate & slot_drain);
    for (int lane = 0; lane < LANES; lane++) begin
      step_next[lane] = '0;
      step_arriving[lane] = 1'b0;
      step_bank[lane] = '0;
      step_stored[lane] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        step_next[lane].valid = step_next[lane].valid | (candidate[slot] & request_valid[slot * LANES + lane]);
        step_next[lane].escape = step_next[lane].escape | (candidate[slot] & request_escape[slot * LANES + lane]);
        step_next[lane].raw_byte = step_next[lane].raw_byte | ({8{candidate[slot]}} & request_raw_byte[slot * LANES + lane]);
        step_arriving[lane] = step_arriving[lane] | (candidate[slot] & result_arriving[slot * LANES + lane]);
        step_bank[lane] = step_bank[lane] | ({BANKS{candidate[slot]}} & request_bank[slot * LANES + lane]);
        step_stored[lane] = step_stored[lane] | ({$bits(table_entry_t){candidate[slot]}} & result[slot * LANES + lane]);
      end

      // Entries written in this cycle bypass the result buffer
      step_bypass[lane] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        step_bypass[lane] = step_bypass[lane] | ({$bits(table_entry_t){step_bank[lane][bank]}} & read_data[bank]);
      end
      step_next[lane].entry = step_arriving[lane] ? step_bypass[lane] : step_stored[lane];
      step_next[lane].entry.unused = '0;
    end
  end

  logic step_clk;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (advance_next),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    lane_step <= step_next;
    step_drain <= drain_next;
  end

endmodule
