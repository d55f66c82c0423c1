.. ----------------------------------------------------------------------------
.. specification.rst    Banyoles-TWC chip specification
.. ----------------------------------------------------------------------------

======================================
Banyoles-TWC Time-Walk Correction Chip
======================================

1. Design
=========

Banyoles-TWC corrects the arrival time of detector hits for time walk and
for clock-phase drift. Three hit ports receive 32-bit hits from the front-end
ASIC on one forwarded link clock. A merger picks one hit per core cycle for a
single correction lane. The lane reads the channel's walk coefficients and
calibration word from eight SRAMs, evaluates the walk polynomial by Horner's
rule and subtracts the polynomial, the channel offset and the drift term
(gain times the tracked phase of the channel's group). Corrected hits leave
through an output FIFO as 24-bit words on a forwarded clock. A serial register
ring loads coefficients while hits flow, reads status and counters, and runs
the memory built-in self-test (BIST).

The chip is flat, in IHP SG13G2, with a 77-pad ring. The core clock runs at
115 MHz. The design synthesizes to about 18,000 cells beside eight SRAM
macros.

2. Ports and Pads
=================

2.1 Ports
---------

The following table lists the ports of the chip. Every input is an
sg13g2_IOPadIn and every output an sg13g2_IOPadOut30mA.

==================== ===== ====== ========== ===========================================================
Port                 Dir   Width  Clock      Function
==================== ===== ====== ========== ===========================================================
hit0_data            in    8      link_clk   beats of port 0, scan inputs 0 to 7 in test mode
hit1_data            in    8      link_clk   beats of port 1
hit2_data            in    8      link_clk   beats of port 2
hit0_frame           in    1      link_clk   high on the first beat of a hit, port 0
hit1_frame           in    1      link_clk   the same, port 1
hit2_frame           in    1      link_clk   the same, port 2
link_clk             in    1      \-         100 MHz forwarded link clock
core_clk             in    1      \-         115 MHz core clock, 25 MHz scan clock in test mode
ring_clk             in    1      \-         10 MHz register ring clock
ring_in              in    1      ring_clk   command frames
ring_out             out   1      ring_clk   response frames
out_data             out   24     out_clk    corrected hit, scan outputs 0 to 7 on bits 7 to 0
out_valid            out   1      out_clk    out_data holds a hit
out_clk              out   1      \-         forwarded 100 MHz output clock, the transmit clock inverted
core_rst_n           in    1      core_clk   core domain reset, active low (section 11.3)
link_rst_n           in    1      async      link domain reset, active low
ring_rst_n           in    1      async      ring domain reset, active low
scan_en              in    1      core_clk   scan shift enable
test_mode            in    1      static     scan test mode
==================== ===== ====== ========== ===========================================================

In test mode, scan chain i (0 to 7) enters at hit0_data[i] and leaves at
out_data[i].

2.2 Pad Map
-----------

The ring holds 63 signal pads, five VDD, five VSS, two IOVDD and two IOVSS
pads. Inputs are placed on the west and south sides, outputs on the east and
north sides, and core supplies on every side. The following table gives the
order on each side, north to south on the west and east sides and west to east
on the south and north sides.

====== ================================================================================================ =====
Side   Pads                                                                                             Count
====== ================================================================================================ =====
West   VDD, VSS, test_mode, scan_en, ring_rst_n, ring_clk, ring_in, core_rst_n, core_clk, link_rst_n,   20
       hit0_frame, hit0_data[7:0], link_clk
South  hit1_frame, hit1_data[7:0], VDD, VSS, hit2_frame, hit2_data[7:0]                                  20
East   out_data[11:0], out_clk, out_valid, VDD, VDD, VSS, VSS, IOVDD, IOVSS                             20
North  VDD, VSS, IOVDD, IOVSS, ring_out, out_data[23:12]                                                17
====== ================================================================================================ =====

Bus bits are placed from bit 7 (or 11, or 23) down to bit 0 in the order given.
The pads next to the northwest keep-out carry supplies and static or slow
signals only. link_clk sits at the southwest corner between the three hit
ports, so the receive clock tree stays short. Each pad cell is covered by one
bondpad_70x70 bond pad, which the chip top instantiates with it.

3. Hit Input
============

3.1 Beats and Frames
--------------------

Each hit port carries one hit as four 8-bit beats, most significant byte first,
sampled on the rising edge of link_clk. The frame bit is high on the first beat
and low on the other three. A hit is the 32-bit word below.

=========== ======= ===================================================
Field       Bits    Meaning
=========== ======= ===================================================
channel     31:22   channel number, 0 to 1023
time        21:9    arrival time, unsigned, one arrival LSB per count
tot         8:0     time over threshold; tot[8] selects the segment
=========== ======= ===================================================

A beat with the frame bit low while no hit is being assembled is idle and is
ignored. A frame bit that is high on the second, third or fourth beat of a hit
ends that hit as malformed: the partial hit is discarded, the port's
RX_MALFORMED counter is incremented, and the beat starts a new hit. A port
carries at most one hit every four link cycles, which is 25 Mhit/s.

3.2 Receive FIFO
----------------

Each port writes its hits into its own receive FIFO of RX_DEPTH entries. The
write takes place at the fourth rising link edge after the edge that samples
the first beat at the pins. RX_DEPTH is a parameter of 8, 16 or 32 entries,
and elaboration fails for any other value, because only a power of two keeps
one bit change per pointer step across the wrap. The chip is built with
RX_DEPTH 32, the largest allowed depth. RX_DEPTH is a parameter of twc_core,
the core inside the pad ring, whose ports are the chip's except that
hit_data[i] and hit_frame[i] carry port i, out_clk is the transmit clock
uninverted (the NOR of section 14.4 lies in the chip top), and scan_out[7:0]
carries the chain outputs.

The core side presents the oldest hit from a head register, which the merger
reads and pops. A stalled port therefore holds RX_DEPTH + 1 hits, RX_DEPTH in
the FIFO and one in the head register. A hit that finds its FIFO full is
dropped, and the port's RX_DROPPED counter is incremented. A hit that finds its FIFO held in reset by the core side
(section 11) is refused and counted in the same way.

4. Output Port
==============

4.1 Words
---------

Each corrected hit leaves as one 24-bit word on out_data, with out_valid high
for exactly one link cycle. The word is {channel[9:0], time[13:0]}, where time
is the corrected time in half arrival LSBs, modulo 2^14. Words leave in the
order in which the lane wrote them into the output FIFO, at most one per link
cycle. Between words out_data keeps the last word and out_valid is low.

4.2 Timing at the Pins
----------------------

out_data and out_valid are launched by the rising edge of the transmit clock,
and no delay cell lies between an output register and its pad. out_clk is the
transmit clock inverted, so each rising edge of out_clk at the pins comes half
a link period after the word changes. The receiver captures out_data and
out_valid on the rising edge of out_clk. The following table gives the timing
at the pins, which holds at both corners while link_clk keeps to the bounds of
section 10.1.

=============================================== ===== ===== ====
Parameter                                       Min   Max   Unit
=============================================== ===== ===== ====
setup of out_data and out_valid before the      4.0   \-    ns
out_clk rising edge
hold of out_data and out_valid after the        1.0   \-    ns
out_clk rising edge
board load on every output                      \-    8     pF
=============================================== ===== ===== ====

Let lag be the delay from the link_clk pad to a data pin, counted from the
rising edge that launches the word, minus the delay from the link_clk pad to
the out_clk pin, counted from the falling edge that gives the next out_clk
rising edge. The word must settle 4.0 ns plus the 0.300 ns setup uncertainty
before the capture edge half a period after its launch, and must not change
until 1.0 ns plus the 0.050 ns hold uncertainty after the capture edge half a
period before it. With a period of 10.0 ns this gives the window
-3.95 ns <= lag <= +0.70 ns, 4.65 ns wide. The word and out_clk share the
transmit tree up to its last buffer and leave through equal pads, so the lag
without any added delay is small and lies inside the window. Section 14.4
places the out_clk rising edge near the middle of the window.

5. Correction
=============

5.1 Number Formats
------------------

The following table gives every stored and computed quantity. Q m.n is a
two's complement number with m integer bits including the sign and n fraction
bits. All times are in arrival LSBs.

============ ======= ========== ========================================================
Quantity     Bits    Format     Source
============ ======= ========== ========================================================
x            8       Q0.8 u     tot[7:0], unsigned fraction of one
c3 c2 c1 c0  16      Q8.8       coefficient word of the hit's segment
offset       16      Q13.3      parameter word
gain         11      Q2.9       parameter word, dimensionless
group        4       unsigned   parameter word, phase group 0 to 15
reference    1       \-         parameter word, the channel is a reference channel
phase        16      Q8.8       one register per group, reset to zero
k            3       unsigned   CONTROL.track_shift, tracker loop gain 2^-k
============ ======= ========== ========================================================

5.2 Arithmetic
--------------

The lane computes the following, where >>> is an arithmetic right shift (floor
division by a power of two) and every sum and product is exact.

.. code-block:: text

   a1    = ((c3 * x) >>> 8) + c2
   a2    = ((a1 * x) >>> 8) + c1
   walk  = ((a2 * x) >>> 8) + c0                          (Q.8, |walk| < 2^18)
   base  = (time * 256 - walk - offset * 32) mod 2^21     (Q13.8, unsigned)
   drift = (gain * phase[group]) >>> 9                    (Q.8)
   t21   = (base - drift) mod 2^21
   out   = ((t21 + 64) >> 7) mod 2^14                     (half LSBs)

No intermediate value overflows, because the magnitudes of a1, a2 and walk
stay below 2^16, 2^17 and 2^18.
The result is rounded to the nearest half LSB, with a tie rounded up, and
wraps modulo 2^14 half LSBs (8,192 arrival LSBs), as the arrival time wraps.

A memory holding zeros gives the identity correction: out = 2 * time.

5.3 Phase Tracking
------------------

Each of the 16 groups has a phase register. A hit from a channel whose
reference bit is set is a reference hit. Reference pulses are expected at
multiples of 256 arrival LSBs, so the low 16 bits of a reference hit's base,
read as a signed Q8.8 number e, are its phase error. The hit updates its
group's phase as follows.

.. code-block:: text

   r            = e - phase[group]
   phase[group] = phase[group] + (r >>> k)

The new phase lies between the old phase and e, so it never overflows. The
phase is read and written in one pipeline stage (section 9). Every hit
therefore uses the phase left by every reference hit picked before it, and a
reference hit corrects its own time with the phase before its own update. A
change of CONTROL.track_shift takes effect between two picks.

6. Memories
===========

6.1 Banks
---------

The following table lists the eight banks. Both kinds are interleaved by
ch[1:0], so a hit reads exactly one coefficient bank and one parameter bank,
both with index ch[1:0].

======================= ====================================== ======= =================================
Bank                    Macro                                  Word    Address
======================= ====================================== ======= =================================
coef0 to coef3          RM_IHPSG13_1P_512x64_c2_bm_bist        64      {ch[9:2], segment}
param0 to param3        RM_IHPSG13_1P_256x32_c2_bm_bist        32      ch[9:2]
======================= ====================================== ======= =================================

The coefficient word is {c3, c2, c1, c0}, c3 in bits 63:48. The parameter word
is {offset[15:0], gain[10:0], group[3:0], reference}, offset in bits 31:16.

6.2 Access Rules
----------------

A hit is picked in cycle 0 and reads both of its words at the end of that
cycle. A_MEN of a bank is high only in a cycle that reads or writes it, and
A_REN or A_WEN is high with it. A_BM, A_BIST_BM and A_DLY are tied high, and
A_BIST_CLK is on the same gated clock net as A_CLK. While scan_en is high,
A_MEN and A_BIST_MEN of every bank are held low, so the macro is enabled on
neither port (section 12.2). Memory contents are not reset. After power-up
they are unknown until written or tested.

6.3 Updates
-----------

A coefficient update writes segment 0 and then segment 1 of one channel, in two
consecutive cycles. A parameter write writes one word. Each write locks the
bank index ch[1:0] of its channel, for both kinds of bank, as the following
table shows. Cycle W is the cycle of the first write.

=================== ==================== ======================================
Command             Locked cycles        Writes
=================== ==================== ======================================
COEF_UPDATE         W-1, W, W+1          segment 0 in W, segment 1 in W+1
PARAM_WRITE         W-1, W               the parameter word in W
=================== ==================== ======================================

The merger picks no hit whose channel has a locked bank index. A port whose
head hit targets a locked index waits, and the other ports proceed. Every hit
picked before cycle W-1 reads only old words, and every hit picked after the
last write reads only new ones. A hit never reads a mix of old and new words
of one update, and hits of one port stay in their order.

The update engine copies the command and the staged coefficient words into
its own registers before W-1 and always completes both writes, even if a core
reset is requested meanwhile (section 11.3).

7. Merger
=========

A port is eligible in a cycle when its head hit is valid, its bank index is not
locked, output credit is available and no BIST request is pending. Each of
these is read from a register. The merger picks one eligible port per cycle,
round robin: the search starts at the port after the one picked last. The pick
pops the port's receive FIFO and drives the bank enables and addresses in the
same cycle. When two ports target the same bank in one cycle, the round-robin
order decides and the other port waits one cycle. A port whose receive FIFO
holds a further hit presents it in the next cycle, so ports that all have hits
waiting are picked in strict rotation.

Output credit counts the hits in the lane and the words in the output FIFO. The
merger picks only while that sum is below 16, the depth of the output FIFO, so
no corrected hit is ever refused by a running output FIFO.

8. Register Ring
================

8.1 Frames
----------

The ring runs at 10 MHz. ring_in is sampled and ring_out is launched on the
rising edge of ring_clk. Both idle at 0. The host sends a command frame and
the chip answers with a response frame once the command has completed. The
host sends the next command frame only after the start bit of the previous
response has appeared on ring_out. The chip does not look at ring_in from the
end of a command frame until the start bit of its response, so a frame sent
earlier is not seen as a command. The response starts five ring cycles after
the frame's last bit, except for a memory command held by BIST and a command
that a reset meets. Both frames are sent most significant bit
first, as the following tables show.

=========== ====== =======================================================
Field       Bits   Command frame, 49 bits
=========== ====== =======================================================
start       1      always 1
opcode      4      command
address     12     register address, or the channel in bits 9:0
data        32     write data, or the parameter word
=========== ====== =======================================================

=========== ====== =======================================================
Field       Bits   Response frame, 37 bits
=========== ====== =======================================================
start       1      always 1
status      4      0 done, 1 error, 2 aborted
data        32     read data, else zero
=========== ====== =======================================================

8.2 Commands
------------

The following table lists the commands.

====== ============== ================================================================
Code   Command        Action
====== ============== ================================================================
0x1    READ           returns the register at the address
0x2    WRITE          writes data into the register at the address
0x3    COEF_UPDATE    writes the staged segment words of the channel in address[9:0]
0x4    PARAM_WRITE    writes data as the parameter word of the channel in address[9:0]
====== ============== ================================================================

Any other opcode, an address outside the register map, a write to a read-only
register and a memory command with address[11:10] not zero returns status 1
and has no effect. A memory command that arrives while BIST runs is held until
BIST has ended and is then executed, except one with address[11:10] not zero,
which is answered at once with status 1. Register reads and writes proceed while
BIST runs. Status 2 means that the core was reset while the command was in
flight, so the command may or may not have taken effect.

8.3 Register Map
----------------

The following table lists the registers. Every register is 32 bits wide and
unused bits read as zero.

=========== ================ ==== ====== ===============================================================
Address     Name             Acc  Reset  Content
=========== ================ ==== ====== ===============================================================
0x000       ID               RO   \-     0x54574301
0x001       STATUS           RO   0      [0] BIST running, [1] BIST done, [2] BIST failed,
                                         [3] identity: banks zeroed by a passing BIST, not written since.
                                         BIST_START clears done, failed and identity, so STATUS reads
                                         0x1 until BIST ends
0x002       CONTROL          RW   4      [2:0] track_shift k
0x003       BIST_START       WO   \-     writing 1 to bit 0 starts BIST, reads zero
0x004       COEF_STAGE0      RW   0      segment 0 word, bits 63:32
0x005       COEF_STAGE1      RW   0      segment 0 word, bits 31:0
0x006       COEF_STAGE2      RW   0      segment 1 word, bits 63:32
0x007       COEF_STAGE3      RW   0      segment 1 word, bits 31:0
0x010-012   RX_MALFORMED0-2  RO   0      [7:0] malformed frames of port 0 to 2, saturating at 255
0x014-016   RX_DROPPED0-2    RO   0      [7:0] hits dropped or refused at port 0 to 2, saturating
0x018       OUT_DROPPED      RO   0      [15:0] corrected hits refused by a resetting output FIFO,
                                         saturating
0x019       HIT_COUNT        RO   0      hits picked, wrapping at 2^32
0x020-02F   PHASE0-15        RO   0      phase of group 0 to 15, sign-extended from 16 bits
0x030-037   BIST_RESULT0-7   RO   0      [31] failed, [8:0] first failing address; banks coef0
                                         to coef3, then param0 to param3
=========== ================ ==== ====== ===============================================================

RX_MALFORMED and RX_DROPPED belong to the link domain and are cleared only by
link_rst_n. A read returns a value that the counter held at most eight core
cycles before the command is executed, and never a torn value. While the core
half of that port's receive FIFO is out of RUN (section 11.2), and in its first
two cycles back in RUN, a read can instead return a value from before that
half left RUN. After a core reset a read returns zero until that half has
returned to RUN, which a link reset in the meantime can delay. All other
registers belong to the core domain and are cleared by core_rst_n.

9. Pipeline and Latency
=======================

The following table gives the lane pipeline. Cycle 0 is the pick.

===== =============================================================================
Cycle Work
===== =============================================================================
0     pick, receive FIFO pop, bank enables and addresses, hit fields registered
1     SRAM access, read data captured in the bank's channel at the end of the cycle
2     bank select and transfer to the lane
3     a1
4     a2
5     walk
6     base, group phase read, reference update of the group phase
7     drift and final time, written into the output FIFO at the end of the cycle
===== =============================================================================

Latency is counted from the receive FIFO write to the output FIFO write. The
write pointer crosses in two core flops, the head register takes one more
cycle, and the lane takes eight, so a hit that meets no contention is written
into the output FIFO 11 or, when the first synchronizer flop samples late, 12
core cycles after its receive FIFO write. The limit is 12 cycles, so no stage
can be added unless the head register is removed.

Between the pins, the hit is written into the receive FIFO at the fourth link
edge after the edge that samples its first beat (40 ns). The first core edge
after that write comes 0 to 8.7 ns later and counts as the first of the 11 or
12 cycles, so the output FIFO write follows the receive FIFO write by 10 to 12
core periods (87.0 to 104.3 ns). On the output side, the write pointer crosses
in two transmit-clock flops and out_valid is launched at the next edge, the
third or fourth link edge after the output FIFO write (20 to 40 ns). An
isolated hit therefore leaves 15 to 19 link cycles after its first beat is
sampled, counted from that sampling edge to the edge that launches out_valid.
The receiver captures it one link_clk high time later (45% to 55% of a link
cycle).

10. Clocks and Crossings
========================

10.1 Clocks
-----------

The three input clocks are mutually asynchronous. The following table lists
the clocks as the constraints name them.

=========== =============== ========= ============= ===================================================
Clock       Source          Period    Uncertainty   Loads
=========== =============== ========= ============= ===================================================
core_clk    pad core_clk    8.695 ns  0.261 / 0.05  merger, banks, lane, tracker, FIFO core halves,
                                                    update engine, BIST
link_clk    pad link_clk    10.0 ns   0.300 / 0.05  receive tree and transmit tree
out_clk     port out_clk    10.0 ns   0.300 / 0.05  transmit clock inverted, generated on its port
ring_clk    pad ring_clk    100.0 ns  3.000 / 0.05  ring node and ring half of the mailbox
=========== =============== ========= ============= ===================================================

Setup uncertainty is 3% of each period and hold uncertainty is 50 ps. link_clk
feeds two trees from two clock muxes: the receive tree near the southwest
(link_rx and the receive FIFO write halves) and the transmit tree near the
northeast (output FIFO read half and the output registers). The two share no
timing path.

link_clk comes from the front-end ASIC. Its high time must lie between 45% and
55% of the period, and its edges must be no slower than those of an
sg13g2_buf_8 cell driving the pad, the driver that the sign-off limits assume
on every input (0.21 ns rising and 0.16 ns falling, 20% to 80%, in the kit's
slow-corner Liberty tables). These bounds matter because out_clk starts from
the falling edge of link_clk (section 14.4). The constraints move that edge
0.5 ns early and late as clock source latency, which covers the duty-cycle
bound.

10.2 Crossings
--------------

Every crossing uses one of the schemes in the following table, and no other
signal crosses between clock domains.

=================================================== ============================================
Crossing                                            Scheme
=================================================== ============================================
receive FIFO write pointer to core, read to link    Gray code, two-flop synchronizer
receive FIFO words to core                          qualified by the synchronized write pointer
RX_MALFORMED and RX_DROPPED to core                 Gray code, saturating, two-flop synchronizer
                                                    clocked only after a change of the toggle
RX counter toggle to core                           two-flop synchronizer
output FIFO write pointer to link, read to core     Gray code, two-flop synchronizer
output FIFO words to link                           qualified
mailbox request toggle to core, acknowledge to ring two-flop synchronizer
mailbox command, data and response                  qualified, held until acknowledged
reset handshake levels (section 11.2)               two-flop synchronizer
link_rst_n and ring_rst_n                           reset synchronizers, the first stage sampling
                                                    the pad (release 1.3: the pad clearing the
                                                    first stage)
core_rst_n                                          none: an input of core_clk (section 11.3)
test_mode                                           static
=================================================== ============================================

Every crossing path is bounded by set_max_delay -datapath_only of 8.0 ns at
most, with a false hold path.

11. Resets
==========

11.1 Domain Resets
------------------

Each domain has its own reset pad and a two-flop synchronizer in its own
clock. In the link and ring domains the first stage samples the pad on its
data input like any synchronizer, and the second stage, which drives the
domain reset, takes the first stage's value on the next edge. The domain is
therefore in reset from the second edge of its clock after the pad falls, or
from the third when the fall lands inside the first stage's setup window,
whatever its flops held before, and assertion and release both follow the
domain's clock. The flop that first samples the pad is a synchronizer first
stage, and no register that drives a domain reset samples an asynchronous
change. In the core the pad clears both stages, so the reset request rises as
the pad falls, and the core is cleared as section 11.3 gives. Each clock must
run while its reset is low. The other clocks may stop meanwhile. A shared
block whose other half was stopped, for example the mailbox during a ring
reset with core_clk held low, completes the handshake of section 11.2 once
that clock runs again.

In test mode each reset pad acts directly on its domain (section 12.2), and
the pad also clears the registers that drive the domain reset: both
synchronizer stages in the link and ring domains and the reset register of
the core. When test_mode falls with a pad low, the domain therefore stays in
reset with no clock edge, whatever a scan load left.

Release 1.3 clears the first stage of the link and ring synchronizers with
the pad at once. The second stage is then the first flop to sample the
assertion, so the domain reset may follow at the first or the second edge and
at that edge samples a changing value (design review, finding TS-2). Releases
1.1 and 1.2 lack the clears of release 1.3. Their synchronizers and core reset
registers have no reset, so a domain runs from whatever they hold until they
have been clocked with the pad low (design review, finding EC-16).

11.2 Shared Blocks
------------------

Each receive FIFO, the output FIFO and the mailbox are shared between two
domains. Each half of a shared block follows the handshake below, in its own
clock. A half sends the other its state, as two levels that change one bit per
step, and its reset request, and reads the other half's through two-flop
synchronizers.

========= ==================================================================================
State     Behaviour
========= ==================================================================================
RUN       Normal transfers. Leaves for STOP when the other half requests a reset or is in
          STOP. The half's own domain reset puts it in STOP at once.
STOP      Valid outputs low, no transfer accepted, toggles held, and the other half's
          pointers and toggles ignored. Stays while the half's own domain is in reset and
          for the first edge after it. Leaves for CLEAR when the other half is in STOP or
          CLEAR.
CLEAR     Pointers, toggles and the synchronizers that read the other half cleared, on
          the edge that enters CLEAR and on each edge in it. Leaves for LEAVE when the
          other half neither requests a reset nor is in STOP.
LEAVE     On the way back to RUN. Leaves for RUN once the other half is no longer in
          CLEAR, so a half never takes two steps between two samples of the other.
========= ==================================================================================

A half therefore clears its pointers only after the other half has stopped
looking at them, and resumes only after the other half has cleared. A half
held in STOP by its own reset clears nothing until that reset is released,
because the view of the other half taken in the first cycles of the reset can
be stale. The minimum reset length of section 11.5 makes the view current by
the time of the release. The link half of a receive FIFO clears RX_MALFORMED
and RX_DROPPED only on the edge that enters CLEAR after its own reset, also
when a core reset overlaps the link reset, and counts on every later edge in
CLEAR, because it waits there for as long as a core reset holds the core half
in STOP. With core_clk running that edge comes two link edges after the
release, before any hit can be counted. Releases 1.1 to 1.4 clear the
counters on every edge in CLEAR after the half's own reset, so the counts
made in that wait are lost (design review, finding RC-1). Toggles are
held, not dropped, in STOP, because a falling toggle would read as a new request
or acknowledge on the other side. A reset of one domain flushes every shared
block that it touches, and no port accepts a transfer while the logic behind it
is in reset. Held command and response registers of the mailbox are not reset,
so a half that samples them sees stable values. The mailbox core half copies no
new command until the update engine has answered the previous one.

11.3 Core Reset
---------------

core_rst_n is driven from core_clk and timed as an input of that clock: it
changes between 4.0 and 8.0 ns after a rising edge of core_clk at the pins.
Its fall clears the core synchronizer, so the request rises in the same cycle.
Edge e1 is the first core_clk rising edge after the fall. The following table
gives what the request does.

====== ======================================================================================
Edge   Action
====== ======================================================================================
e1     The merger stops picking, the update engine starts no new command and the mailbox
       copies no new command (the quiesce register takes the request). The core reset
       register takes the request, so the core, BIST included, is cleared after e1,
       unless the first write of a coefficient update is sampled at e1.
e2     In that case the second write is sampled at e2, and the core reset register takes
       the request on e2, so the core is cleared after e2.
====== ======================================================================================

An update's first write is under way when the update engine is in
WRITE_FIRST with a write pending of the coefficient kind and the BIST enable
is low. The first stage of the request count, which is high from e1 on,
bounds the hold to one edge whatever state the engines started from. A
coefficient update in its lock cycle makes no write and ends with status 2. A
started update completes both writes, so no hit mixes old and new words of one
update, and every SRAM word written after the fall belongs to that update.

The clears that the core reset register launches reach some registers,
clock gate enables and SRAM pins through the logic behind the cleared flops
after the setup time of the next edge (up to 3.55 ns after it at the slow
corner). The core reset net therefore also closes the clock gates of the
following table, whose enables or groups those clears reach. Its path to each
gate's enable is an ordinary timed path of core_clk, so every one of these
gates is closed from the edge after the clear until the core leaves reset,
and every clear has settled before the edge after that.

=================================================== ===== =========================================
Clock gates                                         Count Group
=================================================== ===== =========================================
memory gate of every bank                           8     the SRAM's A_CLK and A_BIST_CLK
control gate of every bank channel                  3     read tracking, BIST results, capture rows
write_sync, read_pointer, valid, head and           15    write pointer synchronizer, read pointer,
count_core gates of each receive FIFO                     head register, counter synchronizer
level gate of the output FIFO                       1     output level
unit gate of the merger                             1     lane count and credit
stage 1 and stage 3 gates of the lane               2     pipeline data of stages 1 and 3
=================================================== ===== =========================================

No SRAM is therefore clocked from the edge after the clear until the core
leaves reset. Accesses that an SRAM samples at e1 follow from the state before
e1, and the only access at e2 is the due second write. BIST that is marching
when the pad falls makes its last access at e1. The reset after e1 clears
A_BIST_EN and A_BIST_MEN, and the memory gates are closed from e2, so they
change while no macro takes a clock edge. The registers behind the closed
gates either are cleared by the core reset or have no reset and are written or
cleared before they are read again (the read pointer by the receive FIFO's
CLEAR state, the head register and the lane's stage data behind their valid
bits). The project's own check own-reset-clear shows that every SRAM pin that
the reset moves changes after the macro's hold time for e1 at both corners,
and that the term reaches the memory gates before their setup time for e2.

In release 1.3 the gates stay open. At the slow corner the clears reach 633
endpoints after their setup time for e2, A_MEN and A_ADDR of every SRAM and
A_BIST_DIN among them, by up to 3.55 ns, so a macro may make one more access
at e2, and an unreset register or clock gate behind them may hold an unknown
value until the core leaves reset (design review, finding TS-1). Every
register that the core reset clears is in reset by e3 whatever it took at e2.

While the request is held, the core stays in reset. When core_rst_n rises, the
synchronizer rises on the second edge, the request count runs out, and the
core leaves reset one edge after the request sequence ends, as in release 1.1.
A request of one cycle still keeps the core in reset for the whole sequence.

11.4 Effects at the Ports
-------------------------

The following table gives what each reset alone does.

============== =========================================================================================
Reset          Effect
============== =========================================================================================
core_rst_n     hits in the receive FIFOs and the lane are lost, the output FIFO is flushed and every
               core register cleared. Hits that arrive at the pins meanwhile are refused and counted in
               RX_DROPPED. A command ends with status 2 when the reset reaches the mailbox between
               the frame's last bit and the core's answer. A command answered before that ends with
               status 0, and a frame that ends after the mailbox is back in RUN runs normally on the
               cleared registers. The phases return to zero.
link_rst_n     link_rx, the receive FIFOs and the output FIFO are flushed and RX_MALFORMED and
               RX_DROPPED cleared. out_valid is low and out_data keeps the last word loaded (zero in
               releases 1.1 to 1.3). That word may be one loaded at the edge at which the domain enters
               reset, whose out_valid the reset clears, so it is lost. Hits still in the lane are
               refused by the output FIFO and counted in OUT_DROPPED. Output credit returns in full once
               the lane is empty.
ring_rst_n     a command frame being received is lost and a response being sent is cut. A frame whose
               last bit is sampled two or more ring edges before ring_rst_n falls is executed and its
               response lost. One whose last bit comes later may or may not be executed. A command
               sent after the ring reset waits until the core has answered the command that the reset
               cut, so a memory command held by BIST delays it until BIST ends (about 40 us).
============== =========================================================================================

11.5 Minimum Length and First Access
------------------------------------

Each reset pin must stay low for at least 1.0 us, which is ten ring cycles. The
longest sequence that a reset starts is the shared-block handshake with the
ring half of the mailbox: up to three ring edges for the ring synchronizer to
put the domain in reset, two ring cycles to see the request, two to return
its STOP state, and two more for its CLEAR state, nine ring cycles in all. A
reset
shorter than 1.0 us is outside this specification, because the model check
shows that a half released too early can clear while the other half still
reads its pointers or toggles.

At power-up, and whenever a pad falls, the core is in reset from its first
edge after the fall, or from the second for the second write of section 11.3,
and the link and ring domains from their second or third edge (section 11.1),
whatever their flops held. Accesses that an SRAM samples at e1 follow from the
state before e1. From e2 on no SRAM is enabled except that second write, where
an SRAM counts as enabled when the port that A_BIST_EN selects has its enable
high, and from the edge after the clear no SRAM takes a clock edge until the
core leaves reset. No port of a domain in reset takes or gives a transfer.
From an unknown start the core reset is therefore known from e2, not e1.
Registers without a reset (FIFO words, pipeline data, and the pointers and
toggles of the shared blocks, which CLEAR clears after the release) are not
cleared by the reset, and nothing reads them before they are written or
cleared. Every other register is in its reset state by the end of the minimum
length. In release 1.3 the link and ring domains are in reset from their first
or second edge, and the sequence above takes eight ring cycles.

After a reset pin rises, the following rules give the first accepted access.

============== ==============================================================================
Reset          First access
============== ==============================================================================
link_rst_n     beats before the third link edge after link_rst_n rises are ignored and not
               counted, and so is a hit that starts at the third edge when the rise lands
               inside the synchronizer's setup window. A hit that starts from the third to
               the seventh edge is otherwise accepted, or refused and counted in
               RX_DROPPED. One that starts at or after the eighth link edge is accepted
               while core_clk runs (section 11.2).
core_rst_n     a hit that starts before the eighth link edge after the rise is accepted, or
               refused and counted in RX_DROPPED. One that starts at or after the eighth is
               accepted. A command frame that starts at or after the 40th ring edge after
               the rise is executed.
ring_rst_n     a command frame that starts at or after the fourth ring edge after the rise
               is received. Its response may be status 2 if the mailbox is still in CLEAR.
============== ==============================================================================

12. Modes
=========

12.1 Timing Modes
-----------------

Three timing modes are signed off, each with its own constraint file.

======== ============================== ================================================
Mode     Clocks                         Case analysis
======== ============================== ================================================
func     core_clk, link_clk, out_clk,   test_mode = 0, scan_en = 0, BIST enable = 0
         ring_clk
shift    core_clk at 40 ns              test_mode = 1, scan_en timed as an input
bist     as func                        test_mode = 0, scan_en = 0, BIST enable = 1
======== ============================== ================================================

12.2 Scan
---------

Every flop of the design is a mux-D scan flop (sg13g2_sdfrbpq_1) in one of
eight chains balanced within one flop. The spare flops of section 14.6 are
plain reset flops on no chain. Chain i enters at hit0_data[i] and leaves at
out_data[i]. In test mode every flop is clocked from core_clk through one clock
mux per domain, the reset synchronizers are bypassed so that each reset pad
acts directly, and every clock gate is open while scan_en is high. No chain
ends on the first stage of a synchronizer.

The reset pads are held high during shift and capture. Each pad then clears
nothing: the domain flops, the synchronizer stages and the core reset
register, which from release 1.3 on also take their clear from the pads, shift
and capture like every other flop. The core reset net is high then, so the
clock gates of section 11.3 follow their enables. A pad is taken low only with
the scan clock stopped, to reset a domain directly or to leave test mode.

No SRAM is enabled in shift. The bank gates open on scan_en like every other
gate, so the SRAM clocks run at the shift rate, but A_MEN and A_BIST_MEN are
each gated with scan_en at the macro pins. The gating acts on the macro pins
alone, so every other load of the decoded enables, and of the BIST engine's
memory enable, sees them ungated. The macro's own multiplexer (A_BIST_EN) then
selects a low enable from either port, whatever the shifting flops decode.
A_BIST_EN has no timing arc in the macro's Liberty, which is why the enables
of both ports are gated rather than the select. scan_en must settle at the
macros before the first shift edge, and its paths to A_MEN and A_BIST_MEN are
timed in mode shift for setup and hold.

The banks keep their contents through the shift cycles. A capture cycle, with
scan_en low, enables the SRAMs as the captured state decodes, as in release
1.1, so a scan test may read and write any bank. A test program that needs the
bank contents afterwards reloads them or runs BIST. The completion of an
update's two writes (section 6.3) holds in functional mode only.

Every output of the output port passes one equal mux (sg13g2_mux2_1) between
its register and its pad, so every bit has the same path. In test mode these
muxes pass the chain outputs to out_data[7:0] and drive out_data[23:8] and
out_valid low. out_clk is held low in test mode (section 14.4).

Test mode is left in the steps of the following table.

===== ============================================== ==============================================
Step  Pins                                           core_clk
===== ============================================== ==============================================
1     scan_en falls after the last shift edge        held low
2     core_rst_n, link_rst_n and ring_rst_n fall     held low
3     test_mode falls                                held low
4     every reset low for at least 1.0 us, then      115 MHz, with link_clk and ring_clk running
      released as section 11.5 gives
===== ============================================== ==============================================

While test_mode is high, each domain takes its reset from its pad, and the pad
also clears the register that drives the domain reset once test_mode falls
(section 11.1). After step 2 every domain is in reset and stays so through
the fall of test_mode, with no clock edge in reset. The order of steps 2 and 3
is required. If test_mode falls while a pad is still high, that domain runs in
functional mode from the loaded state until its pad falls, and a loaded pick,
update or march can enable and write SRAMs. Hit frames are held low from
step 1, so no beat reaches a link domain.

Release 1.2 needs seven capture edges of core_clk with every reset low between
steps 2 and 3 (release notes of 1.2.1), because its synchronizers and core
reset register have no clear.

12.3 Memory BIST
----------------

Writing 1 to BIST_START starts BIST. BIST is a drained mode. The request stops
the merger and holds memory commands. A_BIST_EN rises only when the lane is
empty, no update is in progress and every A_MEN has been low for one cycle.
BIST then runs the following march on all eight banks in parallel, one
operation per cycle, over 512 addresses (the parameter banks take the first
256).

.. code-block:: text

   up(w0)  up(r0, w1)  up(r1, w0)  down(r0, w1)  down(r1, w0)

Each read is compared in the bank's channel. The first failing address of each
bank is kept in BIST_RESULT. Leaving mirrors entering: every BIST A_MEN is low
for one cycle, A_BIST_EN falls, and the merger resumes one cycle later. The
last element writes zeros, so the banks give the identity correction until
reloaded. STATUS.identity is set when every bank passed and stays set until
the next memory write. Hits that arrive during BIST wait in the receive FIFOs,
which overflow at line rate. BIST runs with scan_en low, where the gating of
section 12.2 passes the engine's memory enable unchanged.

The kit's SRAM Liberty gives A_BIST_EN no timing arc, so its timing follows
from this order. The BIST enable changes only in a cycle in which the BIST
memory enable is low and was low in the cycle before (the RTL's assertion
a_enable_changes_quietly), and neither reaches the macro through a register.
A core reset during a march is the one exception. Its clears change
A_BIST_EN and A_BIST_MEN after e1, while the memory gates are closed from e2
until the core leaves reset, so no macro takes a clock edge while they change
(section 11.3). In release 1.3 the gates stay open and the change may reach
the macros after their setup time for e2.
After a change of A_BIST_EN launched at core_clk edge k, A_BIST_MEN is
therefore low at the macro's edges k and k+1, and was last high at edge k-1.
This gives A_BIST_EN the window of the following table in mode bist, where the
largest setup and hold of the macro's A_MEN and A_BIST_MEN pins at each corner
stand in for its own. Times are taken from the macro's A_CLK edge k. The fast
column uses the kit's fast SRAM Liberty, which is characterized at -55 C
beside the cells' -40 C.

================= ============================================ ========= =========
Bound             Rule                                         Slow      Fast
================= ============================================ ========= =========
setup allowance   largest setup of A_MEN and A_BIST_MEN         0.974 ns  0.505 ns
hold allowance    largest hold of A_MEN and A_BIST_MEN          0.907 ns  0.482 ns
latest arrival    two periods (2 x 8.695 ns) less the setup    16.155 ns 16.624 ns
                  uncertainty (0.261 ns) and the setup
                  allowance
earliest arrival  one period before edge k (-8.695 ns), plus   -7.738 ns -8.163 ns
                  the hold uncertainty (0.050 ns) and the
                  hold allowance
================= ============================================ ========= =========

The project's own check own-bist-enable times every macro's A_BIST_EN against
this window on the final netlist at the slow and at the fast corner, each with
its own Liberty and parasitics, and fails when either corner fails.

12.4 Timed Simulation
---------------------

The final netlists of releases 1.3 and 1.4 are also simulated with the delays
of the sign-off extraction. The timer writes one delay file for each corner and mode
(slow and fast, func, bist and shift), and the simulation reads the slow file
at its late values and the fast file at its early values, with every setup,
hold, recovery, removal and width check of the cell and SRAM models on. Three
fittings are made to the kit's models before the run. The SRAM checks lose the
conditions that the Liberty states on both events, so that each applies to the
model's check of the same pins, which carries its own condition. The model's
read path from A_BIST_CLK takes the values of the A_CLK path, since both pins
of every macro hang on one clock net. In modes func and bist the scan data
checks of the scan flops are left out, because scan_en is held low there and
chains join flops of different clocks. Every entry of the delay file must be
applied, but for the wires that end on a bond pad, whose model reads nothing.

The following table lists the runs. Each runs at slow and at fast.

============== ===== ===================================================================
Run            Mode  Content and pass criterion
============== ===== ===================================================================
scan           shift all eight chains loaded and unloaded at 25 MHz with every flop
                     toggled, then one capture and an unload equal to the same run
                     without delays, and no rise of A_MEN or A_BIST_MEN while scan_en
                     is high
bist           bist  the whole march of every bank at 115 MHz, started and read over the
                     ring; STATUS 0x0000000a and every BIST_RESULT zero; each A_BIST_EN
                     change at every macro at least its largest enable hold after the
                     last enabled edge and its largest enable setup before the next
reset          func  each reset alone and all three together at their minimum length
                     from unknown values, then the first accesses of section 11.5;
                     core_rst_n at 4.0 and 8.0 ns after the core_clk edge; link and ring
                     resets at random phases of their clocks; in release 1.4 also a
                     core reset during a BIST march at 4.0 and 8.0 ns (no SRAM clock
                     edge from the edge after the clear until the release, A_BIST_EN
                     and A_BIST_MEN changing away from every macro edge), and one
                     whose fall 8.0 ns after e0 puts an update's first write at e1
                     (its second write at e2, no other SRAM access, both segment
                     words new afterwards)
traffic        func  the testbench's full_load run: three ports at line rate and
                     updates over the ring, checked by its scoreboard against the
                     reference model, with each output word 4.0 ns before and 1.0 ns
                     after out_clk, and ring_out within 55 ns of ring_clk
============== ===== ===================================================================

A run passes when its own checks pass and no timing check fires outside the
listed set. In release 1.3 the listed set holds the first stages of the
synchronizers and nothing else. A query of the final netlist finds them as the
registers whose data or clear input comes, through buffers and pads alone,
from a register of another clock or from an input port with no hold relation
to their clock, and whose name is that of a synchronizer's first stage. It
finds 139 such inputs on 136 registers. core_rst_n holds a relation to
core_clk, so the core synchronizer is not listed. The same query names the
endpoints of the two open findings, TS-1 (section 11.3) and TS-2 (section
11.1). A run in which checks fire at those endpoints and nowhere else unlisted
is OPEN, which does not pass.

In release 1.4 a second query, the clear query, times the clears themselves.
It reads the final netlist and the sign-off extraction with the flops' clear
arcs timed, at slow and fast, for setup at the edge after the clear and hold
at the clearing edge, in mode func and in a copy of func without the case on
the BIST enable register, so that a core reset during a march is timed. From
the register that drives each domain reset (the core reset register and the
second stage of the receive, transmit and ring synchronizers) it finds every
endpoint that a path through at least one clear arc reaches late and sorts it
by the following classes.

===== ==================================================== =================================
Class Endpoint                                             Release 1.4
===== ==================================================== =================================
1     SRAM pin                                             must be none
2     clock gate enable                                    must be none
3     output port, or a register that drives one           must be none
4     register read by another clock                       must be none
5     other register with a reset                          must be none
6     register without a reset read only in its own clock  listed, with a reader assertion
7     register that the same reset holds cleared at that   listed
      edge (its clear arrives, with its recovery time,
      before the capturing edge)
===== ==================================================== =================================

Class 7 is tried before classes 4 and 5, because a register held cleared takes
no data at that edge, and every register in both is read in another clock
only by listed first stages. The clock gates of section 11.3 enter the query
as named exceptions, one per gate, each with its AND cell and reason. The clear
paths to a gate's enable through the old enable input, and to every flop and
SRAM pin behind the gate and its sub-gates, are timed as two-cycle paths, so
they must settle before the edge after next, while the core reset's own path
to the gate stays an ordinary one-cycle path. No case or false path is set on
a reset. The query also times the path from core_rst_n through the core
synchronizer's clears to the core reset logic (setup at e1 and hold at e0),
and requires the data input of each link and ring synchronizer's second
stage to come from a register of its own clock that no pad clears in
functional mode (TS-2). The listed set of a release 1.4 run is the union of
the query's first stages and its classes 6 and 7 at that corner, and the run
prints how often each entry fired. Every run of release 1.4 must pass.

Timing checks report and produce no X, since any check outside the listed
set fails the run by itself. The full_load run is judged from the first fall
of its reset pins at 300 ns, before which the chip holds no state that this
specification defines. The reset runs start from unknown values everywhere,
which covers every random start in a four-state simulation.

13. Clock Gating and Power
==========================

Clock gates are sg13g2_slgcp_1 cells with the test enable on scan_en. Gating
is hierarchical: one gate per unit near the clock root, and below it one gate
per register group (each FIFO entry, each pipeline stage, each capture row, the
tracker phases). At least 90% of flops are behind a clock gate. A unit gate's
enable comes from a register, so no gate enable hangs on the pick logic.

In mode shift every gate is open, the eight bank gates included, so the SRAM
clocks run at 25 MHz while the chains shift. The clocks are left running,
because a low A_MEN and A_BIST_MEN already stop every access, and stopping
them would need both the enable and the test enable of each bank gate to
change. Release 1.2 is a change in the metal layers that keeps the cells of
the clock tree as they are (section 14.7). No SRAM is therefore read or
written in a shift cycle, and the coefficient and parameter banks are not
overwritten by scan loads.

Power is measured on the final netlist with parasitics, on three workloads.
Full load is all three ports at line rate over all banks, with coefficient
updates at the ring's full rate. Idle power must stay below 15% and one port at
line rate below 50% of full-load standard-cell power.

The part of each clock tree that runs in every cycle sets the idle figure. A
cut a in that always-on power lowers both idle and full load, while a cut g in
the gated subtrees lowers only full load and so raises the idle ratio. From
the figures of release 1.0.1 (run R22: idle 2.579 mW, full load 18.990 mW),
the idle limit (2.579 - a) <= 0.15 (18.990 - a - g) needs
a >= 0.176 g - 0.317 mW, and 14% needs a >= 0.163 g - 0.093 mW. The trees of
section 14.3 cut the gated subtrees most, so they must also cut the always-on
trunks, branches and delays. Each flop that remains outside a clock gate
costs about 3 uW at full rate.

14. Floorplan and Clocking
==========================

14.1 Outline
------------

Utilization is standard-cell plus macro area over the core area without the
keep-out. The plan estimated 0.55 mm2 of cells. The netlist at RTL freeze,
with scan flops, holds 0.506 mm2 of cells beside 0.798 mm2 of macros
(4 x 784.48 x 191.34 um plus 4 x 416.64 x 118.78 um), so a square core at 50%
utilization needs (1.304 / 0.5 + 0.09) mm2, a side of about 1,643 um. The
outline is frozen at 3,423 sites by 435 rows, a core of 1,643.04 x 1,644.30 um.
Each side of the die adds at least 380 um: 140 um for the bond pads and seal
ring, 180 um of pad cells and 60 um between the pads and the core. The core's
corner is snapped to the row grid at 381.78 um from the south edge, and the
side is rounded up to a whole micron, so the die is 2,407 um square
(5.794 mm2). The northwest corner of the core holds a 300 x 300 um keep-out for
the process monitor, with placement and routing blockages on every layer.

14.2 Macro Column
-----------------

The SRAM signal pins lie on one long edge, on Metal2, and the macros block
Metal1 to Metal4. The eight macros therefore form one column across the middle
of the core, in R0 or MX only, in pairs whose pin edges face a shared channel.
Data flows west to east across the column.

================================ ===============================================================
Region                           Contents
================================ ===============================================================
west, x < 420 um                 link_rx, receive FIFOs, merger, ring node, reset and test logic
column, x 430 to 1,275 um        from south: coef0 (MX), channel A, coef1 (R0), coef2 (MX),
                                 channel B, coef3 (R0), param0 and param1 (MX), channel C,
                                 param2 and param3 (R0)
channels A, B, C, 80 to 120 um   capture registers, bank select, write data, address drivers,
                                 BIST pattern fan-out and compare, SRAM input hold delays
east, x > 1,285 um               lane, tracker, update engine, output FIFO, output registers
north band                       output path to the north pads, BIST controller
================================ ===============================================================

The two banks of a channel are selected inside it, so 64 bits leave channels A
and B and 32 leave channel C.

14.3 Clock Trees
----------------

Each clock enters at its pad and reaches its registers in three parts: an
always-on trunk from the root to the clock gates and to the branches of the
ungated flops, the clock gates themselves, and the trees behind the gates.
The roots are the core_clk pad and the outputs of the three clock muxes. The
SRAM clock pins hang behind their bank gates like flops. Every cell of every
tree drives eight loads at most, since the kit's Liberty allows a fanout of 8
on clocks too. The layout builds all trees with its own script, and the tree
builder of the layout tool is not used. The tree builder of release 1.0.1
padded every gated tree to the deepest one, with about fifteen buffers for
each gate, 3,355 in all.

A tree behind a gate is built as follows.

- The gate's flops are split into groups of at most eight by halving the set
  along its longer side, and a group whose box is wider than 400 um (half
  perimeter) is halved again. Each group hangs on one leaf buffer
  (sg13g2_buf_2) at its centre.
- Where more than eight leaf buffers result, they are grouped the same way
  behind fork buffers (sg13g2_buf_4).
- A unit gate that drives register gates as well as flops of its own puts its
  own flops behind one local buffer, so that they can be delayed to meet the
  flops behind the register gates. Its register gates are grouped behind
  fork buffers like flops.
- A unit gate and the register gates below it are placed together at the
  centre of the unit's flops, so that the unit gate's own net stays short and
  the long wires lie behind the register gates. A gate on a root is placed at
  the centre of what it drives.

Each clock cell is then sized by the slew at its loads, at the slow corner
with wires estimated from placement. A buffer takes the next size up
(sg13g2_buf_2, 4, 8, 16), and a gate, clock mux or clock pad gets a head
buffer (sg13g2_buf_4 and up) beside it, until the slew is at most 0.20 ns at
flops, gates and SRAM pins and 0.25 ns at buffer inputs. The limit at the
flops keeps the typical-corner slew at the clock pins under 150 ps.

The ungated flops of each root are grouped within 150 um squares, at most
eight to a branch buffer (sg13g2_buf_2). The branch buffers of a root hang on
one shared head buffer over a trunk of their own, so that they share one
balancing delay. The root drives its gates and that head over a trunk of
sg13g2_buf_4 buffers, one at the centre of each 250 um tile of its loads,
with the tiles doubled until a buffer drives eight loads at most.

Delay cells then balance the mean flop arrival of the subtrees, judged at the
slow corner with wires estimated from placement. The steps are
sg13g2_dlygate4sd3_1 (0.62 ns), dlygate4sd2_1 (0.28 ns), dlygate4sd1_1
(0.20 ns) and sg13g2_buf_2 (0.10 ns), with one sg13g2_buf_4 to drive the
loads unless they are a single buffer. The following table gives the
windows.

=========================================== ================================
Subtrees                                    Mean arrivals within
=========================================== ================================
register gates and local buffer of a unit   0.1 ns of the latest
branches behind a shared head               0.3 ns of each other
gates and shared head on the core and ring  0.6 ns of the latest
roots
the same on the receive and transmit roots  0.1 ns of the latest
receive tree against transmit tree          0.1 ns, matched at the tree
                                            stage and again on the
                                            global-route estimate
=========================================== ================================

Every delay cell stands behind a gate or behind a shared head, so the delay
that balances a gated subtree stops with its gate, and the ungated flops of a
root share one delay. The receive and transmit trees are held tighter,
because the port registers of both (the hit capture flops, out_data and
out_valid) must lie within 0.5 ns of one mean arrival. The two are matched by
delay cells at the root of the earlier one, since the receive tree's wires
grow more in routing than the transmit tree's delay cells.

In mode shift every flop is a port register on core_clk and must be clocked
within 1.2 ns (3% of 40 ns) of the mean core_clk arrival, and the tree is
built for 1.0 ns. The test input of each clock mux gets delay cells until the
flops behind it arrive, in mode shift, no earlier than the core flops, judged
from the functional arrivals (the test input, the mux's own delay and the
tree behind it).

link_clk feeds the receive tree and the transmit tree, each behind its own
test clock mux. In mode shift the receive tree is clocked from core_clk at
the core's latency, while the hit inputs have no minimum delay, so their
shift hold needs about 1.6 ns of delay at the fast corner against a mode func
setup budget of about 6 ns at the slow corner. Hold on the hit inputs is
therefore repaired once, on routed wires in mode shift, with a buffer on
each input load and a maximum delay that stands for the mode func setup
bound.

Hold is repaired after the tree on the functional constraints, on the shift
constraints, after global routing and on the routed wires, padding only the
ends that miss the margin. Scan hops between the subtrees of two gates see
the skew that the windows leave and get hold buffers where they need them.

14.4 Forwarded Clock
--------------------

Each output register and its output mux are placed in a small region at the
core edge in front of the register's pad, so every bit has the same short wire
to its pad. out_clk leaves the transmit tree at the leaf that clocks the
out_valid register. That leaf drives a NOR gate (sg13g2_nor2_2) whose other
input is test_mode, so it inverts the clock in functional and BIST mode and
holds out_clk low in test mode. Behind it a shared centring delay of three
dlygate4sd3_1 cells drives the out_clk pad. The gate and the delay are placed
in front of the out_clk pad.

The out_clk rising edge at the pin comes from the falling edge of link_clk,
which the input pad passes more slowly than the rising edge (0.73 ns against
0.15 ns at the slow corner), while the word comes from the rising edge. The
plan's estimate from the input pad's Liberty tables and the 5% derates,
with D the centring delay at a corner, is given in the following table. It
leaves out the output pads, whose rise and fall into 8 pF differ by about
0.2 ns at slow and 0.34 ns at fast, so it is optimistic by that much on the
side that the difference takes.

============== ==============
Check          Slack (ns)
============== ==============
setup, slow    0.29 + 0.95 D
hold, slow     3.18 - 1.05 D
setup, fast    0.50 + 0.95 D
hold, fast     3.38 - 1.05 D
============== ==============

The layout adds what the estimate leaves out: the output registers sit behind
the data clock gate of the transmit side, up to 0.3 ns later than the
out_valid leaf (within 0.1 ns of it in mean since release 1.1), the output mux drives a longer wire to its pad than the last
delay cell does, and the falling edge is timed 0.5 ns early or late for the
duty-cycle bound of section 10.1. With two delay cells output setup was
0.53 ns against 1.45 ns of hold at the slow corner, so a third cell is used.
The following table gives the slack in ns of the output checks with three
cells, on the worst bit of each check, in mode func (mode bist gives the same).
Run R18 has the tree builder's clock trees, run R19 the always-on trunks of
release 1.0, and run R29 the trees of section 14.3.

============== ====== ====== ======
Check          R18    R19    R29
============== ====== ====== ======
setup, slow    1.04   1.07   1.33
hold, slow     0.75   0.77   0.57
setup, fast    0.55   0.55   0.63
hold, fast     2.07   2.08   2.02
============== ====== ====== ======

14.5 Power Grid
---------------

Standard-cell rails are on Metal1. The core grid uses TopMetal1 vertical and
TopMetal2 horizontal straps, with a core ring of both inside the pad ring.
Metal5 stripes cross each macro's Metal4 supply pins and join TopMetal1.
Signals use Metal1 to Metal5 only. TopMetal2 lines wider than 5 um keep 5 um
apart where they run side by side for over 50 um. The static drop limit is 2%
per rail at 1.25 times full-load power, fed only from the five VDD and five VSS
pads, which is 1.6% at full-load power.

14.6 Spare Cells
----------------

Spare cells are placed in the standard-cell area so that a later functional
fix can be made in the metal layers alone. They are created in groups after
global placement and scan stitching, so no spare flop is on a scan chain, and
each group is fixed in place before legalization moves the logic around it.

The groups stand on a grid over the core. A pitch of at most 200 um gives the
1,643.04 x 1,644.30 um core 9 columns and 9 rows at 182.6 x 182.7 um, with the
first point half a step from the core's southwest corner. No point of a
square grid is more than 0.71 steps (129 um) from a grid point. A point that
falls on a macro with its 2 um halo, the keep-out, a channel mouth or an
output region moves to the nearest free place on the rows, and is dropped
when that place lies within half a step of another group. Groups are then
added until every point of the rows outside the macros, their halos and the
keep-out, sampled every 10 um, is within 150 um of a group. The back gaps
between the banks of a macro pair hold no rows, so they are not counted.

Each group contains the cells in the following table, laid out in two rows
of 23.5 um.

=============== ===== ============================================================
Cell            Count Use
=============== ===== ============================================================
sg13g2_inv_2    2     inversion, or a driver for a net back to the logic
sg13g2_buf_2    2     driver for a net back to the logic, delay for a hold fix
sg13g2_nand2_1  2     two-input logic
sg13g2_nor2_1   2     two-input logic
sg13g2_a21oi_1  1     AND-OR-invert, a qualified term in one cell
sg13g2_mux2_1   1     selection between two signals
sg13g2_dfrbpq_1 1     register with asynchronous reset, without scan
sg13g2_tielo    3     ties of the 21 inputs, at most 8 on each
=============== ===== ============================================================

The inverters and buffers are of size 2, because the net of a fix can run up
to the 150 um coverage distance between its group and the logic it joins.
The gates are of size 1, which keeps the group small and loads lightly the
nets that a fix taps, and a buffer of the group drives a long output behind
them. A fix of one term usually needs an inverter and one or two gates, so
the two-input cells come in pairs.

Every input is tied low through the group's own tie cells, and every output
is left open. The flop is thus held in reset with its clock and data low, so
it is 0 in four-state simulation and its clock pin is no clock sink. The
spare instances and their tie nets are kept from repair and buffer removal in
every stage. The instances are named spare_NN_LABEL_I (for example
spare_07_nand_1) and the tie nets spare_NN_low_I, where NN is the group
number in order of rows from the south.

The following table gives the spare cells of the placed design.

=================================== =====================================
Item                                Value
=================================== =====================================
groups                              73 (46 on grid points, 22 moved,
                                    5 added, 13 points dropped)
cells                               1,022, 14 in each group
area                                11,656 um2, 2.1% of standard-cell area
farthest sampled point from a group 149.5 um of 150 um
=================================== =====================================

14.7 Metal-Only Change of Release 1.2
-------------------------------------

Release 1.2 is the routed layout of release 1.1 (commit 6399713, run R30)
with the scan gating of section 12.2 made on its spare cells. The base layers,
the cells and their places, the clock tree, the pins and the outline are
those of release 1.1. Only wires and vias on Metal1 to Metal5 change, and the
power grid, TopMetal1 and TopMetal2 stay as they are.

Each memory enable net of the macros is cut at the macro pins, which move to
a spare gate whose output is the enable while scan_en is low and 0 while it is
high. Thirteen nets are cut: the eight A_MEN nets and the five nets that carry
A_BIST_MEN (channel a shares one net between its two banks, channel c one
between banks 0 and 2 and one between banks 1 and 3). A net that reaches two
macros takes the group's mux2_1 with its second input on the tie. Group 39,
whose channel has no such net, and group 40 give their mux2_1 to a net to one
macro, and the other nets take an inv_2 and a nor2_1. In every group used, a
buf_2 taps the
nearest leaf of the scan_en tree and drives the scan_en inputs of the group's
gates, so the tree gains one load in each group. The following table gives the
spare cells used.

===== ================================ ============================================
Group Cells                            Enables
===== ================================ ============================================
19    buf_2, mux2_1, 2 inv_2, 2 nor2_1 A_MEN of coef0 and coef1, A_BIST_MEN of both
39    buf_2, mux2_1, 2 inv_2, 2 nor2_1 A_MEN of coef2 and coef3, A_BIST_MEN of coef2
40    buf_2, mux2_1                    A_BIST_MEN of coef3
55    buf_2, mux2_1, 2 inv_2, 2 nor2_1 A_MEN of param0 and param2, A_BIST_MEN of both
57    buf_2, mux2_1, 2 inv_2, 2 nor2_1 A_MEN of param1 and param3, A_BIST_MEN of both
===== ================================ ============================================

The 26 cells leave 996 spare cells in the 73 groups. The ECO stage of the flow
reads the change list, checks that it starts from the final DEF of release 1.1
by its SHA-256, connects the cells, and routes the touched nets while every
other wire is held. The sign-off's frozen comparison with that DEF admits
changes on the touched nets alone.

The frozen design and the change are kept apart. The RTL, constraints and
layout scripts of release 1.1 stay in the repository as they were released,
and make builds its routed database from them in the flow's build folder. The
change is held in the following places.

=================== =============================================================
Part                Where it is kept
=================== =============================================================
RTL change          a patch in eco/ for bank_channel
test changes        patches in eco/ for the tests that hold only on the changed
                    RTL (the test_mode run's bank check, the scan simulation's
                    SRAM enable count)
patched sources     a copy of rtl/, tb/, model/ and the netlist testbenches
                    under build/eco/src, made by make with patch -p1, which
                    stops on a patch that does not apply cleanly
layout change       the ECO stage on the routed database of release 1.1, in
                    build/eco
sign-off            a configuration of its own, banyoles_twc_eco, with the same
                    limits, the frozen table and the change's targets
=================== =============================================================

Tests that hold on both designs, such as the resets run's comparison of the
malformed counters, stay in the frozen design's testbench.

14.8 Reset Change of Release 1.3
--------------------------------

Release 1.3 is the routed layout of release 1.2 with the reset change of
section 11 made on its spare cells, as a stage of the flow that starts only
from the final DEF of release 1.2 (SHA-256 ef3ee888...). As in release 1.2,
no cell is added, removed, resized or moved, and only wires and vias on
Metal1 to Metal5 change. The following table gives the connections.

================================ ===========================================================
Pins                             New connection
================================ ===========================================================
RESET_B of the first stage of    the reset pad's net at the first stage's data input
all four synchronizers
RESET_B of the second stage of   a spare nand2_1 of the pad inverted by a spare inv_2 and
the link and ring synchronizers, test_mode, which is low only in test mode with the pad low
and of reset_n_q
RESET_B of the core              the core reset pad's net
synchronizer's second stage
D of reset_n_q                   a spare mux2_1 on elapsed[0] between not busy and a spare
                                 nand2_1 of busy and the inverted hold term
hold term                        two spare nand2_1 and two nor2_1 beside the update engine,
                                 from state[1], state[0], write_valid, write_kind and the BIST
                                 enable, driven to the core reset by two buf_2
================================ ===========================================================

Each spare cell is taken from the nearest group with a free cell of its kind
whose signal pins no clock wire covers, since the clock wires are held. The
following table gives the spare cells used.

===== ========================================== ==========================================
Group Cells                                      Use
===== ========================================== ==========================================
18    inv_2, nand2_1                             receive test clear
34    2 nand2_1, 2 nor2_1, buf_2                 hold term and its driver
36    inv_2, nand2_1                             ring test clear
39    buf_2                                      hold term on its way to the core reset
42    inv_2, nand2_1                             transmit test clear
46    inv_2, 2 nand2_1, mux2_1                   core test clear and next state of
                                                 reset_n_q
===== ========================================== ==========================================

The 16 cells leave 980 spare cells in the 73 groups. The changed nets are
routed with every other wire held, as in release 1.2, and clock nets stay held
even where they run over a used spare. The sign-off's frozen comparison with
release 1.2's DEF admits changes on the 44 nets of the change and on 13
neighbours that the router moved, which the configuration names.

14.9 Reset Assertion Change of Release 1.4
------------------------------------------

Release 1.4 is the routed layout of release 1.3 with the reset assertion
change of sections 11.1 and 11.3 made on its spare cells, as a stage of the
flow that starts only from the final DEF of release 1.3 (SHA-256
9875878d...). No cell is added, removed, resized or moved, and only wires and
vias on Metal1 to Metal5 change. The following table gives the connections.

=================================== ==========================================================
Pins                                New connection
=================================== ==========================================================
GATE of the 33 clock gates of       an AND of the old enable and the core reset term: a spare
section 11.3                        nand2_1 and inv_2 of one group (27 gates) or a spare mux2_1
                                    with A0 on its tie (6 gates), placed where the old enable
                                    wire is shortest, counting the old driver's part twice
core reset term                     13 branches, each a spare buf_2 fed from a strong buffer
                                    (buf_4 or buf_8) of the core reset tree at most six stages
                                    behind the test mux, through 13 more buf_2 where a branch
                                    runs far
enable of the channel c control     a spare buf_2 beside its nand3_1 driver, ahead of the AND,
gate                                because no AND is free beside the driver
RESET_B of the first stage of the   the test clear of release 1.3 that already clears the
receive, transmit and ring          second stage (the transmit stage through two buf_2)
synchronizers
RESET_B of the 24 output data       the transmit test clear, in three runs of eight behind
registers                           spare buf_2
=================================== ==========================================================

The change takes 94 spare cells (27 nand2_1, 27 inv_2, 6 mux2_1 and 34 buf_2)
from 31 groups, which leaves 886. The changed nets are routed with every other
wire held, as in releases 1.2 and 1.3, and clock nets, found by the timer's
clocks at their drivers, stay held even where they run over a used spare. The
sign-off's frozen comparison with release 1.3's DEF admits changes on the 186
nets of the change (94 new and 92 joined or cut) and on 17 neighbours that the
router moved, which the configuration names.

14.10 Receive Counter Change of Release 1.5
-------------------------------------------

Release 1.5 is the routed layout of release 1.4 with the counter clear of
section 11.2 made on its spare cells, as a stage of the flow that starts only
from the final DEF of release 1.4 (SHA-256 02ee0d00...). No cell is added,
removed, resized or moved, and only wires and vias on Metal1 to Metal5 change.
In each receive FIFO the old term, a NAND of the link half's clearing and
own_reset_seen that is low while the half clears after its own reset, reaches
only the counter registers and their clock gate. The following table gives
the new connections of each port.

=================================== ==========================================================
Pins                                New connection
=================================== ==========================================================
A1, A2 and B1 of a spare a21oi_1    state[1], state[0] through the inverter already on its
                                    register (which holds the complement), and the old term
A of a spare inv_2                  the a21oi's output, high while the half clears outside
                                    CLEAR
every former load of the old term   the inverter's output, low on the edge that enters CLEAR
                                    after an own link reset, and on no other edge
=================================== ==========================================================

The change takes 3 a21oi_1 and 3 inv_2 from groups 14, 23 and 61, which leaves
880 spare cells. The pair of each port is the free one nearest the path from
the old term's driver to its loads, counting the driver's part twice, so the
a21oi stands near the handshake registers and the inverter drives the long
wire. The changed nets are routed with every other wire held, as in releases
1.2 to 1.4. The two neighbours over used spares that the router was free to
move kept their wires. The sign-off's frozen comparison with release 1.4's
DEF admits changes on the 21 nets of the change (6 new, 9 joined or cut and
6 tie nets), which the configuration names.

15. RTL Freeze
==============

The RTL is frozen at commit a34f31a, with RX_DEPTH 32 and the outline of
section 14.1. A later RTL change needs a reason from a report, a review or a
failing test, and is recorded with it.

Release 1.2 changes bank_channel alone, for review row CT-15 of release 1.1:
the bank gates open in shift, and the SRAM enables were decoded from shifting
flops. A_MEN and A_BIST_MEN are gated with scan_en (section 12.2). The change
is a patch on the frozen RTL, which stays that of release 1.1. The layout of
release 1.2 is that of release 1.1 with this change made on its spare cells
(section 14.7), and the synthesis of the patched RTL serves only as the
reference of the change's equivalence checks.

16. Budgets
===========

The following table gives the planned budgets. Measured figures are in the
README and the run records.

=================== ==========================================================================
Item                Budget
=================== ==========================================================================
cells               18,000 synthesized (18,147 with the bond pads, at RX_DEPTH 32), 36,000
                    ceiling, corrected from the first estimate of 30,000
flops               about 4,500 planned at depth 16; the chip is built at depth 32,
                    where the receive FIFO entries hold 3,072 of 6,068 flops
throughput          3 ports x 25 Mhit/s = 0.652 hits per core cycle, sustained, no loss
latency             receive FIFO write to output FIFO write at most 12 core cycles
SRAM read path      8.695 - 6.7 access - 0.261 uncertainty leaves about 1.2 ns to the capture
hit input           4.5 ns max, 0.8 ns min after link_clk at the pins
output              4.0 ns setup before and 1.0 ns hold after the out_clk rising edge, 8 pF,
                    lag window -3.95 to +0.70 ns, centring delay of three dlygate4sd3_1
link clock          45% to 55% high time, edges of an sg13g2_buf_8 driver
ring                45 ns in and out, 8 pF
scan shift ports    10 ns in and out of a 40 ns period
IR drop             1.6% per rail at full load
=================== ==========================================================================

17. Verification
================

The self-checking testbench runs the chip from its pins against the reference
model. Its twelve runs are the workloads of section 13 (full load, idle, one
port), updates, resets, BIST, errors, latency, banks, test mode and two random
runs. The resets run ends with a ring reset during which core_clk is held low
(section 11.1). In release 1.5 it then runs a core reset that outlasts a link
reset, which falls 11 ns before it or 490 ns into it, and a core reset alone.
Nine hits per port, three of them on port 1 after malformed frames, arrive
after the link reset has ended and before the core reset ends, and RX_DROPPED0
to 2 must read 9 and RX_MALFORMED1 3 (section 11.2). Release 1.4 reads 0. The
test mode run raises scan_en while BIST would clear a row
of every bank, and then checks that the row kept its words (section 12.2). The sign-off mutant check draws 30 mutants over all modules
and 20 in control logic. On run R22 the benches caught 28 of 30 and 20 of 20.

The resets run also drives the same beats into all three ports around the
fall of link_rst_n, with malformed frames whose counts land before and on the
link edge at which the link domain enters reset, and reads RX_MALFORMED0 to 2
during the reset. The three counters must read the same, because the counting
rule, the reset and the crossing are the same for every port (sections 3.1,
8.3 and 10.2). This check catches the two mutants of the receive FIFO that
release 1.1 left as survivors (settled_safe of port 2 stuck at 1, and
count_toggle of port 1 never reset). Miters of the FIFO against each mutant
(tests/formal) first showed that both are observable at its outputs. The
benches now catch 30 of 30 and 20 of 20.

