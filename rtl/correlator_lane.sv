module correlator_lane #(
  parameter int LANES = 3,
  parameter int LANE  = 0
) (
  input  logic        clk,

  input  logic        phase_enable,
  input  logic [2:0]  phase_step,
  input  logic [15:0] prev_single,
  input  logic [15:0] prev_triple,
  input  logic [15:0] cur_single,
  input  logic [15:0] cur_triple,

  input  logic        table_enable,

  input  logic        product_enable,
  input  logic [9:0]  sample_i,
  input  logic [9:0]  sample_q,

  output logic [17:0] product_ic,
  output logic [17:0] product_qs,
  output logic [17:0] product_qc,
  output logic [17:0] product_is
);

  logic [3:0]  waveform;
  logic [1:0]  prev_symbol;
  logic [1:0]  cur_symbol;
  logic        prev_negative;
  logic        cur_negative;
  logic [15:0] prev_term;
  logic [15:0] cur_term;
  logic [15:0] phase_sum;
  logic [7:0]  phase;

  logic signed [7:0] cos_value;
  logic signed [7:0] sin_value;

  // waveform of this lane in the current step
  assign waveform = 4'(LANES * phase_step + LANE);
  assign prev_symbol = waveform[3:2];
  assign cur_symbol = waveform[1:0];

  // Symbol values -3 and -1 are taken as the one's complement of 3x and x, and
  // the two missing ones are added with the rounding constant.
  assign prev_negative = !prev_symbol[1];
  assign cur_negative = !cur_symbol[1];
  assign prev_term = ((prev_symbol[1] == prev_symbol[0]) ? prev_triple : prev_single) ^ {16{prev_negative}};
  assign cur_term = ((cur_symbol[1] == cur_symbol[0]) ? cur_triple : cur_single) ^ {16{cur_negative}};
  assign phase_sum = prev_term + cur_term + 16'd128 + 16'(prev_negative) + 16'(cur_negative);

  always_ff @(posedge clk) begin
    if (phase_enable) begin
      phase <= phase_sum[15:8];
    end
  end

  // reference table
  always_ff @(posedge clk) begin
    if (table_enable) begin
      cos_value <= cpm_tables_pkg::ref_cos(phase);
      sin_value <= cpm_tables_pkg::ref_sin(phase);
    end
  end

  // products
  always_ff @(posedge clk) begin
    if (product_enable) begin
      product_ic <= $signed(sample_i) * cos_value;
      product_qs <= $signed(sample_q) * sin_value;
      product_qc <= $signed(sample_q) * cos_value;
      product_is <= $signed(sample_i) * sin_value;
    end
  end

endmodule
