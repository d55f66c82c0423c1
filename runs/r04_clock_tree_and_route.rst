.. ----------------------------------------------------------------------------
.. r04_clock_tree_and_route.rst    Clock trees, routing and first GDS
.. ----------------------------------------------------------------------------

==========================================
R06 to R10 Clock Trees, Routing and GDS
==========================================

1. Channel Mouths
=================

A trial global route of the R05 placement overflowed inside channel B, over
its last 250 um before the east mouth (core x 1,000 to 1,250 um, y 790 to
890 um), all of it on the horizontal layers. The congestion report named the
update engine's write data, the BIST address and expected data, the channel B
capture rows and lane stage 5 and 6 nets in the same gcells. Timing-driven
placement had pulled lane, update engine and BIST cells into the free rows of
the channel's east end, so the channel's own buses and the local wires of
those cells met there. A density limit of 25% over the whole of every channel
moved the cells to the west of channel C and made the overflow fifteen times
worse, so the limit was kept to the east end.

The floorplan now puts a 40% density limit over the last 150 um of each
channel and 60 um of the mouth in front of it. The following table gives the
total overflow of a trial global route of the same netlist, by the share of
tracks held back on Metal2, Metal3 and Metal4 to Metal5.

====================== ================= =================
Placement              0.65 / 0.5 / 0.15  0.5 / 0.3 / 0.1
====================== ================= =================
no limit               273               22
whole channels at 25%  4,218             not run
mouths at 40%          24                2
====================== ================= =================

The flow routes with 0.5, 0.3 and 0.1. In R09 the global route left 11 gcell
edges over the held-back capacity by 12 tracks, all within the real tracks,
and detailed routing put no marker on a signal net.

2. Clock Trees
==============

The first tree (R06) took one tree over all 6,046 registers from core_clk,
with 3,851 buffers, 38 levels and 5.0 to 5.25 ns of insertion. The tree
builder ignores case analysis and had followed core_clk through the test
inputs of the three clock muxes. It had also copied the muxes and inserted
chains of buffers for balancing. The stage now takes the mux test inputs off
core_clk while the trees are built and joins them to the core root after it,
with buffered wires. Gates are not copied, no tree waits for another, and
buffers may stand 400 um apart. The receive mux stands at the southwest
corner where link_clk enters, the transmit mux at the middle of its 51
registers in the northeast. out_clk is taken from the leaf that clocks
out_valid.

The following table gives the trees of R09 from flow/clocks.tcl, on the
extracted layout, with the constraints' derates. Slow figures are late
arrivals, fast figures early ones.

========= ====== ===== ================ ========= ================ ========= ============
Tree      Sinks  Banks Slow (ns)        Slow skew Fast (ns)        Fast skew Slew max (ns)
========= ====== ===== ================ ========= ================ ========= ============
core      2,563  16    4.883 to 5.163   0.280     1.808 to 1.929   0.121     0.159
receive   3,314  0     4.507 to 4.675   0.169     1.663 to 1.721   0.059     0.076
ring      116    0     3.551 to 3.641   0.091     1.310 to 1.344   0.034     0.043
transmit  51     0     4.567 to 4.660   0.093     1.684 to 1.724   0.040     0.110
========= ====== ===== ================ ========= ================ ========= ============

The out_clk pad input sees the clock at 4.625 ns slow and 1.704 ns fast,
against a transmit mean of 4.613 and 1.704 ns. The trees hold 3,195 buffers.

3. Scan Shift Hold
==================

R08 passed electrical and every functional and BIST check, and failed hold in
mode shift at all three corners, worst -1.448 ns at the slow corner on 343
endpoints (u_core.u_link_tx.out_data[11] to the SCD pin of an output FIFO
entry). In test mode the link and ring trees hang on core_clk behind their
muxes, so chains that cross from them into the core tree see the whole
difference of the trees. A stage between the tree and routing now repairs hold
with the shift constraints, and later setup repair removes no buffers. R09
then missed hold in shift by 41 ps on three crossing endpoints at the fast
corner, and the shift margin was raised from 0.05 to 0.10 ns. R10 misses by
2.6 ps on one endpoint, u_core.g_port[0].u_rx_fifo.write_gray[1] to the first
stage of its synchronizer, because the shift repair works on placement wires
and the repair on extracted wires times mode func alone.

4. Results
==========

The following table gives the runs.

===== =================== ========== ========= ========== ========= ========== ========= ============
Run   Change              Stage      WNS (ns)  TNS (ns)   Hold (ns) Overflow   DRC       Cells
===== =================== ========== ========= ========== ========= ========== ========= ============
R06   first tree          tree       -3.35     -5.39      +0.05     \-         \-        \-
R07   trees apart         tree       -3.35     -3.65      +0.06     \-         \-        \-
R08   mouths, route       sign-off   +0.076    \-         -1.448    0          60        \-
R09   shift hold stage    sign-off   +0.054    \-         -0.041    0          60        \-
R10   shift margin 0.10   sign-off   +0.062    \-         -0.003    0          60        30,399
===== =================== ========== ========= ========== ========= ========== ========= ============

Tree figures are from the flow's own report on placement wires, where the
worst setup path is the out_clk output bound (section 5). Sign-off figures are
those of ``--only slack,electrical``, where electrical passed 28 of 28 items
in R08 to R10. In R10 the worst setup path is out_data[14] at the slow corner
(+0.062 ns), the worst functional hold +0.126 ns at the fast corner. Cells
count pads and every repair and tree cell without fillers, 3,291 of them hold
buffers, at 53% utilization.

5. Open Points
==============

The last shift hold miss needs a hold repair in mode shift on extracted
wires after routing. The 60 router markers all lie on the supply pad connectors of the grid
(TopVia2 cut spacing and shorts on VSS, TopMetal2 shorts at four VDD pads),
none on a signal net. The flow's own report shows out_clk failing its bound
to the link cycle by 4.8 ns, because the forwarded fall edge is timed as data
against the next rising edge. Sign-off does not report it. The GDS holds the
seal ring and metal fill, but no Activ and poly fill, and the antenna
protection of the SRAM inputs that the kit's notes ask for is not placed.
DRC, LVS, antennas by the strict deck and IR were not run.
