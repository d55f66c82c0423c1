.. ----------------------------------------------------------------------------
.. r12_release.rst    Release run of version 1.0
.. ----------------------------------------------------------------------------

======================
R21 Release Run of 1.0
======================

1. Run
======

R21 is the release run of version 1.0. It started from a clean clone of
commit b83215b, in a folder of its own with an empty build folder, and ran
``make signoff`` once, then ``signoff run signoff/banyoles_twc.toml
--release``. The make target built synthesis, the layout to the filled and
sealed GDS, the hand-off views with their checks and the pad map check, then
ran the sign-off command and the project's own checks. It took 35 minutes on
eight threads. The final DEF is byte for byte that of run R20, so every figure
of R20 (runs/r11_closure_signoff.rst) holds for R21.

2. Verdicts
===========

The sign-off command of ``make signoff`` passed. The lock check had nothing to
compare in the clone, which holds no copy of the customer's lock beside it,
and was therefore not applicable; it passes in the project's working copy.

.. code-block:: text

   PASS  slack        60 of 60 items passed, 99 s
   PASS  clocks       21 of 21 items passed, 158 s
   PASS  lvs          24 of 24 items passed, 1149 s
   PASS  drc          3 of 3 items passed, 1633 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS banyoles_twc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The release run of the sign-off command then passed with the same figures.
It ran every check again, with the release bars. It left out the kit's extra
DRC rules, as it does for a release of over 10,000 cells, and took about 21
minutes. Its figures equal those of ``make signoff`` and of run R20 but for
the bench's run time.

.. code-block:: text

   $ signoff run signoff/banyoles_twc.toml --release -j 8
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  slack        60 of 60 items passed, 123 s
   PASS  clocks       21 of 21 items passed, 347 s
   PASS  drc          3 of 3 items passed, 1069 s
   PASS  lvs          24 of 24 items passed, 1210 s
   PASS  record       23 of 23 items passed, 0 s
   figures: ... synth_cells=18012 die_area_um2=5.7936e+06 cell_area_um2=6.4354e+05
   power_mw=42.232 setup_slack_ns=0.54633 hold_slack_ns=0.12119 ...
   SIGNOFF PASS banyoles_twc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Both verdicts are recorded here; runs/signoff.csv holds the figures of R20,
which the record check of both runs matched.

3. Own Checks on the Final Netlist
==================================

The own checks ran on build/flow/8_finish.v, the netlist of the GDS after the
routed hold and limit repair. The following table gives what each simulation
applied and observed.

================== ================================================== ====================================================
Check              Applied                                            Observed
================== ================================================== ====================================================
scan shift         test_mode and scan_en high; a 16-bit maximal-      chains of 760, 760, 760, 760, 760, 760, 759 and 759
                   length sequence from its own seed into each chain  flops, each output matching its input after the
                   at hit0_data[7:0]; 1,584 shift cycles at 40 ns     chain length; 2 s
four-state reset   the three resets low from unknown register values, ID, STATUS, CONTROL, COEF_STAGE0 to 3, the receive
                   then released; each reset-state register read over and output counters, HIT_COUNT, PHASE0 to 15 and
                   the ring                                           BIST_RESULT0 to 7 at their reset values; 1 s
memory BIST        BIST_START written over the register ring          done within 43.8 us, STATUS 0x0000000a (done,
                                                                      identity), BIST_RESULT0 to 7 zero for all eight
                                                                      banks; 1 s
power              idle, one port and full-load workloads, typical    idle 13.6% and one port 45.5% of 18.99 mW
                   corner
================== ================================================== ====================================================

Gated flops (97.35%), utilization (51.25% placed), TopMetal2 spacing and the
pad map (77 pads, 8 scan chains) passed too. The power ratios report and the
scan log of R21 are identical to those of R20, so the power table, the
integration notes and the design review, which name R20, hold for R21.
