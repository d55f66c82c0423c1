.. ----------------------------------------------------------------------------
.. r13_release_1_0_1.rst    Release run of version 1.0.1
.. ----------------------------------------------------------------------------

========================
R22 Release Run of 1.0.1
========================

1. Run
======

R22 is the release run of version 1.0.1. It started from a clean clone of
commit dd9f909, placed beside the customer's locked limits so that the lock
check could compare them, with an empty build folder and an empty HOME, and
ran ``make signoff`` once. The target built synthesis, the layout to the
filled and sealed GDS, the hand-off views with their checks and the pad map
check, then ran the sign-off command and the project's own checks. It took 39
minutes, of which the sign-off's DRC check reported 1,764 s.

Release 1.0.1 changes no RTL, flow script or setting, so the layout is that of
release 1.0. The final DEF of R22 is byte for byte that of R20 and R21. The
GDS files of R21 and R22 differ as bytes, and KLayout's layout comparison finds
their geometry and hierarchy equal.

An earlier start of the same run, on commit a047db8, was stopped after the
sign-off's design check failed with ``bench/runs: 13 runs (at most 12)``: the
held-core-clock case had been added as a bench run of its own. It was folded
into the resets run (commit d97bc6e), the function checks and the netlist
simulations were run again on that bench, and R22 was started.

2. Verdict
==========

The sign-off command passed with 30 checks, the lock among them.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 78 s
           note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        60 of 60 items passed, 95 s
   PASS  coverage     3 of 3 items passed, 119 s
   PASS  gatesim      24 of 24 items passed, 432 s
   PASS  ir           2 of 2 items passed, 504 s
   PASS  mutants      2 of 2 items passed, 521 s
           note: survivor 1 (all): rtl/rx_fifo.sv:397: u_core.g_port[2].u_rx_fifo.settled_safe stuck at 1
           note: survivor 28 (all): rtl/rx_fifo.sv:228: u_core.g_port[1].u_rx_fifo.count_toggle is never reset
   PASS  lvs          24 of 24 items passed, 1318 s
   PASS  drc          3 of 3 items passed, 1764 s
   PASS  record       23 of 23 items passed, 0 s
   figures: ... synth_cells=18012 die_area_um2=5.7936e+06 ... power_mw=42.232 ...
   SIGNOFF PASS banyoles_twc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared every figure with runs/signoff.csv, which holds the
figures of R20, and all 23 matched. The bench runs took 48 s together, above
the 40 s that the command advises, as in release 1.0.

3. Mutants
==========

The mutant check caught 28 of 30 mutants over all modules and 20 of 20 in
control logic, against 27 of 30 and 20 of 20 in release 1.0.

.. code-block:: text

   all      93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
   control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The mailbox bridge mutant (rtl/reset_bridge.sv line 67, other_stopping stuck
at 0) is now caught by the resets run, which ends with a ring reset during
which core_clk is held low. Under the mutant both halves of the mailbox wait
for each other once the clock returns, and every command ends with status 2.

The two receive FIFO survivors stay listed in the output above. Tests were
tried against them outside the bench (a link reset at 60 offsets around the
end of a core reset, 30 pairs of back-to-back link resets, RX_DROPPED1 and
RX_DROPPED2 read during and after each), and every read matched the design
without the mutant. The specification, section 17, and the review record give
the reason each stays. The same work found that a read of RX_DROPPED after a
core reset returns zero until the receive FIFO's core half is back in RUN;
the specification, section 8.3, now says so.

4. Own Checks
=============

Scan shift (8 chains of 759 to 760 flops, 1,584 shift cycles), four-state
reset, BIST (STATUS 0x0000000a within 43.8 us, every BIST_RESULT zero), gated
flops (97.35%), utilization (51.25% placed) and TopMetal2 spacing passed on
the final netlist and layout, with the figures of R21.

The power check gave the same standard-cell figures as R20 and R21, so the
budget ratios have not moved. The SRAM figures are now charged from the
accesses counted in each power window.

.. code-block:: text

   sram power: full_load at typ: 8 macros, 8242 accesses, 7.192 mW
   sram power: full_load at slow: 8 macros, 8242 accesses, 5.926 mW
   sram power: idle at typ: 8 macros, 0 accesses, 0.002 mW
   sram power: idle at slow: 8 macros, 0 accesses, 0.013 mW
   sram power: one_port at typ: 8 macros, 1596 accesses, 2.387 mW
   sram power: one_port at slow: 8 macros, 1596 accesses, 1.970 mW

   workload   annotated  cells mW   pads mW   ratio  limit
   full_load     100.0%    18.990    83.126  100.0%
   idle          100.0%     2.579    15.482   13.6%    15%
   one_port      100.0%     8.648    40.329   45.5%    50%
   PASS

The following table compares the full-load figures at the typical corner
with release 1.0. doc/power.rst was regenerated from R22 by ``make
power-table``.

============================== =================== ===================
Figure                         R21 (1.0)           R22 (1.0.1)
============================== =================== ===================
SRAMs at full load             ~2.078 mW           7.192 mW
hand count of reads            \-                  7.116 mW
total at full load             ~104.194 mW         109.308 mW
standard cells at full load    18.990 mW           18.990 mW
idle and one port ratios       13.6% and 45.5%     13.6% and 45.5%
drop at 1.25 x full load, VSS  ~0.530%             ~0.659%
============================== =================== ===================

5. Hand-Off Views
=================

The model check now compares the typical model with flat timing too.

.. code-block:: text

   slow     compared 28 inputs and 26 outputs, largest difference 0.0300 ns against 0.0500 ns
   typical  compared 28 inputs and 26 outputs, largest difference 0.0118 ns against 0.0500 ns
   fast     compared 28 inputs and 26 outputs, largest difference 0.0093 ns against 0.0500 ns

The LEF check and the pad map check passed as in R21.
