.. ----------------------------------------------------------------------------
.. design_review.rst    Review of the architecture plan and its fixes
.. ----------------------------------------------------------------------------

=================================
Banyoles-TWC Design Review Record
=================================

1. Scope
========

The architecture plan was reviewed against the requirements before design
work began. The reviewers worked concrete cases through the plan and recomputed
its budgets, and reported only faults that they could show with a failing case.
A second reading of the plan later added the cases R2-1 to R2-4, and the
protocol model check added CE-1 to CE-5. Each fault was fixed in the plan, the
specification or the RTL, and each row names the test or run that covers it. A
row stays open until that test or run exists and passes on the current design.

Run R15 showed that the output launch of DR-02 could not meet output setup and
hold at both corners, and that the stock core clock tree set the idle power
above its limit (17.9% against 15%). The plan was changed to an inverted
out_clk with a shared centring delay, and to a designed always-on core clock
tree. The changed plan was reviewed in the same way, from the requirements,
the kit's Liberty tables and the figures of run R15 and of the run records on
the output window and on idle power, without running tools. That review
reopened DR-02 and added OUT-1 to OUT-3 (section 3). It also confirmed the
output window of -3.95 to +0.70 ns, the default edges that static timing uses
for an inverted generated clock, and that modes shift and bist see no change
at the output port.

2. Findings
===========

The following table lists every finding of the review of the plan.

===== ======== ============================================ ============================================ ====================================== =================
ID    Severity Failing case                                 Fix                                          Covered by                             State
===== ======== ============================================ ============================================ ====================================== =================
DR-01 high     8 pF on each output exceeds the output pads' sg13g2_IOPadOut30mA on every output, the     sign-off electrical and slack at both  closed
               Liberty capacitance and slew limits at the   board load stays at 8 pF, and the pads'      corners; integration notes
               slow corner, so all 27 outputs fail.         outside pins are held to their characterized
                                                            table range.
DR-02 high     Same-edge forwarding with matched data and   No delay cells in the data paths, and an     sign-off output_setup and output_hold  closed, R20:
               clock paths leaves only clock-to-output of   equal output mux on every output. out_clk is on out_data and out_valid, modes func  output setup
               lag, so the 1.0 ns receiver hold fails.      the transmit clock inverted, with one shared and bist, slow and fast corners        +1.068 ns slow,
               Reopened after run R15: with five            centring delay, three dlygate4sd3_1 after                                           +0.546 ns fast;
               dlygate4sd3_1 cells between each output      a NOR gate, so it rises half a period                                               hold +0.777 ns
               register and its pad, output hold was -0.214 after the word changes and the lag window is                                        slow, +2.083 ns
               ns at the fast corner on 17 of 26 outputs.   -3.95 to +0.70 ns (specification 4.2 and                                            fast
               The chain delay doubles from the fast to the 14.4).
               slow corner, which left about 0.1 ns between
               setup and hold, so no count of cells fits
               both corners.
DR-03 high     BIST started during traffic collides with an BIST is a drained mode (specification 12.3), bench run test=bist; BIST simulation   closed
               access in the cycle around A_BIST_EN, and    and the last march element writes zeros,     on the final netlist
               leaves March data as coefficients.           giving the identity correction.
DR-04 high     A reset of one domain clears logic of a      Shared blocks use the RUN, STOP and CLEAR    bench run test=resets; gate simulation closed
               running domain at an arbitrary moment and    handshake (specification 11.2), and the      from random starts
               tears an update or an output word.           update engine works from its own copy and
                                                            completes.
DR-05 medium   A hit one pick behind a reference hit of its The group phase is read and written in stage bench run test=updates with reference  closed
               group uses the old or the new phase          6, so a hit sees every reference hit picked  and same-group hits back to back, with
               depending on ring traffic.                   before it.                                   and without a lock between them
DR-06 medium   Latency counted from the receive FIFO write  Latency of 3 crossing and head cycles plus 8 bench run test=latency against the     closed
               is 11 to 12 cycles, not the planned 8.       lane cycles, 12 at worst, and a derived pin  bound of specification section 9
                                                            bound.
DR-07 medium   Link-domain counters read across a carry     Gray-coded saturating counters with two-flop sign-off crossings; bench runs         closed
               return torn values, and hits refused during  synchronizers, and refused hits counted on   test=errors and test=resets
               a core reset are not counted.                the link side.
DR-08 medium   A_BIST_CLK on its own net makes BIST reads   A_BIST_CLK on the same gated clock net as    sign-off slack in mode bist; netlist   closed
               untimed against A_CLK's arrival.             A_CLK.                                       shows one net
DR-09 medium   Channels A and B would carry about 356 of    Banks selected inside each channel, shared   global route without overflow,         closed
               380 tracks, plus SRAM input hold delays.     write data, merged addresses and BIST        congestion map in the run record
                                                            pattern wires.
R2-1  high     core_rst_n falling between the two writes of Core reset is asserted synchronously after a bench run test=resets (core reset      closed
               an update keeps one new and one old segment, quiesce that completes a started update and  swept across update frames, segments
               and an asynchronous clear near the clock     drops every A_MEN for a cycle (specification checked by hits); assertion in the RTL
               edge disturbs SRAM inputs during an access.  11.3).                                       that the second write always follows
R2-2  medium   A link reset flushes the output FIFO while   Credit counts lane hits and the output FIFO  bench run test=resets (several link    closed
               credits are out, so credits are lost and the level as the core half sees it, which is     resets under load, throughput
               merger can stop for good.                    zero while the half is stopped or cleared.   restored)
R2-3  medium   Clearing a mailbox toggle in reset reads as  Both halves follow the RUN, STOP and CLEAR   mailbox model check; bench run         closed
               an acknowledge or a new request on the other handshake, so toggles clear only while the   test=resets (core and ring resets
               side.                                        other half ignores them, and held data has   around command frames)
                                                            no reset.
R2-4  medium   RX_DEPTH of 20 gives a pointer range that is RX_DEPTH is 8, 16 or 32, and any other value elaboration test of the receive FIFO   closed
               not a power of two, so the Gray code changes fails elaboration.                           at depths 16 and 20
               three bits at the wrap.
CE-1  high     A ring reset soon after both halves leave    Nothing is cleared while the own reset holds mailbox model check; mailbox unit      closed
               CLEAR lets the ring half clear its request   STOP, and STOP holds for the first edge      bench case CE-1
               toggle from a stale view of the core half.   after the release.
CE-2  high     The same with a core reset clears the core   As CE-1.                                     mailbox model check; mailbox unit      closed
               half's acknowledge toggle while the ring                                                  bench case CE-2
               half runs.
CE-3  medium   Two state steps of one half between two      LEAVE waits until the other half has left    mailbox model check with per-bit       closed
               samples of the other read as STOP and abort  CLEAR, so a half never takes two steps       synchronizer delays (passes); no bench
               a command that then runs.                    between two samples.                         case, because simulation never
                                                                                                         resolves a bit late
CE-4  medium   A reset shorter than the synchronizers is    Each reset lasts at least 1.0 us             model variant without the minimum      closed
               missed by the other half, which then runs    (specification 11.5).                        length, which must fail
               while this half clears.
CE-5  high     A half showed CLEAR one edge before          The block is cleared on the edge that enters mailbox model check; mailbox unit      closed
               clearing, so a second ring reset one ring    CLEAR.                                       bench case CE-5
               cycle after the first left a stale request
               and the last command ran twice.
===== ======== ============================================ ============================================ ====================================== =================


3. Output Launch and Clock Tree Change
======================================

The following table lists the findings of the review of the change after run
R15. Each row stays open until the run that covers it has passed on a layout
with the change.

===== ======== ============================================ ============================================ ====================================== =================
ID    Severity Failing case                                 Fix                                          Covered by                             State
===== ======== ============================================ ============================================ ====================================== =================
OUT-1 high     The first centring delay (about 2 ns at      The delay is sized so that slow setup equals sign-off output_setup and output_hold  closed, R20:
               slow) ignored that the inverted out_clk      slow hold. Two dlygate4sd3_1 left            in func and bist, slow and fast, each  +0.546 ns at
               starts from the falling edge of link_clk,    setup at 0.53 ns against 1.45 ns of hold     at least +0.5 ns with the duty-cycle   least; out_clk
               which the input pad passes 0.58 ns more      (R16), so three are used. The                bound in the constraints; path report  path in
               slowly at slow. Slow hold became the limit   specification bounds link_clk at 45% to 55%  of out_clk in the run record           r10_output_clock
               at 1.08 ns, and a 55% duty cycle with a 1.5  high time with the edge of an sg13g2_buf_8
               ns input edge took 1.19 ns more, leaving     driver, and the constraints time the falling
               -0.11 ns.                                    edge at those bounds.
OUT-2 high     Ungated sinks on short branches of the trunk One shared delay at the head of each ungated sign-off clocks port_skew in mode      closed: 0.623 ns
               sit about 2 ns from the mean arrival (core   branch brings those flops within about 0.6   shift at every corner, at most 1.0 ns, at the tree
               skew 2.33 ns in the trial on the R15         ns of the gated flops at slow, and port skew checked on the built tree before       stage (R17),
               netlist). In mode shift every flop is a port in mode shift is checked on the built tree   routing                                0.317 ns routed
               register, so port skew exceeds the 1.2 ns    before routing.                                                                     (R20)
               limit by about 0.8 ns.
OUT-3 medium   A cut g in the gated subtrees lowers only    Flops that remain ungated are gated where    the project's power check at idle and  closed, R20:
               full-load power and raises the idle ratio.   their function allows, for example status    one port, at the clock-tree stage and  idle 13.6%, one
               From R15 the idle limit needs an always-on   synchronizers clocked only while a ring read on the final layout                    port 45.5%;
               cut a >= 0.73 mW + 0.18 g. The trial tree    of them is pending. The tree is accepted                                            tree stage 9.7%
               gave a = 0.86 mW and g = 0.93 mW (15.1%),    only when the power check before routing                                            (R17); no flop
               and the branch delays of OUT-2 add about 0.1 shows idle at most 15%.                                                             was regated
               mW always on (15.6%).
===== ======== ============================================ ============================================ ====================================== =================


4. Mutant Survivors
===================

The mutant check of release 1.0 kept three survivors. Each was answered from
the specification's behaviour, and the following table lists the outcome and
the one question about the specification that the work raised. MU-2 and MU-3
stayed until release 1.2, which settled them by miters and a bench check
(specification, section 17). Release 1.3 moved the edge at which the link
domain enters reset, and the bench check moved with it, so it catches MU-2
and MU-3 again. MU-4 and MU-5 are the two survivors of release 1.3's draw.

===== ======== ============================================ ============================================ ====================================== =================
ID    Severity Failing case                                 Fix                                          Covered by                             State
===== ======== ============================================ ============================================ ====================================== =================
MU-1  low      other_stopping of the mailbox's core-side    Specification 11.1 states that other clocks  bench run test=resets; the mutant      closed, R22
               bridge stuck at 0 changed no run: no run     may stop during a reset. The resets run now  check catches the mutant
               left the core half in RUN while the ring     ends by holding core_clk low through a ring
               half was already in STOP without a request.  reset, then reads CONTROL and ID.
MU-2  low      settled_safe of receive FIFO 2 stuck at 1    Release 1.2: a miter of the FIFO against the bench run test=resets; the mutant      closed, R32
               admits samples outside RUN.                  mutant found a difference at its outputs     check catches the mutant
                                                            (make mutant-proofs). The resets run now
                                                            drives the same beats into all ports around
                                                            a link reset and compares RX_MALFORMED0 to
                                                            2.
MU-3  low      count_toggle of receive FIFO 1 never reset.  As MU-2: the miter keeps a count that lands  bench run test=resets; the mutant      closed, R32
                                                            on the link edge at which the link reset     check catches the mutant
                                                            asserts.
MU-4  low      Release 1.3: the receive synchronizer's      The bench starts from known values, where    own reset-start (link and all cases);  closed by own
               first stage never reset. The link domain     the mutant only moves the reset by one edge  make test (reset-mutant-cases) kills   tests; survives
               then enters reset on the second edge.        with no effect at the pins. The random       a netlist copy with the clear tied off the bench
                                                            start shows it: the link reset must be low
                                                            from the first edge.
MU-5  low      Release 1.3: elapsed[0] stuck at 0 in the    Equivalent in two-state simulation, because  own reset-x; make test                 closed by own
               hold of the core reset. The hold is then     the update engine leaves WRITE_FIRST on the  (reset-mutant-cases) kills a netlist   tests; survives
               bounded only by the update engine.           next edge from any state. From all X the     copy with the bound removed            the bench
                                                            hold stays unknown, which the four-state
                                                            start catches.
RX-1  low      After a core reset the held copy of          Specification 8.3 states it. The RTL is      no bench run reads the counters        open, documented
               RX_DROPPED is zero. A link reset that keeps  frozen.                                      during a link reset
               the receive FIFO's core half out of RUN
               then lets a read return zero while the
               counter holds the hits refused during the
               core reset, which 8.3 did not allow.
===== ======== ============================================ ============================================ ====================================== =================


5. Clock Trees of Release 1.1
=============================

The clock plan of release 1.1 (specification, sections 10.1, 12.2, 13 and 14)
was reviewed before the trees were built, from the requirements and the plan
alone, with cell figures from the kit's Liberty tables and without running
tools. The review worked four cases through the plan: port skew in mode
shift, hold on scan hops between gated subtrees, output timing against the
forwarded clock, and idle power. Its figures are hand estimates, some on
assumptions that the netlist does not bear out (300 ungated core flops
against 77). The following table lists its findings and the run that covers
each. Run R30 is the release run of 1.1, whose layout is that of R29.

===== ======== ============================================ ============================================ ====================================== =================
ID    Severity Failing case                                 Fix                                          Covered by                             State
===== ======== ============================================ ============================================ ====================================== =================
CT-1  medium   Port skew in mode shift: the windows allow   The windows are stated once (specification   sign-off clocks port_skew in mode      closed, R30:
               up to 0.62 ns from the mean on one root, and 14.3); the mux domains are matched to the    shift at every corner                  0.510 ns at slow
               the mux rule has no upper bound.             core mean from below, a test input gets at
                                                            most twelve delay cells.
CT-2  low      The test routes to the mux test inputs run   None in 1.1: gating the route would add a    project power check at idle            open, listed
               in mode func too (estimated 0.2 mW at        cell on a clock path that the netlist lacks.
               idle).                                       Their delay cells are counted at idle.
CT-3  medium   Scan hops between units and from ungated     Hold is repaired at every stage, padding     sign-off slack hold in mode shift at   closed, R30:
               branches need about one delay cell each;     only the ends that miss the margin. Chain    every corner; hold buffers by stage in +0.081 ns;
               the plan gives no chain order and no count.  order is unchanged (by place).               the run record                         3,583 buffers
CT-4  medium   The lag of the output registers behind the   The receive and transmit roots are balanced  sign-off output_setup and output_hold  closed, R30:
               out_valid leaf may lie from -0.6 to +0.6     within 0.1 ns and their trees matched, so    in func and bist, slow and fast        +0.568 ns at
               ns, and below -0.51 ns hold at slow fails.   out_valid and out_data sit together.                                                least
CT-5  low      The last centring delay cell drives the      None: the cell and the pad are as in 1.0.1.  sign-off electrical (Liberty limits);  open, documented
               out_clk pad input at about 198 ps at         The sign-off's 150 ps limit applies to the   the clock-pin slew check covers the
               typical, over 150 ps.                        registers' clock pins.                       6,078 register clock pins
CT-6  low      The estimate table of 14.4 reproduces only   The text now says what the estimate leaves   review of the text                     closed
               without the output pads.                     out.
CT-7  low      The link_clk edge and duty-cycle bounds do   None in 1.1. The integration notes state     none                                   open, documented
               not appear in the requirements.              them for the front-end ASIC.
CT-8  high     Idle power: each ungated flop costs about    Trunks of buf_4, branches of buf_2, one      project power check, routed netlist    closed, R30:
               5 uW with its branch, and 15% allows about   shared delay per root, delay cells behind    with parasitics                        idle 13.9%
               110 ungated core flops.                      the gates; 77 core flops are ungated.
CT-9  low      No one-port estimate.                        Measured instead.                            project power check                    closed, R30:
                                                                                                                                                45.6%
CT-10 high     0.35 ns at gates and buffers is about        0.20 ns at flops, gates and SRAM pins and    sign-off clocks slew at typical        closed, R30:
               0.23 ns at typical, over the 150 ps limit.   0.25 ns at buffers, at slow; flop groups                                            128.8 ps
                                                            wider than 400 um are halved.
CT-11 high     The receive tree's insertion exceeds the     Hit input hold is repaired once, on routed   sign-off slack setup and hold in       closed, R30
               input hold budget at slow.                   wires in mode shift, under a maximum delay   every mode and corner
                                                            for the mode func setup bound, with a
                                                            buffer on each input load.
CT-12 medium   Gates are clocked 1.1 to 1.5 ns before their None beyond the tree: every enable path is   sign-off slack (gating checks) in      closed, R30
               flops, which the enable paths must absorb.   timed by the sign-off's gating checks.       every mode and corner
CT-13 low      Trunk buffers at tile centres fall inside    Legalization moves them off the macros.      sign-off placement and routing         closed, R30
               the macro column.
CT-14 medium   The windows are met on placement estimates   The receive and transmit trees are matched   sign-off clocks port_skew in func;     partly closed:
               and not measured after routing.              again on the global-route estimate. The      routed skew per tree in the run        core skew 0.98 ns
                                                            other windows are reported routed, not       record                                 routed at slow
                                                            corrected.
CT-15 low      Every clock gate, the bank gates included,   Release 1.2 gates A_MEN and A_BIST_MEN with  own scan simulation on the final       closed, R32: no
               opens while scan_en is high, so the SRAMs    scan_en at the macro pins, on spare cells in netlist; scan-sram-cases on the 1.1    enabled edge of
               run during shift with enables from scan      the metal layers (specification 12.2 and     netlist                                12,672 (1.1:
               flops.                                       14.7). The clocks still run.                                                        6,103)
CT-16 low      The plan leaves out what a rebuild needs:    Specification 14.3 gives the cells, limits,  review of the text                     closed
               cells, limits, windows and steps.            windows and order of the steps.
CT-17 low      The die side in 14.1 adds up to 2,403 um,    The text gives the corner snapped to the     review of the text                     closed
               not 2,407 um.                                row grid and the rounding.
===== ======== ============================================ ============================================ ====================================== =================


6. Metal-Only Change of Release 1.2
===================================

The plan of the change (integration notes, section 12) was reviewed from the
requirements, the specification and the plan with its change list alone,
before the results of the change were known, and without running tools. The
review worked eight cases through it: full load in mode func, BIST entry and
exit, shift with random loads, a capture cycle, a core reset in test mode,
setup at slow on the slowest changed enable path, hold at fast on the new
nets, and the frozen comparison. The following table lists its findings and
the run that covers each. Run R32 is the release run of 1.2, and make
eco-paths times the layouts of R30 and R32 on the flow's extraction.

===== ======== ============================================ ============================================ ====================================== =================
ID    Severity Failing case                                 Fix                                          Covered by                             State
===== ======== ============================================ ============================================ ====================================== =================
EC-1  low      Full load: the gates pass the enables with   None needed. The power workloads are run     sign-off gatesim and bench; project    closed, R32
               scan_en low, but the plan does not say that  again on the final netlist.                  power check
               the power figures are measured again.
EC-2  medium   BIST entry and exit: the enables gain delay  The specification says that BIST runs with   make eco-paths in mode bist at both    closed at slow in
               against A_BIST_EN, which has no timing arc,  scan_en low, where the gates pass the        corners; own BIST simulation on the    R33 and R34: worst
               and mode bist timing is not given.           enables. The A_BIST_EN nets are untouched.   final netlist; own-bist-enable at      3.186 ns (coef1),
                                                            The assertion a_enable_changes_quietly       slow on the change's final netlist     margin +12.970 ns,
                                                            keeps A_BIST_MEN low in the cycle of a BIST  and parasitics                         hold margin
                                                            enable change and in the one before. Neither                                        +8.314 ns
                                                            enable passes a register, so A_BIST_EN must
                                                            settle at the macro within two periods less
                                                            the uncertainty and the largest A_MEN or
                                                            A_BIST_MEN setup (16.155 ns at slow).
EC-3  medium   Shift with random loads depends on the       Both ports' enables are gated, so the        own scan simulation from unknown       closed in 1.3.1:
               macro's multiplexer with A_BIST_EN toggling, multiplexer sees two lows. The scan          flops, every shift edge; timed scan,   scan, BIST and
               and on unknown flops before shift.           simulation counts unknown enables as         BIST, reset and traffic runs at slow   traffic pass at
                                                            failures too.                                and fast on the final netlist of 1.3   both corners
EC-4  medium   A capture cycle enables the SRAMs as the     Specification 12.2 and the integration notes review of the text                     closed,
               captured state decodes, so a scan test may   say so, and that the banks are reloaded or                                          documented
               write any bank.                              tested after a scan test.
EC-5  low      A core reset in test mode acts directly, and The reset pins change only with the scan     review of the text; own reset-state    closed,
               an update's second write may be lost.        clock stopped (integration notes, 7), and    simulation                             documented
                                                            the write guarantee holds in mode func only.
EC-6  low      Setup at slow on the slowest changed path is Measured after routing.                      make eco-paths; sign-off slack and     closed: coef2
               only estimated (+1.0 ns).                                                                 electrical                             A_MEN +1.232 ns
EC-7  high     Hold from scan_en through the group buffers  Timed in mode shift at both corners.         make eco-paths; sign-off slack hold in closed: +3.028 ns
               to the macro pins in mode shift is not                                                    mode shift                             at least
               checked.
EC-8  low      Hold behind the three shared enable nets,    None needed.                                 sign-off slack and electrical          closed, R32
               and the slew of the five tapped leaves, are
               not given.
EC-9  medium   The frozen comparison admits the touched     The admitted nets are listed by name, the    sign-off frozen; make spares; own      closed, R32
               nets without checking their connections, and spare check follows the change list, and the base-layers
               a DEF comparison cannot see the masks.       GDS is compared layer by layer.
EC-10 medium   The start rests on a deterministic rebuild   The rebuilt DEF matches that of R28 to R30,  ECO stage start check; own base-layers closed
               of 1.1, and a DEF match does not tie it to   and the base layers are compared with the
               the masks.                                   rebuilt 1.1 GDS.
EC-11 medium   The plan does not say how the change is      Section 12.4 of the integration notes lists  review of the text                     closed
               verified.                                    the runs and their pass criteria.
EC-12 medium   RTL gating at the source would differ from   The RTL gates the macro pin connections      sign-off equiv and rtl; make           closed, the proof
               the layout on the shared nets' other loads,  alone (specification 12.2). Shift is covered equivalence-final; own scan            covers func only
               and a proof with scan_en at 0 says nothing   by the scan simulation and the bench.        simulation; bench test_mode
               about shift.
EC-13 low      Group 40 stands 180 um from coef3, beyond    Kept: both nets meet the slew limit, with    sign-off electrical; make eco-paths    closed
               the 150 um that the spares were sized for.   245 and 232 um of wire and +4.767 ns of
                                                            setup.
EC-14 low      The documents disagree on which nets take a  Sections 12.2 and 14.7 corrected.            review of the text                     closed
               mux and where the gates stand.
EC-15 low      The change list does not name the leaves and Each row names its start net, and the stage  ECO stage, seen stopping on a wrong    closed
               nets that its queries pick.                  and the spare check stop on another.         name
EC-16 medium   test_mode falls with the resets low before   Release 1.3: each pad clears its             release 1.3: own reset-start (100      closed in 1.3
               core_clk has run seven capture cycles in     synchronizer's first stage, the core reset   random starts per case), own reset-x,  (section 7);
               reset. The domains then take their resets    register takes the request on the first      own reset-transfer, bench run          open in 1.1 and
               from their synchronizers and from the core   edge, and in test mode the pads clear the    test=test_mode with no edge in reset;  1.2, listed
               reset sequence, whose flops have no reset    registers that drive the domain resets.      releases 1.1 and 1.2 fail the same
               and can still hold 1, so they leave reset    Releases 1.1 and 1.2 are frozen, so the      tests (test_mode run; random start on
               with their pins low, the core for up to      defect stays listed for them.                release 1.2's netlist)
               seven edges. After a march on the scan clock
               the check a_enable_changes_quietly fails on
               the first functional edge. Resets that fall
               with test_mode let a scan load enable and
               write SRAMs, and a power-up from arbitrary
               register values fails the same checks.
===== ======== ============================================ ============================================ ====================================== =================

7. Reset Change of Release 1.3
==============================

The plan of the reset change (finding EC-16) was reviewed from the
requirements, the specification and the plan alone, before any run of the
change. The review worked power-up with the clocks stopped and running, each
reset alone in mid-traffic (a core reset in each cycle of an update among
them), all resets together, the entry into test mode and the exit with no
edge in reset, scan shift and capture, BIST in mid-march, and the timing of
the new arcs. The first random-start runs of the revised plan added RS-8, and
the first sign-off run of the change RS-9. The following table lists the
findings and the run that covers each.

===== ======== ============================================ ============================================ ====================================== =================
ID    Severity Failing case                                 Fix                                          Covered by                             State
===== ======== ============================================ ============================================ ====================================== =================
RS-1  high     All-X start: the pad held the request count  The count has no reset and settles within    own-reset-x (four-state start)         closed
               in reset, so the hold of the core reset      two edges; the hold is bounded by its
               stayed unknown and the core was released     first stage.
               without a clear.
RS-2  high     A core reset in mid-march cleared A_BIST_EN  The last access is sampled at e1, and the    own-reset-clear at slow and fast;      closed
               and A_BIST_MEN together, outside the order   reset after e1 clears both; every SRAM pin,  own-reset-start
               of the BIST section, with nothing timing it. A_BIST_EN included, is timed to change
                                                            after the macro's hold for e1.
RS-3  medium   A combinational hold in the reset tree path  The hold enters through the D pin of the     sign-off slack (recovery, removal);    closed
               could pulse the core reset, and its loop     core reset register, so the tree is driven   own-reset-start
               needed a disabled arc.                       by a register and has no loop.
RS-4  medium   The sequence held in reset by the pad would  The sequence runs during the pulse as in     bench run test=resets (first accesses) closed
               move the release and the first accesses.     release 1.1, so the release edge and the
                                                            first-access table are unchanged.
RS-5  medium   core_rst_n, treated as asynchronous, reached core_rst_n is an input of core_clk, 4.0 to   sign-off slack and sdc                 closed
               the quiesce and reset registers within one   8.0 ns after the edge, timed for setup,
               cycle with no hold or removal check.         hold, recovery and removal.
RS-6  medium   An asynchronous clear of the link and ring   The pad clears the first stage only, so the  reset_transfer runs (out_valid,        closed
               domains changed out_valid and ring_out       domain reset comes from the second stage on  ring_out, mailbox and FIFO cuts)
               mid-cycle and could tear a mailbox command   the next edge, as in release 1.1.
               or a FIFO entry.
RS-7  low      test_mode falling before the pads lets a     The order scan_en, resets, test_mode stays   bench run test=test_mode (exit with    closed
               domain run from the scan load.               required; the seven edges in reset are no    no edge in reset)
                                                            longer needed.
RS-8  high     From a random start, a hold taken from the   The hold is taken only when the update       own-reset-start, 100 starts per case   closed
               update's write pair or the BIST enable let   engine is in WRITE_FIRST with a coefficient
               stale enables write or read SRAMs at e2 (10  write pending and the BIST enable low, so a
               of 100 starts).                              second write follows; BIST is cleared at e1.
RS-9  medium   The core reset pad's two synchronizer        The window starts at 4.0 ns, and the two     sign-off clocks and slack              closed
               stages stand 0.60 ns after the core tree's   registers are listed as clocked apart, with
               mean, over the port-register bound, and      their own timing passing; the frozen tree
               missed removal at slow with a 2.5 ns         cannot be rebalanced by metal alone.
               minimum.
===== ======== ============================================ ============================================ ====================================== =================

8. Timed Simulations of Release 1.3.1
=====================================

Release 1.3.1 simulates the final netlist of release 1.3 with the delays of
the sign-off extraction at slow and fast (specification, section 12.4). The
scan, BIST and traffic runs pass at both corners, and close EC-3. The reset
runs found two properties of the reset assertion that the sign-off's timing
does not see, because it leaves the clear arcs of the flops out. A query with
those arcs timed finds their endpoints. Both need a change of the logic, which
a release on the layout of 1.3 cannot make, so both stay open for release 1.3
and the reset runs that meet them end OPEN. Release 1.4 makes that change
(section 9).

===== ======== ============================================ ============================================ ====================================== =================
ID    Severity Failing case                                 Fix                                          Covered by                             State
===== ======== ============================================ ============================================ ====================================== =================
TS-1  medium   A core reset in mid-traffic: the clears that None on the layout of 1.3. A later change    timed reset runs core, window4,        open in 1.3,
               the core reset register launches at e1 reach could first hold the enables low for one     window8 and phases at slow; the query  whose runs end
               633 endpoints after their setup for e2 at    edge, then clear, or time the clear arcs. At of the listed stages with clear arcs   OPEN at slow;
               slow (worst -3.554 ns, a bank clock gate),   fast the same paths hold.                    timed                                  closed in 1.4
               A_MEN and A_ADDR of every SRAM among them.                                                                                       (section 9)
               The timed runs fired setup at head_hit[20]
               and [27] of receive FIFO 1 and at its valid
               clock gate, short by 11 to 75 ps.
TS-2  low      A link or ring pad that falls just before an None on the layout of 1.3. The domain ends   timed reset run phases at slow; the    open in 1.3,
               edge changes the first synchronizer stage    in reset at that edge or the next, and the   reset run's edge count accepts the     whose run ends
               inside the second stage's setup window, so   release passes through both stages. A later  second edge and counts it apart        OPEN at slow;
               the second stage, which drives the domain    change could clear both stages.                                                     closed in 1.4
               reset, samples a changing value (fired twice                                                                                     (section 9)
               in the nine link resets of one run).
===== ======== ============================================ ============================================ ====================================== =================

9. Reset Assertion Change of Release 1.4
========================================

Release 1.4 corrects TS-1 and TS-2 by a functional change on the routed
layout of release 1.3. Its scope was reviewed first, from the specification's
sections 10 to 14, the review table of section 8 and the query that finds the
endpoints, against the RTL, the mode constraints and the kit's flop model,
without running tools. That review found five faults in the first scope, each
corrected before the plan was written (SC-1 to SC-5). The plan was then
reviewed from the specification's sections 10 to 14 and the plan alone. That
review worked a core reset in mid-traffic with an update's first write
sampled at e1 (the fall 8.0 ns after e0) and with the fall 4.0 ns after e0, a
core reset during a BIST march, each reset in every cycle of a transfer
through each shared block, the exit from test mode with a pad low, the first
access after each reset, a scan capture with a scan load in the reset
registers, the new synchronizer edges, the query's classes and exceptions,
and the timing of the new enable term. The plan held on each of these cases,
and the review found the faults RV-1 to RV-7. The two tables below list the
findings and the run that covers each. The runs are those of the first
sign-off of release 1.4, R38, which its release run R40 repeated.

===== ======== ============================================ ============================================ ====================================== =================
ID    Severity Failing case                                 Fix                                          Covered by                             State
===== ======== ============================================ ============================================ ====================================== =================
SC-1  high     A fix that let unreset pointers and toggles  Every register that another clock reads,     clear query class 4 at zero, slow and  closed in 1.4
               take a changing value at the edge after the  with or without a reset, sees no clear       fast, func and func_march
               clears: the core's clears reach the mailbox  inside its window. Only FIFO words and
               while a response is stored, the unreset      pipeline data may remain, each group with an
               acknowledge toggle flips while the held      assertion on its reader's state. The mailbox
               response keeps the previous answer, and the  command and response gates are held closed.
               ring half returns the previous command's
               data instead of status 2.
SC-2  high     A rule of no SRAM write after the fall       The SRAM rule of section 11.5: accesses at   timed reset run first_write at slow    closed in 1.4
               blocks an update's first write at e1 when    e1 follow from the state before e1, and from and fast
               core_rst_n falls 8.0 ns after e0, while the  e2 on only the due second write is enabled;
               due second write still happens at e2, so the the memory gates close from the edge after
               channel mixes old and new words.             the clear, which is e3 in that case.
SC-3  medium   A static timer passes clocks through clock   A group held off at an edge by a timed term  clear query report of exceptions,      closed in 1.4
               gates whatever their enables, so the clear   leaves the one-cycle check only by a named   their terms and two-cycle slacks at
               paths of a group held off by a timed term    exception with its reason and term, and its  slow and fast
               are reported, and a rule of counting only    clear paths are timed as two-cycle paths.
               endpoints sampled while open cannot be       The term's own path stays one-cycle. No case
               computed. The query also timed setup only.   is set on a reset. The query times setup and
                                                            hold.
SC-4  medium   The mode files hold the BIST enable register The query also runs in func without that     clear query in func_march; own-reset-  closed in 1.4
               constant, so a core reset during a march is  case. own-reset-clear times the term to      clear; timed reset run march
               never timed, and no timed run resets the     every memory gate for the edge after the
               core in a march.                             clear and A_BIST_EN and A_BIST_MEN to the
                                                            edge after that. A timed reset run falls
                                                            during a march.
SC-5  medium   The kit's scan flop model checks D at every  Such registers are their own class (7),      timed runs' firings by class; clear    closed in 1.4
               edge whatever RESET_B holds, so a correct    found by the query and listed for the timed  query class 7
               fix fails its timed runs on registers that   runs with their check kind.
               the same reset holds cleared.
===== ======== ============================================ ============================================ ====================================== =================

The following table lists the findings of the review of the plan.

===== ======== ============================================ ============================================ ====================================== =================
ID    Severity Failing case                                 Fix                                          Covered by                             State
===== ======== ============================================ ============================================ ====================================== =================
RV-1  high     The plan's output register fix removed four  The output data registers take the transmit  clear query class 3 at zero, slow and  closed in 1.4
               buffer stages of the transmit reset, about   test clear alone, so out_data keeps its last fast; reset tests of out_data in a
               1.2 ns, but out_data[23] was 2.009 ns late   word through a link reset while out_valid,   link reset
               at slow behind 13 stages along the north     whose clear meets the window, is low. The
               edge, and nine bits were late at fast by     interface and section 11.4 say so.
               estimate.
RV-2  medium   The AND in each gate's enable path had no    Each AND goes to the spare group with the    sign-off setup at slow in func, bist   closed in 1.4
               setup budget: the channel b control gate had shortest enable wire, counting the old       and shift on the GATE pins
               0.428 ns in release 1.3, and no AND was free driver's part twice, so it stands beside a
               beside it.                                   far driver; the channel c control gate also
                                                            takes a spare buffer beside its driver.
                                                            Every gate's slack is listed before and
                                                            after.
RV-3  low      Nothing timed the path from core_rst_n       The clear query starts also at core_rst_n,   clear query line for core_rst_n at     closed in 1.4
               through the core synchronizer's clears to    for setup at e1 and hold at e0.              slow and fast
               the core reset logic, which decides whether
               the hold acts at e1.
RV-4  low      The TS-2 rule, applied to every domain reset The rule applies to exactly the three        clear query TS-2 count of zero over    closed in 1.4
               driver, fails or is undefined on the core    synchronizer second stages; the core         three second stages
               reset register, whose data comes from logic  register is covered by RV-3.
               behind a synchronizer that the pad clears by
               design.
RV-5  low      Three query definitions did not compute: a   Class 7 follows the reset driver's fan-out   clear query report of its definitions  closed in 1.4
               literal same-net test for class 7, a group   through buffers, inverters, the test mux and and of that count
               clocked by a gate without its sub-gates, and the AND cells; a group covers the gate's
               class 7 before class 4 assumed safe.         whole fan-out through sub-gates; every
                                                            register in classes 7 and 4 must be read in
                                                            other clocks only by listed first stages.
RV-6  low      Reader assertions were planned only for      Every class 6 group that the query lists     clear query class 6 count              closed in 1.4
               class 6 groups that a timed run happens to   gets a reader assertion, seen to fail once.
               hit.
RV-7  low      The text changes were incomplete, and the    Sections 10.2, 11.1, 11.3, 11.4, 11.5, 12.3  reset tests written from the changed   closed in 1.4
               plan said that CLEAR clears the receive      and 12.4 and the interface and integration   text
               FIFO's write pointer synchronizer, which the notes change for both findings, and the
               core reset clears.                           statement is corrected.
===== ======== ============================================ ============================================ ====================================== =================

10. Receive Counter Change of Release 1.5
=========================================

A bench case written from the specification's sections 8.3 and 11.4 found the
fault RC-1 in release 1.4: a core reset that outlasts a link reset, with hits
refused after the link reset has ended, left RX_DROPPED and RX_MALFORMED at
zero. Release 1.5 corrects it on the routed layout of release 1.4. The change
was then reviewed from the specification's sections 3, 8.3, 10.2 and 11, the
patched RTL and the stage script, by reviewers with no part in it, on a unit
bench of link_rx and the receive FIFO at RX_DEPTH 32 and on the final
netlist. That review worked the failing case of RC-1, a core reset alone, a
link reset alone with beats from the first edge after the release, a second
link reset while the link half waits in CLEAR, a link reset during LEAVE, both
resets with the core released first, 24 gaps and phases between the last
refused hit and the core release, line-rate traffic across the core release
at eight phases, and every update of the core's held copy against the values
that the counters had held. The change held on each, with no torn sample, one
clear per link reset, and no other register that accumulates events and is
cleared on a CLEAR condition. Each port's new cells match the RTL term over
all 128 states of their inputs, the new term is a path of link_clk alone, and
no crossing is added. The review found the faults RC-2 to RC-5 in the text
and in the stage's checks. The following table lists the findings and the run
that covers each.

===== ======== ============================================ ============================================ ====================================== =================
ID    Severity Failing case                                 Fix                                          Covered by                             State
===== ======== ============================================ ============================================ ====================================== =================
RC-1  high     link_rst_n falls, core_rst_n falls 11 ns     The link half clears the counters only on    bench resets run (nine hits per port,  closed in 1.5,
               later, link_rst_n rises 1.14 us later with   the edge that enters CLEAR after its own     three malformed frames, both orders of open in 1.1 to 1.4
               core_rst_n low, and nine hits per port       reset, and counts on every later edge in     the falls); make receive-counts-case
               arrive before core_rst_n rises: RX_DROPPED0  CLEAR (specification, section 11.2).        fails on release 1.4
               to 2 read 0, not 9, because the link half
               clears its counters on every edge while it
               waits in CLEAR for the core half.
RC-2  low      core_clk stopped through a link reset and    None in the logic: clearing earlier would    integration notes, known limitations   documented
               still stopped when link_rst_n rises: the     let a core half still in RUN take a torn
               link half waits in STOP, and the hits it     sample. The specification, the interface
               refuses then are cleared at its entry into   and the integration notes bound the
               CLEAR when the clock returns (4 refused,     promise to a running core_clk.
               RX_DROPPED 0, as in release 1.4).
RC-3  low      A link reset whose rise lands in the         Section 11.5, the interface and the          text                                   closed in 1.5
               synchronizer's setup window releases the     integration notes say that a hit at the
               domain at the third edge, so a hit whose     third edge may be ignored.
               first beat is at that edge is neither
               written nor counted, against a text that
               promised accept or count from the third
               edge.
RC-4  low      The text said that releases 1.1 to 1.4       Corrected to after the half's own reset.     text                                   closed in 1.5
               clear the counters on every edge in CLEAR;
               after a core reset alone they keep them.
RC-5  low      The stage took the NAND of own_reset_seen    The stage also requires the NAND's other     counter stage log; make                closed in 1.5
               that reaches only the counters without       input to come from logic that reads the      equivalence-counts
               checking its other input, so only the        port's state registers; the equivalence
               equivalence check would find a wrong net.    check stays the proof.
===== ======== ============================================ ============================================ ====================================== =================
