// Output packer. We compact each step's words into emission order, append them
// to a partial beat and write the full beats to a 16-beat FIFO, up to two a
// cycle. The first drain step closes the partial beat with padding and the final
// states follow it, then the frequency section is read out of the table banks
// and the trailer closes the packet. The FIFO drains into the output register on
// m_out_tready alone, and the lanes are stalled ahead of time so that it never
// overflows.
module output_packer
  import hornero_rans_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  input  logic                        packer_advance,
  output logic                        packer_ready,
  input  logic [LANES-1:0][1:0]       lane_word_valid,
  input  logic [LANES-1:0][1:0][15:0] lane_word,
  input  logic [LANES-1:0]            lane_final_valid,
  input  logic [LANES-1:0][31:0]      lane_final_state,

  input  block_config_t               table_config,
  input  logic                        table_order,
  output logic                        header_read_active,
  output logic [3:0]                  header_read_enable,
  output logic [3:0][7:0]             header_read_address,
  input  logic [3:0][63:0]            bank_read_data,
  output logic                        header_done,

  output logic [63:0]                 m_out_tdata,
  output logic [7:0]                  m_out_tkeep,
  output logic                        m_out_tlast,
  output logic                        m_out_tvalid,
  input  logic                        m_out_tready
);

  localparam int STEP_WORDS = 2 * LANES;
  localparam int DRAIN_STEPS = STATES / LANES;
  localparam int DRAIN_BITS = $clog2(DRAIN_STEPS + 1);
  // The pointers wrap on their own, so the depth must be a power of two
  localparam int DEPTH = 16;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;

  // A padded beat holds short_words words (1 to 3), a full one has 0
  typedef struct packed {
    logic        last;
    logic [1:0]  short_words;
    logic [63:0] data;
  } fifo_beat_t;

  typedef enum logic [1:0] {
    PACK_WORDS,
    PACK_FLUSH,
    PACK_HEADER
  } pack_phase_t;

  pack_phase_t             phase;
  logic [COUNT_BITS-1:0]   fifo_count;
  logic                    skid_valid;
  logic [COUNT_BITS:0]     fifo_held;

  // Step strobe
  logic step_strobe;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_strobe <= 1'b0;
    end else begin
      step_strobe <= packer_advance;
    end
  end

  // Lane words in emission order
  logic [STEP_WORDS-1:0]       offered_valid;
  logic [STEP_WORDS-1:0][15:0] offered_word;

  for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : offer
    for (genvar half = 0; half < 2; half++) begin : half_word
      localparam int POSITION = 2 * (LANES - 1 - lane_index) + half;

      assign offered_valid[POSITION] = step_strobe & (lane_final_valid[lane_index] | lane_word_valid[lane_index][half]);
      assign offered_word[POSITION] = lane_final_valid[lane_index] ? lane_final_state[lane_index][16*half +: 16] : lane_word[lane_index][half];
    end
  end

  // Compaction
  // Each word moves down past the invalid words ahead of it, by 1, 2 and then 4
  // slots. Two valid words never land in the same slot, so no stage arbitrates.
  localparam int SHIFT_STAGES = $clog2(STEP_WORDS);

  logic [SHIFT_STAGES:0][STEP_WORDS-1:0]       shift_valid;
  logic [SHIFT_STAGES:0][STEP_WORDS-1:0][15:0] shift_word;
  logic [SHIFT_STAGES:0][STEP_WORDS-1:0][2:0]  shift_distance;
  logic [3:0]                                  offered_count;
  logic [STEP_WORDS-1:0][15:0]                 compact_word;

  always_comb begin
    offered_count = '0;
    for (int position = 0; position < STEP_WORDS; position++) begin
      offered_count = offered_count + 4'(offered_valid[position]);
    end
  end

  for (genvar position = 0; position < STEP_WORDS; position++) begin : distance
    always_comb begin
      shift_distance[0][position] = '0;
      for (int earlier = 0; earlier < position; earlier++) begin
        shift_distance[0][position] = shift_distance[0][position] + {2'd0, !offered_valid[earlier]};
      end
    end

    assign shift_valid[0][position] = offered_valid[position];
    assign shift_word[0][position] = offered_word[position];
  end

  for (genvar stage = 0; stage < SHIFT_STAGES; stage++) begin : shift
    for (genvar position = 0; position < STEP_WORDS; position++) begin : slot
      localparam int SOURCE = position + (1 << stage);
      logic stays;
      logic arrives;

      assign stays = shift_valid[stage][position] & ~shift_distance[stage][position][stage];

      if (SOURCE < STEP_WORDS) begin : upper
        assign arrives = shift_valid[stage][SOURCE] & shift_distance[stage][SOURCE][stage];
        assign shift_word[stage+1][position] = arrives ? shift_word[stage][SOURCE] : shift_word[stage][position];
        assign shift_distance[stage+1][position] = arrives ? shift_distance[stage][SOURCE] : shift_distance[stage][position];
      end else begin : top
        assign arrives = 1'b0;
        assign shift_word[stage+1][position] = shift_word[stage][position];
        assign shift_distance[stage+1][position] = shift_distance[stage][position];
      end

      assign shift_valid[stage+1][position] = stays | arrives;
    end
  end

  assign compact_word = shift_word[SHIFT_STAGES];

  // Step register
  logic                        step_valid;
  logic                        step_drain;
  logic [3:0]                  step_count;
  logic [STEP_WORDS-1:0][15:0] step_word;
  logic                        step_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= 1'b0;
      step_drain <= 1'b0;
    end else begin
      step_valid <= step_strobe;
      step_drain <= step_strobe & (|lane_final_valid);
    end
  end

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_strobe),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_count <= offered_count;
    step_word <= compact_word;
  end

  // Line: partial beat, then the step's words
  logic [2:0]             partial_count;
  logic [3:0][15:0]       partial_word;
  logic [DRAIN_BITS-1:0]  drain_count;
  logic                   last_drain;
  logic                   pad;
  logic [2:0]             fill;
  logic [1:0]             rotate;
  logic [7:0][15:0]       source_word;
  logic [3:0][1:0][15:0]  rotated_word;
  logic [3:0][15:0]       first_row;
  logic [3:0][15:0]       second_row;

  assign last_drain = step_valid & step_drain & (drain_count == DRAIN_BITS'(DRAIN_STEPS - 1));
  assign pad = step_valid & step_drain & (drain_count == '0) & (partial_count != '0);
  assign fill = pad ? 3'd4 : partial_count;
  assign rotate = fill[1:0];

  always_comb begin
    source_word = '0;
    for (int slot = 0; slot < STEP_WORDS; slot++) begin
      source_word[slot] = step_word[slot];
    end
  end

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      for (int half = 0; half < 2; half++) begin
        rotated_word[column][half] = source_word[4 * half + ((column - int'(rotate)) & 3)];
      end
    end
  end

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      if (3'(column) < partial_count) begin
        first_row[column] = partial_word[column];
      end else if (pad) begin
        first_row[column] = '0;
      end else begin
        first_row[column] = rotated_word[column][0];
      end

      if (3'(column) < fill) begin
        second_row[column] = rotated_word[column][0];
      end else begin
        second_row[column] = rotated_word[column][1];
      end
    end
  end

  // Full beats of the line
  logic       flush_write;
  logic       line_active;
  logic [3:0] line_total;
  logic [1:0] line_beats;
  logic [3:0] line_left;

  assign flush_write = (phase == PACK_FLUSH) & (fifo_held < (COUNT_BITS+1)'(DEPTH));
  assign line_active = step_valid | flush_write;
  assign line_total = 4'(fill) + (step_valid ? step_count : 4'd0);

  always_comb begin
    if (!line_active) begin
      line_beats = 2'd0;
    end else if (line_total >= 4'd8) begin
      line_beats = 2'd2;
    end else if (line_total >= 4'd4) begin
      line_beats = 2'd1;
    end else begin
      line_beats = 2'd0;
    end
  end

  assign line_left = line_total - {line_beats, 2'b00};

  // Partial beat
  always_ff @(posedge clk) begin
    if (reset) begin
      partial_count <= '0;
    end else if (line_active) begin
      partial_count <= line_left[2:0];
    end
  end

  for (genvar column = 0; column < 4; column++) begin : partial
    logic        load;
    logic        from_second;
    logic        partial_clk;
    logic [15:0] column_word;

    assign load = step_valid & ((line_beats != 2'd0) | (3'(column) >= fill));
    assign from_second = (line_beats == 2'd2) | ((line_beats == 2'd1) & (3'(column) >= fill));

    clock_gate u_partial_gate (
      .clk         (clk),
      .enable      (load),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
      column_word <= from_second ? rotated_word[column][1] : rotated_word[column][0];
    end

    assign partial_word[column] = column_word;
  end

  // Header readout
  logic             trailer_write;
  logic [7:0]       header_index;
  logic [7:0]       header_last_index;
  logic             header_issued_all;
  logic             header_issue_last;
  logic [5:0]       header_claim;
  logic             header_issue;
  logic             read_pending;
  logic             read_pending_last;
  logic             frequency_valid;
  logic             frequency_last;
  logic [3:0][12:0] frequency_word;
  logic             frequency_clk;

  assign header_last_index = table_order ? 8'd255 : 8'd7;
  assign header_issue_last = header_index == header_last_index;

  // Reads in flight are counted as FIFO entries, and the last read also claims the trailer's
  assign header_claim = 6'(fifo_held) + 6'(read_pending) + 6'(frequency_valid) + (header_issue_last ? 6'd2 : 6'd1);
  assign header_issue = (phase == PACK_HEADER) & ~header_issued_all & (header_claim <= 6'(DEPTH)) & ~reset;

  assign header_read_active = phase == PACK_HEADER;
  assign header_read_enable = {4{header_issue}};

  for (genvar bank = 0; bank < 4; bank++) begin : header_bank
    assign header_read_address[bank] = table_order ? header_index : {header_index[5:0], 2'(bank)};
  end

  always_ff @(posedge clk) begin
    if (reset || trailer_write) begin
      header_index <= '0;
      header_issued_all <= 1'b0;
    end else if (header_issue) begin
      header_index <= header_index + 8'd1;
      header_issued_all <= header_issue_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_pending_last <= 1'b0;
      frequency_valid <= 1'b0;
      frequency_last <= 1'b0;
      header_done <= 1'b0;
    end else begin
      read_pending <= header_issue;
      read_pending_last <= header_issue & header_issue_last;
      frequency_valid <= read_pending;
      frequency_last <= read_pending_last;
      header_done <= m_out_tvalid & m_out_tready & m_out_tlast;
    end
  end

  clock_gate u_frequency_gate (
    .clk         (clk),
    .enable      (read_pending),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (frequency_clk)
  );

  always_ff @(posedge frequency_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      frequency_word[bank] <= bank_read_data[bank][12:0];
    end
  end

  // The trailer goes in with the last frequency beat, while table_config is still this block's
  assign trailer_write = frequency_valid & frequency_last;

  // Packet phase and counters
  logic [17:0] word_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PACK_WORDS;
    end else begin
      case (phase)
        PACK_WORDS: begin
          if (last_drain) begin
            phase <= (line_left != 4'd0) ? PACK_FLUSH : PACK_HEADER;
          end
        end
        PACK_FLUSH: begin
          if (flush_write) begin
            phase <= PACK_HEADER;
          end
        end
        default: begin
          if (trailer_write) begin
            phase <= PACK_WORDS;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset || trailer_write) begin
      drain_count <= '0;
      word_count <= '0;
    end else if (step_valid && step_drain) begin
      drain_count <= drain_count + 1'b1;
    end else if (step_valid) begin
      word_count <= word_count + 18'(step_count);
    end
  end

  // FIFO write ports
  logic       first_write;
  logic       second_write;
  fifo_beat_t first_beat;
  fifo_beat_t second_beat;

  assign first_write = frequency_valid | (line_beats != 2'd0);
  assign second_write = trailer_write | (line_beats == 2'd2);

  always_comb begin
    first_beat.last = 1'b0;
    first_beat.short_words = pad ? partial_count[1:0] : 2'd0;
    if (frequency_valid) begin
      first_beat.data = {3'd0, frequency_word[3], 3'd0, frequency_word[2], 3'd0, frequency_word[1], 3'd0, frequency_word[0]};
    end else begin
      first_beat.data = first_row;
    end

    second_beat.last = trailer_write;
    second_beat.short_words = 2'd0;
    if (trailer_write) begin
      second_beat.data = {14'd0, word_count, 7'd0, table_order, table_config.length_minus_1, table_config.base};
    end else begin
      second_beat.data = second_row;
    end
  end

  // FIFO storage, even and odd entries each fed from one port
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] second_pointer;
  fifo_beat_t              even_beat;
  fifo_beat_t              odd_beat;
  fifo_beat_t              fifo_entry [DEPTH];

  assign second_pointer = write_pointer + 1'b1;
  assign even_beat = write_pointer[0] ? second_beat : first_beat;
  assign odd_beat = write_pointer[0] ? first_beat : second_beat;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : storage
    logic       load;
    logic       entry_clk;
    fifo_beat_t beat;

    assign load = (first_write & (write_pointer == POINTER_BITS'(entry))) | (second_write & (second_pointer == POINTER_BITS'(entry)));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= (entry % 2 == 0) ? even_beat : odd_beat;
    end

    assign fifo_entry[entry] = beat;
  end

  // FIFO pointers
  logic       fifo_pop;
  logic [1:0] write_count;

  assign write_count = 2'(first_write) + 2'(second_write);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(write_count);
      read_pointer <= read_pointer + POINTER_BITS'(fifo_pop);
      fifo_count <= fifo_count + COUNT_BITS'(write_count) - COUNT_BITS'(fifo_pop);
    end
  end

  // Lane stall
  logic [2:0] steps_in_flight;
  logic [6:0] step_claim;

  assign steps_in_flight = 3'(step_valid) + 3'(step_strobe) + 3'(packer_advance) + 3'(packer_ready);

  // Every step that may still arrive can bring two beats, the one allowed next included
  assign step_claim = 7'(fifo_held) + {3'd0, steps_in_flight, 1'b0} + 7'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      packer_ready <= 1'b0;
    end else begin
      packer_ready <= (phase == PACK_WORDS) & (step_claim <= 7'(DEPTH));
    end
  end

  // Output and skid registers
  // A beat popped while the output register is held stays in its FIFO entry,
  // which serves as the skid register. The entry is counted as held until the
  // beat moves on, so m_out_tready reaches nothing but these two registers.
  logic                    out_valid;
  logic                    out_load;
  logic                    out_take;
  logic [POINTER_BITS-1:0] out_pointer;
  fifo_beat_t              out_source;
  logic [7:0]              out_keep;
  logic                    out_clk;

  assign fifo_held = (COUNT_BITS+1)'(fifo_count) + (COUNT_BITS+1)'(skid_valid);
  assign fifo_pop = (fifo_count != '0) & ~skid_valid;
  assign out_load = ~out_valid | m_out_tready;
  assign out_take = out_load & (skid_valid | fifo_pop);
  assign out_pointer = skid_valid ? read_pointer - 1'b1 : read_pointer;
  assign out_source = fifo_entry[out_pointer];

  always_comb begin
    case (out_source.short_words)
      2'd1: out_keep = 8'h03;
      2'd2: out_keep = 8'h0F;
      2'd3: out_keep = 8'h3F;
      default: out_keep = 8'hFF;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= skid_valid | fifo_pop;
      skid_valid <= 1'b0;
    end else if (fifo_pop) begin
      skid_valid <= 1'b1;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_take),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    m_out_tdata <= out_source.data;
    m_out_tkeep <= out_keep;
    m_out_tlast <= out_source.last;
  end

  assign m_out_tvalid = out_valid & ~reset;

endmodule
