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

<img src="doc/images/placed.png" width="320" alt="Placed chip, run R05">

The picture shows the placed chip of run R05 (drawn by flow/picture.tcl and
reduced by `make images`): the pad ring, the northwest keep-out, and the macro
column of four coefficient and four parameter banks in R0/MX pairs.

## Status

The chip is **not signed off**. The RTL, bench, constraints and the flow up to
placement exist. Clock trees, routing, GDS and the whole sign-off run are the
next work, and every figure below comes from the runs named beside it.

The following table gives the targets against measured results. Figures are
from commit `HEAD` of this README's last update and the runs in runs/runs.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, slow corner, after placement | >= 0 ns (>= -0.43 ns at placement) | +1.28 ns | R05 |
| cells (synthesis) | about 30,000 planned, 60,000 ceiling | 18,010 | R04 |
| receive FIFO depth | 8 to 32, nearest to 30,000 cells | 32 | R03 |
| utilization, square core with keep-out | 50% | 49.9% after placement | R05 |
| throughput, three ports at line rate | >= 650 hits per 1,000 core cycles | open | bench |
| latency, receive FIFO to output FIFO | <= 12 core cycles | open | bench |
| flops behind clock gates | >= 90% | open | |
| idle and one-port power | <= 15% and <= 50% of full load | open | |
| static IR drop at full load | <= 1.6% per rail | open | |
| DRC, LVS, antennas | none | open | |

## Use

    make            # synthesis, layout through placement, timing report
    make test       # the landing tests, as CI runs them (.ci/run)
    make model      # protocol model check (needs the Debian package rumur)
    make signoff    # the whole sign-off run

`make test` runs the unit benches, the receive FIFO depth check, the sign-off
command's lock, design and bench checks, synthesis, the layout through
placement with its constraint, macro and supply gates, the floorplan and scan
check, equivalence of the placed netlist with the RTL, and the early sign-off
of the placed design. It ends with a line `N passed, N failed`.

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d),
the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Verilator and Python 3, and the
synthesis, place-and-route, simulation and equivalence tools that
tools/README.rst names with their versions and the steps each one runs.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top banyoles_twc |
| tb/, model/ | top-level bench, bit-exact reference model, Murphi protocol models |
| tests/ | unit benches and elaboration tests |
| constraints/ | SDC by mode (func, shift, bist) |
| flow/ | layout stages (setup, floorplan, scan, grid, placement, timing) |
| tools/ | synthesis script, tool make includes and notes |
| signoff/ | sign-off configuration and open items |
| doc/ | specification, interface, design review, model check |
| runs/ | table of runs and a record of each that decided something |
