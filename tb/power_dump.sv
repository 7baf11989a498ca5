`timescale 1ps/1ps

// Tracing a netlist of this size together with the bench stops Verilator 5.046
// with an internal error in V3Localize. The bench's workload therefore runs on
// the RTL in power_record, which writes every change on the design's inputs and
// the outputs after each clock edge, and power_replay plays that file into the
// netlist alone, checks its outputs and dumps the activity.

module power_record;

  cpm_detector_tb bench ();

  wire [96:0] inputs = {bench.clk, bench.rst_n, bench.pclk, bench.presetn, bench.sample_tdata, bench.sample_tvalid,
                        bench.sample_tuser, bench.sample_tlast, bench.llr_tready, bench.apb_sel, bench.apb_enable,
                        bench.apb_write, bench.apb_addr, bench.apb_wdata, bench.test_mode, bench.scan_en,
                        bench.scan_in};
  wire [53:0] outputs = {bench.sample_tready, bench.llr_tvalid, bench.llr_tdata, bench.llr_tuser, bench.llr_tlast,
                         bench.apb_ready, bench.apb_rdata, bench.apb_slverr};

  string  record_file;
  integer handle;

  initial begin
    if (!$value$plusargs("record=%s", record_file)) begin
      $display("POWER RECORD FAIL no +record=FILE given");
      $finish;
    end
    handle = $fopen(record_file, "w");
    if (handle == 0) begin
      $display("POWER RECORD FAIL cannot write %s", record_file);
      $finish;
    end
    $fwrite(handle, "I %0d %h\n", $time, inputs);
  end

  always @(inputs)
    if (handle != 0)
      $fwrite(handle, "I %0d %h\n", $time, inputs);

  // outputs are taken 3 ns after the edge, clear of the bench's drive delay
  always @(posedge bench.clk) begin
    #3000;
    if (handle != 0)
      $fwrite(handle, "O %0d %h\n", $time, outputs);
  end

  final
    if (handle != 0)
      $fclose(handle);

endmodule

module power_replay;

  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic [31:0] sample_tdata;
  logic        sample_tvalid;
  logic        sample_tready;
  logic        sample_tuser;
  logic        sample_tlast;
  logic [15:0] llr_tdata;
  logic        llr_tvalid;
  logic        llr_tready;
  logic        llr_tuser;
  logic        llr_tlast;
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  cpm_detector dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .sample_tdata  (sample_tdata),
    .sample_tvalid (sample_tvalid),
    .sample_tready (sample_tready),
    .sample_tuser  (sample_tuser),
    .sample_tlast  (sample_tlast),
    .llr_tdata     (llr_tdata),
    .llr_tvalid    (llr_tvalid),
    .llr_tready    (llr_tready),
    .llr_tuser     (llr_tuser),
    .llr_tlast     (llr_tlast),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_addr      (apb_addr),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  /*verilator tracing_off*/
  string       record_file;
  string       dump_file;
  real         window_start_ns;
  real         window_end_ns;
  integer      handle;
  string       kind;
  longint      time_ps;
  logic [96:0] value;
  logic [53:0] expected;
  logic [53:0] actual;
  logic [53:0] mask;
  int          compared;
  int          mismatches;

  task automatic finish_replay();
    if (mismatches == 0 && compared > 0)
      $display("POWER REPLAY PASS %0d output samples at %0.3f ns", compared, $realtime / 1000.0);
    else
      $display("POWER REPLAY FAIL %0d of %0d output samples differ", mismatches, compared);
    $finish;
  endtask

  // inputs and output checks from the record
  initial begin
    compared = 0;
    mismatches = 0;
    if (!$value$plusargs("record=%s", record_file)) begin
      $display("POWER REPLAY FAIL no +record=FILE given");
      $finish;
    end
    handle = $fopen(record_file, "r");
    if (handle == 0) begin
      $display("POWER REPLAY FAIL cannot read %s", record_file);
      $finish;
    end
    while ($fscanf(handle, "%s %d %h\n", kind, time_ps, value) == 3) begin
      if (time_ps > $time)
        #(time_ps - $time);
      if (kind == "I") begin
        {clk, rst_n, pclk, presetn, sample_tdata, sample_tvalid, sample_tuser, sample_tlast, llr_tready, apb_sel,
         apb_enable, apb_write, apb_addr, apb_wdata, test_mode, scan_en, scan_in} = value;
      end else begin
        // data is compared only where its valid or ready signal is asserted
        expected = value[53:0];
        actual = {sample_tready, llr_tvalid, llr_tdata, llr_tuser, llr_tlast, apb_ready, apb_rdata, apb_slverr};
        mask = {2'b11, {18{expected[52]}}, 1'b1, {33{expected[33]}}};
        compared++;
        if (((expected ^ actual) & mask) != '0 || $isunknown(actual & mask)) begin
          if (mismatches < 5)
            $display("[%0.3f ns] POWER REPLAY output %h, recorded %h", $realtime / 1000.0, actual & mask,
                     expected & mask);
          mismatches++;
        end
      end
    end
    finish_replay();
  end

  // the run stops at the end of the window, so every dump covers one window
  initial begin
    if ($value$plusargs("dump=%s", dump_file)) begin
      if (!$value$plusargs("window_start_ns=%f", window_start_ns)
          || !$value$plusargs("window_end_ns=%f", window_end_ns)
          || window_end_ns <= window_start_ns) begin
        $display("POWER REPLAY FAIL no window given for %s", dump_file);
        $finish;
      end
      #(window_start_ns * 1000.0);
      $dumpfile(dump_file);
      $dumpvars(0, dut);
      #((window_end_ns - window_start_ns) * 1000.0);
      $display("POWER DUMP %s %0.3f %0.3f", dump_file, window_start_ns, $realtime / 1000.0);
      finish_replay();
    end
  end

endmodule
