.. ----------------------------------------------------------------------------
.. r08_idle_power.rst    Idle power against full load
.. ----------------------------------------------------------------------------

=====================
R10 to R15 Idle Power
=====================

1. Runs
=======

The project's power check runs the bench's idle, one-port and full-load
workloads on the routed netlist with its SPEF at the typical corner. The
following table gives the standard-cell power of each run.

===== ========================================= ========== ========== ========== ======== ========
Run   Change                                    Full (mW)  Idle (mW)  One (mW)   Idle     One port
===== ========================================= ========== ========== ========== ======== ========
R10   first routed layout                       19.6       4.48       10.1       22.9%    51.6%
R13   counter, pointer and capture gating       19.27      3.10       8.91       16.1%    46.2%
R14   receive write-pointer synchronizer gated  18.80      2.87       8.67       15.3%    46.1%
R15   output FIFO synchronizers gated           21.41      3.83       10.42      17.9%    48.7%
===== ========================================= ========== ========== ========== ======== ========

The limits are 15% for idle and 50% for one port at line rate.

2. Cause
========

Flops outside any clock gate fell from 444 to about 180 over these runs, and
96.6% of flops are now gated. Per-instance power at idle in R13 showed the
core clock's root tree (1.34 mW of 3.10 mW) and the receive FIFOs' ungated
synchronizers as the largest items, which the RTL changes removed. R15 then
rose although it gates 20 more flops. Its core root tree holds 199 buffers
at depth 24, 136 of them driving a single load, against 149 in R13, and that
tree alone took 1.99 mW at idle. The tree builder pads the short branches of
the root, which reach 77 ungated flops and 39 unit gates, to the latency of
the gated subtrees. That root tree runs in every cycle whatever the
workload, so it sets the idle figure.

3. Trial
========

A trial of R15's netlist with the tree builder told to leave out the gated
subtrees' insertion delay (build outside the record, not kept) brought idle
to 2.97 mW, 15.1% of 19.62 mW, and one port to 45.7%. The core tree's skew
rose from 0.30 ns to 2.33 ns at the slow corner and the receive tree's to
1.80 ns, and 283 more hold buffers were added, so the change was not kept.

4. Next
=======

Build the core root so that its ungated sinks are not delayed to the gated
subtrees' latency (a bound on the root's insertion, or the ungated sinks on a
branch of their own), and judge it by the idle figure of the power check
before routing.
