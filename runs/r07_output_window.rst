.. ----------------------------------------------------------------------------
.. r07_output_window.rst    Output timing window of the forwarded clock
.. ----------------------------------------------------------------------------

==================================
R13 to R15 Output Timing Window
==================================

1. Requirement
==============

out_data and out_valid must change 1.0 ns or more after the out_clk edge
that launches them (hold, fast corner) and 4.0 ns or more before the next
(setup, slow corner), at the pins, with 5% derates on every cell and net and
the clock uncertainty. Five dlygate4sd3_1 cells in each data path set the lag.

2. Runs
=======

In R13 the hold repair after the clock tree had put three more delay cells
and two inverters on out_data[20], whose register sat far from its north pad.
That bit missed setup, and the others passed both checks.

.. code-block:: text

   fail output_setup/func/slow_1p08V_125C: -0.31313 ns (at least 0),
   u_core.u_link_tx.out_data[20]$_DFF_PN0_/Q to out_data[20]; 1 of 26 endpoints miss

The nets from each output register to its pad are now kept from repair, and
each register, delay chain and scan mux is placed in a region at the core
edge in front of its pad (R14, R15), so every bit has the same short wire. Setup
then passed on every bit, and hold missed on the bits without a scan mux, by
0.166 ns in R14 and 0.214 ns in R15.

.. code-block:: text

   fail output_hold/func/fast_1p32V_m40C: -0.2143 ns (at least 0),
   u_core.u_link_tx.out_data[8]$_DFF_PN0_/Q to out_data[8]; 17 of 26 endpoints miss

3. Cause
========

The path reports show why no count of delay cells fits both corners. At the
fast corner the out_clk pad delays its rising edge about 0.6 ns more than a
data pad its falling edge (clock at the pin 3.76 ns after link_clk, data
register clock 1.68 ns, chain 1.19 ns, data pad fall 1.38 ns). At the slow
corner a data pad's rising edge takes 4.24 ns against 3.72 ns for out_clk.
The derates take about 0.65 ns at each corner over these long pad paths, and
the bits 7 to 0 carry a scan mux that the others lack. The window left
between the two checks is about 0.1 ns, against a spread of 0.3 ns between
bits. One more delay cell gains 0.24 ns of hold at the fast corner and costs
0.59 ns of setup at the slow one.

4. Open
=======

The item stays open with its best figure (hold -0.214 ns, setup met). A
balancing cell on the bits without a scan mux would close part of the gap. A
full fix needs a launch scheme in which the pad asymmetry does not enter
twice, which is a change of the plan and gets its own review.
