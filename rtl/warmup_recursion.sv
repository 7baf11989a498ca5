module warmup_recursion
  import cpm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           start,
  input  window_t                        window,
  output logic                           bank_re,
  output logic [8:0]                     bank_addr,
  input  logic [31:0]                    bank_rdata,
  output logic [STATES*STATE_BITS-1:0]   beta_out,
  output logic                           done,
  output logic                           busy
);

  typedef struct packed {
    logic       valid;
    logic       zero;
    logic       bank;
    logic [4:0] place;
    logic [3:0] word;
  } tag_t;

  localparam int SUM_BITS = STATE_BITS + 1;

  logic [4:0] top_place;
  logic       issue_bank;
  tag_t       tag [1:6];

  logic signed [STATE_BITS-1:0] state_metric [2][STATES];
  logic signed [STATE_BITS-1:0] top;
  logic signed [STATE_BITS-1:0] operand;
  logic signed [SUM_BITS-1:0]   branch_sum [4];
  logic signed [SUM_BITS-1:0]   best [4];
  logic signed [SUM_BITS-1:0]   block_max;
  logic signed [SUM_BITS-1:0]   block_best;
  logic signed [SUM_BITS-1:0]   running;
  logic signed [STATE_BITS-1:0] next_top;

  // word issue, last place first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_re    <= 1'b0;
      bank_addr  <= '0;
      top_place  <= '0;
      issue_bank <= 1'b0;
    end else if (start) begin
      bank_re    <= 1'b1;
      bank_addr  <= {5'(window.symbols - 6'd1), 4'h0};
      top_place  <= 5'(window.symbols - 6'd1);
      issue_bank <= window.symbols[0];
    end else if (bank_re) begin
      if (bank_addr[3:0] == 4'hf) begin
        bank_addr  <= {bank_addr[8:4] - 5'd1, 4'h0};
        issue_bank <= ~issue_bank;
      end else begin
        bank_addr <= bank_addr + 9'd1;
      end
      if (bank_addr == 9'h00f) begin
        bank_re <= 1'b0;
      end
    end
  end

  // stage tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= 6; i++) begin
        tag[i] <= '0;
      end
    end else begin
      tag[1].valid <= bank_re;
      tag[1].zero  <= bank_addr[8:4] == top_place;
      tag[1].bank  <= issue_bank;
      tag[1].place <= bank_addr[8:4];
      tag[1].word  <= bank_addr[3:0];
      for (int i = 2; i <= 6; i++) begin
        tag[i] <= tag[i-1];
      end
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

  // compare over the four destinations of a block
  always_ff @(posedge clk) begin
    if (tag[3].valid) begin
      for (int x = 0; x < 4; x++) begin
        if (tag[3].word[1:0] == 2'd0 || branch_sum[x] > best[x]) begin
          best[x] <= branch_sum[x];
        end
      end
    end
  end

  // normalize and store
  always_ff @(posedge clk) begin
    if (tag[4].valid && tag[4].word[1:0] == 2'd3) begin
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
    if (tag[4].valid && tag[4].word[1:0] == 2'd3) begin
      block_best <= block_max;
    end
    if (tag[5].valid && tag[5].word[1:0] == 2'd3) begin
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
    end else if (tag[6].valid && tag[6].word == 4'hf) begin
      top <= next_top;
    end
  end

  // result, left in bank 0 by the choice of the starting bank
  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      beta_out[STATE_BITS*s +: STATE_BITS] = state_metric[0][s];
    end
  end

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      busy <= 1'b0;
    end else begin
      done <= tag[6].valid && tag[6].word == 4'hf && tag[6].place == 5'd0;
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
