// ----------------------------------------------------------------------------
// bta_tb_model.sv    Bit-exact box-test model and exact reference
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

package bta_tb_model;

  // The no_inline_task comments keep each function out of line in Verilator,
  // which otherwise copies its body into every process that calls it.

  // ==========================================================================
  // Constants and types
  // ==========================================================================
  localparam int     MAXW       = 2097151;
  localparam int     EXP_NEG    = -1000000;
  localparam int     EXP_POS    = 1000000;

  typedef logic [319:0]         wide_t;
  typedef logic signed [319:0]  swide_t;
  typedef logic signed [639:0]  exact_t;

  typedef struct packed {
    logic [7:0]  hit;
    logic [23:0] order;
    logic [15:0] distance;
  } result_t;

  typedef struct packed {
    logic        sign;
    logic        zero;
    logic        inf;
    logic        nan;
    logic [7:0]  expo;
    logic [23:0] mant;
  } fp_t;

  typedef enum int {AXIS_FINITE, AXIS_PARALLEL, AXIS_UNBOUNDED} axis_class_t;

  // ==========================================================================
  // Random numbers (xorshift64*), identical in every simulator
  // ==========================================================================
  function automatic logic [31:0] rng_step(inout logic [63:0] state);
    /*verilator no_inline_task*/
    logic [63:0] product;
    if (state == 64'd0)
      state = 64'h9E37_79B9_7F4A_7C15;
    state   = state ^ (state >> 12);
    state   = state ^ (state << 25);
    state   = state ^ (state >> 27);
    product = state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  // ==========================================================================
  // FP32 helpers
  // ==========================================================================

  // Subnormals are read as zero of the same sign
  function automatic fp_t fp_read(logic [31:0] x);
    /*verilator no_inline_task*/
    fp_t f;
    f.sign = x[31];
    f.expo = x[30:23];
    f.zero = (x[30:23] == 8'd0);
    f.inf  = (x[30:23] == 8'hFF) && (x[22:0] == 23'd0);
    f.nan  = (x[30:23] == 8'hFF) && (x[22:0] != 23'd0);
    f.mant = f.zero ? 24'd0 : {1'b1, x[22:0]};
    return f;
  endfunction

  function automatic bit fp_is_nan(logic [31:0] x);
    /*verilator no_inline_task*/
    return (x[30:23] == 8'hFF) && (x[22:0] != 23'd0);
  endfunction

  function automatic bit fp_is_inf(logic [31:0] x);
    /*verilator no_inline_task*/
    return (x[30:23] == 8'hFF) && (x[22:0] == 23'd0);
  endfunction

  function automatic bit fp_is_zero(logic [31:0] x);
    /*verilator no_inline_task*/
    return x[30:23] == 8'd0;
  endfunction

  // |x| < 2^k(x) for a normal x
  function automatic int fp_k(logic [31:0] x);
    /*verilator no_inline_task*/
    if (fp_is_zero(x))
      return EXP_NEG;
    return int'(x[30:23]) - 126;
  endfunction

  function automatic int imax(int a, int b);
    /*verilator no_inline_task*/
    return (a > b) ? a : b;
  endfunction

  function automatic int imin(int a, int b);
    /*verilator no_inline_task*/
    return (a < b) ? a : b;
  endfunction

  // Round sign * mag * 2^scale to FP32, nearest even. Tiny flags a result
  // below 2^-126, which the caller flushes to zero.
  function automatic void fp_round(input logic sign, input wide_t mag, input int scale,
                                   output logic [31:0] result, output bit overflow,
                                   output bit tiny);
    /*verilator no_inline_task*/
    int    msb;
    int    shift;
    int    biased;
    wide_t q;
    wide_t rest;
    wide_t half;

    overflow = 0;
    tiny     = 0;
    result   = {sign, 31'd0};
    if (mag == 0)
      return;

    msb = 319;
    while (!mag[msb])
      msb--;

    // Below 2^-126 the FP32 result lies on the subnormal grid of 2^-149,
    // and only a value that rounds up to 2^-126 escapes the flush
    if (scale + msb < -126) begin
      shift = -149 - scale;
      if (shift > 0) begin
        q    = mag >> shift;
        rest = mag & ((wide_t'(1) << shift) - 1);
        half = wide_t'(1) << (shift - 1);
        if (rest > half || (rest == half && q[0]))
          q = q + 1;
      end else begin
        q = mag << (-shift);
      end
      if (q >= (wide_t'(1) << 23)) begin
        result = {sign, 8'd1, 23'd0};
        return;
      end
      tiny = 1;
      return;
    end

    if (msb > 23) begin
      shift = msb - 23;
      q     = mag >> shift;
      rest  = mag & ((wide_t'(1) << shift) - 1);
      half  = wide_t'(1) << (shift - 1);
      if (rest > half || (rest == half && q[0]))
        q = q + 1;
      if (q[24]) begin
        q = q >> 1;
        shift++;
      end
    end else begin
      shift = msb - 23;
      q     = mag << (23 - msb);
    end

    biased = scale + shift + 23 + 127;
    if (biased >= 255) begin
      overflow = 1;
      result   = {sign, 8'hFF, 23'd0};
      return;
    end
    if (biased <= 0) begin
      tiny   = 1;
      result = {sign, 31'd0};
      return;
    end
    result = {sign, biased[7:0], q[22:0]};
  endfunction

  // FP32 value of a normal or zero x as an integer at an LSB of 2^-149
  function automatic swide_t fp_units(logic [31:0] x);
    /*verilator no_inline_task*/
    fp_t    f;
    swide_t v;
    f = fp_read(x);
    if (f.zero)
      return 0;
    v = swide_t'(f.mant) <<< (int'(f.expo) - 1);
    return f.sign ? -v : v;
  endfunction

  // D = RNE(a - b), unbounded for inf, NaN or a subnormal exact difference
  function automatic void fp_sub(input logic [31:0] a, input logic [31:0] b,
                                 output logic [31:0] diff, output bit unbounded);
    /*verilator no_inline_task*/
    swide_t exact;
    wide_t  mag;
    bit     overflow;
    bit     tiny;

    unbounded = 0;
    diff      = 32'd0;
    if (fp_is_nan(a) || fp_is_nan(b) || fp_is_inf(a) || fp_is_inf(b)) begin
      unbounded = 1;
      return;
    end

    exact = fp_units(a) - fp_units(b);
    if (exact == 0)
      return;
    mag = (exact < 0) ? wide_t'(-exact) : wide_t'(exact);
    if (mag < (wide_t'(1) << 23)) begin
      unbounded = 1;
      return;
    end
    fp_round(exact < 0, mag, -149, diff, overflow, tiny);
    if (overflow)
      unbounded = 1;
  endfunction

  // A = RNE(x * y) for finite x and y, flushed to zero below 2^-126
  function automatic void fp_mul(input logic [31:0] x, input logic [31:0] y,
                                 output logic [31:0] product, output bit unbounded);
    /*verilator no_inline_task*/
    fp_t   fx;
    fp_t   fy;
    wide_t mag;
    bit    overflow;
    bit    tiny;

    fx        = fp_read(x);
    fy        = fp_read(y);
    unbounded = 0;
    product   = 32'd0;
    if (fx.zero || fy.zero)
      return;
    mag = wide_t'(fx.mant) * wide_t'(fy.mant);
    fp_round(fx.sign ^ fy.sign, mag, int'(fx.expo) - 150 + int'(fy.expo) - 150,
             product, overflow, tiny);
    if (overflow)
      unbounded = 1;
    if (tiny)
      product = 32'd0;
  endfunction

  // floor or ceil of x * 2^s for a zero or normal x, large values clipped
  function automatic longint fp_scaled(logic [31:0] x, int s, bit ceiling);
    /*verilator no_inline_task*/
    fp_t    f;
    int     sh;
    longint mag;
    bit     inexact;

    f = fp_read(x);
    if (f.zero)
      return 0;
    sh = int'(f.expo) - 150 + s;
    if (sh >= 0) begin
      mag     = (sh > 36) ? (64'sd1 <<< 60) : (longint'(f.mant) <<< sh);
      inexact = 0;
    end else if (sh < -40) begin
      mag     = 0;
      inexact = 1;
    end else begin
      mag     = longint'(f.mant) >>> (-sh);
      inexact = (longint'(f.mant) & ((64'sd1 <<< (-sh)) - 1)) != 0;
    end
    if (!ceiling)
      return f.sign ? -(mag + inexact) : mag;
    return f.sign ? -mag : mag + inexact;
  endfunction

  function automatic int sat(longint v);
    /*verilator no_inline_task*/
    if (v > MAXW)
      return MAXW;
    if (v < -MAXW)
      return -MAXW;
    return int'(v);
  endfunction

  // sat(floor or ceil of v * 2^sh) for a 31-bit slab sum
  function automatic int shift_sat(longint v, int sh, bit ceiling);
    /*verilator no_inline_task*/
    longint r;
    if (v == 0)
      return 0;
    if (sh >= 0) begin
      if (sh >= 24)
        return (v < 0) ? -MAXW : MAXW;
      r = v <<< sh;
    end else if (sh < -48) begin
      if (ceiling)
        r = (v > 0) ? 1 : 0;
      else
        r = (v < 0) ? -1 : 0;
    end else if (!ceiling) begin
      r = v >>> (-sh);
    end else begin
      r = -((-v) >>> (-sh));
    end
    return sat(r);
  endfunction

  // Window value to the upper 16 bits of FP32, rounded toward minus infinity.
  // A saturated entry of -MAXW stands for minus infinity.
  function automatic logic [15:0] dist_code(int entry, int window_exp);
    /*verilator no_inline_task*/
    logic   sign;
    int     mag;
    int     msb;
    int     top;
    int     biased;
    bit     inexact;

    if (entry == 0)
      return 16'h0000;
    if (entry <= -MAXW)
      return 16'hFF80;
    sign = entry < 0;
    mag  = sign ? -entry : entry;
    msb  = 30;
    while (((mag >> msb) & 1) == 0)
      msb--;
    if (msb >= 7) begin
      top     = mag >> (msb - 7);
      inexact = (mag & ((1 << (msb - 7)) - 1)) != 0;
    end else begin
      top     = mag << (7 - msb);
      inexact = 0;
    end
    if (sign && inexact)
      top++;
    if (top == 256) begin
      top = 128;
      msb++;
    end
    biased = msb + window_exp - 20 + 127;
    return {sign, biased[7:0], top[6:0]};
  endfunction

  // ==========================================================================
  // Box test of one ray against one node
  // ==========================================================================
  function automatic bit ray_is_nan(logic [255:0] ray);
    /*verilator no_inline_task*/
    for (int f = 0; f < 8; f++)
      if (fp_is_nan(ray[32*f +: 32]))
        return 1;
    return 0;
  endfunction

  function automatic logic [23:0] identity_order();
    /*verilator no_inline_task*/
    logic [23:0] order;
    for (int j = 0; j < 8; j++)
      order[3*j +: 3] = j[2:0];
    return order;
  endfunction

  // True when child a sorts after child b
  function automatic bit key_after(bit hit_a, int entry_a, int index_a,
                                   bit hit_b, int entry_b, int index_b);
    /*verilator no_inline_task*/
    int ka;
    int kb;
    if (hit_a != hit_b)
      return hit_b;
    ka = hit_a ? entry_a : 0;
    kb = hit_b ? entry_b : 0;
    if (ka != kb)
      return ka > kb;
    return index_a > index_b;
  endfunction

  function automatic result_t box_test(logic [511:0] node, logic [255:0] ray);
    /*verilator no_inline_task*/
    int first_entry;
    return box_test_entry(node, ray, first_entry);
  endfunction

  // first_entry is the window entry of the first child in the order
  function automatic result_t box_test_entry(input logic [511:0] node, input logic [255:0] ray,
                                             output int first_entry);
    /*verilator no_inline_task*/
    result_t     res;
    axis_class_t cls[3];
    int          axis_exp[3];
    longint      xl[3];
    longint      xh[3];
    longint      yl[3];
    longint      yh[3];
    bit          d_negative[3];
    logic [31:0] tmin;
    logic [31:0] tmax;
    int          kt;
    int          emax;
    int          ew;
    int          tmin_w;
    int          tmax_w;
    int          entry[8];
    bit          hit[8];
    int          order[8];

    res.hit      = 8'd0;
    res.order    = identity_order();
    res.distance = 16'h7F80;
    first_entry  = 0;
    if (ray_is_nan(ray))
      return res;

    // Transform and local exponent per axis
    for (int a = 0; a < 3; a++) begin
      logic [31:0] p;
      logic [31:0] o;
      logic [31:0] d;
      logic [31:0] diff;
      logic [31:0] prod;
      int          e;
      bit          unbounded;
      longint      xf;

      p             = node[32*a +: 32];
      e             = int'(node[96 + 8*a +: 8]);
      o             = ray[32*a +: 32];
      d             = ray[96 + 32*a +: 32];
      d_negative[a] = d[31] && !fp_is_zero(d);
      axis_exp[a]   = 0;
      xl[a]         = 0;
      xh[a]         = 0;
      yl[a]         = 0;
      yh[a]         = 0;

      fp_sub(p, o, diff, unbounded);
      if (unbounded) begin
        cls[a] = AXIS_UNBOUNDED;
        continue;
      end

      if (fp_is_inf(d)) begin
        cls[a]      = AXIS_PARALLEL;
        axis_exp[a] = imax(imax(fp_k(diff), e - 119), -100);
        xf          = fp_scaled(diff, 20 - axis_exp[a], 0);
        yl[a]       = fp_scaled(32'h3F80_0000, e - 127 + 28 - axis_exp[a], 0);
        yh[a]       = fp_scaled(32'h3F80_0000, e - 127 + 28 - axis_exp[a], 1);
      end else begin
        fp_mul(diff, d, prod, unbounded);
        if (unbounded) begin
          cls[a] = AXIS_UNBOUNDED;
          continue;
        end
        cls[a]      = AXIS_FINITE;
        axis_exp[a] = imax(imax(fp_k(prod),
                                fp_is_zero(d) ? EXP_NEG : int'(d[30:23]) + e - 245), -100);
        xf          = fp_scaled(prod, 20 - axis_exp[a], 0);
        yl[a]       = fp_scaled(d, e - 127 + 28 - axis_exp[a], 0);
        yh[a]       = fp_scaled(d, e - 127 + 28 - axis_exp[a], 1);
      end
      xl[a] = xf - 1;
      xh[a] = xf + 2;
    end

    // Window exponent
    tmin = ray[223:192];
    tmax = ray[255:224];
    if (fp_is_inf(tmin) || fp_is_inf(tmax))
      kt = EXP_POS;
    else
      kt = imax(fp_k(tmin), fp_k(tmax));
    emax = EXP_NEG;
    for (int a = 0; a < 3; a++)
      if (cls[a] == AXIS_FINITE)
        emax = imax(emax, axis_exp[a]);
    if (emax == EXP_NEG)
      emax = EXP_POS;
    ew = imin(kt, emax);
    if (ew == EXP_POS)
      ew = 0;
    ew = imin(imax(ew, -96), 96);

    // Interval
    if (fp_is_inf(tmin))
      tmin_w = tmin[31] ? -MAXW : MAXW;
    else
      tmin_w = sat(fp_scaled(tmin, 20 - ew, 0));
    if (fp_is_inf(tmax))
      tmax_w = tmax[31] ? -MAXW : MAXW;
    else
      tmax_w = sat(fp_scaled(tmax, 20 - ew, 1));

    // Children
    for (int i = 0; i < 8; i++) begin
      int  child_entry;
      int  child_exit;
      bit  pass;
      child_entry = tmin_w;
      child_exit  = tmax_w;
      pass        = 1;
      for (int a = 0; a < 3; a++) begin
        longint qlo;
        longint qhi;
        longint qnear;
        longint qfar;
        int     near;
        int     far;
        qlo = longint'(node[128 + 48*i + 8*a +: 8]);
        qhi = longint'(node[128 + 48*i + 24 + 8*a +: 8]);
        near = -MAXW;
        far  = MAXW;
        if (cls[a] == AXIS_FINITE) begin
          qnear = d_negative[a] ? qhi : qlo;
          qfar  = d_negative[a] ? qlo : qhi;
          near  = shift_sat(xl[a] * 256 + qnear * yl[a], axis_exp[a] - ew - 8, 0);
          far   = shift_sat(xh[a] * 256 + qfar * yh[a], axis_exp[a] - ew - 8, 1);
        end else if (cls[a] == AXIS_PARALLEL) begin
          if (!((xl[a] * 256 + qlo * yl[a] <= 0) && (xh[a] * 256 + qhi * yh[a] >= 0)))
            pass = 0;
        end
        child_entry = imax(child_entry, near);
        child_exit  = imin(child_exit, far);
      end
      hit[i]   = node[120 + i] && pass && (child_entry <= child_exit);
      entry[i] = child_entry;
      res.hit[i] = hit[i];
    end

    // Order: hits by entry, then misses, ties by index
    for (int i = 0; i < 8; i++)
      order[i] = i;
    for (int i = 1; i < 8; i++) begin
      int j;
      int moving;
      moving = order[i];
      j      = i - 1;
      while (j >= 0 && key_after(hit[order[j]], entry[order[j]], order[j],
                                 hit[moving], entry[moving], moving)) begin
        order[j + 1] = order[j];
        j--;
      end
      order[j + 1] = moving;
    end
    for (int j = 0; j < 8; j++)
      res.order[3*j +: 3] = order[j][2:0];
    first_entry = entry[order[0]];
    if (hit[order[0]])
      res.distance = dist_code(entry[order[0]], ew);
    return res;
  endfunction

  // ==========================================================================
  // Exact reference over the given inputs
  // ==========================================================================
  // Positions are integers at an LSB of 2^-149 and parameters at 2^-298, which
  // holds every FP32 product exactly. It returns 0 when the ray or node carries
  // an infinite position or a NaN, where no exact value exists.
  function automatic exact_t times_plane(exact_t value, int q);
    /*verilator no_inline_task*/
    exact_t sum;
    sum = 0;
    for (int b = 0; b < 8; b++)
      if (q[b])
        sum = sum + (value <<< b);
    return sum;
  endfunction

  function automatic bit exact_test(input logic [511:0] node, input logic [255:0] ray,
                                    output logic [7:0] hit, output logic [7:0] entry_finite,
                                    output logic [8*640-1:0] entry_all);
    /*verilator no_inline_task*/
    logic [31:0] tmin;
    logic [31:0] tmax;
    bit          tmin_free;
    bit          tmax_free;
    exact_t      tmin_x;
    exact_t      tmax_x;
    bit          parallel[3];
    exact_t      offset[3];
    exact_t      step[3];

    hit          = 8'd0;
    entry_finite = 8'd0;
    entry_all    = '0;
    if (ray_is_nan(ray))
      return 0;
    for (int a = 0; a < 3; a++)
      if (fp_is_inf(node[32*a +: 32]) || fp_is_nan(node[32*a +: 32]) ||
          fp_is_inf(ray[32*a +: 32]))
        return 0;

    tmin      = ray[223:192];
    tmax      = ray[255:224];
    tmin_free = fp_is_inf(tmin) && tmin[31];
    tmax_free = fp_is_inf(tmax) && !tmax[31];
    if (fp_is_inf(tmin) && !tmin[31])
      return 0;
    if (fp_is_inf(tmax) && tmax[31])
      return 0;
    tmin_x = exact_t'(fp_units(tmin)) <<< 149;
    tmax_x = exact_t'(fp_units(tmax)) <<< 149;

    // Plane q of axis a sits at offset + q * step: p - o at 2^-149, or its
    // parameter (p - o) * d at 2^-298 on a finite axis
    for (int a = 0; a < 3; a++) begin
      int          e;
      logic [31:0] d;
      exact_t      inverse;
      e           = int'(node[96 + 8*a +: 8]);
      d           = ray[96 + 32*a +: 32];
      parallel[a] = fp_is_inf(d);
      offset[a]   = exact_t'(fp_units(node[32*a +: 32])) - exact_t'(fp_units(ray[32*a +: 32]));
      step[a]     = exact_t'(1) <<< (e + 22);
      if (!parallel[a]) begin
        inverse   = exact_t'(fp_units(d));
        offset[a] = offset[a] * inverse;
        step[a]   = inverse <<< (e + 22);
      end
    end

    for (int i = 0; i < 8; i++) begin
      bit     pass;
      bit     entry_bounded;
      bit     exit_bounded;
      bit     empty;
      exact_t child_entry;
      exact_t child_exit;

      pass          = node[120 + i];
      empty         = 0;
      entry_bounded = !tmin_free;
      exit_bounded  = !tmax_free;
      child_entry   = tmin_x;
      child_exit    = tmax_x;
      for (int a = 0; a < 3; a++) begin
        exact_t lo;
        exact_t hi;
        exact_t near;
        exact_t far;
        int     qlo;
        int     qhi;
        qlo = int'(node[128 + 48*i + 8*a +: 8]);
        qhi = int'(node[128 + 48*i + 24 + 8*a +: 8]);
        if (qlo > qhi)
          empty = 1;
        lo = offset[a] + times_plane(step[a], qlo);
        hi = offset[a] + times_plane(step[a], qhi);
        if (parallel[a]) begin
          if (!(lo <= 0 && hi >= 0))
            pass = 0;
        end else begin
          near = (lo < hi) ? lo : hi;
          far  = (lo < hi) ? hi : lo;
          if (!entry_bounded || near > child_entry)
            child_entry = near;
          if (!exit_bounded || far < child_exit)
            child_exit = far;
          entry_bounded = 1;
          exit_bounded  = 1;
        end
      end
      if (pass && !empty && (!entry_bounded || !exit_bounded || child_entry <= child_exit))
        hit[i] = 1;
      entry_finite[i]         = entry_bounded;
      entry_all[640*i +: 640] = child_entry;
    end
    return 1;
  endfunction

  // res_dist as an exact value at an LSB of 2^-298
  function automatic exact_t dist_exact(logic [15:0] code);
    /*verilator no_inline_task*/
    exact_t v;
    if (code[14:7] == 8'd0)
      return 0;
    v = exact_t'({1'b1, code[6:0]}) <<< (int'(code[14:7]) + 164);
    return code[15] ? -v : v;
  endfunction

endpackage
