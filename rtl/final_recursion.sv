module final_recursion
  import cpm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           start,
  input  window_t                        window,
  input  logic [STATES*STATE_BITS-1:0]   beta_in,
  output logic                           bank_re,
  output logic [8:0]                     bank_addr,
  input  logic [31:0]                    bank_rdata,
  output logic                           fm_re,
  output logic [7:0]                     fm_addr,
  input  logic [31:0]                    fm_rdata,
  output logic                           llr_valid,
  output logic [4:0]                     llr_place,
  output logic [2*LLR_BITS-1:0]          llr_data,
  output logic                           done,
  output logic                           busy
);

  typedef struct packed {
    logic       valid;
    logic       init;
    logic       zero;
    logic       bank;
    logic [4:0] place;
    logic [3:0] word;
  } tag_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] word;
  } fetch_t;

  localparam int SUM_BITS  = STATE_BITS + 1;
  localparam int PATH_BITS = STATE_BITS + 2;
  localparam int DIFF_BITS = STATE_BITS + 3;

  logic       active;
  logic       prefetch;
  logic [4:0] place;
  logic [3:0] word;
  logic [4:0] top_place;
  logic       last_window;
  logic [3:0] llr_shift;
  logic       issue_bank;
  logic       init_re;
  logic       fetch_even;
  logic       fetch_odd;
  tag_t       tag [1:7];
  fetch_t     fetch [1:2];

  logic signed [STATE_BITS-1:0] state_metric [2][STATES];
  logic signed [STATE_BITS-1:0] forward_metric [STATES];
  logic signed [STATE_BITS-1:0] top;
  logic signed [STATE_BITS-1:0] operand;
  logic signed [SUM_BITS-1:0]   branch_sum [4];
  logic signed [SUM_BITS-1:0]   best [4];
  logic signed [SUM_BITS-1:0]   block_max;
  logic signed [SUM_BITS-1:0]   block_best;
  logic signed [SUM_BITS-1:0]   running;
  logic signed [STATE_BITS-1:0] next_top;
  logic signed [PATH_BITS-1:0]  path [4];
  logic signed [PATH_BITS-1:0]  path_max;
  logic signed [PATH_BITS-1:0]  path_best;
  logic signed [PATH_BITS-1:0]  symbol_best [4];
  logic signed [PATH_BITS-1:0]  first_zero;
  logic signed [PATH_BITS-1:0]  first_one;
  logic signed [PATH_BITS-1:0]  second_zero;
  logic signed [PATH_BITS-1:0]  second_one;
  logic signed [DIFF_BITS-1:0]  first_llr;
  logic signed [DIFF_BITS-1:0]  second_llr;

  function automatic logic signed [PATH_BITS-1:0] larger(input logic signed [PATH_BITS-1:0] a,
                                                        input logic signed [PATH_BITS-1:0] b);
    return (b > a) ? b : a;
  endfunction

  function automatic logic [LLR_BITS-1:0] saturate(input logic signed [DIFF_BITS-1:0] value);
    if (value > DIFF_BITS'(31)) begin
      return 6'h1f;
    end else if (value < -DIFF_BITS'(32)) begin
      return 6'h20;
    end
    return value[LLR_BITS-1:0];
  endfunction

  // sequence, with a four-cycle prefetch of the first forward metrics
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      prefetch    <= 1'b0;
      place       <= '0;
      word        <= '0;
      top_place   <= '0;
      last_window <= 1'b0;
      llr_shift   <= '0;
    end else if (start) begin
      active      <= 1'b1;
      prefetch    <= 1'b1;
      place       <= 5'(window.symbols - 6'd1);
      word        <= 4'd12;
      top_place   <= 5'(window.symbols - 6'd1);
      last_window <= window.last;
      llr_shift   <= window.llr_shift;
    end else if (active) begin
      word <= word + 4'd1;
      if (word == 4'hf) begin
        if (prefetch) begin
          prefetch <= 1'b0;
        end else if (place == 5'd0) begin
          active <= 1'b0;
        end else begin
          place <= place - 5'd1;
        end
      end
    end
  end

  // word and forward-metric issue
  // even words (blocks 0 and 1) of the next place go out late in a symbol and odd words early,
  // so each alpha register is overwritten only after its last use.
  assign fetch_even = active && word[3:2] == 2'd3 && (prefetch || place != 5'd0);
  assign fetch_odd  = active && !prefetch && word >= 4'd1 && word <= 4'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_re    <= 1'b0;
      bank_addr  <= '0;
      init_re    <= 1'b0;
      fm_re      <= 1'b0;
      fm_addr    <= '0;
      issue_bank <= 1'b0;
    end else begin
      bank_re   <= active && !prefetch;
      bank_addr <= {place, word};
      init_re   <= active && prefetch && !last_window;
      fm_re     <= fetch_even || fetch_odd;
      if (fetch_even) begin
        fm_addr <= {prefetch ? place : place - 5'd1, word[1:0], 1'b0};
      end else if (fetch_odd) begin
        fm_addr <= {place, 2'(word - 4'd1), 1'b1};
      end
      if (start) begin
        issue_bank <= 1'b0;
      end else if (bank_re && bank_addr[3:0] == 4'hf) begin
        issue_bank <= ~issue_bank;
      end
    end
  end

  // stage tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= 7; i++) begin
        tag[i] <= '0;
      end
      fetch[1] <= '0;
      fetch[2] <= '0;
    end else begin
      tag[1].valid <= bank_re;
      tag[1].init  <= init_re;
      tag[1].zero  <= last_window && bank_addr[8:4] == top_place;
      tag[1].bank  <= issue_bank;
      tag[1].place <= bank_addr[8:4];
      tag[1].word  <= bank_addr[3:0];
      for (int i = 2; i <= 7; i++) begin
        tag[i] <= tag[i-1];
      end
      fetch[1].valid <= fm_re;
      fetch[1].word  <= fm_addr[2:0];
      fetch[2]       <= fetch[1];
    end
  end

  // forward metrics
  always_ff @(posedge clk) begin
    if (fetch[2].valid) begin
      forward_metric[2*fetch[2].word]     <= fm_rdata[STATE_BITS-1:0];
      forward_metric[2*fetch[2].word + 1] <= fm_rdata[16 +: STATE_BITS];
    end
  end

  // branch sums
  // the destination metric is read one stage early to keep the bank select out of the adder path.
  always_ff @(posedge clk) begin
    if (tag[1].valid) begin
      operand <= tag[1].zero ? '0 : state_metric[tag[1].bank][tag[1].word];
    end
  end

  always_ff @(posedge clk) begin
    if (tag[2].valid) begin
      for (int x = 0; x < 4; x++) begin
        branch_sum[x] <= SUM_BITS'(operand) + SUM_BITS'(signed'(bank_rdata[8*x +: 8]));
      end
    end
  end

  // compare over the four destinations of a block, and add alpha
  // during the prefetch the columns of beta_in pass through the same registers to get its maximum.
  always_ff @(posedge clk) begin
    if (tag[3].init) begin
      for (int x = 0; x < 4; x++) begin
        best[x] <= SUM_BITS'(state_metric[0][4*x + int'(tag[3].word[1:0])]);
      end
    end
    if (tag[3].valid) begin
      for (int x = 0; x < 4; x++) begin
        if (tag[3].word[1:0] == 2'd0 || branch_sum[x] > best[x]) begin
          best[x] <= branch_sum[x];
        end
        path[x] <= PATH_BITS'(branch_sum[x]) + PATH_BITS'(forward_metric[4*x + int'(tag[3].word[3:2])]);
      end
    end
  end

  // normalize and store, with beta_in loaded at start
  always_ff @(posedge clk) begin
    if (start) begin
      for (int s = 0; s < STATES; s++) begin
        state_metric[0][s] <= beta_in[STATE_BITS*s +: STATE_BITS];
      end
    end else if (tag[4].valid && tag[4].word[1:0] == 2'd3) begin
      for (int x = 0; x < 4; x++) begin
        state_metric[~tag[4].bank][4*x + int'(tag[4].word[3:2])] <= STATE_BITS'(best[x]) - top;
      end
    end
  end

  // symbol maximum
  recursion_max4 #(.WIDTH(SUM_BITS)) block_compare (
    .value0  (best[0]),
    .value1  (best[1]),
    .value2  (best[2]),
    .value3  (best[3]),
    .maximum (block_max)
  );

  always_ff @(posedge clk) begin
    if (tag[4].init || (tag[4].valid && tag[4].word[1:0] == 2'd3)) begin
      block_best <= block_max;
    end
    if (tag[5].init && (tag[5].word[1:0] == 2'd0 || block_best > running)) begin
      running <= block_best;
    end else if (tag[5].valid && tag[5].word[1:0] == 2'd3) begin
      if (tag[5].word[3:2] == 2'd0 || block_best > running) begin
        running <= block_best;
      end
    end
  end

  assign next_top = STATE_BITS'(running) - top;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top <= '0;
    end else if (start) begin
      top <= '0;
    end else if ((tag[6].valid || tag[6].init) && tag[6].word == 4'hf) begin
      top <= next_top;
    end
  end

  // combine
  recursion_max4 #(.WIDTH(PATH_BITS)) path_compare (
    .value0  (path[0]),
    .value1  (path[1]),
    .value2  (path[2]),
    .value3  (path[3]),
    .maximum (path_max)
  );

  always_ff @(posedge clk) begin
    if (tag[4].valid) begin
      path_best <= path_max;
    end
    if (tag[5].valid) begin
      if (tag[5].word[3:2] == 2'd0 || path_best > symbol_best[tag[5].word[1:0]]) begin
        symbol_best[tag[5].word[1:0]] <= path_best;
      end
    end
    if (tag[6].valid && tag[6].word == 4'hf) begin
      first_zero  <= larger(symbol_best[0], symbol_best[1]);
      first_one   <= larger(symbol_best[2], symbol_best[3]);
      second_zero <= larger(symbol_best[0], symbol_best[3]);
      second_one  <= larger(symbol_best[1], symbol_best[2]);
    end
  end

  // llr output
  assign first_llr  = (DIFF_BITS'(first_zero) - DIFF_BITS'(first_one)) >>> llr_shift;
  assign second_llr = (DIFF_BITS'(second_zero) - DIFF_BITS'(second_one)) >>> llr_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      llr_place <= '0;
      llr_data  <= '0;
    end else begin
      llr_valid <= tag[7].valid && tag[7].word == 4'hf;
      if (tag[7].valid && tag[7].word == 4'hf) begin
        llr_place <= tag[7].place;
        llr_data  <= {saturate(second_llr), saturate(first_llr)};
      end
    end
  end

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      busy <= 1'b0;
    end else begin
      done <= llr_valid && llr_place == 5'd0;
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
