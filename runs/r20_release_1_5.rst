.. ----------------------------------------------------------------------------
.. r20_release_1_5.rst    Release 1.5: receive counters, views, release run
.. ----------------------------------------------------------------------------

============================================================
R41 First Sign-off of Release 1.5, Receive Counters in CLEAR
============================================================

1. Cause
========

A bench case written from the specification's sections 8.3 and 11.4 showed
that release 1.4 loses receive counts. link_rst_n falls, core_rst_n falls
11 ns later, link_rst_n rises 1.14 us later while core_rst_n stays low, and
nine hits per port arrive before core_rst_n rises. Every hit is refused, as it
must be, but RX_DROPPED0 to 2 read 0 after the core reset instead of 9, and
malformed frames in the same window are not counted either (design review,
finding RC-1).

The link half of each receive FIFO cleared its counters on every edge at
which its own-clear term was high, with priority over the increment. After a
link reset that term stays high for as long as the half waits in CLEAR, and
the half waits there until the core half leaves STOP, which a core reset
holds. Each count made in the wait was cleared at the next edge. The same
loss reached hits refused in the few cycles of CLEAR after a link reset
alone.

2. The Change
=============

eco/15 clears the counters only on the edge that enters CLEAR after an own
link reset (the term ANDed with a state other than CLEAR), and eco/16 adds the
case to the bench's resets run, with the link reset falling 11 ns before the
core reset or 490 ns into it and with the core reset alone. On release 1.4's
RTL the resets run fails with eight errors of that check alone, and with
eco/15 the bench passes 17 of 17.

The stage flow/counts_eco.tcl starts only from release 1.4's final DEF
(SHA-256 02ee0d00...). For each port it finds the old term by query, the NAND
fed from own_reset_seen through its inverter, and checks that its other input
reads the port's two state registers and that it reaches only the counter
registers and their clock gate. The old term's loads then move behind a spare
a21oi_1 and inv_2 of one group (specification, section 14.10). The following
table gives the cells.

==== ========================================= ============ ============ ==========
Port Cells                                     From driver  To loads     Direct
==== ========================================= ============ ============ ==========
0    spare_61_aoi_0, spare_61_inverter_1       144 um       1,129 um     1,023 um
1    spare_23_aoi_0, spare_23_inverter_0       155 um       186 um       46 um
2    spare_14_aoi_0, spare_14_inverter_0       476 um       196 um       582 um
==== ========================================= ============ ============ ==========

Port 0's counters lie east of the macro column and its handshake registers
west of it, so the old term already crossed the die. The stage's estimate
before routing gave setup slack of +4.083, +3.241 and +2.562 ns at slow and
hold slack of +0.552, +0.702 and +0.489 ns at fast through the three new
inverters. 21 nets are routed again (6 new, the 3 old terms, the 3 state[0]
inverter outputs, the 3 state[1] nets and 6 tie nets). No cell is added,
removed, resized or moved, and the final DEF has SHA-256 937ccbef....
make equivalence-counts proves the final netlist equal to the patched RTL
with scan_en and test_mode at 0, through the RTL's synthesis. The same job
with release 1.4's final netlist as the candidate ends with exit 2 and a
difference at u_core.g_port[0].u_rx_fifo.dropped_gray[0] under a guessed
pairing, with port 1's own-clear inverter as suspect.

3. Sign-off
===========

R41 ran `signoff run signoff/banyoles_twc_counts.toml --record` with
b70352c's configuration on the layout that eff7871's stage built (the DEF of
section 2, which the later stage left unchanged), and then
`make own-checks-counts`. A first sign-off with eff7871's configuration failed
the frozen check alone: it named two neighbours over used spares (net226 and net5087)
that the router was free to move but left as they were. With them taken out,
the sign-off ended in `SIGNOFF PASS` with 30 checks passed after 1,671 s; the
record check does not apply under --record, which added the 21 rows of
banyoles_twc_counts to runs/signoff.csv. The following table gives its
figures beside those of release 1.4 in R38.

================================= ======================= =======================
Figure                            Release 1.4 (R38)       Release 1.5 (R41)
================================= ======================= =======================
setup, worst over modes, corners  +0.309 ns (func, slow)  +0.309 ns (func, slow)
hold, worst                       +0.079 ns (shift, fast) +0.079 ns (shift, fast)
recovery, worst                   +0.999 ns (shift, slow) +0.999 ns (shift, slow)
removal, worst                    +0.163 ns (fast)        +0.163 ns (fast)
port skew, shift                  0.538 ns                0.538 ns
clock-pin slew, typical           127.7 ps                127.7 ps
static IR drop at full load       0.404% (4.85 mV)        0.404% (4.85 mV)
power, full load, typical         98.813 mW               98.815 mW
wire length                       2,209,190 um            2,211,220 um
nets rerouted against the start   203 (against 1.3)       21 (against 1.4)
mutants caught by the bench       28 of 30, 20 of 20      28 of 30, 20 of 20
coverage, lines and branches      98.5%, 97.4%            98.5%, 97.4%
================================= ======================= =======================

DRC (0 markers), LVS (24 of 24), antennas, crossings, the gate-level bench
from four starts on both netlists and the equivalence passed as in release
1.4. The bench's runs took 45 s together. The bench leaves the same two
mutants alive as in release 1.4 (15 and 17); reset-mutant-cases-counts kills
both, and the out_valid mutant, on release 1.5's synthesized and final
netlists. Release 1.5's synthesis builds the core reset's hold term as a
nor4, so that case now takes the gate and pin as settings.

4. Own Checks
=============

make own-checks-counts ran release 1.4's own checks on release 1.5's final
netlist, layout and sign-off extraction, and every one passed: scan (8 chains
of 759 and 760 flops), reset state, BIST, clock gating (5,917 flops gated),
utilization, TopMetal2 spacing, the power ratios (idle 13.9% and one port
45.3% of full load, against 15% and 50%), macro power, the base layers
against release 1.4's GDS (30 layers outside the metal and via layers of the
change, 0 differ), the A_BIST_EN window, the random and four-state starts,
each reset in every cycle of a transfer, the SRAM pins after the core reset,
the clear query with its cases, and the timed runs with their cases.

The clear query takes release 1.4's 33 held gates and term from its record of
spare cells, since release 1.5 keeps them. It found 0 endpoints in classes 1
to 5 and no TS-2 second stage at slow and fast, setup and hold, in func and
func_march, 273 held registers (class 7) at slow setup as in release 1.4, and
core_rst_n's path met by 0.865 ns setup and 1.403 ns hold at slow. The 22
timed runs passed with checks firing only at listed entries. The following
table gives the listed firings where they differ from release 1.4's (R38);
every other run gave the same count.

================== ====== ====== ======================
Run                Slow   Fast   Release 1.4 (R38)
================== ====== ====== ======================
reset_march        5      0      6, 0
traffic            245    90     245, 89
================== ====== ====== ======================

The firings are of synchronizer first stages, whose sampling instant moves
with the wires of the change; no held register fired.

5. Views
========

make views built the hand-off views from release 1.5's final layout, with
its patched constraints, in which core_rst_n is an input of core_clk
(specification, section 11.3). Before, the views came from release 1.3's
layout and release 1.1's constraints. The LEF check matched the outline
(2,407 x 2,407 um) and all 67 pins with their 77 shapes. The model check now
compares core_rst_n too, 29 inputs and 26 outputs at each corner. The
following table gives its results.

======== ======= ======= =============== ==================================
Corner   Inputs  Outputs Largest diff.   Common clock credit (outputs)
======== ======= ======= =============== ==================================
slow     29      26      0.046 ns        0.256 ns, out_valid 0.379 ns
typical  29      26      0.019 ns        0.166 ns, out_valid 0.241 ns
fast     29      26      0.013 ns        0.112 ns, out_valid 0.160 ns
======== ======= ======= =============== ==================================

The largest difference at slow, 0.046 ns on the output hold of out_data
against the tolerance of 0.05 ns, is larger than on run R32 (0.029 ns); it
was not traced further.

6. Failing Cases Seen
=====================

* The bench's receive counter check on release 1.4's RTL (make
  receive-counts-case): `receive counts in core reset: RX_DROPPED0 reads 0
  after a link reset from 11 ns before the core reset, expected 9`, and seven
  more of the same check, none of another.
* The stage with the setting of state[1] pointed at count_toggle: `port 0:
  the own-clear NAND's other input does not read count_toggle$_DFF_PN0_`.
  Its first form stopped on every port with a Tcl expression error, which the
  landing tests on a clean clone of b70352c showed; c39c770's fix left the DEF
  as it was.
* The equivalence job with release 1.4's final netlist: exit 2, a difference
  at the port 0 dropped counter, as in section 2.

7. Release Run
==============

R42 started from an export of commit e4054ad (`git archive` into an empty
folder beside the customer's locked limits, with an empty build folder and
HOME) and ran `make signoff SIGNOFF_ARGS=--record` once. It ended with exit 0
after 10,817 s (180 minutes), with R41's own checks and the landing tests of
the same commit on a clean clone running beside it in its first half hour.
The following table gives the final DEFs and verdicts.

======= ============================ ======================================== =================================
Release DEF (SHA-256)                Verdict                                  Own checks
======= ============================ ======================================== =================================
1.1     e1379059..., as R40          SIGNOFF OPEN, 27 passed, as listed       pass
1.2     ef3ee888..., as R40          SIGNOFF OPEN, 28 passed, as listed       pass
1.3     9875878d..., as R40          SIGNOFF PASS, 30 passed                  pass; timed OPEN on TS-1, TS-2
1.4     02ee0d00..., as R40          SIGNOFF PASS, 30 passed                  pass; 22 timed runs pass
1.5     937ccbef..., as R41          SIGNOFF PASS, 30 passed                  pass; 22 timed runs pass
======= ============================ ======================================== =================================

--record left runs/signoff.csv byte-equal to the committed file. Release
1.5's figures, own checks, timed firings and views equal those of R41,
except the bench's time (65 s against 45 s, with other checks beside it), and
the three equivalence checks gave EQUIVALENT. Release 1.3's own checks now
read its own netlist and sign-off extraction where they read the views
before, and passed. `signoff run signoff/banyoles_twc_counts.toml --release`
on the same build then ended in `SIGNOFF PASS` with 31 checks passed, the
record check 23 of 23 among them, after 1,353 s.

8. Open
=======

* RC-2: receive counts made while core_clk is held stopped through the end of
  a link reset are lost, as in release 1.4 (documented).
* The timing models' largest difference from flat timing at slow, 0.046 ns on
  out_data's hold, lies near the tolerance of 0.05 ns; R32 gave 0.029 ns. Not
  traced.
* The bench's runs took 45 to 65 s, over the sign-off's 40 s guidance.
* RC-1 stays in releases 1.1 to 1.4, TS-1 and TS-2 in release 1.3 and EC-16
  in releases 1.1 and 1.2, as make signoff requires.

