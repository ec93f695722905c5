`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD = 12.5;
  localparam real PCLK_PERIOD = 20.0;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;
  logic snap_valid = 0;
  logic snap_first = 0;
  logic [191:0] snap_data = '0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire beam_valid;
  wire beam_first;
  wire [5:0] beam_bin;
  wire [31:0] beam_data;
  wire map_valid;
  wire [5:0] map_adult;
  wire [5:0] map_child;
  wire [7:0] scan_out;

  seatbf dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .snap_valid(snap_valid),
    .snap_first(snap_first),
    .snap_data(snap_data),
    .beam_valid(beam_valid),
    .beam_first(beam_first),
    .beam_bin(beam_bin),
    .beam_data(beam_data),
    .map_valid(map_valid),
    .map_adult(map_adult),
    .map_child(map_child),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  string drop = "";
  bit core_checked = 0;
  bit apb_checked = 0;
  int misses = 0;
  int core_samples = 0;
  int apb_samples = 0;
  int beams = 0;
  int maps = 0;
  int transfers = 0;
  int errors = 0;
  logic [31:0] solves = '0;

  task automatic miss(input string what);
    misses++;
    if (misses <= 20) $display("XPROP FAIL %0.2f ns: %s", $realtime, what);
  endtask

  // icarus gives $isunknown of a concatenation as 1, so the reduction is used instead
  function automatic bit unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.0;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // checks, away from the edges
  always @(negedge clk) if (core_checked) begin
    core_samples++;
    if (unknown({beam_valid, beam_first, map_valid}))
      miss($sformatf("beam_valid %b beam_first %b map_valid %b", beam_valid, beam_first, map_valid));
    if (unknown(scan_out))
      miss($sformatf("scan_out %b", scan_out));
    if (beam_valid === 1'b1 && unknown({beam_bin, beam_data}))
      miss($sformatf("beam_valid with beam_bin %b beam_data %h", beam_bin, beam_data));
    if (map_valid === 1'b1 && unknown({map_adult, map_child}))
      miss($sformatf("map_valid with map_adult %b map_child %b", map_adult, map_child));
    if (beam_valid === 1'b1) beams++;
    if (map_valid === 1'b1) maps++;
  end

  always @(negedge pclk) if (apb_checked) begin
    apb_samples++;
    if (unknown({apb_pready, apb_pslverr}))
      miss($sformatf("apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
    if (apb_pready === 1'b1 && unknown(apb_prdata))
      miss($sformatf("apb_pready with apb_prdata %h", apb_prdata));
  end

  // resets, either of which can be left out to see the check fail
  task automatic pulse_resets(input bit core, input bit apb, input real length);
    if (core && drop != "rst_n") rst_n = 0;
    if (apb && drop != "presetn") presetn = 0;
    #(length);
    rst_n = 1;
    presetn = 1;
  endtask

  // apb master
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    int waited;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 2000);
    if (apb_pready !== 1'b1) miss($sformatf("no apb_pready for %h in %0d cycles", address, waited));
    read_data = apb_prdata;
    error = apb_pslverr;
    transfers++;
    if (error) errors++;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'($urandom);
    apb_paddr <= 12'($urandom);
    apb_pwdata <= $urandom;
  endtask

  task automatic wait_ready();
    logic [31:0] data;
    bit error;
    for (int i = 0; i < 200; i++) begin
      apb_transfer(0, 12'h008, 0, data, error);
      if (!error && data[0] === 1'b1) return;
    end
    miss("STATUS.CORE_READY never rose");
  endtask

  task automatic register_pass();
    logic [31:0] data;
    bit error;
    apb_transfer(0, 12'h000, 0, data, error);
    apb_transfer(1, 12'h00c, 32'h0100_00a4, data, error);
    apb_transfer(0, 12'h00c, 0, data, error);
    apb_transfer(1, 12'h010, 32'h0002_0001, data, error);
    apb_transfer(0, 12'h010, 0, data, error);
    apb_transfer(1, 12'h400 + 12'd20, $urandom, data, error);
    apb_transfer(0, 12'h400 + 12'd20, 0, data, error);
    apb_transfer(0, 12'h0fc, 0, data, error);
    apb_transfer(0, 12'h008, 0, data, error);
    apb_transfer(1, 12'h008, 32'h0000_1f00, data, error);
    apb_transfer(0, 12'h020, 0, data, error);
    apb_transfer(0, 12'h024, 0, data, error);
    apb_transfer(0, 12'h028, 0, data, error);
  endtask

  // snapshots every 20 cycles, bin 0 every 64, and a gap of 800 cycles after bin 63
  bit snapping = 0;
  int snap_count = 0;
  int snap_wait = 0;
  always @(posedge clk) begin
    snap_valid <= 1'b0;
    snap_first <= 1'b0;
    snap_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    if (snap_wait > 0) snap_wait <= snap_wait - 1;
    if (snapping && snap_wait == 0) begin
      snap_valid <= 1'b1;
      snap_first <= snap_count % 64 == 0;
      snap_wait <= snap_count % 64 == 63 ? 800 : 19;
      snap_count++;
    end
  end

  // steering table and solves, which a full chirp and its gap need
  task automatic solve_pass();
    logic [31:0] data;
    bit error;
    for (int a = 0; a < 256; a++) apb_transfer(1, 12'h400 + 12'(4 * a), $urandom, data, error);
    // +no_enable leaves CTRL.SOLVE_EN clear, so no solve runs and the count check below must fail
    if (!$test$plusargs("no_enable")) apb_transfer(1, 12'h004, 32'h1, data, error);
    wait (snap_count % 64 == 0);
    wait (snap_count % 64 == 1);
    wait (snap_count % 64 == 0);
    wait (snap_count % 64 == 8);
    apb_transfer(0, 12'h024, 0, data, error);
    solves = data;
    // one gap runs three slots, and every bin's covariance here is loaded by DIAG_LOAD, so all three
    // solves complete: SOLVE_COUNT holds 3 completed and 0 abandoned (interface manual, SOLVE_COUNT)
    if (unknown(64'(data)) || data !== 32'h00000003)
      miss($sformatf("SOLVE_COUNT %h after the gap, 00000003 expected", data));
  endtask

  initial begin
    void'($value$plusargs("drop=%s", drop));
    if (drop != "" && drop != "rst_n" && drop != "presetn") begin
      $display("XPROP FAIL unknown +drop=%s", drop);
      $finish;
    end
    #1.0;
    fork
      pulse_resets(1, 1, 200.0);
      begin
        #(CLK_PERIOD);
        core_checked = 1;
        apb_checked = 1;
      end
    join
    wait_ready();
    register_pass();
    snapping = 1;
    repeat (300) @(posedge clk);
    register_pass();
    if ($test$plusargs("solve")) solve_pass();

    // apb reset alone, with the core running
    pulse_resets(0, 1, 100.0);
    wait_ready();
    register_pass();
    repeat (300) @(posedge clk);

    // core reset alone, with a transfer waiting
    fork
      begin
        logic [31:0] data;
        bit error;
        apb_transfer(0, 12'h00c, 0, data, error);
      end
      begin
        repeat (4) @(posedge pclk);
        pulse_resets(1, 0, 100.0);
      end
    join
    wait_ready();
    register_pass();
    repeat (400) @(posedge clk);

    $display("XPROP DONE %0d core samples, %0d apb samples, %0d beam samples, %0d maps, %0d transfers (%0d with pslverr), SOLVE_COUNT %h, %0d misses",
             core_samples, apb_samples, beams, maps, transfers, errors, solves, misses);
    $finish;
  end

  initial begin
    #4000000.0;
    $display("XPROP FAIL watchdog");
    $finish;
  end

endmodule
