.. ----------------------------------------------------------------------------
.. runs.rst    Table of implementation runs
.. ----------------------------------------------------------------------------

==================
Implementation Runs
==================

The following table lists every run that decided something. Slack figures are
at the slow corner (1.08 V, 125 C) for core_clk, with 5% derates and the
constraints' uncertainty. Before the clock tree the clocks are ideal, so the
forwarded out_clk group is not judged there. Area is the standard-cell area
including scan flops, without macros.

===== ========================= =========== ========= ========== ========== ========== ========= =========== =====================
Run   Netlist                   Stage       WNS (ns)  TNS (ns)   Hold (ns)  Overflow   DRC       Cells       Record
===== ========================= =========== ========= ========== ========== ========== ========= =========== =====================
R01   balanced, RX_DEPTH 16     synthesis   +0.26 est \-         \-         \-         \-        14,267      r01_first_synthesis
R02   R01                       placement   -0.45     -7.13      \-         \-         \-        14,267      r02_first_placement
R03   balanced, RX_DEPTH 32     synthesis   -1.96 id  \-         \-         \-         \-        17,586      r01_first_synthesis
R04   speed, RX_DEPTH 32        synthesis   -0.29 id  \-         \-         \-         \-        18,010      r03_speed_goal
R05   R04                       placement   +1.28     0.00       \-         \-         \-        18,010      r03_speed_goal
===== ========================= =========== ========= ========== ========== ========== ========= =========== =====================

In the WNS column, est marks the synthesis estimate of the layout and id the
slack with ideal clocks and wires from fan-out alone, before any repair.
Overflow and DRC are given once the design is routed.
