module branch_metric_unit
  import cpm_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 sym_valid,
  input  logic [15:0][31:0]    sym_z,
  input  logic                 sym_first,
  input  burst_cfg_t           sym_cfg,

  input  logic [15:0][31:0]    ref_rot,

  output logic [1:0]           word_valid,
  output logic [1:0][31:0]     word_data,
  output logic                 busy
);

  localparam int STEPS   = (4 * STATES + LANES - 1) / LANES;
  localparam int WINDOW  = LANES + 3;

  logic [4:0]  step;
  logic        running;
  logic        issue;
  logic        first;
  logic        zero_ref;
  logic [4:0]  metric_shift;

  logic [3:0]  valid_pipe;
  logic [4:0]  step_pipe [3];

  logic [6:0]  base;
  logic [6:0]  word_end [2];
  logic [1:0]  offset;

  logic [LANES-1:0][31:0] lane_z;
  logic [LANES-1:0][31:0] lane_ref;
  logic [LANES-1:0][7:0]  lane_metric;
  logic [2:0][7:0]        carry;
  logic [WINDOW-1:0][7:0] window;

  // step counter, metric index LANES*step + lane
  assign issue = sym_valid || running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step         <= 5'd0;
      running      <= 1'b0;
      first        <= 1'b0;
      metric_shift <= CFG_DEFAULT.metric_shift;
    end else begin
      if (issue) begin
        running <= step != 5'(STEPS - 1);
        step    <= (step == 5'(STEPS - 1)) ? 5'd0 : step + 5'd1;
      end
      if (sym_valid) begin
        first <= sym_first;
      end
      if (sym_valid && sym_first) begin
        metric_shift <= sym_cfg.metric_shift;
      end
    end
  end

  // references are zero on the first symbol of a burst. They are cleared at the
  // end of its first cycle, so that cycle takes zeros here.
  assign zero_ref = sym_valid ? sym_first : first;

  // operand select, destination-major order 4s'+x from predecessor 4x+b
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic [6:0] index;
      index       = 7'(LANES * step + j);
      lane_z[j]   = sym_z[index[5:2]];
      lane_ref[j] = zero_ref ? 32'd0 : ref_rot[{index[1:0], index[5:4]}];
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    branch_metric_lane u_lane (
      .clk       (clk),
      .z         (lane_z[j]),
      .reference (lane_ref[j]),
      .shift     (metric_shift),
      .metric    (lane_metric[j])
    );
  end

  // lane pipeline control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    step_pipe[0] <= step;
    step_pipe[1] <= step_pipe[0];
    step_pipe[2] <= step_pipe[1];
  end

  // words of one destination completed by the metrics leaving the lanes
  assign base        = 7'(LANES * step_pipe[2]);
  assign word_end[0] = {base[6:2], 2'd3};
  assign word_end[1] = {base[6:2], 2'd3} + 7'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 2'b00;
      offset     <= 2'd0;
    end else begin
      for (int q = 0; q < 2; q++) begin
        word_valid[q] <= valid_pipe[2] && word_end[q] < 7'd64 && word_end[q] <= base + 7'(LANES - 1);
      end
      offset <= 2'd3 - base[1:0];
    end
  end

  // regroup, the last three metrics of a step are kept for words that straddle two steps
  always_ff @(posedge clk) begin
    if (valid_pipe[3]) begin
      carry <= lane_metric[LANES-1 -: 3];
    end
  end

  assign window = {lane_metric, carry};

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      word_data[q] = '0;
      for (int k = 0; k < 4; k++) begin
        if (int'(offset) + 4 * q + k < WINDOW) begin
          word_data[q][8*k +: 8] = window[int'(offset) + 4 * q + k];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= issue || valid_pipe[2:0] != 3'd0;
    end
  end

  assert property (@(posedge clk) !(sym_valid && (running || valid_pipe != 4'd0)));

endmodule
