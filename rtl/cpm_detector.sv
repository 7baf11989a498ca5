module cpm_detector
  import cpm_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [31:0] sample_tdata,
  input  logic        sample_tvalid,
  output logic        sample_tready,
  input  logic        sample_tuser,
  input  logic        sample_tlast,

  output logic [15:0] llr_tdata,
  output logic        llr_tvalid,
  input  logic        llr_tready,
  output logic        llr_tuser,
  output logic        llr_tlast,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  input  logic        test_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic apb_clk;
  logic apb_rst_n;
  logic core_rst_n;
  logic frontend_clk;
  logic forward_clk;
  logic warmup_clk;
  logic final_clk;
  logic llr_clk;

  // sample interface
  logic        smp_valid;
  logic        smp_first;
  logic [1:0]  smp_n;
  logic [9:0]  smp_i;
  logic [9:0]  smp_q;
  burst_cfg_t  smp_cfg;
  logic        bank_reserve;
  logic        burst_start;
  burst_cfg_t  burst_cfg;
  logic        burst_end;
  logic [15:0] burst_symbols;
  logic        bank_unreserve;
  logic        framing_err;
  logic        length_err;
  logic        overrun;
  logic        burst_open;

  // front end
  logic              sym_valid;
  logic [15:0][31:0] sym_z;
  logic              sym_first;
  burst_cfg_t        sym_cfg;
  logic [3:0]        sym_m_prev;
  logic [15:0][31:0] ref_rot;
  logic [1:0]        word_valid;
  logic [1:0][31:0]  word_data;
  logic              mw_valid;
  logic [31:0]       mw_data;
  logic [3:0]        mw_state;
  logic              correlator_busy;
  logic              reference_busy;
  logic              branch_metric_busy;
  logic              queue_busy;
  logic              frontend_enable;

  // sequencer and metric banks
  logic        bank_free;
  logic        start_free;
  logic        start_two_free;
  logic [5:0]  held_length;
  logic [5:0]  next_bcjr_len;
  logic        wr_en;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data;
  logic [3:0]  owner_writer;
  logic [3:0]  owner_warmup;
  logic [3:0]  owner_forward;
  logic [3:0]  owner_final;
  logic        sequencer_busy;
  logic        wu_enable;
  logic        fw_enable;
  logic        fi_enable;
  logic        llr_enable;

  // recursions
  logic                         wu_start;
  window_t                      wu_window;
  logic                         wu_done;
  logic                         wu_busy;
  logic                         wu_bank_re;
  logic [8:0]                   wu_bank_addr;
  logic [31:0]                  wu_bank_rdata;
  logic [STATES*STATE_BITS-1:0] beta;
  logic                         fw_start;
  window_t                      fw_window;
  logic                         fw_fm_sel;
  logic                         fw_done;
  logic                         fw_busy;
  logic                         fw_bank_re;
  logic [8:0]                   fw_bank_addr;
  logic [31:0]                  fw_bank_rdata;
  logic                         fw_fm_we;
  logic [7:0]                   fw_fm_addr;
  logic [31:0]                  fw_fm_wdata;
  logic                         fi_start;
  window_t                      fi_window;
  logic                         fi_fm_sel;
  logic                         fi_done;
  logic                         fi_busy;
  logic                         fi_bank_re;
  logic [8:0]                   fi_bank_addr;
  logic [31:0]                  fi_bank_rdata;
  logic                         fi_fm_re;
  logic [7:0]                   fi_fm_addr;
  logic [31:0]                  fi_fm_rdata;
  logic                         llr_valid;
  logic [4:0]                   llr_place;
  logic [2*LLR_BITS-1:0]        llr_data;
  logic                         llr_half_free;
  logic                         llr_busy;

  // forward-metric memories
  logic        fm_write0;
  logic        fm_write1;
  logic        fm_read0;
  logic        fm_read1;
  logic [31:0] fm_rdata0;
  logic [31:0] fm_rdata1;
  logic [31:0] fm_rdata1_unused0;
  logic [31:0] fm_rdata1_unused1;

  // settings and status
  burst_cfg_t   settings;
  logic         settings_send;
  logic         settings_ready;
  logic         settings_pending;
  logic         settings_take;
  burst_cfg_t   settings_word;
  burst_cfg_t   pending_cfg;
  logic         config_loaded;
  logic         status_request;
  logic         status_send;
  logic         status_ready;
  logic         status_pending_unused;
  logic         status_take;
  status_word_t status_word_core;
  status_word_t status_word_apb;

  // scan chains are stitched in the netlist
  assign scan_out = '0;

  // clocks and resets
  test_clock_mux u_apb_clock_mux (
    .pclk      (pclk),
    .clk       (clk),
    .test_mode (test_mode),
    .clk_out   (apb_clk)
  );

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // coarse clock gates. They are open during reset because a simulator that starts with the
  // reset already low applies it only on a clock edge.
  assign frontend_enable = burst_open | smp_valid | correlator_busy | reference_busy
                         | branch_metric_busy | queue_busy | !core_rst_n;

  clock_gate u_frontend_clock_gate (
    .clk     (clk),
    .enable  (frontend_enable),
    .scan_en (scan_en),
    .gclk    (frontend_clk)
  );

  clock_gate u_forward_clock_gate (
    .clk     (clk),
    .enable  (fw_enable | !core_rst_n),
    .scan_en (scan_en),
    .gclk    (forward_clk)
  );

  clock_gate u_warmup_clock_gate (
    .clk     (clk),
    .enable  (wu_enable | !core_rst_n),
    .scan_en (scan_en),
    .gclk    (warmup_clk)
  );

  clock_gate u_final_clock_gate (
    .clk     (clk),
    .enable  (fi_enable | !core_rst_n),
    .scan_en (scan_en),
    .gclk    (final_clk)
  );

  clock_gate u_llr_clock_gate (
    .clk     (clk),
    .enable  (llr_enable | !core_rst_n),
    .scan_en (scan_en),
    .gclk    (llr_clk)
  );

  // front end
  sample_interface u_sample_interface (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .sample_tdata   (sample_tdata),
    .sample_tvalid  (sample_tvalid),
    .sample_tready  (sample_tready),
    .sample_tuser   (sample_tuser),
    .sample_tlast   (sample_tlast),
    .config_loaded  (config_loaded),
    .pending_cfg    (pending_cfg),
    .next_bcjr_len  (next_bcjr_len),
    .bank_free      (bank_free),
    .start_free     (start_free),
    .start_two_free (start_two_free),
    .held_length    (held_length),
    .smp_valid      (smp_valid),
    .smp_first      (smp_first),
    .smp_n          (smp_n),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_cfg        (smp_cfg),
    .bank_reserve   (bank_reserve),
    .burst_start    (burst_start),
    .burst_cfg      (burst_cfg),
    .burst_end      (burst_end),
    .burst_symbols  (burst_symbols),
    .bank_unreserve (bank_unreserve),
    .framing_err    (framing_err),
    .length_err     (length_err),
    .overrun        (overrun),
    .burst_open     (burst_open)
  );

  correlator_bank #(
    .LANES (LANES)
  ) u_correlator_bank (
    .clk        (frontend_clk),
    .rst_n      (core_rst_n),
    .smp_valid  (smp_valid),
    .smp_first  (smp_first),
    .smp_n      (smp_n),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_cfg    (smp_cfg),
    .sym_valid  (sym_valid),
    .sym_z      (sym_z),
    .sym_first  (sym_first),
    .sym_cfg    (sym_cfg),
    .sym_m_prev (sym_m_prev),
    .busy       (correlator_busy)
  );

  reference_unit u_reference_unit (
    .clk        (frontend_clk),
    .rst_n      (core_rst_n),
    .sym_valid  (sym_valid),
    .sym_z      (sym_z),
    .sym_first  (sym_first),
    .sym_cfg    (sym_cfg),
    .sym_m_prev (sym_m_prev),
    .mw_valid   (mw_valid),
    .mw_data    (mw_data),
    .mw_state   (mw_state),
    .ref_rot    (ref_rot),
    .busy       (reference_busy)
  );

  branch_metric_unit #(
    .LANES (LANES)
  ) u_branch_metric_unit (
    .clk        (frontend_clk),
    .rst_n      (core_rst_n),
    .sym_valid  (sym_valid),
    .sym_z      (sym_z),
    .sym_first  (sym_first),
    .sym_cfg    (sym_cfg),
    .ref_rot    (ref_rot),
    .word_valid (word_valid),
    .word_data  (word_data),
    .busy       (branch_metric_busy)
  );

  metric_queue #(
    .LANES (LANES)
  ) u_metric_queue (
    .clk        (frontend_clk),
    .rst_n      (core_rst_n),
    .word_valid (word_valid),
    .word_data  (word_data),
    .mw_valid   (mw_valid),
    .mw_data    (mw_data),
    .mw_state   (mw_state),
    .busy       (queue_busy)
  );

  // sequencer and metric banks
  burst_sequencer u_burst_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bank_reserve   (bank_reserve),
    .bank_unreserve (bank_unreserve),
    .burst_start    (burst_start),
    .burst_cfg      (burst_cfg),
    .burst_end      (burst_end),
    .burst_symbols  (burst_symbols),
    .bank_free      (bank_free),
    .start_free     (start_free),
    .start_two_free (start_two_free),
    .held_length    (held_length),
    .mw_valid       (mw_valid),
    .mw_data        (mw_data),
    .mw_state       (mw_state),
    .wr_en          (wr_en),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .owner_writer   (owner_writer),
    .owner_warmup   (owner_warmup),
    .owner_forward  (owner_forward),
    .owner_final    (owner_final),
    .wu_start       (wu_start),
    .wu_window      (wu_window),
    .wu_done        (wu_done),
    .wu_busy        (wu_busy),
    .fw_start       (fw_start),
    .fw_window      (fw_window),
    .fw_fm_sel      (fw_fm_sel),
    .fw_done        (fw_done),
    .fw_busy        (fw_busy),
    .fi_start       (fi_start),
    .fi_window      (fi_window),
    .fi_fm_sel      (fi_fm_sel),
    .fi_done        (fi_done),
    .fi_busy        (fi_busy),
    .llr_half_free  (llr_half_free),
    .llr_busy       (llr_busy),
    .wu_enable      (wu_enable),
    .fw_enable      (fw_enable),
    .fi_enable      (fi_enable),
    .llr_enable     (llr_enable),
    .busy           (sequencer_busy)
  );

  metric_bank_switch u_metric_bank_switch (
    .clk           (clk),
    .owner_writer  (owner_writer),
    .owner_warmup  (owner_warmup),
    .owner_forward (owner_forward),
    .owner_final   (owner_final),
    .wr_en         (wr_en),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wu_bank_re    (wu_bank_re),
    .wu_bank_addr  (wu_bank_addr),
    .wu_bank_rdata (wu_bank_rdata),
    .fw_bank_re    (fw_bank_re),
    .fw_bank_addr  (fw_bank_addr),
    .fw_bank_rdata (fw_bank_rdata),
    .fi_bank_re    (fi_bank_re),
    .fi_bank_addr  (fi_bank_addr),
    .fi_bank_rdata (fi_bank_rdata)
  );

  // recursions
  warmup_recursion u_warmup_recursion (
    .clk        (warmup_clk),
    .rst_n      (core_rst_n),
    .start      (wu_start),
    .window     (wu_window),
    .bank_re    (wu_bank_re),
    .bank_addr  (wu_bank_addr),
    .bank_rdata (wu_bank_rdata),
    .beta_out   (beta),
    .done       (wu_done),
    .busy       (wu_busy)
  );

  forward_recursion u_forward_recursion (
    .clk        (forward_clk),
    .rst_n      (core_rst_n),
    .start      (fw_start),
    .window     (fw_window),
    .bank_re    (fw_bank_re),
    .bank_addr  (fw_bank_addr),
    .bank_rdata (fw_bank_rdata),
    .fm_we      (fw_fm_we),
    .fm_addr    (fw_fm_addr),
    .fm_wdata   (fw_fm_wdata),
    .done       (fw_done),
    .busy       (fw_busy)
  );

  final_recursion u_final_recursion (
    .clk        (final_clk),
    .rst_n      (core_rst_n),
    .start      (fi_start),
    .window     (fi_window),
    .beta_in    (beta),
    .bank_re    (fi_bank_re),
    .bank_addr  (fi_bank_addr),
    .bank_rdata (fi_bank_rdata),
    .fm_re      (fi_fm_re),
    .fm_addr    (fi_fm_addr),
    .fm_rdata   (fi_fm_rdata),
    .llr_valid  (llr_valid),
    .llr_place  (llr_place),
    .llr_data   (llr_data),
    .done       (fi_done),
    .busy       (fi_busy)
  );

  // forward-metric memories, written by the forward recursion and read by the final one
  assign fm_write0 = fw_fm_we & !fw_fm_sel;
  assign fm_write1 = fw_fm_we & fw_fm_sel;
  assign fm_read0 = fi_fm_re & !fi_fm_sel;
  assign fm_read1 = fi_fm_re & fi_fm_sel;

  ram_256x32 #(
    .READ_PORT (1'b0)
  ) u_forward_metric_ram0 (
    .clk    (clk),
    .en0    (fm_write0 | fm_read0),
    .we0    (fm_write0),
    .addr0  (fm_write0 ? fw_fm_addr : fi_fm_addr),
    .wdata0 (fw_fm_wdata),
    .rdata0 (fm_rdata0),
    .en1    (1'b0),
    .addr1  (8'd0),
    .rdata1 (fm_rdata1_unused0)
  );

  ram_256x32 #(
    .READ_PORT (1'b0)
  ) u_forward_metric_ram1 (
    .clk    (clk),
    .en0    (fm_write1 | fm_read1),
    .we0    (fm_write1),
    .addr0  (fm_write1 ? fw_fm_addr : fi_fm_addr),
    .wdata0 (fw_fm_wdata),
    .rdata0 (fm_rdata1),
    .en1    (1'b0),
    .addr1  (8'd0),
    .rdata1 (fm_rdata1_unused1)
  );

  assign fi_fm_rdata = fi_fm_sel ? fm_rdata1 : fm_rdata0;

  // llr output
  llr_buffer u_llr_buffer (
    .clk        (llr_clk),
    .rst_n      (core_rst_n),
    .fi_start   (fi_start),
    .fi_window  (fi_window),
    .fi_done    (fi_done),
    .llr_valid  (llr_valid),
    .llr_place  (llr_place),
    .llr_data   (llr_data),
    .half_free  (llr_half_free),
    .busy       (llr_busy),
    .llr_tdata  (llr_tdata),
    .llr_tvalid (llr_tvalid),
    .llr_tready (llr_tready),
    .llr_tuser  (llr_tuser),
    .llr_tlast  (llr_tlast)
  );

  // settings and status crossings
  apb_registers #(
    .LANES (LANES)
  ) u_apb_registers (
    .clk              (apb_clk),
    .rst_n            (apb_rst_n),
    .apb_sel          (apb_sel),
    .apb_enable       (apb_enable),
    .apb_write        (apb_write),
    .apb_addr         (apb_addr[11:2]),
    .apb_wdata        (apb_wdata[15:0]),
    .apb_rdata        (apb_rdata),
    .apb_ready        (apb_ready),
    .apb_slverr       (apb_slverr),
    .settings         (settings),
    .settings_send    (settings_send),
    .settings_ready   (settings_ready),
    .settings_pending (settings_pending),
    .config_loaded    (config_loaded),
    .status_take      (status_take),
    .status_word      (status_word_apb),
    .status_request   (status_request)
  );

  cdc_bundle #(
    .WIDTH (CFG_BITS)
  ) u_settings_crossing (
    .src_clk     (apb_clk),
    .src_rst_n   (apb_rst_n),
    .src_send    (settings_send),
    .src_data    (settings),
    .src_ready   (settings_ready),
    .src_pending (settings_pending),
    .dst_clk     (clk),
    .dst_rst_n   (core_rst_n),
    .test_mode   (test_mode),
    .dst_take    (settings_take),
    .dst_data    (settings_word)
  );

  // the window length that the pending copy holds from the next cycle
  assign next_bcjr_len = settings_take ? settings_word.bcjr_len : pending_cfg.bcjr_len;

  core_config u_core_config (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .settings_take  (settings_take),
    .settings_word  (settings_word),
    .pending_cfg    (pending_cfg),
    .config_loaded  (config_loaded),
    .framing_err    (framing_err),
    .length_err     (length_err),
    .overrun        (overrun),
    .burst_end      (burst_end),
    .core_busy      (burst_open | sequencer_busy),
    .status_request (status_request),
    .status_send    (status_send),
    .status_word    (status_word_core),
    .status_ready   (status_ready)
  );

  cdc_bundle #(
    .WIDTH ($bits(status_word_t))
  ) u_status_crossing (
    .src_clk     (clk),
    .src_rst_n   (core_rst_n),
    .src_send    (status_send),
    .src_data    (status_word_core),
    .src_ready   (status_ready),
    .src_pending (status_pending_unused),
    .dst_clk     (apb_clk),
    .dst_rst_n   (apb_rst_n),
    .test_mode   (test_mode),
    .dst_take    (status_take),
    .dst_data    (status_word_apb)
  );

endmodule
