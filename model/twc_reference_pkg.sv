// -----------------------------------------------------------------------------
// twc_reference_pkg.sv    Bit-exact reference model of the correction lane
// -----------------------------------------------------------------------------

package twc_reference_pkg;

  // ---------------------------------------------------------------------------
  // Ring protocol and register map
  // ---------------------------------------------------------------------------

  localparam logic [3:0] OP_READ        = 4'h1;
  localparam logic [3:0] OP_WRITE       = 4'h2;
  localparam logic [3:0] OP_COEF_UPDATE = 4'h3;
  localparam logic [3:0] OP_PARAM_WRITE = 4'h4;

  localparam logic [3:0] STATUS_DONE    = 4'd0;
  localparam logic [3:0] STATUS_ERROR   = 4'd1;
  localparam logic [3:0] STATUS_ABORTED = 4'd2;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h001;
  localparam logic [11:0] REG_CONTROL      = 12'h002;
  localparam logic [11:0] REG_BIST_START   = 12'h003;
  localparam logic [11:0] REG_COEF_STAGE0  = 12'h004;
  localparam logic [11:0] REG_RX_MALFORMED = 12'h010;
  localparam logic [11:0] REG_RX_DROPPED   = 12'h014;
  localparam logic [11:0] REG_OUT_DROPPED  = 12'h018;
  localparam logic [11:0] REG_HIT_COUNT    = 12'h019;
  localparam logic [11:0] REG_PHASE0       = 12'h020;
  localparam logic [11:0] REG_BIST_RESULT0 = 12'h030;

  localparam logic [31:0] ID_VALUE        = 32'h5457_4301;
  localparam int          CONTROL_RESET   = 4;

  localparam int STATUS_BIST_RUNNING = 0;
  localparam int STATUS_BIST_DONE    = 1;
  localparam int STATUS_BIST_FAILED  = 2;
  localparam int STATUS_IDENTITY     = 3;

  // ---------------------------------------------------------------------------
  // Field access
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] make_hit(logic [9:0] channel, logic [12:0] arrival, logic [8:0] tot);
    return {channel, arrival, tot};
  endfunction

  function automatic logic [9:0] hit_channel(logic [31:0] hit);
    return hit[31:22];
  endfunction

  function automatic logic [12:0] hit_time(logic [31:0] hit);
    return hit[21:9];
  endfunction

  function automatic logic [8:0] hit_tot(logic [31:0] hit);
    return hit[8:0];
  endfunction

  function automatic logic [31:0] make_param(logic [15:0] offset, logic [10:0] gain, logic [3:0] group,
                                             logic reference);
    return {offset, gain, group, reference};
  endfunction

  function automatic logic [63:0] make_coef(logic [15:0] c3, logic [15:0] c2, logic [15:0] c1, logic [15:0] c0);
    return {c3, c2, c1, c0};
  endfunction

  function automatic int param_group(logic [31:0] param);
    return int'(param[4:1]);
  endfunction

  function automatic bit param_reference(logic [31:0] param);
    return param[0];
  endfunction

  // ---------------------------------------------------------------------------
  // Arithmetic
  // ---------------------------------------------------------------------------

  // Every value is widened to longint before it is combined, because a single
  // unsigned operand would make the whole expression unsigned.
  function automatic longint signed16(logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint horner_walk(logic [63:0] coef, logic [7:0] x);
    longint c3 = signed16(coef[63:48]);
    longint c2 = signed16(coef[47:32]);
    longint c1 = signed16(coef[31:16]);
    longint c0 = signed16(coef[15:0]);
    longint xv = longint'(x);
    longint a1;
    longint a2;

    a1 = ((c3 * xv) >>> 8) + c2;
    a2 = ((a1 * xv) >>> 8) + c1;
    return ((a2 * xv) >>> 8) + c0;
  endfunction

  function automatic logic [20:0] base_time(logic [31:0] hit, logic [63:0] coef, logic [31:0] param);
    longint arrival = longint'(hit_time(hit));
    longint offset  = signed16(param[31:16]);
    longint walk    = horner_walk(coef, hit[7:0]);
    longint base    = arrival * 256 - walk - offset * 32;
    return base[20:0];
  endfunction

  function automatic longint drift_term(logic [31:0] param, longint phase);
    longint gain = longint'($signed(param[15:5]));
    return (gain * phase) >>> 9;
  endfunction

  function automatic logic [13:0] round_time(logic [20:0] base, longint drift);
    longint t21     = (longint'(base) - drift) & 64'h1F_FFFF;
    longint rounded = (t21 + 64) >> 7;
    return rounded[13:0];
  endfunction

  function automatic longint phase_error(logic [20:0] base);
    return signed16(base[15:0]);
  endfunction

  function automatic longint next_phase(longint phase, longint error, int unsigned shift);
    longint residual = error - phase;
    return phase + (residual >>> shift);
  endfunction

  // ---------------------------------------------------------------------------
  // Lane with phase tracker
  // ---------------------------------------------------------------------------

  // The tracker state advances in pick order. predict() leaves it unchanged,
  // so a caller can try several coefficient sets and then commit() the one
  // that the hit used.
  class twc_model;
    longint      phase [16];
    int unsigned track_shift;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (phase[g])
        phase[g] = 0;
      track_shift = CONTROL_RESET;
    endfunction

    function logic [23:0] predict(logic [31:0] hit, logic [63:0] coef_pair [2], logic [31:0] param);
      logic [63:0] coef  = coef_pair[hit[8]];
      logic [20:0] base  = base_time(hit, coef, param);
      longint      drift = drift_term(param, phase[param_group(param)]);
      return {hit_channel(hit), round_time(base, drift)};
    endfunction

    function void commit(logic [31:0] hit, logic [63:0] coef_pair [2], logic [31:0] param);
      int          group = param_group(param);
      logic [20:0] base;

      if (!param_reference(param))
        return;
      base = base_time(hit, coef_pair[hit[8]], param);
      phase[group] = next_phase(phase[group], phase_error(base), track_shift);
    endfunction

    function logic [31:0] phase_register(int group);
      logic [15:0] value = phase[group][15:0];
      return {{16{value[15]}}, value};
    endfunction
  endclass

endpackage
