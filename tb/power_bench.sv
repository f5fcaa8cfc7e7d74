// ============================================================================
// power_bench.sv
// Cluster testbench with an activity dump
// ============================================================================

`timescale 1ns/1ps

module power_bench;

  wdec_cluster_tb bench ();

  // The dump starts at time 0 and covers every run. The traced scope is set
  // by the Verilator configuration file that is built with this top.
  initial begin
    $dumpfile("activity.vcd");
    $dumpvars(0);
  end

endmodule
