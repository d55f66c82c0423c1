.. ----------------------------------------------------------------------------
.. power.rst    Chip power at each workload and corner
.. ----------------------------------------------------------------------------
.. Written by scripts/signoff/power_table.py (make power-table) from run R20,
.. commit ecec543. Regenerate it from the run rather than editing it.

==================
Banyoles-TWC Power
==================

1. Workloads
============

The figures below belong to run R20, commit ecec543. Each of the testbench's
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

The following table lists the clock-tree cells of run R20, commit ecec543, at
full load and the typical corner. They add up to the clock-tree figure of
section 3.

==================== ===== ==========
Cell                 Count Power (mW)
==================== ===== ==========
sg13g2_antennanp        11      0.000
sg13g2_buf_16          207      0.571
sg13g2_buf_2           386      0.684
sg13g2_buf_4         2,342      2.817
sg13g2_buf_8           685      2.127
sg13g2_dlygate4sd3_1    88      0.232
sg13g2_mux2_2            3      0.024
sg13g2_nor2_2            1      0.002
sg13g2_slgcp_1         219      0.501
Sum                  3,942      6.958
==================== ===== ==========

Antenna diodes have no output, so the analysis counts them with the clock tree.
They add leakage only.

3. Power
========

The following table gives the power of run R20, commit ecec543, in mW. Figures
marked ~ include SRAM power and are estimates (section 6). The cells column is
the sum of the clock tree, registers and logic.

========= ======= ========== ========= ===== ====== ====== ====== ========
Workload  Corner  Clock tree Registers Logic Cells  SRAMs  Pads   Total
========= ======= ========== ========= ===== ====== ====== ====== ========
Idle      typical      1.954     0.622 0.003  2.579 ~0.002 15.482  ~18.063
Idle      slow         1.542     0.511 0.012  2.065 ~0.013 12.434  ~14.512
One port  typical      3.982     3.529 1.137  8.648 ~0.184 40.329  ~49.162
One port  slow         3.123     3.114 0.907  7.144 ~0.172 32.387  ~39.702
Full load typical      6.958     8.891 3.141 18.990 ~2.078 83.126 ~104.194
Full load slow         5.448     7.937 2.483 15.867 ~1.749 66.753  ~84.370
========= ======= ========== ========= ===== ====== ====== ====== ========

4. Budgets
==========

Idle power must stay at or below 15% and one port at line rate at or below 50%
of full-load standard-cell power. The budgets are judged at the typical corner,
and the slow corner is given for comparison.

The following table gives the ratios of run R20, commit ecec543.

======================= ======= ===== ===== ======
Ratio                   Typical Slow  Limit Result
======================= ======= ===== ===== ======
Idle over full load       13.6% 13.0%   15% pass
One port over full load   45.5% 45.0%   50% pass
======================= ======= ===== ===== ======

5. Static IR Drop
=================

Static drop scales with current. The sign-off analyses the core grid of the
same layout at the load given below, which leaves out the pads' own current.
Its drop is therefore scaled to 1.25 times that load, and to 1.25 times full
load of section 3 at the typical corner, which is ~21.069 mW of standard-cell
and SRAM power. The limit of 2% per rail applies to the latter.

The following table gives the worst static drop per rail from the sign-off
report of run R20, commit ecec543. Figures marked ~ rest on SRAM power and are
estimates.

==== ========= ======= ============== =================== ===== ======
Rail Load (mW) Drop    At 1.25 x load At 1.25 x full load Limit Result
==== ========= ======= ============== =================== ===== ======
VDD      ~9.02 ~0.131%        ~0.164%             ~0.383%    2% pass
VSS      ~9.02 ~0.182%        ~0.227%             ~0.530%    2% pass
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

The following table gives the data of the files read for run R20, commit
ecec543.

=============================== ======= ========= ========== ============
Macro                           Corner  Read (pJ) Write (pJ) Leakage (uW)
=============================== ======= ========= ========== ============
RM_IHPSG13_1P_512x64_c2_bm_bist typical     68.90      80.02        0.396
RM_IHPSG13_1P_256x32_c2_bm_bist typical     26.01      33.45        0.099
RM_IHPSG13_1P_512x64_c2_bm_bist slow        55.88      66.28        2.613
RM_IHPSG13_1P_256x32_c2_bm_bist slow        21.95      28.01        0.653
=============================== ======= ========= ========== ============
