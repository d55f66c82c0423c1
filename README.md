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

<img src="doc/images/routed.png" width="320" alt="Routed chip, release 1.0">

The picture shows the routed chip of release 1.0, runs R20 and R21 (drawn by
flow/picture.tcl and reduced by `make images`); release 1.0.1 has the same
layout. It shows the pad ring with its bond pads, the northwest keep-out, and
the macro column of four coefficient and four parameter banks in R0/MX pairs
with the channels between them.

## Status

Release 1.0.1 is **signed off**. Its release run R22 started from a clean
clone of commit dd9f909, placed beside the customer's locked limits, and ran
`make signoff` once: `SIGNOFF PASS` with 30 checks passed (the lock among
them), and every own check passing. runs/r13_release_1_0_1.rst records it.
The final DEF of R22 is byte for byte that of runs R20 and R21 (release 1.0),
whose record runs/r11_closure_signoff.rst gives the worst paths. The RTL was
frozen at commit a34f31a; the output launch and the bond pads changed after
it, for the reasons in runs/r10_output_clock.rst. signoff/pending is empty.

The following table gives the targets against measured results of the release
run R22 (commit dd9f909).

| Target | Limit | Measured | State |
|---|---|---|---|
| setup, every mode and corner | >= 0 ns | +0.546 ns (output setup at fast) | closed |
| hold, every mode and corner | >= 0 ns | +0.121 ns (shift, fast) | closed |
| output setup and hold at the pins | >= 0, aim +0.5 ns | setup +1.068 / +0.546 ns, hold +0.777 / +2.083 ns (slow / fast) | closed |
| port skew, shift mode | <= 1.2 ns, aim 1.0 | 0.317 ns at slow | closed |
| DRC (main rules, density) and LVS | clean | 0 markers; LVS 24 of 24 | closed |
| static IR drop at full load | <= 1.6% per rail | 0.13% VDD, 0.18% VSS | closed |
| throughput, three ports at line rate | >= 650 hits per 1,000 core cycles | 652 | closed |
| latency, isolated hit, pins | 15 to 19 link cycles | 15 to 16 | closed |
| flops behind clock gates | >= 90% | 97.35% | closed |
| idle power | <= 15% of full-load standard-cell power | 13.6% | closed |
| one port at line rate | <= 50% of full-load standard-cell power | 45.5% | closed |
| utilization, sizing at placement | 50% | 51.25% placed, 53.4% final | closed |
| cells | 18,000 planned, 36,000 ceiling | 18,012 synthesized (sign-off count), 30,950 placed | closed |
| coverage, mutants | 90% lines and branches; 85% and 70% | 98.4% and 97.0%; 28 of 30, 20 of 20 | closed |
| scan, four-state reset, BIST on netlist | pass | pass | closed |
| hand-off views, pad map | built and checked | LEF passes, models within 0.030 ns (slow), 0.012 ns (typical), 0.009 ns (fast); map matches | closed |

The power table at the typical and slow corners is in doc/power.rst and the
pad map in doc/pad_map.rst; both are generated from run R22 and say so. The
eight SRAMs draw 7.19 mW at full load and the typical corner, charged per
counted access; a hand count of reads gives 7.12 mW.

## Release 1.0.1

Release 1.0.1 is commit dd9f909. It changes no layout: the RTL, the flow
scripts and the routed database are those of release 1.0, and the final DEF
is byte for byte the same. It changes the following.

- SRAM power is charged from counted accesses. The power window of each
  workload counts every SRAM pin event on the routed netlist, and each macro
  is charged its Liberty energy per event at each corner
  (scripts/signoff/sram_power.py, tests in `make power-cases`). The power
  table, its totals and its IR row at full load are regenerated from R22.
  The SRAMs draw 7.19 mW at full load (typical), against 2.08 mW from the
  analysis's duty-cycle weighting in 1.0. The budget ratios take
  standard-cell power alone and are unchanged (13.6% and 45.5%).
- The resets run of the testbench ends with a ring reset during which core_clk
  is held low. It catches the mailbox bridge mutant that survived in 1.0, and
  the mutant check now catches 28 of 30 and 20 of 20. The two receive FIFO
  survivors stay, with the reasons given in the specification, section 17.
- The typical-corner timing model is checked against flat timing like the
  slow and fast ones, with a largest difference of 0.012 ns.
- The specification states that other clocks may stop during a domain reset,
  and what a receive counter reads after a core reset.

The following stay open as known limitations: the two mutant survivors above;
the SRAM figures rest on the kit's SRAM Liberty data, which has no slew or
load dependence and folds the array supply into VDD; the IR drop at full load
is scaled from the sign-off's own load and is an estimate; the 8 pF board load
lies above the output pads' own Liberty limits and is timed on their
characterized tables.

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

`make test` runs the unit benches, the receive FIFO depth check, the SRAM
power script on good and bad inputs (tests/cases/sram_power), the sign-off
command's lock, design, bench, coverage and mutant checks, synthesis, the
layout through placement with its constraint, macro and supply gate, the
floorplan and scan check, the pad map check of the placed design,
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
| tests/ | unit benches, elaboration test, netlist benches of the own checks |
| constraints/ | SDC by mode (func, shift, bist) |
| flow/ | layout stages from setup to GDS, and the flow gate |
| views/ | timing and behavioural views of the bond pad (the chip's hand-off views are built into build/views) |
| scripts/ | floorplan, flow-gate and own sign-off checks |
| tools/ | synthesis script, tool make includes, hooks and notes |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, integration notes, design review, model check, pad map, power table |
| runs/ | table of runs and a record of each that decided something |
