.. ----------------------------------------------------------------------------
.. integration.rst    Notes for board and system integration
.. ----------------------------------------------------------------------------

==============================
Banyoles-TWC Integration Notes
==============================

1. Supplies and Pads
====================

The chip has five VDD and five VSS core supply pads and two IOVDD and two
IOVSS pads, placed as the specification's pad map gives. The core runs at
1.2 V nominal and the pad ring at 3.3 V. Every signal input is an
sg13g2_IOPadIn and every output an sg13g2_IOPadOut30mA. The static drop limit of
the core grid assumes that all five VDD and all five VSS pads are bonded.

2. Clocks
=========

The following table lists the clocks that the board provides.

=========== =========== ========================================================
Clock       Frequency   Use
=========== =========== ========================================================
core_clk    115 MHz     core logic and SRAMs; 25 MHz scan clock in test mode
link_clk    100 MHz     forwarded with the hit data by the front-end ASIC
ring_clk    10 MHz      register ring, from the host
=========== =========== ========================================================

The clocks are mutually asynchronous, and each must run while its own reset
pin is low. out_clk is link_clk forwarded through the transmit clock tree and
its pad, on the same edge that launches out_data and out_valid.

3. Output Timing at 8 pF
========================

Each output pad drives the 8 pF board load with a slew of 2.1 to 2.3 ns, which
is inside the pad's characterized tables but above its Liberty slew and
capacitance limits. The receiver captures out_data and out_valid on the rising
edge of out_clk that follows the launch edge. The chip guarantees 4.0 ns of
setup before that edge and 1.0 ns of hold after the launch edge, at the pins.
A designed delay of five dlygate4sd3_1 cells in each data path keeps the data
1.05 to 5.7 ns behind out_clk at the pins over both corners. Board traces of
out_clk and the data lines should be matched, because their skew adds to these
figures.

4. Resets and Power-Up
======================

At power-up all three reset pins are held low together for at least 1.0 us
with all clocks running. After that, each domain can be reset alone. Each reset
pin must stay low for at least 1.0 us. The first accesses after a reset are
given in the specification's reset section. The SRAMs are not cleared by any
reset, so the host runs BIST, which leaves every bank at zero and gives the
identity correction, and then loads the channels in use.

5. Register Ring
================

The host sends 49-bit command frames on ring_in and waits for the start bit of
each 37-bit response on ring_out before it sends the next frame. A coefficient
update takes five frames: four writes of COEF_STAGE0 to COEF_STAGE3 and one
COEF_UPDATE, whose response comes after both segment words are written. A
response with status 2 means that the core was reset while the command was in
flight, and the host repeats the command. The ring's input and output budget
is 45 ns against ring_clk at the pins.

6. Test
=======

test_mode selects core_clk for every flop and bypasses the reset
synchronizers. Eight scan chains enter at hit0_data[7:0] and leave at
out_data[7:0]. Shift runs at 25 MHz with scan_en high, with 10 ns input and
output budgets in the 40 ns period. test_mode is static and must be low in
normal operation.
