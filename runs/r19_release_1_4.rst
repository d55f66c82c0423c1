.. ----------------------------------------------------------------------------
.. r19_release_1_4.rst    Release 1.4: reset clears, synchronizers, release run
.. ----------------------------------------------------------------------------

==================================================================
R38 First Sign-off of Release 1.4, Reset Clears and Synchronizers
==================================================================

1. Cause and Plan
=================

Release 1.3.1's timed simulations left two findings open (design review,
section 8). At the slow corner the clears that the core reset register
launches reach 615 core endpoints, and the transmit reset's clears 18 output
ports, after their setup time for the next edge (TS-1). The link and ring
pads clear the first synchronizer stage, so the second stage, which drives
the domain reset, samples an asynchronous change (TS-2). Release 1.4 corrects
both by a functional change on the routed layout of release 1.3, whose final
DEF, RTL, constraints, patches and configuration stay as they were.

The scope and then the plan were reviewed before any patch was written
(design review, section 9). The plan holds the clock gates that the clears
reach closed while the core is in reset, with the core reset net itself as
the term, so the clear paths need not get shorter. The review turned the
plan's output register fix around (RV-1): the clear through the transmit tree
reaches out_data[23] 2.009 ns late at slow, far more than buffers could take
out, so out_data now takes the transmit test clear alone and keeps its last
word through a link reset.

2. The Change
=============

The ECO stage (flow/assert_eco.tcl) starts only from release 1.3's final DEF
and makes the change on spare cells (specification, section 14.9). A first
layout with 30 held gates left the mailbox command gate's enable 0.095 ns late
at slow, because the term's stubs slow the core reset tree by about 0.19 ns,
and two more gates (output FIFO dropped words, mailbox response) within
0.13 ns. The final layout holds those three as well, 33 gates in all. The
following table gives the cells used.

============================ ===== ==============================================
Use                          Cells Kind
============================ ===== ==============================================
AND of enable and term       60    27 nand2_1 with 27 inv_2, 6 mux2_1
term branches and carries    26    buf_2 (13 branches, 13 carries)
enable driver (channel c     1     buf_2
control gate)
first stages (TS-2)          2     buf_2 (transmit stage)
output data clears           5     buf_2
============================ ===== ==============================================

The cells come from 31 groups, which leaves 886 spare cells. No cell is
added, removed, resized or moved. The sign-off's frozen comparison with
release 1.3's DEF counts 203 nets rerouted: 94 new nets, 92 nets joined, cut
or emptied, and 17 neighbours over used spares that the router moved.
make equivalence-assert proves the final netlist equal to the patched RTL
with scan_en and test_mode at 0, through the RTL's synthesis.

3. Sign-off
===========

R38 ran `signoff run signoff/banyoles_twc_assert.toml --record` on commit
C38's build and then `make own-checks-assert`.

The sign-off ended in `SIGNOFF PASS` with 30 checks passed, after 2,003 s;
the record check does not apply under --record, which added the 21 rows of
banyoles_twc_assert to runs/signoff.csv and changed no other row. The
following table gives its figures beside those of release 1.3 in R37.

================================= ======================= =======================
Figure                            Release 1.3 (R37)       Release 1.4 (R38)
================================= ======================= =======================
setup, worst over modes, corners  +0.428 ns (func, slow)  +0.309 ns (func, slow)
hold, worst                       +0.082 ns (shift, fast) +0.079 ns (shift, fast)
recovery, worst                   +1.369 ns               +0.999 ns (shift, slow)
removal, worst                    +0.176 ns (fast)        +0.163 ns (fast)
port skew, shift                  0.527 ns                0.538 ns
clock-pin slew, typical           127.7 ps                127.7 ps
static IR drop at full load       0.399% (4.79 mV)        0.404% (4.85 mV)
power, full load, typical         98.742 mW               98.813 mW
idle and one-port ratios          13.9%, 45.5%            13.9%, 45.5%
nets rerouted against the start   57 (against 1.2)        203 (against 1.3)
mutants caught by the bench       28 of 30, 20 of 20      28 of 30, 20 of 20
coverage, lines and branches      98.5%, 97.4%            98.5%, 97.4%
================================= ======================= =======================

The worst setup path is now the enable of the channel c control gate, from a
receive FIFO's head_valid through the gate's nand3_1, which the change's
buffer and AND lengthen. The worst recovery is the transmit test clear to the
output data registers in mode shift, whose path crosses the die from the
link_rst_n pad to the test clear in the east and back along the north edge.
DRC, LVS (24 of 24), antennas, the frozen comparison, the crossings and the
equivalence passed as in release 1.3. The bench leaves the same two mutants of
release 1.3 alive (15 and 17); the own test reset-mutant-cases-assert kills
both, and the out_valid mutant that release 1.4's first bench left alive.

4. Clear Query
==============

The clear query (specification, section 12.4) times the flops' clear arcs on
each final netlist with its sign-off extraction. The following table gives
the late endpoints by class, summed over the four domain resets, for release
1.3 (R37's layout) and release 1.4 (R38). func_march gives the same counts as
func at both corners, and no hold check misses in either release.

=========== ====== ==================== ====================
Corner      Class  Release 1.3, setup   Release 1.4, setup
=========== ====== ==================== ====================
slow        1      124 (core)           0
slow        2      24 (core)            0
slow        3      18 (transmit)        0
slow        4      18 (core)            0
slow        5      0                    0
slow        6      151 (core)           0
slow        7      298 (core)           273 (core)
fast        3      9 (transmit)         0
fast        others 0                    0
=========== ====== ==================== ====================

TS-2 second stages are 3 in release 1.3 (receive, transmit, ring) and 0 in
release 1.4. The 33 held gates enter as named exceptions. Their terms meet
setup by 1.730 ns at slow and hold by 1.539 ns at fast, and the clear paths
behind them meet the edge after next by 4.767 ns (enables) and 5.788 ns
(groups) at slow, and hold by 0.820 ns at fast. core_rst_n's path through the
core synchronizer's clears meets setup at e1 by 0.865 ns and hold at e0 by
1.403 ns at slow. One register is in classes 7 and 4 at once (output FIFO
busy_q), and only a listed first stage reads it.

5. Timed Simulations
====================

make own-checks-assert ran the 22 timed runs on the final netlist of R38
with the delays of its sign-off extraction, three at a time, in 20 minutes
with the rest of the own checks. Every run passed, its bench and its judge,
and timing checks fired only at listed first stages; no held register
(class 7) fired, and the query found no class 6 register to list. The
following table gives each run's listed firings.

================== ====== ====== ===============================================
Run                Slow   Fast   Release 1.3 (R37), slow
================== ====== ====== ===============================================
scan               0      0      pass, 0
bist               0      0      pass, 0
reset_all          1      0      pass, 1
reset_core         1      0      OPEN on TS-1
reset_link         3      0      pass, 2
reset_ring         1      0      pass, 1
reset_window4      6      0      OPEN on TS-1
reset_window8      6      0      OPEN on TS-1
reset_phases       6      3      OPEN on TS-1 and TS-2
reset_march        6      0      (new; on release 1.3 an SRAM clock edge at e2)
reset_first_write  38     0      (new)
traffic            245    89     pass, 239
================== ====== ====== ===============================================

The march run lets core_rst_n fall 4.0 and 8.0 ns after a core_clk edge in a
march and sees no SRAM clock edge from the edge after the clear until the
release, with A_BIST_EN and A_BIST_MEN changing away from every macro edge.
The first_write run finds the edge before an update's first write by the
update engine's lock register, lets core_rst_n fall 8.0 ns after it, and sees
the first write at e1, the second at e2, no other SRAM access and both segment
words new. The link and ring runs count the domain's entry at the second or
third edge (+assert_low=2).

6. Failing Cases Seen
=====================

Each check of the change was seen to fail on a bad input, with these lines.

* The clear query on release 1.3: `CLEAR QUERY FAIL: 386 endpoints in classes
  1 to 5, 12 TS-2 second stages, 0 exceptions with a fault, 0 pad paths
  missing, 0 held registers read by unlisted registers, over 4 runs`. The
  synchronizer change undone, as release 1.3 has it, gives the 3 TS-2 second
  stages of each run; release 1.3's reset run phases ended OPEN on TS-2 in R37.
* The query's own cases (own-clear-query-cases): an exception naming a gate
  that is not in the netlist stops it (`u_core.no_such_gate is not a clock
  gate of the netlist`); a term pin off the reset net is reported `NOT
  APPLIED` and fails the summary; a record whose AND cell is an inverter stops
  the exception generator.
* The term inactive: release 1.3's layout has no term, and on it the march
  run at slow saw 1 to 4 macros take an A_CLK edge at e2 in every round, and
  own-reset-clear's next-edge part printed `next edges: 0 memory gate terms
  ... 8 without a path` and failed.
* reset-clear-cases-assert: with a margin of 5 ns asked for, `own: hold after
  the core reset misses at slow`. The check's pass test read the wrong words
  of its summary line before this release, so at margin 0 it could not fail;
  it now reads the count of pins without a path and the worst margin.
* The reset tests of the patched copy on release 1.3's synthesized netlist:
  the random start fails with `link reset early` and `ring reset early`
  (reset-start-cases-assert); the four-state start on release 1.2's fails with
  9 errors (reset-x-cases-assert).
* The mutants that the bench leaves alive (reset-mutant-cases-assert): the
  receive first stage never reset fails the test-mode exit (`link reset
  released: receive reset 1 transmit reset 0 with the link domain due in
  reset`), out_valid never reset fails the link resets under traffic
  (`out_valid captured in reset: out_valid 1 at the out_clk rising edge`), and
  the unbounded hold fails the four-state start.
* The timed benches' out_data checks on release 1.3's netlist: `out_data
  bcf1f4 changed to 000000 at the entry edge, loaded word 374038`.
* The four failing cases of the timed runs fail as in R37 (TIMED CASES PASS).
* No group of class 6 was found, so no reader assertion was needed; the
  query's class 6 count is the check, and it is zero at both corners.

7. Release Run
==============

R39 exported commit b8f9230 with git archive into an empty folder beside the
customer's locked limits, with an empty build folder and HOME, and ran `make
signoff SIGNOFF_ARGS=--record` once. It built the four releases, and every
sign-off ended as make signoff requires: releases 1.1 and 1.2 in `SIGNOFF
OPEN` on the listed test_mode run of EC-16 and the coverage that it stops,
releases 1.3 and 1.4 in `SIGNOFF PASS` with 30 checks passed each. Every own
check of the four releases passed, release 1.3's timed runs ended OPEN on
exactly TS-1 and TS-2, and release 1.4's 22 timed runs and its clear query
passed. The run still ended with exit 2 after 9,679 s, since the equivalence
check of release 1.3 stopped before its second step:

.. code-block:: text

   python3 tools/open_input_pads.py build/reset_synth/banyoles_twc.v build/reset/synth_held.v scan_en test_mode
   mv: cannot stat 'build/flow/7_hold.sum.new': No such file or directory
   make[1]: *** [flow/flow.mk:42: build/flow/7_hold.sum] Error 1
   equivalence of banyoles_twc_reset failed

make signoff runs the two equivalence checks and the own checks as makes
beside the main one, and each make rewrites the layout stages' sum files on
its way to its targets. Two of them wrote the same temporary file, and one
renamed it away before the other could. The sum rules of the layout stages,
the changes and synthesis now write a temporary file named by the shell's
process number and rename it atomically (commits be5b86c and be2685b). Six
makes side by side on one sum file, 30 times over, failed 150 of 180 times
with the old rule and never with the new. No design, constraint, script of a
stage or configuration changed, and R38 and R39 had already built the same
release 1.4 DEF.

R40 is the release run of commit be2685b, made in the same way from a new
export with an empty build folder and HOME. It ended with exit 0 after
7,206 s (120 minutes). The following table gives its four layouts and
verdicts.

======= ================================================================ ======================================
Release Final DEF, SHA-256                                               Verdict
======= ================================================================ ======================================
1.1     e1379059999ded8badf3ded33e2417739a05d24063c7c3f1b4f640b06e3f3d15 SIGNOFF OPEN, 27 passed, open on the
                                                                         test_mode run and coverage (EC-16)
1.2     ef3ee888149e1772871fc722b9873ea30754e115219bb96db24dbbc34826aa6a SIGNOFF OPEN, 28 passed, as 1.1
1.3     9875878d680e0bfe05ea8a394029a237509d181aa412da7eb52d90806687292f SIGNOFF PASS, 30 passed
1.4     02ee0d0086ddf6b3bb0980a08f6e5a79f2d5ae65f7090e9a55237b1ae9f9c01a SIGNOFF PASS, 30 passed
======= ================================================================ ======================================

The four DEFs equal those of R37 (1.1 to 1.3) and R38 (1.4), and R39 built
the same four. The sign-off lines were these.

.. code-block:: text

   SIGNOFF OPEN banyoles_twc (not signed off): 27 passed; open: bench, coverage; not applicable: frozen, rebuilt, levels, faults, record
   verdict of build/signoff/banyoles_twc/report.json OPEN {'bench': 'open', 'coverage': 'open'} ['run/test=test_mode'] as listed
   SIGNOFF OPEN banyoles_twc_eco (not signed off): 28 passed; open: bench, coverage; not applicable: rebuilt, levels, faults, record
   verdict of build/signoff/banyoles_twc_eco/report.json OPEN {'bench': 'open', 'coverage': 'open'} ['run/test=test_mode'] as listed
   SIGNOFF PASS banyoles_twc_reset: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS banyoles_twc_assert: 30 passed; not applicable: rebuilt, levels, faults, record

Each of the 129 figures of banyoles_twc_assert's report equals R38's except
the bench's simulation time (43.3 s against 62.1 s), and each of
banyoles_twc_reset's equals R39's but that time. The record check did not
apply under --record, and runs/signoff.csv came out byte-equal to the
committed file. Every own check of the four releases passed, and both
equivalence checks ended `Verdict: EQUIVALENT (exit 0)`. Among release 1.4's:

.. code-block:: text

   clear query slow_func         172 s  273 endpoints through clear arcs, 0 in classes 1 to 5, 0 TS-2 second stages, 0 exceptions with a fault, 0 pad paths missing, 0 held registers read by unlisted registers
   clear query fast_func         179 s  0 endpoints through clear arcs, 0 in classes 1 to 5, 0 TS-2 second stages, 0 exceptions with a fault, 0 pad paths missing, 0 held registers read by unlisted registers
   CLEAR QUERY PASS
   CLEAR QUERY CASES PASS
   core     100 pass    0 fail  (0.59 s mean, 0.76 s max)
   exit     100 pass    0 fail  (0.66 s mean, 0.81 s max)
   traffic  100 pass    0 fail  (0.72 s mean, 1.01 s max)
   reset_x: PASS in 0 s (/work/release14b/build/assert/9_assert.v)
   18 of 18 runs passed
   own: every SRAM pin keeps its hold after the core reset at slow and fast
   own: every timed run passed
   TIMED CASES PASS

(func_march gave the counts of func at both corners.) The following table
gives the timed runs of releases 1.4 and 1.3 in R40, with the listed firings
at slow and fast. Release 1.4's equal those of R38 (section 5), and release
1.3's those of R37.

================== ============== ============== =============================================
Run                1.4 slow       1.4 fast       1.3 slow / fast
================== ============== ============== =============================================
scan               PASS, 0        PASS, 0        PASS, 0 / PASS, 0
bist               PASS, 0        PASS, 0        PASS, 0 / PASS, 0
reset_all          PASS, 1        PASS, 0        PASS, 1 / PASS, 0
reset_core         PASS, 1        PASS, 0        OPEN on TS-1 (2 checks) / PASS, 0
reset_link         PASS, 3        PASS, 0        PASS, 2 / PASS, 0
reset_ring         PASS, 1        PASS, 0        PASS, 1 / PASS, 0
reset_window4      PASS, 6        PASS, 0        OPEN on TS-1 (3 checks) / PASS, 0
reset_window8      PASS, 6        PASS, 0        OPEN on TS-1 (3 checks) / PASS, 0
reset_phases       PASS, 6        PASS, 3        OPEN on TS-1 (1) and TS-2 (2) / PASS, 1
reset_march        PASS, 6        PASS, 0        (release 1.4 only)
reset_first_write  PASS, 38       PASS, 0        (release 1.4 only)
traffic            PASS, 245      PASS, 89       PASS, 239 / PASS, 84
================== ============== ============== =============================================

`signoff run signoff/banyoles_twc_assert.toml --release` then ran on the
same build, with its own output folder and the same empty HOME, and passed the
release bars in 879 s:

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 146 s
   PASS  drc          3 of 3 items passed, 791 s
   PASS  lvs          24 of 24 items passed, 874 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS banyoles_twc_assert: 31 passed; not applicable: rebuilt, levels, faults

8. Open
=======

* The worst setup path of the design is now 0.309 ns (channel c control
  gate's enable), from 0.428 ns in release 1.3.
* The held register class fired nowhere, so the timed runs did not exercise
  a late D at a register held in reset; the query lists them all.
