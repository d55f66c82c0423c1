.. ----------------------------------------------------------------------------
.. r09_clock_tree.rst    Always-on trunks and shift-mode balance
.. ----------------------------------------------------------------------------

=============================
R17 Clock Trunks at the Tree
=============================

1. Cause
========

Run R15 missed the idle limit (17.9% routed) and the shift-mode port skew
(core_clk 1.209 ns against 1.2 ns at the slow corner). Both came from the
clock tree stage. The tree builder balances every register of a tree to the
deepest gated subtree, and it does so above the clock gates. On R15's placed
design the root tree of core_clk held 199 buffers at a depth of up to 25, 136
of them driving one load, and the receive, transmit and ring root trees held
67, 29 and 40 more. These root trees run in every cycle. The project's power
check on the tree stage put 2.31 mW of the 3.14 mW idle cell power into them.

The tree builder's own summary for R15 gave 1,493 clock buffers for the 2,598
sinks of core_clk, with the unit gates reached 2.1 ns before the last
register and a latency of 3.76 to 3.93 ns.

In shift mode the link and ring registers are clocked through the test
inputs of the clock muxes, which joined the core root over buffered wires
only. The ring tree behind its mux is short, so its 116 registers arrived
1.3 ns ahead of the mean of all registers at the slow corner, and 55 transmit
registers 1.1 ns ahead.

2. Fix
======

The tree stage first lets the builder balance the whole clock as before,
keeps every tree behind a clock gate, and then replaces the root tree of the
core clock and of each clock mux output:

- The root tree's buffers are taken out, so that the unit gates and the
  ungated registers hang on the root net again.
- The ungated registers of each root are moved behind one buffer of their
  own, and reach it in groups of up to eight within 150 um, each group behind
  its own buffer.
- The loads of each root and of each ungated branch are driven by sg13g2_buf_8
  buffers placed at the centre of square tiles of 250 um, doubled until the
  net drives eight loads at most. Long wires are buffered as before.
- Delay cells (sg13g2_dlygate4sd3_1 and sg13g2_buf_2, with one sg13g2_buf_4
  next to the loads) are then placed behind each unit gate and at the head
  of each ungated branch, until the mean arrival of the registers behind
  every trunk sink is equal within 0.1 ns at the slow corner. The balance of
  a gated subtree is thus spent where its gate stops it, and the ungated
  registers share one delay for each tree.
- The test input of each clock mux gets delay cells until its registers would
  arrive, in shift mode, no earlier than the core registers. The arrival is
  judged from the functional timing: the arrival at the test input, the mux's
  own delay and the tree behind it. The ring mux took five cells and the
  transmit mux one.

3. Results
==========

Both runs start from R15's placed design (5_place), and were judged at the
tree stage with wires estimated from placement. Power is the project's power
check (idle, one port and full load on the netlist of the tree stage), skew
and latency come from the clock report of the flow, and the shift-mode spread
is the largest distance of any register's clock arrival from the mean of all
registers, with shift constraints and one corner loaded. The following table
compares the two runs.

=============================================== ============ ============
Figure                                          R15 trees    R17 trunks
=============================================== ============ ============
Idle, share of full-load cell power             16.3%        9.7%
One port, share of full-load cell power         47.7%        43.7%
Full-load cell power                            19.29 mW     18.60 mW
Idle cell power                                 3.14 mW      1.80 mW
Core tree skew, slow / fast                     0.188 ns     0.285 ns
                                                0.092 ns     0.156 ns
Receive tree skew, slow                         0.184 ns     0.219 ns
Transmit tree skew, slow                        0.151 ns     0.134 ns
Ring tree skew, slow                            0.016 ns     0.112 ns
Core mean latency, slow                         4.237 ns     3.614 ns
Receive mean latency, slow                      3.888 ns     4.020 ns
Shift spread, slow                              1.314 ns     0.623 ns
Shift spread, typical                           0.850 ns     0.406 ns
Shift spread, fast                              0.570 ns     0.283 ns
Hold buffers, tree stage                        463          636
Hold buffers, shift stage after it              1,258        779
Setup worst slack of core_clk, slow             +1.06 ns     +0.84 ns
Setup worst slack of out_clk, slow              0.00 ns      -0.08 ns
Hold worst slack of out_clk, fast               -0.23 ns     -0.32 ns
Always-on buffers, core / receive               199 / 67     108 / 55
Always-on buffers, transmit / ring              29 / 40      12 / 22
Clock buffers and delay cells, all trees        3,690        3,967
=============================================== ============ ============

The always-on buffers count every buffer and delay cell between a root and
its gates and registers, the test-clock delay cells included. Of the 3,967
cells in R17's trees, 3,355 are the builder's buffers behind the gates, 87
form the trunks and branch heads, 519 are balancing delay cells and 6 delay
the test clock. At idle the
trunks now take 0.43 mW, the ungated branch heads 0.17 mW and the delay cells
0.35 mW, most of the latter on the ungated branches, against 2.31 mW for the
R15 root trees. The delay cells behind the gates add 0.7 mW to full load.

4. Open items
=============

- Hold buffers of the tree stage rose from 463 to 636, against the aim of no
  more than R15. Counted before repair, the endpoints within the 0.05 ns
  hold margin at the fast corner rose most on scan data pins (47 to 111),
  nearly all of them on scan hops between two gated subtrees, the largest
  share into the correction lane's. On one such hop (stage1_x to stage2_x)
  the capture clock is 0.27 ns later than the launch clock at the fast corner
  against 0.23 ns in R15, and the common path gives 0.03 ns back against
  0.08 ns. The delay cells behind each gate are not shared by neighbouring
  subtrees. Balancing at the fast corner, on the mid-range of each subtree,
  on a weighted sum of both corners, with shared delays per trunk net or
  with repeaters every 400 um on the trunks was tried on the same input,
  and each gave 661 to 771 hold buffers, so none was kept. The shift-mode
  hold repair that follows the tree stage needs 479 fewer buffers than with
  R15's tree, so the flow before routing holds 306 fewer hold buffers.
- The link_rx input registers need the most hold repair in both runs
  (worst -2.75 ns before repair against -2.62 ns), where the 0.8 ns input
  hold budget meets the receive tree's latency, which rose by 0.13 ns.
- Core tree skew stays under 0.30 ns but is wider than R15's at this stage,
  and so is the receive tree's. The delay cells balance the mean of each
  gated subtree, not its extremes. Balancing the mid-range instead gave
  0.215 ns (core) and 0.208 ns (receive), with 664 hold buffers at the tree
  stage and 786 at the shift stage, and was not kept.
- The out_clk setup and hold misses are those of the same-edge output scheme
  that the inverted out_clk replaces, and were not worked on.
- Nothing was routed. Skew, hold, shift spread and power were not checked on
  extracted wires, and the sign-off command was not run on this layout.
