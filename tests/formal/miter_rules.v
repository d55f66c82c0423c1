// ----------------------------------------------------------------------------
// miter_rules.v    Clock, reset and input rules of the miters
// ----------------------------------------------------------------------------

// Read with read_verilog -formal: every register here runs on the solver's
// global clock, one step per sample, and the design clocks are plain inputs.
module miter_rules #(
  parameter LINK_RESET_EDGES = 100,
  parameter CORE_RESET_EDGES = 112,
  parameter SPEC_RATES       = 0,
  parameter FIXED_START      = 0
) (
  input         link_clock,
  input         core_clock,
  input         link_reset_n,
  input         core_reset_n,
  input  [8:0]  link_inputs,
  input         core_inputs,
  output        first_step
);

  // ==========================================================================
  // Previous step
  // ==========================================================================

  reg                   first = 1'b1;
  reg                   link_clock_q;
  reg                   core_clock_q;
  reg                   link_reset_q;
  reg                   core_reset_q;
  reg [8:0]             link_inputs_q;
  reg                   core_inputs_q;

  always @($global_clock) begin
    first         <= 1'b0;
    link_clock_q  <= link_clock;
    core_clock_q  <= core_clock;
    link_reset_q  <= link_reset_n;
    core_reset_q  <= core_reset_n;
    link_inputs_q <= link_inputs;
    core_inputs_q <= core_inputs;
  end

  assign first_step = first;

  wire link_rise = !first && link_clock && !link_clock_q;
  wire core_rise = !first && core_clock && !core_clock_q;

  // ==========================================================================
  // Start
  // ==========================================================================

  // Both clocks start low, so every clock gate latch is open at the first
  // step and no edge is seen there. Both resets are asserted at the start.
  always @* begin
    if (first) begin
      assume (!link_clock && !core_clock);
      assume (!link_reset_n && !core_reset_n);
    end
  end

  // ==========================================================================
  // Synchronous inputs
  // ==========================================================================

  // Specification 10.2: no signal crosses between the domains except by
  // the listed schemes, so each input is launched by its own clock and
  // changes only at its rising edge. The domain resets come from registers
  // of their own domain (specification 11.1 and 11.3).
  always @* begin
    if (!first && !link_rise) begin
      assume (link_inputs == link_inputs_q);
      assume (link_reset_n == link_reset_q);
    end
    if (!first && !core_rise) begin
      assume (core_inputs == core_inputs_q);
      assume (core_reset_n == core_reset_q);
    end
  end

  // ==========================================================================
  // Minimum reset length
  // ==========================================================================

  // Specification 11.1 and 11.5: a reset pin stays low for at least 1.0 us
  // and its own clock runs meanwhile. Here the length is counted in rising
  // edges of the own clock at the FIFO. A pin low for 100 link edges holds
  // the link reset for 100 edges after its synchronizer. A pin low for 115
  // core edges holds the core reset for 112, because the core reset block
  // asserts it five edges after its synchronizer and releases it two edges
  // after. The other clock is left free and may stop.
  reg [7:0] link_reset_edges = 8'd0;
  reg [7:0] core_reset_edges = 8'd0;

  always @($global_clock) begin
    if (link_reset_n) begin
      link_reset_edges <= 8'd0;
    end else if (link_rise && link_reset_edges != LINK_RESET_EDGES) begin
      link_reset_edges <= link_reset_edges + 8'd1;
    end
    if (core_reset_n) begin
      core_reset_edges <= 8'd0;
    end else if (core_rise && core_reset_edges != CORE_RESET_EDGES) begin
      core_reset_edges <= core_reset_edges + 8'd1;
    end
  end

  always @* begin
    if (!first && link_reset_n && !link_reset_q) begin
      assume (link_reset_edges == LINK_RESET_EDGES);
    end
    if (!first && core_reset_n && !core_reset_q) begin
      assume (core_reset_edges == CORE_RESET_EDGES);
    end
  end

  // ==========================================================================
  // Fixed start
  // ==========================================================================

  // Only with FIXED_START: the first reset runs both clocks together and
  // ends for both domains at once, after the shortest core reset. This is
  // one start within the rules, so a difference found after it is a real
  // one, and the search spends no steps on clock orders inside that reset.
  reg starting = 1'b1;

  always @($global_clock) begin
    if (link_reset_n || core_reset_n) begin
      starting <= 1'b0;
    end
  end

  always @* begin
    if (FIXED_START && starting) begin
      assume (link_clock == core_clock);
      assume (link_reset_n == core_reset_n);
      if (!first) begin
        assume (link_clock != link_clock_q);
      end
      if (core_rise && core_reset_edges == CORE_RESET_EDGES) begin
        assume (core_reset_n);
      end
    end
  end

  // ==========================================================================
  // Clock rates
  // ==========================================================================

  // Only with SPEC_RATES: the clocks never stop, and their periods of 10.0 ns
  // and 8.695 ns (specification 10.1, with 3% jitter) put one or two core
  // edges in every link period and at most one link edge in a core period.
  // Without it the clocks are free, as a stop in any reset allows.
  reg [1:0] core_edges_in_link = 2'd0;
  reg [1:0] link_edges_in_core = 2'd0;
  reg       link_seen = 1'b0;
  reg       core_seen = 1'b0;

  // Saturating counts
  wire [1:0] core_edges_now = (core_edges_in_link == 2'd3) ? 2'd3 : core_edges_in_link + core_rise;
  wire [1:0] link_edges_now = (link_edges_in_core == 2'd3) ? 2'd3 : link_edges_in_core + link_rise;

  always @($global_clock) begin
    core_edges_in_link <= link_rise ? 2'd0 : core_edges_now;
    link_edges_in_core <= core_rise ? 2'd0 : link_edges_now;
    link_seen          <= link_seen || link_rise;
    core_seen          <= core_seen || core_rise;
  end

  // Checked at every step, so that a trace cannot end inside a stretched
  // period.
  always @* begin
    if (SPEC_RATES && link_seen) begin
      assume (core_edges_now <= 2'd2);
      if (link_rise) begin
        assume (core_edges_now != 2'd0);
      end
    end
    if (SPEC_RATES && core_seen) begin
      assume (link_edges_now <= 2'd1);
    end
  end

endmodule
