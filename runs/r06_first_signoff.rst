.. ----------------------------------------------------------------------------
.. r06_first_signoff.rst    First whole sign-off run and own checks
.. ----------------------------------------------------------------------------

====================================
R13 First Whole Sign-Off Run
====================================

1. Run
======

The layout of commit 7c3560c (synthesis, layout to GDS with fill and seal
ring) went through one whole run of the sign-off command and the project's
own checks. The command ended as follows.

.. code-block:: text

   SIGNOFF FAIL banyoles_twc (not signed off): 26 passed; failed: crossings,
   macros, slack, record; not applicable: frozen, rebuilt, levels, faults

DRC (main rules and density) and LVS passed, and so did placement, routing,
antenna, grid, IR, power, equivalence, the RTL check, gate simulation from
random starts, coverage and the mutant check. The following table gives the
four failures and what followed.

=========== =============================================================== ==============================================
Check       Report line                                                     Cause and fix
=========== =============================================================== ==============================================
crossings   unlisted/shift: 1662 crossings with no [[crossing]] entry:      in test mode the reset pads act directly; an
            core_rst_n (asynchronous) to u_core.u_update_engine...          entry of scheme other for mode shift is added
macros      liberty/bondpad_70x70: its [[macro]] needs a lib                the bond pad gets timing and behavioural views
                                                                            of its own (views/)
slack       output_setup/func/slow_1p08V_125C: -0.31313 ns ...              hold repair had put three delay cells and two
            out_data[20]; 1 of 26 endpoints miss                            inverters on out_data[20] (record r07)
record      runs/signoff.csv has no row for banyoles_twc                    the next whole run is recorded
=========== =============================================================== ==============================================

2. Own Checks
=============

The following table gives the project's own checks on the same layout.

=================== ========================================= ==========
Check               Result                                    Limit
=================== ========================================= ==========
scan shift          8 chains of 757 and 758 flops, PASS       balanced
reset state         no control output unknown, PASS           \-
BIST on netlist     STATUS 0000000a, all results 0, PASS      \-
gated flops         96.62%, PASS                              90%
TopMetal2 spacing   no pair closer than 5 um, PASS            TM2.bR
utilization         55.24% after the tree and repairs         50% sizing
idle power          16.1% of full load, FAIL                  15%
one-port power      46.2% of full load, PASS                  50%
=================== ========================================= ==========

Full-load standard-cell power was 19.27 mW, idle 3.10 mW and one port
8.91 mW. The utilization check had held the final layout to a band of its
own choosing. The specification sizes the core for 50% of the placed netlist,
so the check now holds the placed design to 50% +/- 2% (51.29%), and the final
figure is the sign-off placement check's. At idle the core clock's root tree
took 1.34 mW of 3.10 mW and the receive FIFOs' ungated write-pointer
synchronizers 0.18 mW (record r08).
