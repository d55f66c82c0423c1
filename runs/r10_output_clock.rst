.. ----------------------------------------------------------------------------
.. r10_output_clock.rst    Inverted forwarded clock and its centring delay
.. ----------------------------------------------------------------------------

=====================================
R16 to R19 Inverted Forwarded Clock
=====================================

1. Change
=========

Run R15 missed output hold at the fast corner by 0.214 ns on 17 of 26 outputs,
because the same-edge launch needed five delay cells per bit, whose delay
doubles from the fast to the slow corner (r07_output_window). The output
registers now drive their pads through one equal mux and no delay cells.
out_clk is the transmit clock inverted and delayed by one shared centring
delay in front of its pad, so its rising edge falls about half a period after
the word changes, and the receiver captures on it. In the SDC out_clk is a
generated clock with -invert, and the falling edge of link_clk carries 0.5 ns
of early and late source latency for the 45% to 55% duty-cycle bound. The
same runs moved the 77 bond pads into the RTL chip top, which cleared the
equiv and rtl macro items of R15.

The runs were judged by the sign-off command's slack check on a layout built
outside the record (build/flow-next), one corner at a time.

2. Runs
=======

R16 used the plan's two dlygate4sd3_1 cells behind an inverter. Output setup
at the slow corner came out 1.1 ns below the plan's estimate, and shift mode
failed on out_clk itself, which the inverter then launched from the falling
edge of the scan clock.

.. code-block:: text

   pass output_setup/func/slow_1p08V_125C: 0.53284 ns, out_data[22]
   pass output_hold/func/slow_1p08V_125C: 1.4473 ns, out_data[10]
   pass output_setup/func/fast_1p32V_m40C: 0.31611 ns, out_data[22]
   fail output_setup/shift/slow_1p08V_125C: -1.1493 ns, core_clk to out_clk

The path report of out_data[22] shows where the estimate fell short. The data
register sits behind the data clock gate of link_tx, 0.28 ns later than the
out_valid leaf that out_clk leaves from. The output mux drives a 45 fF wire
to its pad, whose rising edge then takes 4.23 ns at 8 pF against 3.81 ns for
the out_clk pad behind the last delay cell. The early falling edge of the
duty-cycle bound takes 0.5 ns.

.. code-block:: text

   2.9621 ^ u_core.u_link_tx.out_data[22]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
   3.7179 ^ u_scan_output_mux.g_bit[22].u_cell/X (sg13g2_mux2_1)
   7.9520 ^ u_pad_out_data_22/pad (sg13g2_IOPadOut30mA)
  -0.5000    4.5000   clock source latency
   7.4564 v clkbuf_leaf_8__00423_/X (sg13g2_buf_4)
   8.7875 ^ u_forwarded_clock.g_delay[1].u_cell/X (sg13g2_dlygate4sd3_1)
  12.6023 ^ u_pad_out_clk/pad (sg13g2_IOPadOut30mA)

R18 adds a third delay cell, which moves about 0.5 ns from slow hold to slow
setup, and replaces the inverter by a NOR with test_mode, which holds out_clk
low in test mode. The scan clock has no use at the pins, and out_clk then has
no path in mode shift. R19 is R18 with the always-on clock trunks of
r09_clock_tree.

3. Results
==========

The following table gives the worst output slack in ns over the 25 outputs in
mode func. Mode bist gives the same figures.

================== ======== ======== ======== ========
Check              R15      R16      R18      R19
================== ======== ======== ======== ========
setup, slow        +0.10    +0.533   +1.043   +1.070
hold, slow         \-       +1.447   +0.746   +0.774
setup, fast        \-       +0.316   +0.550   +0.547
hold, fast         -0.214   +2.354   +2.065   +2.082
================== ======== ======== ======== ========

Every check of R18 and R19 is at least +0.5 ns, the target of review row
OUT-1. The worst setup bits lie on the north side and the worst hold bits on
the east side, 0.3 ns apart. The testbench now captures on the rising edge of
out_clk and asserts the 4.0 ns setup and 1.0 ns hold window in RTL
simulation, with link_clk at 50% and in a run at 45% high time.

4. Not checked
==============

The duty-cycle bound enters the timing only as source latency on the falling
edge of link_clk. The edge rate of the board's driver is that of the driving
cell in the SDC, sg13g2_buf_8. No transistor-level check of the pads at 8 pF
was made.
