`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = 8;
  localparam MAX_CYCLES = 32768;

  reg         clk = 1'b0;
  reg         pclk = 1'b0;
  reg         rst_n = 1'b1;
  reg         presetn = 1'b1;
  reg         test_mode = 1'b1;
  reg         scan_en = 1'b1;
  reg  [7:0]  scan_in = 8'd0;
  wire [7:0]  scan_out;
  wire        sample_tready;
  wire [15:0] llr_tdata;
  wire        llr_tvalid;
  wire        llr_tuser;
  wire        llr_tlast;
  wire [31:0] apb_rdata;
  wire        apb_ready;
  wire        apb_slverr;

  cpm_detector dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .sample_tdata(32'd0), .sample_tvalid(1'b0), .sample_tready(sample_tready),
    .sample_tuser(1'b0), .sample_tlast(1'b0),
    .llr_tdata(llr_tdata), .llr_tvalid(llr_tvalid), .llr_tready(1'b1),
    .llr_tuser(llr_tuser), .llr_tlast(llr_tlast),
    .apb_sel(1'b0), .apb_enable(1'b0), .apb_write(1'b0), .apb_addr(12'd0),
    .apb_wdata(32'd0), .apb_rdata(apb_rdata), .apb_ready(apb_ready), .apb_slverr(apb_slverr),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // pclk runs at its own rate. An APB flop that is still clocked by pclk in
  // test mode then breaks its chain.
  always #20.0 clk = ~clk;
  always #10.0 pclk = ~pclk;

  reg [7:0] applied  [0:MAX_CYCLES-1];
  reg [7:0] observed [0:MAX_CYCLES-1];

  integer flops;
  integer shortest;
  integer longest;
  integer flush;
  integer zeros_start;
  integer random_start;
  integer random_length;
  integer lag_limit;
  integer cycles;

  // sequence per chain
  reg [31:0] lfsr [0:CHAINS-1];
  reg [7:0]  random_bits;
  integer    chain;
  integer    t;

  task step_lfsr;
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        random_bits[chain] = lfsr[chain][0];
      end
    end
  endtask

  // results per chain
  integer best_lag    [0:CHAINS-1];
  integer best_errors [0:CHAINS-1];
  integer exact_lags  [0:CHAINS-1];
  integer unknowns    [0:CHAINS-1];
  integer stuck_high  [0:CHAINS-1];
  integer stuck_low   [0:CHAINS-1];

  integer lag;
  integer errors;
  integer failures;
  integer lag_sum;
  integer lag_low;
  integer lag_high;
  reg     chain_ok    [0:CHAINS-1];

  initial begin
    if (!$value$plusargs("flops=%d", flops) || flops < CHAINS) begin
      $display("SCAN FAIL: scan flop count missing");
      $finish;
    end
    shortest = flops / CHAINS;
    longest = shortest + (flops % CHAINS != 0);

    // ones, random sequence, zeros, ones
    // The zeros flush carries the random sequence out and the last ones carry
    // the zeros out, which keeps the run near four chain lengths.
    flush = longest + 8;
    random_start = flush;
    random_length = longest + 64;
    zeros_start = random_start + random_length;
    lag_limit = 2 * longest;
    cycles = zeros_start + 2 * flush;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles needed, buffer holds %0d", cycles, MAX_CYCLES);
      $finish;
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1)
      lfsr[chain] = 32'h9e3779b9 * (chain + 1) ^ 32'h5a5a0f0f;
    for (t = 0; t < cycles; t = t + 1) begin
      if (t < random_start)
        applied[t] = 8'hff;
      else if (t < zeros_start) begin
        step_lfsr;
        applied[t] = random_bits;
      end
      else if (t < zeros_start + flush)
        applied[t] = 8'h00;
      else
        applied[t] = 8'hff;
    end

    // shift
    // Both scan_in and scan_out change hands on the falling edge. A chain of
    // n flops therefore gives observed[t] == applied[t - n].
    for (t = 0; t < cycles; t = t + 1) begin
      @(negedge clk);
      observed[t] = scan_out;
      scan_in = applied[t];
    end
    @(negedge clk);

    failures = 0;
    lag_sum = 0;
    lag_low = flops;
    lag_high = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin

      // unknowns once every chain has been filled
      unknowns[chain] = 0;
      for (t = flush; t < cycles; t = t + 1)
        if (observed[t][chain] !== 1'b0 && observed[t][chain] !== 1'b1)
          unknowns[chain] = unknowns[chain] + 1;

      // flushes
      stuck_high[chain] = 0;
      stuck_low[chain] = 0;
      for (t = flush; t < flush + shortest; t = t + 1)
        if (observed[t][chain] !== 1'b1)
          stuck_low[chain] = stuck_low[chain] + 1;
      for (t = zeros_start + flush; t < zeros_start + flush + shortest; t = t + 1)
        if (observed[t][chain] !== 1'b0)
          stuck_high[chain] = stuck_high[chain] + 1;

      // lag search
      // A wrong lag is dropped after 64 mismatches to keep the search short.
      best_lag[chain] = -1;
      best_errors[chain] = random_length + 1;
      exact_lags[chain] = 0;
      for (lag = 1; lag <= lag_limit; lag = lag + 1) begin
        errors = 0;
        for (t = random_start + lag; t < random_start + random_length + lag && errors < 64; t = t + 1)
          if (observed[t][chain] !== applied[t - lag][chain])
            errors = errors + 1;
        if (errors == 0)
          exact_lags[chain] = exact_lags[chain] + 1;
        if (errors < best_errors[chain]) begin
          best_errors[chain] = errors;
          best_lag[chain] = lag;
        end
      end

      chain_ok[chain] = unknowns[chain] == 0 && stuck_high[chain] == 0 && stuck_low[chain] == 0
              && exact_lags[chain] == 1 && best_errors[chain] == 0
              && (best_lag[chain] == shortest || best_lag[chain] == longest);
      if (!chain_ok[chain])
        failures = failures + 1;
      lag_sum = lag_sum + best_lag[chain];
      if (best_lag[chain] < lag_low)
        lag_low = best_lag[chain];
      if (best_lag[chain] > lag_high)
        lag_high = best_lag[chain];
    end

    $display("chain  expected   lag  exact lags  mismatches  unknown  stuck at 1  stuck at 0  result");
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (best_errors[chain] < 64)
        $display("%5d  %4d-%-4d %5d  %10d  %10d  %7d  %10d  %10d  %0s", chain, shortest, longest,
          best_lag[chain], exact_lags[chain], best_errors[chain], unknowns[chain],
          stuck_high[chain], stuck_low[chain], chain_ok[chain] ? "ok" : "FAIL");
      else
        $display("%5d  %4d-%-4d  none  %10d         >63  %7d  %10d  %10d  FAIL", chain, shortest, longest,
          exact_lags[chain], unknowns[chain], stuck_high[chain], stuck_low[chain]);
    $display("scan flops %0d, lags add up to %0d, spread %0d, %0d shift cycles",
      flops, lag_sum, lag_high - lag_low, cycles);

    if (failures == 0 && lag_sum == flops && lag_high - lag_low <= 1)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

  initial begin
    #2000000;
    $display("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
