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

<img src="doc/images/routed.png" width="320" alt="Routed chip, release 1.1"> <img src="doc/images/clock_tree.png" width="290" alt="Clock trees, release 1.1">

The pictures show the routed chip of release 1.1, runs R29 and R30, drawn by
flow/picture.tcl and flow/clock_picture.tcl and reduced by `make images`. The
first shows the pad ring with its bond pads, the northwest keep-out, and the
macro column of four coefficient and four parameter banks in R0/MX pairs with
the channels between them. The second shows the clock trees: the always-on
trunks and clock muxes in yellow, the clock gates in red, the trees behind the
gates in green, the test clock in cyan and the balancing delay cells in
magenta.

## Status

Release 1.1 is **signed off**. Its release run R30 started from a clean clone
of commit 6399713, placed beside the customer's locked limits, and ran
`make signoff` once: `SIGNOFF PASS` with 30 checks passed (the lock among
them), and every own check passing. `signoff run signoff/banyoles_twc.toml
--release` then passed the release bars on the same build. runs/r14_release_1_1.rst
records both, with the trials that led to the layout. signoff/pending is empty.

The following table gives the targets against measured results of the release
run R30 (commit 6399713).

| Target | Limit | Measured | State |
|---|---|---|---|
| setup, every mode and corner | >= 0 ns | +0.488 ns (func, slow) | closed |
| hold, every mode and corner | >= 0 ns | +0.081 ns (shift, fast) | closed |
| output setup and hold at the pins | >= 0, aim +0.5 ns | setup +1.331 / +0.626 ns, hold +0.568 / +2.017 ns (slow / fast) | closed |
| port skew, shift mode | <= 1.2 ns, aim 1.0 | 0.510 ns at slow | closed |
| clock-pin slew at typical | <= 150 ps | 128.8 ps | closed |
| DRC (main rules, density) and LVS | clean | 0 markers; LVS 24 of 24 | closed |
| static IR drop at full load | <= 1.6% per rail | 0.12% VDD, 0.19% VSS | closed |
| throughput, three ports at line rate | >= 650 hits per 1,000 core cycles | 652 | closed |
| latency, isolated hit, pins | 15 to 19 link cycles | 15 to 16 | closed |
| flops behind clock gates | >= 97% (release 1.1), 90% (specification) | 97.35% | closed |
| clock-tree power, full load, typical | <= 5.0 mW, aim 4.5 | 4.726 mW (R22: 6.958) | closed, aim missed |
| standard-cell power, full load, typical | <= 17.2 mW, aim 16.7 | 16.969 mW (R22: 18.990) | closed, aim missed |
| idle power | <= 15% of full load, aim 14% | 13.9% | closed |
| one port at line rate | <= 50% of full load | 45.6% | closed |
| spare cells | a group within about 150 um of every point | 73 groups, 1,022 cells, farthest point 149.5 um | closed |
| utilization, sizing at placement | 50% | 51.70% placed | closed |
| cells | 18,000 planned, 36,000 ceiling | 18,012 synthesized (sign-off count) | closed |
| coverage, mutants | 90% lines and branches; 85% and 70% | 98.4% and 97.0%; 28 of 30, 20 of 20 | closed |
| scan, four-state reset, BIST on netlist | pass | pass | closed |
| hand-off views, pad map | built and checked | LEF passes, models within 0.029 ns (slow), 0.011 ns (typical), 0.009 ns (fast); map matches | closed |

The power table at the typical and slow corners is in doc/power.rst and the
pad map in doc/pad_map.rst; both are generated from run R30 and say so.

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

    make            # synthesis, layout to GDS, clock reports, pictures, views
    make flow-gds   # layout to the filled and sealed GDS
    make views      # hand-off views into build/views, with their checks
    make test       # the landing tests, as CI runs them (.ci/run)
    make model      # protocol model check (needs the Debian package rumur)
    make signoff    # layout to GDS, views, pad map check, sign-off, own checks
    make power-table OWN_RUN="..."   # power table of the last own checks
    make spares     # spare cell check of the placed design

`make test` runs the unit benches, the receive FIFO depth check, the SRAM
power script and the release tables script on good and bad inputs
(tests/cases), the sign-off command's lock, design, bench, coverage and
mutant checks, synthesis, the layout through placement with its constraint,
macro and supply gate, the floorplan and scan check, the spare cell check on
the placed design and on faulty copies of it, the pad map check of the placed design,
equivalence of the placed netlist with the RTL, and the early sign-off of the
placed design. It ends with a line `N passed, N failed`.

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d),
the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow's IHP platform in
`$FLOW_HOME`, OpenROAD, KLayout, Verilator and Python 3, and the synthesis,
place-and-route, simulation and equivalence tools that tools/README.rst names
with their versions and the steps each one runs.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top banyoles_twc |
| tb/, model/ | top-level bench, bit-exact reference model, Murphi protocol models |
| tests/ | unit benches, elaboration test, netlist benches of the own checks, failure cases of the project's scripts |
| constraints/ | SDC by mode (func, shift, bist) |
| flow/ | layout stages from setup to GDS, and the flow gate |
| views/ | timing and behavioural views of the bond pad (the chip's hand-off views are built into build/views) |
| scripts/ | floorplan, flow-gate, spare cell and own sign-off checks, release tables |
| tools/ | synthesis script, tool make includes, hooks and notes |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, integration notes, design review, model check, pad map, power table |
| runs/ | table of runs and a record of each that decided something |
