module reference_rotator #(
  parameter int IN_BITS  = 16,
  parameter int ACC_BITS = 20,
  parameter int OUT_BITS = 20,
  parameter int SHIFT    = 11,
  parameter bit CONJUGATE = 1'b1,
  parameter bit SUBTRACT  = 1'b0
) (
  input  logic                       clk,
  input  logic signed [IN_BITS-1:0]  in_i,
  input  logic signed [IN_BITS-1:0]  in_q,
  input  logic [4:0]                 theta,
  input  logic signed [ACC_BITS-1:0] acc_i,
  input  logic signed [ACC_BITS-1:0] acc_q,
  output logic signed [OUT_BITS-1:0] out_i,
  output logic signed [OUT_BITS-1:0] out_q
);

  localparam int PART_BITS = IN_BITS + 7;
  localparam int SUM_BITS  = (ACC_BITS + SHIFT > IN_BITS + 14) ? ACC_BITS + SHIFT + 2 : IN_BITS + 16;

  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic signed [5:0]  cos_high;
  logic signed [6:0]  cos_low;
  logic signed [5:0]  sin_high;
  logic signed [6:0]  sin_low;

  logic signed [PART_BITS-1:0] ic_high, ic_low;
  logic signed [PART_BITS-1:0] qs_high, qs_low;
  logic signed [PART_BITS-1:0] qc_high, qc_low;
  logic signed [PART_BITS-1:0] is_high, is_low;
  logic signed [ACC_BITS-1:0]  acc_i_q, acc_q_q;

  logic signed [SUM_BITS-1:0] ic, qs, qc, is;
  logic signed [SUM_BITS-1:0] cross_i, cross_q;
  logic signed [SUM_BITS-1:0] total_i, total_q;

  // phasor split into a signed high part and an unsigned low part
  assign cosine   = cpm_tables_pkg::phasor_cos(theta);
  assign sine     = cpm_tables_pkg::phasor_sin(theta);
  assign cos_high = cosine[11:6];
  assign cos_low  = {1'b0, cosine[5:0]};
  assign sin_high = sine[11:6];
  assign sin_low  = {1'b0, sine[5:0]};

  // partial products
  always_ff @(posedge clk) begin
    ic_high <= PART_BITS'(in_i * cos_high);
    ic_low  <= PART_BITS'(in_i * cos_low);
    qs_high <= PART_BITS'(in_q * sin_high);
    qs_low  <= PART_BITS'(in_q * sin_low);
    qc_high <= PART_BITS'(in_q * cos_high);
    qc_low  <= PART_BITS'(in_q * cos_low);
    is_high <= PART_BITS'(in_i * sin_high);
    is_low  <= PART_BITS'(in_i * sin_low);
    acc_i_q <= acc_i;
    acc_q_q <= acc_q;
  end

  // products and sum
  assign ic = (SUM_BITS'(ic_high) <<< 6) + SUM_BITS'(ic_low);
  assign qs = (SUM_BITS'(qs_high) <<< 6) + SUM_BITS'(qs_low);
  assign qc = (SUM_BITS'(qc_high) <<< 6) + SUM_BITS'(qc_low);
  assign is = (SUM_BITS'(is_high) <<< 6) + SUM_BITS'(is_low);

  assign cross_i = CONJUGATE ? ic + qs : ic - qs;
  assign cross_q = CONJUGATE ? qc - is : qc + is;

  // the accumulator is shifted up so that one sum gives acc +/- (cross >>> SHIFT)
  // exactly. Subtraction adds 2**SHIFT - 1 to keep the floor of the removed term.
  always_comb begin
    if (SUBTRACT) begin
      total_i = (SUM_BITS'(acc_i_q) <<< SHIFT) - cross_i + SUM_BITS'((1 << SHIFT) - 1);
      total_q = (SUM_BITS'(acc_q_q) <<< SHIFT) - cross_q + SUM_BITS'((1 << SHIFT) - 1);
    end else begin
      total_i = (SUM_BITS'(acc_i_q) <<< SHIFT) + cross_i;
      total_q = (SUM_BITS'(acc_q_q) <<< SHIFT) + cross_q;
    end
  end

  assign out_i = OUT_BITS'(total_i >>> SHIFT);
  assign out_q = OUT_BITS'(total_q >>> SHIFT);

endmodule
