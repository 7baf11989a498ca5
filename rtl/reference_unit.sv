module reference_unit
  import cpm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              sym_valid,
  input  logic [15:0][31:0] sym_z,
  input  logic              sym_first,
  input  burst_cfg_t        sym_cfg,
  input  logic [3:0]        sym_m_prev,

  input  logic              mw_valid,
  input  logic [31:0]       mw_data,
  input  logic [3:0]        mw_state,

  output logic [15:0][31:0] ref_rot,
  output logic              busy
);

  localparam int ENTRIES = MAX_OBS_LEN - 1;

  // history entry: waveform index and phase of one term
  typedef struct packed {
    logic [3:0] wave;
    logic [4:0] theta;
  } entry_t;

  function automatic logic [3:0] transpose(input logic [3:0] state);
    return {state[1:0], state[3:2]};
  endfunction

  // survivors, stored by location
  logic signed [STATE_BITS-1:0] path_metric [STATES];
  logic [4:0]                   phase       [STATES];
  logic signed [REF_BITS-1:0]   ref_i       [STATES];
  logic signed [REF_BITS-1:0]   ref_q       [STATES];
  logic [31:0]                  rotated     [STATES];
  entry_t [ENTRIES-1:0]         history     [STATES];

  // a symbol reads its predecessors at location s and writes state s' at
  // location transpose(s'), or the other way round when swapped is set. Every
  // destination group 4b..4b+3 then overwrites exactly the predecessors it has
  // just read, so one copy of the survivors is enough.
  logic swapped;

  // symbol settings
  logic [3:0]                   obs_len;
  logic [3:0]                   m_prev;
  logic [2:0]                   entered;
  logic [3:0]                   slot;
  logic                         full;
  logic                         full_now;
  logic signed [STATE_BITS-1:0] metric_offset;
  logic signed [STATE_BITS-1:0] metric_peak;
  logic                         active;
  logic                         last_write;

  // history ram
  logic        store_en;
  logic [3:0]  store_index;
  logic        fetch_en;
  logic        fetch_active;
  logic [3:0]  fetch_index;
  logic [3:0]  prepare_index;
  logic [3:0]  prepare_slot;
  entry_t      prepare_entry;
  logic [7:0]  fetch_addr;
  logic [4:0]  fetch_theta;
  logic [3:0]  fetch_loc;
  logic [31:0] rdata;
  logic [31:0] unused_rdata;

  // oldest-term removal pipeline
  logic                       old_valid1, old_valid2, old_valid3;
  logic [3:0]                 old_loc1, old_loc2, old_loc3;
  logic [4:0]                 old_theta1, old_theta2;
  logic signed [REF_BITS-1:0] old_ref_i, old_ref_q;

  // update pipeline
  logic signed [STATE_BITS:0] sum [4];
  logic [3:0]                 cand_loc [4];
  logic [1:0]                 group;

  logic                       u1_valid;
  logic [3:0]                 u1_state;
  logic signed [STATE_BITS:0] u1_best01, u1_best23;
  logic                       u1_pick01, u1_pick23;
  logic [4:0]                 u1_theta [4];

  logic                       u1_upper;
  logic [1:0]                 u1_x;
  logic signed [STATE_BITS:0] u1_best;
  logic signed [STATE_BITS-1:0] u1_metric;

  logic                       u2_valid;
  logic [3:0]                 u2_state;
  logic signed [STATE_BITS-1:0] u2_metric;
  logic [4:0]                 u2_theta;
  logic [3:0]                 u1_loc;
  logic signed [REF_BITS-1:0] u2_ref_i, u2_ref_q;
  entry_t [ENTRIES-1:0]       u2_history;
  logic [31:0]                u2_z;
  logic [4:0]                 u2_step;

  logic                       u3_valid;
  logic [3:0]                 u3_state;
  logic signed [STATE_BITS-1:0] u3_metric;
  logic [4:0]                 u3_theta;
  entry_t [ENTRIES-1:0]       u3_history;
  logic signed [REF_BITS-1:0] new_ref_i, new_ref_q;

  logic                       u4_valid;
  logic [3:0]                 u4_state;
  logic signed [STATE_BITS-1:0] u4_metric;
  logic [4:0]                 u4_theta;
  entry_t [ENTRIES-1:0]       u4_history;
  logic signed [REF_BITS-1:0] u4_ref_i, u4_ref_q;

  logic                       u5_valid;
  logic [3:0]                 u5_state;
  logic signed [STATE_BITS-1:0] u5_metric;
  logic [4:0]                 u5_theta;
  entry_t [ENTRIES-1:0]       u5_history;
  logic signed [REF_BITS-1:0] u5_ref_i, u5_ref_q;
  logic signed [ROT_BITS-1:0] new_rot_i, new_rot_q;
  logic [3:0]                 write_loc;

  // symbol settings
  assign full_now = !sym_first && ({1'b0, entered} >= obs_len - 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      obs_len       <= CFG_DEFAULT.obs_len;
      m_prev        <= 4'd0;
      entered       <= 3'd0;
      slot          <= 4'd0;
      full          <= 1'b0;
      metric_offset <= '0;
    end else if (sym_valid) begin
      if (sym_first) begin
        obs_len <= sym_cfg.obs_len;
      end
      m_prev        <= sym_m_prev;
      entered       <= sym_first ? 3'd1 : entered + {2'd0, entered != 3'd7};
      slot          <= slot + 4'd1;
      full          <= full_now;
      metric_offset <= sym_first ? '0 : metric_peak;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (sym_valid) begin
      active <= 1'b1;
    end else if (last_write) begin
      active <= 1'b0;
    end
  end

  // correlation store, one word per cycle after sym_valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_en    <= 1'b0;
      store_index <= 4'd0;
    end else if (sym_valid) begin
      store_en    <= 1'b1;
      store_index <= 4'd0;
    end else if (store_en) begin
      store_en    <= store_index != 4'd15;
      store_index <= store_index + 4'd1;
    end
  end

  // oldest-term reads, one predecessor per cycle in group order
  assign fetch_en = fetch_active || (sym_valid && full_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_index  <= 4'd0;
    end else if (fetch_en) begin
      fetch_active <= fetch_active ? fetch_index != 4'd15 : 1'b1;
      fetch_index  <= fetch_active ? fetch_index + 4'd1 : 4'd1;
    end
  end

  // the address of the next read is registered a cycle ahead. Read 0 is
  // prepared while idle for the coming symbol, whose slot is one further on.
  assign prepare_index = fetch_active ? fetch_index + 4'd1 : {3'd0, sym_valid};
  assign prepare_slot  = fetch_active ? slot + 4'd1 - obs_len : slot + 4'd2 - obs_len;
  assign prepare_entry = history[swapped ? prepare_index : transpose(prepare_index)][3'(obs_len - 4'd2)];

  always_ff @(posedge clk) begin
    fetch_addr  <= {prepare_slot, prepare_entry.wave};
    fetch_theta <= prepare_entry.theta;
    fetch_loc   <= swapped ? prepare_index : transpose(prepare_index);
  end

  ram_256x32 u_history_ram (
    .clk    (clk),
    .en0    (store_en),
    .we0    (1'b1),
    .addr0  ({slot, store_index}),
    .wdata0 (sym_z[store_index]),
    .rdata0 (unused_rdata),
    .en1    (fetch_en),
    .addr1  (fetch_addr),
    .rdata1 (rdata)
  );

  // oldest-term removal
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_valid1 <= 1'b0;
      old_valid2 <= 1'b0;
      old_valid3 <= 1'b0;
    end else begin
      old_valid1 <= fetch_en;
      old_valid2 <= old_valid1;
      old_valid3 <= old_valid2;
    end
  end

  always_ff @(posedge clk) begin
    old_loc1   <= fetch_loc;
    old_theta1 <= fetch_theta;
    old_theta2 <= old_theta1;
    old_loc2   <= old_loc1;
    old_loc3   <= old_loc2;
  end

  reference_rotator #(
    .IN_BITS   (CORR_BITS),
    .ACC_BITS  (REF_BITS),
    .OUT_BITS  (REF_BITS),
    .SHIFT     (11),
    .CONJUGATE (1'b1),
    .SUBTRACT  (1'b1)
  ) u_old_rotator (
    .clk   (clk),
    .in_i  (rdata[15:0]),
    .in_q  (rdata[31:16]),
    .theta (old_theta2),
    .acc_i (ref_i[old_loc2]),
    .acc_q (ref_q[old_loc2]),
    .out_i (old_ref_i),
    .out_q (old_ref_q)
  );

  // add-compare-select on the queued word
  assign group = mw_state[3:2];

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      cand_loc[x] = swapped ? {group, 2'(x)} : {2'(x), group};
      sum[x] = (STATE_BITS+1)'(path_metric[cand_loc[x]]) + (STATE_BITS+1)'($signed(mw_data[8*x +: 8]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u1_valid <= 1'b0;
    end else begin
      u1_valid <= mw_valid;
    end
  end

  always_ff @(posedge clk) begin
    u1_state  <= mw_state;
    u1_pick01 <= sum[1] > sum[0];
    u1_best01 <= (sum[1] > sum[0]) ? sum[1] : sum[0];
    u1_pick23 <= sum[3] > sum[2];
    u1_best23 <= (sum[3] > sum[2]) ? sum[3] : sum[2];
    for (int x = 0; x < 4; x++) begin
      u1_theta[x] <= phase[cand_loc[x]];
    end
  end

  // ties go to the lower x
  assign u1_upper  = u1_best23 > u1_best01;
  assign u1_x      = u1_upper ? {1'b1, u1_pick23} : {1'b0, u1_pick01};
  assign u1_best   = u1_upper ? u1_best23 : u1_best01;
  assign u1_metric = STATE_BITS'(u1_best - (STATE_BITS+1)'(metric_offset));
  assign u1_loc    = swapped ? {u1_state[3:2], u1_x} : {u1_x, u1_state[3:2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u2_valid    <= 1'b0;
      metric_peak <= '0;
    end else begin
      u2_valid <= u1_valid;
      if (u1_valid && (u1_state == 4'd0 || u1_metric > metric_peak)) begin
        metric_peak <= u1_metric;
      end
    end
  end

  always_ff @(posedge clk) begin
    u2_state   <= u1_state;
    u2_metric  <= u1_metric;
    u2_theta   <= u1_theta[u1_x];
    u2_ref_i   <= ref_i[u1_loc];
    u2_ref_q   <= ref_q[u1_loc];
    u2_history <= {history[u1_loc][ENTRIES-2:0], {u1_state, u1_theta[u1_x]}};
    u2_z       <= sym_z[u1_state];
  end

  // phase step m[k-1] (2b - 3)
  always_comb begin
    case (u2_state[3:2])
      2'd0:    u2_step = 5'(-(3 * m_prev));
      2'd1:    u2_step = 5'(-m_prev);
      2'd2:    u2_step = 5'(m_prev);
      default: u2_step = 5'(3 * m_prev);
    endcase
  end

  // new term rotated into the fixed frame and added
  reference_rotator #(
    .IN_BITS   (CORR_BITS),
    .ACC_BITS  (REF_BITS),
    .OUT_BITS  (REF_BITS),
    .SHIFT     (11),
    .CONJUGATE (1'b1),
    .SUBTRACT  (1'b0)
  ) u_new_rotator (
    .clk   (clk),
    .in_i  (u2_z[15:0]),
    .in_q  (u2_z[31:16]),
    .theta (u2_theta),
    .acc_i (u2_ref_i),
    .acc_q (u2_ref_q),
    .out_i (new_ref_i),
    .out_q (new_ref_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u3_valid <= 1'b0;
      u4_valid <= 1'b0;
      u5_valid <= 1'b0;
    end else begin
      u3_valid <= u2_valid;
      u4_valid <= u3_valid;
      u5_valid <= u4_valid;
    end
  end

  always_ff @(posedge clk) begin
    u3_state   <= u2_state;
    u3_metric  <= u2_metric;
    u3_theta   <= u2_theta + u2_step;
    u3_history <= u2_history;

    u4_state   <= u3_state;
    u4_metric  <= u3_metric;
    u4_theta   <= u3_theta;
    u4_history <= u3_history;
    u4_ref_i   <= new_ref_i;
    u4_ref_q   <= new_ref_q;

    u5_state   <= u4_state;
    u5_metric  <= u4_metric;
    u5_theta   <= u4_theta;
    u5_history <= u4_history;
    u5_ref_i   <= u4_ref_i;
    u5_ref_q   <= u4_ref_q;
  end

  // reference rotated into the frame of the next symbol
  reference_rotator #(
    .IN_BITS   (REF_BITS),
    .ACC_BITS  (1),
    .OUT_BITS  (ROT_BITS),
    .SHIFT     (15),
    .CONJUGATE (1'b0),
    .SUBTRACT  (1'b0)
  ) u_ref_rotator (
    .clk   (clk),
    .in_i  (u4_ref_i),
    .in_q  (u4_ref_q),
    .theta (u4_theta),
    .acc_i (1'b0),
    .acc_q (1'b0),
    .out_i (new_rot_i),
    .out_q (new_rot_q)
  );

  assign write_loc  = swapped ? u5_state : transpose(u5_state);
  assign last_write = u5_valid && u5_state == 4'd15;

  // survivor write and burst reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swapped <= 1'b0;
    end else if (sym_valid && sym_first) begin
      swapped <= 1'b0;
    end else if (last_write) begin
      swapped <= !swapped;
    end
  end

  always_ff @(posedge clk) begin
    if (sym_valid && sym_first) begin
      for (int s = 0; s < STATES; s++) begin
        path_metric[s] <= '0;
        phase[s]       <= '0;
        ref_i[s]       <= '0;
        ref_q[s]       <= '0;
        rotated[s]     <= '0;
      end
    end else begin
      if (old_valid3) begin
        ref_i[old_loc3] <= old_ref_i;
        ref_q[old_loc3] <= old_ref_q;
      end
      if (u5_valid) begin
        path_metric[write_loc] <= u5_metric;
        phase[write_loc]       <= u5_theta;
        ref_i[write_loc]       <= u5_ref_i;
        ref_q[write_loc]       <= u5_ref_q;
        rotated[write_loc]     <= {new_rot_q, new_rot_i};
        history[write_loc]     <= u5_history;
      end
    end
  end

  // rotated references by state
  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      ref_rot[s] = rotated[swapped ? transpose(4'(s)) : 4'(s)];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= sym_valid || (active && !last_write) || store_en || fetch_en || old_valid1 || old_valid2;
    end
  end

  // loop budget: the last survivor write of a symbol lands within 32 cycles
  logic [5:0] elapsed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed <= 6'd0;
    end else if (sym_valid) begin
      elapsed <= 6'd1;
    end else if (active && elapsed != 6'd63) begin
      elapsed <= elapsed + 6'd1;
    end
  end

  assert property (@(posedge clk) !(active && elapsed >= 6'd32));

  // every predecessor is read by its destination group before that group
  // overwrites it, and after its oldest term has left the reference.
  logic [STATES-1:0] removed;
  logic [STATES-1:0] rewritten;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      removed   <= '0;
      rewritten <= '0;
    end else if (sym_valid) begin
      removed   <= '0;
      rewritten <= '0;
    end else begin
      if (old_valid3) begin
        removed[old_loc3] <= 1'b1;
      end
      if (u5_valid) begin
        rewritten[write_loc] <= 1'b1;
      end
    end
  end

  assert property (@(posedge clk) !(u1_valid && full && !removed[u1_loc]));
  assert property (@(posedge clk) !(u1_valid && rewritten[u1_loc]));
  assert property (@(posedge clk) !(mw_valid && (rewritten[cand_loc[0]] || rewritten[cand_loc[1]]
                                                || rewritten[cand_loc[2]] || rewritten[cand_loc[3]])));
  assert property (@(posedge clk) !(sym_valid && active));
  assert property (@(posedge clk) !(old_valid3 && u5_valid && old_loc3 == write_loc));

endmodule
