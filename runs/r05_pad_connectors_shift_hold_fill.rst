.. ----------------------------------------------------------------------------
.. r05_pad_connectors_shift_hold_fill.rst    Pad connectors, routed shift hold, fill
.. ----------------------------------------------------------------------------

==================================================
R11 and R12 Pad Connectors, Shift Hold and Fill
==================================================

Both runs start from the netlist that synthesis wrote at 19:55 on the day of
the runs (die 2,407 um square), with the constraints of the working tree at
that time. shift.sdc then counted the scan budgets from core_clk at its pad
(pin timing), where R10 counted them from the mean clock arrival.

1. Supply Pad Connectors
========================

R10 left 60 router markers, all on the connectors that join the VDD and VSS
pads to the core ring. The following table gives their causes.

================================ ======= ==================================================
Marker                           Count   Cause
================================ ======= ==================================================
TopVia2 cut short, VSS           15      connector via at the east VSS pad (y 628 um) over
                                         the via of the VSS strap at y 631.8 um
TopVia2 cut spacing, VSS         40      the same via, and those at y 541 um (east) and
                                         x 1,237 um (south), 0.5 um beside strap vias
TopMetal2 short, VDD pads        5       connector running 1.5 um past the pad's TopMetal2
                                         pin into its obstruction
================================ ======= ==================================================

A connector on TopMetal2 now ends inside the pad's TopMetal2 pin and stays
within its width. Connectors also keep the ring spacing (5 um) from straps and
strap vias of their own net, so no connector via stands beside a strap via.
Detailed routing of R11 and R12 reported no marker, and the sign-off router
check passed its rule, open, short and inside items.

2. Shift Hold After Routing
===========================

A stage between routing and the final checks (flow/hold.tcl) reads the shift
constraints, extracts the routed wires, repairs hold with the shift margin
(0.10 ns), legalizes, routes the changed nets again and writes the database.
It inserted 1,220 buffers and resized 50 cells, and detailed routing of the
2,434 changed nets ended with no marker.

With the pin timing of shift.sdc the reset pads fail hold and removal in mode
shift by up to 3 ns, because the scan clock reaches the registers about 2.4 ns
after its pad at the fast corner. The same paths are bounded to 8 ns at the
slow corner in mode func. A trial whose repair could delay the whole reset
cones missed that bound by 1.61 ns (link_rst_n to its bypass mux) and func
recovery by 0.74 ns. A second, limited to the nets ahead of the bypass muxes,
met shift hold and missed func by 2.34 ns. The stage therefore keeps the reset
cones (402 nets) as they are.

3. Fill
=======

The kit's fill had been run without Activ and GatPoly, and its metal fill keeps
1.5 to 2 um from every wire. The following table gives the global densities of
R10 and R12 from the kit's density deck, and the local Metal2, Metal3 and
Metal5 windows over the macro column that R10 left under 25%.

=========== =========== ========== ========== ========================
Layer       Limit (%)   R10 (%)    R12 (%)    R10 local misses
=========== =========== ========== ========== ========================
Activ       35 to 55    30.0       40.1       \-
GatPoly     15 min      11.4       17.9       \-
Metal1      35 to 60    44.4       37.3       \-
Metal2      35 to 60    38.0       37.2       2 (21.8% at worst)
Metal3      35 to 60    45.8       52.0       1 (24.2%)
Metal4      35 to 60    46.4       53.8       \-
Metal5      35 to 60    46.5       55.4       3 (24.2%)
TopMetal1   25 to 70    55.8       53.7       \-
TopMetal2   25 to 70    55.3       47.5       \-
=========== =========== ========== ========== ========================

flow/fill.py lays Activ squares crossed by GatPoly bars outside every cell
outline (1.5 um margin) inside the seal ring, and Metal1 to Metal5 squares
0.6 um from every wire, in tiles of KLayout's fill_region. It takes about two
minutes. The kit then fills TopMetal1 and TopMetal2. The density deck passed
with no marker on R12. The seal ring lies 32.2 to 36.4 um inside the die edge,
and the bond pads start at 70 um.

4. DRC
======

The kit's deck (main rules and density, extra rules off) ran on R11's GDS in
42 minutes, with three parts and one density thread. The metal tables
(metal1, metaln, metalnfiller) and density then ran again on R12's GDS, whose
fill differs only on the metals, and found nothing. R11's GDS, still with the
kit's metal fill, missed seven local windows over the macro column (Metal2 3,
Metal3 1, Metal5 3). The following table gives the other markers, which both
GDS share.

======================= ======== ==================================================
Rule                    Markers  Cause
======================= ======== ==================================================
metal1_pin_Offgrid      6,468    Metal1 pin shapes off the 5 nm grid in the kit's
                                 own layouts: 1,024 in each 512x64 bank, 512 in
                                 each 256x32 bank and 12 in each output pad
Pad.fR_M2 to Pad.fR_TM2 953      recommended exit length at the kit's bond pad
                                 against its pad cell
======================= ======== ==================================================

5. Results
==========

The following table gives the runs. Flow figures are the flow's own, on
extracted wires. Sign-off figures are those of
``signoff run --only slack,electrical,routing,antenna`` on R12.

===== ======================= ========= ========= ========== ========== ========= ===========
Run   Change                  WNS (ns)  TNS (ns)  Hold (ns)  Overflow   DRC       Cells
===== ======================= ========= ========= ========== ========== ========= ===========
R10   (before)                +0.062    \-        -0.003     0          60        30,399
R11   connectors, hold stage  +0.020    0.00      +0.135     0          0         32,375
R12   R11, own fill           +0.042    \-        -2.939     0          0         32,375
===== ======================= ========= ========= ========== ========== ========= ===========

In R12, sign-off passed electrical (28 of 28), antenna, and every setup and
hold item of modes func and bist. Mode shift failed only on the reset pads:
hold on the three reset synchronizers' first stages (-1.212 ns fast, -2.939 ns
slow) and removal on 653 to 840 of 1,668 reset pins. Routing failed top_layer,
because the 63 signal ports are pins on the bond pads' TopMetal2. Global
routing left 11 gcell edges over the held-back capacity, all within the real
tracks. DRC counts the router's markers, and cells count pads, tree and
repair cells without fillers.

6. Open Points
==============

Shift hold of the reset pads needs a decision in the constraints: in mode
shift the reset pads are static, so they could be bounded and their hold left
untimed as in mode func. The 63 port pins could stand on the bond pads' Metal5,
which their pin also covers. The Metal1 pin off-grid markers lie in the kit's
own layouts. The strict antenna deck, LVS and the extra rules were not run.
