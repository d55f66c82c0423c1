.. ----------------------------------------------------------------------------
.. r02_first_placement.rst    First placement of the full chip
.. ----------------------------------------------------------------------------

===================
R02 First Placement
===================

1. Run
======

The R01 netlist was taken through floorplan, scan insertion, power grid,
global and detailed placement and a slow-corner timing report with placement
parasitics. The core came out 1,564.8 um square at 50.0% utilization, with
4,474 scan flops in eight chains of 559 and 560.

2. Result
=========

The following table gives the slack by clock group.

=========== ========= ========= ==================
Clock       WNS (ns)  TNS (ns)  Failing endpoints
=========== ========= ========= ==================
core_clk    -0.45     -7.13     26
out_clk     -2.28     -52.89    25
link_clk    met       0         0
ring_clk    met       0         0
=========== ========= ========= ==================

The core_clk misses lay in the lane's last stage (stage7_phase to the output
FIFO, about 7.7 ns of logic plus 0.4 ns of scan-flop setup) and in the Horner
steps, where the balanced goal of synthesis had built ripple adders. The
out_clk figure is not a real miss: with ideal clocks the forwarded clock does
not include its own pad delay of about 4.2 ns, so this group is judged after
the clock tree.

A trial global route, outside the flow, overflowed by 9 to 29 tracks at the
east mouths of the macro channels. Placement density 0.60 had given 159.
Channels of 120 um and routability-driven placement did not do better. This is
left for the routing run.

3. Fix
======

Synthesis was changed to the speed goal (R04, record r03_speed_goal).
