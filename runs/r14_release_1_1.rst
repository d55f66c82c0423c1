.. ----------------------------------------------------------------------------
.. r14_release_1_1.rst    Clock trees and spare cells of version 1.1
.. ----------------------------------------------------------------------------

====================================================
R23 to R30 Clock Trees, Spare Cells and Release 1.1
====================================================

1. Cause
========

Release 1.0.1 (run R22) spent 6.958 mW of its 18.990 mW of standard-cell
power at full load (typical corner) in the clock tree: 3,942 cells for about
6,080 flops and 219 clock gates. The tree builder had built every tree behind
a gate and padded it to the deepest one, with a buf_16 at the head of nearly
every gated tree and about fifteen buffers for each gate (3,355 in all), and
519 delay cells balanced the branches behind the trunks against those deep
trees. Idle was 2.579 mW (13.6%), of which the clock tree took 1.954 mW.

2. Fix
======

The tree stage no longer calls the tree builder (specification, section
14.3). Behind each gate the flops are halved by place into groups of at most
eight on a leaf buffer at the group's centre, with forks above more than
eight leaves. A unit gate and its register gates stand together at the centre
of the unit's flops. Each clock cell is sized by the slew at its loads, and a
gate, mux or pad whose loads see too slow an edge gets a head buffer. Trunks
of buf_4 tiles, one shared head for each root's ungated flops, and delay cells
in four steps balance the subtrees within stated windows. The receive and
transmit trees are held within 0.1 ns and matched again on the global-route
estimate, because their port registers are judged against one mean.

The shallower trees moved the hold repair. In mode shift the receive flops are
clocked at the core's latency while the hit inputs have no minimum delay, and
hold delays added at every stage broke input setup in mode func (-1.2 ns on
the first routed trial). Hit input hold is now repaired once, on routed wires
in mode shift, under a maximum delay that stands for the func setup bound,
with a buffer on each input load so that the clock gate enables on the same
inputs keep their setup. Hold repair pads only the ends that miss the margin,
and the routed stage repairs the electrical limits again after hold, with a
25% margin and the hold touch-up done by buffers alone.

Spare cells were added in the same release: 73 groups of 14 cells (specification,
section 14.6), created after scan stitching and kept from repair.

The power check's dump is now filtered before analysis: the analysis's VCD
reader took an identifier that starts with '#' for a time stamp and stopped.
The filter removes only the changes of real variables, which the analysis
skips; R22's layout gives again 18.990, 2.579 and 8.648 mW under it.

3. Trials
=========

Each idea was first judged at the tree stage, on R22's placed design (without
spare cells), by the project's power workloads on the tree-stage netlist with
wires estimated from placement. At that stage the power analysis of the power
check failed to read the activity dump (the fault that the filter of section 2
later cured), so the router's own power analysis stood in. It puts R22's
routed layout at 15.218 mW against the power check's 18.990 mW, so its figures
compare only within the following table. Latency is the mean core arrival that
the test clock of mode shift is matched to, at slow.

========================================= ========== ========== ====== =========
Tree stage, estimated wires (R23)         Clock (mW) Cells (mW) Idle   Latency
========================================= ========== ========== ====== =========
R22's trees                               5.404      13.487     12.3%  3.54 ns
own trees, first form                     3.248      11.541     12.5%  4.47 ns
unit gates placed with their register     3.453      11.657     13.6%  3.79 ns
gates, slew limits at every clock cell
trunk nodes allowed 0.40 ns               3.453      11.673     13.2%  4.53 ns
trunks of buf_4, branches of buf_2        3.120      11.365     11.6%  4.52 ns
trunk nodes held to 0.25 ns again         3.101      11.330     11.9%  4.04 ns
========================================= ========== ========== ====== =========

The last form was routed with the spare cells (R24). Its input setup in mode
func failed by up to 1.2 ns on earlier trials of the same form, where hold
delays for mode shift, added at four stages, piled up on the hit inputs; the
hold sequence of section 2 came from those trials. The routed trials were then
judged by the power check itself on the routed netlist with its extraction,
and by the sign-off's slack, clock and electrical checks. The following table
gives them at full load and the typical corner.

===== ============================================ ========== ========== ====== ====== ============ ===============================
Run   Change                                       Clock (mW) Cells (mW) Idle   1 port Hold buffers Sign-off checks
===== ============================================ ========== ========== ====== ====== ============ ===============================
R22   release 1.0.1                                6.958      18.990     13.6%  45.5%  4,066        pass
R24   first routed form, hold padded everywhere    4.878      17.159     14.0%  45.7%  5,794        clock slew 154.8 ps at 3 flops,
                                                                                                    capacitance 306.9 fF at 1 pin
R25   flop groups halved above 250 um, leaf slew   5.177      17.425     14.1%  45.7%  3,515        pass
      0.17 ns, hold padding only where missed,
      25% routed margin
R26   groups halved above 400 um, leaf slew        5.017      17.265     14.0%  45.7%  4,016        pass
      0.20 ns, medium delay steps
R27   no driver ahead of a single buffer           4.850      17.134     14.0%  45.7%  3,867        pass
R28   root window 0.6 ns                           4.726      16.969     13.9%  45.6%  3,583        pass
===== ============================================ ========== ========== ====== ====== ============ ===============================

R24's slew miss came from one leaf that served eight flops 900 um apart, which
the span limit of R25 splits; its capacitance miss came from a hold repair
that swapped a long net's driver for a delay cell after the last electrical
repair. A variant of R25 without the span limit failed the same two checks
(190.2 ps, 319 fF), and one of R26 without the medium steps gave 5.113 mW. R28
is the layout of the release: its DEF is byte for byte that of R29 and R30.

4. Release Run
==============

R29 ran ``make`` and then the whole sign-off with ``--record`` on commit
14de27a in the working build: SIGNOFF PASS with 29 checks (the record
written, not compared), and every own check passed. runs/signoff.csv holds its
figures (commit 6399713).

R30 is the release run of version 1.1. It started from a clean clone of
commit 6399713, placed beside the customer's locked limits so that the lock
check could compare them, with an empty build folder and an empty HOME, and
ran ``make signoff`` once, then ``signoff run signoff/banyoles_twc.toml
--release`` on the same build. Its final DEF is byte for byte that of R28 and
R29.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        17 of 17 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 68 s
   PASS  slack        60 of 60 items passed, 86 s
   PASS  clocks       21 of 21 items passed, 123 s
   PASS  power        5 of 5 items passed, 322 s
   PASS  gatesim      24 of 24 items passed, 357 s
   PASS  ir           2 of 2 items passed, 400 s
   PASS  rtl          7 of 7 items passed, 408 s
   PASS  mutants      2 of 2 items passed, 434 s
           note: survivor 1 (all): rtl/rx_fifo.sv:397: u_core.g_port[2].u_rx_fifo.settled_safe stuck at 1
           note: survivor 28 (all): rtl/rx_fifo.sv:228: u_core.g_port[1].u_rx_fifo.count_toggle is never reset
   PASS  lvs          24 of 24 items passed, 926 s
   PASS  drc          3 of 3 items passed, 1364 s
   PASS  record       23 of 23 items passed, 0 s
   figures: ... cell_area_um2=6.1482e+05 wire_length_um=2.1845e+06 power_mw=41.423
            setup_slack_ns=0.48809 hold_slack_ns=0.080548 ...
   SIGNOFF PASS banyoles_twc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other checks of the 30 passed as well (design, size, structure, antenna,
placement, grid, crossings, parasitics, electrical, corners, coverage,
constrained, exceptions, sdc, macros, routing, goals). ``make signoff`` took
30 minutes. The record check compared the run's figures with those of R29,
and all 23 matched. The own checks passed on R30's netlist and layout: scan
shift (8 chains of 759 to 760 flops, 1,584 cycles), four-state reset, BIST
(STATUS 0x0000000a, every BIST_RESULT zero), gated flops (97.35%, the 73
tied-clock spare flops left out), utilization (51.70% placed), TopMetal2
spacing and power (idle 13.9%, one port 45.6%). doc/power.rst was generated
from R30 by ``make power-table``. The model check gave largest differences
of 0.029, 0.011 and 0.009 ns at slow, typical and fast.

``signoff run signoff/banyoles_twc.toml --release`` then ran on the same
build in 15 minutes and passed the release bars, with nothing open:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 849 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          24 of 24 items passed, 912 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS banyoles_twc: 30 passed; not applicable: frozen, rebuilt, levels, faults

5. Before and After
===================

The tables below were written by ``scripts/release_tables.py`` from R22's
layout folder, power check and sign-off report (that of R21, whose layout is
R22's), and from R30's. R22's clock reports were written again from its
databases with the unchanged flow/clocks.tcl, since the ones in its folder
predated the layout.

The following table lists the clock-tree cells of R22 and R30 by type, with
their power in mW at full load and the typical corner.

==================== ========= ========= ====== ====== ====== ======
Cell                 R22 count R30 count Change R22 mW R30 mW Change
==================== ========= ========= ====== ====== ====== ======
sg13g2_antennanp            11        19     +8  0.000  0.000 -21.1%
sg13g2_buf_16              207        25   -182  0.571  0.709 +24.1%
sg13g2_buf_2               386     1,134   +748  0.684  1.219 +78.3%
sg13g2_buf_4             2,342       494 -1,848  2.817  1.555 -44.8%
sg13g2_buf_8               685        22   -663  2.127  0.306 -85.6%
sg13g2_dlygate4sd1_1         0        32    +32  0.000  0.065    new
sg13g2_dlygate4sd2_1         0        48    +48  0.000  0.108    new
sg13g2_dlygate4sd3_1        88       116    +28  0.232  0.289 +24.4%
sg13g2_mux2_2                3         3     +0  0.024  0.008 -68.8%
sg13g2_nor2_2                1         1     +0  0.002  0.002  -0.4%
sg13g2_slgcp_1             219       219     +0  0.501  0.467  -6.8%
Sum                      3,942     2,113 -1,829  6.958  4.726 -32.1%
==================== ========= ========= ====== ====== ====== ======

The following table gives the standard-cell power of R22 and R30 in mW by
group, workload and corner, where cells is the sum of the clock tree, registers
and logic.

========= ======= ========== ====== ====== ======
Workload  Corner  Group      R22 mW R30 mW Change
========= ======= ========== ====== ====== ======
Idle      typical Clock tree  1.954  1.735 -11.2%
Idle      typical Registers   0.622  0.621  -0.2%
Idle      typical Logic       0.003  0.003  +6.3%
Idle      typical Cells       2.579  2.359  -8.5%
Idle      slow    Clock tree  1.542  1.364 -11.5%
Idle      slow    Registers   0.511  0.510  -0.1%
Idle      slow    Logic       0.012  0.013  +5.6%
Idle      slow    Cells       2.065  1.887  -8.6%
One port  typical Clock tree  3.982  2.959 -25.7%
One port  typical Registers   3.529  3.522  -0.2%
One port  typical Logic       1.137  1.256 +10.5%
One port  typical Cells       8.648  7.737 -10.5%
One port  slow    Clock tree  3.123  2.318 -25.8%
One port  slow    Registers   3.114  3.104  -0.3%
One port  slow    Logic       0.907  1.001 +10.4%
One port  slow    Cells       7.144  6.423 -10.1%
Full load typical Clock tree  6.958  4.726 -32.1%
Full load typical Registers   8.891  8.854  -0.4%
Full load typical Logic       3.141  3.388  +7.9%
Full load typical Cells      18.990 16.969 -10.6%
Full load slow    Clock tree  5.448  3.701 -32.1%
Full load slow    Registers   7.937  7.895  -0.5%
Full load slow    Logic       2.483  2.678  +7.8%
Full load slow    Cells      15.867 14.273 -10.0%
========= ======= ========== ====== ====== ======

The following table gives the hold buffers that each layout stage of R22 and
R30 inserted and kept.

======= ===== ===== ======
Stage   R22   R30   Change
======= ===== ===== ======
6_cts     518   570    +52
6_shift   796 1,102   +306
7_route 1,591 1,495    -96
7_hold  1,161   416   -745
Sum     4,066 3,583   -483
======= ===== ===== ======

The following table gives the mean insertion delay and the skew of each clock
tree of R22 and R30 in ns, after the tree is built and after routing, at the
slow and fast corners.

======== ====== ====== ======== ======== ====== ======== ======== ======
Tree     Stage  Corner R22 mean R30 mean Change R22 skew R30 skew Change
======== ====== ====== ======== ======== ====== ======== ======== ======
core     tree   slow      3.548    4.312 +0.764    0.261    1.124 +0.863
core     tree   fast      1.390    1.774 +0.384    0.194    0.608 +0.414
core     routed slow      4.272    4.540 +0.268    0.383    0.983 +0.600
core     routed fast      1.595    1.701 +0.106    0.158    0.418 +0.260
receive  tree   slow      3.556    4.073 +0.517    0.194    0.218 +0.024
receive  tree   fast      1.384    1.609 +0.225    0.113    0.190 +0.077
receive  routed slow      4.302    4.520 +0.218    0.293    0.480 +0.187
receive  routed fast      1.604    1.671 +0.067    0.119    0.205 +0.086
ring     tree   slow      2.262    2.147 -0.115    0.121    0.378 +0.257
ring     tree   fast      0.872    1.036 +0.164    0.073    0.209 +0.136
ring     routed slow      3.089    2.443 -0.646    0.157    0.362 +0.205
ring     routed fast      1.145    0.933 -0.212    0.051    0.132 +0.081
transmit tree   slow      3.825    4.120 +0.295    0.138    0.173 +0.035
transmit tree   fast      1.451    1.880 +0.429    0.081    0.204 +0.123
transmit routed slow      4.561    4.473 -0.088    0.221    0.521 +0.300
transmit routed fast      1.691    1.710 +0.019    0.080    0.187 +0.107
======== ====== ====== ======== ======== ====== ======== ======== ======

The following table gives the cell area and wire length that the sign-off
reports of R22 (PASS) and R30 (PASS) measured.

================ ========= ========= ======
Figure           R22       R30       Change
================ ========= ========= ======
Cell area (um2)    643,535   614,822  -4.5%
Wire length (um) 2,141,081 2,184,540  +2.0%
================ ========= ========= ======

The following table gives the worst setup slack (setup, output and recovery
checks) and the worst hold slack (hold, output and removal checks) of R22 and
R30 in ns, by mode and corner.

===== ====== ========= ========= ====== ======== ======== ======
Mode  Corner R22 setup R30 setup Change R22 hold R30 hold Change
===== ====== ========= ========= ====== ======== ======== ======
func  slow       0.593     0.488 -0.105    0.324    0.357 +0.032
func  typ        0.758     0.896 +0.138    0.227    0.224 -0.003
func  fast       0.546     0.626 +0.080    0.131    0.116 -0.015
shift slow       1.635     1.391 -0.243    0.324    0.270 -0.054
shift typ        4.099     3.971 -0.128    0.227    0.181 -0.047
shift fast       5.504     5.408 -0.097    0.121    0.081 -0.041
bist  slow       0.993     0.601 -0.392    0.324    0.357 +0.032
bist  typ        0.758     0.896 +0.138    0.227    0.224 -0.003
bist  fast       0.546     0.626 +0.080    0.131    0.116 -0.015
===== ====== ========= ========= ====== ======== ======== ======

The clock tree lost 1,829 cells and 2.232 mW at full load. Registers did not
move, and logic rose by 0.247 mW with the hold buffers that the wider skew
between subtrees asks for on scan hops: the tree stage and the shift stage
added more than in R22, the routed stages fewer. Idle fell by 0.220 mW, 0.219
mW of it in the clock tree, which keeps the idle ratio at 13.9% while full
load fell by 2.021 mW (specification, section 13: a 14% idle ratio needed an
always-on cut of at least 0.200 mW for this cut in full load).

The mean insertion delay rose at the core, where the correction lane's two
gate levels over about 1,000 um set the balance, and the routed core skew rose
from 0.383 to 0.983 ns at slow within the 0.6 ns window between subtree means
and the spread inside each subtree. The port skew in mode shift, which the
sign-off limits, rose from 0.317 to 0.510 ns at slow.

6. Spare Cells
==============

The placed design holds 73 groups of 14 cells: 46 on the points of the 9 x 9
grid of 182.6 x 182.7 um, 22 moved off the macros, the keep-out, the channel
mouths or the output regions, and 5 added where a sample of the rows lay over
150 um from a group. 13 grid points were dropped. The check of the placed
design (``make spares``) reads:

.. code-block:: text

   spares: 73 groups, 1022 cells (73 sg13g2_a21oi_1, 146 sg13g2_buf_2,
   73 sg13g2_dfrbpq_1, 146 sg13g2_inv_2, 73 sg13g2_mux2_1, 146 sg13g2_nand2_1,
   146 sg13g2_nor2_1, 219 sg13g2_tielo), 11655.7 um2, farthest of 17466 samples
   149.5 um from a group (limit 150.0): PASS

It refused a copy without group 36, one with a spare output joined to the
logic and one with the spare flop on the core clock, each with its own
message. The spares passed every sign-off check of R29 and R30 without an
[[allow]] entry: equivalence, the RTL check, LVS, DRC, scan and the
four-state reset simulation among them. The scan check now counts scan flops
only, and the floorplan, flow gate and clock gate checks leave out flops whose
clock is tied, so the gated share stays 97.35%.

7. Not Done and Open
====================

- The aims of 4.5 mW of clock tree and 16.7 mW of standard cells at full load
  were not reached (4.726 and 16.969 mW). Wider windows would cut more delay
  cells at the price of more hold buffers and port skew, and were not tried
  beyond the 0.6 ns of R28.
- The tree-stage trials of R23 were judged with the router's power analysis,
  not the power check's, and compare only among themselves.
- The review findings CT-2, CT-5, CT-7, CT-14 and CT-15 stay open with the
  reasons given in the review record, section 5. Subtree means other than
  those of the receive and transmit trees were not corrected after routing.
- The scan chain order is unchanged. The review's proposal to order chains by
  root, unit and gate, with lockup latches between roots, was not tried.
