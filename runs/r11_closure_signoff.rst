.. ----------------------------------------------------------------------------
.. r11_closure_signoff.rst    Whole sign-off after the closure changes
.. ----------------------------------------------------------------------------

==========================
R20 Closure Sign-Off
==========================

1. Run
======

R20 is ``make signoff`` on the layout of commit ecec543, which holds the
inverted out_clk with three centring cells (r10_output_clock), the netlist's
bond pads, the hand-built always-on clock trunks (r09_clock_tree) and the
routed hold stage that sizes drivers within 15% of their capacitance or slew
limits. The target built the layout from synthesis to the filled and sealed
GDS, the hand-off views with their checks, the pad map check, then the sign-off
command and the project's own checks. It took 33 minutes on eight threads.

2. Verdict
==========

The sign-off command passed 29 checks and failed only the record of figures,
because five main figures had moved beyond 2% from those of run R15.

.. code-block:: text

   FAIL  record       18 of 23 items passed, 0 s
           fail cell_area_um2: 6.4354e+05, recorded as 6.5786e+05 (within 1.32e+04)
           fail excepted_endpoints: 6390, recorded as 6090 (within 0.02)
           fail hold_slack_ns: 0.12119, recorded as -0.2143 (within 0.174)
           fail power_mw: 42.232, recorded as 43.856 (within 0.877)
           fail setup_slack_ns: 0.54633, recorded as 0.12769 (within 0.174)
   SIGNOFF FAIL banyoles_twc (not signed off): 29 passed; failed: record;
   not applicable: frozen, rebuilt, levels, faults

The same layout was then run with ``--record`` on the checks that make those
figures (slack, placement, power, constrained, exceptions), and
runs/signoff.csv holds them. The release run compares against that file.

3. Results
==========

The following table gives the main results of R20 against R15.

========================================= ================ ================ ===================
Item                                      R15              R20              Limit
========================================= ================ ================ ===================
setup, worst over modes and corners       +0.128 ns        +0.546 ns        >= 0
hold, worst over modes and corners        -0.214 ns        +0.121 ns        >= 0
output setup, slow / fast                 +0.10 / \-       +1.068 / +0.546  >= 0, aim +0.5
output hold, slow / fast                  \- / -0.214      +0.777 / +2.083  >= 0, aim +0.5
port skew in mode shift, slow             1.209 ns         0.317 ns         <= 1.2 ns, aim 1.0
link_clk port skew, slow                  \-               0.310 ns         <= 0.5 ns
idle power (own check, typical)           17.9%            13.6%            <= 15%, aim 14%
one port (own check, typical)             48.7%            45.5%            <= 50%
full-load standard-cell power             21.41 mW         18.99 mW         \-
flops behind clock gates                  96.6%            97.35%           >= 90%
placed cells                              31,302           30,950           \-
utilization, placed (own) / final         51.3% / 53.9%    51.25% / 53.4%   50% sizing
static drop VDD / VSS at full load        0.14%            0.13% / 0.18%    1.6%
DRC markers, LVS                          0, pass          0, pass          clean
equiv and rtl macro items                 fail (bond pads) pass             pass
mutants, all / control                    26 / 30, 20 / 20 27 / 30, 20 / 20 85%, 70%
========================================= ================ ================ ===================

The own checks passed on the final netlist: the scan shift through eight
chains (six of 760 and two of 759 flops, 1,584 shift cycles), the four-state
reset state, BIST (all eight BIST_RESULT registers zero, STATUS 0x0000000a,
within 43.8 us), gated flops, utilization, TopMetal2 spacing and the power
ratios. The LEF and the slow and fast timing models passed their checks
(largest difference 0.030 ns), and the pad map matched the layout.

4. Worst Paths
==============

The worst setup path of mode func at the slow corner runs from a receive
FIFO's head register into the bank controls of channel B (+0.593 ns). In mode
bist it starts at an SRAM's read data (+0.993 ns). The worst output setup bit
is out_data[19] on the north side, and the worst output hold bit out_data[0]
on the east side. The worst hold overall is a scan hop in mode shift at the
fast corner, from a receive FIFO's dropped-hit counter (+0.121 ns).

5. Not Checked
==============

The SRAM power of the power analysis is an estimate (the Banyoles-TWC Power
document, section 6). The typical-corner timing model is written but not
checked. No test ran the pads at the transistor level.
