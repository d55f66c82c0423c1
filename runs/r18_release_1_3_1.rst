.. ----------------------------------------------------------------------------
.. r18_release_1_3_1.rst    Release 1.3.1, timed simulations and IR at full load
.. ----------------------------------------------------------------------------

=============================================================
R37 Release 1.3.1, Timed Simulations and IR Drop at Full Load
=============================================================

1. Cause and Plan
=================

Two hand-off figures of release 1.3 rested on less than a measurement. Every
simulation of the final netlist ran without cell or wire delays (finding
EC-3), and the static drop at full load was scaled by hand from the sign-off's
own load, the average of the whole full_load run with the SRAMs charged by the
analysis alone. Release 1.3.1 measures both on the layout of release 1.3,
whose final DEF, rtl/, constraints/ and patches in eco/ stay as they were.

2. Release Run
==============

R37 exported commit 9547694 into an empty folder beside the customer's locked
limits, with an empty build folder and HOME, and ran `make signoff
SIGNOFF_ARGS=--record` once. It ended with exit 0 after 7,579 s (126 min).
The following table gives its three layouts and verdicts.

======= ================================================================ ======================================
Release Final DEF, SHA-256                                               Verdict
======= ================================================================ ======================================
1.1     e1379059999ded8badf3ded33e2417739a05d24063c7c3f1b4f640b06e3f3d15 SIGNOFF OPEN, 27 passed, open on the
                                                                         test_mode run and coverage (EC-16)
1.2     ef3ee888149e1772871fc722b9873ea30754e115219bb96db24dbbc34826aa6a SIGNOFF OPEN, 28 passed, as 1.1
1.3     9875878d680e0bfe05ea8a394029a237509d181aa412da7eb52d90806687292f SIGNOFF PASS, 30 passed
======= ================================================================ ======================================

The three DEFs equal those of R36. Every own check of the three releases
passed, the timed runs as section 3 gives. The record check was not
applicable under --record, which renewed the row power_mw of
banyoles_twc_reset in runs/signoff.csv (41.417 to 98.742 mW, from the new window
and SRAM charge) and left every other row unchanged. `signoff run
signoff/banyoles_twc_reset.toml --release` then passed on the same build,
with 31 checks passed and the record check 23 of 23, in 1,590 s.

3. Timed Simulations
====================

The delay files are written from the sign-off's extraction of R37 and fitted
to the kit's models (specification, section 12.4). Every run accounted for
all 28,822 cells, 93,421 paths and every timing check of its delay file
(113,069 in shift, 88,757 in func and bist), and for 75,361 of 75,451 wires,
the other 90 being the 63 wires that end on bond pads and the 27 port wires of
zero delay. At slow the simulator reported 8 infeasible negative-limit
solutions, one per SRAM, and no check made looser. The query listed 136
registers (139 inputs) as synchronizer first stages and named 633 endpoints
for TS-1 and 3 for TS-2.

The following table gives each run at each corner, with the checks that fired
at listed first stages and at the open findings. Times are wall seconds of
the simulation alone, at four threads.

============= ====== ======= ========= ================ ========
Run           Corner Result  Listed    Open findings    Time (s)
============= ====== ======= ========= ================ ========
scan          slow   pass    0         \-                     21
scan          fast   pass    0         \-                     16
bist          slow   pass    0         \-                      7
bist          fast   pass    0         \-                      3
reset_all     slow   pass    1         \-                      3
reset_all     fast   pass    0         \-                      1
reset_core    slow   OPEN    1         TS-1: 2                 3
reset_core    fast   pass    0         \-                      1
reset_link    slow   pass    2         \-                      2
reset_link    fast   pass    0         \-                      1
reset_ring    slow   pass    1         \-                      2
reset_ring    fast   pass    0         \-                      1
reset_window4 slow   OPEN    6         TS-1: 3                 2
reset_window4 fast   pass    0         \-                      1
reset_window8 slow   OPEN    6         TS-1: 3                 2
reset_window8 fast   pass    0         \-                      1
reset_phases  slow   OPEN    5         TS-1: 1, TS-2: 2        2
reset_phases  fast   pass    1         \-                      1
traffic       slow   pass    239       \-                     23
traffic       fast   pass    84        \-                     17
============= ====== ======= ========= ================ ========

Every listed firing was a setup check at a first stage: the rx FIFO and
output FIFO pointer synchronizers, the bridge synchronizers and the busy
synchronizer. The TS-1 firings were at head_hit[20] and head_hit[27] of
receive FIFO 1 and at its valid clock gate, short by 11 to 75 ps. The TS-2
firings were at the second stage of the receive reset synchronizer. In the
full_load run at slow, 82 checks fired before the first fall of the reset pins
at 300 ns, while the netlist settled from unknown values, and were not
judged. The scan run's capture equalled the run without delays on all eight
chains, and the BIST run saw two A_BIST_EN changes at every macro, with the
tightest margins 14.040 ns to setup and 9.642 ns to hold at slow.

The four OPEN runs do not pass. TS-1 and TS-2 (design review, section 8) are
properties of the layout of release 1.3 that the sign-off's timing does not
see, since it leaves the clear arcs out. With those arcs timed at slow, the
core reset register's clears miss setup for the next edge at 615 endpoints
(worst -3.554 ns at a bank clock gate, and -2.557 ns at an SRAM's A_MEN), and
the link domain reset at 18 outputs. At fast no hold path through them fails.
Both need a change of the logic, which this release may not make.

4. Failing Cases
================

Each kind of run was run once on a bad input (make own-timed-cases). The
following lines are what each printed.

* Scan at fast, the clock of capture_row[4] of bank b0 (chain 3) 1.5 ns late:
  the flop takes its neighbour's bit before its own edge, no timing check fires,
  and the chain loses a flop::

    ERROR: tests/timed/scan_timed_tb.sv:279: scan chains hold 6077 flops, the netlist 6078
    SCAN TIMED FAIL 1 errors

* BIST at slow, with the A_BIST_EN limits of two macros raised past the
  margin::

    ERROR: ... 28704.122 ns: coef2: A_BIST_EN changed 15.524 ns before this enabled edge, setup limit 20.000 ns
    ERROR: ... 68777.156 ns: param1: A_BIST_EN changes 10.373 ns after the enabled edge at 68766.783 ns, hold limit 12.000 ns
    BIST TIMED FAIL 2 errors

* Reset at fast, core_rst_n changed 0.1 ns after the core_clk edge, inside its
  hold window: the edge just passed takes the change, so the core reset
  comes one edge early::

    1610.677 ns: ERROR reset assertion: core reset changes at edge 0, expected 1 to 2
    2645.487 ns: ERROR reset release: core reset changes at edge 3, expected 4 to 4
    RESET TIMED FAIL 2 errors

* Traffic at slow with core_clk cut to 6.9 ns: 798 checks fired outside the
  listed set, and the testbench failed BIST and the output words::

    timed traffic_period-slow: $setup fired at u_core.u_out_fifo.u_write_pointer_gate.u_cell (sg13g2_slgcp_1) at 320165 ps, short by 24
    ERROR 59677000 ns: STATUS after BIST is 00000006, expected 0000000a
    ERROR 129588027 ns: word 7df21a matches no pending hit; ...

The first and third fail in the testbench alone: a clock moved by a whole
window and an input moved to the edge's other side break no timing check.
The run check's own cases (make timed-check-cases) show it pass, stay OPEN and
fail on an unlisted check, an unapplied check or wire, a count that disagrees
with the report and a missing summary.

5. Static IR Drop
=================

R37's sign-off took its power over the full_load window (137.577 to
192.577 us) and added 0.931 mW to each coefficient bank and 0.349 mW to each
parameter bank, so it analysed 23.960 mW of standard cells and SRAMs against
the 24.176 mW of full load in the power table (Banyoles-TWC Power, section 5).
The following table gives the drop per rail before and after.

==== ======================= ================================= ================================
Rail R36, at 8.21 mW         R36, scaled to 1.25 x full load   R37, measured at 23.96 mW
==== ======================= ================================= ================================
VDD  0.121%                  ~0.446% (estimate)                0.246% (2.95 mV)
VSS  0.190%                  ~0.701% (estimate)                0.399% (4.79 mV)
==== ======================= ================================= ================================

Both measured figures lie inside the locked 1.6% at full load, which is 2% at
1.25 times it, and below the scaled estimates, which spread the whole load as
the cells of the smaller load were spread. own-macro-power found the
configured additions equal to the derivation on R37 (0.931 and 0.349 mW).

6. A_BIST_EN at Fast
====================

own-bist-enable ran at slow and fast on the views of R37. The worst margins
were 12.825 ns to setup and 8.392 ns to hold at slow, and 15.429 ns and
8.335 ns at fast.

7. Unchecked
============

* The timed runs start from unknown values; the random starts of the reset
  remain the zero-delay runs of 100 starts per case.
* Timing checks report without turning a register to X, so a check outside
  the listed set fails the run, but its consequence downstream is not
  simulated.
* The SRAM model checks A_BM on writes alone, where the Liberty also checks it
  on reads.
* CI runs the run check's cases but none of the timed runs, which need the
  sign-off's extraction.
* Nothing was checked of the BIST run beyond one march at each corner; the
  A_BIST_EN window itself is the static check of section 6.
