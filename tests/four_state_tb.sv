`timescale 1ns/1ps

module four_state_tb;

  // CLOCKS
  real core_half = 3.636;
  real ring_half = 25.0;
  reg  clk_core = 1'b0;
  reg  clk_ring = 1'b0;

  always #(core_half) clk_core = ~clk_core;
  always #(ring_half) clk_ring = ~clk_ring;

  // PORTS
  reg          rst_core_n;
  reg          rst_ring_n;
  reg          test_mode;
  reg          test_se;
  reg  [19:0]  test_si;
  wire [19:0]  test_so;
  reg          test_tms;
  reg          test_tdi;
  wire         test_tdo;
  reg          dmp_valid;
  wire         dmp_ready;
  reg  [607:0] dmp_data;
  reg          meas_valid;
  wire         meas_ready;
  reg  [95:0]  meas_data;
  wire         res_valid;
  reg          res_ready;
  wire [63:0]  res_data;
  reg          ring_sdi;
  wire         ring_sdo;
  reg          ring_shift;
  reg          ring_capture;
  reg          ring_update;

  mpe dut (
    .clk_core(clk_core), .clk_ring(clk_ring), .rst_core_n(rst_core_n), .rst_ring_n(rst_ring_n),
    .test_mode(test_mode), .test_se(test_se), .test_si(test_si), .test_so(test_so),
    .test_tms(test_tms), .test_tdi(test_tdi), .test_tdo(test_tdo),
    .dmp_valid(dmp_valid), .dmp_ready(dmp_ready), .dmp_data(dmp_data),
    .meas_valid(meas_valid), .meas_ready(meas_ready), .meas_data(meas_data),
    .res_valid(res_valid), .res_ready(res_ready), .res_data(res_data),
    .ring_sdi(ring_sdi), .ring_sdo(ring_sdo), .ring_shift(ring_shift),
    .ring_capture(ring_capture), .ring_update(ring_update)
  );

  // STIMULUS
  // Data inputs carry random values while offered and X otherwise, so an
  // idle bus shows whether X can leak into a control output.
  reg traffic = 1'b0;
  reg shifting = 1'b0;

  function [607:0] random_dump;
    input dummy;
    integer word;
    begin
      for (word = 0; word < 19; word = word + 1)
        random_dump[32*word +: 32] = $urandom;
    end
  endfunction

  always @(posedge clk_core) if (traffic) begin
    #0.5;
    dmp_valid  = $urandom % 2;
    dmp_data   = dmp_valid ? random_dump(0) : {608{1'bx}};
    meas_valid = $urandom % 2;
    meas_data  = meas_valid ? {$urandom, $urandom, $urandom} : {96{1'bx}};
    res_ready  = $urandom % 4 != 0;
  end

  always @(posedge clk_ring) if (traffic) begin
    #0.5;
    ring_shift   = $urandom % 2;
    ring_capture = $urandom % 16 == 0;
    ring_update  = $urandom % 64 == 0;
    ring_sdi     = ring_shift ? $urandom % 2 : 1'bx;
    test_tms     = $urandom % 2;
    test_tdi     = $urandom % 2;
  end

  always @(posedge clk_ring) if (shifting) begin
    #0.5;
    test_si = $urandom;
  end

  // CHECKS
  // Outputs change on rising edges, so each is sampled on the falling edge of its clock.
  reg checking_core = 1'b0;
  reg checking_ring = 1'b0;
  reg checking_scan = 1'b0;
  integer unknowns = 0;
  integer samples = 0;

  task check;
    input [8*12-1:0] name;
    input [19:0] value;
    begin
      samples = samples + 1;
      if (^value === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= 20)
          $display("%0t ps: %0s is %b", $time, name, value);
      end
    end
  endtask

  // A run in which the ports never open proves nothing, so transfers are counted too.
  integer dumps = 0;
  integer measurements = 0;
  integer records = 0;

  always @(negedge clk_core) if (checking_core) begin
    dumps = dumps + (dmp_valid === 1'b1 && dmp_ready === 1'b1);
    measurements = measurements + (meas_valid === 1'b1 && meas_ready === 1'b1);
    records = records + (res_valid === 1'b1 && res_ready === 1'b1);
    check("dmp_ready", dmp_ready);
    check("meas_ready", meas_ready);
    check("res_valid", res_valid);
  end

  always @(negedge clk_ring) if (checking_ring) begin
    check("ring_sdo", ring_sdo);
    check("test_tdo", test_tdo);
  end

  always @(negedge clk_ring) if (checking_scan)
    check("test_so", test_so);

  // SEQUENCE
  integer shift_cycles;
  integer core_cycles;

  initial begin
    if (!$value$plusargs("core_cycles=%d", core_cycles))
      core_cycles = 1500;
    if (!$value$plusargs("shift_cycles=%d", shift_cycles))
      shift_cycles = 500;

    // Every input starts unknown.
    {rst_core_n, rst_ring_n, test_mode, test_se, test_si, test_tms, test_tdi} = 'x;
    {dmp_valid, dmp_data, meas_valid, meas_data, res_ready} = 'x;
    {ring_sdi, ring_shift, ring_capture, ring_update} = 'x;

    // Both resets together, for exactly the minimum of 8 ring cycles.
    @(posedge clk_ring);
    #0.5;
    {rst_core_n, rst_ring_n} = 2'b00;
    {test_mode, test_se, dmp_valid, meas_valid, res_ready} = 5'b00000;
    {ring_shift, ring_capture, ring_update, test_tms, test_tdi} = 5'b00010;
    repeat (8) @(posedge clk_ring);
    #0.5;
    {rst_core_n, rst_ring_n} = 2'b11;
    traffic = 1'b1;

    // Each reset ends at the third edge of its own clock after release.
    fork
      begin
        repeat (3) @(posedge clk_core);
        #0.5;
        checking_core = 1'b1;
      end
      begin
        repeat (3) @(posedge clk_ring);
        #0.5;
        checking_ring = 1'b1;
      end
    join
    repeat (core_cycles) @(posedge clk_core);
    {checking_core, checking_ring, traffic} = 3'b000;

    // Scan shift: both clocks at 40 ns, the chains flushed with known data before test_so is judged.
    @(posedge clk_ring);
    #0.5;
    {dmp_valid, meas_valid, ring_shift, ring_capture, ring_update} = 5'b00000;
    {test_mode, test_se} = 2'b11;
    core_half = 20.0;
    ring_half = 20.0;
    shifting = 1'b1;
    repeat (shift_cycles) @(posedge clk_ring);
    checking_scan = 1'b1;
    repeat (100) @(posedge clk_ring);
    checking_scan = 1'b0;

    $display("%0d dumps, %0d measurements and %0d records transferred", dumps, measurements, records);
    if (dumps == 0 || measurements == 0 || records == 0)
      $display("FOUR STATE FAIL: the ports did not pass traffic");
    else if (unknowns == 0)
      $display("FOUR STATE PASS: %0d samples, no control output unknown after reset", samples);
    else
      $display("FOUR STATE FAIL: %0d of %0d samples unknown", unknowns, samples);
    $finish;
  end

endmodule
