package hornero_rans_pkg;

  // Coding constants
  localparam int STATES = 32;
  localparam int SCALE_BITS = 12;
  localparam int ESCAPE_SYMBOL = 31;

  // Per-block configuration, as carried by the configuration beat
  typedef struct packed {
    logic [1:0]  order_mode;
    logic [15:0] length_minus_1;
    logic [7:0]  base;
  } block_config_t;

  localparam logic [1:0] ORDER_AUTOMATIC = 2'd0;
  localparam logic [1:0] ORDER_FORCE_0 = 2'd1;
  localparam logic [1:0] ORDER_FORCE_1 = 2'd2;

  // Table bank word: 61 bits used of 64
  typedef struct packed {
    logic [2:0]  unused;
    logic [3:0]  shift;
    logic [31:0] reciprocal;
    logic [11:0] cumulative;
    logic [12:0] frequency;
  } table_entry_t;

  // One lane's request in a lookup window beat
  typedef struct packed {
    logic       valid;
    logic       escape;
    logic [4:0] context_id;
    logic [4:0] symbol;
    logic [7:0] raw_byte;
  } lane_request_t;

  // One lane's input for a coding step
  typedef struct packed {
    logic         valid;
    logic         escape;
    logic [7:0]   raw_byte;
    table_entry_t entry;
  } lane_step_t;

  // Leading zeros of a frequency and its left-aligned value
  function automatic logic [16:0] frequency_normalize(input logic [12:0] value);
    logic [12:0] shifted;
    logic [3:0]  zeros;
    shifted = value;
    zeros = '0;
    if (shifted[12:5] == '0) begin
      shifted = {shifted[4:0], 8'd0};
      zeros[3] = 1'b1;
    end
    if (shifted[12:9] == '0) begin
      shifted = {shifted[8:0], 4'd0};
      zeros[2] = 1'b1;
    end
    if (shifted[12:11] == '0) begin
      shifted = {shifted[10:0], 2'd0};
      zeros[1] = 1'b1;
    end
    if (!shifted[12]) begin
      shifted = {shifted[11:0], 1'b0};
      zeros[0] = 1'b1;
    end
    frequency_normalize = {zeros, shifted};
  endfunction

endpackage
