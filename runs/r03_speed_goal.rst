.. ----------------------------------------------------------------------------
.. r03_speed_goal.rst    Speed goal in synthesis and placement at depth 32
.. ----------------------------------------------------------------------------

====================================
R04 and R05 Speed Goal and Placement
====================================

1. Cause
========

In R02 the worst core_clk paths were arithmetic: the lane's three Horner
multiply-adds, the tracker update in stage 6 and the drift product in stage 7.
The balanced goal of synthesis maps their adders as ripple chains.

2. Change
=========

Synthesis runs with the speed goal. At RX_DEPTH 32 the netlist grew from
17,586 to 18,010 cells (+2.4%), and the estimate of the layout fell to a
6.84 ns period against the 8.695 ns clock.

3. Result
=========

Placement of the R04 netlist gave the following slow-corner figures with
placement parasitics and ideal clocks.

=========== ========= ========= =================================================
Clock       WNS (ns)  TNS (ns)  Worst path
=========== ========= ========= =================================================
core_clk    +1.28     0.00      coef SRAM A_DOUT to its channel capture register
link_clk    +3.30     0.00      output FIFO read pointer to link_tx
out_clk     -2.38     -54.06    not judged before the clock tree (see R02)
=========== ========= ========= =================================================

The SRAM read path, which the plan budgets at about 1.2 ns, is now the worst
core_clk path. Utilization is 49.9% after placement, the core 1,640.6 um square
and the die 2,403 um square.
