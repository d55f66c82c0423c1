.. ----------------------------------------------------------------------------
.. r16_release_1_2_1.rst    Release 1.2.1, the change in ECO form
.. ----------------------------------------------------------------------------

=====================================================
R33 and R34 Release 1.2.1, the Change in ECO Form
=====================================================

1. Form of the Change
=====================

Release 1.2 (commit a19078c, run R32) carried its RTL change in rtl/, rebuilt
release 1.1 from a copy of commit 6399713 taken from the version history, and
held the frozen table in the chip's one sign-off configuration. Release 1.2.1
keeps the layout and changes the form.

* rtl/ and constraints/ are those of commit 6399713 again. The layout scripts
  that release 1.1 reads differ only in the make rules and in an input branch
  of flow/open.tcl that the stages of 1.1 never take. The settings and router
  commands of the change moved to flow/eco_settings.tcl and
  tools/eco_hooks.tcl, so flow/settings.tcl and tools/layout_hooks.tcl are
  those of 6399713.
* make builds release 1.1 in build/flow from the checkout's own files. The
  first build (R33) gave the final DEF of R28 to R32 byte for byte.
* eco/ holds three patches: the RTL change of bank_channel, the test_mode
  run's check that a scan shift leaves the banks as they were, and the scan
  simulation's count of SRAM enables in shift. make applies them with
  patch -p1 to a copy of rtl/, tb/, model/ and tests/gate under
  build/eco/src, with a design description whose files lie in the copy.
  scripts/eco_copy.sh stops on a patch that needs an offset or fuzz, or
  fails, and make eco-source-cases shows both refusals.
* The resets run's comparison of the malformed counters, which caught MU-2
  and MU-3 in release 1.2, holds on both designs and stays in tb/.
* The patched RTL is synthesized into build/eco_synth as the reference of the
  change's equivalence checks. The ECO stage runs on build/flow/8_finish into
  build/eco.
* signoff/banyoles_twc.toml is again the configuration of release 1.1.
  signoff/banyoles_twc_eco.toml, named banyoles_twc_eco, includes the same
  limits, takes its design and testbench from the patched copy, holds the
  frozen table of R32 with every exception, and sets goals of 0 on the four
  cell figures of the frozen comparison and of 60 on the rerouted nets. The
  change's other targets, no SRAM enabled in shift and positive slack through
  every changed path, have no figure in the sign-off and stand as the own
  checks own-scan and own-eco-paths.
* make signoff runs the sign-off on both configurations, each followed by its
  own checks, and passes only when both verdicts read PASS.

2. Leaving Test Mode
====================

The test of release 1.2 that checks the banks through a scan shift had to
clock four cycles in reset before test_mode fell, or the BIST assertion
a_enable_changes_quietly failed on the next core_clk edge. The cause is in
the reset paths. In test mode each reset pad acts directly through a test
multiplexer. Once test_mode falls, each domain takes its reset again from
flops that have no reset: the second synchronizer stage in the link and ring
domains, and the last register of the core reset sequence. A scan shift
leaves them released, so the domains leave reset while their pins are still
low, until these flops have been clocked with the pins low: two edges in the
link and ring domains, seven core_clk edges in the core (two synchronizer
stages, four counting stages and the reset register).

The following table gives the exit orders tried in simulations of the RTL
(100 random starts, or a BIST march loaded on the scan clock) and of the final
netlist of release 1.1 (40 random scan loads). The counts are runs out of those
starts.

======================================= ================== ======================== ==============================
Order                                   Assertion fails    SRAM enabled / written   Core out of reset, pin low
======================================= ================== ======================== ==============================
resets and test_mode fall together      RTL 6, netlist 11  RTL 26 / 25, netlist     RTL 51, netlist 24
                                                           11 / 9
resets first, no edge, then test_mode   RTL 17, every      none                     RTL 95, netlist 40
                                        march start
resets first, 4 edges                   none               none                     RTL 49, netlist 25
resets first, 6 edges                   none               none                     RTL 36, netlist 6
resets first, 7 or 8 edges              none               none                     none
power-up from random register values    RTL 8, netlist 19  RTL 30 / 26, netlist     RTL 78, netlist 28
                                                           14 / 13
======================================= ================== ======================== ==============================

The netlist has no assertions, so its column counts the condition of the
assertion. The change of release 1.2 moves none of these counts, because
scan_en is low after the exit.

The specification (sections 11.1, 11.5 and 12.2), the interface
specification and the integration notes now give the exit order: scan_en
low, then the resets low, each with core_clk held low; at least seven
core_clk edges at 25 MHz or less with test_mode high; test_mode low with the
clock held; then the reset of section 11.5. The same cause reaches orders
that the documents allow: the exit with no edge in reset, which the reset
rules alone allowed before this release, and a power-up from arbitrary
register values. That is a defect of the frozen RTL (design review, finding
EC-16). The test_mode run now leaves test mode during a march twice, with
seven edges in reset, which passes, and with none, which fails on the
assertion. The failing run stays in the testbench and is listed in
signoff/pending for both configurations, with the coverage measurement that
a failing run stops. The fix, a reset on those flops or an asynchronous
assertion of the domain resets, is a later ECO. The change's own bank check
now leaves test mode with seven edges in reset instead of four.

3. Window of A_BIST_EN
======================

The kit's SRAM Liberty has no timing arc at A_BIST_EN, so no check of the
sign-off times it (finding EC-2). a_enable_changes_quietly lets the BIST
enable change only in a cycle in which the BIST memory enable is low and was
low in the cycle before, and neither enable passes a register on its way to
the macro. A change launched at edge k therefore meets A_BIST_MEN low at the
macro's edges k and k+1 and high at the latest at edge k-1. With the largest
setup and hold of the macro's A_MEN and A_BIST_MEN pins at slow in place of
its own, A_BIST_EN must arrive within 16.155 ns after the macro's clock edge
k and not earlier than 7.738 ns before it (specification, section 12.3).

own-bist-enable times mode bist at slow on the hand-off netlist and SPEF,
with the case analysis that holds the BIST enable register at 1 taken out,
and judges all eight macros. It passes on the change's layout and fails with
its bound cut 0.1 ns below the worst arrival and with nine macros expected
(make bist-enable-cases-eco, a landing step, on the ECO stage's own
extraction).

4. Runs
=======

Run R33 was the first whole sign-off of the new form, on a copy of the files
of commit 4db8c50 (before the exit test of section 2) with an empty build
folder. make signoff built release 1.1, whose final DEF came out with the
SHA-256 e1379059999ded8badf3ded33e2417739a05d24063c7c3f1b4f640b06e3f3d15, and
the change, whose final DEF came out with
ef3ee888149e1772871fc722b9873ea30754e115219bb96db24dbbc34826aa6a, the values
of R30 and R32. Both configurations ended in SIGNOFF PASS (29 and 30 checks)
and every own check passed, in 61 minutes.

Run R34 is the release run of commit 7bb9b75. The commit was exported with
git archive into an empty folder beside the locked limits, with an empty
build folder and an empty HOME, and `make signoff SIGNOFF_ARGS=--record` ran
once (70 minutes). It gave the two DEF checksums above again. The sign-off
lines were these.

.. code-block:: text

   OPEN  coverage     1 of 2 items passed, 77 s
   OPEN  bench        16 of 17 items passed, 80 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN banyoles_twc (not signed off): 27 passed; open: bench, coverage
   OPEN  bench        16 of 17 items passed, 64 s
   OPEN  coverage     1 of 2 items passed, 76 s
   PASS  frozen       16 of 16 items passed, 190 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN banyoles_twc_eco (not signed off): 28 passed; open: bench, coverage

The one failing item of each is the test_mode run of section 2, and the
coverage check cannot measure while a run fails. Every other check passed,
and make signoff, which asks for PASS on both, failed on the two verdicts
alone. Every own check of both configurations passed:

.. code-block:: text

   scan total 6078 flops in 8 chains, 1584 shift cycles
   scan sram enables in shift: 0 edges (0 unknown) of 12672 clock edges
   base layers: 30 layers compared outside [8, 10, 19, 29, 30, 49, 50, 66, 67], 0 differ: PASS
   own: every path through the change has positive slack (build/own/banyoles_twc_eco/eco_paths.rst)
   worst setup margin 12.970 ns at u_core.u_bank_array.u_channel_a.g_bank[1].g_coef.u_sram.u_macro
   worst hold margin 8.314 ns at u_core.u_bank_array.u_channel_b.g_bank[1].g_coef.u_sram.u_macro
   BIST ENABLE PASS

`signoff run --release` then ran on the same build for each configuration
(22 and 23 minutes). At a release a listed item counts as failed, so both
failed on the same two items and passed every other check, the record
comparison with the renewed runs/signoff.csv among them.

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL banyoles_twc (not signed off): 28 passed; failed: bench, coverage
   PASS  frozen       16 of 16 items passed, 191 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL banyoles_twc_eco (not signed off): 29 passed; failed: bench, coverage

The following table compares R34 with the records of R30 (release 1.1) and
R32 (release 1.2). Each of the 21 recorded figures of each configuration is
equal to its record, so the table gives the main ones.

============================ =========== =========== =========== ===========
Figure                       R30 (1.1)   R34 (1.1)   R32 (1.2)   R34 (change)
============================ =========== =========== =========== ===========
setup slack (ns)             +0.488      +0.488      +0.469      +0.469
hold slack (ns)              +0.081      +0.081      +0.077      +0.077
port skew, shift (ns)        0.510       0.510       0.529       0.529
clock-pin slew, typical (ps) 128.8       128.8       128.8       128.8
wire length (um)             2,184,540   2,184,540   2,186,401   2,186,401
synthesized cells            18,012      18,012      18,005      18,005
standard-cell power (mW)     16.969      16.969      16.982      16.982
clock-tree power (mW)        4.726       4.726       4.731       4.731
idle, one port (%)           13.9, 45.6  13.9, 45.6  13.9, 45.6  13.9, 45.6
mutants caught               28 of 30    30 of 30    30 of 30    30 of 30
coverage, lines and branches 98.4, 97.0  not run     98.4, 97.3  not run
============================ =========== =========== =========== ===========

Two figures move. The mutants of release 1.1 rise from 28 to 30 of 30,
because the resets run's comparison of the malformed counters, which caught
MU-2 and MU-3 in release 1.2, holds on both designs and now stands in the
frozen design's testbench. Coverage has no figure in R34, because the
sign-off measures it only when every run passes. It was last measured on
commit 4db8c50 in R33, at 98.4% of lines on both configurations, and 97.0%
(release 1.1) and 97.3% (the change) of branches. The power table (doc/power.rst) is regenerated from R34
and equals R32's.

5. Open
=======

* The exit from test mode with no edge in reset, and a power-up from
  arbitrary register values, reach the unreset synchronizers and core reset
  sequence (EC-16). The failing test_mode run is listed in signoff/pending,
  so release 1.2.1 is not signed off. The fix is a later ECO.
* A_BIST_EN is timed at slow only, and with the largest setup and hold of the
  macro's other enable pins in place of its own (EC-2).
* The netlist simulations have no cell delays (EC-3).
* The testbench's twelve runs took 50 s (release 1.1) and 43 s (the change)
  together in R34, over the sign-off's 40 s guidance.
