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

2. Findings
===========

The following table lists every finding of the review.

===== ===================== ============================================================================================== ============================================================================================= ==================================================== ======
ID    Severity Failing case                                                                                                Fix                                                                                           Covered by                                           State
===== ===================== ============================================================================================== ============================================================================================= ==================================================== ======
DR-01 high                  8 pF on each output exceeds the output pads'                                                   sg13g2_IOPadOut30mA on every output, the board                                                sign-off electrical and slack at both corners;       closed
                            Liberty capacitance and slew limits at the                                                     load stays at 8 pF, and the pads' outside pins                                                integration notes
                            slow corner, so all 27 outputs fail.                                                           are held to their characterized table range.
DR-02 high                  Same-edge forwarding with matched data and                                                     Same-edge launch with five dlygate4sd3_1 cells                                                sign-off output_hold and setup on out_data and       open
                            clock paths leaves only clock-to-output of                                                     between each output register and its pad, so                                                  out_valid, func mode, both corners
                            lag, so the 1.0 ns receiver hold fails.                                                        data lags out_clk by 1.05 to 5.7 ns at the pins.
DR-03 high                  BIST started during traffic collides with an                                                   BIST is a drained mode (specification 12.3), and                                              bench run test=bist; BIST simulation on the final    closed
                            access in the cycle around A_BIST_EN, and                                                      the last march element writes zeros, giving the                                               netlist
                            leaves March data as coefficients.                                                             identity correction.
DR-04 high                  A reset of one domain clears logic of a                                                        Shared blocks use the RUN, STOP and CLEAR                                                     bench run test=resets; gate simulation from random   closed
                            running domain at an arbitrary moment and                                                      handshake (specification 11.2), the update                                                    starts
                            tears an update or an output word.                                                             engine works from its own copy and completes.
DR-05 medium                A hit one pick behind a reference hit of its                                                   The group phase is read and written in stage 6,                                               bench run test=updates with reference and            closed
                            group uses the old or the new phase depending so a hit sees every reference hit picked before                                                                                                same-group hits back to back, with and without a
                            on ring traffic.                                                                               it.                                                                                           lock between them
DR-06 medium                Latency counted from the receive FIFO write                                                    Latency of 3 crossing and head cycles plus 8 lane bench run test=latency against the bound of                                                      closed
                            is 11 to 12 cycles, not the planned 8.                                                         cycles, 12 at worst, and a derived pin bound.                                                 specification section 9
DR-07 medium                Link-domain counters read across a carry                                                       Gray-coded saturating counters with two-flop                                                  sign-off crossings; bench run test=errors and        closed
                            return torn values, and hits refused during                                                    synchronizers; refused hits counted on the link                                               test=resets
                            a core reset are not counted.                                                                  side.
DR-08 medium                A_BIST_CLK on its own net makes BIST reads                                                     A_BIST_CLK on the same gated clock net as A_CLK.                                              sign-off slack in mode bist; netlist shows one net   closed
                            untimed against A_CLK's arrival.
DR-09 medium                Channels A and B would carry about 356 of 380 Banks selected inside each channel, shared write                                                                                               global route without overflow, congestion map in the closed
                            tracks, plus SRAM input hold delays.                                                           data, merged addresses, BIST pattern wires.                                                   run record
R2-1  high                  core_rst_n falling between the two writes of                                                   Core reset is asserted synchronously after a                                                  bench run test=resets (core reset swept across       closed
                            an update keeps one new and one old segment,                                                   quiesce that completes a started update and                                                   update frames, segments checked by hits); assertion
                            and an asynchronous clear near the clock edge drops every A_MEN for a cycle (specification                                                                                                   in the RTL that the second write always follows
                            disturbs SRAM inputs during an access.                                                         11.3).
R2-2  medium                A link reset flushes the output FIFO while                                                     Credit counts lane hits and the output FIFO                                                   bench run test=resets (several link resets under     closed
                            credits are out, so credits are lost and the                                                   level as the core half sees it, which is zero                                                 load, throughput restored)
                            merger can stop for good.                                                                      while the half is stopped or cleared.
R2-3  medium                Clearing a mailbox toggle in reset reads as                                                    Both halves follow the RUN, STOP and CLEAR                                                    mailbox model check; bench run test=resets           closed
                            an acknowledge or a new request on the other                                                   handshake, so toggles clear only while the other                                              (core and ring resets around command frames)
                            side.                                                                                          half ignores them, and held data has no reset.
R2-4  medium                RX_DEPTH of 20 gives a pointer range that is                                                   RX_DEPTH is 8, 16 or 32, and any other value                                                  elaboration test of the receive FIFO at depths 16    closed
                            not a power of two, so the Gray code changes                                                   fails elaboration.                                                                            and 20
                            three bits at the wrap.
CE-1  high                  A ring reset soon after both halves leave                                                      Nothing is cleared while the own reset holds                                                  mailbox model check; mailbox unit bench case CE-1    closed
                            CLEAR lets the ring half clear its request                                                     STOP, and STOP holds for the first edge after
                            toggle from a stale view of the core half.                                                     the release.
CE-2  high                  The same with a core reset clears the core                                                     As CE-1.                                                                                      mailbox model check; mailbox unit bench case CE-2    closed
                            half's acknowledge toggle while the ring
                            half runs.
CE-3  medium                Two state steps of one half between two                                                        LEAVE waits until the other half has left CLEAR,                                              mailbox model check with per-bit synchronizer        closed
                            samples of the other read as STOP and abort                                                    so a half never takes two steps between two                                                   delays (passes); no bench case, because simulation
                            a command that then runs.                                                                      samples.                                                                                      never resolves a bit late
CE-4  medium                A reset shorter than the synchronizers is                                                      Each reset lasts at least 1.0 us (specification                                               model variant without the minimum length, which must closed
                            missed by the other half, which then runs                                                      section on resets).                                                                           fail
                            while this half clears.
CE-5  high                  A half showed CLEAR one edge before clearing, The block is cleared on the edge that enters                                                                                                   mailbox model check; mailbox unit bench case CE-5    closed
                            so a second ring reset one ring cycle after                                                    CLEAR.
                            the first left a stale request and the last
                            command ran twice.
===== ===================== ============================================================================================== ============================================================================================= ==================================================== ======
