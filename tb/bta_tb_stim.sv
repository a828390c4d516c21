// ----------------------------------------------------------------------------
// bta_tb_stim.sv    Random nodes, rays and intervals for the bench
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

package bta_tb_stim;

  // The no_inline_task comments keep each function out of line in Verilator,
  // which otherwise copies its body into every process that calls it.

  import bta_tb_model::*;

  typedef enum int {RAY_NORMAL, RAY_AXIS, RAY_WILD} ray_style_t;
  typedef enum int {NODE_NORMAL, NODE_GRID, NODE_WILD} node_style_t;

  // ==========================================================================
  // Draws
  // ==========================================================================
  function automatic int stim_range(inout logic [63:0] state, input int low, input int high);
    /*verilator no_inline_task*/
    return low + int'(rng_step(state) % (high - low + 1));
  endfunction

  function automatic bit stim_chance(inout logic [63:0] state, input int percent);
    /*verilator no_inline_task*/
    return (rng_step(state) % 100) < percent;
  endfunction

  function automatic real stim_real(inout logic [63:0] state, input real low, input real high);
    /*verilator no_inline_task*/
    return low + (high - low) * (real'(rng_step(state)) / 4294967296.0);
  endfunction

  // ==========================================================================
  // Values
  // ==========================================================================
  // Stimulus values only, so truncation of the FP64 mantissa is fine
  function automatic logic [31:0] fp32_of(real value);
    /*verilator no_inline_task*/
    logic [63:0] field;
    int          expo;
    if (value == 0.0)
      return 32'd0;
    field = $realtobits(value);
    expo = int'(field[62:52]) - 1023 + 127;
    if (expo >= 255)
      return {field[63], 8'hFF, 23'd0};
    if (expo <= 0)
      return {field[63], 31'd0};
    return {field[63], expo[7:0], field[51:29]};
  endfunction

  function automatic logic [31:0] rand_fp_bits(inout logic [63:0] state);
    /*verilator no_inline_task*/
    logic [31:0] value;
    value = rng_step(state);
    case (rng_step(state) % 10)
      0: value[30:23] = 8'hFF;
      1: value[30:23] = 8'h00;
      2: value[30:23] = 8'(stim_range(state, 100, 150));
      default: value[30:23] = 8'(stim_range(state, 110, 140));
    endcase
    return value;
  endfunction

  function automatic logic [511:0] gen_node(inout logic [63:0] state, input node_style_t style);
    /*verilator no_inline_task*/
    logic [511:0] node;
    node = '0;
    for (int a = 0; a < 3; a++) begin
      case (style)
        NODE_GRID: begin
          node[32*a +: 32]      = 32'hC180_0000;
          node[96 + 8*a +: 8]   = 8'd124;
        end
        NODE_WILD: begin
          if (stim_chance(state, 90))
            node[32*a +: 32] = fp32_of(stim_real(state, -16.0, 0.0));
          else
            node[32*a +: 32] = rand_fp_bits(state);
          if (stim_chance(state, 80))
            node[96 + 8*a +: 8] = 8'(stim_range(state, 118, 130));
          else
            node[96 + 8*a +: 8] = 8'(rng_step(state));
        end
        default: begin
          node[32*a +: 32]      = fp32_of(real'(stim_range(state, -4096, 0)) / 256.0);
          node[96 + 8*a +: 8]   = 8'(stim_range(state, 123, 125));
        end
      endcase
    end
    for (int i = 0; i < 8; i++)
      node[120 + i] = stim_chance(state, 85);
    for (int i = 0; i < 8; i++)
      for (int a = 0; a < 3; a++) begin
        int low;
        int high;
        if (style == NODE_GRID) begin
          low  = 16 * stim_range(state, 0, 15);
          high = 16 * stim_range(state, 0, 15) + 15;
        end else begin
          low  = stim_range(state, 0, 255);
          high = stim_range(state, 0, 255);
        end
        if (low > high && !stim_chance(state, 4)) begin
          int swap;
          swap = low;
          low  = high;
          high = swap;
        end
        if (stim_chance(state, 4))
          high = low;
        node[128 + 48*i + 8*a +: 8]      = 8'(low);
        node[128 + 48*i + 24 + 8*a +: 8] = 8'(high);
      end
    return node;
  endfunction

  // Inverse direction of an axis whose direction component is zero,
  // subnormal, tiny or huge
  function automatic logic [31:0] special_inverse(inout logic [63:0] state);
    /*verilator no_inline_task*/
    logic sign;
    sign = rng_step(state) % 2;
    case (rng_step(state) % 8)
      0, 1: return {sign, 8'hFF, 23'd0};
      2:    return {sign, 8'(stim_range(state, 253, 254)), 23'(rng_step(state))};
      3:    return {sign, 8'(stim_range(state, 200, 230)), 23'(rng_step(state))};
      4:    return {sign, 8'(stim_range(state, 150, 170)), 23'(rng_step(state))};
      5:    return {sign, 8'h00, 23'(rng_step(state))};
      6:    return {sign, 31'd0};
      default: return {sign, 8'(stim_range(state, 1, 20)), 23'(rng_step(state))};
    endcase
  endfunction

  function automatic logic [255:0] gen_ray(inout logic [63:0] state, input ray_style_t style);
    /*verilator no_inline_task*/
    logic [255:0] ray;
    real          origin[3];
    real          target[3];
    real          direction;
    real          tmin;
    real          tmax;
    ray = '0;
    if (style == RAY_WILD) begin
      for (int f = 0; f < 8; f++)
        if (stim_chance(state, 85))
          ray[32*f +: 32] = fp32_of(stim_real(state, -40.0, 40.0));
        else
          ray[32*f +: 32] = rand_fp_bits(state);
      return ray;
    end
    for (int a = 0; a < 3; a++) begin
      origin[a] = real'(stim_range(state, -24 * 64, 24 * 64)) / 64.0;
      target[a] = stim_real(state, -14.0, 14.0);
      direction = target[a] - origin[a];
      if (direction > -0.001 && direction < 0.001)
        direction = 0.001;
      ray[32*a +: 32]      = fp32_of(origin[a]);
      ray[96 + 32*a +: 32] = fp32_of(1.0 / direction);
    end
    if (style == RAY_AXIS) begin
      for (int a = 0; a < 3; a++)
        if (stim_chance(state, 45)) begin
          ray[96 + 32*a +: 32] = special_inverse(state);
          case (rng_step(state) % 4)
            0: ray[32*a +: 32] = fp32_of(-16.0 + 2.0 * real'(stim_range(state, 0, 16)));
            1: ray[32*a +: 32] = fp32_of(-16.0 + 2.0 * real'(stim_range(state, 0, 16))) + 1;
            2: ray[32*a +: 32] = fp32_of(stim_real(state, -16.0, 16.0));
            default: ;
          endcase
        end
    end
    case (rng_step(state) % 8)
      0:       tmin = -stim_real(state, 0.0, 4.0);
      1:       tmin = stim_real(state, 0.0, 20.0);
      default: tmin = 0.0;
    endcase
    case (rng_step(state) % 6)
      0:       tmax = stim_real(state, 0.0, 5.0);
      1:       tmax = stim_real(state, 5.0, 60.0);
      2:       tmax = stim_real(state, 60.0, 1.0e6);
      default: tmax = 1.0e30;
    endcase
    ray[223:192] = fp32_of(tmin);
    ray[255:224] = (tmax >= 1.0e30) ? 32'h7F80_0000 : fp32_of(tmax);
    if (stim_chance(state, 3))
      ray[223:192] = 32'hFF80_0000;
    if (stim_chance(state, 2))
      ray[32 * stim_range(state, 0, 7) +: 32] = {1'b0, 8'hFF, 23'(rng_step(state) | 1)};
    return ray;
  endfunction

  function automatic logic [63:0] gen_interval(inout logic [63:0] state);
    /*verilator no_inline_task*/
    logic [255:0] ray;
    ray = gen_ray(state, RAY_NORMAL);
    return ray[255:192];
  endfunction

  // ==========================================================================
  // Ladder nodes and rays
  // ==========================================================================
  // Child i spans x from about 32i to 32i + 24, and y and z from -8 to 8. A
  // ladder ray runs along x near the y and z axes, so the children it hits
  // and its entry distance depend on its origin, tmin and tmax alike.
  function automatic logic [511:0] gen_ladder_node(inout logic [63:0] state);
    /*verilator no_inline_task*/
    logic [511:0] node;
    node          = '0;
    node[63:32]   = 32'hC100_0000;
    node[95:64]   = 32'hC100_0000;
    node[103:96]  = 8'd127;
    node[111:104] = 8'd127;
    node[119:112] = 8'd127;
    for (int i = 0; i < 8; i++) begin
      node[120 + i]                = stim_chance(state, 90);
      node[128 + 48*i +: 8]        = 8'(32 * i + stim_range(state, 0, 6));
      node[128 + 48*i + 8 +: 8]    = 8'd0;
      node[128 + 48*i + 16 +: 8]   = 8'd0;
      node[128 + 48*i + 24 +: 8]   = 8'(32 * i + stim_range(state, 18, 24));
      node[128 + 48*i + 32 +: 8]   = 8'd16;
      node[128 + 48*i + 40 +: 8]   = 8'd16;
    end
    return node;
  endfunction

  function automatic logic [63:0] gen_ladder_interval(inout logic [63:0] state);
    /*verilator no_inline_task*/
    int tmin;
    int tmax;
    tmin = stim_chance(state, 10) ? 0 : stim_range(state, 0, 240);
    case (rng_step(state) % 10)
      0:       return {32'h7F80_0000, fp32_of(real'(tmin))};
      1:       tmax = tmin - stim_range(state, 1, 16);
      default: tmax = tmin + stim_range(state, 0, 120);
    endcase
    return {fp32_of(real'(tmax)), fp32_of(real'(tmin))};
  endfunction

  function automatic logic [255:0] gen_ladder_ray(inout logic [63:0] state);
    /*verilator no_inline_task*/
    logic [255:0] ray;
    ray          = '0;
    ray[31:0]    = fp32_of(-real'(stim_range(state, 0, 64)) / 4.0);
    ray[63:32]   = fp32_of(real'(stim_range(state, -8, 8)) / 4.0);
    ray[95:64]   = fp32_of(real'(stim_range(state, -8, 8)) / 4.0);
    case (rng_step(state) % 4)
      0:       ray[127:96] = 32'h3F00_0000;
      1:       ray[127:96] = 32'h4000_0000;
      default: ray[127:96] = 32'h3F80_0000;
    endcase
    ray[159:128] = stim_chance(state, 50) ? 32'h4480_0000 : 32'hC480_0000;
    ray[191:160] = stim_chance(state, 50) ? 32'h4480_0000 : 32'hC480_0000;
    ray[255:192] = gen_ladder_interval(state);
    return ray;
  endfunction

  function automatic ray_style_t mixed_style(inout logic [63:0] state);
    /*verilator no_inline_task*/
    case (rng_step(state) % 10)
      0, 1, 2: return RAY_AXIS;
      3:       return RAY_WILD;
      default: return RAY_NORMAL;
    endcase
  endfunction

endpackage
