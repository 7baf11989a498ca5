module burst_sequencer
  import cpm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bank_reserve,
  input  logic        bank_unreserve,
  input  logic        burst_start,
  input  burst_cfg_t  burst_cfg,
  input  logic        burst_end,
  input  logic [15:0] burst_symbols,
  output logic        bank_free,
  output logic        start_free,
  output logic        start_two_free,
  output logic [5:0]  held_length,

  input  logic        mw_valid,
  input  logic [31:0] mw_data,
  input  logic [3:0]  mw_state,

  output logic        wr_en,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic [3:0]  owner_writer,
  output logic [3:0]  owner_warmup,
  output logic [3:0]  owner_forward,
  output logic [3:0]  owner_final,

  output logic        wu_start,
  output window_t     wu_window,
  input  logic        wu_done,
  input  logic        wu_busy,

  output logic        fw_start,
  output window_t     fw_window,
  output logic        fw_fm_sel,
  input  logic        fw_done,
  input  logic        fw_busy,

  output logic        fi_start,
  output window_t     fi_window,
  output logic        fi_fm_sel,
  input  logic        fi_done,
  input  logic        fi_busy,

  input  logic        llr_half_free,
  input  logic        llr_busy,

  output logic        wu_enable,
  output logic        fw_enable,
  output logic        fi_enable,
  output logic        llr_enable,
  output logic        busy
);

  typedef struct packed {
    logic [5:0]  length;
    logic [3:0]  llr_shift;
    logic        ended;
    logic [15:0] symbols;
  } burst_record_t;

  localparam int RECORDS = 4;
  localparam int BANKS = 4;

  // burst records
  burst_record_t records [RECORDS];
  logic [1:0]    record_head;
  logic [1:0]    record_tail;
  logic [2:0]    record_count;
  logic          burst_open;
  burst_record_t head;
  logic [1:0]    newest;
  logic          end_open;
  logic          end_new;
  logic          record_drop;
  logic          record_push;
  logic          record_pop;
  logic [1:0]    push_index;

  // window writer
  logic          window_open;
  logic [1:0]    write_bank;
  logic [1:0]    next_bank;
  logic [5:0]    window_symbols;
  logic          window_first;
  logic [15:0]   burst_written;
  logic          symbol_start;
  logic          window_full;
  logic          new_window;
  logic          publish_next;
  logic          publish_last;
  logic          publish;
  logic [4:0]    place;

  // published windows
  logic [5:0]    desc_symbols [BANKS];
  logic [BANKS-1:0] desc_first;
  logic [BANKS-1:0] desc_last;
  logic [3:0]    desc_shift [BANKS];
  logic [1:0]    pend_bank;
  logic [2:0]    pend_count;
  window_t       pend_window;

  // step pipeline
  logic          wu_valid;
  logic          fw_valid;
  logic          wu_run;
  logic          fw_run;
  logic          fi_run;
  logic          fm_next;
  logic          flush;
  logic          step;
  logic          take;
  logic          warmup_runs;
  logic          wu_hold;

  // bank count
  logic [2:0]    banks_used;
  logic [2:0]    banks_used_next;

  assign head = records[record_head];
  assign newest = record_tail - 2'd1;

  // a burst_end in the cycle of a burst_start ends the burst open before it,
  // and only ends the new one when none was open
  assign end_open = burst_end & burst_open;
  assign end_new = burst_end & burst_start & ~burst_open;
  assign record_drop = end_open & (burst_symbols == 16'd0);
  assign record_push = burst_start & ~end_new;
  assign push_index = record_drop ? newest : record_tail;

  assign symbol_start = mw_valid & (mw_state == 4'd0);
  assign window_full = window_symbols == head.length;
  assign new_window = symbol_start & (~window_open | window_full);
  assign publish_next = symbol_start & window_open & window_full;
  assign publish_last = window_open & (record_count != 3'd0) & head.ended & (burst_written == head.symbols);
  assign publish = publish_next | publish_last;
  assign record_pop = publish_last;
  assign place = new_window ? 5'd0 : window_symbols[4:0];

  assign pend_window.bank = pend_bank;
  assign pend_window.symbols = desc_symbols[pend_bank];
  assign pend_window.first = desc_first[pend_bank];
  assign pend_window.last = desc_last[pend_bank];
  assign pend_window.llr_shift = desc_shift[pend_bank];

  assign flush = (wu_valid & wu_window.last) | (fw_valid & fw_window.last);
  assign take = pend_count != 3'd0;
  assign step = ~wu_run & ~fw_run & ~fi_run & (~fw_valid | llr_half_free) & (take | flush);
  assign warmup_runs = take & ~pend_window.first;

  // a burst's first window stays in WU while the burst before it flushes,
  // because its final needs the warm-up of its successor
  assign wu_hold = ~take & wu_valid & ~wu_window.last;

  // burst records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_head <= '0;
      record_tail <= '0;
      record_count <= '0;
      burst_open <= 1'b0;
      for (int i = 0; i < RECORDS; i++) begin
        records[i] <= '0;
      end
    end else begin
      if (end_open && !record_drop) begin
        records[newest].ended <= 1'b1;
        records[newest].symbols <= burst_symbols;
      end
      if (record_push) begin
        records[push_index].length <= burst_cfg.bcjr_len;
        records[push_index].llr_shift <= burst_cfg.llr_shift;
        records[push_index].ended <= 1'b0;
        records[push_index].symbols <= 16'd0;
      end
      record_tail <= push_index + {1'b0, record_push};
      record_head <= record_head + {1'b0, record_pop};
      record_count <= record_count + {2'd0, record_push} - {2'd0, record_drop} - {2'd0, record_pop};
      if (burst_start) begin
        burst_open <= ~end_new;
      end else if (burst_end) begin
        burst_open <= 1'b0;
      end
    end
  end

  // window writer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      write_bank <= '0;
      next_bank <= '0;
      window_symbols <= '0;
      window_first <= 1'b0;
      burst_written <= '0;
      wr_en <= 1'b0;
      wr_addr <= '0;
    end else begin
      wr_en <= mw_valid;
      if (mw_valid) begin
        wr_addr <= {place, mw_state};
      end
      if (new_window) begin
        window_open <= 1'b1;
        write_bank <= next_bank;
        next_bank <= next_bank + 2'd1;
        window_first <= burst_written == 16'd0;
        window_symbols <= '0;
      end else if (publish_last) begin
        window_open <= 1'b0;
      end
      if (mw_valid && mw_state == 4'd15) begin
        window_symbols <= window_symbols + 6'd1;
      end
      if (publish_last) begin
        burst_written <= '0;
      end else if (mw_valid && mw_state == 4'd15) begin
        burst_written <= burst_written + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mw_valid) begin
      wr_data <= mw_data;
    end
  end

  // window descriptors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_first <= '0;
      desc_last <= '0;
      for (int b = 0; b < BANKS; b++) begin
        desc_symbols[b] <= '0;
        desc_shift[b] <= '0;
      end
    end else if (publish) begin
      desc_symbols[write_bank] <= window_symbols;
      desc_first[write_bank] <= window_first;
      desc_last[write_bank] <= publish_last;
      desc_shift[write_bank] <= head.llr_shift;
    end
  end

  // step pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_bank <= '0;
      pend_count <= '0;
      wu_valid <= 1'b0;
      fw_valid <= 1'b0;
      wu_window <= '0;
      fw_window <= '0;
      fi_window <= '0;
      wu_start <= 1'b0;
      fw_start <= 1'b0;
      fi_start <= 1'b0;
      wu_run <= 1'b0;
      fw_run <= 1'b0;
      fi_run <= 1'b0;
      fm_next <= 1'b0;
      fw_fm_sel <= 1'b0;
      fi_fm_sel <= 1'b0;
    end else begin
      wu_start <= step & warmup_runs;
      fw_start <= step & wu_valid & ~wu_hold;
      fi_start <= step & fw_valid;
      pend_count <= pend_count + {2'd0, publish} - {2'd0, step & take};

      if (step) begin
        pend_bank <= pend_bank + {1'b0, take};
        if (!wu_hold) begin
          wu_valid <= take;
          wu_window <= pend_window;
        end
        fw_valid <= wu_valid & ~wu_hold;
        fw_window <= wu_window;
        fi_window <= fw_window;
        wu_run <= warmup_runs;
        fw_run <= wu_valid & ~wu_hold;
        fi_run <= fw_valid;
        fi_fm_sel <= fw_fm_sel;
        if (wu_valid && !wu_hold) begin
          fw_fm_sel <= fm_next;
          fm_next <= ~fm_next;
        end
      end else begin
        if (wu_done) begin
          wu_run <= 1'b0;
        end
        if (fw_done) begin
          fw_run <= 1'b0;
        end
        if (fi_done) begin
          fi_run <= 1'b0;
        end
      end
    end
  end

  // bank owners
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_writer <= '0;
      owner_warmup <= '0;
      owner_forward <= '0;
      owner_final <= '0;
    end else begin
      if (publish) begin
        owner_writer[write_bank] <= 1'b0;
      end
      if (new_window) begin
        owner_writer[next_bank] <= 1'b1;
      end
      if (step) begin
        owner_warmup <= '0;
        owner_forward <= '0;
        owner_final <= '0;
        if (warmup_runs) begin
          owner_warmup[pend_bank] <= 1'b1;
        end
        if (wu_valid && !wu_hold) begin
          owner_forward[wu_window.bank] <= 1'b1;
        end
        if (fw_valid) begin
          owner_final[fw_window.bank] <= 1'b1;
        end
      end else if (fi_done) begin
        owner_final <= '0;
      end
    end
  end

  // bank count
  assign banks_used_next = banks_used + {2'd0, bank_reserve} - {2'd0, bank_unreserve} - {2'd0, fi_done};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      banks_used <= '0;
      bank_free <= 1'b1;
      busy <= 1'b0;
    end else begin
      banks_used <= banks_used_next;
      bank_free <= banks_used_next != 3'(BANKS);
      busy <= (banks_used != 3'd0) | (record_count != 3'd0) | llr_busy;
    end
  end

  // Window k of a new burst needs a bank 32Wk cycles after its first sample,
  // while a held window is released one to four recursions of up to 16W' + 14
  // cycles later, W' being the longest window of the held bursts. Three free
  // banks are always enough. With two free, a burst whose windows are at least
  // W' long can start, and a shorter one only while the two held windows are
  // in their final and forward recursions.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_free <= 1'b1;
      start_two_free <= 1'b1;
      held_length <= '0;
    end else begin
      start_free <= (banks_used < 3'(BANKS - 2)) | ((banks_used == 3'(BANKS - 2)) & fi_run & fw_valid);
      start_two_free <= banks_used < 3'(BANKS - 1);
      if (burst_start && (burst_cfg.bcjr_len > held_length)) begin
        held_length <= burst_cfg.bcjr_len;
      end else if (!burst_start && banks_used == 3'd0) begin
        held_length <= '0;
      end
    end
  end

  // clock enables
  assign wu_enable = wu_start | wu_busy;
  assign fw_enable = fw_start | fw_busy;
  assign fi_enable = fi_start | fi_busy;
  assign llr_enable = fi_start | fi_busy | llr_busy;

  // invariants
  assert property (@(posedge clk) disable iff (!rst_n) !(record_push && record_count == 3'(RECORDS) && !record_drop && !record_pop));
  assert property (@(posedge clk) disable iff (!rst_n) !(mw_valid && record_count == 3'd0));
  assert property (@(posedge clk) disable iff (!rst_n) !(bank_reserve && !bank_free));
  assert property (@(posedge clk) disable iff (!rst_n) !(publish_next && publish_last));

endmodule
