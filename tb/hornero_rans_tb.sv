`timescale 1ns / 1ps

// Self-checking top-level testbench, driven by the model's vectors in tests/cases
module hornero_rans_tb;

  localparam int HIST_DEPTH = 65536;
  localparam int ENCODE_DEPTH = 65536;
  localparam int OUTPUT_DEPTH = 65536;
  localparam int MAX_BLOCKS = 1024;
  localparam int INFO_WORDS = 7;
  localparam int RESET_CYCLES = 4;
  localparam int CLEAR_CYCLES = 64;
  localparam int HIST_READY_LIMIT = 70;
  localparam int IDLE_LIMIT = 20000;
  localparam int DRAIN_CYCLES = 300;
  localparam int HIST_MARGIN_BELOW = 8;
  localparam int HIST_MARGIN_ABOVE = 1;
  localparam int STALL_BEFORE_RESET = 40;

  // The builder reads 32 context rows of eight words, one word every fourth cycle (32 x 8 x 4), before
  // it may release the histogram, so s_hist stays closed at least that long after a block's TLAST
  localparam int HIST_READOUT_CYCLES = 32 * 8 * 4;

  // Cycles from the TLAST of reset_abort on s_hist to the reset, about half way through its order-1
  // build, so the builder is still reading out and clearing the histogram
  localparam int BUILD_DELAY = 600;

  typedef enum logic [1:0] {
    PHASE_RESET,
    PHASE_RUN,
    PHASE_DRAIN
  } phase_t;

  typedef enum logic [1:0] {
    READY_RANDOM,
    READY_HIGH,
    READY_LOW
  } ready_mode_t;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n;
  logic [31:0] s_hist_tdata;
  logic [3:0]  s_hist_tkeep;
  logic        s_hist_tuser;
  logic        s_hist_tlast;
  logic        s_hist_tvalid;
  logic        s_hist_tready;
  logic [31:0] s_enc_tdata;
  logic [3:0]  s_enc_tkeep;
  logic        s_enc_tlast;
  logic        s_enc_tvalid;
  logic        s_enc_tready;
  logic [63:0] m_out_tdata;
  logic [7:0]  m_out_tkeep;
  logic        m_out_tlast;
  logic        m_out_tvalid;
  logic        m_out_tready;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  hornero_rans dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_hist_tdata  (s_hist_tdata),
    .s_hist_tkeep  (s_hist_tkeep),
    .s_hist_tuser  (s_hist_tuser),
    .s_hist_tlast  (s_hist_tlast),
    .s_hist_tvalid (s_hist_tvalid),
    .s_hist_tready (s_hist_tready),
    .s_enc_tdata   (s_enc_tdata),
    .s_enc_tkeep   (s_enc_tkeep),
    .s_enc_tlast   (s_enc_tlast),
    .s_enc_tvalid  (s_enc_tvalid),
    .s_enc_tready  (s_enc_tready),
    .m_out_tdata   (m_out_tdata),
    .m_out_tkeep   (m_out_tkeep),
    .m_out_tlast   (m_out_tlast),
    .m_out_tvalid  (m_out_tvalid),
    .m_out_tready  (m_out_tready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clock
  real period_ns;
  real low_ns;
  real high_ns;

  // Both phases are whole picoseconds, so an odd period such as 0.941 ns is kept exactly
  initial begin
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    high_ns = period_ns - low_ns;
    clk = 1'b0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // Case vectors
  logic [39:0] hist_mem [HIST_DEPTH];
  logic [39:0] encode_mem [ENCODE_DEPTH];
  logic [79:0] output_mem [OUTPUT_DEPTH];
  logic [31:0] case_info [INFO_WORDS];

  string case_name;
  int    hist_count;
  int    encode_count;
  int    output_count;
  int    block_count;
  int    model_encode_cycles;
  int    model_hist_cycles;
  int    total_bytes;

  int hist_end_index [MAX_BLOCKS];
  int encode_start_index [MAX_BLOCKS + 1];
  int output_start_index [MAX_BLOCKS + 1];

  // Run state
  string       test_name;
  string       next_case;
  int          seed;
  logic        backpressure;
  logic        reset_test;
  logic        in_abort;
  logic        failed;
  phase_t      phase;
  int          cycle;
  int          cycle_limit;
  int          idle_cycles;
  int          drain_cycles;
  int          reset_remaining;
  logic        reset_request;
  logic        rst_prev;
  int          cycles_since_reset;
  logic        hist_ready_seen;
  int          hist_closed_left;

  int          hist_index;
  int          encode_index;
  int          output_index;
  logic        hist_offer;
  logic        encode_offer;
  int          hist_gap;
  int          encode_gap;
  ready_mode_t ready_mode;
  int          ready_left;
  logic        hold_ready_low;
  int          hold_cycles;
  int          build_wait;

  logic        output_stalled;
  logic [63:0] stalled_data;
  logic [7:0]  stalled_keep;
  logic        stalled_last;

  int          hist_blocks_done;
  int          encode_blocks_done;
  int          output_blocks_done;
  logic        hist_in_block;
  int          hist_start_cycle [MAX_BLOCKS];
  int          hist_end_cycle [MAX_BLOCKS];
  int          trailer_cycle [MAX_BLOCKS];

  int          trigger_hist_index;
  int          trigger_encode_index;
  int          trigger_output_index;

  task automatic fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL %s", reason);
    end
    failed = 1'b1;
    $finish;
  endtask

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
    end else begin
      $fclose(handle);
    end
  endtask

  // Case loading
  task automatic load_case(input string name);
    string directory;
    int blocks_seen;

    case_name = name;
    directory = {"tests/cases/", name, "/"};
    require_file({directory, "info.hex"});
    require_file({directory, "hist.hex"});
    require_file({directory, "enc.hex"});
    require_file({directory, "out.hex"});
    if (failed) begin
      return;
    end

    foreach (case_info[i]) begin
      case_info[i] = '0;
    end
    $readmemh({directory, "info.hex"}, case_info);
    hist_count = int'(case_info[0]);
    encode_count = int'(case_info[1]);
    output_count = int'(case_info[2]);
    block_count = int'(case_info[3]);
    model_encode_cycles = int'(case_info[4]);
    model_hist_cycles = int'(case_info[5]);
    total_bytes = int'(case_info[6]);
    if (hist_count < 2 || hist_count >= HIST_DEPTH || encode_count < 1 || encode_count >= ENCODE_DEPTH
        || output_count < 1 || output_count >= OUTPUT_DEPTH || block_count < 1 || block_count > MAX_BLOCKS
        || total_bytes < 1) begin
      fail($sformatf("%s: info.hex counts out of range", name));
      return;
    end

    // Ones in the pad bits mark words that the file did not write
    foreach (hist_mem[i]) begin
      hist_mem[i] = '1;
    end
    foreach (encode_mem[i]) begin
      encode_mem[i] = '1;
    end
    foreach (output_mem[i]) begin
      output_mem[i] = '1;
    end
    $readmemh({directory, "hist.hex"}, hist_mem);
    $readmemh({directory, "enc.hex"}, encode_mem);
    $readmemh({directory, "out.hex"}, output_mem);
    if (hist_mem[hist_count - 1][39:38] != 2'b00 || hist_mem[hist_count][39:38] == 2'b00) begin
      fail($sformatf("%s: hist.hex length differs from info.hex", name));
    end
    if (encode_mem[encode_count - 1][39:38] != 2'b00 || encode_mem[encode_count][39:38] == 2'b00) begin
      fail($sformatf("%s: enc.hex length differs from info.hex", name));
    end
    if (output_mem[output_count - 1][79:73] != 7'd0 || output_mem[output_count][79:73] == 7'd0) begin
      fail($sformatf("%s: out.hex length differs from info.hex", name));
    end

    // Block boundaries
    blocks_seen = 0;
    for (int i = 0; i < hist_count; i++) begin
      if (hist_mem[i][39:38] != 2'b00) begin
        fail($sformatf("%s: hist.hex line %0d malformed", name, i));
      end
      if (!hist_mem[i][37] && hist_mem[i][36]) begin
        if (blocks_seen < MAX_BLOCKS) begin
          hist_end_index[blocks_seen] = i;
        end
        blocks_seen++;
      end
    end
    if (blocks_seen != block_count) begin
      fail($sformatf("%s: hist.hex has %0d blocks, info.hex %0d", name, blocks_seen, block_count));
    end

    blocks_seen = 0;
    encode_start_index[0] = 0;
    for (int i = 0; i < encode_count; i++) begin
      if (encode_mem[i][39:37] != 3'b000) begin
        fail($sformatf("%s: enc.hex line %0d malformed", name, i));
      end
      if (encode_mem[i][36] && blocks_seen < MAX_BLOCKS) begin
        blocks_seen++;
        encode_start_index[blocks_seen] = i + 1;
      end
    end
    if (blocks_seen != block_count) begin
      fail($sformatf("%s: enc.hex has %0d blocks, info.hex %0d", name, blocks_seen, block_count));
    end

    blocks_seen = 0;
    output_start_index[0] = 0;
    for (int i = 0; i < output_count; i++) begin
      if (output_mem[i][79:73] != 7'd0) begin
        fail($sformatf("%s: out.hex line %0d malformed", name, i));
      end
      if (output_mem[i][72] && blocks_seen < MAX_BLOCKS) begin
        blocks_seen++;
        output_start_index[blocks_seen] = i + 1;
      end
    end
    if (blocks_seen != block_count) begin
      fail($sformatf("%s: out.hex has %0d packets, info.hex %0d", name, blocks_seen, block_count));
    end
    $display("case %s: %0d blocks, %0d hist, %0d enc and %0d out beats", name, block_count, hist_count, encode_count,
             output_count);
  endtask

  task automatic clear_progress();
    hist_index = 0;
    encode_index = 0;
    output_index = 0;
    hist_offer = 1'b0;
    encode_offer = 1'b0;
    hist_blocks_done = 0;
    encode_blocks_done = 0;
    output_blocks_done = 0;
    hist_in_block = 1'b0;
    idle_cycles = 0;
    cycle_limit = cycle + 100000 + 10 * (hist_count + encode_count + output_count) + 5000 * block_count;
  endtask

  // Reset points inside the last block of reset_abort
  task automatic set_triggers();
    int last;
    int first_hist;

    last = block_count - 1;
    first_hist = (last == 0) ? 0 : hist_end_index[last - 1] + 1;
    trigger_hist_index = first_hist + (hist_end_index[last] - first_hist + 1) / 2;
    trigger_encode_index = encode_start_index[last] + (encode_count - encode_start_index[last]) / 2;
    trigger_output_index = output_start_index[last] + (output_count - output_start_index[last]) / 2;
  endtask

  // R4: random input gaps and output stalls in the backpressure run
  task automatic decide_offer(inout int gap, output logic offer);
    offer = 1'b1;
    if (backpressure) begin
      if (gap > 0) begin
        gap--;
        offer = 1'b0;
      end else if ($urandom_range(199, 0) == 0) begin
        gap = int'($urandom_range(400, 50));
        offer = 1'b0;
      end else begin
        offer = ($urandom_range(3, 0) != 0);
      end
    end
  endtask

  task automatic decide_ready(output logic ready);
    int pick;

    if (ready_left == 0) begin
      pick = int'($urandom_range(19, 0));
      if (pick == 0) begin
        ready_mode = READY_LOW;
        ready_left = int'($urandom_range(2000, 200));
      end else if (pick < 8) begin
        ready_mode = READY_HIGH;
        ready_left = int'($urandom_range(300, 20));
      end else begin
        ready_mode = READY_RANDOM;
        ready_left = int'($urandom_range(200, 20));
      end
    end
    ready_left--;

    case (ready_mode)
      READY_HIGH: ready = 1'b1;
      READY_LOW: ready = 1'b0;
      default: ready = $urandom_range(1, 0) == 1;
    endcase
  endtask

  // Port checks, on the outputs that the coming edge will sample
  task automatic check_outputs();
    logic internal_reset;

    internal_reset = !rst_prev;

    // R5 R7: readies and tvalid low in every cycle of the internal reset
    if (internal_reset) begin
      if (s_hist_tready || s_enc_tready || m_out_tvalid) begin
        fail($sformatf("cycle %0d: internal reset but s_hist_tready %0d s_enc_tready %0d m_out_tvalid %0d",
                       cycle, s_hist_tready, s_enc_tready, m_out_tvalid));
      end
      cycles_since_reset = 0;
      hist_ready_seen = 1'b0;
      hist_closed_left = 0;
    end else begin
      if (cycles_since_reset < 1000000) begin
        cycles_since_reset++;
      end
      if (s_hist_tready && !hist_ready_seen && cycles_since_reset <= CLEAR_CYCLES) begin
        fail($sformatf("s_hist_tready up %0d cycles after reset, during the histogram clear", cycles_since_reset));
      end
      if (s_hist_tready) begin
        hist_ready_seen = 1'b1;
      end
      if (!hist_ready_seen && cycles_since_reset >= HIST_READY_LIMIT) begin
        fail($sformatf("s_hist_tready still low %0d cycles after reset", cycles_since_reset));
      end
    end

    // R12: s_hist closed while the builder reads out the previous block
    if (hist_closed_left > 0) begin
      if (s_hist_tready) begin
        fail($sformatf("cycle %0d: s_hist_tready up %0d cycles after block %0d's TLAST, inside the %0d-cycle readout",
                       cycle, HIST_READOUT_CYCLES - hist_closed_left + 1, hist_blocks_done - 1,
                       HIST_READOUT_CYCLES));
      end
      hist_closed_left--;
    end

    // R2 R13: s_enc_tready only once the block's table can exist, so it is low from the cycle after each
    // encode TLAST until the block's trailer has left
    if (s_enc_tready && !(hist_blocks_done > encode_blocks_done && output_blocks_done >= encode_blocks_done)) begin
      fail($sformatf("cycle %0d: s_enc_tready for block %0d before its table (hist blocks %0d, trailers %0d)",
                     cycle, encode_blocks_done, hist_blocks_done, output_blocks_done));
    end

    // R7: no output word before the block's first encode beat
    if (m_out_tvalid && !internal_reset) begin
      if (output_blocks_done >= block_count) begin
        fail($sformatf("cycle %0d: m_out_tvalid after the last expected trailer (%0d beats)", cycle, output_count));
      end else if (encode_index <= encode_start_index[output_blocks_done]) begin
        fail($sformatf("cycle %0d: m_out_tvalid for block %0d before any of its encode beats", cycle,
                       output_blocks_done));
      end
    end

    // AXI hold on m_out
    if (output_stalled && !internal_reset) begin
      if (!m_out_tvalid) begin
        fail($sformatf("m_out beat %0d: tvalid dropped while tready was low", output_index));
      end else if (m_out_tdata != stalled_data || m_out_tkeep != stalled_keep || m_out_tlast != stalled_last) begin
        fail($sformatf("m_out beat %0d: tdata/tkeep/tlast changed while tready was low", output_index));
      end
    end
  endtask

  // Input drive for the coming edge
  task automatic drive_inputs();
    logic offer;
    logic ready;

    if (phase == PHASE_RESET) begin
      if (reset_remaining > 0) begin
        rst_n = 1'b0;
        reset_remaining--;
      end else begin
        rst_n = 1'b1;
        phase = PHASE_RUN;
        hold_ready_low = 1'b0;
      end
    end else begin
      rst_n = !reset_request;
    end

    // R2: the first beat of each stream is offered from the cycle that releases rst_n
    if (phase == PHASE_RUN) begin
      if (!hist_offer && hist_index < hist_count) begin
        decide_offer(hist_gap, offer);
        hist_offer = offer;
      end
      if (!encode_offer && encode_index < encode_count) begin
        decide_offer(encode_gap, offer);
        encode_offer = offer;
      end
    end else begin
      hist_offer = 1'b0;
      encode_offer = 1'b0;
    end

    if (hist_offer) begin
      {s_hist_tuser, s_hist_tlast, s_hist_tkeep, s_hist_tdata} = hist_mem[hist_index][37:0];
    end else begin
      {s_hist_tuser, s_hist_tlast, s_hist_tkeep, s_hist_tdata} = {6'($urandom), $urandom};
    end
    s_hist_tvalid = hist_offer;

    if (encode_offer) begin
      {s_enc_tlast, s_enc_tkeep, s_enc_tdata} = encode_mem[encode_index][36:0];
    end else begin
      {s_enc_tlast, s_enc_tkeep, s_enc_tdata} = {5'($urandom), $urandom};
    end
    s_enc_tvalid = encode_offer;

    if (hold_ready_low) begin
      m_out_tready = 1'b0;
    end else if (backpressure && phase == PHASE_RUN) begin
      decide_ready(ready);
      m_out_tready = ready;
    end else begin
      m_out_tready = 1'b1;
    end
  endtask

  // Transfers on the coming edge
  task automatic handle_hist();
    logic [39:0] beat;

    beat = hist_mem[hist_index];
    if (!beat[37]) begin
      if (!hist_in_block) begin
        hist_in_block = 1'b1;
        hist_start_cycle[hist_blocks_done] = cycle;
      end
      if (beat[36]) begin
        hist_closed_left = HIST_READOUT_CYCLES;
        hist_end_cycle[hist_blocks_done] = cycle;
        hist_blocks_done++;
        hist_in_block = 1'b0;
      end
    end
    hist_index++;
    hist_offer = 1'b0;
  endtask

  task automatic handle_encode();
    if (encode_mem[encode_index][36]) begin
      encode_blocks_done++;
    end
    encode_index++;
    encode_offer = 1'b0;
  endtask

  // R1: every block's packet, its table and its trailer's base, length and order included, is compared here
  task automatic handle_output();
    logic [79:0] expected;
    int          beat_in_block;

    if (output_index >= output_count) begin
      fail($sformatf("m_out beat %0d beyond the %0d expected", output_index, output_count));
      return;
    end
    expected = output_mem[output_index];
    beat_in_block = output_index - output_start_index[output_blocks_done];

    if (m_out_tkeep != expected[71:64]) begin
      fail($sformatf("m_out beat %0d (block %0d beat %0d): tkeep %h, expected %h", output_index,
                     output_blocks_done, beat_in_block, m_out_tkeep, expected[71:64]));
    end else if (m_out_tlast != expected[72]) begin
      fail($sformatf("m_out beat %0d (block %0d beat %0d): tlast %0d, expected %0d", output_index,
                     output_blocks_done, beat_in_block, m_out_tlast, expected[72]));
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (expected[64 + i] && m_out_tdata[8 * i +: 8] != expected[8 * i +: 8]) begin
          fail($sformatf("m_out beat %0d (block %0d beat %0d): tdata %h, expected %h", output_index,
                         output_blocks_done, beat_in_block, m_out_tdata, expected[63:0]));
          break;
        end
      end
    end

    if (expected[72]) begin
      trailer_cycle[output_blocks_done] = cycle;
      output_blocks_done++;
    end
    output_index++;
  endtask

  task automatic handle_transfers();
    logic hist_fire;
    logic encode_fire;
    logic output_fire;

    hist_fire = s_hist_tvalid && s_hist_tready;
    encode_fire = s_enc_tvalid && s_enc_tready;
    output_fire = m_out_tvalid && m_out_tready;

    if (hist_fire) begin
      handle_hist();
    end
    if (encode_fire) begin
      handle_encode();
    end
    if (output_fire) begin
      handle_output();
    end

    output_stalled = m_out_tvalid && !m_out_tready;
    stalled_data = m_out_tdata;
    stalled_keep = m_out_tkeep;
    stalled_last = m_out_tlast;

    // R4: watchdog
    if (hist_fire || encode_fire || output_fire) begin
      idle_cycles = 0;
    end else begin
      idle_cycles++;
    end
    if (idle_cycles >= IDLE_LIMIT || cycle >= cycle_limit) begin
      fail($sformatf("watchdog at cycle %0d: %0d idle cycles, hist %0d/%0d, enc %0d/%0d, out %0d/%0d", cycle,
                     idle_cycles, hist_index, hist_count, encode_index, encode_count, output_index, output_count));
    end
  endtask

  // Mid-run reset of reset_abort
  task automatic abandon_block();
    int last;

    last = block_count - 1;
    case (test_name)
      "reset_hist": begin
        if (hist_blocks_done != last || !hist_in_block) begin
          fail("reset_hist: reset missed the histogram pass");
        end
      end
      "reset_build": begin
        if (hist_blocks_done != block_count || encode_index != encode_start_index[last] || s_hist_tready) begin
          fail("reset_build: reset missed the table build");
        end
      end
      "reset_encode": begin
        if (encode_blocks_done != last || encode_index <= encode_start_index[last]) begin
          fail("reset_encode: reset missed the encode pass");
        end
      end
      default: begin
        if (output_blocks_done != last || output_index <= output_start_index[last] || !m_out_tvalid) begin
          fail("reset_output: no beat of the block waiting at reset");
        end
      end
    endcase
    $display("reset at cycle %0d in %s: hist %0d/%0d, enc %0d/%0d, out %0d/%0d", cycle, test_name, hist_index,
             hist_count, encode_index, encode_count, output_index, output_count);

    reset_request = 1'b0;
    in_abort = 1'b0;
    load_case("reset_after");
    clear_progress();
    phase = PHASE_RESET;
    reset_remaining = RESET_CYCLES - 1;
  endtask

  task automatic update_triggers();
    if (reset_request) begin
      abandon_block();
      return;
    end

    case (test_name)
      "reset_hist": begin
        reset_request = hist_index >= trigger_hist_index;
      end
      "reset_build": begin
        if (hist_blocks_done == block_count && output_blocks_done >= block_count - 1) begin
          build_wait++;
        end
        reset_request = build_wait >= BUILD_DELAY;
      end
      "reset_encode": begin
        reset_request = encode_index >= trigger_encode_index;
      end
      default: begin
        // R7: m_out_tready is held low so that the output FIFO is full when the reset comes
        if (!hold_ready_low && output_index >= trigger_output_index) begin
          hold_ready_low = 1'b1;
          hold_cycles = 0;
        end
        if (hold_ready_low) begin
          hold_cycles++;
        end
        reset_request = hold_cycles >= STALL_BEFORE_RESET;
      end
    endcase
  endtask

  // Cycle figures of a case
  task automatic finish_case();
    longint hist_sum;
    longint encode_sum;
    int     encode_start;
    logic   check_timing;
    real    symbols_per_cycle;
    real    hist_symbols_per_cycle;

    if (!s_hist_tready) begin
      fail($sformatf("%s: s_hist_tready low at the end of the case", case_name));
    end
    if (output_blocks_done != block_count) begin
      fail($sformatf("%0d packets, expected %0d", output_blocks_done, block_count));
    end

    hist_sum = 0;
    encode_sum = 0;
    for (int b = 0; b < block_count; b++) begin
      hist_sum += hist_end_cycle[b] - hist_start_cycle[b] + 1;
      encode_start = hist_end_cycle[b];
      if (b > 0 && trailer_cycle[b - 1] > encode_start) begin
        encode_start = trailer_cycle[b - 1];
      end
      encode_sum += trailer_cycle[b] - encode_start;
    end
    $display("%s: %0d blocks, %0d bytes, hist cycles %0d (model %0d), encode cycles %0d (model %0d)", case_name,
             block_count, total_bytes, hist_sum, model_hist_cycles, encode_sum, model_encode_cycles);

    if (case_name == "workload") begin
      symbols_per_cycle = real'(total_bytes) / real'(encode_sum);
      hist_symbols_per_cycle = real'(total_bytes) / real'(hist_sum);
      $display("FIGURE symbols_per_cycle %0.4f", symbols_per_cycle);
      $display("FIGURE hist_symbols_per_cycle %0.4f", hist_symbols_per_cycle);
    end

    // R3 R8: cycle sums against the model, with inputs always valid and m_out_tready always 1
    // The model gives sums only, so the lengths case is held to the sum over its six blocks, which its
    // 64 KiB block dominates.
    check_timing = !backpressure;
    if (check_timing) begin
      // The model counts the beats that the histogram unit accepts and we count s_hist transfers, so TLAST
      // can be taken a few cycles early while the front end still holds up to three beats. The timed runs
      // measure 0 to 4 cycles under the model, so a block may be 8 cycles under it and 1 over.
      if (hist_sum < longint'(model_hist_cycles) - longint'(HIST_MARGIN_BELOW * block_count)
          || hist_sum > longint'(model_hist_cycles) + longint'(HIST_MARGIN_ABOVE * block_count)) begin
        fail($sformatf("hist cycles %0d, model %0d (%0d blocks, allowed %0d under and %0d over a block)",
                       hist_sum, model_hist_cycles, block_count, HIST_MARGIN_BELOW, HIST_MARGIN_ABOVE));
      end
      if ((encode_sum - longint'(model_encode_cycles)) * 20 > longint'(model_encode_cycles)
          || (longint'(model_encode_cycles) - encode_sum) * 20 > longint'(model_encode_cycles)) begin
        fail($sformatf("encode cycles %0d, model %0d (over 5%%)", encode_sum, model_encode_cycles));
      end
    end
  endtask

  task automatic update_phase();
    if (phase == PHASE_RUN && !in_abort && !reset_request && hist_index == hist_count && encode_index == encode_count
        && output_index == output_count) begin
      phase = PHASE_DRAIN;
      drain_cycles = 0;
    end else if (phase == PHASE_RUN && in_abort && output_index == output_count) begin
      fail($sformatf("%s: reset_abort finished before the reset", test_name));
    end

    if (phase == PHASE_DRAIN) begin
      drain_cycles++;
      if (drain_cycles >= DRAIN_CYCLES) begin
        finish_case();

        // A second case follows on the idle slice without a reset
        if (next_case != "") begin
          load_case(next_case);
          next_case = "";
          clear_progress();
          phase = PHASE_RUN;
        end else begin
          if (!failed) begin
            $display("BENCH PASS");
          end
          $finish;
        end
      end
    end
  endtask

  // Main loop
  initial begin
    failed = 1'b0;
    cycle = 0;
    rst_n = 1'b0;
    rst_prev = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_hist_tvalid = 1'b0;
    s_hist_tdata = '0;
    s_hist_tkeep = '0;
    s_hist_tuser = 1'b0;
    s_hist_tlast = 1'b0;
    s_enc_tvalid = 1'b0;
    s_enc_tdata = '0;
    s_enc_tkeep = '0;
    s_enc_tlast = 1'b0;
    m_out_tready = 1'b0;
    phase = PHASE_RESET;
    reset_remaining = RESET_CYCLES - 1;
    reset_request = 1'b0;
    cycles_since_reset = 0;
    hist_ready_seen = 1'b0;
    hist_closed_left = 0;
    hist_gap = 0;
    encode_gap = 0;
    ready_mode = READY_HIGH;
    ready_left = 0;
    hold_ready_low = 1'b0;
    hold_cycles = 0;
    build_wait = 0;
    drain_cycles = 0;
    output_stalled = 1'b0;
    stalled_data = '0;
    stalled_keep = '0;
    stalled_last = 1'b0;
    block_count = 1;
    hist_count = 0;
    encode_count = 0;
    output_count = 0;
    encode_start_index[0] = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("then=%s", next_case)) begin
      next_case = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    backpressure = test_name == "backpressure";
    reset_test = test_name == "reset_hist" || test_name == "reset_build" || test_name == "reset_encode"
        || test_name == "reset_output";
    in_abort = reset_test;
    $display("test %s, seed %0d", test_name, seed);
    case (test_name)
      "workload", "order0", "order1", "escapes", "lengths", "saturate", "backpressure", "overlap", "handover": begin
        load_case(test_name);
      end
      "reset_hist", "reset_build", "reset_encode", "reset_output": begin
        load_case("reset_abort");
        set_triggers();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    if (reset_test && next_case != "") begin
      fail($sformatf("%s takes no follow-on case", test_name));
    end
    clear_progress();

    forever begin
      @(negedge clk);
      cycle++;
      check_outputs();
      drive_inputs();
      handle_transfers();
      if (in_abort) begin
        update_triggers();
      end
      update_phase();
      rst_prev = rst_n;
    end
  end

endmodule
