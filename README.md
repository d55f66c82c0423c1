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

<img src="doc/images/routed.png" width="320" alt="Routed chip, run R20">

The picture shows the routed chip of run R20 (drawn by flow/picture.tcl and
reduced by `make images`): the pad ring with its bond pads, the northwest
keep-out, and the macro column of four coefficient and four parameter banks in
R0/MX pairs with the channels between them.

## Status

Run R20, a whole `make signoff` on the layout of commit ecec543, passed every
check of the sign-off command but the record of figures, which had moved from
those of run R15 (setup, hold, power, cell area, excepted endpoints). The
figures were then recorded in runs/signoff.csv, and every own check passed.
The chip is signed off only by the release run of the release section below.
The RTL was frozen at commit a34f31a; the output launch and the bond pads
changed after it, for the reasons given in runs/r10_output_clock.rst.

The following table gives the targets against measured results. Figures come
from run R20, on the layout of commit ecec543 (runs/r11_closure_signoff.rst),
unless another run is named.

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
| idle power | <= 15% of full load | 13.6% | closed |
| one port at line rate | <= 50% of full load | 45.5% | closed |
| utilization, sizing at placement | 50% | 51.25% placed, 53.4% final | closed |
| cells | 18,000 planned, 36,000 ceiling | 18,012 synthesized (sign-off count), 30,950 placed | closed |
| coverage, mutants | 90% lines and branches; 85% and 70% | 98.4% and 97.0%; 27 of 30, 20 of 20 | closed |
| scan, four-state reset, BIST on netlist | pass | pass | closed |
| hand-off views, pad map | built and checked | LEF and models pass, map matches | closed |

The power table at both corners is in doc/power.rst and the pad map in
doc/pad_map.rst; both are generated from a run and say which. SRAM power
figures are estimates (doc/power.rst, section 6).

## Use

    make            # synthesis, layout to GDS, clock reports, pictures, views
    make flow-gds   # layout to the filled and sealed GDS
    make views      # hand-off views into build/views, with their checks
    make test       # the landing tests, as CI runs them (.ci/run)
    make model      # protocol model check (needs the Debian package rumur)
    make signoff    # layout to GDS, views, pad map check, sign-off, own checks
    make power-table OWN_RUN="..."   # power table of the last own checks

`make test` runs the unit benches, the receive FIFO depth check, the sign-off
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
