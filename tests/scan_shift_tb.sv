`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = 20;
  localparam DEPTH = 2048;

  // CLOCKS
  // Both clocks shift at 40 ns and in phase, as a tester drives them. The
  // clock starts high, so the first falling edge comes before any shift.
  reg clk = 1'b1;
  always #20 clk = ~clk;

  // PORTS
  reg  [19:0]  test_si = '0;
  wire [19:0]  test_so;
  wire         test_tdo;
  wire         dmp_ready;
  wire         meas_ready;
  wire         res_valid;
  wire [63:0]  res_data;
  wire         ring_sdo;

  mpe dut (
    .clk_core(clk), .clk_ring(clk), .rst_core_n(1'b1), .rst_ring_n(1'b1),
    .test_mode(1'b1), .test_se(1'b1), .test_si(test_si), .test_so(test_so),
    .test_tms(1'b1), .test_tdi(1'b0), .test_tdo(test_tdo),
    .dmp_valid(1'b0), .dmp_ready(dmp_ready), .dmp_data(608'd0),
    .meas_valid(1'b0), .meas_ready(meas_ready), .meas_data(96'd0),
    .res_valid(res_valid), .res_ready(1'b0), .res_data(res_data),
    .ring_sdi(1'b0), .ring_sdo(ring_sdo), .ring_shift(1'b0),
    .ring_capture(1'b0), .ring_update(1'b0)
  );

  // PATTERNS
  // Each chain gets a walking 1, an alternating word of its own length and a
  // random tail. The lone 1 pins the length to the exact shift.
  integer length [0:CHAINS-1];
  reg     pattern [0:CHAINS-1][0:DEPTH-1];
  integer shifts;
  integer chain;
  integer bit_index;
  integer longest;
  integer file;
  integer index;
  integer value;

  initial begin
    string path;
    if (!$value$plusargs("lengths=%s", path))
      path = "lengths.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot read %0s", path);
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      length[chain] = 0;
    while ($fscanf(file, "%d %d\n", index, value) == 2)
      length[index] = value;
    $fclose(file);

    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] > longest)
        longest = length[chain];
      for (bit_index = 0; bit_index < DEPTH; bit_index = bit_index + 1)
        pattern[chain][bit_index] = 1'b0;
      pattern[chain][5 + chain] = 1'b1;
      for (bit_index = 0; bit_index < length[chain]; bit_index = bit_index + 1)
        pattern[chain][length[chain] + 40 + bit_index] = bit_index % 2;
      for (bit_index = 2 * length[chain] + 40; bit_index < 2 * length[chain] + 104; bit_index = bit_index + 1)
        pattern[chain][bit_index] = $urandom % 2;
    end
    shifts = 2 * longest + 120;
    if (shifts > DEPTH) begin
      $display("SCAN SHIFT FAIL: a chain of %0d flops is longer than the pattern", longest);
      $finish;
    end
  end

  // SHIFT AND COMPARE
  // After k shifts test_so shows the bit shifted in length shifts earlier.
  integer count;
  integer errors [0:CHAINS-1];
  integer failed;
  reg     expected;

  initial begin
    #1;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      errors[chain] = 0;
    for (count = 0; count < shifts; count = count + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (length[chain] > 0 && count >= length[chain]) begin
          expected = pattern[chain][count - length[chain]];
          if (test_so[chain] !== expected) begin
            errors[chain] = errors[chain] + 1;
            if (errors[chain] <= 3)
              $display("chain %0d after %0d shifts: test_so %b, expected %b", chain, count, test_so[chain], expected);
          end
        end
        test_si[chain] = pattern[chain][count];
      end
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] == 0) begin
        $display("chain %0d: no length, not shifted", chain);
        failed = failed + 1;
      end else if (errors[chain] > 0) begin
        $display("chain %0d: %0d flops, %0d of %0d bits wrong", chain, length[chain], errors[chain], shifts - length[chain]);
        failed = failed + 1;
      end else
        $display("chain %0d: %0d flops, %0d bits out as shifted in", chain, length[chain], shifts - length[chain]);
    end
    if (failed)
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN SHIFT PASS: %0d chains, %0d shifts", CHAINS, shifts);
    $finish;
  end

endmodule
