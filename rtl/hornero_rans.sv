// HORNERO-RANS encoder slice: four-lane adaptive order-0/order-1 rANS encoder.
// The histogram pass counts a block, the table builder normalizes it into the
// table banks, and the encode pass looks each byte up and codes it in one of 32
// interleaved states. The output packer sends words, states and the table.
module hornero_rans
  import hornero_rans_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] s_hist_tdata,
  input  logic [3:0]  s_hist_tkeep,
  input  logic        s_hist_tuser,
  input  logic        s_hist_tlast,
  input  logic        s_hist_tvalid,
  output logic        s_hist_tready,

  input  logic [31:0] s_enc_tdata,
  input  logic [3:0]  s_enc_tkeep,
  input  logic        s_enc_tlast,
  input  logic        s_enc_tvalid,
  output logic        s_enc_tready,

  output logic [63:0] m_out_tdata,
  output logic [7:0]  m_out_tkeep,
  output logic        m_out_tlast,
  output logic        m_out_tvalid,
  input  logic        m_out_tready,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Reset
  logic reset;

  reset_register u_reset (
    .clk    (clk),
    .rst_n  (rst_n),
    .reset  (reset)
  );

  // Stitched in the layout
  assign scan_out = '0;

  // Histogram side
  logic                 hist_update_valid;
  logic [3:0]           hist_update_mask;
  logic [3:0][4:0]      hist_update_context;
  logic [3:0][4:0]      hist_update_symbol;
  logic                 hist_update_ready;
  logic                 hist_clear_done;
  logic                 hist_idle;
  logic                 hist_block_done;
  block_config_t        hist_block_config;
  logic                 hist_block_taken;
  logic                 readout_valid;
  logic [4:0]           readout_context;
  logic [2:0]           readout_word;
  logic                 readout_data_valid;
  logic [63:0]          readout_data;

  // Table build and banks
  logic                 build_active;
  logic                 table_write_valid;
  logic [3:0]           table_write_banks;
  logic [7:0]           table_write_address;
  table_entry_t         table_write_entry;
  logic                 table_ready;
  block_config_t        table_config;
  logic                 table_order;
  logic                 encode_intake_done;
  logic                 header_done;
  logic [3:0]           bank_enable;
  logic [3:0]           bank_write;
  logic [3:0][7:0]      bank_address;
  logic [3:0][63:0]     bank_read_data;

  // Lookup window and lanes
  logic                       window_write;
  lane_request_t [LANES-1:0]  window_request;
  logic                       window_drain;
  logic                       window_ready;
  logic [3:0]                 lookup_read_enable;
  logic [3:0][7:0]            lookup_read_address;
  logic                       packer_ready;
  logic [LANES-1:0]           lane_advance;
  logic                       packer_advance;
  lane_step_t [LANES-1:0]     lane_step;
  logic                       step_drain;
  logic [LANES-1:0][1:0]      lane_word_valid;
  logic [LANES-1:0][1:0][15:0] lane_word;
  logic [LANES-1:0]           lane_final_valid;
  logic [LANES-1:0][31:0]     lane_final_state;

  // Header readout
  logic                 header_read_active;
  logic [3:0]           header_read_enable;
  logic [3:0][7:0]      header_read_address;

  stream_front_end #(
    .LANES (LANES)
  ) u_front_end (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .s_hist_tdata        (s_hist_tdata),
    .s_hist_tkeep        (s_hist_tkeep),
    .s_hist_tuser        (s_hist_tuser),
    .s_hist_tlast        (s_hist_tlast),
    .s_hist_tvalid       (s_hist_tvalid),
    .s_hist_tready       (s_hist_tready),
    .s_enc_tdata         (s_enc_tdata),
    .s_enc_tkeep         (s_enc_tkeep),
    .s_enc_tlast         (s_enc_tlast),
    .s_enc_tvalid        (s_enc_tvalid),
    .s_enc_tready        (s_enc_tready),
    .hist_update_valid   (hist_update_valid),
    .hist_update_mask    (hist_update_mask),
    .hist_update_context (hist_update_context),
    .hist_update_symbol  (hist_update_symbol),
    .hist_update_ready   (hist_update_ready),
    .hist_clear_done     (hist_clear_done),
    .hist_block_done     (hist_block_done),
    .hist_block_config   (hist_block_config),
    .hist_block_taken    (hist_block_taken),
    .table_ready         (table_ready),
    .table_config        (table_config),
    .window_write        (window_write),
    .window_request      (window_request),
    .window_drain        (window_drain),
    .window_ready        (window_ready),
    .encode_intake_done  (encode_intake_done)
  );

  histogram_unit u_histogram (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .update_valid        (hist_update_valid),
    .update_mask         (hist_update_mask),
    .update_context      (hist_update_context),
    .update_symbol       (hist_update_symbol),
    .update_ready        (hist_update_ready),
    .clear_done          (hist_clear_done),
    .idle                (hist_idle),
    .readout_valid       (readout_valid),
    .readout_context     (readout_context),
    .readout_word        (readout_word),
    .readout_data_valid  (readout_data_valid),
    .readout_data        (readout_data)
  );

  table_builder u_builder (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .hist_block_done     (hist_block_done),
    .hist_block_config   (hist_block_config),
    .hist_block_taken    (hist_block_taken),
    .hist_idle           (hist_idle),
    .readout_valid       (readout_valid),
    .readout_context     (readout_context),
    .readout_word        (readout_word),
    .readout_data_valid  (readout_data_valid),
    .readout_data        (readout_data),
    .build_active        (build_active),
    .table_write_valid   (table_write_valid),
    .table_write_banks   (table_write_banks),
    .table_write_address (table_write_address),
    .table_write_entry   (table_write_entry),
    .table_ready         (table_ready),
    .table_config        (table_config),
    .table_order         (table_order),
    .encode_intake_done  (encode_intake_done),
    .header_done         (header_done)
  );

  lookup_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .table_order         (table_order),
    .window_write        (window_write),
    .window_request      (window_request),
    .window_drain        (window_drain),
    .window_ready        (window_ready),
    .bank_read_enable    (lookup_read_enable),
    .bank_read_address   (lookup_read_address),
    .bank_read_data      (bank_read_data),
    .packer_ready        (packer_ready),
    .lane_advance        (lane_advance),
    .packer_advance      (packer_advance),
    .lane_step           (lane_step),
    .step_drain          (step_drain)
  );

  for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : lane
    encode_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .advance      (lane_advance[lane_index]),
      .step         (lane_step[lane_index]),
      .step_drain   (step_drain),
      .word_valid   (lane_word_valid[lane_index]),
      .word         (lane_word[lane_index]),
      .final_valid  (lane_final_valid[lane_index]),
      .final_state  (lane_final_state[lane_index])
    );
  end

  output_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .packer_advance      (packer_advance),
    .packer_ready        (packer_ready),
    .lane_word_valid     (lane_word_valid),
    .lane_word           (lane_word),
    .lane_final_valid    (lane_final_valid),
    .lane_final_state    (lane_final_state),
    .table_config        (table_config),
    .table_order         (table_order),
    .header_read_active  (header_read_active),
    .header_read_enable  (header_read_enable),
    .header_read_address (header_read_address),
    .bank_read_data      (bank_read_data),
    .header_done         (header_done),
    .m_out_tdata         (m_out_tdata),
    .m_out_tkeep         (m_out_tkeep),
    .m_out_tlast         (m_out_tlast),
    .m_out_tvalid        (m_out_tvalid),
    .m_out_tready        (m_out_tready)
  );

  // Table bank ports: build writes, then lookups, then the header readout
  for (genvar bank_index = 0; bank_index < 4; bank_index++) begin : table_bank
    always_comb begin
      if (build_active) begin
        bank_enable[bank_index] = table_write_valid & table_write_banks[bank_index];
        bank_write[bank_index] = 1'b1;
        bank_address[bank_index] = table_write_address;
      end else if (header_read_active) begin
        bank_enable[bank_index] = header_read_enable[bank_index];
        bank_write[bank_index] = 1'b0;
        bank_address[bank_index] = header_read_address[bank_index];
      end else begin
        bank_enable[bank_index] = lookup_read_enable[bank_index];
        bank_write[bank_index] = 1'b0;
        bank_address[bank_index] = lookup_read_address[bank_index];
      end
    end

    sram_table_bank u_bank (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .enable       (bank_enable[bank_index]),
      .write_enable (bank_write[bank_index]),
      .address      (bank_address[bank_index]),
      .write_data   (table_write_entry),
      .read_data    (bank_read_data[bank_index])
    );
  end

endmodule
