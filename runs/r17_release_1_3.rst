.. ----------------------------------------------------------------------------
.. r17_release_1_3.rst    Release 1.3, resets from the first edge
.. ----------------------------------------------------------------------------

===================================================
R35 and R36 Release 1.3, Resets from the First Edge
===================================================

1. Cause and Plan
=================

Releases 1.1 and 1.2 take every domain reset from flops without a reset: the
two synchronizer stages, and in the core the sequence that ends in the reset
register reset_n_q. With its pin low a domain therefore ran from whatever
those flops held until they had been clocked (finding EC-16). Release 1.3
fixes the cause on the routed database of release 1.2, in the metal layers
alone.

A first plan cleared both synchronizer stages and the whole core sequence
from the pads and held the core's clear through the update engine's write
pair combinationally. The review of the plan (RS-1 to RS-7) showed that the
count held by the pad could not bound the hold, that an asynchronous clear of
the link and ring domains reached out_valid, ring_out and the shared blocks
in mid-cycle, that the combinational hold could pulse the core reset and
needed a disabled arc, and that core_rst_n, left asynchronous, reached
synchronous registers within the cycle. The first random starts of the
revised plan then failed 10 of 100 core starts (RS-8): a hold taken from the
write pair or the BIST enable let stale enables reach the SRAMs at e2. The
first whole sign-off of the change found the core reset pad's registers
0.60 ns from the core tree's mean and missing removal at slow (RS-9).

The design that resulted is the following.

* Each pad clears the first stage of its synchronizer. The link and ring
  domain resets come from the second stage on the first edge of their clock.
* core_rst_n is an input of core_clk, 4.0 to 8.0 ns after its edge. It clears
  both core stages, so the request rises in the cycle in which it falls.
  reset_n_q takes (not busy) or (a due second write and not the BIST enable
  and not elapsed[0]) on every edge, so the core is cleared after e1, or after
  e2 when the update engine's first coefficient write is sampled at e1.
* In test mode the pads also clear the second stages and reset_n_q, so test
  mode is left with no edge in reset.

2. Change on the Routed Database
================================

flow/reset_eco.tcl starts only from release 1.2's final DEF (SHA-256
ef3ee888...). It finds every register by name, takes each spare cell from the
nearest group with a free cell of the kind whose signal pins no clock wire
covers, and routes the changed nets with every other wire held, clock nets
included. The following table gives the change.

========================== ========================== ====================================
Item                       Count                      Detail
========================== ========================== ====================================
spare cells used           16 (980 left)              groups 18, 34, 36, 39, 42, 46
cells added, removed,      0, 0, 0, 0                 sign-off goals
resized, moved
nets rerouted              57                         44 of the change, 13 neighbours
RESET_B pins reconnected   10                         four first stages, the core second
                                                      stage, three second stages and
                                                      reset_n_q on test clears
========================== ========================== ====================================

A first form of the stage freed a clock net over a used spare, and the router
moved it. Clock nets are now held even there, and a spare whose signal pins a
clock wire covers is not taken, since one such buffer had no access point.

3. Equivalence
==============

eqcheck proved the first form of the change against its RTL in a minute, but
after the revision the search against the patched RTL had not ended after 40
minutes, in mode replace and in modes reset and settled alike. The RTL
against its own synthesis, and that synthesis against the final netlist gate
for gate, each end EQUIVALENT within seconds, so make equivalence-reset now
makes the proof in these two steps (18 s).

4. Runs
=======

Run R35 was the first whole sign-off of the change in its final form, on
the files of commit 23cc648. Every check of banyoles_twc_reset passed except
the record check, since runs/signoff.csv had no row of the new name yet.
Every own check of release 1.3 passed.

Run R36 is the release run of commit e196c40. The commit was exported with
git archive into an empty folder beside the locked limits, with an empty
build folder and an empty HOME, and `make signoff SIGNOFF_ARGS=--record` ran
once. It built the three releases with these final DEFs.

======= ================================================================== ==========================
Release SHA-256 of the final DEF                                           As
======= ================================================================== ==========================
1.1     e1379059999ded8badf3ded33e2417739a05d24063c7c3f1b4f640b06e3f3d15   R28 to R34
1.2     ef3ee888149e1772871fc722b9873ea30754e115219bb96db24dbbc34826aa6a   R32 to R34
1.3     9875878d680e0bfe05ea8a394029a237509d181aa412da7eb52d90806687292f   R35
======= ================================================================== ==========================

The sign-off lines were these.

.. code-block:: text

   SIGNOFF OPEN banyoles_twc (not signed off): 27 passed; open: bench, coverage
   verdict of build/signoff/banyoles_twc/report.json OPEN {'bench': 'open', 'coverage': 'open'} ['run/test=test_mode'] as listed
   SIGNOFF OPEN banyoles_twc_eco (not signed off): 28 passed; open: bench, coverage
   verdict of build/signoff/banyoles_twc_eco/report.json OPEN {'bench': 'open', 'coverage': 'open'} ['run/test=test_mode'] as listed
   PASS  frozen       16 of 16 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS banyoles_twc_reset: 30 passed; not applicable: rebuilt, levels, faults, record

Releases 1.1 and 1.2 ended open on the listed test_mode run and the coverage
that it stops, as make signoff requires, and release 1.3 passed. make signoff ended with exit 0 in 115 minutes. Every own check of the
three releases passed, among them, for release 1.3:

.. code-block:: text

   scan sram enables in shift: 0 edges (0 unknown) of 12672 clock edges
   base layers: 30 layers compared outside [8, 10, 19, 29, 30, 49, 50, 66, 67], 0 differ: PASS
   BIST ENABLE PASS
   core   100 pass    0 fail  (1.02 s mean, 1.32 s max)
   link   100 pass    0 fail  (0.93 s mean, 1.06 s max)
   ring   100 pass    0 fail  (1.11 s mean, 1.32 s max)
   all    100 pass    0 fail  (1.14 s mean, 1.38 s max)
   reset_x: PASS in 0 s (/work/release13/build/reset/9_reset.v)
   18 of 18 runs passed
   own: every SRAM pin keeps its hold after the core reset at slow and fast
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

and, for release 1.2, the random start of release 1.3's test on its final
netlist, which must fail:

.. code-block:: text

   core     5 pass   95 fail  first reasons: core reset released x79; SRAM enabled in reset x14; A_BIST_EN order x2
   link    28 pass   72 fail  first reasons: link reset released x72
   ring    62 pass   38 fail  first reasons: ring reset released x38
   all      0 pass  100 fail  first reasons: link reset released x69; core reset released x21; SRAM enabled in reset x7

The reset tests gave the following results.

======================================== ============================== ==============================
Test                                     Release 1.3                    Release 1.2
======================================== ============================== ==============================
random start, 100 per case (core, link,  0, 0, 0 and 0 failing, final   95, 72, 38 and 100 failing,
ring, all)                               netlist                        synthesized netlist
four-state start                         passes, final netlist          fails, final netlist
each reset in every cycle of a transfer  18 of 18 runs pass             18 of 18 runs fail (timing of
                                                                        the first edge)
bench run test=test_mode                 passes                         fails (EC-16, listed)
mutants (bench)                          28 of 30, 20 of 20             30 of 30, 20 of 20 (R34)
======================================== ============================== ==============================

The two survivors, the receive synchronizer's first stage never reset and
the hold unbounded by elapsed[0], act only from a start that the bench never
takes. The random start and the four-state start kill netlist copies of both
(make test, reset-mutant-cases). The release 1.2 counts of the random start
were taken on its synthesized netlist, and own-reset-start-frozen gave the
same counts on its final netlist in R36.

5. Timing of the New Arcs
=========================

The following table gives the worst recovery and removal slack of R36 at the
synchronizer stages and the core reset register, and over all reset pins,
by mode and corner. Removal is not checked from link_rst_n and ring_rst_n,
which keep their bound of 8.0 ns with no hold check because they are
asynchronous (constraints, ports file), nor from any pad in mode shift,
where the tester changes them only with the scan clock stopped.

===== ====== ========================= ========================= ========================= =========================
Mode  Corner Recovery, new arcs (ns)   Removal, new arcs (ns)    Recovery, all (ns)        Removal, all (ns)
===== ====== ========================= ========================= ========================= =========================
func  slow   +3.313                    +0.488 (core stage 2)     +1.874                    +0.488
func  fast   +1.637 (core stage 1)     +2.513                    +1.637                    +0.176 (link_rx)
bist  slow   +3.313                    +0.488                    +1.874                    +0.488
bist  fast   +1.637                    +2.513                    +1.637                    +0.176
shift slow   +3.896 (transmit stage 2) \-                        +1.369                    \-
shift fast   +6.477                    \-                        +5.401                    \-
===== ====== ========================= ========================= ========================= =========================

own-reset-clear times every SRAM pin that the core reset moves against the
macro's hold for the last access: the worst is A_BIST_EN of coef b1 at
+0.855 ns at fast and +2.518 ns at slow.

The following table gives the chip's figures before and after the change.

================================== ================= =================
Figure                             R34 (release 1.2) R36 (release 1.3)
================================== ================= =================
setup, worst mode and corner       +0.469 ns         +0.428 ns
hold, worst mode and corner        +0.077 ns         +0.082 ns
port skew, shift, slow             0.529 ns          0.527 ns
clock-pin slew, typical            128.8 ps          127.7 ps
static IR drop at full load        0.19%             0.19%
DRC markers, LVS                   0, 24 of 24       0, 24 of 24
standard-cell power, full load     16.982 mW         16.984 mW
idle, one port over full load      13.9%, 45.6%      13.9%, 45.5%
placed cells                       29,767            29,767
================================== ================= =================

The worst setup path is the same pick to bank gate path; it lost 0.041 ns
to the coupling of the rerouted neighbours.

`signoff run signoff/banyoles_twc_reset.toml --release` then ran on the same
build (28 minutes) and passed the release bars with nothing open, the record
comparison with the renewed runs/signoff.csv among them.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1234 s
   PASS  lvs          24 of 24 items passed, 1663 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS banyoles_twc_reset: 31 passed; not applicable: rebuilt, levels, faults

The run wrote the rows of banyoles_twc_reset into runs/signoff.csv and left
those of the two frozen names unchanged. doc/power.rst is regenerated from
R36. CI (`.ci/run`) passed on a clean clone of e196c40 with an empty HOME in
19 minutes 34 seconds, both lanes green (11 and 20 steps).

6. Not Checked
==============

A_BIST_EN's window of section 12.3 is timed at slow only, with the other
enable pins' setup and hold in its place. The netlist simulations have no
cell delays. From an all-X start the core reset is known from the second
edge, as the specification states, not the first. The random-start and
four-state tests judge the SRAM pins once per cycle, so a glitch within a
cycle is left to the timing checks. The bench's twelve runs take about 50 s
together, over the sign-off's 40 s guidance.


