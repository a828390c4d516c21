// ----------------------------------------------------------------------------
// xcheck_tb.sv    Control outputs known after reset from X
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module xcheck_tb;

  // ==========================================================================
  // Fixed figures
  // ==========================================================================
  localparam real CORE_HALF     = 0.345;
  localparam real REG_HALF      = 2.5;
  localparam real SAMPLE_LEAD   = 0.001;
  localparam real RESET_NS      = 25.0;
  localparam int  REG_CYCLES    = 300;

  // The port reset reaches the internal reset after two rising edges of its
  // clock, and the registers take it at the third. Sampling starts with the
  // edge after that one.
  localparam int  ARM_RISES     = 3;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic          clk        = 1'b0;
  logic          clk_reg    = 1'b0;
  logic          rst_n      = 1'b0;
  logic          rst_reg_n  = 1'b0;
  logic          test_mode  = 1'b0;
  logic          scan_en    = 1'b0;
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
  // Outputs under check
  // ==========================================================================
  localparam int OUTPUTS = 5;
  localparam string NAMES [OUTPUTS] = '{"node_ready", "ray_ready", "tmax_ready", "res_valid", "reg_ack"};
  localparam bit    ON_REG [OUTPUTS] = '{0, 0, 0, 0, 1};

  wire [OUTPUTS-1:0] controls = {reg_ack, res_valid, tmax_ready, ray_ready, node_ready};

  int arm_rises;
  int core_rises = 0;
  int reg_rises  = 0;
  int samples    [OUTPUTS];
  int unknowns   [OUTPUTS];
  real first_x   [OUTPUTS];
  int ones       [OUTPUTS];
  bit done       = 1'b0;

  // The value at an edge is taken one step ahead of it, which in a netlist
  // without delays is the value that every register sees at that edge.
  task automatic sample(bit reg_domain);
    int rises;
    rises = reg_domain ? reg_rises : core_rises;
    if (rises < arm_rises)
      return;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (ON_REG[index] != reg_domain)
        continue;
      samples[index]++;
      if ($isunknown(controls[index])) begin
        unknowns[index]++;
        if (unknowns[index] == 1) begin
          first_x[index] = $realtime;
          $error("%s is %b at %0.3f ns", NAMES[index], controls[index], $realtime);
        end
      end else if (controls[index]) begin
        ones[index]++;
      end
    end
  endtask

  // ==========================================================================
  // Clocks and reset
  // ==========================================================================
  initial begin
    if (!$value$plusargs("arm_rises=%d", arm_rises))
      arm_rises = ARM_RISES;
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index]  = 0;
      unknowns[index] = 0;
      ones[index]     = 0;
      first_x[index]  = -1.0;
    end
  end

  initial begin
    while (!done) begin
      #(CORE_HALF - SAMPLE_LEAD);
      sample(1'b0);
      #(SAMPLE_LEAD);
      clk = ~clk;
      if (clk)
        core_rises++;
    end
  end

  initial begin
    while (!done) begin
      #(REG_HALF - SAMPLE_LEAD);
      sample(1'b1);
      #(SAMPLE_LEAD);
      clk_reg = ~clk_reg;
      if (clk_reg)
        reg_rises++;
    end
  end

  // Both resets fall before the first edge and are held for the minimum
  // length of the specification.
  initial begin
    #(RESET_NS);
    rst_n     = 1'b1;
    rst_reg_n = 1'b1;
    repeat (REG_CYCLES) @(posedge clk_reg);
    done = 1'b1;
    #(REG_HALF * 2);

    // ========================================================================
    // Results
    // ========================================================================
    begin
      int failed;
      failed = 0;
      for (int index = 0; index < OUTPUTS; index++) begin
        $display("OUTPUT %s %s samples %0d unknown %0d high %0d first_x %0.3f final %b",
                 NAMES[index], ON_REG[index] ? "clk_reg" : "clk", samples[index], unknowns[index],
                 ones[index], first_x[index], controls[index]);
        if (unknowns[index] != 0 || samples[index] == 0)
          failed++;
      end
      $display("EDGES clk %0d clk_reg %0d armed after %0d rises", core_rises, reg_rises, arm_rises);
      if (failed == 0)
        $display("XCHECK PASS %0d outputs", OUTPUTS);
      else begin
        $error("%0d control outputs unknown after reset", failed);
        $display("XCHECK FAIL %0d of %0d outputs", failed, OUTPUTS);
      end
    end
    $finish;
  end

endmodule
