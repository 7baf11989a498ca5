module sample_interface
  import cpm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] sample_tdata,
  input  logic        sample_tvalid,
  output logic        sample_tready,
  input  logic        sample_tuser,
  input  logic        sample_tlast,

  input  logic        config_loaded,
  input  burst_cfg_t  pending_cfg,
  input  logic [5:0]  next_bcjr_len,
  input  logic        bank_free,
  input  logic        start_free,
  input  logic        start_two_free,
  input  logic [5:0]  held_length,

  output logic        smp_valid,
  output logic        smp_first,
  output logic [1:0]  smp_n,
  output logic [9:0]  smp_i,
  output logic [9:0]  smp_q,
  output burst_cfg_t  smp_cfg,

  output logic        bank_reserve,
  output logic        burst_start,
  output burst_cfg_t  burst_cfg,
  output logic        burst_end,
  output logic [15:0] burst_symbols,
  output logic        bank_unreserve,

  output logic        framing_err,
  output logic        length_err,
  output logic        overrun,
  output logic        burst_open
);

  logic        ready;
  logic [2:0]  hold_count;
  logic        open;
  logic        discarding;
  logic [1:0]  sample_index;
  logic [15:0] symbol_count;
  logic [5:0]  window_position;
  logic        window_empty;
  burst_cfg_t  active_cfg;

  logic        accept;
  logic        start_ok;
  logic        start_ok_next;
  logic        window_first;
  logic        open_next;
  logic        discarding_next;
  logic [1:0]  sample_index_next;
  logic [15:0] symbol_count_next;
  logic [5:0]  window_position_next;
  logic        window_empty_next;
  logic [2:0]  hold_count_next;

  logic        forward;
  logic        start_now;
  logic        reserve_now;
  logic        end_open_burst;
  logic        end_this_burst;
  logic        cut_now;
  logic        framing_now;
  logic        overrun_now;
  logic        short_open_burst;
  logic        short_this_burst;
  logic [15:0] this_burst_len;
  logic [15:0] burst_limit;

  logic        start_stage;
  logic        reserve_stage;
  logic        end_stage1;
  logic        end_stage2;

  assign accept = sample_tvalid & ready;

  // A start decided for ready holds when the sample is taken, because the
  // sequencer's flags only lose free banks through samples taken at least
  // eight cycles apart, and the window length is that of the next cycle.
  assign start_ok = start_free | (start_two_free & (pending_cfg.bcjr_len >= held_length));
  assign start_ok_next = start_free | (start_two_free & (next_bcjr_len >= held_length));
  assign window_first = (sample_index == 2'd0) && (window_position == 6'd0);
  assign this_burst_len = sample_tuser ? pending_cfg.burst_len : active_cfg.burst_len;

  // a burst_len of 0 still cuts at the symbol counter's range
  assign burst_limit = (active_cfg.burst_len == 16'd0) ? 16'hffff : active_cfg.burst_len;

  // framing decision
  always_comb begin
    open_next = open;
    discarding_next = discarding;
    sample_index_next = sample_index;
    symbol_count_next = symbol_count;
    window_position_next = window_position;
    window_empty_next = window_empty;
    forward = 1'b0;
    start_now = 1'b0;
    reserve_now = 1'b0;
    end_open_burst = 1'b0;
    end_this_burst = 1'b0;
    cut_now = 1'b0;
    framing_now = 1'b0;
    overrun_now = 1'b0;

    if (accept) begin
      if (sample_tuser) begin
        end_open_burst = open;
        framing_now = open | sample_tlast;
        start_now = 1'b1;
        symbol_count_next = 16'd0;
        window_position_next = 6'd0;
        sample_index_next = 2'd1;
        discarding_next = 1'b0;

        // A tuser taken while another burst is open may find no bank for a
        // start. The new burst then ends at once with no symbol and is flagged
        // as an overrun.
        if (start_ok) begin
          reserve_now = 1'b1;
          forward = 1'b1;
          window_empty_next = 1'b1;
          open_next = !sample_tlast;
          end_this_burst = sample_tlast;
        end else begin
          overrun_now = 1'b1;
          window_empty_next = 1'b0;
          open_next = 1'b0;
          end_this_burst = 1'b1;
          discarding_next = !sample_tlast;
        end
      end else if (open) begin
        if (window_first && !bank_free) begin
          overrun_now = 1'b1;
          open_next = 1'b0;
          end_this_burst = 1'b1;
          discarding_next = !sample_tlast;
        end else begin
          forward = 1'b1;
          reserve_now = window_first;
          sample_index_next = sample_index + 2'd1;
          if (window_first) begin
            window_empty_next = 1'b1;
          end

          if (sample_index == 2'd3) begin
            symbol_count_next = symbol_count + 16'd1;
            window_empty_next = 1'b0;
            if (window_position == active_cfg.bcjr_len - 6'd1) begin
              window_position_next = 6'd0;
            end else begin
              window_position_next = window_position + 6'd1;
            end
          end

          if (sample_tlast) begin
            open_next = 1'b0;
            end_this_burst = 1'b1;
            framing_now = sample_index != 2'd3;
          end else if (sample_index == 2'd3 && symbol_count_next == burst_limit) begin
            open_next = 1'b0;
            end_this_burst = 1'b1;
            cut_now = 1'b1;
            discarding_next = 1'b1;
          end
        end
      end else if (discarding) begin
        discarding_next = !sample_tlast;
      end else begin
        framing_now = 1'b1;
      end
    end
  end

  // an open burst ended by tuser is always short of a nonzero burst_len
  assign short_open_burst = active_cfg.burst_len != 16'd0;
  assign short_this_burst = cut_now || ((this_burst_len != 16'd0) && (symbol_count_next < this_burst_len));

  // ready after seven idle cycles
  always_comb begin
    if (accept) begin
      hold_count_next = 3'd7;
    end else if (hold_count != 3'd0) begin
      hold_count_next = hold_count - 3'd1;
    end else begin
      hold_count_next = 3'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      hold_count <= 3'd0;
      open <= 1'b0;
      discarding <= 1'b0;
      sample_index <= 2'd0;
      symbol_count <= 16'd0;
      window_position <= 6'd0;
      window_empty <= 1'b0;
    end else begin
      ready <= config_loaded && (hold_count_next == 3'd0) && (open_next || start_ok_next);
      hold_count <= hold_count_next;
      open <= open_next;
      discarding <= discarding_next;
      sample_index <= sample_index_next;
      symbol_count <= symbol_count_next;
      window_position <= window_position_next;
      window_empty <= window_empty_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_cfg <= CFG_DEFAULT;
    end else if (accept && sample_tuser) begin
      active_cfg <= pending_cfg;
    end
  end

  // samples to the correlator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_first <= 1'b0;
      smp_n <= 2'd0;
    end else begin
      smp_valid <= forward;
      smp_first <= forward && sample_tuser;
      if (forward) begin
        smp_n <= sample_tuser ? 2'd0 : sample_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      smp_i <= sample_tdata[9:0];
      smp_q <= sample_tdata[25:16];
    end
  end

  // status events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_err <= 1'b0;
      length_err <= 1'b0;
      overrun <= 1'b0;
    end else begin
      framing_err <= framing_now;
      length_err <= (end_open_burst && short_open_burst) || (end_this_burst && short_this_burst);
      overrun <= overrun_now;
    end
  end

  // Burst events are spread over three cycles so that the sequencer never sees a
  // start and an end together: end of the open burst, then start and reservation,
  // then the end of the burst that this sample began or ended. The count and the
  // empty-window flag still hold this sample's values two cycles later, because
  // the next sample is at least eight cycles away.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_stage <= 1'b0;
      reserve_stage <= 1'b0;
      end_stage1 <= 1'b0;
      end_stage2 <= 1'b0;
      burst_start <= 1'b0;
      bank_reserve <= 1'b0;
      burst_end <= 1'b0;
      bank_unreserve <= 1'b0;
      burst_symbols <= 16'd0;
    end else begin
      start_stage <= start_now;
      reserve_stage <= reserve_now;
      end_stage1 <= end_this_burst;
      end_stage2 <= end_stage1;

      burst_start <= start_stage;
      bank_reserve <= reserve_stage;

      burst_end <= end_open_burst || end_stage2;
      if (end_open_burst) begin
        burst_symbols <= symbol_count;
        bank_unreserve <= window_empty;
      end else if (end_stage2) begin
        burst_symbols <= symbol_count;
        bank_unreserve <= window_empty;
      end else begin
        bank_unreserve <= 1'b0;
      end
    end
  end

  assign sample_tready = ready;
  assign smp_cfg = active_cfg;
  assign burst_cfg = active_cfg;
  assign burst_open = open;

  // a first sample with no burst open always finds its banks
  assert property (@(posedge clk) disable iff (!rst_n) !(accept && sample_tuser && !open && !start_ok));

endmodule
