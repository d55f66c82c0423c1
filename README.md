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

<img src="doc/images/routed.png" width="320" alt="Routed chip, run R15">

The picture shows the routed chip of run R15 (drawn by flow/picture.tcl and
reduced by `make images`): the pad ring, the northwest keep-out, and the
macro column of four coefficient and four parameter banks in R0/MX pairs with
the channels between them.

## Status

The chip is **not signed off**. The RTL is frozen at commit a34f31a, with the
outline of the specification's floorplan section (core 1,643.04 x
1,644.30 um, die 2,407 um square). The whole flow runs from a clean checkout
to a filled, sealed GDS, and one whole sign-off run with the project's own
checks has been made on it: `SIGNOFF FAIL`, 24 checks passed, with equiv,
rtl, macros, slack and clocks failing. Every miss has a row in signoff/pending;
the macros failure (the bond pad's pin direction) was mended after the run.

The following table gives the targets against measured results. Figures come
from run R15, on the layout of commit 66ba6ab (sign-off with `--record`, see
runs/signoff.csv), unless another run is named.

| Target | Limit | Measured | State |
|---|---|---|---|
| setup, every mode and corner | >= 0 ns | +0.128 ns (func and bist, slow) | closed |
| hold, every mode and corner | >= 0 ns | -0.214 ns, output hold at fast (17 of 26 outputs); shift +0.127 ns | open |
| port skew, shift mode | <= 1.2 ns | 1.209 ns | open |
| DRC (main rules, density) and LVS | clean | 0 markers; LVS 24 of 24 | closed |
| static IR drop at full load | <= 1.6% per rail | 0.14% (1.73 mV) | closed |
| throughput, three ports at line rate | >= 650 hits per 1,000 core cycles | 652 | closed |
| latency, isolated hit, pins | 15 to 19 link cycles | 15 to 16 | closed |
| flops behind clock gates | >= 90% | 96.6% | closed |
| idle power | <= 15% of full load | 17.9% (15.3% in R14) | open |
| one port at line rate | <= 50% of full load | 48.7% | closed |
| utilization, sizing at placement | 50% | 51.3% placed, 53.9% final | closed |
| cells | 30,000 planned, 60,000 ceiling | 18,115 synthesized at RX_DEPTH 32, 31,302 placed | reported |
| coverage, mutants | 90% lines and branches; 85% and 70% | pass; 26 of 30, 20 of 20 | closed |
| scan, four-state reset, BIST on netlist | pass | pass | closed |

Idle power moved from 15.3% to 17.9% between R14 and R15 because the clock
tree builder padded the core clock's root branches (runs/r08_idle_power.rst).
The output hold miss comes from the pads' rise and fall asymmetry under the
derates, with a window of about 0.1 ns left between setup and hold
(runs/r07_output_window.rst).

## Use

    make            # synthesis, layout through placement, timing report, pictures
    make flow-gds   # layout to the filled and sealed GDS
    make test       # the landing tests, as CI runs them (.ci/run)
    make model      # protocol model check (needs the Debian package rumur)
    make signoff    # layout to GDS, the sign-off command, then the own checks

`make test` runs the unit benches, the receive FIFO depth check, the sign-off
command's lock, design, bench, coverage and mutant checks, synthesis, the
layout through placement with its constraint, macro and supply gate, the
floorplan and scan check, equivalence of the placed netlist with the RTL, and
the early sign-off of the placed design. It ends with a line
`N passed, N failed`.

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
| views/ | timing and behavioural views of the bond pad |
| scripts/ | floorplan, flow-gate and own sign-off checks |
| tools/ | synthesis script, tool make includes, hooks and notes |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, integration notes, design review, model check |
| runs/ | table of runs and a record of each that decided something |
