.. ----------------------------------------------------------------------------
.. power.rst    Chip power at each workload and corner
.. ----------------------------------------------------------------------------
.. Written by scripts/signoff/power_table.py (make power-table) from run R15,
.. commit 66ba6ab. Regenerate it from the run rather than editing it.

==================
Banyoles-TWC Power
==================

1. Workloads
============

The figures below belong to run R15, commit 66ba6ab. Each of the testbench's
three workloads runs on the routed netlist from a random start of the chip's
registers. The activity of its steady window is dumped once and analysed at the
typical corner (1.20 V, 25 C) and at the slow corner (1.08 V, 125 C), each with
the cells, pads and SRAMs of that corner. Both corners use the wires of one
extraction of the layout. The simulation has no cell delays, so glitches are
not counted.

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

The following table lists the clock-tree cells of run R15, commit 66ba6ab, at
full load and the typical corner. They add up to the clock-tree figure of
section 3.

================ ===== ==========
Cell             Count Power (mW)
================ ===== ==========
sg13g2_antennanp    11      0.000
sg13g2_buf_16      290      1.664
sg13g2_buf_4     2,465      3.876
sg13g2_buf_8       935      2.898
sg13g2_mux2_2        3      0.018
sg13g2_slgcp_1     219      0.585
Sum              3,923      9.041
================ ===== ==========

Antenna diodes have no output, so the analysis counts them with the clock tree.
They add leakage only.

3. Power
========

The following table gives the power of run R15, commit 66ba6ab, in mW. Figures
marked ~ include SRAM power and are estimates (section 6). The cells column is
the sum of the clock tree, registers and logic.

========= ======= ========== ========= ===== ====== ====== ====== ========
Workload  Corner  Clock tree Registers Logic Cells  SRAMs  Pads   Total
========= ======= ========== ========= ===== ====== ====== ====== ========
Idle      typical      3.198     0.627 0.003  3.828 ~0.002 15.015  ~18.844
Idle      slow         2.515     0.517 0.013  3.045 ~0.013 12.027  ~15.085
One port  typical      5.675     3.507 1.236 10.418 ~0.181 38.494  ~49.093
One port  slow         4.449     3.095 0.986  8.530 ~0.169 30.851  ~39.550
Full load typical      9.041     8.876 3.492 21.408 ~2.086 81.099 ~104.593
Full load slow         7.080     7.928 2.761 17.769 ~1.755 65.009  ~84.534
========= ======= ========== ========= ===== ====== ====== ====== ========

4. Budgets
==========

Idle power must stay at or below 15% and one port at line rate at or below 50%
of full-load standard-cell power. The budgets are judged at the typical corner,
and the slow corner is given for comparison.

The following table gives the ratios of run R15, commit 66ba6ab.

======================= ======= ===== ===== ======
Ratio                   Typical Slow  Limit Result
======================= ======= ===== ===== ======
Idle over full load       17.9% 17.1%   15% fail
One port over full load   48.7% 48.0%   50% pass
======================= ======= ===== ===== ======

5. Static IR Drop
=================

Static drop scales with current. The sign-off analyses the core grid of the
same layout at the load given below, which leaves out the pads' own current.
Its drop is therefore scaled to 1.25 times that load, and to 1.25 times full
load of section 3 at the typical corner, which is ~23.494 mW of standard-cell
and SRAM power. The limit of 2% per rail applies to the latter.

The following table gives the worst static drop per rail from the sign-off
report of run R15, commit 66ba6ab. Figures marked ~ rest on SRAM power and are
estimates.

==== ========= ======= ============== =================== ===== ======
Rail Load (mW) Drop    At 1.25 x load At 1.25 x full load Limit Result
==== ========= ======= ============== =================== ===== ======
VDD      ~10.6 ~0.120%        ~0.150%             ~0.332%    2% pass
VSS      ~10.6 ~0.144%        ~0.181%             ~0.400%    2% pass
==== ========= ======= ============== =================== ===== ======

6. SRAM Power Data
==================

The SRAM Liberty files of the kit hold power data for each corner. Each macro
has a fixed energy per rising clock edge for each state of A_MEN, A_WEN and
A_REN, fixed energies on its other input pins and one leakage figure, and no
figure depends on slew or load. All of it is referred to VDD, so the array
supply VDDARRAY has no figure of its own. The analysis weights each clock
energy by the product of the enables' duty cycles, taken separately, which
understates the accesses when the bank clocks are gated. The SRAM figures, and
every figure that includes them, are therefore estimates and likely low.

The following table gives the data of the files read for run R15, commit
66ba6ab.

=============================== ======= ========= ========== ============
Macro                           Corner  Read (pJ) Write (pJ) Leakage (uW)
=============================== ======= ========= ========== ============
RM_IHPSG13_1P_512x64_c2_bm_bist typical     68.90      80.02        0.396
RM_IHPSG13_1P_256x32_c2_bm_bist typical     26.01      33.45        0.099
RM_IHPSG13_1P_512x64_c2_bm_bist slow        55.88      66.28        2.613
RM_IHPSG13_1P_256x32_c2_bm_bist slow        21.95      28.01        0.653
=============================== ======= ========= ========== ============
