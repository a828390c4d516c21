// ----------------------------------------------------------------------------
// bta_clock_gating_tb.sv    SRAM macro clock gating checks around bta_tb
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module bta_clock_gating_tb;

  localparam int MACROS = 18;

  bta_tb bench ();

  // ==========================================================================
  // Macro pins
  // ==========================================================================
  wire [MACROS-1:0] macro_clk;
  wire [MACROS-1:0] macro_ce;
  string            macro_name [MACROS];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar f = 0; f < 4; f++) begin : g_field
      assign macro_clk[4 * b + f] = bench.dut.u_ray_store.g_bank[b].g_field[f].u_ram.u_macro.clk;
      assign macro_ce[4 * b + f]  = bench.dut.u_ray_store.g_bank[b].g_field[f].u_ram.u_macro.ce_in;
    end
  end

  assign macro_clk[16] = bench.dut.u_node_queue.u_ram_low.u_macro.clk;
  assign macro_ce[16]  = bench.dut.u_node_queue.u_ram_low.u_macro.ce_in;
  assign macro_clk[17] = bench.dut.u_node_queue.u_ram_high.u_macro.clk;
  assign macro_ce[17]  = bench.dut.u_node_queue.u_ram_high.u_macro.ce_in;

  initial begin
    for (int b = 0; b < 4; b++)
      for (int f = 0; f < 4; f++)
        macro_name[4 * b + f] = $sformatf("u_ray_store.g_bank[%0d].g_field[%0d]", b, f);
    macro_name[16] = "u_node_queue.u_ram_low";
    macro_name[17] = "u_node_queue.u_ram_high";
  end

  // ==========================================================================
  // Cycle state
  // ==========================================================================
  // The cycle of a rising edge of clk runs from the falling edge before it to
  // the falling edge after it. Enables are taken at the end of the low phase,
  // where the gate latch and the macro take them.
  logic [MACROS-1:0] ce_low       = 'x;
  logic              scan_low     = 1'bx;
  logic [MACROS-1:0] ce_edge      = 'x;
  logic              scan_edge    = 1'bx;
  logic [MACROS-1:0] armed        = '0;
  logic [MACROS-1:0] started      = '0;
  realtime           edge_time    = 0.0;
  longint            all_edges    = 0;
  int                rises        [MACROS];
  int                unknown_rises[MACROS];
  realtime           rise_time    [MACROS];

  // Totals
  longint core_edges   [MACROS];
  longint enabled_edges[MACROS];
  longint clocked_edges[MACROS];
  int     errors       [MACROS];

  initial
    for (int m = 0; m < MACROS; m++) begin
      rises[m]         = 0;
      unknown_rises[m] = 0;
      core_edges[m]    = 0;
      enabled_edges[m] = 0;
      clocked_edges[m] = 0;
      errors[m]        = 0;
    end

  // The first error also counts once in the total of bta_tb, so that its
  // verdict line and the exit status show the failure. Adding every error
  // there would use up the message budget of its own checks.
  int gating_errors = 0;
  int shown[string];

  function automatic void count_error(int m);
    if (gating_errors == 0)
      bench.error_count++;
    gating_errors++;
    errors[m]++;
  endfunction

  task automatic violation(int m, string what, string detail = "");
    string key;
    key = {macro_name[m], what};
    count_error(m);
    if (!shown.exists(key))
      shown[key] = 0;
    if (shown[key] < 3)
      $error("gating: %s %s%s, cycle %0d, edge at %0.3f ns", macro_name[m], what, detail,
             bench.cycle, edge_time);
    shown[key]++;
  endtask

  // ==========================================================================
  // Enable tracking
  // ==========================================================================
  // A change seen while clk is low replaces the sample. The registered enable
  // changes right after the rising edge, when clk already reads 1.
  for (genvar m = 0; m < MACROS; m++) begin : g_watch
    always @(macro_ce[m])
      if (bench.clk === 1'b0)
        ce_low[m] = macro_ce[m];

    always @(posedge macro_clk[m])
      if (macro_clk[m] === 1'b1) begin
        rises[m]++;
        rise_time[m] = $realtime;
      end else
        unknown_rises[m]++;
  end

  always @(bench.dut.scan_en)
    if (bench.clk === 1'b0)
      scan_low = bench.dut.scan_en;

  // ==========================================================================
  // Core edges
  // ==========================================================================
  always @(posedge bench.clk) begin
    edge_time = $realtime;
    all_edges++;
    ce_edge   = ce_low;
    scan_edge = scan_low;
    for (int m = 0; m < MACROS; m++)
      armed[m] = !$isunknown({ce_edge[m], scan_edge});
  end

  always @(negedge bench.clk) begin
    // Close the cycle
    for (int m = 0; m < MACROS; m++) begin
      if (armed[m])
        check_cycle(m);
      else if (started[m])
        violation(m, "ce_in or scan_en unknown");
      rises[m]         = 0;
      unknown_rises[m] = 0;
    end

    // Open the next one
    ce_low   = macro_ce;
    scan_low = bench.dut.scan_en;
  end

  task automatic check_cycle(int m);
    logic open;
    open       = ce_edge[m] | scan_edge;
    started[m] = 1'b1;
    core_edges[m]++;
    if (ce_edge[m])
      enabled_edges[m]++;
    if (rises[m] > 0)
      clocked_edges[m]++;

    if (unknown_rises[m] > 0)
      violation(m, "clock pin went unknown");
    if (rises[m] > 0 && !open)
      violation(m, "clocked with ce_in low");
    if (rises[m] == 0 && ce_edge[m])
      violation(m, "ce_in high but not clocked");
    if (rises[m] == 0 && !ce_edge[m] && scan_edge)
      violation(m, "scan_en high but not clocked");
    if (rises[m] > 1)
      violation(m, "clocked more than once in one cycle", $sformatf(" (%0d)", rises[m]));
    if (rises[m] == 1 && rise_time[m] != edge_time)
      violation(m, "clocked off the core edge", $sformatf(" (at %0.3f ns)", rise_time[m]));
  endtask

  // ==========================================================================
  // Faults for the failing run
  // ==========================================================================
  // Each fault sits on its own macro, and each check must report at least one
  // of them. Shift mode opens every gate, so it gets a window of its own.
`ifdef BTA_GATING_BAD
  logic double_clk = 1'b0;

  always @(posedge bench.clk) begin
    double_clk = 1'b1;
    #(bench.clk_half_ns / 4.0) double_clk = 1'b0;
    #(bench.clk_half_ns / 4.0) double_clk = 1'b1;
    #(bench.clk_half_ns / 4.0) double_clk = 1'b0;
  end

  initial begin
    @(posedge bench.rst_n);
    repeat (20) @(negedge bench.clk);

    // Gates held open and shut, pins off the edge, doubled and unknown
    force bench.dut.u_node_queue.u_ram_gate.u_icg.ENA = 1'b1;
    force bench.dut.u_ray_store.g_bank[2].u_tmax_ram_gate.u_icg.ENA = 1'b0;
    force bench.dut.u_ray_store.g_bank[0].g_field[1].u_ram.u_macro.clk = ~bench.clk;
    force bench.dut.u_ray_store.g_bank[1].g_field[1].u_ram.u_macro.clk = double_clk;
    force bench.dut.u_ray_store.g_bank[3].g_field[1].u_ram.u_macro.clk = 1'bx;
    force bench.dut.u_ray_store.g_bank[3].g_field[3].u_ram.u_macro.ce_in = 1'bx;
    repeat (5) @(negedge bench.clk);
    release bench.dut.u_ray_store.g_bank[3].g_field[1].u_ram.u_macro.clk;
    release bench.dut.u_ray_store.g_bank[3].g_field[3].u_ram.u_macro.ce_in;
    repeat (2000) @(negedge bench.clk);

    // Released in the high phase, because a release at the falling edge made
    // an unknown edge on the pin driven by the inverted clock.
    @(posedge bench.clk);
    release bench.dut.u_node_queue.u_ram_gate.u_icg.ENA;
    release bench.dut.u_ray_store.g_bank[2].u_tmax_ram_gate.u_icg.ENA;
    release bench.dut.u_ray_store.g_bank[0].g_field[1].u_ram.u_macro.clk;
    release bench.dut.u_ray_store.g_bank[1].g_field[1].u_ram.u_macro.clk;

    // Shift mode with one gate kept shut. Its output is forced, because a
    // force on the SE pin of the cell also held the shared scan_en low.
    repeat (20) @(negedge bench.clk);
    force bench.dut.scan_en = 1'b1;
    force bench.dut.u_ray_store.g_bank[1].tmax_ram_clk = 1'b0;
    repeat (50) @(negedge bench.clk);
    release bench.dut.scan_en;
    release bench.dut.u_ray_store.g_bank[1].tmax_ram_clk;
  end
`endif

  // ==========================================================================
  // Duty report and verdict
  // ==========================================================================
  // bta_tb prints its own verdict before it ends the run, so the verdict is
  // repeated as the last line, after the report.
  function automatic string padded(string text, int width);
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
  endfunction

  final begin
    longint most_edges;
    longint all_clocked;
    real    duty;
    real    mean_duty;
    string  lowest;
    string  highest;
    real    low_duty;
    real    high_duty;
    int     low_macro;
    int     high_macro;

    most_edges  = 0;
    all_clocked = 0;
    low_duty    = 2.0;
    high_duty   = -1.0;
    low_macro   = 0;
    high_macro  = 0;
    for (int m = 0; m < MACROS; m++) begin
      if (core_edges[m] == 0) begin
        count_error(m);
        $error("gating: %s never checked", macro_name[m]);
      end
      duty = (core_edges[m] > 0) ? real'(clocked_edges[m]) / real'(core_edges[m]) : 0.0;
      $display("gating: %s edges %8d  enabled %8d  clocked %8d  duty %7.3f%%  errors %0d",
               padded(macro_name[m], 34), core_edges[m], enabled_edges[m], clocked_edges[m],
               100.0 * duty, errors[m]);
      if (duty < low_duty) begin
        low_duty  = duty;
        low_macro = m;
      end
      if (duty > high_duty) begin
        high_duty  = duty;
        high_macro = m;
      end
      if (core_edges[m] > most_edges)
        most_edges = core_edges[m];
      all_clocked += clocked_edges[m];
    end
    mean_duty = (most_edges > 0) ? real'(all_clocked) / real'(MACROS * most_edges) : 0.0;
    lowest    = $sformatf("%0.3f%% (%s)", 100.0 * low_duty, macro_name[low_macro]);
    highest   = $sformatf("%0.3f%% (%s)", 100.0 * high_duty, macro_name[high_macro]);
    $display("gating: %0d macros over %0d of %0d core edges, mean duty %0.3f%%, lowest %s, highest %s, %0d errors",
             MACROS, most_edges, all_edges, 100.0 * mean_duty, lowest, highest, gating_errors);

    if (bench.error_count == 0)
      $display("BENCH PASS");
    else if (gating_errors == 0)
      $display("BENCH FAIL (%0d errors)", bench.error_count);
    else
      $display("BENCH FAIL (%0d errors, %0d of them in clock gating)",
               bench.error_count - 1 + gating_errors, gating_errors);
  end

endmodule
