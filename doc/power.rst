.. ----------------------------------------------------------------------------
.. power.rst    Chip power at each workload and corner
.. ----------------------------------------------------------------------------
.. Written by scripts/signoff/power_table.py (make power-table) from run R37,
.. commit 9547694. Regenerate it from the run rather than editing it.

==================
Banyoles-TWC Power
==================

1. Workloads
============

The figures below belong to run R37, commit 9547694. Each of the testbench's
three workloads runs on the routed netlist from a random start of the chip's
registers. The activity of its steady window is dumped once and analysed at the
typical corner (1.20 V, 25 C) and at the slow corner (1.08 V, 125 C), each with
the cells, pads and SRAMs of that corner. The same run counts every pin event
of the SRAMs in that window, from which their power is charged (section 6).
Both corners use the wires of one extraction of the layout. The simulation has
no cell delays, so glitches are not counted.

The following table lists the workloads and their windows.

========= ========================================================= ===========
Workload  Activity                                                  Window (us)
========= ========================================================= ===========
Idle      coefficients loaded, no hits                                     20.0
One port  port 0 at line rate over every bank                              32.0
Full load three ports at line rate, updates at the ring's full rate        55.0
========= ========================================================= ===========

Full load passes 652 hits per 1,000 core cycles through the chip.

2. Power Groups
===============

Standard-cell power is split into the three groups that the power analysis
forms. The clock tree holds every cell whose outputs all lie on a clock net
(buffers, clock gates and clock muxes), with the switching power of the nets
that it drives, flop clock pins included. Registers are the other flip-flops
and latches, with the internal power of their clock pins. Logic is every other
standard cell. SRAMs are the eight macros, and pads are the pad cells with the
8 pF board load on each output.

The following table lists the clock-tree cells of run R37, commit 9547694, at
full load and the typical corner. They add up to the clock-tree figure of
section 3.

==================== ===== ==========
Cell                 Count Power (mW)
==================== ===== ==========
sg13g2_antennanp        19      0.000
sg13g2_buf_16           25      0.711
sg13g2_buf_2         1,134      1.219
sg13g2_buf_4           494      1.563
sg13g2_buf_8            22      0.308
sg13g2_dlygate4sd1_1    32      0.066
sg13g2_dlygate4sd2_1    48      0.108
sg13g2_dlygate4sd3_1   116      0.288
sg13g2_mux2_2            3      0.008
sg13g2_nor2_2            1      0.002
sg13g2_slgcp_1         219      0.467
Sum                  2,113      4.740
==================== ===== ==========

Antenna diodes have no output, so the analysis counts them with the clock tree.
They add leakage only.

3. Power
========

The following table gives the power of run R37, commit 9547694, in mW. The
cells column is the sum of the clock tree, registers and logic. The SRAM column
is charged from counted accesses (section 6), and the total is the sum of
cells, SRAMs and pads.

========= ======= ========== ========= ===== ====== ===== ====== =======
Workload  Corner  Clock tree Registers Logic Cells  SRAMs Pads   Total
========= ======= ========== ========= ===== ====== ===== ====== =======
Idle      typical      1.738     0.621 0.003  2.362 0.002 15.493  17.857
Idle      slow         1.367     0.510 0.013  1.890 0.013 12.443  14.346
One port  typical      2.967     3.504 1.253  7.723 2.387 39.674  49.784
One port  slow         2.325     3.086 0.998  6.409 1.970 31.860  40.239
Full load typical      4.740     8.853 3.392 16.984 7.192 83.219 107.395
Full load slow         3.712     7.893 2.681 14.286 5.926 66.828  87.041
========= ======= ========== ========= ===== ====== ===== ====== =======

4. Budgets
==========

Idle power must stay at or below 15% and one port at line rate at or below 50%
of full-load standard-cell power. The budgets are judged at the typical corner,
and the slow corner is given for comparison. They take standard-cell power
alone, so the SRAM figures do not enter them.

The following table gives the ratios of run R37, commit 9547694.

======================= ======= ===== ===== ======
Ratio                   Typical Slow  Limit Result
======================= ======= ===== ===== ======
Idle over full load       13.9% 13.2%   15% pass
One port over full load   45.5% 44.9%   50% pass
======================= ======= ===== ===== ======

5. Static IR Drop
=================

The sign-off analyses the static drop of the core grid at the power of its own
full-load run, taken over the same steady window as section 1 (137.577 to
192.577 us of its run) at the typical corner, leaving out the pads' own
current. Its analysis charges each SRAM by the duty cycles of its enables, as
section 6 describes, so each macro kind is given the rest of its counted power
per macro as a fixed addition. With it, the sign-off load is the standard-cell
and SRAM power of full load. Static drop is proportional to current, so the
limit of 2% per rail at 1.25 times full load is 1.6% at full load, which the
sign-off judges directly.

The following table derives the addition of each macro kind from the counted
power per macro at full load and the typical corner, less the power that the
sign-off's analysis charges the same macros over the same window.

=========== =============================== ===== ============ ============= ==========
Banks       Macro                           Count Counted (mW) Analysed (mW) Added (mW)
=========== =============================== ===== ============ ============= ==========
coefficient RM_IHPSG13_1P_512x64_c2_bm_bist     4        1.302         0.371      0.931
parameter   RM_IHPSG13_1P_256x32_c2_bm_bist     4        0.496         0.147      0.349
=========== =============================== ===== ============ ============= ==========

The additions are fixed values of the sign-off configuration, and the own check
own-macro-power fails when they drift from this derivation on the current runs.
The following table compares the sign-off load with full load of section 3 at
the typical corner.

=============== ============= ==============
Part            Sign-off (mW) Full load (mW)
=============== ============= ==============
standard cells         16.765         16.984
SRAMs, analysed         2.075          2.084
SRAMs, added            5.120          5.108
Sum                    23.960         24.176
=============== ============= ==============

The sign-off load is 0.9% below full load. The sign-off simulates the workload
in a run of its own, whose standard-cell power over the window is 1.3% below
that of section 3.

The following table gives the worst static drop per rail from the sign-off
report at full load.

==== ========= ========= ====== ===== ======
Rail Load (mW) Drop (mV) Drop   Limit Result
==== ========= ========= ====== ===== ======
VDD      23.96      2.95 0.246%  1.6% pass
VSS      23.96      4.79 0.399%  1.6% pass
==== ========= ========= ====== ===== ======

6. SRAM Power
=============

Each SRAM is charged from counted pin events. The window run of each workload
counts, at every macro, each rising and falling edge of each input pin between
the window's start and end, split by the state of the enables of that pin's
port (A_MEN, A_WEN and A_REN, or their test-port twins). Each count is
multiplied by the Liberty energy of the condition that holds in its state, the
sum is divided by the window, and the macro's leakage is added. A read is a
rising clock edge with A_MEN and A_REN high and A_WEN low, and a write one with
A_MEN and A_WEN high and A_REN low. The bank clock also runs in cycles without
access, and Liberty charges such edges a small energy of their own. The count
is used, because the power analysis weights each macro's clock energy by the
product of its enables' duty cycles, taken apart, which misses most accesses
behind a gated bank clock. On the same window at full load and the typical
corner the analysis gives 2.084 mW for the eight macros.

The following table gives the counts of run R37, commit 9547694, summed over
the four macros of each kind, and the SRAM power of each workload at the
typical corner.

========= =========== ===== ====== =========== =========== ==========
Workload  Banks       Reads Writes Other edges Reads (M/s) Power (mW)
========= =========== ===== ====== =========== =========== ==========
Idle      coefficient     0      0           0        0.00      0.002
Idle      parameter       0      0           0        0.00      0.000
One port  coefficient   798      0           0       24.94      1.729
One port  parameter     798      0           0       24.94      0.658
Full load coefficient 4,119      4       2,898       74.89      5.209
Full load parameter   4,119      0       2,900       74.89      1.983
========= =========== ===== ====== =========== =========== ==========

At full load and the typical corner the eight SRAMs draw 7.192 mW. A count by
hand, 652 hits per 1,000 core cycles at 115.009 MHz, each reading one 512x64
word (68.90 pJ) and one 256x32 word (26.01 pJ), gives 7.116 mW before any
write, 1.1% less. The window reads the coefficient banks 74.89 million times a
second, against 74.99 million hits a second over the whole run. The following
table splits the counted figure.

============================= ==========
Part                          Power (mW)
============================= ==========
reads                              7.107
writes                             0.006
other clock edges                  0.035
address, data and enable pins      0.042
leakage                            0.002
Sum                                7.192
============================= ==========

The SRAM Liberty files of the kit hold power data for each corner. Each macro
has a fixed energy per rising clock edge for each state of A_MEN, A_WEN and
A_REN, fixed energies on its other input pins and one leakage figure, and no
figure depends on slew or load, so the SRAM figures leave out any effect of the
input slews and the load on A_DOUT. All of it is referred to VDD, so the array
supply VDDARRAY has no figure of its own and its current is folded into VDD.

The following table gives the data of the files read for run R37, commit
9547694.

=============================== ======= ========= ========== ============
Macro                           Corner  Read (pJ) Write (pJ) Leakage (uW)
=============================== ======= ========= ========== ============
RM_IHPSG13_1P_512x64_c2_bm_bist typical     68.90      80.02        0.396
RM_IHPSG13_1P_256x32_c2_bm_bist typical     26.01      33.45        0.099
RM_IHPSG13_1P_512x64_c2_bm_bist slow        55.88      66.28        2.613
RM_IHPSG13_1P_256x32_c2_bm_bist slow        21.95      28.01        0.653
=============================== ======= ========= ========== ============
