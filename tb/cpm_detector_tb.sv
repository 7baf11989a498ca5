`timescale 1ns/1ps

module cpm_detector_tb;

  // the design keeps its own LANES unless the run script defines BENCH_LANES
  parameter int LANES = 3;

  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_LLRS    = 8192;
  localparam int MAX_BURSTS  = 64;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_INDEX       = 12'h004;
  localparam logic [11:0] ADDR_WINDOW      = 12'h008;
  localparam logic [11:0] ADDR_BURST_LEN   = 12'h00C;
  localparam logic [11:0] ADDR_SCALE       = 12'h010;
  localparam logic [11:0] ADDR_STATUS      = 12'h014;
  localparam logic [11:0] ADDR_BURST_COUNT = 12'h018;

  localparam int CONFIG_LOADED = 0;
  localparam int LOAD_PENDING  = 1;
  localparam int BUSY          = 2;
  localparam int CFG_ERR       = 8;
  localparam int FRAMING_ERR   = 9;
  localparam int LENGTH_ERR    = 10;
  localparam int OVERRUN       = 11;

  localparam real PCLK_PERIOD_NS  = 20.0;
  localparam real LOAD_LIMIT_NS   = 400.0;
  localparam int  FLUSH_LIMIT     = 3200;
  localparam real SYMBOL_LIMIT    = 32.0;
  localparam int  STATUS_CYCLES   = 24;
  localparam int  RESET_WAITS     = 2;
  localparam int  STALL_FACTOR    = 56;
  localparam int  LONG_STALL      = 6000;
  localparam int  GAP_FACTOR      = 32;
  localparam int  GAP_MARGIN      = 64;
  localparam int  DRAIN_CYCLES    = 3400;
  localparam int  SYMBOL_CYCLES   = 32;
  localparam int  STALL_AFTER     = 2;
  localparam real DRIVE_DELAY     = 1.0;

  // ports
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

`ifdef BENCH_LANES
  cpm_detector #(.LANES(LANES)) dut (
`else
  cpm_detector dut (
`endif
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

  // clocks
  real    period_ns;
  longint cycle;

  initial begin
    clk = 1'b0;
    period_ns = 13.021;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk starts at an odd phase
  initial begin
    pclk = 1'b0;
    #3.7;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // results
  string test_name;
  int    error_count;
  bit    finished;
  bit    summary_phase;

  initial begin
    error_count = 0;
    finished = 1'b0;
    summary_phase = 1'b0;
  end

  // end-of-run checks are always shown, stream errors only up to a limit
  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30 || summary_phase)
      $display("[%0.3f ns] ERROR %s", $realtime, message);
    else if (error_count == 31)
      $display("[%0.3f ns] ERROR further errors not shown", $realtime);
  endfunction

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors in run %s", error_count, test_name);
      $finish;
    end

    // the time step runs to its end after $finish, so the caller is held here
    #1;
  endtask

  // case files
  string       case_dir;
  logic [31:0] counts [4];
  logic [33:0] sample_memory [MAX_SAMPLES];
  logic [31:0] settings_memory [4 * MAX_BURSTS];
  logic [31:0] burst_start [MAX_BURSTS];
  logic [31:0] burst_llrs [MAX_BURSTS];
  logic [17:0] llr_memory [MAX_LLRS];
  logic [1:0]  symbol_memory [MAX_LLRS];
  logic [31:0] status_memory [1];
  logic        idle_before [MAX_BURSTS];
  int          sample_count;
  int          llr_count;
  int          burst_count;
  int          truncation_count;
  int          burst_first_llr [MAX_BURSTS];
  int          burst_mismatches [MAX_BURSTS];
  int          burst_last_sample [MAX_BURSTS];
  bit          burst_body [MAX_SAMPLES];
  int          burst_cut [MAX_BURSTS];
  int          discard_burst [MAX_SAMPLES];
  int          llr_burst [MAX_LLRS];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_case_file(string name, output bit found);
    found = file_exists({case_dir, "/", name});
    if (!found)
      fail($sformatf("cannot read %s/%s", case_dir, name));
  endtask

  task automatic load_case();
    bit found;
    bit all_found;
    int total;
    int position;
    int length;
    int cut;
    string names [9];

    names = '{"counts.hex", "samples.hex", "settings.hex", "burst_start.hex", "burst_llrs.hex", "llrs.hex",
              "symbols.hex", "status.hex", "idle_before.hex"};
    all_found = 1'b1;
    foreach (names[i]) begin
      read_case_file(names[i], found);
      all_found &= found;
    end
    if (!all_found)
      finish_run();

    foreach (counts[i]) counts[i] = '0;
    foreach (sample_memory[i]) sample_memory[i] = '0;
    foreach (settings_memory[i]) settings_memory[i] = '0;
    foreach (burst_start[i]) burst_start[i] = '0;
    foreach (burst_llrs[i]) burst_llrs[i] = '0;
    foreach (llr_memory[i]) llr_memory[i] = '0;
    foreach (symbol_memory[i]) symbol_memory[i] = '0;
    foreach (burst_body[i]) burst_body[i] = 1'b0;
    foreach (discard_burst[i]) discard_burst[i] = -1;
    foreach (llr_burst[i]) llr_burst[i] = 0;
    foreach (idle_before[i]) idle_before[i] = 1'b0;
    status_memory[0] = '0;

    $readmemh({case_dir, "/counts.hex"}, counts);
    sample_count = int'(counts[0]);
    llr_count = int'(counts[1]);
    burst_count = int'(counts[2]);
    truncation_count = int'(counts[3]);
    if (sample_count > MAX_SAMPLES || llr_count > MAX_LLRS || burst_count > MAX_BURSTS || sample_count == 0) begin
      fail($sformatf("case %s does not fit the bench: %0d samples, %0d LLRs, %0d bursts", test_name,
                     sample_count, llr_count, burst_count));
      finish_run();
    end
    $readmemh({case_dir, "/samples.hex"}, sample_memory);
    $readmemh({case_dir, "/settings.hex"}, settings_memory);
    $readmemh({case_dir, "/burst_start.hex"}, burst_start);
    $readmemh({case_dir, "/burst_llrs.hex"}, burst_llrs);
    $readmemh({case_dir, "/llrs.hex"}, llr_memory);
    $readmemh({case_dir, "/symbols.hex"}, symbol_memory);
    $readmemh({case_dir, "/status.hex"}, status_memory);
    $readmemh({case_dir, "/idle_before.hex"}, idle_before);

    // consistency of the case files
    total = 0;
    for (int burst = 0; burst < burst_count; burst++) begin
      burst_first_llr[burst] = total;
      if (!sample_memory[burst_start[burst]][32])
        fail($sformatf("case: burst %0d starts at sample %0d, which has no tuser", burst, burst_start[burst]));
      for (int field = 0; field < 4; field++)
        if (!register_legal(field, settings_memory[4 * burst + field]))
          fail($sformatf("case: burst %0d has an illegal register value %08h", burst,
                         settings_memory[4 * burst + field]));
      if (burst_llrs[burst] != 0) begin
        if (!llr_memory[total][16])
          fail($sformatf("case: LLR %0d, the first of burst %0d, has no tuser", total, burst));
        if (!llr_memory[total + int'(burst_llrs[burst]) - 1][17])
          fail($sformatf("case: the last LLR of burst %0d has no tlast", burst));
      end
      for (int index = total; index < total + int'(burst_llrs[burst]) && index < MAX_LLRS; index++)
        llr_burst[index] = burst;
      total += int'(burst_llrs[burst]);
      position = int'(burst_start[burst]);
      while (position + 1 < sample_count && !sample_memory[position][33] && !sample_memory[position + 1][32])
        position++;
      burst_last_sample[burst] = position;
      for (int index = int'(burst_start[burst]) + 1; index <= position; index++)
        burst_body[index] = 1'b1;

      // samples discarded after a BURST_LEN cut
      length = int'(settings_memory[4 * burst + 2][15:0]);
      cut = int'(burst_start[burst]) + 4 * (length == 0 ? 65535 : length) - 1;
      burst_cut[burst] = (cut < position) ? cut : -1;
      for (int index = cut + 1; index <= position; index++)
        discard_burst[index] = burst;
    end
    if (total != llr_count)
      fail($sformatf("case: burst LLR counts add up to %0d, counts.hex gives %0d", total, llr_count));
    if (error_count != 0)
      finish_run();
  endtask

  // register model
  function automatic logic [31:0] reset_value(int field);
    case (field)
      0: return 32'h0000_0504;
      1: return 32'h0000_2008;
      2: return 32'h0000_0000;
      default: return 32'h0000_0212;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(int field);
    case (field)
      0: return 32'h0000_0F0F;
      1: return 32'h0000_3F0F;
      2: return 32'h0000_FFFF;
      default: return 32'h0000_0F1F;
    endcase
  endfunction

  logic [31:0] shadow [4];
  bit          cfg_err_expected;

  function automatic bit register_legal(int field, logic [31:0] value);
    case (field)
      0: return value[3:0] != 0 && value[11:8] != 0;
      1: return value[3:0] >= 2 && value[3:0] <= 8 && value[13:8] >= 16 && value[13:8] <= 32;
      default: return 1'b1;
    endcase
  endfunction

  // settings register number, or -1
  function automatic int settings_field(logic [11:0] address);
    int word;
    word = int'(address[11:2]);
    return (word >= 1 && word <= 4) ? word - 1 : -1;
  endfunction

  function automatic void reset_shadow();
    foreach (shadow[i]) shadow[i] = reset_value(i);
    cfg_err_expected = 1'b0;
  endfunction

  // apb master
  bit  apb_lock;
  bit  apb_test_clock;
  real last_write_end;
  real last_setup_end;
  int  last_setup_cycle;
  int  last_waits;
  int  apb_release_edges;

  task automatic apb_acquire();
    while (apb_lock) @(posedge pclk);
    apb_lock = 1'b1;
  endtask

  task automatic apb_release();
    apb_lock = 1'b0;
  endtask

  // with test_mode high the registers run on clk, so the master follows it
  task automatic apb_rising();
    if (apb_test_clock)
      @(posedge clk);
    else
      @(posedge pclk);
  endtask

  task automatic apb_falling();
    if (apb_test_clock)
      @(negedge clk);
    else
      @(negedge pclk);
  endtask

  function automatic string access_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  // inputs change 1 ns after an edge, and outputs are read on the falling edge before the edge that takes
  // them, because a process resumed by an edge in Verilator already sees the flip-flops updated by that edge
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    int waits;
    int setup_cycle;
    int allowed_waits;

    apb_rising();
    #(DRIVE_DELAY);
    setup_cycle = apb_release_edges;
    allowed_waits = (setup_cycle == 1) ? RESET_WAITS : 0;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : 32'h0;
    apb_rising();
    last_setup_end = $realtime;
    #(DRIVE_DELAY);
    apb_enable = 1'b1;
    apb_falling();
    waits = 0;
    while (!apb_ready && waits < 16) begin
      apb_falling();
      waits++;
    end

    // wait states only for a setup phase in the first pclk cycle after the presetn release
    if (!apb_ready)
      fail($sformatf("%s %03h did not end within %0d wait states", access_name(write), address, waits));
    else if (setup_cycle == 1 && (waits < 1 || waits > allowed_waits))
      fail($sformatf("%s %03h set up in the first pclk cycle after presetn ended after %0d wait states, %s %0d",
                     access_name(write), address, waits, "expected 1 to", allowed_waits));
    else if (setup_cycle != 1 && waits > allowed_waits)
      fail($sformatf("%s %03h ended after %0d wait states, expected none", access_name(write), address, waits));
    last_setup_cycle = setup_cycle;
    last_waits = waits;
    read_data = apb_rdata;
    error = apb_slverr;
    apb_rising();
    if (write)
      last_write_end = $realtime;
    #(DRIVE_DELAY);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  function automatic bit address_mapped(logic [11:0] address);
    return address[11:2] <= 10'd6;
  endfunction

  function automatic void check_write_response(logic [11:0] address, logic [31:0] data, bit error);
    int field;
    bit expect_error;

    field = settings_field(address);
    if (field >= 0)
      expect_error = !register_legal(field, data);
    else
      expect_error = address[11:2] != ADDR_STATUS[11:2];
    if (error != expect_error)
      fail($sformatf("write %08h to %03h: apb_slverr %0d, expected %0d", data, address, error, expect_error));
    if (field >= 0 && !expect_error)
      shadow[field] = data & field_mask(field);
    if (field >= 0 && expect_error)
      cfg_err_expected = 1'b1;
    if (address[11:2] == ADDR_STATUS[11:2] && data[CFG_ERR])
      cfg_err_expected = 1'b0;
  endfunction

  task automatic write_register_raw(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_transfer(1'b1, address, data, unused, error);
    check_write_response(address, data, error);
  endtask

  task automatic read_register_raw(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, 32'h0, data, error);
    if (error != !address_mapped(address))
      fail($sformatf("read of %03h: apb_slverr %0d, expected %0d", address, error, !address_mapped(address)));
    if (!address_mapped(address) && data != 0)
      fail($sformatf("read of unmapped %03h gave %08h, expected 0", address, data));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    apb_acquire();
    write_register_raw(address, data);
    apb_release();
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    apb_acquire();
    read_register_raw(address, data);
    apb_release();
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: read %08h from %03h, expected %08h (mask %08h)", what, data, address, expected, mask));
  endtask

  task automatic check_settings_registers(input string what);
    expect_register(ADDR_INDEX, shadow[0], 32'hFFFF_FFFF, what);
    expect_register(ADDR_WINDOW, shadow[1], 32'hFFFF_FFFF, what);
    expect_register(ADDR_BURST_LEN, shadow[2], 32'hFFFF_FFFF, what);
    expect_register(ADDR_SCALE, shadow[3], 32'hFFFF_FFFF, what);
  endtask

  task automatic check_id();
    expect_register(ADDR_ID, {24'h43504D, 8'(LANES)}, 32'hFFFF_FFFF, "ID");
  endtask

  // polls LOAD_PENDING after the last write, or after a reset when after_write is 0
  task automatic wait_load(input bit after_write);
    logic [31:0] status;
    bit first;
    bit late;
    real start;

    first = after_write;
    late = 1'b0;
    start = after_write ? last_write_end : $realtime;
    forever begin
      read_register(ADDR_STATUS, status);

      // a read straight after the write comes before any set can cross and return
      if (first && last_setup_end - last_write_end <= 2.0 * PCLK_PERIOD_NS && !status[LOAD_PENDING])
        fail("LOAD_PENDING clear in the STATUS read straight after a write");
      first = 1'b0;
      if (!status[LOAD_PENDING])
        break;
      if (last_setup_end - start > LOAD_LIMIT_NS && !late) begin
        fail($sformatf("LOAD_PENDING still set %0.1f ns after the %s", last_setup_end - start,
                       after_write ? "write" : "reset"));
        late = 1'b1;
      end
      if (last_setup_end - start > 10 * LOAD_LIMIT_NS)
        break;
    end
  endtask

  // the setup phase of a read that starts from here ends over 24 pclk cycles after the event
  task automatic wait_status(input real event_time);
    real ready_time;

    ready_time = event_time + real'(STATUS_CYCLES - 1) * PCLK_PERIOD_NS;
    if ($realtime < ready_time)
      #(ready_time - $realtime);
  endtask

  task automatic wait_config_loaded(input string what);
    logic [31:0] status;
    real start;

    start = $realtime;
    forever begin
      read_register(ADDR_STATUS, status);
      if (status[CONFIG_LOADED])
        break;
      if ($realtime - start > 5000.0) begin
        fail($sformatf("CONFIG_LOADED not set 5 us after %s", what));
        break;
      end
    end
  endtask

  // core traffic state
  bit          burst_go [MAX_BURSTS];
  bit          early_settings;
  bit          decoy_writes;
  int          source_gap_limit;
  int          source_position;
  int          bursts_started;
  bit          source_done;
  int          resume_index;
  int          resume_burst;
  longint      take_cycle [MAX_SAMPLES];
  real         burst_take_time [MAX_BURSTS];
  real         first_take_time;
  real         last_take_time;

  bit          compare_live;
  bit          sign_check;
  int          expect_index;
  int          received_count;
  int          compared_count;
  logic [17:0] received_memory [MAX_LLRS];
  longint      received_cycle [MAX_LLRS];
  longint      tlast_cycle [MAX_BURSTS];
  int          tlast_count;
  longint      last_llr_cycle;
  real         last_llr_time;
  longint      burst_end_cycle [MAX_BURSTS];

  // least gap after a TLAST, for a burst offered in the cycle after it
  int burst_gap [MAX_BURSTS];
  bit burst_next_slot [MAX_BURSTS];
  bit gap_check;

  // An earlier burst sets W only while its last LLR is still to come at the edge that took the last sample of the
  // burst that ended. One taken at that same edge no longer counts, and the burst that ended always does.
  function automatic int gap_window(int ended, longint end_take, output int window_burst);
    int window;
    int candidate;

    window_burst = ended;
    window = int'(settings_memory[4 * ended + 1][13:8]);
    for (int earlier = resume_burst; earlier < ended; earlier++) begin
      if (burst_llrs[earlier] == 0 || (burst_end_cycle[earlier] >= 0 && burst_end_cycle[earlier] <= end_take))
        continue;
      candidate = int'(settings_memory[4 * earlier + 1][13:8]);
      if (candidate > window) begin
        window = candidate;
        window_burst = earlier;
      end
    end
    return window;
  endfunction

  // one window before the burst, or two when the burst's windows are at least as long
  function automatic bit next_slot_windows(int burst);
    int symbols;
    int window;

    symbols = int'(burst_llrs[burst - 1]);
    window = int'(settings_memory[4 * (burst - 1) + 1][13:8]);
    if (symbols == 0 || burst_cut[burst - 1] >= 0)
      return 1'b0;
    return symbols <= window || symbols <= 2 * window && int'(settings_memory[4 * burst + 1][13:8]) >= window;
  endfunction

  // A burst whose last LLR has been taken holds no bank. When every burst before the one that ended had sent its
  // last LLR by that burst's first sample, no earlier burst holds banks at its TLAST.
  function automatic bit earlier_bursts_done(int ended);
    longint start_take;

    start_take = take_cycle[burst_start[ended]];
    for (int earlier = resume_burst; earlier < ended; earlier++)
      if (burst_llrs[earlier] != 0 && (burst_end_cycle[earlier] < 0 || burst_end_cycle[earlier] > start_take))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int cut_limit(int burst, output int window, output int window_burst);
    window = gap_window(burst, take_cycle[burst_cut[burst]], window_burst);
    return GAP_FACTOR * window + GAP_MARGIN;
  endfunction

  function automatic void check_gap(int burst, bit prompt, longint tlast_take, longint now);
    int first;
    int window;
    int window_burst;
    int limit;
    longint gap;
    string expected;

    first = int'(burst_start[burst]);
    if (!prompt || first != burst_last_sample[burst - 1] + 1 || !sample_memory[first - 1][33]) begin
      if (early_settings && sample_memory[first - 1][33])
        $display("[%0.3f ns] burst %0d not offered at once after burst %0d", $realtime, burst, burst - 1);
      return;
    end

    window = gap_window(burst - 1, tlast_take, window_burst);
    gap = now - tlast_take;
    limit = GAP_FACTOR * window + GAP_MARGIN;
    burst_gap[burst] = int'(gap);
    burst_next_slot[burst] = next_slot_windows(burst) && earlier_bursts_done(burst - 1);
    expected = "";
    if (burst_next_slot[burst])
      expected = ", expected 8";
    $display("[%0.3f ns] gap %0d cycles from the TLAST of burst %0d to burst %0d, limit %0d at W = %0d of burst %0d%s",
             $realtime, gap, burst - 1, burst, limit, window, window_burst, expected);
    if (gap_check && gap > limit)
      fail($sformatf("burst %0d taken %0d cycles after the TLAST of burst %0d, limit %0d at W = %0d of burst %0d",
                     burst, gap, burst - 1, limit, window, window_burst));

    // with no earlier burst holding banks
    if (gap_check && burst_next_slot[burst] && gap != 8)
      fail($sformatf("burst %0d taken %0d cycles after the TLAST of burst %0d, expected the next slot (8)", burst,
                     gap, burst - 1));
  endfunction

  function automatic void show_cut_gap(int burst, longint gap);
    int window;
    int window_burst;
    int limit;

    limit = cut_limit(burst, window, window_burst);
    $display("[%0.3f ns] gap %0d cycles from the cut of burst %0d to its discard, limit %0d at W = %0d of burst %0d",
             $realtime, gap, burst, limit, window, window_burst);
  endfunction

  function automatic bit open_sample(int index);
    return burst_body[index] && discard_burst[index] < 0 && !after_overrun(index);
  endfunction

  // The last edge that may leave a sample offered at once untaken, or -1 where the design decides. A sample
  // discarded after a BURST_LEN cut may be held as the first sample of a burst would be, by the least gap.
  function automatic longint sample_deadline(int index, longint previous_take);
    int window;
    int window_burst;
    longint gap_end;

    if (open_sample(index))
      return previous_take + 8;
    if (discard_burst[index] < 0)
      return -1;
    gap_end = take_cycle[burst_cut[discard_burst[index]]] + cut_limit(discard_burst[index], window, window_burst);
    return (gap_end > previous_take + 8) ? gap_end : previous_take + 8;
  endfunction

  // samples
  task automatic drive_source();
    int index;
    int burst;
    int gap;
    int window;
    int window_burst;
    int limit;
    int cut;
    bit prompt;
    bit taken;
    bit late;
    longint previous_take;
    longint deadline;
    longint now;

    index = 0;
    burst = 0;
    prompt = 1'b0;
    previous_take = -1;
    @(posedge clk);
    #(DRIVE_DELAY);
    while (index < sample_count) begin
      if (burst < burst_count && index == int'(burst_start[burst])) begin
        if (!burst_go[burst]) begin
          sample_tvalid = 1'b0;
          prompt = 1'b0;
          while (!burst_go[burst]) begin
            @(posedge clk);
            #(DRIVE_DELAY);
          end
        end
        burst++;
      end

      gap = (source_gap_limit > 0) ? $urandom_range(source_gap_limit, 0) : 0;
      if (gap > 0) begin
        sample_tvalid = 1'b0;
        prompt = 1'b0;
        repeat (gap) @(posedge clk);
        #(DRIVE_DELAY);
      end

      sample_tvalid = 1'b1;
      {sample_tlast, sample_tuser, sample_tdata} = sample_memory[index];
      late = 1'b0;
      do begin
        @(negedge clk);
        taken = rst_n && sample_tready;
        @(posedge clk);
        #(DRIVE_DELAY);

        // held past its slot, or past the least gap after a cut
        deadline = sample_deadline(index, previous_take);
        if (prompt && !taken && !late && deadline >= 0 && cycle - 1 >= deadline && rst_n) begin
          if (discard_burst[index] < 0) begin
            fail($sformatf("sample %0d of an open burst not taken %0d cycles after the one before", index,
                           cycle - 1 - previous_take));
          end else begin
            cut = burst_cut[discard_burst[index]];
            limit = cut_limit(discard_burst[index], window, window_burst);
            fail($sformatf("sample %0d discarded after the cut of burst %0d not taken %0d cycles after it, limit %0d",
                           index, discard_burst[index], cycle - 1 - take_cycle[cut], limit));
          end
          late = 1'b1;
        end
      end while (rst_n && !taken);

      if (!rst_n) begin
        sample_tvalid = 1'b0;
        wait (rst_n);
        index = resume_index;
        burst = resume_burst;
        source_position = index;
        prompt = 1'b0;
        previous_take = -1;
        @(posedge clk);
        #(DRIVE_DELAY);
        continue;
      end

      // the counter has already stepped for the edge that took the sample
      now = cycle - 1;

      // a sample of an open burst offered at once is taken one slot after the one before it
      if (prompt && open_sample(index) && !late && now - previous_take != 8)
        fail($sformatf("sample %0d taken %0d cycles after the one before, expected 8", index, now - previous_take));
      if (prompt && discard_burst[index] >= 0 && index == burst_cut[discard_burst[index]] + 1)
        show_cut_gap(discard_burst[index], now - previous_take);
      take_cycle[index] = now;
      if (first_take_time < 0.0)
        first_take_time = $realtime;
      last_take_time = $realtime;
      if (bursts_started < burst_count && index == int'(burst_start[bursts_started])) begin
        if (bursts_started > 0)
          check_gap(bursts_started, prompt, previous_take, now);
        burst_take_time[bursts_started] = $realtime - DRIVE_DELAY;
        bursts_started++;
      end
      previous_take = now;
      prompt = 1'b1;
      index++;
      source_position = index;
    end
    sample_tvalid = 1'b0;
    source_done = 1'b1;
  endtask

  // burst settings
  longint write_cycle [MAX_BURSTS];
  longint loaded_cycle [MAX_BURSTS];

  task automatic load_settings(input int burst);
    bit wrote;
    logic [31:0] value;

    wrote = 1'b0;
    for (int field = 0; field < 4; field++) begin
      value = settings_memory[4 * burst + field] & field_mask(field);
      if (value != shadow[field]) begin
        if (!wrote)
          write_cycle[burst] = cycle;
        // a decoy value first, so that the real one is written while a set is in transit
        if (decoy_writes)
          write_register(12'h004 + 12'(4 * field), field == 1 ? 32'h0000_1B03 : 32'h0000_0707);
        write_register(12'h004 + 12'(4 * field), value);
        wrote = 1'b1;
      end
    end
    if (wrote) begin
      wait_load(1'b1);
      loaded_cycle[burst] = cycle;
    end
  endtask

  bit hold_settings [MAX_BURSTS];

  // the burst is offered only once every sample before it is taken and the flush bound has passed
  task automatic wait_output_idle(input int burst);
    while (source_position < int'(burst_start[burst])) @(posedge clk);
    while (cycle - last_take < DRAIN_CYCLES) @(posedge clk);
  endtask

  task automatic control_settings();
    for (int burst = 0; burst < burst_count; burst++) begin
      if (burst > 0) begin
        if (early_settings)
          while (bursts_started < burst) @(posedge pclk);
        else
          while (source_position < int'(burst_start[burst])) @(posedge pclk);
      end
      while (hold_settings[burst]) @(posedge pclk);
      if (!burst_go[burst]) begin
        load_settings(burst);
        if (idle_before[burst])
          wait_output_idle(burst);
        burst_go[burst] = 1'b1;
      end
    end
  endtask

  // llr sink
  int sink_mode;
  bit stall_done;
  int stall_burst;
  int stall_count;
  bit stall_started;
  bit sink_running;
  int low_cycles;
  int longest_low;
  bit long_stall_started;

  // samples of the overrunning burst from the start of the long stall on, where the design decides the overrun
  function automatic bit after_overrun(int index);
    return (sink_mode == 3 && long_stall_started || sink_mode == 4 && stall_started)
           && index > int'(burst_start[stall_burst])
           && index <= burst_last_sample[stall_burst];
  endfunction

  task automatic next_clk();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic drive_sink();
    int window;
    int symbol;

    next_clk();
    llr_tready = 1'b1;
    sink_running = 1'b1;
    case (sink_mode)
      1: forever begin
        next_clk();
        llr_tready = $urandom_range(99, 0) >= 25;
      end
      // stalls of exactly the bound start 3W + 7 symbols apart, which leaves time to catch up and moves each
      // one 7 symbols on in its window
      2: begin
        window = int'(settings_memory[4 * stall_burst + 1][13:8]);
        for (int stall = 0; ; stall++) begin
          symbol = 3 * window + 5 + stall * (3 * window + 7);
          while (source_position < int'(burst_start[stall_burst]) + 4 * symbol) begin
            next_clk();
            llr_tready = $urandom_range(99, 0) >= 30;
          end
          next_clk();
          llr_tready = 1'b1;
          next_clk();
          $display("[%0.3f ns] llr_tready low for %0d cycles from symbol %0d (%0d in its window), %0d LLRs taken",
                   $realtime, STALL_FACTOR * window, symbol, symbol % window, received_count);
          llr_tready = 1'b0;
          repeat (STALL_FACTOR * window) next_clk();
          llr_tready = 1'b1;
          stall_count++;
        end
      end
      3: begin
        while (received_count <= burst_first_llr[stall_burst]) next_clk();
        $display("[%0.3f ns] llr_tready low for %0d cycles from sample %0d", $realtime, LONG_STALL,
                 source_position);
        long_stall_started = 1'b1;
        llr_tready = 1'b0;
        repeat (LONG_STALL) next_clk();
        llr_tready = 1'b1;
        stall_count++;
        $display("[%0.3f ns] llr_tready high again at sample %0d", $realtime, source_position);
        stall_done = 1'b1;
      end
      // Low from the first sample of the stall burst's second window until STALL_AFTER windows after the next
      // burst's first sample is offered, which the stall burst has no TLAST to separate. The discard after the
      // overrun waits for the banks that the stall holds, so the stall also ends once no sample has been taken
      // for STALL_AFTER windows.
      4: begin
        window = int'(settings_memory[4 * stall_burst + 1][13:8]);
        while (source_position <= int'(burst_start[stall_burst]) + 4 * window) next_clk();
        $display("[%0.3f ns] llr_tready low from sample %0d, the first of window 1 of burst %0d", $realtime,
                 source_position - 1, stall_burst);
        llr_tready = 1'b0;
        stall_started = 1'b1;
        while (source_position < int'(burst_start[stall_burst + 1])
               && cycle - last_take < STALL_AFTER * window * SYMBOL_CYCLES)
          next_clk();
        if (source_position >= int'(burst_start[stall_burst + 1])) begin
          $display("[%0.3f ns] first sample of burst %0d offered, %0d LLRs taken", $realtime, stall_burst + 1,
                   received_count);
          repeat (STALL_AFTER * window * SYMBOL_CYCLES) next_clk();
        end else begin
          $display("[%0.3f ns] no sample taken for %0d cycles in the discard at sample %0d, %0d LLRs taken",
                   $realtime, cycle - last_take, source_position, received_count);
        end
        llr_tready = 1'b1;
        stall_count++;
        $display("[%0.3f ns] llr_tready high again at sample %0d", $realtime, source_position);
        stall_done = 1'b1;
      end
      default: ;
    endcase
  endtask

  always @(posedge clk) begin
    if (sink_running && rst_n && !llr_tready)
      low_cycles++;
    else
      low_cycles = 0;
    if (low_cycles > longest_low)
      longest_low = low_cycles;
  end

  // With resync_bursts the live comparison follows llr_tuser: word k after the n-th llr_tuser is compared with
  // word k of the n-th burst that has LLRs, so that a burst cut short does not shift the bursts after it. A
  // burst that ends early fails at the next llr_tuser, a word past a burst's end fails uncompared.
  bit resync_bursts;
  int live_burst;
  int live_position;

  function automatic bit align_to_burst(logic [17:0] word);
    if (word[16]) begin
      if (live_burst >= 0 && live_position < int'(burst_llrs[live_burst]))
        fail($sformatf("burst %0d ended after %0d of its %0d LLRs", live_burst, live_position,
                       burst_llrs[live_burst]));
      live_burst++;
      while (live_burst < burst_count && burst_llrs[live_burst] == 0)
        live_burst++;
      live_position = 0;
    end
    if (live_burst < 0 || live_burst >= burst_count) begin
      fail($sformatf("LLR transfer %0d (%05h) outside the bursts of the case", received_count, word));
      return 1'b0;
    end
    if (live_position >= int'(burst_llrs[live_burst])) begin
      fail($sformatf("LLR transfer %0d (%05h) beyond the %0d LLRs of burst %0d", received_count, word,
                     burst_llrs[live_burst], live_burst));
      live_position++;
      return 1'b0;
    end
    expect_index = burst_first_llr[live_burst] + live_position;
    live_position++;
    return 1'b1;
  endfunction

  function automatic bit llr_sign_wrong(logic signed [7:0] llr, bit bit_value);
    return llr == 0 || ((llr > 0) == bit_value);
  endfunction

  always @(posedge clk) begin
    logic [17:0] word;
    logic [1:0]  symbol;
    int          owner;
    bit          aligned;

    if (llr_tvalid && llr_tready && !finished) begin
      word = {llr_tlast, llr_tuser, llr_tdata};
      if (!rst_n)
        fail($sformatf("LLR transfer %05h while rst_n is asserted", word));
      else begin
        if (received_count < MAX_LLRS) begin
          received_memory[received_count] = word;
          received_cycle[received_count] = cycle;
        end
        aligned = 1'b1;
        if (compare_live && resync_bursts)
          aligned = align_to_burst(word);
        if (compare_live && aligned) begin
          if (expect_index >= llr_count)
            fail($sformatf("LLR transfer %0d (%05h) beyond the %0d expected", received_count, word, llr_count));
          else if (word != llr_memory[expect_index]) begin
            fail($sformatf("LLR %0d: got %05h, expected %05h", expect_index, word, llr_memory[expect_index]));
            burst_mismatches[llr_burst[expect_index]]++;
          end
          if (sign_check && expect_index < llr_count) begin
            symbol = symbol_memory[expect_index];
            if (llr_sign_wrong(word[7:0], symbol[1]) || llr_sign_wrong(word[15:8], symbol[1] ^ symbol[0]))
              fail($sformatf("LLR %0d (%05h) does not give symbol %0d", expect_index, word, symbol));
          end
          if (expect_index < llr_count) begin
            owner = llr_burst[expect_index];
            if (expect_index == burst_first_llr[owner] + int'(burst_llrs[owner]) - 1)
              burst_end_cycle[owner] = cycle;
          end
          expect_index++;
          compared_count++;
        end
        if (llr_tlast && tlast_count < MAX_BURSTS) begin
          tlast_cycle[tlast_count] = cycle;
          tlast_count++;
        end
        received_count++;
        last_llr_cycle = cycle;
        last_llr_time = $realtime;
      end
    end
  end

  // stream port rules
  bit          llr_waiting;
  logic [17:0] llr_waiting_word;
  bit          sample_waiting;
  logic [33:0] sample_waiting_word;
  bit          take_seen;
  longint      last_take;
  int          release_edges;
  int          core_reset_edges;
  int          apb_reset_edges;

  always @(posedge clk) begin
    if (rst_n && llr_waiting) begin
      if (!llr_tvalid)
        fail("llr_tvalid fell before the transfer");
      else if ({llr_tlast, llr_tuser, llr_tdata} != llr_waiting_word)
        fail($sformatf("LLR port changed from %05h to %05h while not ready", llr_waiting_word,
                       {llr_tlast, llr_tuser, llr_tdata}));
    end
    llr_waiting <= rst_n && llr_tvalid && !llr_tready;
    llr_waiting_word <= {llr_tlast, llr_tuser, llr_tdata};

    if (rst_n && sample_waiting
        && (!sample_tvalid || {sample_tlast, sample_tuser, sample_tdata} != sample_waiting_word))
      fail("source changed its sample before it was taken");
    sample_waiting <= rst_n && sample_tvalid && !sample_tready;
    sample_waiting_word <= {sample_tlast, sample_tuser, sample_tdata};

    if (!rst_n) begin
      take_seen <= 1'b0;
      if (sample_tvalid && sample_tready)
        fail("sample taken while rst_n is asserted");
    end else if (sample_tready && take_seen && cycle - last_take < 8) begin
      fail($sformatf("sample_tready high %0d cycles after a sample was taken", cycle - last_take));
    end else if (sample_tvalid && sample_tready) begin
      take_seen <= 1'b1;
      last_take <= cycle;
    end

    // low while rst_n is asserted and the two cycles after
    if (core_reset_edges >= 2 && (!rst_n || release_edges < 3) && (sample_tready || llr_tvalid))
      fail($sformatf("sample_tready %0d llr_tvalid %0d within reset", sample_tready, llr_tvalid));
    release_edges <= !rst_n ? 0 : (release_edges < 3 ? release_edges + 1 : 3);
  end

  always @(negedge rst_n) begin
    #0.5;
    if (core_reset_edges >= 2 && (sample_tready || llr_tvalid))
      fail("sample_tready or llr_tvalid high after rst_n was asserted");
  end

  always @(posedge pclk)
    if (apb_reset_edges >= 2 && !presetn && apb_ready)
      fail("apb_ready high while presetn is asserted");

  always @(negedge presetn) begin
    #0.5;
    if (apb_reset_edges >= 2 && apb_ready)
      fail("apb_ready high after presetn was asserted");
  end

  // low in the two pclk cycles after the release as well
  always @(posedge pclk or negedge presetn)
    if (!presetn)
      apb_release_edges <= 0;
    else if (apb_release_edges < 3)
      apb_release_edges <= apb_release_edges + 1;

  always @(negedge pclk)
    if (apb_reset_edges >= 2 && presetn && apb_release_edges < 3 && apb_ready)
      fail($sformatf("apb_ready high in pclk cycle %0d after the presetn release", apb_release_edges));

  // unknown control outputs
  always @(posedge clk) begin
    if (!rst_n && core_reset_edges < 2)
      core_reset_edges <= core_reset_edges + 1;
    if (core_reset_edges >= 2 && $isunknown({sample_tready, llr_tvalid, llr_tuser, llr_tlast}))
      fail($sformatf("unknown core control output: sample_tready %b llr_tvalid %b llr_tuser %b llr_tlast %b",
                     sample_tready, llr_tvalid, llr_tuser, llr_tlast));
  end

  always @(posedge pclk) begin
    if (!presetn && apb_reset_edges < 2)
      apb_reset_edges <= apb_reset_edges + 1;
    if (apb_reset_edges >= 2 && $isunknown({apb_ready, apb_slverr}))
      fail($sformatf("unknown apb control output: apb_ready %b apb_slverr %b", apb_ready, apb_slverr));
  end

  // resets
  task automatic assert_core_reset();
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
  endtask

  // released mid-cycle, so the next edge starts the first cycle after the release
  task automatic release_core_reset();
    @(posedge clk);
    #(period_ns * 0.43);
    rst_n = 1'b1;
  endtask

  task automatic assert_apb_reset();
    @(posedge pclk);
    #7.1;
    presetn = 1'b0;
  endtask

  task automatic release_apb_reset();
    @(posedge pclk);
    #8.3;
    presetn = 1'b1;
    reset_shadow();
  endtask

  task automatic check_reset_state();
    logic [31:0] status;
    logic [31:0] count;

    check_id();
    check_settings_registers("reset value");
    wait_config_loaded("reset");
    read_register(ADDR_STATUS, status);
    if (status[11:8] != 0 || status[BUSY])
      fail($sformatf("STATUS %08h after reset, expected no sticky bit and BUSY clear", status));
    read_register(ADDR_BURST_COUNT, count);
    if (count != 0)
      fail($sformatf("BURST_COUNT %0d after reset, expected 0", count));
  endtask

  // runs
  int  bursts_expected;
  bit  check_flush;
  bit  print_burst_flush;

  task automatic check_busy_in_first_burst();
    logic [31:0] status;
    if (burst_llrs[0] == 0)
      return;
    while (bursts_started == 0) @(posedge pclk);
    wait_status(burst_take_time[0]);
    read_register(ADDR_STATUS, status);
    if (!status[BUSY])
      fail("BUSY clear while the first burst is open");
  endtask

  task automatic run_core_reset();
    int prefix;
    logic [31:0] count;
    real reset_time;

    // the second burst's settings reach the core during the first, so only a reload can bring them back
    hold_settings[1] = 1'b1;
    while (bursts_started < 1) @(posedge pclk);
    load_settings(1);

    // once LLRs flow, or else just before the burst's last sample
    while (received_count < 4 && source_position < int'(burst_start[1]) - 2) @(posedge clk);
    $display("[%0.3f ns] rst_n asserted at sample %0d with %0d LLRs taken", $realtime, source_position,
             received_count);
    assert_core_reset();
    reset_time = $realtime;
    prefix = expect_index;
    if (prefix >= int'(burst_llrs[0]))
      fail("every LLR of the first burst came before the core reset");
    resume_index = int'(burst_start[1]);
    resume_burst = 1;
    expect_index = burst_first_llr[1];
    bursts_expected = burst_count - 1;
    burst_go[1] = 1'b1;
    repeat (6) @(posedge clk);
    release_core_reset();

    wait_config_loaded("core reset");
    check_settings_registers("after core reset");
    wait_status(reset_time);
    read_register(ADDR_BURST_COUNT, count);
    if (count != 0)
      fail($sformatf("BURST_COUNT %0d after core reset, expected 0", count));
    hold_settings[1] = 1'b0;
  endtask

  // pclk cycles from the end of the last write under rst_n to the release, one value for each burst in turn
  localparam int RELEASE_OFFSETS [4] = '{1, 2, 4, 8};

  // before each burst rst_n alone is asserted, the burst's settings are written while it is held, and the burst
  // is offered from the first cycle after the release, so only the set asked for after the release has them
  task automatic run_reset_settings();
    logic [31:0] count;
    real reset_time;
    real write_end;
    real release_time;
    longint release_cycle;

    for (int burst = 0; burst < burst_count; burst++) begin
      if (burst > 0) begin
        while (source_position < int'(burst_start[burst])) @(posedge clk);
        while (expect_index < burst_first_llr[burst] && cycle - last_take < DRAIN_CYCLES) @(posedge clk);
        repeat (64) @(posedge clk);
      end

      apb_acquire();
      assert_core_reset();
      reset_time = $realtime;
      resume_index = int'(burst_start[burst]);
      resume_burst = burst;
      bursts_expected = 1;
      for (int field = 0; field < 4; field++)
        write_register_raw(12'h004 + 12'(4 * field), settings_memory[4 * burst + field] & field_mask(field));
      write_end = last_write_end;
      repeat (RELEASE_OFFSETS[burst % 4]) @(posedge pclk);
      if (rst_n)
        fail("bench: rst_n released before the last write ended");
      release_core_reset();
      release_time = $realtime;
      release_cycle = cycle;
      burst_go[burst] = 1'b1;
      apb_release();
      $display("[%0.3f ns] burst %0d: settings written under rst_n from %0.1f ns, %s %0.1f ns before the release",
               $realtime, burst, reset_time, "the last write ended", release_time - write_end);

      wait_config_loaded("core reset");
      check_settings_registers("after core reset");
      wait_status(reset_time);
      read_register(ADDR_BURST_COUNT, count);
      if (count != 0)
        fail($sformatf("BURST_COUNT %0d after core reset, expected 0", count));
      hold_settings[burst] = 1'b0;
      while (bursts_started <= burst) @(posedge clk);
      $display("[%0.3f ns] burst %0d: first sample taken %0d cycles after the release", $realtime, burst,
               take_cycle[burst_start[burst]] - release_cycle);
    end
  endtask

  bit overrun_cleared;

  // the stall burst's OVERRUN is read and cleared before the next burst is offered, so a second OVERRUN shows
  // at the end
  task automatic run_discard_start();
    logic [31:0] status;
    int next_burst;

    next_burst = stall_burst + 1;
    wait (stall_started);
    read_register(ADDR_STATUS, status);
    if (status[OVERRUN]) begin
      fail($sformatf("OVERRUN set before the stall of burst %0d could fill the banks", stall_burst));
      write_register(ADDR_STATUS, 32'h1 << OVERRUN);
    end
    do
      read_register(ADDR_STATUS, status);
    while (!status[OVERRUN] && source_position < int'(burst_start[next_burst]));
    if (!status[OVERRUN]) begin
      fail($sformatf("OVERRUN not set by burst %0d before burst %0d was offered", stall_burst, next_burst));
      return;
    end
    $display("[%0.3f ns] OVERRUN of burst %0d read at sample %0d, cleared", $realtime, stall_burst,
             source_position);
    write_register(ADDR_STATUS, 32'h1 << OVERRUN);
    read_register(ADDR_STATUS, status);
    if (status[OVERRUN])
      fail("OVERRUN still set after writing 1 to it");
    overrun_cleared = 1'b1;
  endtask

  task automatic apb_reset_access_in_reset();
    // an access attempted in reset must not end
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_sel = 1'b1;
    apb_write = 1'b0;
    apb_addr = ADDR_ID;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_enable = 1'b1;
    repeat (3) @(posedge pclk);
    #(DRIVE_DELAY);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic check_first_access(input string what);
    if (last_setup_cycle != 1)
      fail($sformatf("bench: %s set up in pclk cycle %0d after the presetn release, not the first", what,
                     last_setup_cycle));
    $display("[%0.3f ns] %s after presetn ended after %0d wait states", $realtime, what, last_waits);
  endtask

  task automatic run_apb_reset();
    int burst_length;
    logic [31:0] data;

    burst_length = int'(burst_start[1] - burst_start[0]);
    hold_settings[1] = 1'b1;

    // presetn alone while the first burst runs
    while (source_position < int'(burst_start[0]) + burst_length / 3) @(posedge clk);
    apb_acquire();
    assert_apb_reset();
    apb_reset_access_in_reset();
    release_apb_reset();
    read_register_raw(ADDR_INDEX, data);
    check_first_access("INDEX read");
    if (data != reset_value(0))
      fail($sformatf("INDEX %08h in the first access after presetn, expected %08h", data, reset_value(0)));
    apb_release();
    check_settings_registers("after presetn");
    expect_register(ADDR_STATUS, 32'h0, 32'h0000_0F00, "sticky bits after presetn");
    wait_load(1'b0);

    // presetn while a set is in transit
    while (source_position < int'(burst_start[0]) + 2 * burst_length / 3) @(posedge clk);
    apb_acquire();
    write_register_raw(ADDR_INDEX, 32'h0000_0A03);
    assert_apb_reset();
    repeat (4) @(posedge pclk);
    release_apb_reset();
    read_register_raw(ADDR_ID, data);
    check_first_access("ID read");
    if (data != {24'h43504D, 8'(LANES)})
      fail($sformatf("ID %08h in the first access after presetn", data));
    apb_release();
    check_settings_registers("after presetn in transit");
    wait_load(1'b0);

    // writes as the first access after presetn, one taken and one refused
    apb_acquire();
    assert_apb_reset();
    repeat (2) @(posedge pclk);
    release_apb_reset();
    write_register_raw(ADDR_INDEX, 32'h0000_0405);
    check_first_access("INDEX write");
    apb_release();
    check_settings_registers("after a write straight after presetn");
    wait_load(1'b1);

    apb_acquire();
    assert_apb_reset();
    repeat (2) @(posedge pclk);
    release_apb_reset();
    write_register_raw(ADDR_WINDOW, 32'h0000_2001);
    check_first_access("refused WINDOW write");
    apb_release();
    check_settings_registers("after a refused write straight after presetn");
    expect_register(ADDR_STATUS, 32'h0000_0100, 32'h0000_0F00, "CFG_ERR after a refused write straight after presetn");
    wait_load(1'b0);
    hold_settings[1] = 1'b0;
  endtask

  // test mode, with the core left running and presetn applied from the port
  task automatic run_test_mode();
    logic [31:0] status;

    apb_acquire();
    assert_apb_reset();
    test_mode = 1'b1;
    repeat (2) @(posedge pclk);
    @(posedge clk);
    #(period_ns * 0.43);
    presetn = 1'b1;
    reset_shadow();
    apb_test_clock = 1'b1;

    // keep clear of the pclk cycles that the presetn release checks watch
    repeat (4) @(posedge pclk);
    apb_release();
    $display("[%0.3f ns] test_mode high, apb port on clk", $realtime);

    check_id();
    check_settings_registers("reset value in test mode");
    write_register(ADDR_INDEX, 32'h0000_0A03);
    write_register(ADDR_SCALE, 32'h0000_0311);
    write_register(ADDR_WINDOW, 32'h0000_2001);
    check_settings_registers("after writes in test mode");
    wait_load(1'b1);
    read_register(ADDR_STATUS, status);
    if (status[11:0] != 12'h101)
      fail($sformatf("STATUS %08h in test mode, expected CONFIG_LOADED and CFG_ERR alone", status));
    write_register(ADDR_STATUS, 32'h0000_0100);
    expect_register(ADDR_STATUS, 32'h0000_0001, 32'h0000_0F07, "STATUS after clearing CFG_ERR in test mode");

    // presetn alone leaves the core's count, so the status word must cross again
    expect_register(ADDR_BURST_COUNT, 32'(bursts_expected), 32'hFFFF_FFFF, "BURST_COUNT after presetn in test mode");
  endtask

  task automatic run_register_checks();
    logic [31:0] data;
    logic [31:0] status;

    // refused writes
    write_register(ADDR_INDEX, 32'h0000_0500);
    write_register(ADDR_INDEX, 32'h0000_0004);
    write_register(ADDR_WINDOW, 32'h0000_2001);
    write_register(ADDR_WINDOW, 32'h0000_2009);
    write_register(ADDR_WINDOW, 32'h0000_0F08);
    write_register(ADDR_WINDOW, 32'h0000_2108);
    write_register(ADDR_WINDOW, 32'h0000_3F00);
    check_settings_registers("after refused writes");
    expect_register(ADDR_STATUS, 32'h0000_0100, 32'h0000_0100, "CFG_ERR after refused writes");

    // read-only and unmapped addresses
    write_register(ADDR_ID, 32'hFFFF_FFFF);
    write_register(ADDR_BURST_COUNT, 32'h0000_1234);
    check_id();
    expect_register(ADDR_BURST_COUNT, 32'h0, 32'hFFFF_FFFF, "BURST_COUNT after a write");
    write_register(12'h01C, 32'h0000_0504);
    write_register(12'hFFC, 32'h0000_0504);
    read_register(12'h01C, data);
    read_register(12'h800, data);
    read_register(12'hFFC, data);

    // reserved bits and the low address bits
    write_register(12'h007, 32'hFFFF_F7F3);
    expect_register(ADDR_INDEX, 32'h0000_0703, 32'hFFFF_FFFF, "INDEX with reserved bits written");
    expect_register(12'h006, 32'h0000_0703, 32'hFFFF_FFFF, "INDEX read at 006");
    write_register(ADDR_INDEX, reset_value(0));
    write_register(ADDR_SCALE, 32'hFFFF_E0FF);
    expect_register(ADDR_SCALE, 32'h0000_001F, 32'hFFFF_FFFF, "SCALE with reserved bits written");
    write_register(ADDR_SCALE, reset_value(3));
    wait_load(1'b1);

    // write one to clear
    write_register(ADDR_STATUS, 32'hFFFF_F0FF);
    expect_register(ADDR_STATUS, 32'h0000_0101, 32'hFFFF_FFFB, "STATUS after writing zeros to the sticky bits");
    write_register(ADDR_STATUS, 32'h0000_0100);
    read_register(ADDR_STATUS, status);
    if (status[CFG_ERR])
      fail("CFG_ERR still set after writing 1 to it");
    write_register(ADDR_INDEX, 32'h0000_1004);
    check_settings_registers("after a refused write of H1 0");
  endtask

  task automatic run_sticky_clear();
    logic [31:0] status;
    logic [31:0] expected;

    expected = {20'h0, status_memory[0][11:8], 8'h0};
    expected[CFG_ERR] = cfg_err_expected;
    for (int bit_number = FRAMING_ERR; bit_number <= OVERRUN; bit_number++) begin
      if (expected[bit_number]) begin
        write_register(ADDR_STATUS, 32'h1 << bit_number);
        expected[bit_number] = 1'b0;
        expect_register(ADDR_STATUS, expected, 32'h0000_0F00,
                        $sformatf("STATUS after clearing bit %0d", bit_number));
      end
    end
    write_register(ADDR_STATUS, 32'h0000_0F07);
    expect_register(ADDR_STATUS, 32'h0000_0001, 32'h0000_0F07, "STATUS after clearing every sticky bit");
  endtask

  task automatic run_special();
    case (test_name)
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "reset_settings": run_reset_settings();
      "discard_start": run_discard_start();
      default: ;
    endcase
  endtask

  // figures and end checks
  task automatic report_flush();
    int ended;
    int flush;
    int worst;

    ended = 0;
    worst = 0;
    for (int burst = 0; burst < burst_count; burst++) begin
      if (burst_llrs[burst] == 0)
        continue;
      if (ended >= tlast_count)
        break;
      flush = int'(tlast_cycle[ended] - take_cycle[burst_last_sample[burst]]);
      ended++;
      if (print_burst_flush)
        $display("FIGURE flush_cycles_burst%0d %0d", burst, flush);
      if (flush > FLUSH_LIMIT)
        fail($sformatf("burst %0d: %0d cycles from its last sample to its last LLR, limit %0d", burst, flush,
                       FLUSH_LIMIT));
      if (flush > worst)
        worst = flush;
    end
    $display("[%0.3f ns] longest flush %0d cycles", $realtime, worst);
  endtask

  task automatic report_workload();
    real symbol_cycles;
    int flush;
    real idle_start;

    symbol_cycles = real'(take_cycle[sample_count - 1] - take_cycle[0]) / (real'(sample_count - 1) / 4.0);
    flush = int'(last_llr_cycle - take_cycle[sample_count - 1]);
    $display("FIGURE symbol_cycles %0.3f", symbol_cycles);
    $display("FIGURE flush_cycles %0d", flush);
    if (symbol_cycles > SYMBOL_LIMIT)
      fail($sformatf("%0.3f cycles per symbol, limit %0.1f", symbol_cycles, SYMBOL_LIMIT));
    if (flush > FLUSH_LIMIT)
      fail($sformatf("flush of %0d cycles, limit %0d", flush, FLUSH_LIMIT));

    // idle window with both clocks running
    idle_start = last_llr_time + 1000.0;
    if (idle_start + 20500.0 > $realtime)
      #(idle_start + 20500.0 - $realtime);
    $display("FIGURE load_start_ns %0.3f", first_take_time);
    $display("FIGURE load_end_ns %0.3f", last_take_time);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_start + 20000.0);
  endtask

  // truncation alternative of the received length
  task automatic compare_truncated();
    string name;
    int matched;
    logic [31:0] alternative_counts [4];

    matched = 0;
    for (int k = 1; k <= truncation_count && matched == 0; k++) begin
      name = $sformatf("%s/counts_trunc_%0d.hex", case_dir, k);
      if (!file_exists(name)) begin
        fail($sformatf("cannot read %s", name));
        continue;
      end
      $readmemh(name, alternative_counts);
      if (int'(alternative_counts[1]) == received_count)
        matched = k;
    end
    if (matched == 0) begin
      fail($sformatf("%0d LLRs received, which matches no truncation of the overrunning burst", received_count));
      return;
    end
    $display("[%0.3f ns] overrunning burst kept %0d windows", $realtime, matched);
    foreach (llr_memory[i]) llr_memory[i] = '0;
    $readmemh($sformatf("%s/llrs_trunc_%0d.hex", case_dir, matched), llr_memory);
    compared_count = received_count;
    for (int i = 0; i < received_count; i++)
      if (received_memory[i] != llr_memory[i])
        fail($sformatf("LLR %0d (cycle %0d): got %05h, expected %05h from truncation %0d", i, received_cycle[i],
                       received_memory[i], llr_memory[i], matched));
  endtask

  // burst 1 must start in the slot after the TLAST of burst 0, on settings written while burst 0 ran
  task automatic check_back_to_back();
    bit same;

    same = 1'b1;
    for (int field = 0; field < 4; field++)
      same &= settings_memory[field] == settings_memory[4 + field];
    if (same)
      fail("case: bursts 0 and 1 have the same settings");
    if (write_cycle[1] < 0 || write_cycle[1] <= take_cycle[burst_start[0]]
        || loaded_cycle[1] >= take_cycle[burst_last_sample[0]])
      fail($sformatf("bench: settings of burst 1 written in cycles %0d to %0d, not within burst 0 (%0d to %0d)",
                     write_cycle[1], loaded_cycle[1], take_cycle[burst_start[0]],
                     take_cycle[burst_last_sample[0]]));
    if (burst_gap[1] < 0)
      fail("burst 1 was not offered in the cycle after the TLAST of burst 0");
    else if (burst_gap[1] != 8)
      fail($sformatf("burst 1 taken %0d cycles after the TLAST of burst 0, expected the next slot (8)",
                     burst_gap[1]));
  endtask

  // Each burst offered at once after a TLAST must have had its settings loaded before that TLAST. One that follows
  // the first burst of a train must be held to the next slot wherever the windows call for it.
  task automatic check_prompt_starts();
    for (int burst = 1; burst < burst_count; burst++) begin
      if (idle_before[burst])
        continue;
      if (burst_gap[burst] < 0)
        fail($sformatf("bench: burst %0d was not offered in the cycle after the TLAST of burst %0d", burst,
                       burst - 1));
      else if (idle_before[burst - 1] && next_slot_windows(burst) && !burst_next_slot[burst])
        fail($sformatf("bench: burst %0d, after the first burst of a train, was not held to the next slot", burst));
      if (write_cycle[burst] >= 0 && loaded_cycle[burst] >= take_cycle[burst_last_sample[burst - 1]])
        fail($sformatf("bench: settings of burst %0d loaded in cycle %0d, not before the TLAST of burst %0d (%0d)",
                       burst, loaded_cycle[burst], burst - 1, take_cycle[burst_last_sample[burst - 1]]));
    end
  endtask

  // a burst whose first sample follows a discarded sample rather than a TLAST
  task automatic report_discard_starts();
    int first;

    for (int burst = 1; burst < burst_count; burst++) begin
      first = int'(burst_start[burst]);
      if (!sample_memory[first - 1][33] && burst_body[first - 1] && first < source_position)
        $display("[%0.3f ns] burst %0d: first sample taken %0d cycles after the last discarded sample of burst %0d",
                 $realtime, burst, take_cycle[first] - take_cycle[first - 1], burst - 1);
    end
  endtask

  // the lengths of the LLR bursts received, split at llr_tlast, beside those of the case
  task automatic report_received_bursts();
    string received;
    string expected;
    int length;

    received = "";
    length = 0;
    for (int i = 0; i < received_count && i < MAX_LLRS; i++) begin
      length++;
      if (received_memory[i][17]) begin
        received = {received, $sformatf(" %0d", length)};
        length = 0;
      end
    end
    if (length > 0)
      received = {received, $sformatf(" %0d without llr_tlast", length)};
    expected = "";
    for (int burst = 0; burst < burst_count; burst++)
      if (burst_llrs[burst] != 0)
        expected = {expected, $sformatf(" %0d", burst_llrs[burst])};
    $display("[%0.3f ns] LLR bursts received, by length:%s", $realtime, received);
    $display("[%0.3f ns] LLR bursts of the case, by length:%s", $realtime, expected);
    for (int burst = 0; burst < burst_count; burst++)
      if (burst_mismatches[burst] != 0)
        $display("[%0.3f ns] burst %0d: %0d of its %0d LLRs differ", $realtime, burst, burst_mismatches[burst],
                 burst_llrs[burst]);
  endtask

  task automatic check_stalls();
    int bound;

    bound = STALL_FACTOR * int'(settings_memory[4 * stall_burst + 1][13:8]);
    $display("[%0.3f ns] llr_tready low for at most %0d cycles at a time in %0d stalls, bound %0d", $realtime,
             longest_low, stall_count, bound);
    if (sink_mode == 2 && (stall_count < 3 || longest_low != bound))
      fail($sformatf("bench: %0d stalls of at most %0d cycles, expected at least 3 of exactly %0d", stall_count,
                     longest_low, bound));
    if ((sink_mode == 3 || sink_mode == 4) && longest_low <= bound)
      fail($sformatf("bench: longest stall %0d cycles, which is within the bound of %0d", longest_low, bound));
  endtask

  task automatic final_checks();
    logic [31:0] status;
    logic [31:0] count;
    logic [3:0]  sticky;

    if (compare_live && expect_index != llr_count)
      fail($sformatf("%0d LLRs taken, expected %0d", expect_index, llr_count));
    if (compare_live && resync_bursts && compared_count != llr_count)
      fail($sformatf("%0d LLRs compared, expected %0d", compared_count, llr_count));
    if (!compare_live)
      compare_truncated();
    if (sink_mode >= 2)
      check_stalls();
    if (test_name == "back_to_back")
      check_back_to_back();
    if (test_name == "short_last")
      check_prompt_starts();
    if (test_name == "discard_start")
      report_discard_starts();
    if (error_count != 0)
      report_received_bursts();

    read_register(ADDR_STATUS, status);
    sticky = status_memory[0][11:8];
    sticky[0] = cfg_err_expected;
    if (overrun_cleared)
      sticky[3] = 1'b0;
    if (status[11:8] != sticky)
      fail($sformatf("sticky STATUS bits %04b, expected %04b", status[11:8], sticky));
    if (!status[CONFIG_LOADED] || status[LOAD_PENDING] || status[BUSY])
      fail($sformatf("STATUS %08h at the end, expected CONFIG_LOADED set, LOAD_PENDING and BUSY clear", status));
    read_register(ADDR_BURST_COUNT, count);
    if (count != bursts_expected)
      fail($sformatf("BURST_COUNT %0d, expected %0d", count, bursts_expected));
    if (test_name == "framing")
      run_sticky_clear();
    $display("[%0.3f ns] run %s: %0d samples and %0d LLRs taken, %0d LLRs compared", $realtime, test_name,
             source_position, received_count, compared_count);
  endtask

  // BUSY and BURST_COUNT follow the last LLR
  task automatic check_idle();
    logic [31:0] status;
    logic [31:0] count;

    wait_status(last_llr_time);
    read_register(ADDR_STATUS, status);
    if (status[BUSY])
      fail($sformatf("BUSY still set %0d pclk cycles after the last LLR", STATUS_CYCLES));
    read_register(ADDR_BURST_COUNT, count);
    if (count != bursts_expected)
      fail($sformatf("BURST_COUNT %0d %0d pclk cycles after the last LLR, expected %0d", count, STATUS_CYCLES,
                     bursts_expected));
  endtask

  task automatic wait_for_traffic();
    wait (source_done);
    if (!compare_live) begin
      // a burst after an overrun waits for its banks, so its LLRs are awaited up to the flush limit after the
      // last sample
      wait (stall_done);
      while (cycle - take_cycle[sample_count - 1] < FLUSH_LIMIT || cycle - last_llr_cycle < DRAIN_CYCLES)
        @(posedge clk);
    end else begin
      // LLRs still to come once neither a sample nor an LLR has been taken for longer than the flush bound
      while (expect_index < llr_count) begin
        @(posedge clk);
        if (cycle - last_llr_cycle > DRAIN_CYCLES && cycle - last_take > DRAIN_CYCLES) begin
          fail($sformatf("no LLR for %0d cycles, with %0d of the %0d expected still to come", DRAIN_CYCLES,
                         llr_count - expect_index, llr_count));
          break;
        end
      end
      check_idle();
      repeat (DRAIN_CYCLES) @(posedge clk);
    end
  endtask

  // the overrunning burst is where the first truncation departs from the full stream
  task automatic find_overrun_burst();
    string name;
    int first_difference;

    name = {case_dir, "/llrs_trunc_1.hex"};
    if (truncation_count == 0 || !file_exists(name)) begin
      fail($sformatf("cannot read %s", name));
      finish_run();
    end
    $readmemh(name, received_memory);
    first_difference = 0;
    while (first_difference < llr_count && received_memory[first_difference] == llr_memory[first_difference])
      first_difference++;
    for (int burst = 0; burst < burst_count; burst++)
      if (burst_llrs[burst] != 0 && first_difference >= burst_first_llr[burst])
        stall_burst = burst;
    foreach (received_memory[i]) received_memory[i] = '0;
  endtask

  // run setup
  task automatic configure_run();
    early_settings = 1'b0;
    decoy_writes = 1'b0;
    source_gap_limit = 0;
    sink_mode = 0;
    compare_live = 1'b1;
    sign_check = 1'b0;
    check_flush = 1'b1;
    print_burst_flush = 1'b0;
    stall_burst = 0;
    gap_check = 1'b1;
    case (test_name)
      "workload", "partial_window", "apb_reset": ;
      "noise_free": sign_check = 1'b1;
      "back_to_back": begin
        early_settings = 1'b1;
        decoy_writes = 1'b1;
      end
      "short_last": begin
        early_settings = 1'b1;
        print_burst_flush = 1'b1;
        resync_bursts = 1'b1;
        if (status_memory[0][OVERRUN])
          fail("case: short_last expects OVERRUN");
      end
      "core_reset": begin
        sink_mode = 1;
        check_flush = 1'b0;
      end
      "stall_short": begin
        sink_mode = 2;
        check_flush = 1'b0;
        if (status_memory[0][OVERRUN])
          fail("case: stall_short expects OVERRUN");
      end
      "stall_long": begin
        sink_mode = 3;
        compare_live = 1'b0;
        check_flush = 1'b0;
        gap_check = 1'b0;
        find_overrun_burst();
      end
      "framing": begin
        source_gap_limit = 3;
        sink_mode = 1;
        check_flush = 1'b0;
      end
      // every burst's settings are written under rst_n by run_reset_settings
      "reset_settings": begin
        resync_bursts = 1'b1;
        foreach (hold_settings[i]) hold_settings[i] = 1'b1;
      end
      "discard_start": begin
        early_settings = 1'b1;
        sink_mode = 4;
        compare_live = 1'b0;
        check_flush = 1'b0;
        find_overrun_burst();
        if (stall_burst + 1 >= burst_count || sample_memory[burst_start[stall_burst + 1] - 1][33])
          fail("case: the overrunning burst of discard_start must be followed by a burst without a TLAST between");
      end
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase
  endtask

  initial begin
    string cases_root;
    real watchdog_ns;

    rst_n = 1'b0;
    presetn = 1'b0;
    sample_tdata = '0;
    sample_tvalid = 1'b0;
    sample_tuser = 1'b0;
    sample_tlast = 1'b0;
    llr_tready = 1'b0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    apb_lock = 1'b0;
    apb_test_clock = 1'b0;
    last_write_end = 0.0;
    last_setup_end = 0.0;
    source_position = 0;
    bursts_started = 0;
    source_done = 1'b0;
    resume_index = 0;
    resume_burst = 0;
    first_take_time = -1.0;
    last_take_time = 0.0;
    expect_index = 0;
    received_count = 0;
    compared_count = 0;
    tlast_count = 0;
    last_llr_cycle = 0;
    last_llr_time = 0.0;
    stall_done = 1'b0;
    stall_count = 0;
    long_stall_started = 1'b0;
    sink_running = 1'b0;
    low_cycles = 0;
    longest_low = 0;
    llr_waiting = 1'b0;
    llr_waiting_word = '0;
    sample_waiting = 1'b0;
    sample_waiting_word = '0;
    take_seen = 1'b0;
    last_take = 0;
    release_edges = 0;
    core_reset_edges = 0;
    apb_reset_edges = 0;
    apb_release_edges = 0;
    last_setup_cycle = 0;
    last_waits = 0;
    foreach (burst_go[i]) burst_go[i] = 1'b0;
    foreach (hold_settings[i]) hold_settings[i] = 1'b0;
    foreach (burst_mismatches[i]) burst_mismatches[i] = 0;
    stall_started = 1'b0;
    overrun_cleared = 1'b0;
    resync_bursts = 1'b0;
    live_burst = -1;
    live_position = 0;
    foreach (take_cycle[i]) take_cycle[i] = 0;
    foreach (burst_gap[i]) burst_gap[i] = -1;
    foreach (burst_next_slot[i]) burst_next_slot[i] = 1'b0;
    foreach (burst_end_cycle[i]) burst_end_cycle[i] = -1;
    foreach (write_cycle[i]) write_cycle[i] = -1;
    foreach (loaded_cycle[i]) loaded_cycle[i] = -1;
    foreach (tlast_cycle[i]) tlast_cycle[i] = 0;
    foreach (received_memory[i]) received_memory[i] = '0;
    foreach (received_cycle[i]) received_cycle[i] = 0;
    reset_shadow();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
      finish_run();
    end
    if (!$value$plusargs("cases=%s", cases_root))
      cases_root = "tests/cases";
    case_dir = {cases_root, "/", test_name};
    load_case();
    configure_run();
    bursts_expected = burst_count;

    watchdog_ns = 300000.0 + real'(sample_count) * 8.0 * period_ns * 3.0;
    fork
      begin
        #(watchdog_ns);
        summary_phase = 1'b1;
        fail($sformatf("watchdog: run %s not done after %0.0f ns (%0d of %0d samples, %0d LLRs taken)", test_name,
                       watchdog_ns, source_position, sample_count, received_count));
        finish_run();
      end
    join_none

    // power-up reset, released mid-cycle on both clocks
    #143.7;
    presetn = 1'b1;
    #25.5;
    rst_n = 1'b1;

    check_reset_state();
    if (test_name == "framing")
      run_register_checks();

    fork
      drive_source();
      drive_sink();
      control_settings();
      run_special();
      check_busy_in_first_burst();
    join_none

    wait_for_traffic();
    summary_phase = 1'b1;
    if (check_flush)
      report_flush();
    if (test_name == "workload")
      report_workload();
    final_checks();
    if (test_name == "apb_reset")
      run_test_mode();
    finish_run();
  end

endmodule
