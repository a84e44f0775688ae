// Stream front end. On the histogram side we parse the configuration beat,
// map each data beat's bytes to symbols and contexts and hand the beat to the
// histogram unit, closing s_hist after a block until the builder has taken it.
// On the encode side each aligned word is held until the next one arrives, because
// lane 0's context is byte 3 of the next word, and then written to the lookup
// window, followed by the drain beats after the block's first word.
module stream_front_end
  import hornero_rans_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  input  logic [31:0]               s_hist_tdata,
  input  logic [3:0]                s_hist_tkeep,
  input  logic                      s_hist_tuser,
  input  logic                      s_hist_tlast,
  input  logic                      s_hist_tvalid,
  output logic                      s_hist_tready,

  input  logic [31:0]               s_enc_tdata,
  input  logic [3:0]                s_enc_tkeep,
  input  logic                      s_enc_tlast,
  input  logic                      s_enc_tvalid,
  output logic                      s_enc_tready,

  output logic                      hist_update_valid,
  output logic [3:0]                hist_update_mask,
  output logic [3:0][4:0]           hist_update_context,
  output logic [3:0][4:0]           hist_update_symbol,
  input  logic                      hist_update_ready,
  input  logic                      hist_clear_done,
  output logic                      hist_block_done,
  output block_config_t             hist_block_config,
  input  logic                      hist_block_taken,

  input  logic                      table_ready,
  input  block_config_t             table_config,
  output logic                      window_write,
  output lane_request_t [LANES-1:0] window_request,
  output logic                      window_drain,
  input  logic                      window_ready,
  output logic                      encode_intake_done
);

  localparam int PARTS = 4 / LANES;
  localparam int DRAINS = STATES / LANES;
  localparam int DRAIN_BITS = $clog2(DRAINS + 1);

  typedef struct packed {
    logic        escape;
    logic [4:0]  symbol;
  } mapped_byte_t;

  typedef struct packed {
    logic        last;
    logic        user;
    logic [3:0]  keep;
    logic [31:0] data;
  } hist_beat_t;

  typedef struct packed {
    logic        last;
    logic [3:0]  keep;
    logic [31:0] data;
  } encode_beat_t;

  function automatic mapped_byte_t map_byte(input logic [7:0] value, input logic [7:0] base);
    logic [7:0] offset;
    offset = value - base;
    map_byte.escape = offset > 8'd30;
    map_byte.symbol = map_byte.escape ? 5'd31 : offset[4:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Histogram stream intake

  logic       hist_take;
  logic       hist_closed;
  logic       hist_closed_next;
  hist_beat_t hist_in;
  hist_beat_t hist_beat;
  logic       hist_beat_valid;
  logic       hist_beat_ready;

  assign hist_take = s_hist_tvalid & s_hist_tready;

  // The port closes on the data beat with TLAST and reopens when the builder takes the block
  assign hist_closed_next = (hist_closed & ~hist_block_taken) | (hist_take & s_hist_tlast & ~s_hist_tuser);

  always_ff @(posedge clk) begin
    if (reset) begin
      hist_closed <= 1'b0;
    end else begin
      hist_closed <= hist_closed_next;
    end
  end

  assign hist_in.last = s_hist_tlast;
  assign hist_in.user = s_hist_tuser;
  assign hist_in.keep = s_hist_tkeep;
  assign hist_in.data = s_hist_tdata;

  stream_skid_buffer #(
    .WIDTH ($bits(hist_beat_t))
  ) u_hist_skid (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .open_next (hist_clear_done & ~hist_closed_next),
    .in_valid  (s_hist_tvalid),
    .in_ready  (s_hist_tready),
    .in_data   (hist_in),
    .out_valid (hist_beat_valid),
    .out_ready (hist_beat_ready),
    .out_data  (hist_beat)
  );

  // Beat parsing
  logic                 update_free;
  logic                 config_take;
  logic                 data_take;
  logic                 hist_in_block;
  block_config_t        hist_config;
  logic [4:0]           previous_symbol;
  logic [3:0][4:0]      beat_symbol;
  logic [4:0]           beat_last_symbol;
  logic                 update_last;
  logic [4:0]           update_context_0;

  assign update_free = ~hist_update_valid | hist_update_ready;
  assign hist_beat_ready = hist_beat.user | update_free;
  assign config_take = hist_beat_valid & hist_beat.user;
  assign data_take = hist_beat_valid & ~hist_beat.user & update_free;

  always_comb begin
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      beat_symbol[byte_index] = map_byte(hist_beat.data[8*byte_index +: 8], hist_config.base).symbol;
    end
  end

  always_comb begin
    beat_last_symbol = previous_symbol;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      if (hist_beat.keep[byte_index]) begin
        beat_last_symbol = beat_symbol[byte_index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hist_in_block <= 1'b0;
      previous_symbol <= '0;
    end else if (data_take) begin
      hist_in_block <= ~hist_beat.last;
      previous_symbol <= hist_beat.last ? 5'd0 : beat_last_symbol;
    end
  end

  // A configuration beat inside a block is dropped
  logic hist_config_clk;

  clock_gate u_hist_config_gate (
    .clk         (clk),
    .enable      (config_take & ~hist_in_block),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (hist_config_clk)
  );

  always_ff @(posedge hist_config_clk) begin
    if (reset) begin
      hist_config <= '0;
    end else begin
      hist_config.base <= hist_beat.data[7:0];
      hist_config.length_minus_1 <= hist_beat.data[23:8];
      hist_config.order_mode <= hist_beat.data[25:24];
    end
  end

  // Update register towards the histogram unit
  always_ff @(posedge clk) begin
    if (reset) begin
      hist_update_valid <= 1'b0;
    end else begin
      hist_update_valid <= data_take | (hist_update_valid & ~hist_update_ready);
    end
  end

  logic update_clk;

  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (data_take),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    hist_update_mask <= hist_beat.keep;
    hist_update_symbol <= beat_symbol;
    update_context_0 <= previous_symbol;
    update_last <= hist_beat.last;
  end

  always_comb begin
    hist_update_context[0] = update_context_0;
    for (int byte_index = 1; byte_index < 4; byte_index++) begin
      hist_update_context[byte_index] = hist_update_symbol[byte_index - 1];
    end
  end

  // Block handover to the builder
  always_ff @(posedge clk) begin
    if (reset) begin
      hist_block_done <= 1'b0;
    end else if (hist_block_taken) begin
      hist_block_done <= 1'b0;
    end else if (hist_update_valid & hist_update_ready & update_last) begin
      hist_block_done <= 1'b1;
    end
  end

  assign hist_block_config = hist_config;

  // ---------------------------------------------------------------------------
  // Encode stream intake

  logic         encode_take;
  logic         encode_closed;
  logic         encode_closed_next;
  encode_beat_t encode_in;
  encode_beat_t encode_beat;
  logic         encode_beat_valid;
  logic         encode_beat_ready;

  assign encode_take = s_enc_tvalid & s_enc_tready;

  // After TLAST the port waits for table_ready to fall and rise again
  assign encode_closed_next = (encode_closed & table_ready) | (encode_take & s_enc_tlast);

  always_ff @(posedge clk) begin
    if (reset) begin
      encode_closed <= 1'b0;
    end else begin
      encode_closed <= encode_closed_next;
    end
  end

  assign encode_in.last = s_enc_tlast;
  assign encode_in.keep = s_enc_tkeep;
  assign encode_in.data = s_enc_tdata;

  stream_skid_buffer #(
    .WIDTH ($bits(encode_beat_t))
  ) u_encode_skid (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .open_next (table_ready & ~encode_closed_next),
    .in_valid  (s_enc_tvalid),
    .in_ready  (s_enc_tready),
    .in_data   (encode_in),
    .out_valid (encode_beat_valid),
    .out_ready (encode_beat_ready),
    .out_data  (encode_beat)
  );

  // Hold register and window register control
  logic                  hold_valid;
  logic                  hold_part;
  logic                  hold_last;
  logic [3:0]            hold_keep;
  logic [31:0]           hold_data;
  logic                  hold_load;
  logic                  hold_release;
  logic                  window_valid;
  logic                  window_final;
  logic [LANES-1:0]      window_lane_valid;
  logic                  window_free;
  logic                  drain_load;
  logic                  beat_load;
  logic [DRAIN_BITS-1:0] drain_count;

  assign window_free = ~window_valid | window_ready;
  assign drain_load = window_free & (drain_count != '0);

  // Lane 0 of the lowest part needs the next word, unless this is the block's first word
  assign beat_load = window_free & (drain_count == '0) & hold_valid & (hold_part | hold_last | encode_beat_valid);
  assign hold_release = beat_load & ~hold_part;
  assign encode_beat_ready = ~hold_valid | hold_release;
  assign hold_load = encode_beat_valid & encode_beat_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
    end else if (hold_load | hold_release) begin
      hold_valid <= hold_load;
    end
  end

  if (PARTS == 1) begin : single_part
    assign hold_part = 1'b0;
  end else begin : split_parts
    always_ff @(posedge clk) begin
      if (reset) begin
        hold_part <= 1'b0;
      end else if (hold_load) begin
        hold_part <= 1'b1;
      end else if (beat_load) begin
        hold_part <= 1'b0;
      end
    end
  end

  logic hold_clk;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_last <= encode_beat.last;
    hold_keep <= encode_beat.keep;
    hold_data <= encode_beat.data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_count <= '0;
    end else if (drain_load) begin
      drain_count <= drain_count - 1'b1;
    end else if (beat_load & ~hold_part & hold_last) begin
      drain_count <= DRAIN_BITS'(DRAINS);
    end
  end

  // Symbols and contexts of the held word
  mapped_byte_t [3:0] hold_mapped;
  logic [4:0]         next_symbol;
  logic [3:0][4:0]    byte_context;

  always_comb begin
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      hold_mapped[byte_index] = map_byte(hold_data[8*byte_index +: 8], table_config.base);
    end
    next_symbol = map_byte(encode_beat.data[31:24], table_config.base).symbol;
  end

  always_comb begin
    byte_context[0] = hold_last ? 5'd0 : next_symbol;
    for (int byte_index = 1; byte_index < 4; byte_index++) begin
      byte_context[byte_index] = hold_mapped[byte_index - 1].symbol;
    end
  end

  // Window register
  logic [LANES-1:0]      window_escape;
  logic [LANES-1:0][4:0] window_context;
  logic [LANES-1:0][4:0] window_symbol;
  logic [LANES-1:0][7:0] window_raw;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= 1'b0;
      window_drain <= 1'b0;
      window_final <= 1'b0;
      window_lane_valid <= '0;
    end else if (window_free) begin
      window_valid <= drain_load | beat_load;
      window_drain <= drain_load;
      window_final <= drain_load & (drain_count == DRAIN_BITS'(1));
      for (int lane_index = 0; lane_index < LANES; lane_index++) begin
        window_lane_valid[lane_index] <= beat_load & hold_keep[int'(hold_part) * LANES + lane_index];
      end
    end
  end

  logic window_clk;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (beat_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int lane_index = 0; lane_index < LANES; lane_index++) begin
      window_escape[lane_index] <= hold_mapped[int'(hold_part) * LANES + lane_index].escape;
      window_context[lane_index] <= byte_context[int'(hold_part) * LANES + lane_index];
      window_symbol[lane_index] <= hold_mapped[int'(hold_part) * LANES + lane_index].symbol;
      window_raw[lane_index] <= hold_data[8*(int'(hold_part) * LANES + lane_index) +: 8];
    end
  end

  always_comb begin
    for (int lane_index = 0; lane_index < LANES; lane_index++) begin
      window_request[lane_index].valid = window_lane_valid[lane_index];
      window_request[lane_index].escape = window_escape[lane_index];
      window_request[lane_index].context_id = window_context[lane_index];
      window_request[lane_index].symbol = window_symbol[lane_index];
      window_request[lane_index].raw_byte = window_raw[lane_index];
    end
  end

  assign window_write = window_valid & window_ready;
  assign encode_intake_done = window_write & window_final;

endmodule
