module forward_recursion
  import cpm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  window_t     window,
  output logic        bank_re,
  output logic [8:0]  bank_addr,
  input  logic [31:0] bank_rdata,
  output logic        fm_we,
  output logic [7:0]  fm_addr,
  output logic [31:0] fm_wdata,
  output logic        done,
  output logic        busy
);

  typedef struct packed {
    logic       valid;
    logic       zero;
    logic       bank;
    logic [4:0] place;
    logic [3:0] word;
  } tag_t;

  localparam int SUM_BITS = STATE_BITS + 1;

  logic [4:0] last_place;
  logic       first_window;
  logic       issue_bank;
  tag_t       tag [1:5];

  logic signed [STATE_BITS-1:0] state_metric [2][STATES];
  logic signed [STATE_BITS-1:0] top;
  logic signed [STATE_BITS-1:0] operand [4];
  logic signed [STATE_BITS-1:0] held [4];
  logic signed [STATE_BITS-1:0] source [4];
  logic signed [7:0]            gamma [4];
  logic signed [SUM_BITS-1:0]   branch_sum [4];
  logic signed [SUM_BITS-1:0]   best;
  logic signed [SUM_BITS-1:0]   running;
  logic signed [SUM_BITS-1:0]   symbol_max;
  logic signed [SUM_BITS-1:0]   path_max;
  logic signed [STATE_BITS-1:0] normalized;
  logic signed [STATE_BITS-1:0] next_top;

  // word issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_re      <= 1'b0;
      bank_addr    <= '0;
      last_place   <= '0;
      first_window <= 1'b0;
      issue_bank   <= 1'b0;
    end else if (start) begin
      bank_re      <= 1'b1;
      bank_addr    <= '0;
      last_place   <= 5'(window.symbols - 6'd1);
      first_window <= window.first;
    end else if (bank_re) begin
      bank_addr <= bank_addr + 9'd1;
      if (bank_addr[3:0] == 4'hf) begin
        issue_bank <= ~issue_bank;
      end
      if (bank_addr == {last_place, 4'hf}) begin
        bank_re <= 1'b0;
      end
    end
  end

  // stage tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= 5; i++) begin
        tag[i] <= '0;
      end
    end else begin
      tag[1].valid <= bank_re;
      tag[1].zero  <= first_window && bank_addr[8:4] == 5'd0;
      tag[1].bank  <= issue_bank;
      tag[1].place <= bank_addr[8:4];
      tag[1].word  <= bank_addr[3:0];
      for (int i = 2; i <= 5; i++) begin
        tag[i] <= tag[i-1];
      end
    end
  end

  // source metrics and branch sums
  always_comb begin
    for (int x = 0; x < 4; x++) begin
      operand[x] = tag[2].zero ? '0 : state_metric[tag[2].bank][4*x + int'(tag[2].word[3:2])];
    end
  end

  always_ff @(posedge clk) begin
    if (tag[2].valid) begin
      source <= operand;
      for (int x = 0; x < 4; x++) begin
        gamma[x] <= bank_rdata[8*x +: 8];
      end
    end
    if (tag[3].valid) begin
      for (int x = 0; x < 4; x++) begin
        branch_sum[x] <= SUM_BITS'(source[x]) + SUM_BITS'(gamma[x]);
      end
    end
  end

  // forward-metric words
  // alpha(4c) and alpha(4c+2) are held from blocks 0 and 2 to pair them with blocks 1 and 3.
  always_ff @(posedge clk) begin
    if (tag[2].valid && !tag[2].word[2]) begin
      held <= operand;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fm_we   <= 1'b0;
      fm_addr <= '0;
    end else begin
      fm_we   <= tag[2].valid && tag[2].word[2];
      fm_addr <= {tag[2].place, tag[2].word[1:0], tag[2].word[3]};
    end
  end

  always_ff @(posedge clk) begin
    fm_wdata <= {16'(operand[tag[2].word[1:0]]), 16'(held[tag[2].word[1:0]])};
  end

  // compare
  recursion_max4 #(.WIDTH(SUM_BITS)) compare (
    .value0  (branch_sum[0]),
    .value1  (branch_sum[1]),
    .value2  (branch_sum[2]),
    .value3  (branch_sum[3]),
    .maximum (path_max)
  );

  always_ff @(posedge clk) begin
    if (tag[4].valid) begin
      best <= path_max;
    end
  end

  // normalize and store
  // the maximum of the new metrics includes word 15 in the same cycle, so the first word of the
  // next symbol is normalized without a bubble.
  assign normalized = STATE_BITS'(best) - top;
  assign symbol_max = (tag[5].word == 4'd0 || best > running) ? best : running;
  assign next_top   = STATE_BITS'(symbol_max) - top;

  always_ff @(posedge clk) begin
    if (tag[5].valid) begin
      state_metric[~tag[5].bank][tag[5].word] <= normalized;
      running <= symbol_max;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top <= '0;
    end else if (start && window.first) begin
      top <= '0;
    end else if (tag[5].valid && tag[5].word == 4'hf) begin
      top <= next_top;
    end
  end

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      busy <= 1'b0;
    end else begin
      done <= tag[5].valid && tag[5].word == 4'hf && tag[5].place == last_place;
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
