`timescale 1ns/1ps
// Four-state reset run of the hornero_rans netlist

module four_state_reset_tb;

  localparam integer RESET_CYCLES = 4;
  localparam integer CHECK_CYCLES = 100;
  localparam integer OUTPUTS = 6;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  wire        s_hist_tready;
  wire        s_enc_tready;
  wire [63:0] m_out_tdata;
  wire [7:0]  m_out_tkeep;
  wire        m_out_tlast;
  wire        m_out_tvalid;
  wire [15:0] scan_out;

  hornero_rans dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_hist_tdata  (32'd0),
    .s_hist_tkeep  (4'd0),
    .s_hist_tuser  (1'b0),
    .s_hist_tlast  (1'b0),
    .s_hist_tvalid (1'b0),
    .s_hist_tready (s_hist_tready),
    .s_enc_tdata   (32'd0),
    .s_enc_tkeep   (4'd0),
    .s_enc_tlast   (1'b0),
    .s_enc_tvalid  (1'b0),
    .s_enc_tready  (s_enc_tready),
    .m_out_tdata   (m_out_tdata),
    .m_out_tkeep   (m_out_tkeep),
    .m_out_tlast   (m_out_tlast),
    .m_out_tvalid  (m_out_tvalid),
    .m_out_tready  (1'b1),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // 941 ps clock
  always begin
    #0.470 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  // Per output: cycles seen unknown and the first of them
  integer unknown_cycles [0:OUTPUTS-1];
  integer first_unknown [0:OUTPUTS-1];
  reg [8*16-1:0] names [0:OUTPUTS-1];
  reg [OUTPUTS-1:0] unknown_now;
  integer cycle;
  integer index;
  integer failures;
  reg start_unknown;

  initial begin
    names[0] = "s_hist_tready";
    names[1] = "s_enc_tready";
    names[2] = "m_out_tvalid";
    names[3] = "m_out_tlast";
    names[4] = "m_out_tkeep";
    names[5] = "scan_out";
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      unknown_cycles[index] = 0;
      first_unknown[index] = -1;
    end

    // The registered TREADYs and TVALID must start unknown, or the run proves nothing
    #0.2;
    start_unknown = (^s_hist_tready === 1'bx) && (^s_enc_tready === 1'bx) && (^m_out_tvalid === 1'bx);
    $display("before the first edge: s_hist_tready %b, s_enc_tready %b, m_out_tvalid %b",
             s_hist_tready, s_enc_tready, m_out_tvalid);

    // Reset, changed on falling edges only
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Sample each cycle after release, half a period after the edge
    for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      unknown_now[0] = ^s_hist_tready === 1'bx;
      unknown_now[1] = ^s_enc_tready === 1'bx;
      unknown_now[2] = ^m_out_tvalid === 1'bx;
      unknown_now[3] = ^m_out_tlast === 1'bx;
      unknown_now[4] = ^m_out_tkeep === 1'bx;
      unknown_now[5] = ^scan_out === 1'bx;
      for (index = 0; index < OUTPUTS; index = index + 1) begin
        if (unknown_now[index]) begin
          unknown_cycles[index] = unknown_cycles[index] + 1;
          if (first_unknown[index] < 0)
            first_unknown[index] = cycle;
        end
      end
    end

    failures = 0;
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      if (unknown_cycles[index] == 0) begin
        $display("KNOWN   %0s: 0 of %0d cycles unknown after release", names[index], CHECK_CYCLES);
      end else begin
        $display("UNKNOWN %0s: %0d of %0d cycles unknown after release, first in cycle %0d",
                 names[index], unknown_cycles[index], CHECK_CYCLES, first_unknown[index]);
        failures = failures + 1;
      end
    end
    $display("values in the last cycle: s_hist_tready %b, s_enc_tready %b, m_out_tvalid %b, m_out_tlast %b, m_out_tkeep %b, scan_out %b",
             s_hist_tready, s_enc_tready, m_out_tvalid, m_out_tlast, m_out_tkeep, scan_out);
    if (!start_unknown)
      $display("FOUR-STATE FAIL: the outputs were known before the first clock edge, so the run did not start from X");
    else if (failures == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d of %0d outputs unknown after reset", failures, OUTPUTS);
    $finish;
  end

endmodule
