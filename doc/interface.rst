.. ----------------------------------------------------------------------------
.. interface.rst    Behaviour at the ports and registers
.. ----------------------------------------------------------------------------

========================================
Banyoles-TWC Port and Register Behaviour
========================================

1. Hit Ports
============

A hit port is sampled on the rising edge of link_clk. A hit is four beats,
most significant byte first, with the frame bit high on the first beat only.
The word is {channel[9:0], time[12:0], tot[8:0]}. Idle beats have the frame bit
low. The following table gives the outcome of each input pattern.

=============================================== ==============================================================
Input                                           Outcome
=============================================== ==============================================================
frame high, then three beats with frame low     one hit, written into the receive FIFO at the fourth link edge
                                                after the first beat is sampled
frame high on beat 2, 3 or 4 of a hit           partial hit discarded, RX_MALFORMED + 1, the beat starts a new
                                                hit
frame low while no hit is in progress           ignored
hit while the receive FIFO is full              hit dropped, RX_DROPPED + 1
hit while the receive FIFO is in reset          hit refused, RX_DROPPED + 1
(core reset)
beats from the link edge at which the link      ignored, not counted
domain enters reset (the second or third after
link_rst_n falls) to before the third link edge
after link_rst_n rises, and a hit that starts
at the third edge when the rise lands inside
the synchronizer's setup window
other hits that start from the third to the     hit accepted, or refused and RX_DROPPED + 1
seventh link edge after link_rst_n rises, or
before the eighth after core_rst_n rises
hit that starts at or after the eighth link     hit accepted, while core_clk runs
edge after either rises
=============================================== ==============================================================

Counters saturate at 255. A port may send one hit every four link cycles, back
to back. The chip sustains all three ports at that rate without loss.

2. Output Port
==============

Each corrected hit appears once on out_data as {channel[9:0], time[13:0]},
with out_valid high for one link cycle. Corrected time is computed as the
specification's correction section gives, in half arrival LSBs modulo 2^14.
out_data and out_valid change on the rising edge of the transmit clock. out_clk
is the transmit clock inverted, so it rises half a link period after each
change, and the receiver captures out_data and out_valid on every rising edge
of out_clk. Words leave at most one per link cycle. Between words out_data
keeps the last word and out_valid is low.

The following table gives what is seen at the output pins in each state of the
chip.

=========================== ================================================ ================= =================
State                       out_data                                         out_valid         out_clk
=========================== ================================================ ================= =================
functional or BIST mode     stable from 4.0 ns before to 1.0 ns after each   timed as out_data link_clk inverted
                            out_clk rising edge, into 8 pF
link domain in reset        the last word loaded, which may be a word lost   low               link_clk inverted
                            at the entry edge (zero in releases 1.1 to 1.3)
test mode                   scan chain outputs on bits 7 to 0, zero on bits  low               low
                            23 to 8
=========================== ================================================ ================= =================

In test mode no SRAM is read or written while scan_en is high, so a scan load
leaves the coefficients and parameters as they were.

Test mode is left with every reset pin low. scan_en falls after the last shift
edge, then core_rst_n, link_rst_n and ring_rst_n, and then test_mode, each with
core_clk held low and the hit frames low. No clock edge is needed in between,
because in test mode each reset pin also clears the register that drives its
domain reset (specification, section 12.2). Every clock then runs with the
resets low for at least 1.0 us. If test_mode falls while a reset pin is still
high, that domain runs from the loaded state until its pin falls, and the core
can then write the SRAMs, so the coefficients and parameters are not kept.
Release 1.2 needs seven core_clk edges with the resets low before test_mode
falls.

The link domain enters reset at the second or third link edge after
link_rst_n falls, whatever its flops held, and leaves it at the second or
third edge after the pin rises, as its synchronizer resolves. The ring domain
does the same on ring_clk. In release 1.3 the domains enter reset at the first
or second edge after the fall. core_rst_n is an input of core_clk: it must change between 4.0 and
8.0 ns after a rising edge of core_clk at the pins, and the core is in reset
from the first or second core_clk edge after it falls (specification, section
11.3).

The setup and hold figures hold only while link_clk
keeps its high time between 45% and 55% of the period and its edges within the
bound of the specification's clock section, because out_clk starts from the
falling edge of link_clk.

Words of one input port leave in the order in which that port delivered them.
Words of different ports leave in the order in which the merger picked them,
which is round robin among the ports that are eligible in each cycle. That
order is not otherwise specified.

3. Ring
=======

A command frame is {1, opcode[3:0], address[11:0], data[31:0]} on ring_in,
and its response {1, status[3:0], data[31:0]} on ring_out, both most
significant bit first on rising ring_clk edges. The host waits for the start
bit of a response before it sends the next command. Status 0 is done, 1 is an
error without effect, and 2 means that the core was reset while the command was
in flight.

A response is sent only after its command has taken effect: after the register
write, after both writes of a coefficient update, after the parameter write,
or with the register value of a read.

4. Contention
=============

The following table gives the outcome wherever two requests meet on one
address or resource.

============================================ ======================================================================
Requests                                     Outcome
============================================ ======================================================================
pick against a coefficient update of the     The merger skips a port whose head hit has the locked bank index,
same bank index                              from the cycle before the first write to the second write. A hit
                                             picked before the lock reads both old words of the channel, a hit
                                             picked after it reads both new ones. No hit reads a mix. Other ports
                                             proceed.
pick against a parameter write of the same   As above, for the single write.
bank index
two ports whose heads target one bank in     Only one hit is picked per cycle. The round-robin order picks one,
one cycle                                    and the other is picked in a later cycle. Order within each port is
                                             kept.
hits of one port to one channel              Corrected in arrival order. Each uses the coefficients present at its
                                             own pick.
reference hit and a later hit of its group   The later hit uses the phase after the reference update, whether it
                                             comes from the same port or another, with or without a lock between
                                             them. The reference hit itself uses the phase before its update.
two reference hits of one group              Applied in pick order, each starting from the phase left by the
                                             one before.
CONTROL.track_shift write against reference  The new value applies from some pick after the write begins and
hits                                         before its response. Which reference hits in that window use it is
                                             free.
BIST_START during traffic                    Picks stop. Hits wait in the receive FIFOs and overflow is counted.
                                             BIST begins once the lane is empty and no memory command is in
                                             progress. Picks resume one cycle after BIST ends.
memory command during BIST                   Held without response until BIST ends, then executed. Its response
                                             follows its execution.
register read or write during BIST           Executed at once, except after a ring reset that cut a memory command
                                             held by BIST: a command sent after that reset waits until BIST ends
                                             and the cut command has been answered.
BIST_START while BIST runs                   No effect, status 0.
counter read against its increment           Returns a value that the counter held between the arrival of the
                                             command and the start of the response. A Gray-coded crossing never
                                             returns a torn value. While the port's receive FIFO is out of RUN,
                                             and in its first two cycles back, a value from before it left RUN
                                             may be returned instead (specification, section 8.3).
PHASE read against a reference update        Returns the phase before or after that update, never a mix.
reset against a transfer                     As the specification's reset section gives: a shared block stops in
                                             both halves before it clears, so no half sees a torn pointer, a
                                             false request or a false acknowledge. Hits in flight are lost or
                                             counted as that section says.
============================================ ======================================================================

5. Registers
============

The register map, with access and reset values, is in the specification's
register ring section. Reads of unused bits return zero. A write to a
read-only register or to an address outside the map returns status 1 and
changes nothing.
