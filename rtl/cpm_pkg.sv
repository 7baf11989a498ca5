package cpm_pkg;

  // burst settings, as loaded into the active copy
  typedef struct packed {
    logic [3:0]  h0;
    logic [3:0]  h1;
    logic [3:0]  obs_len;
    logic [5:0]  bcjr_len;
    logic [4:0]  metric_shift;
    logic [3:0]  llr_shift;
    logic [15:0] burst_len;
  } burst_cfg_t;

  // h0 4, h1 5, obs_len 8, bcjr_len 32, metric_shift 18, llr_shift 2, burst_len 0
  localparam burst_cfg_t CFG_DEFAULT = {4'd4, 4'd5, 4'd8, 6'd32, 5'd18, 4'd2, 16'd0};

  localparam int CFG_BITS = $bits(burst_cfg_t);

  // sticky status events, core to apb
  typedef struct packed {
    logic overrun;
    logic length_err;
    logic framing_err;
  } status_events_t;

  // status snapshot, core to apb
  typedef struct packed {
    status_events_t events;
    logic           busy;
    logic [15:0]    burst_count;
  } status_word_t;

  // window descriptor kept with each metric bank
  typedef struct packed {
    logic [1:0] bank;
    logic [5:0] symbols;
    logic       first;
    logic       last;
    logic [3:0] llr_shift;
  } window_t;

  // trellis and arithmetic widths
  localparam int STATES       = 16;
  localparam int SAMPLE_BITS  = 10;
  localparam int CORR_BITS    = 16;
  localparam int TERM_BITS    = 16;
  localparam int REF_BITS     = 20;
  localparam int ROT_BITS     = 16;
  localparam int METRIC_BITS  = 8;
  localparam int STATE_BITS   = 12;
  localparam int LLR_BITS     = 6;
  localparam int MAX_OBS_LEN  = 8;
  localparam int MAX_BCJR_LEN = 32;

endpackage
