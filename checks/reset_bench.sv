`timescale 1ns/1ps

module reset_bench;

  localparam real CLK_HALF = 3.675;
  localparam real PCLK_HALF = 10.0;
  localparam int RUN_CYCLES = 3000;
  localparam int APB_TIMEOUT = 200;

  // Every register starts at X; the bench drives every input to a known value from the start.
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [31:0] afe_sample = '0;
  logic        fmt_ready = 1'b1;
  logic [11:0] apb_addr = '0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  wire  [47:0] afe_gain;
  wire  [47:0] afe_offset;
  wire  [31:0] fmt_data;
  wire  [1:0]  fmt_lane;
  wire         fmt_valid;
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;
  wire  [8:0]  scan_out;

  rdc_top dut (.*);

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  // SAMPLES
  int seed = 5;
  always @(posedge clk) afe_sample <= #1 $random(seed);

  // CHECKS
  // Control outputs are checked at every edge of their clock once reset is asserted; data buses only while their
  // valid is high.
  bit  checking = 1'b0;
  bit  reading = 1'b0;
  int  faults = 0;
  bit  reported [string];

  function automatic void unknown(string name, logic [63:0] value, int width);
    logic [63:0] bits = value & ((64'd1 << width) - 64'd1);
    if ($isunknown(bits) && !reported.exists(name)) begin
      reported[name] = 1'b1;
      faults++;
      $error("RESET FAULT %s is X or Z at %0t", name, $realtime);
    end
  endfunction

  always @(negedge clk) if (checking) begin
    unknown("fmt_valid", fmt_valid, 1);
    unknown("afe_gain[47:0]", afe_gain, 48);
    unknown("afe_offset[47:0]", afe_offset, 48);
    unknown("scan_out[7:0]", scan_out[7:0], 8);
    if (fmt_valid === 1'b1) begin
      unknown("fmt_data[31:0]", fmt_data, 32);
      unknown("fmt_lane[1:0]", fmt_lane, 2);
    end
  end

  always @(negedge pclk) if (checking) begin
    unknown("apb_ready", apb_ready, 1);
    unknown("apb_slverr", apb_slverr, 1);
    unknown("scan_out[8]", scan_out[8], 1);
    if (reading && apb_ready === 1'b1)
      unknown("apb_rdata[31:0]", apb_rdata, 32);
  end

  // APB MASTER
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] data);
    int waited = 0;
    @(posedge pclk);
    #1;
    {apb_sel, apb_enable, apb_write, apb_addr, apb_wdata} = {1'b1, 1'b0, write, addr, data};
    reading = !write;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    do begin
      @(negedge pclk);
      waited++;
    end while (apb_ready !== 1'b1 && waited < APB_TIMEOUT);
    if (apb_ready !== 1'b1) begin
      faults++;
      $error("RESET FAULT access to %03h never completed", addr);
    end
    @(posedge pclk);
    #1;
    {apb_sel, apb_enable, reading} = '0;
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 0, " ns", 0);
    #50;
    checking = 1'b1;
    #150;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (20) @(posedge pclk);
    access(1'b0, 12'h000, '0);
    access(1'b1, 12'h004, 32'h5);
    access(1'b0, 12'h004, '0);
    access(1'b0, 12'h408, '0);
    access(1'b0, 12'h0FC, '0);
    repeat (RUN_CYCLES) @(posedge clk);
    if (faults == 0)
      $display("RESET BENCH PASS: no control output was X or Z from reset to %0t", $realtime);
    else
      $display("RESET BENCH FAIL: %0d outputs were X or Z", faults);
    $finish;
  end

endmodule
