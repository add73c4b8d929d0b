// ============================================================================
// todi_itdb_one_lane_tb.sv  Testbench top for the one-lane build
// ============================================================================

`timescale 1ns/1ps

module todi_itdb_one_lane_tb;

  import todi_itdb_tb_pkg::*;

  localparam int LANES = 1;

  `include "todi_itdb_bench.svh"
  `include "todi_itdb_tests.svh"

  todi_itdb #(
    .NUM_MULTIPLIERS (1)
  ) dut (.*);

endmodule
