`timescale 1ns/1ps

module rdc_tb;

  // REGISTER MAP
  localparam logic [11:0] ID             = 12'h000;
  localparam logic [11:0] CTRL           = 12'h004;
  localparam logic [11:0] SECTOR_WORDS   = 12'h008;
  localparam logic [11:0] SYNC_PATTERN   = 12'h00C;
  localparam logic [11:0] ERR            = 12'h010;
  localparam logic [11:0] MISSING_COUNT  = 12'h014;
  localparam logic [11:0] OVERFLOW_COUNT = 12'h018;
  localparam logic [11:0] SECTOR_COUNT   = 12'h01C;
  localparam logic [11:0] SKEW_0         = 12'h020;
  localparam logic [11:0] WORD_COUNT     = 12'h030;

  localparam logic [7:0] LANE_CTRL   = 8'h00;
  localparam logic [7:0] TR_GAIN     = 8'h04;
  localparam logic [7:0] LEVEL       = 8'h08;
  localparam logic [7:0] LOOP_SHIFT  = 8'h0C;
  localparam logic [7:0] GAIN_CODE   = 8'h10;
  localparam logic [7:0] OFFSET_CODE = 8'h14;
  localparam logic [7:0] PHASE       = 8'h18;
  localparam logic [7:0] FREQ        = 8'h1C;
  localparam logic [7:0] LANE_STATUS = 8'h20;
  localparam logic [7:0] XT_SLIPS    = 8'h24;
  localparam logic [7:0] TR_EVENTS   = 8'h28;
  localparam logic [7:0] DET_COUNT   = 8'h2C;
  localparam logic [7:0] XT_COEF_N   = 8'h30;
  localparam logic [7:0] XT_COEF_S   = 8'h34;
  localparam logic [7:0] EQ_COEF_0   = 8'h40;

  localparam logic [31:0] ID_VALUE = 32'h5244_4301;
  localparam logic [31:0] SYNC_DEFAULT = 32'h1ACF_FC1D;
  localparam int EQ_TAPS = 7;

  // At a 15,360-bit offset every stall of up to 1,072 cycles is tolerated and every stall of 1,226 cycles
  // overflows, whatever the mark phase and lane order.
  localparam int TOLERATED_STALL = 1072;
  localparam int OVERFLOW_STALL = 1226;
  localparam int STALL_AT_WORD = 400;

  localparam int QUIET_CYCLES = 200;
  localparam int COUNTER_WINDOW = 3000;
  localparam int APB_TIMEOUT = 400;

  function automatic logic [11:0] lane_reg(input int lane, input logic [7:0] offset);
    return 12'h400 + 12'(lane) * 12'h100 + 12'(offset);
  endfunction

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  real clk_period = 7.35;
  real pclk_period = 20.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.35;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial forever #(pclk_period / 2.0) pclk = ~pclk;

  // DEVICE UNDER TEST
  logic [31:0] afe_sample;
  wire  [47:0] afe_gain;
  wire  [47:0] afe_offset;
  wire  [31:0] fmt_data;
  wire  [1:0]  fmt_lane;
  wire         fmt_valid;
  logic        fmt_ready = 1'b0;
  logic [11:0] apb_addr = '0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;
  wire  [8:0]  scan_out;
  logic        test_mode = 1'b0;

  rdc_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .afe_sample (afe_sample),
    .afe_gain   (afe_gain),
    .afe_offset (afe_offset),
    .fmt_data   (fmt_data),
    .fmt_lane   (fmt_lane),
    .fmt_valid  (fmt_valid),
    .fmt_ready  (fmt_ready),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  // RESULTS
  string test_name;
  string case_dir;
  int unsigned seed = 1;
  int failures = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("FAIL at %0.1f ns: %s", $realtime, message);
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
      $error("%s failed", test_name);
    end
    $finish;
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // CASE FILES
  logic [63:0] analog_mem [0:65535];
  logic [35:0] word_mem [0:8191];
  logic [35:0] predicted_mem [0:8191];
  logic [43:0] setup_mem [0:127];
  logic [31:0] counter_mem [0:63];
  logic [95:0] code_mem [0:65535];
  logic [31:0] info_mem [0:31];

  int stream_cycles = 0;
  int expected_words = 0;

  function automatic string case_file(input string name);
    return {"tests/cases/", case_dir, "/", name};
  endfunction

  task automatic load_case();
    foreach (info_mem[i]) info_mem[i] = '0;
    $readmemh(case_file("info.hex"), info_mem);
    $readmemh(case_file("analog.hex"), analog_mem);
    $readmemh(case_file("words.hex"), word_mem);
    stream_cycles = int'(info_mem[0]);
    expected_words = int'(info_mem[1]);
    if (stream_cycles == 0 || expected_words == 0)
      fail({"case files missing or empty in ", case_dir});
  endtask

  task automatic load_setup(input string name);
    foreach (setup_mem[i]) setup_mem[i] = {12'hFFF, 32'h0};
    $readmemh(case_file(name), setup_mem);
  endtask

  task automatic load_counters(input string name);
    foreach (counter_mem[i]) counter_mem[i] = '0;
    $readmemh(case_file(name), counter_mem);
  endtask

  task automatic load_codes(input string name);
    $readmemh(case_file(name), code_mem);
  endtask

  // ANALOG FRONT END
  // Gain G scales by G / 2048 and offset O subtracts (O - 2048) / 8 LSB. The analog value is in
  // 1/16 LSB, so the sum is in 1/32768 LSB and is rounded half up before the 8-bit clamp.
  logic        stream_on = 1'b0;
  int          stream_index = 0;
  logic [15:0] analog_now [4];

  initial foreach (analog_now[k]) analog_now[k] = '0;

  function automatic logic [7:0] afe_convert(input logic [15:0] analog, input logic [11:0] gain,
                                             input logic [11:0] offset);
    longint total;
    longint value;
    total = longint'($signed(analog)) * longint'(gain) - (longint'(offset) - 2048) * 4096 + 16384;
    value = total >>> 15;
    if (value > 127)
      value = 127;
    if (value < -128)
      value = -128;
    return value[7:0];
  endfunction

  always_comb
    for (int k = 0; k < 4; k++)
      afe_sample[8*k +: 8] = afe_convert(analog_now[k], afe_gain[12*k +: 12], afe_offset[12*k +: 12]);

  always @(posedge clk) begin
    if (stream_on) begin
      for (int k = 0; k < 4; k++)
        analog_now[k] <= (stream_index < stream_cycles) ? analog_mem[stream_index][16*k +: 16] : 16'd0;
      stream_index <= stream_index + 1;
    end else begin
      for (int k = 0; k < 4; k++)
        analog_now[k] <= 16'd0;
    end
  end

  // AFE CODE TRACE
  // While the stream runs, both codes of every lane must follow the model in every cycle. At the
  // falling edge the analog register holds value stream_index - 1, which the AFE converts with the
  // codes now at the ports.
  logic code_check = 1'b0;
  int   code_errors = 0;
  int   codes_compared = 0;

  always @(negedge clk) begin
    if (code_check && stream_on && stream_index >= 1 && stream_index <= stream_cycles) begin
      logic [95:0] expected;
      expected = code_mem[stream_index - 1];
      codes_compared++;
      for (int k = 0; k < 4; k++) begin
        if (afe_gain[12*k +: 12] !== expected[24*k +: 12] || afe_offset[12*k +: 12] !== expected[24*k + 12 +: 12]) begin
          code_errors++;
          if (code_errors <= 5)
            fail($sformatf("sample %0d lane %0d: AFE codes %03h %03h, model %03h %03h", stream_index - 1, k,
                           afe_gain[12*k +: 12], afe_offset[12*k +: 12], expected[24*k +: 12],
                           expected[24*k + 12 +: 12]));
        end
      end
    end
  end

  // FORMATTER SINK
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_STALL} ready_mode_t;
  typedef enum int {SCORE_EXACT, SCORE_PREDICTED, SCORE_OVERFLOW} score_mode_t;

  ready_mode_t ready_mode = READY_ALWAYS;
  score_mode_t score_mode = SCORE_EXACT;
  int          stall_cycles = 0;
  int          stall_left = 0;
  logic        stall_done = 1'b0;
  int          burst_left = 0;
  int          ready_percent = 100;

  int          received = 0;                     // words taken since the scoreboard was set
  int          expect_index = 0;                 // next expected word
  int          word_errors = 0;
  int          bit_errors = 0;                   // against the transmitted data
  int          lane0_changed = 0;
  longint      transfer_cycle [0:8191];
  logic        waiting = 1'b0;
  logic [31:0] held_data;
  logic [1:0]  held_lane;
  int          hold_errors = 0;
  int          wait_cycles = 0;

  function automatic int popcount32(input logic [31:0] value);
    int count = 0;
    for (int i = 0; i < 32; i++)
      count += int'(value[i]);
    return count;
  endfunction

  task automatic take_word(input logic [1:0] lane, input logic [31:0] data);
    logic [35:0] truth;
    logic [35:0] reference;
    if (expect_index >= 8192) begin
      fail("more words than the memory holds");
      return;
    end
    truth = word_mem[expect_index];
    reference = (score_mode == SCORE_PREDICTED) ? predicted_mem[expect_index] : truth;
    if (expect_index >= expected_words) begin
      word_errors++;
      fail($sformatf("word %0d beyond the %0d expected: lane %0d data %08h", expect_index, expected_words,
                     lane, data));
    end else if (lane !== reference[33:32]) begin
      word_errors++;
      fail($sformatf("word %0d: lane %0d, expected lane %0d", expect_index, lane, reference[33:32]));
    end else if (data !== reference[31:0]) begin
      if (score_mode == SCORE_OVERFLOW && lane == 2'd0) begin
        lane0_changed++;
      end else begin
        word_errors++;
        fail($sformatf("word %0d lane %0d: data %08h, expected %08h", expect_index, lane, data,
                       reference[31:0]));
      end
    end
    if (expect_index < expected_words && lane === truth[33:32])
      bit_errors += popcount32(data ^ truth[31:0]);
    transfer_cycle[expect_index] = cycle;
    expect_index++;
    received++;
  endtask

  // The formatter port is judged only once the first core reset has acted, because a gate-level run
  // starts from random register contents.
  logic port_judged = 1'b0;

  always @(posedge clk) begin
    // a word that waits keeps its data and valid
    if (port_judged && waiting) begin
      if (fmt_valid !== 1'b1 && rst_n) begin
        hold_errors++;
        fail("fmt_valid fell while a word waited");
      end else if (fmt_valid === 1'b1 && (fmt_data !== held_data || fmt_lane !== held_lane)) begin
        hold_errors++;
        fail($sformatf("waiting word changed from lane %0d %08h to lane %0d %08h", held_lane, held_data,
                       fmt_lane, fmt_data));
      end
    end
    if (port_judged && fmt_valid === 1'b1 && fmt_ready) begin
      take_word(fmt_lane, fmt_data);
      waiting <= 1'b0;
    end else if (port_judged && fmt_valid === 1'b1) begin
      wait_cycles <= wait_cycles + 1;
      waiting <= 1'b1;
      held_data <= fmt_data;
      held_lane <= fmt_lane;
    end else begin
      waiting <= 1'b0;
    end
    if (port_judged && fmt_valid !== 1'b0 && fmt_valid !== 1'b1)
      fail("fmt_valid is unknown");

    // ready pattern
    case (ready_mode)
      READY_ALWAYS: fmt_ready <= 1'b1;
      READY_STALL: begin
        if (stall_left > 0) begin
          stall_left <= stall_left - 1;
          fmt_ready <= (stall_left == 1);
        end else if (!stall_done && received >= STALL_AT_WORD) begin
          stall_done <= 1'b1;
          stall_left <= stall_cycles;
          fmt_ready <= 1'b0;
        end else begin
          fmt_ready <= 1'b1;
        end
      end
      READY_RANDOM: begin
        if (burst_left > 0) begin
          burst_left <= burst_left - 1;
          fmt_ready <= 1'b0;
        end else if ($urandom_range(999) < 3) begin
          burst_left <= $urandom_range(150, 20);
          fmt_ready <= 1'b0;
        end else begin
          if ($urandom_range(1999) == 0)
            ready_percent <= 10 + 10 * $urandom_range(8);
          fmt_ready <= ($urandom_range(99) < ready_percent);
        end
      end
    endcase
  end

  // CORE RESET OBSERVER
  // Outputs must show the reset values whenever the core is in reset.
  int reset_output_errors = 0;
  always @(negedge clk) begin
    if (!rst_n && cycle > 2) begin
      if (fmt_valid !== 1'b0 || afe_gain !== {4{12'd2048}} || afe_offset !== {4{12'd2048}}) begin
        reset_output_errors++;
        if (reset_output_errors <= 3)
          fail($sformatf("in core reset: fmt_valid %b afe_gain %h afe_offset %h", fmt_valid, afe_gain,
                         afe_offset));
      end
    end
  end

  // APB MASTER
  // Signals are driven 1 ns after a rising edge and the slave is sampled at the falling edge, where
  // its registered outputs are settled. A nonblocking drive from a task right at the edge left the
  // slave's address decode unsettled at the next edge in Verilator, so the delay must stay.
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr, output logic done);
    int waited = 0;
    done = 1'b0;
    rdata = '0;
    slverr = 1'b0;
    @(posedge pclk);
    #1;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    forever begin
      @(negedge pclk);
      if (!presetn)
        break;
      if (apb_ready === 1'b1) begin
        rdata = apb_rdata;
        slverr = apb_slverr;
        done = 1'b1;
        break;
      end
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("APB access to %03h never completed", addr));
        break;
      end
    end
    @(posedge pclk);
    #1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic slverr;
    logic done;
    apb_access(1'b1, addr, data, rdata, slverr, done);
    if (done && slverr)
      fail($sformatf("write of %08h to %03h gave apb_slverr", data, addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic slverr;
    logic done;
    apb_access(1'b0, addr, '0, data, slverr, done);
    if (done && slverr)
      fail($sformatf("read of %03h gave apb_slverr", addr));
  endtask

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s (%03h) reads %08h, expected %08h", name, addr, data, expected));
  endtask

  task automatic check_slverr(input logic write, input logic [11:0] addr);
    logic [31:0] rdata;
    logic slverr;
    logic done;
    string kind;
    kind = write ? "write" : "read";
    apb_access(write, addr, 32'hFFFF_FFFF, rdata, slverr, done);
    if (!done || slverr !== 1'b1)
      fail($sformatf("%s of %03h completed without apb_slverr", kind, addr));
  endtask

  // The reset ends a little before a pclk edge with the setup phase already driven, so that the
  // setup phase is the first cycle after the reset.
  task automatic access_at_release(input logic core_reset, input logic write, input logic [11:0] addr,
                                   input logic [31:0] wdata, output logic [31:0] rdata, output logic slverr,
                                   output logic done);
    @(posedge pclk);
    #(pclk_period - 2.0);
    if (core_reset)
      rst_n = 1'b1;
    else
      presetn = 1'b1;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    done = 1'b0;
    rdata = '0;
    slverr = 1'b0;
    for (int i = 0; i < APB_TIMEOUT && !done; i++) begin
      @(negedge pclk);
      if (apb_ready === 1'b1) begin
        done = 1'b1;
        rdata = apb_rdata;
        slverr = apb_slverr;
      end
    end
    @(posedge pclk);
    #1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    if (!done)
      fail($sformatf("access to %03h in the first cycle after a reset never completed", addr));
  endtask

  task automatic apply_setup();
    for (int i = 0; i < 128; i++) begin
      if (setup_mem[i][43:32] == 12'hFFF)
        break;
      reg_write(setup_mem[i][43:32], setup_mem[i][31:0]);
    end
  endtask

  task automatic check_setup();
    for (int i = 0; i < 128; i++) begin
      if (setup_mem[i][43:32] == 12'hFFF)
        break;
      check_reg(setup_mem[i][43:32], setup_mem[i][31:0], "set-up register");
    end
  endtask

  // RESETS AND TRAFFIC
  // Both resets start high for a few cycles and then fall, so that the reset synchronizers fill with
  // ones first and every register with an asynchronous reset sees a falling edge. Registers behind
  // clock gates get no clock in reset and take their reset from that edge alone.
  task automatic power_on();
    repeat (4) @(posedge pclk);
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    port_judged = 1'b1;
    #100;
    @(negedge pclk);
    presetn = 1'b1;
    #100;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
  endtask

  task automatic start_stream();
    repeat (QUIET_CYCLES) @(posedge clk);
    stream_index <= 0;
    stream_on <= 1'b1;
  endtask

  task automatic set_scoreboard(input score_mode_t mode, input int first);
    score_mode = mode;
    expect_index = first;
    received = 0;
  endtask

  task automatic wait_words(input int count);
    while (expect_index < count)
      @(posedge clk);
  endtask

  // TOP REGISTER CHECKS
  task automatic check_skews(input int first_info);
    for (int k = 0; k < 4; k++)
      check_reg(SKEW_0 + 12'(4 * k), info_mem[first_info + k], $sformatf("SKEW_%0d", k));
  endtask

  task automatic check_clean_top(input int sectors, input int words);
    check_reg(ERR, 32'h0, "ERR");
    check_reg(MISSING_COUNT, 32'h0, "MISSING_COUNT");
    check_reg(OVERFLOW_COUNT, 32'h0, "OVERFLOW_COUNT");
    check_reg(SECTOR_COUNT, 32'(sectors), "SECTOR_COUNT");
    check_reg(WORD_COUNT, 32'(words), "WORD_COUNT");
  endtask

  // LANE COUNTER CHECKS
  // The model's counts are given as a range over the cycles after the data in which the bench
  // reads them, because skips go on at the held loop frequency after the stream ends. Each lane has
  // 14 entries: six ranges, then the stream index of its last phase clamp and the index from which it
  // clamps in every cycle (all ones for none).
  localparam int COUNTER_ENTRIES = 14;
  localparam int CLAMP_MARGIN = 20;

  int skips [4];
  int stuffs [4];
  int slips_north [4];
  int slips_south [4];

  function automatic logic in_range(input longint value, input int index);
    return value >= longint'($signed(counter_mem[index])) && value <= longint'($signed(counter_mem[index + 1]));
  endfunction

  task automatic check_counters();
    logic [31:0] data;
    longint freq;
    for (int k = 0; k < 4; k++) begin
      int base = COUNTER_ENTRIES * k;
      reg_read(lane_reg(k, TR_EVENTS), data);
      skips[k] = int'(data[15:0]);
      stuffs[k] = int'(data[31:16]);
      reg_read(lane_reg(k, XT_SLIPS), data);
      slips_north[k] = int'(data[15:0]);
      slips_south[k] = int'(data[31:16]);
      reg_read(lane_reg(k, FREQ), data);
      freq = longint'($signed(data[15:0]));
      $display("lane %0d: skips %0d stuffs %0d slips north %0d south %0d freq %0d", k, skips[k], stuffs[k],
               slips_north[k], slips_south[k], freq);
      if (!in_range(skips[k], base) || !in_range(stuffs[k], base + 2))
        fail($sformatf("lane %0d TR_EVENTS skips %0d stuffs %0d, model %0d..%0d and %0d..%0d", k, skips[k],
                       stuffs[k], counter_mem[base], counter_mem[base + 1], counter_mem[base + 2],
                       counter_mem[base + 3]));
      if (!in_range(slips_north[k], base + 4) || !in_range(slips_south[k], base + 6))
        fail($sformatf("lane %0d XT_SLIPS north %0d south %0d, model %0d..%0d and %0d..%0d", k,
                       slips_north[k], slips_south[k], counter_mem[base + 4], counter_mem[base + 5],
                       counter_mem[base + 6], counter_mem[base + 7]));
      if (!in_range(freq, base + 10))
        fail($sformatf("lane %0d FREQ %0d, model %0d..%0d", k, freq, $signed(counter_mem[base + 10]),
                       $signed(counter_mem[base + 11])));
      reg_read(lane_reg(k, LANE_STATUS), data);
      if (data[31:1] !== '0 || !in_range(longint'(data[0]), base + 8))
        fail($sformatf("lane %0d LANE_STATUS %08h, model PHASE_CLAMP %0d..%0d", k, data, counter_mem[base + 8][0],
                       counter_mem[base + 9][0]));
    end
    if (stream_index > stream_cycles + COUNTER_WINDOW)
      fail("lane counters were read after the model's window");
  endtask

  // PHASE_CLAMP is W1C. A lane that still clamps in every cycle sets the bit again in the cycle of the
  // clearing write, so it must stay set; a lane with no clamp since well before the write must read 0.
  int clamp_clears = 0;
  int clamp_holds = 0;

  task automatic check_clamp_clear();
    logic [31:0] data;
    longint latest_run = 0;

    // wait until every lane that ends up clamping in every cycle has started to
    for (int k = 0; k < 4; k++) begin
      logic [31:0] run_start = counter_mem[COUNTER_ENTRIES * k + 13];
      if (run_start != 32'hFFFF_FFFF && longint'(run_start) > latest_run)
        latest_run = longint'(run_start);
    end
    while (longint'(stream_index) <= latest_run + CLAMP_MARGIN)
      @(posedge clk);

    for (int k = 0; k < 4; k++) begin
      int base = COUNTER_ENTRIES * k;
      longint last = longint'(counter_mem[base + 12]);
      longint run_from = longint'(counter_mem[base + 13]);
      longint now = longint'(stream_index);
      reg_read(lane_reg(k, LANE_STATUS), data);
      if (data[0] !== 1'b1)
        continue;
      reg_write(lane_reg(k, LANE_STATUS), 32'h1);
      reg_read(lane_reg(k, LANE_STATUS), data);
      if (counter_mem[base + 13] != 32'hFFFF_FFFF && now > run_from + CLAMP_MARGIN) begin
        clamp_holds++;
        if (data !== 32'h1)
          fail($sformatf("lane %0d LANE_STATUS %08h after a clear while it clamps in every cycle", k, data));
      end else if (now > last + CLAMP_MARGIN) begin
        clamp_clears++;
        if (data !== 32'h0)
          fail($sformatf("lane %0d LANE_STATUS %08h after a clear, last clamp at sample %0d", k, data, last));
        reg_write(lane_reg(k, LANE_STATUS), 32'h0);
        reg_read(lane_reg(k, LANE_STATUS), data);
        if (data !== 32'h0)
          fail($sformatf("lane %0d LANE_STATUS %08h after writing 0", k, data));
      end else begin
        $display("lane %0d clamped near sample %0d, so the clear is not judged", k, last);
      end
    end
  endtask

  // THROUGHPUT
  // Measured over whole word rounds inside the first sector's data: 4 x 32 bits a round.
  task automatic report_throughput();
    int first = 4 * 16;
    int last = int'(info_mem[4]) - 4 * 16;
    real bits;
    real nanoseconds;
    real mbps;
    bits = real'(last - first) * 32.0;
    nanoseconds = real'(transfer_cycle[last] - transfer_cycle[first]) * clk_period;
    mbps = bits * 1000.0 / nanoseconds;
    $display("FIGURE window_start_ns %0.1f", real'(transfer_cycle[first]) * clk_period);
    $display("FIGURE window_end_ns %0.1f", real'(transfer_cycle[last]) * clk_period);
    $display("FIGURE throughput_mbps %0.1f", mbps);
    if (mbps < 544.0)
      fail($sformatf("throughput %0.1f Mb/s is below 544", mbps));
  endtask

  // RUNS

  task automatic run_traffic_case(input ready_mode_t mode, input int stall);
    load_setup("setup.hex");
    load_counters("counters.hex");
    load_codes("codes.hex");
    code_check = 1'b1;
    apply_setup();
    ready_mode = mode;
    stall_cycles = stall;
    set_scoreboard(SCORE_EXACT, 0);
    start_stream();
  endtask

  // A code write during a running loop wins over the loop's update of the same cycle. The AGC and
  // offset loops update on every symbol while the signal runs, and the written code lies far from where
  // the slow loops can go by themselves, so it reaches the port only if the write took effect.
  task automatic check_write_wins();
    logic [11:0] target;
    logic seen;
    code_check = 1'b0;
    for (int k = 0; k < 4; k++) begin
      for (int kind = 0; kind < 2; kind++) begin
        if (stream_index + 100 > stream_cycles)
          fail("no signal left for the code writes");
        target = (kind == 0 ? afe_gain[12*k +: 12] : afe_offset[12*k +: 12]) + 12'h40;
        seen = 1'b0;
        fork
          reg_write(lane_reg(k, kind == 0 ? GAIN_CODE : OFFSET_CODE), 32'(target));
          for (int i = 0; i < 200 && !seen; i++) begin
            @(negedge clk);
            seen = (kind == 0 ? afe_gain[12*k +: 12] : afe_offset[12*k +: 12]) == target;
          end
        join
        if (!seen)
          fail($sformatf("lane %0d %s code %03h written while the loop runs never reached the port", k,
                         kind == 0 ? "gain" : "offset", target));
      end
    end
  endtask

  task automatic test_workload();
    run_traffic_case(READY_ALWAYS, 0);
    wait_words(expected_words);
    report_throughput();
    check_clean_top(int'(info_mem[3]), expected_words);
    check_skews(6);
    check_counters();
    check_write_wins();
    check_setup();

    // counters clear on any write
    reg_write(WORD_COUNT, 32'h0);
    check_reg(WORD_COUNT, 32'h0, "WORD_COUNT after a write");
    reg_write(SECTOR_COUNT, 32'h1234);
    check_reg(SECTOR_COUNT, 32'h0, "SECTOR_COUNT after a write");
  endtask

  task automatic test_backpressure();
    run_traffic_case(READY_RANDOM, 0);
    wait_words(expected_words);
    repeat (200) @(posedge clk);
    check_clean_top(int'(info_mem[3]), expected_words);
    $display("backpressure: %0d words, %0d cycles with a word waiting", received, wait_cycles);
    if (wait_cycles < 1000)
      fail("the ready pattern left too few words waiting");
  endtask

  task automatic test_offset(input int stall, input logic overflow);
    logic [31:0] data;
    run_traffic_case(READY_STALL, stall);
    if (overflow)
      score_mode = SCORE_OVERFLOW;
    $display("formatter stall of %0d cycles after word %0d", stall, STALL_AT_WORD);
    wait_words(expected_words);
    repeat (200) @(posedge clk);
    if (!stall_done)
      fail("the stall never happened");
    if (overflow) begin
      reg_read(ERR, data);
      if (data !== 32'h1)
        fail($sformatf("ERR is %08h after a %0d-cycle stall, expected OVERFLOW of lane 0", data, stall));
      check_reg(OVERFLOW_COUNT, 32'd1, "OVERFLOW_COUNT");
      reg_write(OVERFLOW_COUNT, 32'h0);
      check_reg(OVERFLOW_COUNT, 32'h0, "OVERFLOW_COUNT after a write");
      $display("lane 0 words that changed after the overflow: %0d", lane0_changed);
    end else begin
      check_clean_top(1, expected_words);
      check_skews(6);
    end
  endtask

  task automatic test_missing_mark();
    logic [31:0] data;
    run_traffic_case(READY_ALWAYS, 0);
    wait_words(expected_words);
    repeat (200) @(posedge clk);
    check_reg(ERR, 32'h40, "ERR with lane 2's mark missing");
    check_reg(MISSING_COUNT, 32'd1, "MISSING_COUNT");
    check_reg(OVERFLOW_COUNT, 32'd0, "OVERFLOW_COUNT");
    check_reg(SECTOR_COUNT, 32'd2, "SECTOR_COUNT");
    check_skews(6);

    // W1C: writing 0 keeps a bit, writing 1 clears it
    reg_write(ERR, 32'hFFFF_FFBF);
    check_reg(ERR, 32'h40, "ERR after writing 0 to its set bit");
    reg_write(ERR, 32'h40);
    check_reg(ERR, 32'h0, "ERR after writing 1 to its set bit");
    reg_write(MISSING_COUNT, 32'h0);
    check_reg(MISSING_COUNT, 32'h0, "MISSING_COUNT after a write");
  endtask

  task automatic test_xtalk();
    int errors_off;
    int errors_on;
    int bits_total;
    $readmemh(case_file("predicted_off.hex"), predicted_mem);
    load_setup("setup_off.hex");
    load_counters("counters_off.hex");
    load_codes("codes_off.hex");
    code_check = 1'b1;
    apply_setup();
    ready_mode = READY_ALWAYS;
    expected_words = int'(info_mem[10]);
    set_scoreboard(SCORE_PREDICTED, 0);
    bit_errors = 0;
    start_stream();
    wait_words(expected_words);
    errors_off = bit_errors;
    check_skews(14);
    check_counters();

    // second pass over the same signal with the canceller on
    code_check = 1'b0;
    stream_on <= 1'b0;
    repeat (20) @(posedge clk);
    rst_n = 1'b0;
    #100;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    $readmemh(case_file("predicted_on.hex"), predicted_mem);
    load_setup("setup_on.hex");
    load_counters("counters_on.hex");
    load_codes("codes_on.hex");
    code_check = 1'b1;
    apply_setup();
    expected_words = int'(info_mem[12]);
    set_scoreboard(SCORE_PREDICTED, 0);
    bit_errors = 0;
    start_stream();
    wait_words(expected_words);
    errors_on = bit_errors;
    check_skews(18);
    check_counters();

    bits_total = 32 * int'(info_mem[1]);
    $display("xtalk canceller off: %0d bit errors in %0d bits, BER %e (model %0d)", errors_off, bits_total,
             real'(errors_off) / real'(bits_total), info_mem[11]);
    $display("xtalk canceller on:  %0d bit errors in %0d bits, BER %e (model %0d)", errors_on, bits_total,
             real'(errors_on) / real'(bits_total), info_mem[13]);
    $display("FIGURE xtalk_errors_off %0d", errors_off);
    $display("FIGURE xtalk_errors_on %0d", errors_on);
    if (errors_off != int'(info_mem[11]) || errors_on != int'(info_mem[13]))
      fail("bit error counts differ from the model");
    if (!(errors_on < errors_off))
      fail("the canceller does not lower the error rate");
  endtask

  // OPERATING ENVELOPE
  // Every lane's mark begins at the specified lock time, so a lane that finds its mark and detects its data
  // without error has locked in time. The words are judged against the model's detection, which follows
  // the model's errors, and the errors themselves against the transmitted data.
  localparam real EDGE_ERROR_RATE = 1.0e-4;

  task automatic test_edge();
    int bits_total;
    $readmemh(case_file("predicted_on.hex"), predicted_mem);
    load_setup("setup_on.hex");
    load_counters("counters_on.hex");
    load_codes("codes_on.hex");
    code_check = 1'b1;
    apply_setup();
    ready_mode = READY_ALWAYS;
    expected_words = int'(info_mem[12]);
    set_scoreboard(SCORE_PREDICTED, 0);
    bit_errors = 0;
    start_stream();
    wait_words(expected_words);
    check_skews(18);
    check_counters();
    check_clean_top(1, int'(info_mem[1]));

    bits_total = 32 * int'(info_mem[1]);
    $display("%s: %0d bit errors in %0d bits (model %0d), %0d of %0d words", test_name, bit_errors, bits_total,
             info_mem[13], expected_words, info_mem[1]);
    if (bit_errors != int'(info_mem[13]))
      fail("bit error count differs from the model");
    if (expected_words != int'(info_mem[1]))
      fail($sformatf("the model detects %0d words of %0d", expected_words, info_mem[1]));
    if (real'(bit_errors) > EDGE_ERROR_RATE * real'(bits_total))
      fail($sformatf("%0d bit errors in %0d bits, above the envelope's rate of %0.0e", bit_errors, bits_total,
                     EDGE_ERROR_RATE));
  endtask

  task automatic test_freq_offsets();
    logic [31:0] data;
    run_traffic_case(READY_ALWAYS, 0);
    wait_words(expected_words);
    check_clean_top(1, expected_words);
    check_counters();

    // The fill of a side moves one entry for each skip of either lane and a recentring moves it back
    // two, so the slips lie between half the skip difference and half the skip sum. Both ends of a
    // link see the same fill mirrored.
    for (int k = 1; k < 4; k++) begin
      int drift = (skips[k] > skips[k - 1]) ? skips[k] - skips[k - 1] : skips[k - 1] - skips[k];
      int least = drift / 2 - 1;
      int most = (skips[k] + skips[k - 1]) / 2 + 1;
      if (slips_north[k] < least || slips_north[k] > most)
        fail($sformatf("lane %0d XT_SLIPS north %0d outside %0d..%0d", k, slips_north[k], least, most));
      if (slips_north[k] - slips_south[k - 1] > 1 || slips_south[k - 1] - slips_north[k] > 1)
        fail($sformatf("lanes %0d and %0d count %0d and %0d slips on their link", k - 1, k, slips_south[k - 1],
                       slips_north[k]));
    end
    if (slips_north[0] != 0 || slips_south[3] != 0)
      fail("an outer lane's disabled side recentred");

    check_counter_clears();
  endtask

  // Each counter clears on a write to itself and on no other write, though the lanes go on
  // skipping at the held frequency and detecting bits.
  task automatic check_counter_clears();
    logic [7:0] counters [3] = '{TR_EVENTS, XT_SLIPS, DET_COUNT};
    logic [31:0] prior [3];
    logic [31:0] later [3];
    logic [31:0] gain;
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 3; c++)
        reg_read(lane_reg(k, counters[c]), prior[c]);
      reg_read(lane_reg(k, TR_GAIN), gain);
      reg_write(lane_reg(k, TR_GAIN), gain);
      reg_write(lane_reg(k, LANE_STATUS), 32'h1);
      for (int c = 0; c < 3; c++) begin
        reg_read(lane_reg(k, counters[c]), later[c]);
        if (c < 2 ? (later[c][15:0] < prior[c][15:0] || later[c][31:16] < prior[c][31:16]) : later[c] <= prior[c])
          fail($sformatf("lane %0d counter at %02h went from %08h to %08h on writes to other registers", k,
                         counters[c], prior[c], later[c]));
      end
      for (int c = 0; c < 3; c++) begin
        reg_write(lane_reg(k, counters[c]), 32'hFFFF_FFFF);
        reg_read(lane_reg(k, counters[c]), later[c]);
        if (c < 2 ? (later[c][15:0] > 2 || later[c][31:16] > 2) : later[c] > 200)
          fail($sformatf("lane %0d counter at %02h reads %08h after a clearing write", k, counters[c], later[c]));
      end
      $display("lane %0d counters before the clears: %08h %08h %08h", k, prior[0], prior[1], prior[2]);
    end
  endtask

  task automatic test_phase_wrap();
    run_traffic_case(READY_ALWAYS, 0);
    wait_words(expected_words);
    check_clean_top(1, expected_words);
    check_counters();
    check_clamp_clear();
    $display("PHASE_CLAMP: %0d lanes cleared, %0d lanes set again by a clamp in the clearing cycle", clamp_clears,
             clamp_holds);
    if (clamp_clears == 0 || clamp_holds == 0)
      fail("the case gives no lane to clear and no lane that clamps in every cycle");
    if (stuffs[0] + stuffs[1] == 0)
      fail("the lanes parked at the wrap show no stuffs");
    if (skips[2] == 0 || skips[3] == 0)
      fail("the lanes with a frequency offset show no skips");
  endtask

  task automatic test_sector_queue();
    int slips = 0;
    run_traffic_case(READY_ALWAYS, 0);
    wait_words(expected_words);
    check_clean_top(2, expected_words);
    check_skews(6);
    check_counters();
    for (int k = 0; k < 4; k++)
      slips += slips_north[k] + slips_south[k];
    if (slips == 0)
      fail("no canceller recentred");
  endtask

  // RESET SWEEPS
  localparam int RESET_SWEEP = 24;
  localparam real RESET_STEP_NS = 11.3;
  localparam real RELEASE_STEP_NS = 2.9;

  // A read under way when the core reset arrives ends with apb_slverr, and one that was answered
  // first returns its data. The reset moves across the whole access, one step further each time.
  task automatic sweep_core_reset_in_flight();
    logic [31:0] rdata;
    logic slverr;
    logic done;
    int errors_seen = 0;
    int answers_seen = 0;
    for (int i = 0; i < RESET_SWEEP; i++) begin
      logic [11:0] addr = (i % 2 == 0) ? ID : lane_reg(i % 4, LEVEL);
      logic [31:0] value = (i % 2 == 0) ? ID_VALUE : 32'h50;
      fork
        apb_access(1'b0, addr, '0, rdata, slverr, done);
        begin
          @(posedge pclk);
          #(real'(i) * RESET_STEP_NS);
          rst_n = 1'b0;
        end
      join
      if (!done)
        fail($sformatf("read of %03h with a core reset %0.1f ns in never completed", addr, real'(i) * RESET_STEP_NS));
      else if (slverr === 1'b1)
        errors_seen++;
      else if (rdata !== value)
        fail($sformatf("read of %03h cut by a core reset returned %08h without an error", addr, rdata));
      else
        answers_seen++;
      #60;
      @(negedge clk);
      rst_n = 1'b1;
      repeat (12) @(posedge pclk);
    end
    $display("core reset across a read: %0d ended with apb_slverr, %0d returned data", errors_seen, answers_seen);
    if (errors_seen == 0 || answers_seen == 0)
      fail("the core reset sweep did not reach both outcomes");
  endtask

  // An access that starts as the core leaves reset either finds it still in reset (apb_slverr,
  // nothing written) or completes normally. Later starts must not go back to an error.
  task automatic sweep_core_release();
    logic [31:0] rdata;
    logic slverr;
    logic done;
    logic answered = 1'b0;
    int errors_seen = 0;
    int answers_seen = 0;
    for (int i = 0; i < RESET_SWEEP; i++) begin
      logic [31:0] value = 32'h1E0 + 32'(i % 16);
      rst_n = 1'b0;
      #60;
      @(negedge clk);
      rst_n = 1'b1;
      #(real'(i) * RELEASE_STEP_NS);
      apb_access(1'b1, SECTOR_WORDS, value, rdata, slverr, done);
      if (!done) begin
        fail("write as the core left reset never completed");
      end else if (slverr === 1'b1) begin
        errors_seen++;
        if (answered)
          fail($sformatf("a write %0.1f ns after the core reset ended gave apb_slverr after an earlier one did not",
                         real'(i) * RELEASE_STEP_NS));
        check_reg(SECTOR_WORDS, 32'h200, "SECTOR_WORDS after a write refused at the core's release");
      end else begin
        answers_seen++;
        answered = 1'b1;
        check_reg(SECTOR_WORDS, value, "SECTOR_WORDS after a write at the core's release");
      end
    end

    // a read whose setup phase is the first cycle after the release
    rst_n = 1'b0;
    #60;
    access_at_release(1'b1, 1'b0, ID, '0, rdata, slverr, done);
    if (done && slverr !== 1'b1 && rdata !== ID_VALUE)
      fail($sformatf("read in the first cycle after the core reset returned %08h without an error", rdata));
    $display("access at the core's release: %0d ended with apb_slverr, %0d completed", errors_seen, answers_seen);
    if (errors_seen == 0 || answers_seen == 0)
      fail("the release sweep did not reach both outcomes");
  endtask

  // The stream keeps running through the core resets, as the disc does, and the lanes acquire again
  // ahead of the next sector's mark.
  task automatic test_reset_core();
    logic [31:0] rdata;
    logic slverr;
    logic done;
    int words_before;
    run_traffic_case(READY_ALWAYS, 0);
    wait_words(600);
    code_check = 1'b0;
    sweep_core_reset_in_flight();
    words_before = expect_index;
    $display("core resets after word %0d", words_before);

    // accesses while the core is in reset
    rst_n = 1'b0;
    apb_access(1'b1, SECTOR_WORDS, 32'h1F0, rdata, slverr, done);
    if (!done || slverr !== 1'b1)
      fail("write during the core reset completed without apb_slverr");
    apb_access(1'b0, ID, '0, rdata, slverr, done);
    if (!done || slverr !== 1'b1)
      fail("read during the core reset completed without apb_slverr");
    repeat (10) @(posedge clk);
    access_at_release(1'b1, 1'b0, ID, '0, rdata, slverr, done);
    if (done && slverr !== 1'b1 && rdata !== ID_VALUE)
      fail($sformatf("access in the first cycle after the core reset read %08h without an error", rdata));
    check_reg(SECTOR_WORDS, 32'h200, "SECTOR_WORDS after the core reset");
    sweep_core_release();

    // traffic restarts with the next sector
    rst_n = 1'b0;
    #60;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    apply_setup();
    if (expect_index != words_before)
      fail("words left the formatter port during or after the core reset before a new sector");
    expect_index = int'(info_mem[4]);
    wait_words(expected_words);
    repeat (200) @(posedge clk);
    check_clean_top(1, expected_words - int'(info_mem[4]));
  endtask

  // The data path must run on through an APB reset, so the whole sector is checked word for word.
  // Lane 0's north side is disabled in the workload, so its XT_COEF_N can take any value meanwhile.
  task automatic sweep_apb_reset_in_flight();
    logic [31:0] rdata;
    logic [31:0] prior;
    logic slverr;
    logic done;
    int landed = 0;
    int dropped = 0;
    prior = 32'h0;
    for (int i = 0; i < RESET_SWEEP; i++) begin
      logic [31:0] value = {8'h00, 8'(8'h11 * (i % 15 + 1)), 8'(i), 8'(8'hC3 ^ i)};
      fork
        apb_access(1'b1, lane_reg(0, XT_COEF_N), value, rdata, slverr, done);
        begin
          @(posedge pclk);
          #(real'(i) * RESET_STEP_NS);
          presetn = 1'b0;
        end
      join
      repeat (2) begin
        @(negedge pclk);
        if (apb_ready !== 1'b0 || apb_rdata !== 32'h0)
          fail($sformatf("in APB reset: apb_ready %b apb_rdata %08h", apb_ready, apb_rdata));
      end
      presetn = 1'b1;
      reg_read(lane_reg(0, XT_COEF_N), rdata);
      if (rdata === value) begin
        landed++;
      end else if (rdata === prior) begin
        dropped++;
      end else begin
        fail($sformatf("lane 0 XT_COEF_N reads %08h after a write of %08h cut by the APB reset, before %08h", rdata,
                       value, prior));
      end
      prior = rdata;
    end
    $display("APB reset across a write: %0d landed whole, %0d were dropped", landed, dropped);
    if (landed == 0 || dropped == 0)
      fail("the APB reset sweep did not reach both outcomes");
  endtask

  task automatic test_reset_apb();
    logic [31:0] rdata;
    logic slverr;
    logic done;
    run_traffic_case(READY_ALWAYS, 0);
    wait_words(800);
    sweep_apb_reset_in_flight();

    // read in the first pclk cycle after the release
    presetn = 1'b0;
    repeat (2) begin
      @(negedge pclk);
      if (apb_ready !== 1'b0 || apb_rdata !== 32'h0)
        fail($sformatf("in APB reset: apb_ready %b apb_rdata %08h", apb_ready, apb_rdata));
    end
    access_at_release(1'b0, 1'b0, SECTOR_WORDS, '0, rdata, slverr, done);
    if (!done || slverr !== 1'b0 || rdata !== info_mem[2])
      fail($sformatf("first access after the APB reset: done %b slverr %b data %08h, expected %08h", done,
                     slverr, rdata, info_mem[2]));
    reg_write(lane_reg(0, XT_COEF_N), 32'h0);
    check_setup();

    // read in flight, then a read of another register in the first cycle after the release
    fork
      apb_access(1'b0, ID, '0, rdata, slverr, done);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #4;
        presetn = 1'b0;
      end
    join
    access_at_release(1'b0, 1'b0, SYNC_PATTERN, '0, rdata, slverr, done);
    if (!done || slverr !== 1'b0 || rdata !== SYNC_DEFAULT)
      fail($sformatf("second access after an APB reset: done %b slverr %b data %08h", done, slverr, rdata));

    wait_words(expected_words);
    repeat (200) @(posedge clk);
    check_clean_top(int'(info_mem[3]), expected_words);
  endtask

  // BACK-TO-BACK ACCESSES
  // The next setup phase follows the access phase that completes with no idle cycle between, as
  // APB allows. Reads are checked against the values that the writes of the same burst leave.
  // Lane 1's LEVEL is at 0x508.
  task automatic check_back_to_back();
    logic [11:0] addresses [8];
    logic        writes [8];
    logic [31:0] values [8];
    logic [31:0] rdata;
    int waited;
    addresses = '{SYNC_PATTERN, SYNC_PATTERN, 12'h508, ID, 12'h508, 12'h005, CTRL, CTRL};
    writes = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
    values = '{32'h5A5A_0FF0, 32'h5A5A_0FF0, 32'h0000_0123, ID_VALUE, 32'h0000_0123, 32'h0, 32'h0000_000A,
               32'h0000_000A};
    @(posedge pclk);
    #1;
    for (int i = 0; i < 8; i++) begin
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = writes[i];
      apb_addr = addresses[i];
      apb_wdata = writes[i] ? values[i] : 32'h0;
      @(posedge pclk);
      #1;
      apb_enable = 1'b1;
      waited = 0;
      do begin
        @(negedge pclk);
        waited++;
      end while (apb_ready !== 1'b1 && waited < APB_TIMEOUT);
      rdata = apb_rdata;
      if (waited >= APB_TIMEOUT)
        fail($sformatf("back-to-back access %0d to %03h never completed", i, addresses[i]));
      else if (apb_slverr !== (addresses[i] == 12'h005))
        fail($sformatf("back-to-back access %0d to %03h ended with apb_slverr %b", i, addresses[i], apb_slverr));
      else if (!writes[i] && addresses[i] != 12'h005 && rdata !== values[i])
        fail($sformatf("back-to-back read %0d of %03h returned %08h, expected %08h", i, addresses[i], rdata,
                       values[i]));
      @(posedge pclk);
      #1;
    end
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  // REGISTER ISOLATION
  // Every writable register takes a value of its own, then every other offset is written with ones,
  // and all registers are read back, so a write that reaches a second register shows.
  localparam int LANE_WRITABLE = 8 + EQ_TAPS;

  function automatic logic [7:0] writable_offset(input int index);
    logic [7:0] offsets [8] = '{LANE_CTRL, TR_GAIN, LEVEL, LOOP_SHIFT, XT_COEF_N, XT_COEF_S, GAIN_CODE, OFFSET_CODE};
    return (index < 8) ? offsets[index] : EQ_COEF_0 + 8'(4 * (index - 8));
  endfunction

  function automatic logic [31:0] field_mask(input int index);
    logic [31:0] masks [8] = '{32'h1F, 32'h0F0F, 32'h3FF, 32'h0F0F, 32'hFF_FFFF, 32'hFF_FFFF, 32'hFFF, 32'hFFF};
    return (index < 8) ? masks[index] : 32'h3FF;
  endfunction

  // The loops and canceller sides stay off and the shifts small, so that the codes read back as
  // written. An offset code moves the sample away from zero, which an enabled offset loop would follow.
  function automatic logic [31:0] value_mask(input int index);
    return (index == 0) ? 32'h01 : (index == 3) ? 32'h0303 : field_mask(index);
  endfunction

  task automatic check_register_isolation();
    logic [31:0] lane_value [4][LANE_WRITABLE];
    logic [31:0] top_value [3];
    logic [7:0] offset;
    logic [31:0] data;

    // own values, with each lane's shifts written before its codes
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < LANE_WRITABLE; i++) begin
        lane_value[k][i] = $urandom & value_mask(i);
        reg_write(lane_reg(k, writable_offset(i)), lane_value[k][i] | ~field_mask(i));
      end
    top_value[0] = $urandom & 32'hF;
    top_value[1] = 32'd481 + ($urandom % 500);
    top_value[2] = $urandom;
    reg_write(CTRL, top_value[0]);
    reg_write(SECTOR_WORDS, top_value[1]);
    reg_write(SYNC_PATTERN, top_value[2]);

    // ones to every other offset
    for (int k = 0; k < 4; k++)
      for (offset = 8'h18; offset < 8'h80; offset += 8'h4) begin
        if (offset == XT_COEF_N || offset == XT_COEF_S || (offset >= EQ_COEF_0 && offset < EQ_COEF_0 + 8'(4 * EQ_TAPS)))
          continue;
        reg_write(lane_reg(k, offset), 32'hFFFF_FFFF);
      end
    reg_write(ID, 32'hFFFF_FFFF);
    for (logic [11:0] top = 12'h010; top < 12'h080; top += 12'h4)
      reg_write(top, 32'hFFFF_FFFF);

    for (int k = 0; k < 4; k++)
      for (int i = 0; i < LANE_WRITABLE; i++)
        check_reg(lane_reg(k, writable_offset(i)), lane_value[k][i], $sformatf("lane %0d register", k));
    check_reg(CTRL, top_value[0], "CTRL");
    check_reg(SECTOR_WORDS, top_value[1], "SECTOR_WORDS");
    check_reg(SYNC_PATTERN, top_value[2], "SYNC_PATTERN");
    check_reg(ID, ID_VALUE, "ID");
    for (int k = 0; k < 4; k++) begin
      check_reg(lane_reg(k, LANE_STATUS), 32'h0, "LANE_STATUS");
      check_reg(lane_reg(k, XT_SLIPS), 32'h0, "XT_SLIPS");
      check_reg(lane_reg(k, TR_EVENTS), 32'h0, "TR_EVENTS");
    end
  endtask

  // CODE LIMITS
  // A code write sets the accumulator to sat_24((code - 2048) <<< shift), and the code is the
  // accumulator shifted back and clamped to 12 bits, so the extreme codes at a shift of 15 saturate the
  // load and a shift of 0 afterwards saturates the code.
  task automatic check_code_limits();
    for (int k = 0; k < 4; k++) begin
      reg_write(lane_reg(k, LANE_CTRL), 32'h1);
      reg_write(lane_reg(k, LOOP_SHIFT), 32'h0F0F);
      reg_write(lane_reg(k, GAIN_CODE), 32'h000);
      reg_write(lane_reg(k, OFFSET_CODE), 32'hFFF);
      check_reg(lane_reg(k, GAIN_CODE), 32'h700, "GAIN_CODE loaded with 0 at a shift of 15");
      check_reg(lane_reg(k, OFFSET_CODE), 32'h8FF, "OFFSET_CODE loaded with FFF at a shift of 15");
      reg_write(lane_reg(k, GAIN_CODE), 32'hFFF);
      reg_write(lane_reg(k, OFFSET_CODE), 32'h000);
      check_reg(lane_reg(k, GAIN_CODE), 32'h8FF, "GAIN_CODE loaded with FFF at a shift of 15");
      check_reg(lane_reg(k, OFFSET_CODE), 32'h700, "OFFSET_CODE loaded with 0 at a shift of 15");
      reg_write(lane_reg(k, LOOP_SHIFT), 32'h0000);
      check_reg(lane_reg(k, GAIN_CODE), 32'hFFF, "GAIN_CODE of a full accumulator at a shift of 0");
      check_reg(lane_reg(k, OFFSET_CODE), 32'h000, "OFFSET_CODE of an empty accumulator at a shift of 0");
    end
    repeat (10) @(posedge clk);
    if (afe_gain !== {4{12'hFFF}} || afe_offset !== {4{12'h000}})
      fail($sformatf("AFE ports %h %h do not show the clamped codes", afe_gain, afe_offset));

    // the core reset acts on the ports at once, with no clock edge
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    #1;
    if (afe_gain !== {4{12'd2048}} || afe_offset !== {4{12'd2048}} || fmt_valid !== 1'b0)
      fail($sformatf("1 ns into the core reset: afe_gain %h afe_offset %h fmt_valid %b", afe_gain, afe_offset,
                     fmt_valid));
    #60;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
  endtask

  // COUNTER SATURATION
  // An outer lane's open side has no neighbor strobes, so with its side enabled the fill drops one
  // entry a symbol and the lane recentres every second symbol. An idle lane takes a symbol every cycle.
  localparam int SLIP_GAP = 2000;

  task automatic check_slip_saturation();
    logic [31:0] first [4];
    logic [31:0] second [4];
    longint first_cycle;
    int north;
    int south;
    int expected;
    reg_write(lane_reg(0, LANE_CTRL), 32'h09);
    reg_write(lane_reg(3, LANE_CTRL), 32'h11);
    reg_write(lane_reg(0, XT_SLIPS), 32'h0);
    reg_write(lane_reg(3, XT_SLIPS), 32'h0);
    first_cycle = cycle;
    reg_read(lane_reg(0, XT_SLIPS), first[0]);
    reg_read(lane_reg(3, XT_SLIPS), first[3]);
    repeat (SLIP_GAP) @(posedge clk);
    expected = int'(cycle - first_cycle) / 2;
    reg_read(lane_reg(0, XT_SLIPS), second[0]);
    reg_read(lane_reg(3, XT_SLIPS), second[3]);
    north = int'(second[0][15:0]) - int'(first[0][15:0]);
    south = int'(second[3][31:16]) - int'(first[3][31:16]);
    $display("open sides of the outer lanes: %0d and %0d slips, %0d expected", north, south, expected);
    if (second[0][31:16] != 0 || second[3][15:0] != 0)
      fail("an outer lane recentred its disabled side");
    if (north < expected - 10 || north > expected + 10 || south < expected - 10 || south > expected + 10)
      fail("an outer lane's open side does not recentre every second symbol");

    // well past 65,535 the counts hold at all ones
    repeat (2 * 65536 + 1000) @(posedge clk);
    check_reg(lane_reg(0, XT_SLIPS), 32'h0000_FFFF, "lane 0 XT_SLIPS past its maximum");
    check_reg(lane_reg(3, XT_SLIPS), 32'hFFFF_0000, "lane 3 XT_SLIPS past its maximum");
    repeat (500) @(posedge clk);
    check_reg(lane_reg(0, XT_SLIPS), 32'h0000_FFFF, "lane 0 XT_SLIPS held at its maximum");
    reg_write(lane_reg(0, XT_SLIPS), 32'h0);
    reg_read(lane_reg(0, XT_SLIPS), second[0]);
    if (second[0] > 32'd40)
      fail($sformatf("lane 0 XT_SLIPS reads %08h soon after a clearing write", second[0]));
    reg_write(lane_reg(0, LANE_CTRL), 32'h01);
    reg_write(lane_reg(3, LANE_CTRL), 32'h01);
  endtask

  // TEST MODE
  // With test_mode high the reset synchronizers are bypassed and the clock gates are open. Registers
  // behind clock gates then load in every cycle, so only ungated registers are read for values, but
  // every lane must answer the register bus.
  task automatic check_test_mode();
    logic [31:0] data;
    logic slverr;
    logic done;
    test_mode = 1'b1;
    repeat (4) @(posedge pclk);
    check_reg(ID, ID_VALUE, "ID in test mode");
    reg_write(CTRL, 32'h9);
    check_reg(CTRL, 32'h9, "CTRL in test mode");
    for (int k = 0; k < 4; k++)
      reg_read(lane_reg(k, PHASE), data);

    // the core reset acts without the synchronizer, so a short pulse between two clock edges clears CTRL
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    #2;
    rst_n = 1'b1;
    check_reg(CTRL, 32'hF, "CTRL after a core reset pulse in test mode");
    for (int k = 0; k < 4; k++)
      reg_read(lane_reg(k, PHASE), data);

    // in reset, accesses are refused
    rst_n = 1'b0;
    apb_access(1'b0, ID, '0, data, slverr, done);
    if (!done || slverr !== 1'b1)
      fail("read with the core reset held in test mode completed without apb_slverr");
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    check_reg(ID, ID_VALUE, "ID after the core reset in test mode");
    test_mode = 1'b0;
  endtask

  task automatic test_apb_regs();
    logic [31:0] data;
    logic [31:0] earlier;
    logic [11:0] bad_addresses [18] = '{12'h005, 12'h006, 12'h007, 12'h402, 12'h080, 12'h0FC, 12'h104,
                                        12'h3FC, 12'h480, 12'h484, 12'h4FC, 12'h580, 12'h680, 12'h784,
                                        12'h800, 12'h804, 12'hC04, 12'hFFC};

    // top reset values
    check_reg(ID, ID_VALUE, "ID");
    check_reg(CTRL, 32'hF, "CTRL");
    check_reg(SECTOR_WORDS, 32'h200, "SECTOR_WORDS");
    check_reg(SYNC_PATTERN, SYNC_DEFAULT, "SYNC_PATTERN");
    check_clean_top(0, 0);
    for (int k = 0; k < 4; k++)
      check_reg(SKEW_0 + 12'(4 * k), 32'h0, "SKEW");
    for (logic [11:0] offset = 12'h034; offset < 12'h080; offset += 12'h4)
      check_reg(offset, 32'h0, "unused top offset");

    // lane reset values
    for (int k = 0; k < 4; k++) begin
      check_reg(lane_reg(k, LANE_CTRL), 32'h1, "LANE_CTRL");
      check_reg(lane_reg(k, TR_GAIN), 32'h100, "TR_GAIN");
      check_reg(lane_reg(k, LEVEL), 32'h50, "LEVEL");
      check_reg(lane_reg(k, LOOP_SHIFT), 32'h605, "LOOP_SHIFT");
      check_reg(lane_reg(k, GAIN_CODE), 32'h800, "GAIN_CODE");
      check_reg(lane_reg(k, OFFSET_CODE), 32'h800, "OFFSET_CODE");
      check_reg(lane_reg(k, PHASE), 32'h0, "PHASE");
      check_reg(lane_reg(k, FREQ), 32'h0, "FREQ");
      check_reg(lane_reg(k, LANE_STATUS), 32'h0, "LANE_STATUS");
      check_reg(lane_reg(k, XT_SLIPS), 32'h0, "XT_SLIPS");
      check_reg(lane_reg(k, TR_EVENTS), 32'h0, "TR_EVENTS");
      check_reg(lane_reg(k, XT_COEF_N), 32'h0, "XT_COEF_N");
      check_reg(lane_reg(k, XT_COEF_S), 32'h0, "XT_COEF_S");
      for (int j = 0; j < EQ_TAPS; j++)
        check_reg(lane_reg(k, EQ_COEF_0 + 8'(4 * j)), (j == (EQ_TAPS - 1) / 2) ? 32'd256 : 32'd0, "EQ_COEF");
      check_reg(lane_reg(k, 8'h38), 32'h0, "unused lane offset");
      check_reg(lane_reg(k, 8'h7C), 32'h0, "unused lane offset");
    end
    if (afe_gain !== {4{12'd2048}} || afe_offset !== {4{12'd2048}})
      fail("AFE codes are not 2048 after reset");

    // read and write, with field widths
    reg_write(CTRL, 32'hFFFF_FFF5);
    check_reg(CTRL, 32'h5, "CTRL");
    reg_write(CTRL, 32'hF);
    reg_write(SECTOR_WORDS, 32'hFFFF_F1E1);
    check_reg(SECTOR_WORDS, 32'h1E1, "SECTOR_WORDS");
    reg_write(SYNC_PATTERN, 32'hA5C3_3C5A);
    check_reg(SYNC_PATTERN, 32'hA5C3_3C5A, "SYNC_PATTERN");
    reg_write(SYNC_PATTERN, SYNC_DEFAULT);
    reg_write(ID, 32'h0);
    check_reg(ID, ID_VALUE, "ID after a write");
    reg_write(SKEW_0 + 12'h4, 32'h1234);
    check_reg(SKEW_0 + 12'h4, 32'h0, "SKEW_1 after a write");
    reg_write(ERR, 32'hFFFF_FFFF);
    check_reg(ERR, 32'h0, "ERR after a write");
    for (int k = 0; k < 4; k++) begin
      reg_write(lane_reg(k, LANE_CTRL), 32'hFFFF_FFE0 | 32'(k));
      check_reg(lane_reg(k, LANE_CTRL), 32'(k), "LANE_CTRL");
      reg_write(lane_reg(k, TR_GAIN), 32'hFFFF_FFFF);
      check_reg(lane_reg(k, TR_GAIN), 32'h0F0F, "TR_GAIN");
      reg_write(lane_reg(k, LEVEL), 32'hFFFF_FC00 | 32'(81 + k));
      check_reg(lane_reg(k, LEVEL), 32'(81 + k), "LEVEL");
      reg_write(lane_reg(k, LOOP_SHIFT), 32'hFFFF_FFFF);
      check_reg(lane_reg(k, LOOP_SHIFT), 32'h0F0F, "LOOP_SHIFT");
      reg_write(lane_reg(k, XT_COEF_N), 32'hFF00_0000 | 32'(12'h123 * (k + 1)));
      check_reg(lane_reg(k, XT_COEF_N), 32'(12'h123 * (k + 1)), "XT_COEF_N");
      reg_write(lane_reg(k, XT_COEF_S), 32'hFFFF_FFFF);
      check_reg(lane_reg(k, XT_COEF_S), 32'hFF_FFFF, "XT_COEF_S");
      for (int j = 0; j < EQ_TAPS; j++) begin
        reg_write(lane_reg(k, EQ_COEF_0 + 8'(4 * j)), 32'hFFFF_FC00 | 32'(17 * j + k));
        check_reg(lane_reg(k, EQ_COEF_0 + 8'(4 * j)), 32'(17 * j + k), "EQ_COEF");
      end
      reg_write(lane_reg(k, 8'h38), 32'hFFFF_FFFF);
      check_reg(lane_reg(k, 8'h38), 32'h0, "unused lane offset after a write");
      reg_write(lane_reg(k, PHASE), 32'hFFFF_FFFF);
      check_reg(lane_reg(k, PHASE), 32'h0, "PHASE after a write");
      reg_write(lane_reg(k, LANE_STATUS), 32'hFFFF_FFFF);
      check_reg(lane_reg(k, LANE_STATUS), 32'h0, "LANE_STATUS after a write");
    end

    // codes are live and reach the AFE ports
    for (int k = 0; k < 4; k++) begin
      reg_write(lane_reg(k, GAIN_CODE), 32'hFFFF_F000 | 32'(12'h700 + 12'(k)));
      reg_write(lane_reg(k, OFFSET_CODE), 32'hFFFF_F000 | 32'(12'h810 + 12'(k)));
    end
    repeat (10) @(posedge clk);
    for (int k = 0; k < 4; k++) begin
      check_reg(lane_reg(k, GAIN_CODE), 32'(12'h700 + 12'(k)), "GAIN_CODE");
      check_reg(lane_reg(k, OFFSET_CODE), 32'(12'h810 + 12'(k)), "OFFSET_CODE");
      if (afe_gain[12*k +: 12] !== 12'h700 + 12'(k) || afe_offset[12*k +: 12] !== 12'h810 + 12'(k))
        fail($sformatf("lane %0d AFE ports %03h %03h do not follow the codes", k, afe_gain[12*k +: 12],
                       afe_offset[12*k +: 12]));
    end

    // counters clear on a write
    reg_read(lane_reg(2, DET_COUNT), earlier);
    reg_read(lane_reg(2, DET_COUNT), data);
    if (!(data > earlier))
      fail($sformatf("DET_COUNT does not count: %0d then %0d", earlier, data));
    reg_write(lane_reg(2, DET_COUNT), 32'h0);
    reg_read(lane_reg(2, DET_COUNT), data);
    if (data > 200)
      fail($sformatf("DET_COUNT reads %0d soon after a clearing write", data));

    // unaligned and unmapped addresses
    reg_read(CTRL, earlier);
    for (int i = 0; i < 18; i++) begin
      check_slverr(1'b0, bad_addresses[i]);
      check_slverr(1'b1, bad_addresses[i]);
    end
    check_reg(CTRL, earlier, "CTRL after writes to bad addresses");
    check_reg(lane_reg(0, TR_GAIN), 32'h0F0F, "lane 0 TR_GAIN after writes to bad addresses");
    check_reg(lane_reg(3, TR_GAIN), 32'h0F0F, "lane 3 TR_GAIN after writes to bad addresses");
    check_reg(SECTOR_WORDS, 32'h1E1, "SECTOR_WORDS after writes to bad addresses");
    check_reg(lane_reg(0, LANE_CTRL), 32'h0, "lane 0 LANE_CTRL after writes to bad addresses");

    check_back_to_back();
    check_register_isolation();
    check_code_limits();
    check_slip_saturation();
    check_test_mode();
  endtask

  // MAIN
  initial begin
    real watchdog_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    case (test_name)
      "workload", "backpressure", "reset_apb": case_dir = "workload";
      "offset_15k", "stall_over": case_dir = "offset_15k";
      "apb_regs": case_dir = "";
      default: case_dir = test_name;
    endcase
    $display("test %s, case %s, seed %0d, clk period %0.3f ns", test_name, case_dir, seed, clk_period);

    if (case_dir != "")
      load_case();
    watchdog_ns = (real'(stream_cycles) * 2.2 + 30000.0) * clk_period + 100000.0;
    if (test_name == "apb_regs")
      watchdog_ns += real'(3 * 65536) * clk_period;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog after %0.0f ns with %0d of %0d words", watchdog_ns, expect_index, expected_words));
        finish_run();
      end
    join_none

    power_on();
    case (test_name)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "offset_15k":   test_offset(TOLERATED_STALL, 1'b0);
      "stall_over":   test_offset(OVERFLOW_STALL, 1'b1);
      "missing_mark": test_missing_mark();
      "reset_core":   test_reset_core();
      "reset_apb":    test_reset_apb();
      "apb_regs":     test_apb_regs();
      "xtalk":        test_xtalk();
      "freq_offsets": test_freq_offsets();
      "phase_wrap":   test_phase_wrap();
      "sector_queue": test_sector_queue();
      default:
        if (test_name.len() > 5 && test_name.substr(0, 4) == "edge_")
          test_edge();
        else
          fail({"unknown test ", test_name});
    endcase
    if (hold_errors != 0)
      fail($sformatf("%0d waiting words changed", hold_errors));
    if (case_dir != "") begin
      $display("AFE codes compared with the model at %0d samples", codes_compared);
      if (codes_compared == 0)
        fail("the AFE code trace was never compared");
    end
    if (word_errors != 0)
      fail($sformatf("%0d words differ", word_errors));
    finish_run();
  end

endmodule
