.. ----------------------------------------------------------------------------
.. integration.rst    Notes for board and system integration
.. ----------------------------------------------------------------------------

==============================
Banyoles-TWC Integration Notes
==============================

1. Supplies and Pads
====================

The chip is flat and 2,407 um square, with 77 pads. Every signal input is an
sg13g2_IOPadIn and every output an sg13g2_IOPadOut30mA, and each pad cell is
covered by one bondpad_70x70 bond pad. The core runs at 1.2 V nominal and the
pad ring at 3.3 V. The following table lists the supply pads.

======= ================== ===== ============================================
Supply  Pad cell           Count Sides
======= ================== ===== ============================================
VDD     sg13g2_IOPadVdd    5     one on the west, south and north, two east
VSS     sg13g2_IOPadVss    5     one on the west, south and north, two east
IOVDD   sg13g2_IOPadIOVdd  2     one east, one north
IOVSS   sg13g2_IOPadIOVss  2     one east, one north
======= ================== ===== ============================================

The static drop limit of the core grid assumes that all five VDD and all five
VSS pads are bonded. Inputs are placed on the west and south sides and outputs
on the east and north sides. link_clk sits at the southwest corner, between the
three hit ports. The order of the pads on each side is given in the
specification's pad map section, and the number, side, centre coordinates,
signal and test use of every pad in the Banyoles-TWC Pad Map, which is
generated from the final layout.

2. Clocks
=========

The following table lists the clocks at the pins.

=========== ==== =========== ===================== ===========================================
Clock       Dir  Frequency   Source                Notes
=========== ==== =========== ===================== ===========================================
core_clk    in   115 MHz     board                 25 MHz in scan shift
link_clk    in   100 MHz     front-end ASIC, with  high time 45% to 55% of the period, edges
                             the hit data          no slower than an sg13g2_buf_8 driver
ring_clk    in   10 MHz      register ring host    \-
out_clk     out  100 MHz     link_clk inverted     forwarded with out_data and out_valid
=========== ==== =========== ===================== ===========================================

The input clocks are mutually asynchronous, and each must run while its own
reset pin is low. The edge bound of link_clk is the transition that the timing
assumes on every input, that of an sg13g2_buf_8 cell driving the pad (0.21 ns
rising and 0.16 ns falling, 20% to 80%, in the kit's slow-corner Liberty
tables). In test mode only core_clk is used, and link_clk and ring_clk can be
held at any level.

3. Output Interface
===================

out_data and out_valid change on the rising edge of the chip's transmit clock,
which is link_clk after the transmit clock tree. out_clk is that clock
inverted and delayed by a fixed centring delay, so it rises half a link period
after each change. The receiver captures out_data and out_valid on the rising
edge of out_clk. At the pins the chip provides the timing in the following
table into 8 pF on every output, at both corners, while link_clk keeps to the
bounds of section 2.

============================================== ======= ==========================
Parameter                                      Value   Slack, run R32
============================================== ======= ==========================
setup before the out_clk rising edge, min      4.0 ns  1.331 ns slow, 0.626 fast
hold after the out_clk rising edge, min        1.0 ns  0.568 ns slow, 2.017 fast
============================================== ======= ==========================

Each output pad drives the 8 pF board load with the delay and slew in the
following table, looked up in the kit's Liberty tables for sg13g2_IOPadOut30mA
driven by a core cell.

======= =============== =============== ===============
Corner  Delay rise (ns) Delay fall (ns) Slew (ns)
======= =============== =============== ===============
slow    3.90            3.73            2.09 to 2.26
typical 2.39            2.07            1.40 to 1.49
fast    1.71            1.36            1.02 to 1.10
======= =============== =============== ===============

out_clk passes through an equal pad, so most of this delay is common to the
clock and the data. Board traces of out_clk, out_data and out_valid should
be matched in length, because their skew adds to the setup and hold figures.
The link_clk bounds matter because out_clk starts from the falling edge of
link_clk, while the data starts from the rising edge. A link_clk edge as slow
as 1.5 ns would take about 0.7 ns of hold margin at the slow corner, more than
the 0.568 ns of run R32.

4. Resets and Power-Up
======================

Each clock domain has its own active-low reset pin and a two-flop synchronizer
in that domain. In the link and ring domains the first stage samples the pin
like any synchronizer, so the domain is in reset from the second edge of its
clock after the pin falls, or from the third when the fall lands inside the
first stage's setup window, whatever the flops held. In the core the pin
clears both stages, and the core is in reset from the first core_clk edge
after the fall, or from the second when the second write of a coefficient
update is due (specification, sections 11.1 and 11.3). link_rst_n and
ring_rst_n are asynchronous. core_rst_n must change between 4.0 and 8.0 ns
after a rising edge of core_clk at the pins. Each reset pin must stay low for
at least 1.0 us, which is ten ring cycles and covers the longest handshake
that a reset starts (nine ring cycles with the ring half of the mailbox). The
following table gives what each reset alone does and the first access that is
accepted after its pin rises.

============ ================================================================ ===============================================================
Reset        Effect                                                           First accepted access
============ ================================================================ ===============================================================
core_rst_n   hits in the receive FIFOs, the lane and the output FIFO are      a hit that starts at or after the eighth link edge after the
             lost, every core register is cleared and the phases return to    rise, and a command frame that starts at or after the 40th ring
             zero. Hits arriving meanwhile are refused and counted in         edge after the rise. An earlier hit is accepted, or refused and
             RX_DROPPED. A command that the reset meets between its frame's   counted in RX_DROPPED.
             last bit and the core's answer ends with status 2.
link_rst_n   link_rx, the receive FIFOs and the output FIFO are flushed,      a hit that starts at or after the eighth link edge after the
             RX_MALFORMED and RX_DROPPED cleared, out_valid is low and        rise. Beats before the third link edge are ignored and not
             out_data keeps its last word (zero before release 1.4). Hits     counted. A later hit that starts before the eighth edge is
             still in the lane are counted in OUT_DROPPED.                    accepted, or refused and counted in RX_DROPPED, except that one
                                                                              at the third edge may be ignored (specification, section 11.5).
ring_rst_n   a command frame being received is lost and a response being      a command frame that starts at or after the fourth ring edge
             sent is cut. A command already passed to the core still runs,    after the rise. Its response may be status 2 while the mailbox
             and its response is lost.                                        is still clearing.
============ ================================================================ ===============================================================

At power-up all three reset pins are held low together for at least 1.0 us
with every clock running. After that, each domain can be reset alone. No reset
clears the SRAMs, so after power-up the host runs the memory BIST, which
leaves every bank at zero and gives the identity correction, and then loads
the channels in use. From the second edge of core_clk and the third edge of
link_clk and ring_clk each domain is in reset, whatever state it powered up
in, so no SRAM is enabled and no port takes a transfer during the power-up
reset (specification, section 11.5).

5. Register Ring
================

The ring runs at 10 MHz. ring_in is sampled and ring_out is launched on the
rising edge of ring_clk, both idle at 0, and both have a budget of 45 ns
against ring_clk at the pins into 8 pF. The host sends a 49-bit command frame
{1, opcode[3:0], address[11:0], data[31:0]} and waits for the start bit of the
37-bit response {1, status[3:0], data[31:0]} before it sends the next frame.
Both are sent most significant bit first. The following table lists the
commands.

====== ============== ================================================================
Code   Command        Action
====== ============== ================================================================
0x1    READ           returns the register at the address
0x2    WRITE          writes data into the register at the address
0x3    COEF_UPDATE    writes the staged segment words of the channel in address[9:0]
0x4    PARAM_WRITE    writes data as the parameter word of the channel in address[9:0]
====== ============== ================================================================

Status 0 means done and status 1 an error without effect. Status 2 means that
the core was reset while the command was in flight, so the command may or may
not have taken effect. A core reset clears COEF_STAGE0 to COEF_STAGE3 and
CONTROL, so a COEF_UPDATE repeated alone, or one whose frame ends after the
reset, writes zeros into both segments with status 0. After a core reset the
host therefore writes CONTROL and the four staging registers again before any
COEF_UPDATE, and repeats a status-2 COEF_UPDATE together with its four staging
writes. Other commands with status 2 are repeated alone. The register map is
given in the specification's register ring section.

6. Coefficient Updates During Running
=====================================

Coefficients can be changed while hits flow. A coefficient update takes five
frames: four writes of COEF_STAGE0 to COEF_STAGE3 with the two segment words,
then one COEF_UPDATE with the channel number. The chip writes segment 0 and
segment 1 in two consecutive core cycles and answers once both are written. A
PARAM_WRITE writes the offset, gain, group and reference bit of one channel in
a single frame.

During a write the merger holds back only the ports whose next hit targets the
bank index being written (ch[1:0] of the updated channel), for at most three
core cycles, and the other ports proceed. Every hit reads either both old or
both new segment words, never a mix, and every hit picked after the last write
uses the new words. Hits of one port keep their order. Updates at the ring's
full rate are part of the full-load workload for which the power is given.

7. Test Mode and Scan
=====================

test_mode is static. It must be low in normal operation and is set high only
for scan test, with every reset low. In test mode every flop is clocked from core_clk, the reset
synchronizers are bypassed so that each reset pin acts directly, and every
clock gate is open while scan_en is high. The following table gives the scan
interface.

=================== ===================================================================
Item                Value
=================== ===================================================================
chains              8, balanced within one flop: six of 760 and two of 759 flops
scan inputs         hit0_data[7:0], chain i on bit i
scan outputs        out_data[7:0], chain i on bit i
other outputs       out_data[23:8] and out_valid low, out_clk low
shift clock         core_clk at 25 MHz, scan_en high
port budgets        10 ns in and out of the 40 ns shift period
=================== ===================================================================

No SRAM is enabled while scan_en is high. The bank clocks run with the shift
clock, but the memory enables of both macro ports are held low, so the
coefficient and parameter banks keep their contents through the shift cycles.
Capture cycles (scan_en low) enable the SRAMs as the captured state decodes,
so after a scan test the banks must be reloaded or tested by BIST. scan_en
must have settled at the macros before the first shift edge.

The tester holds the reset pins high while it shifts and changes them only
with the scan clock stopped, because in test mode they act directly on the
flops and their paths are not timed against the scan clock. A shift of 1,584
cycles through all eight chains passed on the final netlist of release 1.3
in run R35 (``make own-scan-reset``, build/own/banyoles_twc_reset/scan.log),
with no SRAM enable high or unknown at any of the 12,672 SRAM clock edges of
the shift, and so did the four-state reset simulations from unknown values
(``make own-reset-state`` and own reset-x).

Test mode is left in the following order (specification, section 12.2).

1. scan_en falls after the last shift edge, with core_clk held low and the hit
   frames low.
2. core_rst_n, link_rst_n and ring_rst_n fall, with core_clk held low.
3. test_mode falls, with core_clk held low.
4. Every clock runs with the resets low for at least 1.0 us, and the resets
   are released as section 4 gives.

In test mode each reset pin also clears the register that drives its domain
reset, so no clock edge is needed between steps 2 and 3. Steps 2 and 3 must
come in this order: a domain whose pin is still high when test_mode falls runs
from the loaded state. Release 1.2 needs seven core_clk edges in reset before
step 3.

8. Memory BIST
==============

BIST tests all eight SRAMs in parallel at the core clock, with the march
up(w0) up(r0, w1) up(r1, w0) down(r0, w1) down(r1, w0) over 512 addresses. The
host runs it as follows.

1. Write 1 to BIST_START (0x003). The response has status 0.
2. The chip stops picking hits and holds memory commands. BIST starts once the
   lane is empty and no update is in progress. Hits that arrive meanwhile wait
   in the receive FIFOs, which overflow at line rate, and dropped hits are
   counted in RX_DROPPED.
3. Read STATUS (0x001) until bit 1 (done) is set. The march itself takes nine
   operations per address, about 4,600 core cycles or 40 us.
4. If bit 2 (failed) is set, read BIST_RESULT0 to BIST_RESULT7 (0x030 to
   0x037) to find the failing banks and their first failing addresses.
5. Load the coefficient and parameter words of the channels in use.

The following table gives the result registers.

=========== ================ ==================================================================
Address     Register         Content
=========== ================ ==================================================================
0x001       STATUS           [0] BIST running, [1] BIST done, [2] BIST failed, [3] identity
0x030-037   BIST_RESULT0-7   [31] failed, [8:0] first failing address, one register per bank
                             (coef0 to coef3, then param0 to param3)
=========== ================ ==================================================================

The last march element writes zeros, so after BIST every channel gives the
identity correction (the output time is twice the arrival time) until it is
loaded. STATUS bit 3 is set when every bank passed and stays set until the
next memory write. Register reads and writes proceed during BIST, and a memory
command sent during BIST runs after it ends. BIST on the final netlist of run
R32 (``make own-bist``, build/own/bist.log) ended within 43.8 us with STATUS
0x0000000a (done, identity) and every BIST_RESULT register zero.

9. Power and IR Drop
====================

The power of the chip at idle, with one port at line rate and at full load
(all three ports at line rate over all banks, with coefficient updates at the
ring's full rate) is given at the typical and slow corners, split into clock
tree, registers, logic, SRAMs and pads, in the Banyoles-TWC Power document,
which ``make power-table`` generates from a run. The following table gives the
main figures of run R32 (release 1.2) at the typical corner. The release run
R34 of release 1.2.1, on the same layout, gave the same figures.

=========================================== ================== =======================================================
Item                                        Run R32            Limit
=========================================== ================== =======================================================
standard cells at full load                 16.98 mW           \-
of which the clock tree                     4.73 mW            \-
SRAMs at full load                          7.19 mW            \-
pads at full load, 8 pF on each output      83.1 mW            \-
idle power                                  13.9%              at most 15% of full-load standard-cell power
one port at line rate                       45.6%              at most 50% of full-load standard-cell power
static drop, VDD and VSS, at full load      0.12% and 0.19%    2% at 1.25 times full-load power, 1.6% at full load,
(release 1.2, at the sign-off's own load)                      fed from five VDD and five VSS pads
=========================================== ================== =======================================================

Each SRAM is charged its Liberty energy for every access and pin event that
the workload's simulation counts in the power window. The power ratios take
standard-cell power alone. The spare cells of section 11 draw leakage only.

From release 1.3.1 the sign-off of release 1.3 measures the static drop at full
load itself. It takes its power over the steady window of the full_load run,
and charges each SRAM kind the rest of its counted-access power per macro on
top of what its analysis charges, so its load is the standard-cell and SRAM
power of full load and its drop needs no scaling. On the layout of release
1.3 it analysed 23.96 mW and found 0.246% on VDD and 0.399% on VSS, against the
1.6% limit. The Power document, section 5, derives the SRAM share and gives
the figures of the release run. The frozen sign-off configurations of releases
1.1 and 1.2 keep their own power settings.

10. Hand-Off Views
==================

``make views`` builds the hand-off views from the final routed database of
release 1.5 into build/views, with the constraints that sign it off (its
patched copy's constraints), and ``make signoff`` builds them before the
sign-off. Each file is
written in a session of its own, and each timing model in a session that loads
only its corner's libraries. The following table lists the views.

=========================================== ============================================= ==================================
File                                        Content                                       Checked by
=========================================== ============================================= ==================================
gds/banyoles_twc.gds                        layout with seal ring and fill                sign-off DRC and LVS
lef/banyoles_twc.lef                        abstract: outline, 67 pins, obstructions      LEF check
lib/banyoles_twc_slow_1p08V_125C.lib        timing model, mode func                       model check at slow
lib/banyoles_twc_typ_1p20V_25C.lib          timing model, mode func                       model check at typical
lib/banyoles_twc_fast_1p32V_m40C.lib        timing model, mode func                       model check at fast
verilog/banyoles_twc.v                      netlist without corner and filler cells       model check (flat side)
verilog/banyoles_twc_physical.v             every placed cell, supplies connected         none
spef/banyoles_twc.spef                      parasitics, kit's calibrated rules (nominal)  model check (flat side)
spef/banyoles_twc_CORNER.spef               the same at slow, typical and fast RC         model check (flat side)
sdc/func.sdc, shift.sdc, bist.sdc           each mode's constraints, flattened            read back without warning
=========================================== ============================================= ==================================

The kit has a single calibrated extraction rule set, so the SPEF is extracted
at nominal RC. Timing sign-off and the timing models read it with the
capacitance unit set to 1.12 pF at the slow corner and 0.88 pF at the fast
corner, and the files of each corner (CORNER is slow_1p08V_125C, typ_1p20V_25C
or fast_1p32V_m40C) are those copies. The
models are written from the functional constraints without set_driving_cell,
because a driving cell on a clock port would be counted into every arc.

The LEF check compares the abstract with the final DEF. On runs R41 and R42
the outline (2,407 x 2,407 um) and all 67 pins with their 77 shapes matched.
The model check times every port through the model and through the flat
netlist with its SPEF, at each of the three corners. core_rst_n is compared
as an input of core_clk. The following table gives its results on run R42.

======== ======= ======= =============== ==================================
Corner   Inputs  Outputs Largest diff.   Common clock credit (outputs)
======== ======= ======= =============== ==================================
slow     29      26      0.046 ns        0.256 ns, out_valid 0.379 ns
typical  29      26      0.019 ns        0.166 ns, out_valid 0.241 ns
fast     29      26      0.013 ns        0.112 ns, out_valid 0.160 ns
======== ======= ======= =============== ==================================

The tolerance is 0.05 ns. A model cannot hold the credit for the clock path
that launch and capture share, so its output slack is that much pessimistic
against flat timing. link_rst_n and ring_rst_n are not compared, because
their bound ignores clock latency while the model's recovery arcs include it. Integration
should treat link_rst_n and ring_rst_n as asynchronous, and drive core_rst_n
from core_clk within the window of section 4.

11. Spare Cells
===============

The core contains 73 groups of spare cells for fixes in the metal layers
alone (specification, section 14.6), 1,022 cells of 11,656 um2 in all. The groups stand on a grid of
182.6 x 182.7 um over the core, moved off the macros, the keep-out and the
output regions, so that every point of the standard-cell area lies within
150 um of a group. Each group contains the cells in the following table.

=============== =====
Cell            Count
=============== =====
sg13g2_inv_2    2
sg13g2_buf_2    2
sg13g2_nand2_1  2
sg13g2_nor2_1   2
sg13g2_a21oi_1  1
sg13g2_mux2_1   1
sg13g2_dfrbpq_1 1
sg13g2_tielo    3
=============== =====

Every spare input is tied low and every output is open, so the spare cells
draw leakage only and are seen at no port. Release 1.2 uses 26 of them, in
groups 19, 39, 40, 55 and 57 (section 12), release 1.3 16, release 1.4 94 and
release 1.5 6 (sections 13 to 15), which leaves 880. The spare flops are held in reset
and are on no scan chain, so the chains and their lengths in section 7 are
unchanged.

12. Metal-Only Change of Release 1.2
====================================

Release 1.2 holds the SRAM enables low in scan shift (specification, sections
12.2 and 14.7) by a change in the metal layers of release 1.1. This section is
the plan of that change. The start is the final layout of release 1.1 (run
R30), which make builds from the frozen RTL and scripts of the repository and
whose DEF has the SHA-256
e1379059999ded8badf3ded33e2417739a05d24063c7c3f1b4f640b06e3f3d15. The change
list is flow/eco_changes.tsv, and section 12.5 gives where each part of the
change is kept.

12.1 Nets Cut
-------------

Each enable net is cut at the macro pins that it reaches. The pins move to
the output of a spare gate, whose enable input stays on the old net, so the
old driver and its other loads keep their wiring. The following table gives
the nets as named in the layout of release 1.1.

=============== ========================== ============================================
Net             Macro pins                 Other loads kept on the net
=============== ========================== ============================================
_01175_         coef0 A_MEN                none
_01236_         coef1 A_MEN                none
net10834        coef2 A_MEN                none
_01260_         coef3 A_MEN                none
net4228         param0 A_MEN               none
_01603_         param1 A_MEN               none
_01625_         param2 A_MEN               none
_01641_         param3 A_MEN               none
net2647         coef0, coef1 A_BIST_MEN    two gates of the bank logic
net2650         coef2 A_BIST_MEN           none
net13813        coef3 A_BIST_MEN           none
net3523         param0, param2 A_BIST_MEN  two gates of the bank logic
net3521         param1, param3 A_BIST_MEN  a buffer and three gates of the bank logic
=============== ========================== ============================================

Five leaves of the scan_en tree gain one load each, the buffer of a group:
net515 (group 19), net770 (39), net767 (40), net6205 (55) and net863 (57).
The tie nets of the used groups lose the inputs that the change takes and
keep the rest.

12.2 Spare Cells Used
---------------------

The gates come from the groups nearest the macro pins. Groups 19, 39, 55 and
57 stand in the channels between the macro pairs, within 100 um of the pins
that they serve. Group 40, 180 um from the pins of coef3, takes the fourth
enable of channel b, because group 39 has one mux and two inverter-gate
pairs. A net to two macros takes
the mux2_1, whose output stage keeps the slew at both pins within the limit.
A first placement of a nor2_1 there broke the slew limit at the slow corner
(0.617 ns against 0.595 ns at param1 and param3). Each group's buffer gives
the gates one scan_en load on the tree. The following table gives the cells.

===== ======= ======= ======= ======= ========================================
Group buf_2   mux2_1  inv_2   nor2_1  Left in the group
===== ======= ======= ======= ======= ========================================
19    1       1       2       2       1 buf_2, 2 nand2_1, a21oi_1, flop, 3 ties
39    1       1       2       2       1 buf_2, 2 nand2_1, a21oi_1, flop, 3 ties
40    1       1       0       0       all but these two
55    1       1       2       2       1 buf_2, 2 nand2_1, a21oi_1, flop, 3 ties
57    1       1       2       2       1 buf_2, 2 nand2_1, a21oi_1, flop, 3 ties
===== ======= ======= ======= ======= ========================================

The change uses 26 cells of 5 groups and leaves 996 of the 1,022 spare cells,
with 68 groups untouched.

12.3 Paths That Gain Delay
--------------------------

Every changed path ends at a macro enable pin. In modes func and bist, where
scan_en is 0, each enable passes one more gate: a mux2_1 (about 0.3 ns at the
slow corner) or an inv_2 and a nor2_1 (about 0.45 ns), plus the wire to the
group and back, up to 0.2 ns. Hold at the macro pins gains the same delay. In
mode shift the paths from scan_en through the group buffers to the macro pins
are new, against a 40 ns period. The following table gives the estimate from
the timing of release 1.1's layout, at the slow corner in mode func, on the
flow's extraction with the sign-off's capacitance scale.

=================== =========================== ==================== ==========
Path end            Worst setup slack, R30 (ns) Estimated delay (ns) Estimate
=================== =========================== ==================== ==========
coef2 A_MEN         +1.511                      0.3 to 0.5           +1.0
coef0 A_MEN         +1.885                      0.45 to 0.65         +1.2
param2 A_MEN        +1.890                      0.45 to 0.65         +1.2
param3 A_MEN        +1.950                      0.45 to 0.65         +1.3
other A_MEN         +1.985 to +2.644            0.45 to 0.65         +1.3 or more
A_BIST_MEN          +4.689 to +5.627            0.3 to 0.65          +4.0 or more
=================== =========================== ==================== ==========

On the layout of run R32 the slowest of these paths, coef2 A_MEN, keeps
+1.232 ns, and coef0, param2 and param3 keep +1.764, +1.302 and +1.235 ns.
Hold at the macro pins is +0.316 ns or more at the fast corner, and from
scan_en to the macro pins +3.028 ns or more (runs/r15_release_1_2.rst).

12.4 Verification
-----------------

The change is accepted on the following runs, each on the final layout.

================================ =============================================================
Run                              Pass criterion
================================ =============================================================
start (ECO stage)                the rebuilt DEF of release 1.1 has the recorded SHA-256, and
                                 every net of the change list is found as named
sign-off frozen                  no cell added, removed, resized or moved, the clock tree,
                                 pins and outline unchanged, and Metal1 to Metal5 changed only
                                 on the listed nets
own base-layers                  the final GDS equals release 1.1's on every layer but Metal1
                                 to Metal5 and Via1 to Via4
make spares                      each used spare is connected as the change list gives, from
                                 the net that fed the macro pins, and the rest are tied
own scan                         no macro enable high or unknown at any clock edge in shift,
                                 by the patched scan simulation
sign-off equiv, rtl; make        the final netlist equals the patched RTL with scan_en and
equivalence-final                test_mode at 0
sign-off slack, electrical,      every mode at every corner, as in release 1.1
routing, antenna, drc, lvs
own eco-paths                    positive setup and hold through every changed net, in every
                                 mode, and from scan_en to every macro pin in mode shift
own power; sign-off power        the workloads move only by the new cells and wires
================================ =============================================================

Group 40 stands 180 um from the pins of coef3, beyond the 150 um for which the
spare drivers were sized. Its mux2_1 drives 245 um of wire to the macro pin,
and the enable net runs 232 um to it. Both nets meet the slew limit, and the
path keeps over 4.7 ns of setup slack. The alternative in group 39, a gate of
two nand2_1 and the a21oi_1, would be slower and use three more cells.

12.5 Sources and Build
----------------------

The frozen design keeps its RTL, constraints and layout scripts as released
in release 1.1, and its testbench with the tests that hold on both designs.
The RTL change and the tests that hold only on it are patches in eco/, which
make applies with patch -p1 to a copy of the sources. A patch that needs an
offset or fuzz, or does not apply, stops the build. The following table gives
the make targets and their results.

=================== ====================== ===================================================
Target              Result                 Built from
=================== ====================== ===================================================
synth, flow-gds     build/synth,           the frozen RTL, constraints and layout scripts
                    build/flow             (release 1.1)
eco-source          build/eco/src          rtl/, constraints/, tb/, model/ and the netlist
                                           testbenches, with patches 01 to 03 of eco/
eco-synth           build/eco_synth        the patched RTL, the reference of the change's
                                           equivalence checks
flow-eco, eco-gds   build/eco              the change list on the routed database of
                                           release 1.1
views               build/views            the final layout of release 1.3
signoff             build/signoff,         the sign-off of releases 1.1, 1.2 and 1.3, each
                    build/own              followed by its own checks (section 13.2)
=================== ====================== ===================================================

The change's sign-off configuration includes the same limits as release 1.1,
takes its design and testbench from the patched copy, and holds the frozen
table and the change's targets.

13. Reset Change of Release 1.3
===============================

Release 1.3 corrects the reset defect of releases 1.1 and 1.2 (design review,
finding EC-16) by a change in the metal layers of release 1.2, made on 16
spare cells of groups 18, 34, 36, 39, 42 and 46 (specification, sections 11
and 14.8). Every domain is in reset from the first edge of its clock after its
pin falls, whatever its flops held, and the core from the second edge when an
update's second write is due. core_rst_n becomes an input of core_clk
(section 4), and test mode is left with no clock edge in reset (section 7).

13.1 Verification
-----------------

The change is accepted on the following runs.

================================ =============================================================
Run                              Pass criterion
================================ =============================================================
start (reset stage)              the DEF of release 1.2 has the recorded SHA-256, and every
                                 register of the change is found by name
sign-off frozen                  no cell added, removed, resized or moved against release
                                 1.2, and Metal1 to Metal5 changed only on the listed nets
own base-layers                  the final GDS equals release 1.2's on every layer but Metal1
                                 to Metal5 and Via1 to Via4
sign-off equiv, rtl; make        the final netlist equals the patched RTL with scan_en and
equivalence-reset                test_mode at 0, proven through the RTL's synthesis
own reset-start                  from 100 random starts of every flop, latch and SRAM word
                                 for each reset alone and all together: the domain reset,
                                 the SRAM enables and the port controls as the
                                 specification's section 11.5 gives, every register with a
                                 reset cleared by the end of 1.0 us, and the first accesses
own reset-x                      from all X with the pins low: the resets, SRAM enables and
                                 port controls known and inactive from e1 (link, ring) and
                                 e2 (core)
own reset-transfer               each reset in every cycle of a transfer through the receive
                                 FIFOs, the output FIFO and the mailbox, from random starts
own reset-clear                  every SRAM pin that the core reset moves changes after the
                                 macro's hold for the last access, at slow and fast
bench run test=test_mode         test mode left with no edge in reset
sign-off slack, crossings,       every mode at every corner, with the new recovery and
electrical, drc, lvs             removal arcs
================================ =============================================================

13.2 Sources and Build
----------------------

The RTL change, the constraint change and the tests that hold only on them
are patches in eco/ after those of release 1.2, which make applies to a
second copy of the sources (build/reset/src). The patched RTL is synthesized
into build/reset_synth, the change is made in build/reset, and the views are
built from its final layout. signoff/banyoles_twc_reset.toml is its sign-off
configuration. make signoff runs the sign-off of every release from 1.1 on
with the own checks of each, and passes only when release 1.3 gives SIGNOFF
PASS with every own check passing, and releases 1.1 and 1.2 end in SIGNOFF
OPEN on their listed EC-16 items alone (section 14.2 adds release 1.4).

13.3 Timed Simulations of Release 1.3.1
---------------------------------------

Release 1.3.1 runs the final netlist of release 1.3 with the delays of the
sign-off extraction at slow and fast (specification, section 12.4), as own
checks of make signoff (make own-timed and own-timed-cases). The following
table lists the runs, which each take under half a minute at each corner.

================ ====================================================================
Run              Content
================ ====================================================================
scan             all chains at 25 MHz, a capture compared with the run without delays,
                 no SRAM enable rising in shift
bist             the whole march over the ring at 115 MHz, every SRAM check and the
                 A_BIST_EN window at every macro
reset_all        all three resets together at their minimum length, then the first
                 accesses
reset_core,      each reset alone at its minimum length in mid-traffic, then the first
reset_link,      accesses
reset_ring
reset_window4,   core_rst_n changed 4.0 and 8.0 ns after the core_clk edge
reset_window8
reset_phases     link and ring resets at nine and three random phases of their clocks
traffic          the testbench's full_load run with its scoreboard and the output timing
================ ====================================================================

Timing checks may fire only at the first stages of the synchronizers, which a
query of the netlist finds (139 data and clear inputs on 136 registers). At the
slow corner the core reset in mid-traffic fires setup at registers behind the
core reset's clears (design review, finding TS-1), and a link reset that falls
just before an edge fires setup at the second stage of its synchronizer
(finding TS-2). Those runs end OPEN and do not pass. Four bad inputs show that
each kind of run fails: a scan flop's clock 1.5 ns late at fast, A_BIST_EN
limits raised past the margin, core_rst_n changed 0.1 ns after the edge at fast
and core_clk cut to 6.9 ns at slow.

14. Reset Assertion Change of Release 1.4
=========================================

Release 1.4 closes the two findings of release 1.3's timed simulations
(design review, findings TS-1 and TS-2) by a change in the metal layers of
release 1.3, made on 94 spare cells of 31 groups (specification, sections 11
and 14.9). The core reset closes 33 clock gates from the edge after its clear
until the core leaves reset, so no clear reaches an SRAM pin, a clock gate
enable or a register that another clock reads inside its sampling window.
The link and ring synchronizers' first stage samples its pin, so the link and
ring domains enter reset at the second or third edge of their clock after the
pin falls (one edge later than in release 1.3), and no register that drives a
domain reset samples an asynchronous change. out_data keeps its last word
through a link reset, with out_valid low. The core_rst_n window of 4.0 to
8.0 ns, the release edges, the minimum reset length of 1.0 us and the first
accesses of section 4 are those of release 1.3.

14.1 Verification
-----------------

The change is accepted on the following runs, beside those of release 1.3
(section 13.1), which run again on its final netlist and patched tests.

================================ =============================================================
Run                              Pass criterion
================================ =============================================================
start (assertion stage)          the DEF of release 1.3 has the recorded SHA-256, and every
                                 gate and register of the change is found by name
sign-off frozen                  no cell added, removed, resized or moved against release
                                 1.3, and Metal1 to Metal5 changed only on the listed nets
make equivalence-assert          the final netlist equals the patched RTL with scan_en and
                                 test_mode at 0, proven through the RTL's synthesis
own clear-query                  with the clear arcs timed at slow and fast, setup and hold,
                                 in func and in func without the BIST enable case: no late
                                 endpoint in classes 1 to 5, no TS-2 second stage, every
                                 exception applied with its term timed in one cycle and its
                                 clear paths in two, and core_rst_n's path to the core reset
                                 logic met
own reset-clear                  the SRAM pins after the core reset as in release 1.3, and the
                                 term at every memory gate for the edge after the clear and
                                 A_BIST_EN and A_BIST_MEN for the edge after that
own timed                        the 22 timed runs at slow and fast, every one passing, with
                                 checks firing only at the listed entries
================================ =============================================================

14.2 Sources and Build
----------------------

The RTL change and the tests that hold only on it are patches in eco/ after
those of release 1.3, which make applies to a third copy of the sources
(build/assert/src). The patched RTL is synthesized into build/assert_synth,
and the change is made in build/assert by a stage that starts only from
release 1.3's final DEF. signoff/banyoles_twc_assert.toml is its sign-off
configuration, and make signoff runs it with the own checks of section 14.1
(section 15.2).

15. Receive Counter Change of Release 1.5
=========================================

Release 1.5 corrects the receive counters of releases 1.1 to 1.4 (design
review, finding RC-1) by a change in the metal layers of release 1.4, made on
6 spare cells of 3 groups (specification, sections 11.2 and 14.10). The link
half of each receive FIFO clears RX_MALFORMED and RX_DROPPED only on the edge
that enters CLEAR after a link reset, so a hit refused or malformed while the
half waits for a core reset to end is counted. In release 1.4 a link reset
that rises while core_rst_n is low leaves both counters at zero for every hit
of that wait. Every other behaviour at the pins is that of release 1.4.

15.1 Verification
-----------------

The change is accepted on the following runs, beside those of release 1.4
(section 14.1), which run again on its final netlist and patched tests.

================================ =============================================================
Run                              Pass criterion
================================ =============================================================
start (counter stage)            the DEF of release 1.4 has the recorded SHA-256, and each
                                 port's old term is found by query and reaches only the
                                 counter registers and their clock gate
sign-off frozen                  no cell added, removed, resized or moved against release
                                 1.4, and Metal1 to Metal5 changed only on the listed nets
make equivalence-counts          the final netlist equals the patched RTL with scan_en and
                                 test_mode at 0, proven through the RTL's synthesis
bench, resets run                RX_DROPPED0 to 2 read 9 and RX_MALFORMED1 3 after a core
                                 reset that outlasts a link reset, in both orders of the
                                 falls, and after the core reset alone
make receive-counts-case         the same run on release 1.4's RTL fails on exactly that check
================================ =============================================================

15.2 Sources and Build
----------------------

The RTL change and its bench check are patches eco/15 and eco/16 after those
of release 1.4, which make applies to a fourth copy of the sources
(build/counts/src). The patched RTL is synthesized into build/counts_synth,
and the change is made in build/counts by a stage that starts only from
release 1.4's final DEF. signoff/banyoles_twc_counts.toml is its sign-off
configuration. make signoff runs the sign-off of releases 1.1 to 1.5 with the
own checks of each, and passes only when releases 1.3, 1.4 and 1.5 give
SIGNOFF PASS with every own check passing, release 1.3's timed runs pass or
end OPEN on TS-1 and TS-2 alone, every timed run of releases 1.4 and 1.5
passes, and releases 1.1 and 1.2 end in SIGNOFF OPEN on their listed EC-16
items alone. The hand-off views are those of release 1.5.

16. Known Limitations
=====================

* The 8 pF board load is above the output pad's Liberty limits (2.63 pF and
  1.2 ns slew at the slow corner). Timing uses the pad's characterized tables,
  which reach 15 pF.
* Output setup and hold are met only within the link_clk bounds of section 2.
* Hits that arrive during BIST wait in the receive FIFOs, which overflow at
  line rate. BIST is therefore run with the hit ports idle or with loss
  accepted.
* SRAM contents are unknown after power-up until BIST or the host writes them.
* A reset pin held low for less than 1.0 us is outside the specification.
* A command answered with status 2 may or may not have taken effect.
* RX_MALFORMED and RX_DROPPED saturate at 255, and OUT_DROPPED at 65,535.
* After a core reset, RX_MALFORMED and RX_DROPPED read zero until the receive
  FIFO's core half is back in RUN, which a link reset in the meantime delays
  (specification, section 8.3).
* Words of different ports leave in round-robin pick order, which is not
  otherwise specified. Words of one port keep their order.
* The corrected time wraps modulo 2^14 half arrival LSBs.
* The SRAM power figures rest on the kit's SRAM Liberty data, which has no
  slew or load dependence and folds the array supply into VDD.
* core_clk reaches the test inputs of the three clock muxes in functional mode
  too, so that route and its delay cells toggle in every cycle.
* Releases 1.1 and 1.2 keep their reset synchronizers and core reset sequence
  without a reset. At power-up, and when test mode is left without seven
  core_clk edges in reset, a domain of those releases can leave reset while
  its pin is low (design review, finding EC-16). Release 1.3 corrects this.
* From an unknown start the core reset is known from the second core_clk edge,
  not the first, because it waits one edge for an update between its two
  writes or for BIST leaving (specification, section 11.3).
* In release 1.3, at the slow corner, a core reset's clears reach 633
  endpoints after their setup time for the second core_clk edge, the SRAM
  enables and addresses among them, so a macro may make one more access at
  that edge, and unreset registers behind the clears may hold unknown values
  until the core leaves reset (design review, finding TS-1). Release 1.4
  corrects this.
* In release 1.3 a link or ring reset pin that falls just before an edge of
  its clock reaches the second synchronizer stage inside its setup window, so
  the domain enters reset at that edge or the next (finding TS-2). Release 1.4
  corrects this.
* Since release 1.4 out_data keeps the last word loaded through a link reset.
  A word loaded at the edge at which the link domain enters reset is shown
  with out_valid low and is lost.
* In releases 1.1 to 1.4 a link reset that rises while core_rst_n is low
  leaves RX_MALFORMED and RX_DROPPED at zero for every hit refused or
  malformed until the core reset ends (finding RC-1). Release 1.5 corrects
  this.
* core_clk may stop during a link reset (specification, section 11.1). If it
  is still stopped when link_rst_n rises, the link half of each receive FIFO
  waits in STOP, and the hits it refuses then are cleared from RX_DROPPED and
  RX_MALFORMED when the clock returns and the half enters CLEAR (finding
  RC-2). With core_clk running no count is lost.
* The timed simulations report timing checks without turning the checked
  register to X, and the full_load run is judged from its first reset at
  300 ns.
* Every clock gate, the bank gates included, opens while scan_en is high, so
  the SRAM clocks run during scan shift. The memory enables are held low
  then, so no access takes place, but the macros' clock pins still toggle.
