module branch_metric_lane (
  input  logic             clk,
  input  logic [31:0]      z,
  input  logic [31:0]      reference,
  input  logic [4:0]       shift,
  output logic [7:0]       metric
);

  logic signed [15:0] z_i, z_q;
  logic signed [15:0] ref_i, ref_q;
  logic signed [23:0] high_i, high_q;
  logic signed [24:0] low_i, low_q;
  logic signed [32:0] total;
  logic signed [32:0] scaled;

  // operands
  always_ff @(posedge clk) begin
    z_i   <= z[15:0];
    z_q   <= z[31:16];
    ref_i <= reference[15:0];
    ref_q <= reference[31:16];
  end

  // partial products, reference split into a signed high and an unsigned low byte
  always_ff @(posedge clk) begin
    high_i <= 24'(z_i * $signed(ref_i[15:8]));
    low_i  <= 25'(z_i * $signed({1'b0, ref_i[7:0]}));
    high_q <= 24'(z_q * $signed(ref_q[15:8]));
    low_q  <= 25'(z_q * $signed({1'b0, ref_q[7:0]}));
  end

  always_ff @(posedge clk) begin
    total <= (33'(high_i) <<< 8) + 33'(low_i) + (33'(high_q) <<< 8) + 33'(low_q);
  end

  // scale and saturate
  assign scaled = total >>> shift;

  always_ff @(posedge clk) begin
    if (scaled > 33'sd127) begin
      metric <= 8'h7f;
    end else if (scaled < -33'sd128) begin
      metric <= 8'h80;
    end else begin
      metric <= scaled[7:0];
    end
  end

endmodule
