package mpe_sram_fault_pkg;

  string target = "";           // wrapper instance, for example u_env2
  logic [63:0] stuck_high = '0;
  logic [63:0] stuck_low = '0;
  event changed;

  task automatic plant(string wrapper, int bit_index, logic value);
    target = wrapper;
    stuck_high = value ? 64'd1 << bit_index : 64'd0;
    stuck_low = value ? 64'd0 : 64'd1 << bit_index;
    ->changed;
  endtask

  task automatic remove();
    target = "";
    stuck_high = '0;
    stuck_low = '0;
    ->changed;
  endtask

endpackage

// The fault sits in the macro model and finds its macro by the wrapper's
// instance name, because the bench must not reach into the design. Netlists
// keep that name in the macro's flattened instance name, so the same fault
// lands on RTL, mutants and gate netlists.
module mpe_sram_fault;

  string path;
  bit planted = 1'b0;
  logic [63:0] high;
  logic [63:0] low;

  function automatic bit path_holds(string part);
    for (int k = 0; k + part.len() <= path.len(); k++)
      if (path.substr(k, k + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial
    path = $sformatf("%m");

  always @(mpe_sram_fault_pkg::changed) begin
    if (mpe_sram_fault_pkg::target != "" && path_holds({".", mpe_sram_fault_pkg::target, "."})) begin
      high = mpe_sram_fault_pkg::stuck_high;
      low = mpe_sram_fault_pkg::stuck_low;
      force i_SRAM_1P_behavioral_bm_bist.A_DOUT = (i_SRAM_1P_behavioral_bm_bist.dr_r | high) & ~low;
      planted = 1'b1;
    end else if (planted) begin
      release i_SRAM_1P_behavioral_bm_bist.A_DOUT;
      planted = 1'b0;
    end
  end

endmodule

bind RM_IHPSG13_1P_64x64_c2_bm_bist mpe_sram_fault u_fault ();
bind RM_IHPSG13_1P_256x64_c2_bm_bist mpe_sram_fault u_fault ();
