.. ----------------------------------------------------------------------------
.. r19_release_1_4.rst    Release 1.4, reset clears and synchronizers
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

7. Open
=======

* The release run of release 1.4 is still to be made: one make signoff from
  an export of the release commit, beside the lock, with an empty build
  folder and HOME, building releases 1.1 to 1.4 with their four DEF
  checksums, then --release on banyoles_twc_assert. R38 ran release 1.4's
  sign-off and own checks alone, on a build that had made releases 1.1 to
  1.3 unchanged (their DEFs are those of R37).
* The worst setup path of the design is now 0.309 ns (channel c control
  gate's enable), from 0.428 ns in release 1.3.
* The held register class fired nowhere, so the timed runs did not exercise
  a late D at a register held in reset; the query lists them all.
