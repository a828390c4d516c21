// ----------------------------------------------------------------------------
// scan_shift_tb.sv    Shift test of every scan chain
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_shift_tb;

  // The generated include gives CHAINS, CYCLES, CHAIN_LENGTH and CHAIN_INVERTS.
  `include "scan_shift_chains.svh"

  localparam real   HALF_PERIOD = 5.0;
  localparam string STREAM_FILE = "scan_shift_stream.txt";

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic          clk        = 1'b0;
  logic          clk_reg    = 1'b0;
  logic          rst_n      = 1'b1;
  logic          rst_reg_n  = 1'b1;
  logic          test_mode  = 1'b1;
  logic          scan_en    = 1'b1;
  logic [32:0]   scan_in    = '0;
  wire  [32:0]   scan_out;
  logic          node_valid = 1'b0;
  wire           node_ready;
  logic [4:0]    node_group = '0;
  logic [15:0]   node_tag   = '0;
  logic [511:0]  node_data  = '0;
  logic          ray_valid  = 1'b0;
  wire           ray_ready;
  logic [9:0]    ray_slot   = '0;
  logic [255:0]  ray_data   = '0;
  logic          tmax_valid = 1'b0;
  wire           tmax_ready;
  logic [9:0]    tmax_slot  = '0;
  logic [63:0]   tmax_data  = '0;
  wire           res_valid;
  logic          res_credit = 1'b0;
  wire  [9:0]    res_slot;
  wire  [15:0]   res_tag;
  wire  [7:0]    res_hit;
  wire  [23:0]   res_order;
  wire  [15:0]   res_dist;
  logic          reg_req    = 1'b0;
  wire           reg_ack;
  logic          reg_write  = 1'b0;
  logic [3:0]    reg_addr   = '0;
  logic [31:0]   reg_wdata  = '0;
  wire  [31:0]   reg_rdata;

  bta dut (.*);

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // Every chain shifts a constant 0 with one 16-bit marker that carries the
  // chain number, so a wrong lag or a crossing to another chain cannot match.
  // Each transition of the input toggles every flop of the chain, and the
  // zero-delay glitches of the datapath then set the run time, so the stream
  // is kept quiet outside the marker.
  localparam int MARKER_START = 4;
  localparam int MARKER_BITS  = 16;

  logic sent [CHAINS][CYCLES];

  function automatic logic pattern_bit(int chain, int cycle);
    logic [MARKER_BITS-1:0] marker;
    marker = {4'b1011, 6'(chain), 6'b110010};
    if (cycle >= MARKER_START && cycle < MARKER_START + MARKER_BITS)
      return marker[MARKER_BITS - 1 - (cycle - MARKER_START)];
    return 1'b0;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Inputs change and outputs are strobed with both clocks low, half a period
  // away from the rising edges. The resets stay inactive, as in shift mode
  // they reach the flops directly.
  int stream;
  int mismatches [CHAINS];
  int compared   [CHAINS];
  int first_miss [CHAINS];
  int failed_chains;

  initial begin
    stream = $fopen(STREAM_FILE, "w");
    if (stream == 0)
      $fatal(1, "cannot open %s", STREAM_FILE);
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      compared[chain]   = 0;
      first_miss[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        length = CHAIN_LENGTH[chain];
        if (cycle >= length) begin
          logic expected;
          expected = sent[chain][cycle - length] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_miss[chain] < 0)
              first_miss[chain] = cycle;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = pattern_bit(chain, cycle);
        scan_in[chain]     = sent[chain][cycle];
      end
      $fdisplay(stream, "%0d %b %b", cycle, scan_in, scan_out);

      #(HALF_PERIOD);
      clk     = 1'b1;
      clk_reg = 1'b1;
      #(HALF_PERIOD);
      clk     = 1'b0;
      clk_reg = 1'b0;
    end
    $fdisplay(stream, "%0d - %b", CYCLES, scan_out);
    $fclose(stream);

    // ========================================================================
    // Results
    // ========================================================================
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d inverts %0d compared %0d mismatches %0d first %0d",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain], compared[chain],
               mismatches[chain], first_miss[chain]);
      if (mismatches[chain] != 0 || compared[chain] == 0) begin
        failed_chains++;
        $error("chain %0d: scan_out[%0d] differs from scan_in delayed by %0d cycles in %0d of %0d strobes",
               chain, chain, CHAIN_LENGTH[chain], mismatches[chain], compared[chain]);
      end
    end
    if (failed_chains == 0)
      $display("SCAN SHIFT PASS %0d chains %0d cycles", CHAINS, CYCLES);
    else
      $display("SCAN SHIFT FAIL %0d of %0d chains", failed_chains, CHAINS);
    $finish;
  end

endmodule
