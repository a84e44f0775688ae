`timescale 1ns/1ps
// Scan shift through every chain of the hornero_rans netlist

module scan_shift_tb;

  localparam integer CHAINS = 16;
  localparam integer MAX_LENGTH = 4096;
  localparam integer TAIL = 64;
  localparam integer MAX_CYCLES = 2 * MAX_LENGTH + TAIL;

  reg clk = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};

  wire        s_hist_tready;
  wire        s_enc_tready;
  wire [63:0] m_out_tdata;
  wire [7:0]  m_out_tkeep;
  wire        m_out_tlast;
  wire        m_out_tvalid;
  wire [CHAINS-1:0] scan_out;

  hornero_rans dut (
    .clk           (clk),
    .rst_n         (1'b0),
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
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // 10 ns shift clock
  always #5 clk = ~clk;

  reg [1023:0] lengths_file;
  reg [15:0] lengths [0:CHAINS-1];
  reg [CHAINS-1:0] sent [0:MAX_CYCLES-1];
  reg [31:0] lfsr [0:CHAINS-1];
  reg expected;
  integer cycles;
  integer longest;
  integer cycle;
  integer chain;
  integer compared;
  integer unknown;
  integer bad_chains;
  integer early [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer first_mismatch [0:CHAINS-1];
  reg [1:0] first_pair [0:CHAINS-1];

  initial begin
    // Chain lengths as traced from the netlist
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN-SHIFT FAIL: no +lengths=FILE");
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      lengths[chain] = 16'hxxxx;
    $readmemh(lengths_file, lengths);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (^lengths[chain] === 1'bx || lengths[chain] == 0 || lengths[chain] > MAX_LENGTH) begin
        $display("SCAN-SHIFT FAIL: no usable length for chain %0d in %0s", chain, lengths_file);
        $finish;
      end
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end

    // Each chain gets its own pseudo-random sequence, long enough to fill
    // the longest chain and then unload it completely
    cycles = 2 * longest + TAIL;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr[chain] = 32'h1 + chain * 32'h9e37_79b9;
      early[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        sent[cycle][chain] = lfsr[chain][0];
        lfsr[chain] = (lfsr[chain] >> 1) ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
      end
    end

    // Shift, changing scan_in on falling edges only. The value taken at edge
    // c comes out after edge c + length - 1, inverted once for every register.
    scan_in = sent[0];
    compared = 0;
    unknown = 0;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle < lengths[chain] - 1) begin
          // Registers start unknown, so nothing known may leave before the first bit
          unknown = unknown + 1;
          if (scan_out[chain] !== 1'bx)
            early[chain] = early[chain] + 1;
        end else begin
          expected = sent[cycle - lengths[chain] + 1][chain] ^ lengths[chain][0];
          compared = compared + 1;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle;
              first_pair[chain] = {expected, scan_out[chain]};
            end
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
      end
      if (cycle + 1 < cycles)
        scan_in = sent[cycle + 1];
    end

    bad_chains = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (mismatches[chain] == 0 && early[chain] == 0) begin
        $display("SHIFTS chain %0d: length %0d, %0s, %0d cycles compared", chain, lengths[chain],
                 lengths[chain][0] ? "inverted" : "not inverted", cycles - lengths[chain] + 1);
      end else begin
        bad_chains = bad_chains + 1;
        $display("BROKEN chain %0d: length %0d, %0d of %0d cycles wrong, first in cycle %0d (expected %b, got %b), %0d known values before the first bit",
                 chain, lengths[chain], mismatches[chain], cycles - lengths[chain] + 1, first_mismatch[chain],
                 first_pair[chain][1], first_pair[chain][0], early[chain]);
      end
    end
    $display("%0d shift cycles, %0d chain cycles compared with the sequence and %0d held unknown before it", cycles, compared, unknown);
    if (bad_chains == 0)
      $display("SCAN-SHIFT PASS");
    else
      $display("SCAN-SHIFT FAIL: %0d of %0d chains do not shift", bad_chains, CHAINS);
    $finish;
  end

endmodule
