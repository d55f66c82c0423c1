# ------------------------------------------------------------------------------
# simulation.mk    Simulator commands for netlist runs
# ------------------------------------------------------------------------------

SIM_THREADS ?= 4
SIM_SEED    ?= 1

# Four-state run of a netlist from unknown values. The kit's cell models run
# without their specify blocks, so every cell is a zero-delay cell.
# $(1) top modules, $(2) files, $(3) plusargs
sim_netlist = poppy sim --threads $(SIM_THREADS) -nospecify --timescale 1ns/1ps \
                $(foreach top,$(1),--top $(top)) $(2) $(3)

# Two-state run from a random start of the chip's registers, as the sign-off
# runs the testbench on a netlist
# $(1) top modules, $(2) files, $(3) plusargs
sim_netlist_random = poppy sim --threads $(SIM_THREADS) -nospecify --timescale 1ns/1ps \
                       --two-state=random:$(SIM_SEED) --two-state-module banyoles_twc \
                       $(foreach top,$(1),--top $(top)) $(2) $(3)

# Timed run of a netlist with a delay file, read at its early (min) or late
# (max) values. Every timing check of the cell and SRAM models stays on and is
# written to a report. Notifiers give no X, since any check that fires outside
# the listed synchronizer stages fails the run by itself.
# $(1) top modules, $(2) files, $(3) plusargs, $(4) chip instance, $(5) delay
# file, $(6) min or max, $(7) check report
sim_timed = poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps \
              $(foreach top,$(1),--top $(top)) $(2) -sdf $(6):$(4)=$(5) -tchk_report $(7) $(3)

# Command prefixes of the project's own reset runners, which append the test
# files, netlist or sources and plusargs. The runner sets SIM_SEED and SIM_TOP
# for each run, so they are left to its shell.
export SIM_NETLIST_RANDOM := poppy sim --threads 1 -nospecify --timescale 1ns/1ps \
                               --two-state=random:$$SIM_SEED --two-state-module banyoles_twc --top $$SIM_TOP
export SIM_NETLIST        := poppy sim --threads $(SIM_THREADS) -nospecify --timescale 1ns/1ps --top $$SIM_TOP
export SIM_BENCH_RANDOM   := poppy sim --threads 1 -nospecify --timescale 1ns/1ps \
                               --two-state=random:$$SIM_SEED --two-state-module banyoles_twc --top banyoles_twc_tb
