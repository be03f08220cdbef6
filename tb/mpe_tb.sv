module mpe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mpe_bench_pkg::*;

  mpe_bus bus ();

  mpe dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(bus.rst_core_n),
    .rst_ring_n(bus.rst_ring_n),
    .test_mode(bus.test_mode),
    .test_se(bus.test_se),
    .test_si(bus.test_si),
    .test_so(bus.test_so),
    .test_tms(bus.test_tms),
    .test_tdi(bus.test_tdi),
    .test_tdo(bus.test_tdo),
    .dmp_valid(bus.dmp_valid),
    .dmp_ready(bus.dmp_ready),
    .dmp_data(bus.dmp_data),
    .meas_valid(bus.meas_valid),
    .meas_ready(bus.meas_ready),
    .meas_data(bus.meas_data),
    .res_valid(bus.res_valid),
    .res_ready(bus.res_ready),
    .res_data(bus.res_data),
    .ring_sdi(bus.ring_sdi),
    .ring_sdo(bus.ring_sdo),
    .ring_shift(bus.ring_shift),
    .ring_capture(bus.ring_capture),
    .ring_update(bus.ring_update)
  );

  mpe_bench bench;

  // CLOCKS
  // The clocks toggle in module processes, not in the bench class. Verilator
  // orders a clock written through a virtual interface after the registers
  // that it triggers, so a register behind a clock gate would take its data's
  // new value. The start phases are drawn by the bench before time 0.5 ns.
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  assign bus.clk_core = clk_core;
  assign bus.clk_ring = clk_ring;

  initial begin
    #0.2;
    #(bench.core_start - 0.2);
    forever begin
      clk_core = 1'b1;
      #(bench.core_period / 2.0);
      clk_core = 1'b0;
      #(bench.core_period / 2.0);
    end
  end

  initial begin
    #0.2;
    #(bench.ring_start - 0.2);
    forever begin
      clk_ring = 1'b1;
      #(RING_PERIOD / 2.0);
      clk_ring = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  initial begin
    bench = new(bus);
    bench.run();
  end

endmodule
