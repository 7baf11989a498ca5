module metric_queue #(
  parameter int LANES = 3
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [1:0]       word_valid,
  input  logic [1:0][31:0] word_data,

  output logic             mw_valid,
  output logic [31:0]      mw_data,
  output logic [3:0]       mw_state,
  output logic             busy
);

  localparam int DEPTH = 16;

  // below four lanes the last word arrives so late that it must reach the
  // output register at once. From four lanes on every word spends a cycle in
  // storage, which gives the oldest-term removal its cycle ahead of the first
  // add-compare-select.
  localparam bit BYPASS = LANES < 4;

  logic [31:0] storage [DEPTH];
  logic [3:0]  read_ptr;
  logic [3:0]  write_ptr;
  logic [4:0]  count;
  logic [3:0]  next_state;

  logic        take;
  logic        bypass;
  logic        push0, push1;
  logic [31:0] push0_data;
  logic [4:0]  count_next;
  logic        take_next;

  assign take       = count != 5'd0;
  assign bypass     = BYPASS && !take && word_valid[0];
  assign push0      = bypass ? word_valid[1] : word_valid[0];
  assign push0_data = bypass ? word_data[1] : word_data[0];
  assign push1      = !bypass && word_valid[1];
  assign count_next = count + 5'(push0) + 5'(push1) - 5'(take);
  assign take_next  = take || bypass;

  always_ff @(posedge clk) begin
    if (push0) begin
      storage[write_ptr] <= push0_data;
    end
    if (push1) begin
      storage[write_ptr + 4'd1] <= word_data[1];
    end
    if (take_next) begin
      mw_data <= take ? storage[read_ptr] : word_data[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr   <= 4'd0;
      write_ptr  <= 4'd0;
      count      <= 5'd0;
      next_state <= 4'd0;
      mw_valid   <= 1'b0;
      mw_state   <= 4'd0;
      busy       <= 1'b0;
    end else begin
      read_ptr  <= read_ptr + 4'(take);
      write_ptr <= write_ptr + 4'(push0) + 4'(push1);
      count     <= count_next;
      mw_valid  <= take_next;
      if (take_next) begin
        mw_state   <= next_state;
        next_state <= next_state + 4'd1;
      end
      busy <= take_next || count_next != 5'd0;
    end
  end

  assert property (@(posedge clk) !(count_next > 5'(DEPTH)));

endmodule
