.. ----------------------------------------------------------------------------
.. runs.rst    Table of implementation runs
.. ----------------------------------------------------------------------------

===================
Implementation Runs
===================

The following table lists every run that decided something. Slack figures are
at the slow corner (1.08 V, 125 C) for core_clk, with 5% derates and the
constraints' uncertainty. Before the clock tree the clocks are ideal, so the
forwarded out_clk group is not judged there. Area is the standard-cell area
including scan flops, without macros.

===== ========================= =========== ========= ========== ========== ========== ========= =========== =====================
Run   Netlist                   Stage       WNS (ns)  TNS (ns)   Hold (ns)  Overflow   DRC       Cells       Record
===== ========================= =========== ========= ========== ========== ========== ========= =========== =====================
R01   balanced, RX_DEPTH 16     synthesis   +0.26 est \-         \-         \-         \-        14,267      r01_first_synthesis
R02   R01                       placement   -0.45     -7.13      \-         \-         \-        14,267      r02_first_placement
R03   balanced, RX_DEPTH 32     synthesis   -1.96 id  \-         \-         \-         \-        17,586      r01_first_synthesis
R04   speed, RX_DEPTH 32        synthesis   -0.29 id  \-         \-         \-         \-        18,010      r03_speed_goal
R05   R04                       placement   +1.28     0.00       \-         \-         \-        18,010      r03_speed_goal
R06   R05                       clock tree  -3.35     -5.39      +0.05      \-         \-        \-          r04_clock_tree_and_route
R07   R05, trees apart          clock tree  -3.35     -3.65      +0.06      \-         \-        \-          r04_clock_tree_and_route
R08   R05, channel mouths       sign-off    +0.076    \-         -1.448     0          60        \-          r04_clock_tree_and_route
R09   R08, shift hold stage     sign-off    +0.054    \-         -0.041     0          60        \-          r04_clock_tree_and_route
R10   R09, shift margin 0.10    sign-off    +0.062    \-         -0.003     0          60        30,399      r04_clock_tree_and_route
R11   new netlist, connectors,  route       +0.020    0.00       +0.135     0          0         32,375      r05_pad_connectors_shift_hold_fill
      routed shift hold
R12   R11, own fill             sign-off    +0.042    \-         -2.939     0          0         32,375      r05_pad_connectors_shift_hold_fill
R13   7c3560c, whole sign-off   sign-off    -0.313    \-         +0.128     0          0         \-          r06_first_signoff
R14   9eabcf9, output regions   sign-off    +0.113    \-         -0.166     0          \-        \-          r07_output_window
R15   66ba6ab, whole sign-off   sign-off    +0.128    \-         -0.214     0          0         31,302      r07_output_window
R16   inverted out_clk, two     sign-off    -0.691    \-         +0.134     0          \-        \-          r10_output_clock
      centring cells, bond pads
R17   R15 placed, trunk trees   clock tree  +0.84     \-         \-         \-         \-        \-          r09_clock_tree
R18   R16, three cells, NOR     sign-off    +0.146    \-         +0.126     0          \-        \-          r10_output_clock
R19   R18 with trunk trees      sign-off    +0.547    \-         +0.126     0          \-        \-          r10_output_clock
R20   ecec543, whole sign-off   sign-off    +0.546    \-         +0.121     0          0         30,950      r11_closure_signoff
R21   b83215b, release run      sign-off    +0.546    \-         +0.121     0          0         30,950      r12_release
R22   dd9f909, release 1.0.1    sign-off    +0.546    \-         +0.121     0          0         30,950      r13_release_1_0_1
R23   R22 placed, own trees     clock tree  \-        \-         \-         \-         \-        \-          r14_release_1_1
R24   own trees, spares         sign-off    +0.336    \-         +0.136     0          \-        \-          r14_release_1_1
R25   R24, groups split, no     sign-off    +0.548    \-         +0.085     0          \-        \-          r14_release_1_1
      padding, 25% margin
R26   R25, medium delays        sign-off    +0.611    \-         +0.095     0          \-        \-          r14_release_1_1
R27   R26, no lone drivers      sign-off    +0.632    \-         +0.117     0          \-        \-          r14_release_1_1
R28   R27, root window 0.6 ns   sign-off    +0.488    \-         +0.081     0          \-        \-          r14_release_1_1
R29   14de27a, whole sign-off   sign-off    +0.488    \-         +0.081     0          0         29,767      r14_release_1_1
R30   6399713, release 1.1      sign-off    +0.488    \-         +0.081     0          0         29,767      r14_release_1_1
R31   45110d9, metal-only       sign-off    +0.469    \-         +0.077     0          0         29,767      r15_release_1_2
      change, whole sign-off
R32   a19078c, release 1.2      sign-off    +0.469    \-         +0.077     0          0         29,767      r15_release_1_2
R33   4db8c50 files, 1.1 and    sign-off    +0.469    \-         +0.077     0          0         29,767      r16_release_1_2_1
      the change in ECO form
R34   7bb9b75, release 1.2.1    sign-off    +0.469    \-         +0.077     0          0         29,767      r16_release_1_2_1
R35   23cc648 files, reset      sign-off    +0.428    \-         +0.082     0          0         29,767      r17_release_1_3
      change of release 1.3
R36   e196c40, release 1.3      sign-off    +0.428    \-         +0.082     0          0         29,767      r17_release_1_3
R37   9547694, release 1.3.1    sign-off    +0.428    \-         +0.082     0          0         29,767      r18_release_1_3_1
R38   359f382, release 1.4      sign-off    +0.309    \-         +0.079     0          0         29,767      r19_release_1_4
R39   b8f9230, release run,     sign-off    +0.309    \-         +0.079     0          0         29,767      r19_release_1_4
      stopped (make race)
R40   be2685b, release run      sign-off    +0.309    \-         +0.079     0          0         29,767      r19_release_1_4
      of 1.4
R41   b70352c, release 1.5      sign-off    +0.309    \-         +0.079     0          0         29,767      r20_release_1_5
R42   e4054ad, release run      sign-off    +0.309    \-         +0.079     0          0         29,767      r20_release_1_5
      of 1.5
===== ========================= =========== ========= ========== ========== ========== ========= =========== =====================

In the WNS column, est marks the synthesis estimate of the layout and id the
slack with ideal clocks and wires from fan-out alone, before any repair.
Overflow and DRC are given once the design is routed; from R13 on, DRC is the
kit deck's count in the sign-off run and Cells its placed_cells figure. R14
stopped after the slack check. Power runs are in r08_idle_power. From R16 on
the WNS and hold columns give the sign-off figures over every mode and corner
(the output checks included); R16, R18 and R19 ran the slack and clock checks
alone on layouts outside the record, and R17 was judged at the tree stage with
estimated wires.
From R23 on the runs judge the clock trees of release 1.1: R23 at the tree
stage with estimated wires, R24 to R28 on routed layouts with the slack, clock
and electrical checks alone, and R29 and R30 with the whole sign-off. R31 and R32 change the layout of R30
in the metal layers alone. R31 failed the size, equivalence and gate
simulation checks for want of the RTL's synthesis, and passed the rest.
R33 and R34 sign off release 1.1 and the change under their own
configurations; their rows give the change's figures, and release 1.1 gave
those of R30 (+0.488 ns and +0.081 ns). R34 ended in SIGNOFF OPEN on both,
with only the listed failing test_mode run and the coverage that it stops.
R35 and R36 sign off the reset change of release 1.3 under its own
configuration; their rows give its figures. R36 also ran releases 1.1 and
1.2, which ended open on EC-16 as in R34.
R37 signs off release 1.3.1 on the layout of R36, with the timed simulations
and the IR drop measured at full load, and ran releases 1.1 and 1.2 as R36.
R38 is the first sign-off of release 1.4 under its own configuration, with
its own checks. R39 and R40 are its release runs, which built releases 1.1 to
1.4 from an export with an empty build folder; their rows give release 1.4's
figures. R39 ended every sign-off as required but stopped with exit 2 when
two makes side by side took each other's temporary sum file; R40 ran on the
fix. R41 is the first sign-off of release 1.5 under its own configuration,
with its own checks, and R42 its release run, which built releases 1.1 to
1.5 from an export with an empty build folder; their rows give release 1.5's
figures.
