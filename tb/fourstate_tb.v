`timescale 1ns/1ps

module fourstate_tb;

  reg         clk = 1'b0;
  reg         pclk = 1'b0;
  reg         rst_n = 1'b0;
  reg         presetn = 1'b0;
  reg  [31:0] sample_tdata = 32'd0;
  reg         sample_tvalid = 1'b0;
  reg         sample_tuser = 1'b0;
  reg         sample_tlast = 1'b0;
  reg         llr_tready = 1'b1;
  reg         apb_sel = 1'b0;
  reg         apb_enable = 1'b0;
  reg         apb_write = 1'b0;
  reg  [11:0] apb_addr = 12'd0;
  reg  [31:0] apb_wdata = 32'd0;
  reg         test_mode = 1'b0;
  reg         scan_en = 1'b0;
  reg  [7:0]  scan_in = 8'd0;
  wire        sample_tready;
  wire [15:0] llr_tdata;
  wire        llr_tvalid;
  wire        llr_tuser;
  wire        llr_tlast;
  wire [31:0] apb_rdata;
  wire        apb_ready;
  wire        apb_slverr;
  wire [7:0]  scan_out;

  cpm_detector dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .sample_tdata(sample_tdata), .sample_tvalid(sample_tvalid), .sample_tready(sample_tready),
    .sample_tuser(sample_tuser), .sample_tlast(sample_tlast),
    .llr_tdata(llr_tdata), .llr_tvalid(llr_tvalid), .llr_tready(llr_tready),
    .llr_tuser(llr_tuser), .llr_tlast(llr_tlast),
    .apb_sel(apb_sel), .apb_enable(apb_enable), .apb_write(apb_write), .apb_addr(apb_addr),
    .apb_wdata(apb_wdata), .apb_rdata(apb_rdata), .apb_ready(apb_ready), .apb_slverr(apb_slverr),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #6.5105 clk = ~clk;
  always #10.0 pclk = ~pclk;

  integer errors = 0;
  integer llrs = 0;
  integer samples = 0;
  reg     checking = 1'b0;

  // control outputs once reset has acted
  always @(posedge clk) begin
    if (checking && ^{sample_tready, llr_tvalid} === 1'bx) begin
      errors = errors + 1;
      if (errors < 10) $display("[%0t] unknown control output: sample_tready %b llr_tvalid %b", $time, sample_tready, llr_tvalid);
    end
    if (checking && llr_tvalid === 1'b1 && ^{llr_tdata, llr_tuser, llr_tlast} === 1'bx) begin
      errors = errors + 1;
      if (errors < 10) $display("[%0t] unknown LLR transfer: %b %b %b", $time, llr_tdata, llr_tuser, llr_tlast);
    end
    if (llr_tvalid === 1'b1 && llr_tready)
      llrs = llrs + 1;
  end

  always @(posedge pclk) begin
    if (checking && ^{apb_ready, apb_slverr} === 1'bx) begin
      errors = errors + 1;
      if (errors < 10) $display("[%0t] unknown APB output: apb_ready %b apb_slverr %b", $time, apb_ready, apb_slverr);
    end
  end

  // burst of 40 symbols on default settings
  task offer_sample(input first, input last, input [9:0] value);
    begin
      sample_tdata = {6'd0, ~value, 6'd0, value};
      sample_tuser = first;
      sample_tlast = last;
      sample_tvalid = 1'b1;
      @(posedge clk);
      while (sample_tready !== 1'b1) @(posedge clk);
      #1;
      sample_tvalid = 1'b0;
      samples = samples + 1;
    end
  endtask

  integer index;
  initial begin
    repeat (20) @(posedge clk);
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge clk);
    checking = 1'b1;
    for (index = 0; index < 160; index = index + 1)
      offer_sample(index == 0, index == 159, 10'd37 * index);
    repeat (4000) @(posedge clk);
    if (llrs != 40) begin
      errors = errors + 1;
      $display("%0d LLR transfers, expected 40", llrs);
    end
    if (errors == 0)
      $display("FOURSTATE PASS: %0d samples, %0d LLRs, no unknown control output", samples, llrs);
    else
      $display("FOURSTATE FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("FOURSTATE FAIL: watchdog");
    $finish;
  end

endmodule
