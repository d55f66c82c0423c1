# Banyoles-TWC

Banyoles-TWC is a 1,024-channel time-walk and clock-phase correction chip for a
timing-detector back-end, in IHP SG13G2 at 115 MHz. Three hit ports receive
32-bit hits on a forwarded 100 MHz link clock. A merger picks one hit per core
cycle for a single correction lane, which reads the channel's cubic walk
coefficients and calibration word from eight SRAMs, evaluates the walk by
Horner's rule and subtracts it, the channel offset and the drift term of the
channel's phase group. Corrected 24-bit hits leave on a forwarded clock. A
10 MHz register ring loads coefficients during running, reads counters and runs
the memory BIST. The chip is flat, with 77 pads.

## Status

Release 1.5 is signed off, and the hand-off views that `make views` builds
are release 1.5's. Its release run R42 started from an export of commit
e4054ad (`git archive` into an empty folder beside the customer's locked
limits, with an empty build folder and HOME) and ran `make signoff
SIGNOFF_ARGS=--record` once, in 180 minutes, with exit 0. It built the five
releases with these final DEFs (SHA-256): 1.1 e1379059..., 1.2 ef3ee888...,
1.3 9875878d... and 1.4 02ee0d00..., each as in R40, and 1.5 937ccbef..., as
in R41. Releases 1.3, 1.4 and 1.5 gave `SIGNOFF PASS` with 30 checks passed
each; releases 1.1 and 1.2 ended in `SIGNOFF OPEN` on exactly their listed
test_mode run of EC-16 and the coverage that it stops. Every own check of the
five releases passed: the 22 timed runs and the clear query of releases 1.4
and 1.5 pass, and release 1.3's timed runs end OPEN on exactly TS-1 and TS-2,
as make signoff requires. `signoff run signoff/banyoles_twc_counts.toml
--release` then passed the release bars on the same build, with 31 checks
passed, the record check 23 of 23 among them, in 23 minutes. The views
come from release 1.5's final layout with the constraints that signed it off,
and their LEF check and the timing model checks at slow, typical and fast
passed in the same run. CI (`.ci/run`) passed on a clean clone of 54404cb
(the record of R42) with an empty HOME in 20 minutes 11 seconds on an
otherwise idle machine, 11 seconds over its 20-minute aim: five first steps,
then three lanes of 15, 3 and 31 steps. On e4054ad, with R42 running beside
it, it took 21 minutes 15 seconds.

Release 1.5 corrects the receive counters of release 1.4, as a functional
change in the metal layers of release 1.4 on 6 spare cells. The link half of
each receive FIFO clears RX_MALFORMED and RX_DROPPED only on the edge that
enters CLEAR after a link reset. In release 1.4 it cleared them on every edge
in CLEAR, and it waits in CLEAR for as long as a core reset lasts, so a link
reset that rose while core_rst_n was low lost every count until the core
reset ended (doc/design_review.rst, finding RC-1).

<img src="doc/images/counts.png" width="320" alt="Receive counter change of release 1.5">

The picture, drawn by flow/counts_picture.tcl from the final layout of R41
(whose DEF R42 rebuilt unchanged) and reduced by `make images`, shows the 6 spare cells used in red, their new nets
in green and the nets of the design that the change joins in yellow. Port 0's
new net crosses the macro column, because its counters lie east of it and its
handshake registers west.

The following table gives release 1.5's targets against the results of R42
(commit e4054ad), which repeated those of the first sign-off R41 figure for
figure; the figures of release 1.4 are those of R38.

| Target | Limit | Release 1.5 (R42) | Release 1.4 (R38) | State |
|---|---|---|---|---|
| start of the change | release 1.4's final DEF | SHA-256 02ee0d00..., checked by the stage | | closed |
| metal-only change (frozen comparison with 1.4) | no cell added, removed, resized or moved | 0, 0, 0, 0; 21 nets rerouted (6 new, 9 joined or cut, 6 tie nets); base layers equal outside Metal1 to Metal5 and Via1 to Via4 | | closed |
| receive counts in a core reset that outlasts a link reset | RX_DROPPED0 to 2 read 9, RX_MALFORMED1 3 | bench resets run passes (link reset falling 11 ns before or 490 ns into the core reset, and the core reset alone) | 0 and 0 (make receive-counts-case) | closed |
| equivalence of the final netlist with the patched RTL | proven | EQUIVALENT, through the patched RTL's synthesis | same | closed |
| hand-off views | from the signed-off layout and constraints | release 1.5's layout and constraints; LEF check 67 of 67 pins; models within 0.046 ns of flat timing (tolerance 0.05 ns) | release 1.3's layout, release 1.1's constraints | closed |
| clear paths, classes 1 to 5 | 0 at slow and fast, setup and hold, func and func_march | 0 everywhere | 0 | closed |
| timed runs (11 runs at slow and fast) | every run passes, checks only at listed entries | 22 of 22 pass | 22 of 22 | closed |
| setup, every mode and corner | >= 0 ns | +0.309 ns (func, slow) | +0.309 | closed |
| hold, every mode and corner | >= 0 ns | +0.079 ns (shift, fast) | +0.079 | closed |
| recovery and removal | >= 0 ns | recovery +0.999 ns (shift, slow), removal +0.163 ns (fast) | same | closed |
| port skew, shift mode | <= 1.2 ns | 0.538 ns | 0.538 | closed |
| clock-pin slew at typical | <= 150 ps | 127.7 ps | 127.7 | closed |
| static IR drop at full load | <= 1.6% per rail | 0.246% (VDD), 0.404% (VSS, 4.85 mV) | same | closed |
| idle and one-port power | <= 15% and <= 50% of full load | 13.9%, 45.3% | 13.9%, 45.5% | closed |
| DRC, LVS, antennas | clean | 0 markers; LVS 24 of 24; 0 nets break an antenna rule | same | closed |
| mutants | 85% and 70% | 28 of 30 and 20 of 20 caught by the bench; the two survivors are killed by the own reset tests (make reset-mutant-cases-counts) | same | closed |
| release run of 1.5 | one make signoff and --release, five DEFs | R42 (e4054ad): exit 0 in 180 min; 1.3, 1.4 and 1.5 SIGNOFF PASS, 1.1 and 1.2 OPEN on EC-16 as listed; --release on 1.5: SIGNOFF PASS, 31 passed, record 23 of 23 | | closed |

## Release 1.5

Release 1.5 changes the routed database of release 1.4 in the metal layers
alone, as a stage (flow/counts_eco.tcl) that starts only from release 1.4's
final DEF. Release 1.4 stays as released: its final DEF, its patches eco/01 to
eco/14 and its configuration are unchanged, and make signoff still builds and
signs it off, since release 1.5's layout starts from it.

- eco/15 clears the receive counters only on the edge that enters CLEAR after
  an own link reset (specification, section 11.2). eco/16 adds the failing
  case to the bench's resets run, in both orders of the falls and with the
  core reset alone; on release 1.4's RTL it fails with that check alone.
- In each port an a21oi_1 and an inv_2 of one spare group take the loads of
  the old own-clear term, which the stage finds by query and checks to reach
  only the counters and their clock gate (section 14.10). 6 cells of groups
  14, 23 and 61, 880 left; no cell added, removed, resized or moved.
- The hand-off views, the pad map and the pictures of the final layout come
  from release 1.5, and the views take its patched constraints, in which
  core_rst_n is an input of core_clk. The pad map gives core_rst_n that
  clock. doc/design_review.rst, section 10, gives the review of the change.

The following stay open in release 1.5: the aims of 4.5 mW and 16.7 mW; the
SRAM figures rest on the kit's SRAM Liberty data, which has no slew or load
dependence and folds the array supply into VDD; the 8 pF board load lies above
the output pads' own Liberty limits; the test clock routes to the clock muxes
run in functional mode; capture cycles in test mode still enable the SRAMs as
the captured state decodes; from an all-X start the core reset is known from
the second edge, not the first; a word loaded at the link domain's entry edge
is shown with out_valid low and lost; receive counts made while core_clk is
held stopped through the end of a link reset are lost (finding RC-2); the
held-register class of the clear query fired in no timed run; the timing
models' largest difference from flat timing at slow, 0.046 ns, lies near the
check's tolerance of 0.05 ns; the bench's runs took 45 to 65 s together, over the
sign-off's 40 s guidance; CI takes about 20 minutes, at its aim; and the review findings CT-2, CT-5, CT-7, CT-14 and
RX-1 of doc/design_review.rst. RC-1 stays in releases 1.1 to 1.4, TS-1 and
TS-2 in release 1.3, and EC-16 in the frozen releases 1.1 and 1.2, as make
signoff requires.

## Release 1.4

Release 1.4 was signed off by its release run R40, which started from an
export of commit be2685b (`git archive` into an empty folder beside the customer's
locked limits, with an empty build folder and HOME) and ran `make signoff
SIGNOFF_ARGS=--record` once, in 120 minutes, with exit 0. It built the four
releases with these final DEFs (SHA-256): 1.1 e1379059..., 1.2 ef3ee888...,
1.3 9875878d..., each as in R37, and 1.4 02ee0d00..., as in R38. Releases 1.3
and 1.4 gave `SIGNOFF PASS` with 30 checks passed each; releases 1.1 and 1.2
ended in `SIGNOFF OPEN` on exactly their listed test_mode run of EC-16 and the
coverage that it stops. Every own check of the four releases passed: release
1.4's 22 timed runs and its clear query pass, and release 1.3's timed runs end
OPEN on exactly TS-1 and TS-2, as make signoff requires. `signoff run
signoff/banyoles_twc_assert.toml --release` then passed the release bars on
the same build, with 31 checks passed, the record check 23 of 23 among them,
in 15 minutes. The first release run, R39 on commit b8f9230, ended every
sign-off and own check as required but stopped with exit 2: two makes that
make signoff runs side by side wrote the same temporary sum file, so release
1.3's equivalence check lost it; commits be5b86c and be2685b give each make
its own (runs/r19_release_1_4.rst, section 7). CI (`.ci/run`) passed on a
clean clone of 027b304 (the record of R40) with an empty HOME in 10 minutes 19
seconds: four first steps, then three lanes of 13, 3 and 27 steps, release
1.4's among them.

Release 1.4 corrects the two findings that release 1.3.1's timed simulations
left open (doc/design_review.rst, sections 8 and 9), as a functional change in
the metal layers of release 1.3 on 94 spare cells. The core reset closes 33
clock gates from the edge after its clear until the core leaves reset, so its
clears reach no SRAM pin, clock gate enable, output port or register read in
another clock inside a sampling window (TS-1). The link and ring synchronizers'
first stage samples its pin, so the register that drives a domain reset never
samples an asynchronous change (TS-2). out_data keeps its last word through a
link reset.

<img src="doc/images/assert.png" width="320" alt="Reset assertion change of release 1.4">

The picture, drawn by flow/assert_picture.tcl from the final layout of R38 and
reduced by `make images`, shows the 94 spare cells used in red, their new nets
in green, the core reset tree nets that the term taps in cyan and the nets of
the design that the change joins in yellow.

The following table gives release 1.4's targets against the results of R38
(commit 359f382), which the release run R40 (commit be2685b) repeated figure
for figure on the same DEF; the figures of release 1.3 are those of R37.

| Target | Limit | Release 1.4 (R38) | Release 1.3 (R37) | State |
|---|---|---|---|---|
| start of the change | release 1.3's final DEF | SHA-256 9875878d..., checked by the stage | | closed |
| metal-only change (frozen comparison with 1.3) | no cell added, removed, resized or moved | 0, 0, 0, 0; 203 nets rerouted (94 new, 92 joined or cut, 17 neighbours); base layers equal outside Metal1 to Metal5 and Via1 to Via4 | | closed |
| clear paths, classes 1 to 5 (SRAM pin, clock gate enable, output port, register read in another clock, other register with a reset) | 0 at slow and fast, setup and hold, func and func_march | 0 everywhere | 124, 24, 18, 18, 0 at slow setup; 9 output ports at fast setup | closed |
| TS-2 second stages | 0 | 0 | 3 | closed |
| core_rst_n through the core synchronizer's clears | met at e1 and e0 | +0.865 ns setup (slow), +1.403 ns hold (slow) | +0.847, +1.427 | closed |
| held gates (33 named exceptions) | term one-cycle met; clear paths met in two cycles | term +1.730 ns setup (slow), +1.539 ns hold (fast); clear paths +4.767 / +5.788 ns setup, +0.820 ns hold | | closed |
| timed runs (11 runs at slow and fast) | every run passes, checks only at listed entries | 22 of 22 pass | 16 of 20 (4 OPEN on TS-1, TS-2) | closed |
| SRAM pins after the core reset | after the macro's hold at e1; memory gate term before e(c+1); A_BIST_EN and A_BIST_MEN before e(c+2) | after the hold by +2.777 ns (slow) and +1.000 ns (fast); term +2.035 ns (slow); A_BIST_EN and A_BIST_MEN +9.799 ns (slow) | +2.518, +0.855 (hold only) | closed |
| random starts, 100 per case | every domain in reset as section 11.5 gives | 0 failing of 600 (core, link, ring, all, test-mode exit, link resets under traffic) | 0 of 400 | closed |
| each reset in every cycle of a transfer | receive FIFOs, output FIFO, mailbox | 18 of 18 | 18 of 18 | closed |
| setup, every mode and corner | >= 0 ns | +0.309 ns (func, slow) | +0.428 | closed |
| hold, every mode and corner | >= 0 ns | +0.079 ns (shift, fast) | +0.082 | closed |
| recovery and removal | >= 0 ns | recovery +0.999 ns (shift, slow), removal +0.163 ns (fast) | +1.369, +0.176 | closed |
| port skew, shift mode | <= 1.2 ns | 0.538 ns | 0.527 | closed |
| clock-pin slew at typical | <= 150 ps | 127.7 ps | 127.7 | closed |
| static IR drop at full load | <= 1.6% per rail | 0.246% (VDD), 0.404% (VSS, 4.85 mV) | 0.246%, 0.399% | closed |
| idle and one-port power | <= 15% and <= 50% of full load | 13.9%, 45.5% | 13.9%, 45.5% | closed |
| DRC, LVS, antennas | clean | 0 markers; LVS 24 of 24; 0 nets break an antenna rule | same | closed |
| equivalence of the final netlist with the patched RTL | proven | EQUIVALENT, through the patched RTL's synthesis | same | closed |
| mutants | 85% and 70% | 28 of 30 and 20 of 20 caught by the bench; the two survivors are killed by the own reset tests (make reset-mutant-cases-assert, with the out_valid mutant the bench now kills) | 28 of 30 | closed |
| release run of 1.4 | one make signoff and --release, four DEFs | R40 (be2685b): exit 0 in 120 min; DEFs e1379059..., ef3ee888..., 9875878d..., 02ee0d00...; 1.3 and 1.4 SIGNOFF PASS, 1.1 and 1.2 OPEN on EC-16 as listed; --release on 1.4: SIGNOFF PASS, 31 passed, record 23 of 23 | | closed |

Release 1.4 closes the findings TS-1 and TS-2 of release 1.3.1 as a
functional change on the routed database of release 1.3, in the metal layers
alone. Release 1.3 stays as released: its final DEF, rtl/, constraints/, its
patches eco/01 to eco/08 and its configuration are unchanged, and its timed
runs stay OPEN on TS-1 and TS-2.

- The core reset net closes 33 clock gates, from the edge after the clear
  until the core leaves reset: the memory gate of every bank, so no SRAM is
  clocked then, the control gates, the core-half gates of the receive FIFOs,
  the output FIFO's level and dropped-word gates, the mailbox's command and
  response gates, the merger unit gate and two lane stages (specification,
  section 11.3). Its path to each gate is an ordinary timed path, and every
  clear has settled before the edge after next.
- The first stage of each link and ring synchronizer samples its pin, and
  only the test clear clears it, so the domain enters reset at the second or
  third edge after the pin falls (section 11.1). Release edges, the minimum
  length and the first accesses are those of release 1.3.
- out_data takes the transmit test clear alone and keeps its last word
  through a link reset, with out_valid low (section 11.4, interface notes).
- The clear query (section 12.4) times the flops' clear arcs on the final
  netlist and sorts the late endpoints by class; classes 1 to 5 must be zero.
  The timed runs list its first stages and held registers, and gain a core
  reset during a BIST march and one that puts an update's first write at e1.
- 94 spare cells of 31 groups; no cell added, removed, resized or moved
  (section 14.9). doc/design_review.rst, section 9, gives the review of the
  scope and of the plan.

The following stay open in release 1.4: the aims of 4.5 mW and 16.7 mW; the
SRAM figures rest on the kit's SRAM Liberty data, which has no slew or load
dependence and folds the array supply into VDD; the 8 pF board load lies above
the output pads' own Liberty limits; the test clock routes to the clock muxes
run in functional mode; capture cycles in test mode still enable the SRAMs as
the captured state decodes; from an all-X start the core reset is known from
the second edge, not the first; a word loaded at the link domain's entry edge
is shown with out_valid low and lost; the held-register class of the clear
query fired in no timed run, so a late D at a register held in reset was not
exercised in simulation; the bench's runs took 43 to 62 s together in R38 to
R40, over the sign-off's 40 s guidance; the review findings CT-2, CT-5,
CT-7, CT-14 and RX-1 of doc/design_review.rst; and RC-1, receive counts lost
while a core reset outlasts a link reset, which release 1.5 corrects. TS-1 and
TS-2 stay open in release 1.3, and EC-16 in the frozen releases 1.1 and 1.2,
as make signoff requires.

## Release 1.3.1

<img src="doc/images/routed.png" width="320" alt="Routed chip, release 1.5"> <img src="doc/images/reset.png" width="300" alt="Reset change of release 1.3">

The pictures show the routed chip, drawn from the final layout of release 1.5
(R41, whose DEF R42 rebuilt unchanged), and the reset change of release 1.3,
drawn from run R36, by flow/picture.tcl and flow/reset_picture.tcl and reduced
by `make images`. The metal-only changes of releases 1.2 to 1.5 do not show
at this scale. The first shows the pad ring with its bond pads, the northwest
keep-out, and the macro column of four coefficient and four parameter banks
in R0/MX pairs with the channels between them. The second shows the reset change of release
1.3 over the dimmed signal layers: the 16 spare cells used, in red; their new
nets in green; and the nets of the design that the change joins (the reset
pads, test_mode, the synchronizers, the core reset register and the update
engine and BIST registers of the hold) in yellow. doc/images/eco.png shows the
change of release 1.2, and doc/images/clock_tree.png the clock trees of
release 1.5's final layout.


Release 1.3.1 is signed off by the sign-off command, with two findings of its
timed simulations open, which release 1.4 closes. Its release run R37 started from an export of
commit 9547694 (`git archive` into an empty folder beside the customer's
locked limits, with an empty build folder and HOME) and ran `make signoff
SIGNOFF_ARGS=--record` once, in 126 minutes, with exit 0. It built release
1.1 from the frozen sources (final DEF SHA-256 e1379059..., as R28 to R36),
the change of release 1.2 on it (ef3ee888..., as R32 to R36) and the reset
change of release 1.3 on that (9875878d..., as R35 and R36). The
configuration banyoles_twc_reset gave `SIGNOFF PASS` with 30 checks passed,
with the IR drop now measured at full load, and every own check of release
1.3 passed. The frozen configurations banyoles_twc (1.1) and banyoles_twc_eco
(1.2) ended in `SIGNOFF OPEN` on the listed test_mode run of finding EC-16 and
the coverage that it stops, as make signoff requires, and their own checks
passed; they keep their own power settings. The run renewed the row power_mw
of banyoles_twc_reset in runs/signoff.csv and left every other row unchanged.
`signoff run signoff/banyoles_twc_reset.toml --release` then passed the
release bars on the same build, with 31 checks passed, the record check among
them, in 27 minutes.

Of the 20 timed runs (ten runs at slow and fast), 16 pass. The reset runs
core, window4, window8 and phases at slow end OPEN on the findings TS-1 (the
core reset's clears reach 633 endpoints after their setup for the next edge
at slow) and TS-2 (a link or ring pin falling just before an edge reaches the
second synchronizer stage inside its setup window). They do not pass, and
need a change of the logic that a release on this layout cannot make
(doc/design_review.rst, section 8). runs/r18_release_1_3_1.rst records R37.
CI (`.ci/run`) passed on a clean clone of 3587fa4 (the records of R37) with an
empty HOME in 21 minutes 34 seconds, over the 21-minute bound. Commit 9ab87eb
then moved the receive FIFO miters into a third lane and built the two GDS
streams of base-layers-cases side by side, and CI passed on a clean clone of
it, with three lanes of 10, 2 and 20 steps, in 13 minutes 36 seconds.

The following table gives the targets against measured results of the release
run R37 (commit 9547694), for release 1.3 and its measurements of 1.3.1 unless
another release is named.

| Target | Limit | Measured | State |
|---|---|---|---|
| frozen designs rebuilt from the checkout | final DEFs of releases 1.1 and 1.2 | SHA-256 e1379059... and ef3ee888..., as R28 to R34; release 1.3 9875878d..., as R35; rtl/ and constraints/ equal to commit 6399713 | closed |
| every domain in reset from its first edge, from any state | random starts, 100 per case | 0 failing of 400 on the final netlist (release 1.2's final netlist: 95, 72, 38 and 100 failing of 100 for core, link, ring and all) | closed |
| resets known from an all-X start | link and ring from e1, core from e2 | known and inactive; release 1.2 fails | closed |
| each reset in every cycle of a transfer | receive FIFOs, output FIFO, mailbox | 18 of 18 runs pass | closed |
| exit from test mode | no edge in reset needed | bench run test=test_mode passes | closed |
| metal-only change (frozen comparison with 1.2) | no cell added, removed, resized or moved | 0, 0, 0, 0 (goals); 57 nets rerouted; GDS equal outside Metal1 to Metal5 and Via1 to Via4 | closed |
| recovery and removal, every mode and corner | >= 0 ns | removal +0.176 ns (link tree, fast), +0.488 ns at the core reset pad (slow); recovery +1.369 ns | closed |
| SRAM pins after the core reset | change after the macro's hold | +0.855 ns (A_BIST_EN, fast), +2.518 ns (slow) | closed |
| no SRAM enabled in scan shift | 0 enabled edges | 0 of 12,672 SRAM clock edges | closed |
| setup, every mode and corner | >= 0 ns | +0.428 ns (func, slow; 1.2: +0.469) | closed |
| hold, every mode and corner | >= 0 ns | +0.082 ns (shift, fast; 1.2: +0.077) | closed |
| port skew, shift mode | <= 1.2 ns, aim 1.0 | 0.527 ns at slow (1.2: 0.529) | closed |
| clock-pin slew at typical | <= 150 ps | 127.7 ps | closed |
| DRC (main rules, density) and LVS | clean | 0 markers; LVS 24 of 24 | closed |
| static IR drop at full load | <= 1.6% per rail | measured at 23.96 mW of cells and SRAMs: 0.246% (VDD), 0.399% (VSS); R36 scaled ~0.446% and ~0.701% | closed |
| timed scan, slow and fast | chains, capture and SRAM enables; checks only at listed stages | pass, pass; no check fired | closed |
| timed BIST, slow and fast | march passes, SRAM checks and A_BIST_EN window clean | pass, pass; no check fired; A_BIST_EN margins >= 14.040 ns setup, 9.642 ns hold | closed |
| timed resets (7 cases), slow | checks only at listed stages | 3 pass; core, window4, window8 and phases OPEN on TS-1 (9 checks) and TS-2 (2 checks) | open (TS-1, TS-2) |
| timed resets (7 cases), fast | checks only at listed stages | 7 pass | closed |
| timed traffic (full_load), slow and fast | scoreboard passes, checks only at listed stages | pass, pass; 239 and 84 checks at listed first stages | closed |
| timed runs fail on a bad input | each kind fails once | 4 of 4 cases fail as they must | closed |
| A_BIST_EN window, slow and fast | inside its window | margins 12.825/8.392 ns (slow), 15.429/8.335 ns (fast) | closed |
| throughput, three ports at line rate | >= 650 hits per 1,000 core cycles | 652 | closed |
| clock-tree power, full load, typical | <= 5.0 mW, aim 4.5 | 4.740 mW (1.2: 4.731) | closed, aim missed |
| standard-cell power, full load, typical | <= 17.2 mW, aim 16.7 | 16.984 mW (1.2: 16.982) | closed, aim missed |
| idle power | <= 15% of full load, aim 14% | 13.9% | closed |
| one port at line rate | <= 50% of full load | 45.5% | closed |
| testbench | every run passes | 12 of 12 runs | closed |
| coverage | 90% lines and branches | 98.5% lines, 97.4% branches | closed |
| mutants | 85% and 70% | 28 of 30 and 20 of 20; the two survivors are killed by the own reset tests | closed |
| equivalence of the final netlist with the patched RTL | proven | EQUIVALENT, through the patched RTL's synthesis (make equivalence-reset, 18 s) | closed |

The power table at the typical and slow corners is in doc/power.rst,
generated from run R37, and the pad map in doc/pad_map.rst, which the pad map
check found equal to that run's layout.


Release 1.3.1 adds measurements on the layout of release 1.3, whose final DEF,
rtl/, constraints/ and patches in eco/ are unchanged.

- Timed simulations (specification, section 12.4): the final netlist runs with
  the delays of the sign-off extraction at slow and fast, every timing check
  of the cell and SRAM models on. Scan in shift mode at 25 MHz, BIST over the
  ring at 115 MHz with the A_BIST_EN window at every macro, seven reset cases,
  and the testbench's full_load run with its scoreboard. Checks may fire only
  at the first stages of the synchronizers, which a query finds. Every entry
  of the delay files is accounted for. Four bad inputs show each kind of run
  fail. They close EC-3.
- The reset runs found two properties of the reset assertion that the
  sign-off's timing leaves out with the clear arcs: at slow the core reset's
  clears reach 633 endpoints after their setup time for the next edge (TS-1),
  and a link or ring pin that falls just before an edge reaches the second
  synchronizer stage inside its setup window (TS-2). Both need a change of
  the logic; the runs that meet them end OPEN, which does not pass
  (doc/design_review.rst, section 8).
- Static IR drop is measured at full load: release 1.3's sign-off takes its
  power over the steady window of the full_load run and charges the SRAMs
  their counted-access power, so the figure needs no scaling. The frozen
  configurations of releases 1.1 and 1.2 keep their power settings.
- The A_BIST_EN window check runs at fast as well as at slow.

## Release 1.3

Release 1.3 corrects the reset defect EC-16 of releases 1.1 and 1.2 as a
functional change on the routed database of release 1.2, in the metal layers
alone.

- Every domain is in reset from the first edge of its clock after its reset
  pin falls, whatever its flops held: each pin clears the first stage of its
  synchronizer, whose second stage is the link or ring domain reset. The core
  reset register takes the request on the first core_clk edge, or on the
  second when an update's second write is due, so a started coefficient
  update still makes both writes and BIST is cleared with the core
  (specification, sections 11.1, 11.3 and 11.5). The release of every domain
  and the first accesses after it are unchanged.
- core_rst_n is an input of core_clk, changing 4.0 to 8.0 ns after its rising
  edge at the pins, and is timed for setup, hold, recovery and removal.
  link_rst_n and ring_rst_n stay asynchronous.
- In test mode each reset pin also clears the register that drives its domain
  reset, so test mode is left with scan_en low, then the resets low, then
  test_mode low, with no clock edge in reset (section 12.2). The test_mode run
  of the bench, which fails on releases 1.1 and 1.2, passes.
- The change uses 16 spare cells of groups 18, 34, 36, 39, 42 and 46 and
  reroutes 57 nets (44 of the change and 13 neighbours); no cell is added,
  removed, resized or moved (section 14.8). It is made by flow/reset_eco.tcl
  on release 1.2's final DEF, which it checks by its SHA-256.
- New tests, in the patched copy of the sources: random starts of every
  flop, latch and SRAM word for each reset alone and all together, a
  four-state start from all X, and each reset in every cycle of a transfer
  through the receive FIFOs, the output FIFO and the mailbox. The own check
  own-reset-clear times every SRAM pin that the core reset moves against the
  macro's hold.
- Review of the plan: nine findings, RS-1 to RS-9 of doc/design_review.rst,
  all closed; EC-16 is closed for release 1.3.

The following stay open: the aims of 4.5 mW and 16.7 mW; the SRAM figures
rest on the kit's SRAM Liberty data, which has no slew or load dependence and
folds the array supply into VDD; the IR drop at full load is scaled from the
sign-off's own load; the 8 pF board load lies above the output pads' own
Liberty limits; the test clock routes to the clock muxes run in functional
mode; capture cycles in test mode still enable the SRAMs as the captured state
decodes; the netlist simulations have no cell delays (EC-3); A_BIST_EN's
window is timed at slow only; from an all-X start the core reset is known from
the second edge, not the first, because a due second write holds it one edge;
the bench's twelve runs take about 52 s together, over the sign-off's 40 s
guidance; and the review findings CT-2, CT-5, CT-7 and CT-14 and RX-1 of
doc/design_review.rst. EC-16 stays open in the frozen releases 1.1 and 1.2.

## Release 1.2.1

Release 1.2.1 is commit 7bb9b75. It keeps the layout of release 1.2 and
changes the form in which the change is kept, the documents and the
testbench.

- The frozen design is release 1.1 again: rtl/ and constraints/ equal commit
  6399713, and make builds its database in build/flow from the checkout's own
  files, with no call to the version history. The settings and router
  commands of the change moved to files of their own, so the scripts that
  release 1.1 reads differ from 6399713 only in their make rules and one
  input branch that its stages never take.
- The change is kept as the requirements' ECO form: the RTL change and the
  two tests that hold only on it are patches in eco/, which make applies to
  a copy of the sources (build/eco/src) and which stop the build on an offset
  or fuzz; the patched RTL is synthesized as the reference of the change's
  equivalence checks; the ECO stage runs on the routed database of 1.1; and
  signoff/banyoles_twc_eco.toml is its own sign-off configuration with the
  same limits, the frozen table and goals on the frozen figures. make signoff
  runs both configurations and the own checks of each, and CI runs lock,
  design, bench, coverage and mutants on both and the patch application.
- The exit from test mode is specified (specification, sections 11.1, 11.5
  and 12.2, and the interface specification): scan_en and every reset low
  with the clock stopped, at least seven core_clk edges at 25 MHz or less,
  then test_mode low. The cause is that the reset synchronizers and the core
  reset sequence have no reset, so the domains leave reset with their pins
  low until clocked. The same cause reaches the exit with no edge in reset
  and a power-up from arbitrary register values: a defect of the frozen RTL
  (EC-16), whose failing test stays in the test_mode run and is listed in
  signoff/pending. The fix is a later ECO.
- A_BIST_EN has a stated window in mode bist (specification, section 12.3),
  and the own check own-bist-enable times it on the final netlist and
  parasitics at slow: the latest arrival, 3.186 ns after the macro clock,
  lies 12.970 ns inside the bound of 16.155 ns. EC-2 is closed at slow.

The following stay open: EC-16 and the coverage measurement that its failing
run stops; A_BIST_EN is timed at slow only, with the other enable pins' setup
and hold in its place; the aims of 4.5 mW and 16.7 mW; the SRAM figures rest
on the kit's SRAM Liberty data, which has no slew or load dependence and
folds the array supply into VDD; the IR drop at full load is scaled from the
sign-off's own load; the 8 pF board load lies above the output pads' own
Liberty limits; the test clock routes to the clock muxes run in functional
mode; capture cycles in test mode still enable the SRAMs as the captured
state decodes; the netlist simulations have no cell delays (EC-3); the
bench's twelve runs take 43 to 50 s together, over the sign-off's 40 s
guidance; and the review findings CT-2, CT-5, CT-7 and CT-14 and RX-1 of
doc/design_review.rst.

## Release 1.2

Release 1.2 is commit a19078c, signed off by the release run R32
(runs/r15_release_1_2.rst). It changes the RTL in one place and the layout
of release 1.1 in the metal layers alone. Against release 1.1 (run R30):

- While scan_en is high, A_MEN and A_BIST_MEN of every SRAM are held low at
  the macro pins, so no SRAM is enabled in shift and scan loads leave the
  banks as they were (specification, section 12.2). The bank clocks still
  run. Capture cycles and modes func and bist are unchanged. On the final
  netlist the scan simulation counts no enabled SRAM clock edge in shift,
  against 1,773 enabled and 4,330 unknown in release 1.1.
- The layout is that of release 1.1, rebuilt from its commit and checked by
  the SHA-256 of its final DEF, with 26 spare cells of groups 19, 39, 40, 55
  and 57 connected from flow/eco_changes.tsv (specification, section 14.7,
  and integration notes, section 12). The sign-off's frozen comparison finds
  no cell added, removed, resized or moved, and 60 nets rerouted on Metal1 to
  Metal5. The own comparison of the GDS finds the other 30 layers unchanged.
- The slowest changed enable path keeps +1.232 ns of setup at slow (coef2
  A_MEN, from +1.511 ns); worst setup fell from +0.488 to +0.469 ns and hold
  from +0.081 to +0.077 ns, by the coupling of the new wires.
- Full-load standard-cell power rose from 16.969 to 16.982 mW with the new
  cells and wires; idle and one port keep 13.9% and 45.6%.
- The receive FIFO survivors MU-2 and MU-3 are killable: miters of the FIFO
  against each (make mutant-proofs) find a difference at its outputs, and a
  new check of the resets run, which compares RX_MALFORMED0 to 2 during a
  link reset after the same beats on every port, catches both: the mutant
  check catches 30 of 30 (release 1.1: 28 of 30) and 20 of 20.
- The test_mode run checks that a scan shift leaves the banks as they were.
- Review of the change: 15 findings (EC-1 to EC-15 of doc/design_review.rst),
  closed or documented; CT-15 is closed.

The following stay open: the aims of 4.5 mW and 16.7 mW; the SRAM figures
rest on the kit's SRAM Liberty data, which has no slew or load dependence and
folds the array supply into VDD; the IR drop at full load is scaled from the
sign-off's own load; the 8 pF board load lies above the output pads' own
Liberty limits; the test clock routes to the clock muxes run in functional
mode; capture cycles in test mode still enable the SRAMs as the captured state
decodes; A_BIST_EN has no timing arc, and the netlist simulations have no cell
delays (EC-2, EC-3); the bench's twelve runs take about 46 s together in
R32, over the sign-off's 40 s guidance; and the review findings CT-2, CT-5,
CT-7 and CT-14 and RX-1 of doc/design_review.rst.

## Release 1.1

Release 1.1 is commit 6399713. It keeps the RTL of release 1.0 and changes the
layout: the clock trees behind the gates, the always-on trunks and their
balance, the order of hold repair, and spare cells. Against release 1.0.1
(run R22), at full load and the typical corner:

- The trees behind the clock gates are built by place instead of by the tree
  builder (specification, section 14.3): flops in groups of at most eight on
  a leaf buffer, forks above more than eight leaves, each cell sized by the
  slew at its loads, and delay cells in four steps within stated windows. The
  clock tree holds 2,113 cells instead of 3,942 and takes 4.726 mW instead of
  6.958 mW. Standard cells take 16.969 mW instead of 18.990 mW, idle is 13.9%
  (13.6%) and one port 45.6% (45.5%) of full load. The aims of 4.5 mW and
  16.7 mW were not reached; the hold buffers that the wider skew asks for
  raised logic power from 3.141 to 3.388 mW.
- Hold on the hit inputs is repaired once, on routed wires in mode shift,
  under a maximum delay for the mode func setup bound. Hold buffers fell from
  4,066 to 3,583.
- 73 groups of spare cells (two inverters, two buffers, two NAND2, two NOR2,
  an AND-OR-invert, a two-input mux and a reset flop each, 1,022 cells,
  11,656 um2) stand on a 200 um grid over the standard-cell area, every input
  tied low and every output open, so that a later fix can be made in metal
  alone (specification, section 14.6, and integration notes, section 11).
  `make test` checks them on the placed design.
- The power check removes the real-valued changes from its activity dump,
  which the analysis skips and on which its reader had stopped; R22's figures
  are unchanged under it.
- Setup fell from +0.546 to +0.488 ns and hold from +0.121 to +0.081 ns.
  Output timing at the pins keeps +0.568 ns at least, port skew in mode shift
  rose from 0.317 to 0.510 ns, and routed core skew from 0.38 to 0.98 ns at
  slow, within the windows of the specification.

The following stay open: the two receive FIFO mutant survivors; the SRAM
figures rest on the kit's SRAM Liberty data, which has no slew or load
dependence and folds the array supply into VDD; the IR drop at full load is
scaled from the sign-off's own load; the 8 pF board load lies above the output
pads' own Liberty limits; the test clock routes to the clock muxes run in
functional mode; and the review findings CT-2, CT-5, CT-7, CT-14 and CT-15 of
doc/design_review.rst.

## Release 1.0.1

Release 1.0.1 is commit dd9f909, signed off by the release run R22
(runs/r13_release_1_0_1.rst) with the layout of release 1.0. It charged the
SRAMs from counted accesses (7.19 mW at full load against 2.08 mW from the
analysis's duty cycles), caught the mailbox bridge mutant with a held core
clock in the resets run (28 of 30 mutants), checked the typical timing model,
and stated the clock rule of a domain reset and the receive counters after a
core reset.

## Release 1.0

Release 1.0 is commit b83215b, signed off by the release run R21
(runs/r12_release.rst) with `make signoff` and with `signoff run
signoff/banyoles_twc.toml --release`. It held the chip from RTL to a filled
and sealed GDS, the hand-off views that `make views` builds into build/views
(GDS, LEF abstract, Liberty at slow, typical and fast, netlists with and
without physical cells, SPEF of each RC corner, flattened SDC of func, shift
and bist), the pad map and the power table, and the specification, interface,
integration notes and design review. Release 1.0.1 closes its limitations on
SRAM power, on the typical timing model and on the mailbox mutant.

## Use

    make              # the five syntheses, releases 1.1 to 1.5 to GDS, pictures, views
    make flow-gds     # release 1.1 from the frozen RTL and scripts, into build/flow
    make eco-source   # the patches of release 1.2 applied to a copy of the sources, build/eco/src
    make flow-eco     # the metal-only change of release 1.2 on the routed database of 1.1, build/eco
    make reset-source # the patches of release 1.3 applied to a second copy, build/reset/src
    make flow-reset   # the reset change of release 1.3 on the routed database of 1.2, build/reset
    make reset-gds    # release 1.3 to the filled and sealed GDS
    make assert-source # the patches of release 1.4 applied to a third copy, build/assert/src
    make flow-assert  # the reset assertion change of release 1.4 on the routed database of 1.3, build/assert
    make assert-gds   # release 1.4 to the filled and sealed GDS
    make counts-source # every patch of eco/ applied to a fourth copy, build/counts/src
    make flow-counts  # the receive counter change of release 1.5 on the routed database of 1.4, build/counts
    make counts-gds   # release 1.5 to the filled and sealed GDS
    make views        # hand-off views of release 1.5 into build/views, with their checks
    make test         # the landing tests, as CI runs them (.ci/run)
    make model        # protocol model check (needs the Debian package rumur)
    make signoff      # all of the above, pad map check, the five sign-offs, own checks of each
    make power-table OWN_RUN="..."   # power table of the last own checks
    make spares       # spare cell check of the placed and the changed layouts
    make mutant-proofs   # miters of the receive FIFO against MU-2 and MU-3

Release 1.1 is the frozen design: rtl/, constraints/ and the layout scripts
are those of its commit 6399713, and make builds its database in build/flow
from them. The changes of releases 1.2 to 1.5 live apart from it. Their RTL,
constraint and test changes are patches in eco/, which make applies with
`patch -p1` to copies of the sources (01 to 03 for release 1.2, 01 to 08 for
release 1.3, 01 to 14 for release 1.4, all of them for release 1.5) and which
stop the build if they need an offset or fuzz. Their layouts are stages on
the routed database of the release before, each of which checks its start by
the SHA-256 of its DEF. signoff/banyoles_twc.toml, signoff/banyoles_twc_eco.toml,
signoff/banyoles_twc_reset.toml, signoff/banyoles_twc_assert.toml and
signoff/banyoles_twc_counts.toml are the sign-off configurations of releases
1.1 to 1.5, with the same limits; the last four hold frozen tables and their
change's targets. `make signoff` passes only when releases 1.3, 1.4 and 1.5
give `SIGNOFF PASS` with every own check passing, release 1.3's timed runs
passing or OPEN on the findings TS-1 and TS-2 alone and every timed run of
releases 1.4 and 1.5 passing, and releases 1.1 and 1.2 end in `SIGNOFF OPEN`
on their listed EC-16 items alone. Every release's stage and patches stay in
the build, since each later layout starts from the one before. The timed
runs and the clear query read the sign-off's extraction, so they run as own
checks after it (`own-timed`, `own-timed-cases` and `own-clear-query`, in
scripts/signoff/timed.mk and scripts/signoff/clear_query.mk).

`make test` builds the four patched copies and the five syntheses, then runs
three lanes side by side. The first runs the unit benches, the receive FIFO
depth check, the SRAM power script, the release tables script and the power
table script on good and bad inputs (tests/cases), the timed run check on
good and bad inputs, the patch application and its refusal of faulty patches, the sign-off command's
lock, design, bench, coverage and mutant checks on releases 1.3, 1.4 and 1.5,
the bench's receive counter check on release 1.4's RTL (which must fail), the
reset runs in every cycle of a transfer, and the random-start and four-state
reset tests on the synthesized netlists of each release (which must pass) and
an earlier one (which must fail). The second runs the receive FIFO miters and
their failure case, and the sign-off command's lock, design and bench checks
on releases 1.1 and 1.2. The third runs release 1.1's placement with its constraint, macro and
supply gate and its floorplan and scan check, the early sign-off and the pad
map check of the placement, the equivalence of the placed netlist with the
frozen RTL, the change of release 1.2 with its A_BIST_EN window cases at
slow and fast, spare
cell, scan and base-layer checks and equivalence, and the change of release
1.3 and the change of release 1.4, each with its equivalence, scan check,
random-start and four-state tests on the final netlist, the netlist mutants
that the bench leaves alive, and the check of the SRAM pins after the core
reset with its failure case, and the change of release 1.5 with its
equivalence, scan check and netlist mutants. CI leaves to make signoff
the whole sign-off of each release, the own checks on the final layouts and
views, the timed simulations and their failing cases, which read the
sign-off's extraction, the 100 random starts per case, and coverage and
mutants of releases 1.1 and 1.2. It ends with a line `N passed, N failed` for each lane.

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d),
the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow's IHP platform in
`$FLOW_HOME`, OpenROAD, KLayout, Verilator and Python 3, and the synthesis,
place-and-route, simulation and equivalence tools that tools/README.rst names
with their versions and the steps each one runs.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL of release 1.1, one module per file; top banyoles_twc |
| eco/ | the changes of releases 1.2 (01 to 03), 1.3 (04 to 08), 1.4 (09 to 14) and 1.5 (15 and 16) as patches on rtl/, constraints/, tb/, tests/gate and tests/timed |
| tb/, model/ | top-level bench, bit-exact reference model, Murphi protocol models |
| tests/ | unit benches, elaboration test, netlist benches of the own checks, receive FIFO miters, failure cases of the project's scripts and of the reset tests |
| constraints/ | SDC by mode (func, shift, bist) |
| flow/ | layout stages from setup to GDS, the metal-only changes of releases 1.2 to 1.5, and the flow gate |
| views/ | timing and behavioural views of the bond pad (the chip's hand-off views are built into build/views) |
| scripts/ | floorplan, flow-gate, spare cell and own sign-off checks, the patched copy, release tables |
| tools/ | synthesis script, tool make includes, hooks and notes |
| signoff/ | sign-off configurations of releases 1.1 to 1.5, locked limits and open items |
| doc/ | specification, interface, integration notes, design review, model check, pad map, power table |
| runs/ | table of runs and a record of each that decided something |
