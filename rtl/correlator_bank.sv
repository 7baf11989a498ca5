module correlator_bank
  import cpm_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              smp_valid,
  input  logic              smp_first,
  input  logic [1:0]        smp_n,
  input  logic [9:0]        smp_i,
  input  logic [9:0]        smp_q,
  input  burst_cfg_t        smp_cfg,

  output logic              sym_valid,
  output logic [15:0][31:0] sym_z,
  output logic              sym_first,
  output burst_cfg_t        sym_cfg,
  output logic [3:0]        sym_m_prev,
  output logic              busy
);

  localparam int STEPS = (STATES + LANES - 1) / LANES;

  // sample stage
  burst_cfg_t  burst_cfg;
  burst_cfg_t  cfg_now;
  logic        parity;
  logic        parity_now;
  logic        first_symbol;
  logic        first_now;
  logic [3:0]  m_prev_now;
  logic [3:0]  m_cur_now;

  logic [9:0]  sample_i;
  logic [9:0]  sample_q;
  logic [1:0]  sample_n;
  logic [3:0]  m_prev;
  logic [3:0]  m_cur;

  logic        tail_first;
  logic [3:0]  tail_m_prev;
  burst_cfg_t  tail_cfg;

  // phase factor stage
  logic        factor_valid;
  logic        factor_first;
  logic        factor_last;
  logic [15:0] prev_single;
  logic [15:0] prev_triple;
  logic [15:0] cur_single;
  logic [15:0] cur_triple;

  // lane pipeline control
  logic        issue_valid;
  logic [2:0]  issue_step;
  logic        issue_first;
  logic        issue_last;
  logic        table_valid;
  logic [2:0]  table_step;
  logic        table_first;
  logic        table_last;
  logic        product_valid;
  logic [2:0]  product_step;
  logic        product_first;
  logic        product_last;
  logic        sum_last;
  logic [STEPS-1:0] sum_read;
  logic [STEPS-1:0] sum_write;
  logic        copy;

  logic        issue_valid_next;
  logic [2:0]  issue_step_next;
  logic        copy_next;
  logic        busy_next;

  logic [9:0]  product_i;
  logic [9:0]  product_q;

  logic [LANES-1:0][17:0] product_ic;
  logic [LANES-1:0][17:0] product_qs;
  logic [LANES-1:0][17:0] product_qc;
  logic [LANES-1:0][17:0] product_is;

  logic [LANES-1:0][19:0] selected_i;
  logic [LANES-1:0][19:0] selected_q;
  logic [LANES-1:0][19:0] sum_i;
  logic [LANES-1:0][19:0] sum_q;

  logic [STATES-1:0][19:0] acc_i;
  logic [STATES-1:0][19:0] acc_q;

  // symbol index numerators
  assign cfg_now = smp_first ? smp_cfg : burst_cfg;
  assign parity_now = smp_first ? 1'b0 : parity;
  assign first_now = smp_first | first_symbol;
  assign m_prev_now = parity_now ? cfg_now.h0 : cfg_now.h1;
  assign m_cur_now = parity_now ? cfg_now.h1 : cfg_now.h0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_cfg <= CFG_DEFAULT;
      parity <= 1'b0;
      first_symbol <= 1'b0;
    end else if (smp_valid) begin
      burst_cfg <= cfg_now;
      parity <= parity_now ^ (smp_n == 2'd3);
      first_symbol <= first_now && (smp_n != 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      sample_i <= smp_i;
      sample_q <= smp_q;
      sample_n <= smp_n;
      m_prev <= m_prev_now;
      m_cur <= m_cur_now;
    end
    if (smp_valid && smp_n == 2'd3) begin
      tail_first <= first_now;
      tail_m_prev <= m_prev_now;
      tail_cfg <= cfg_now;
    end
  end

  // phase factors m q and 3 m q, modulo 2^16
  always_ff @(posedge clk) begin
    if (factor_valid) begin
      prev_single <= 16'(m_prev) * 16'(cpm_tables_pkg::phase_q1(sample_n));
      prev_triple <= 16'(m_prev) * (16'(cpm_tables_pkg::phase_q1(sample_n)) * 16'd3);
      cur_single <= 16'(m_cur) * 16'(cpm_tables_pkg::phase_q0(sample_n));
      cur_triple <= 16'(m_cur) * (16'(cpm_tables_pkg::phase_q0(sample_n)) * 16'd3);
    end
  end

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    correlator_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) unit (
      .clk            (clk),
      .phase_enable   (issue_valid),
      .phase_step     (issue_step),
      .prev_single    (prev_single),
      .prev_triple    (prev_triple),
      .cur_single     (cur_single),
      .cur_triple     (cur_triple),
      .table_enable   (table_valid),
      .product_enable (product_valid),
      .sample_i       (product_i),
      .sample_q       (product_q),
      .product_ic     (product_ic[lane]),
      .product_qs     (product_qs[lane]),
      .product_qc     (product_qc[lane]),
      .product_is     (product_is[lane])
    );
  end

  // The product stage takes its own copy of the sample, because the next sample
  // may arrive while the last steps of this one are still in the lanes.
  always_ff @(posedge clk) begin
    if (table_valid && table_step == 3'd0) begin
      product_i <= sample_i;
      product_q <= sample_q;
    end
  end

  // pipeline control
  always_comb begin
    issue_valid_next = issue_valid;
    issue_step_next = issue_step;
    if (factor_valid) begin
      issue_valid_next = 1'b1;
      issue_step_next = 3'd0;
    end else if (issue_valid) begin
      issue_valid_next = issue_step != 3'(STEPS - 1);
      issue_step_next = issue_step + 3'd1;
    end
    copy_next = sum_last && sum_write[STEPS - 1];
    busy_next = smp_valid || issue_valid_next || issue_valid || table_valid || product_valid
             || copy_next || copy;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_valid <= 1'b0;
      factor_first <= 1'b0;
      factor_last <= 1'b0;
      issue_valid <= 1'b0;
      issue_step <= 3'd0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      table_valid <= 1'b0;
      table_step <= 3'd0;
      table_first <= 1'b0;
      table_last <= 1'b0;
      product_valid <= 1'b0;
      product_step <= 3'd0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      sum_last <= 1'b0;
      sum_read <= '0;
      sum_write <= '0;
      copy <= 1'b0;
      busy <= 1'b0;
    end else begin
      factor_valid <= smp_valid;
      if (smp_valid) begin
        factor_first <= smp_n == 2'd0;
        factor_last <= smp_n == 2'd3;
      end

      issue_valid <= issue_valid_next;
      issue_step <= issue_step_next;
      if (factor_valid) begin
        issue_first <= factor_first;
        issue_last <= factor_last;
      end

      table_valid <= issue_valid;
      table_step <= issue_step;
      table_first <= issue_first;
      table_last <= issue_last;

      product_valid <= table_valid;
      product_step <= table_step;
      product_first <= table_first;
      product_last <= table_last;

      sum_last <= product_last;
      for (int step = 0; step < STEPS; step++) begin
        sum_write[step] <= product_valid && product_step == 3'(step);
        sum_read[step] <= product_valid && product_step == 3'(step) && !product_first;
      end

      copy <= copy_next;
      busy <= busy_next;
    end
  end

  // Accumulator selects are decoded a stage early, because each one fans out to
  // forty register bits on the path into the adders.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      selected_i[lane] = '0;
      selected_q[lane] = '0;
      for (int w = 0; w < STATES; w++) begin
        if (w % LANES == lane && sum_read[w / LANES]) begin
          selected_i[lane] = selected_i[lane] | acc_i[w];
          selected_q[lane] = selected_q[lane] | acc_q[w];
        end
      end
      sum_i[lane] = selected_i[lane] + {{2{product_ic[lane][17]}}, product_ic[lane]}
                  + {{2{product_qs[lane][17]}}, product_qs[lane]};
      sum_q[lane] = selected_q[lane] + {{2{product_qc[lane][17]}}, product_qc[lane]}
                  - {{2{product_is[lane][17]}}, product_is[lane]};
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < STATES; w++) begin
      if (sum_write[w / LANES]) begin
        acc_i[w] <= sum_i[w % LANES];
        acc_q[w] <= sum_q[w % LANES];
      end
    end
  end

  // symbol output
  always_ff @(posedge clk) begin
    if (copy) begin
      for (int w = 0; w < STATES; w++) begin
        sym_z[w] <= {acc_q[w][19:4], acc_i[w][19:4]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_first <= 1'b0;
      sym_m_prev <= 4'd0;
      sym_cfg <= CFG_DEFAULT;
    end else begin
      sym_valid <= copy;
      if (copy) begin
        sym_first <= tail_first;
        sym_m_prev <= tail_m_prev;
        sym_cfg <= tail_cfg;
      end
    end
  end

  // the lanes must be free before the next sample's factors are formed
  assert property (@(posedge clk) !(smp_valid && (factor_valid || issue_valid)));

endmodule
