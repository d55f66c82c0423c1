.. ----------------------------------------------------------------------------
.. model_check.rst    Murphi models of the mailbox and update pipeline
.. ----------------------------------------------------------------------------

=================================
Banyoles-TWC Protocol Model Check
=================================

1. Models
=========

The ring-to-core mailbox with its reset handshake, and the pick, bank lock and
update pipeline, are checked with two explicit-state Murphi models. Both are
generated with rumur 2025.02.02, compiled with -O2 -mcx16 and run on four
threads by ``make model`` (model/murphi/run.sh), which fails on any error and
stops a model after five minutes. Output goes to build/murphi/. A message that
a state does not expect is an error, and every cover point must be hit.

The mailbox model follows reset_bridge, mailbox, ring_node and the command
side of update_engine as written. Its size is two command identifiers, which is
the smallest at which a new command can meet an old one still held in the
update engine. The identifiers are a scalarset, so states that differ only by
their names are explored once. The following table lists what each model
contains.

============ =========================================================================
Model        Contents
============ =========================================================================
mailbox.m    both reset_bridge halves with their request and state levels, the
             ring node (LISTEN, RECEIVE, WAIT, command_frame shifting while a
             frame arrives), the ring half (request toggle, pending,
             acknowledge synchronizer), the core half (request synchronizer,
             request_seen, command_valid, engine_busy, answer_due,
             acknowledge toggle, held command and response registers without
             reset), the update engine from command_valid to response_valid, the
             host, ring_rst_n at any time and core_rst_n as quiesce followed by the
             domain reset. Registers without reset start at any value.
pipeline.m   two ports with a head register and one receive FIFO entry each, two
             bank indices, three channels (0 and 2 share bank 0), registered
             head_valid, bank_lock and output credit, round-robin pick in cycle 0
             with the read at the end of that cycle, and the update engine with
             COEF_UPDATE and PARAM_WRITE. Table words are old or new relative to
             the update in progress.
============ =========================================================================

1.1 Synchronizers
-----------------

The first flop of a two-flop synchronizer may resolve one edge late. Only a bit
that changes within the flop's aperture around the sampling edge can do so, and
the aperture is far shorter than any clock period. The handshake levels and the
toggles of one half change only on that half's edges, so a sample sees at most
the changes of the sender's latest edge in flight. Each bit is therefore read
either at its present value or, if it changed on the sender's latest edge and
has not been sampled since, at its previous one. Bits that changed on one edge
may be read in any mix, so a sample is always a state that the sender held
unless two bits change together. The model follows this with HELD_SAMPLES.
A domain reset changes the levels asynchronously and is treated as a further
sender edge that does not settle the bits of the edge before it.

The earlier abstraction let every bit be late once, independently, at any
sample. It reads bits that changed a whole source cycle apart as a mix, which is
how CE-3 was found. The design passes with that abstraction too (HELD_SAMPLES
false, 2,873,630 states, 233 s), so no run with it is kept in run.sh, and the
constant is left for a later change of the handshake.

1.2 Minimum Reset Length
------------------------

A reset pin must stay low for 1.0 us, which is longer than any synchronizer
and than the other half needs to answer the reset. The model lets a domain
reset end only when both synchronizers of the handshake hold the other half's
present levels in both flops and the releasing half sees the other in STOP or
CLEAR. The other half may be reset again at any time, also on the next step.

2. Properties
=============

The following table lists the checks. The liveness property is checked from
every state after a rule that ends all further resets, because a reset would
otherwise satisfy it on its own.

============ =========================================================================
Model        Check
============ =========================================================================
mailbox      the core half copies only a whole command that the ring half passed
             and that is not yet copied, and the engine executes it at most once
mailbox      a done response carries the open command, and that command was
             executed
mailbox      a half clears its toggles or request_seen only while the other half
             is in STOP or CLEAR, except for a repeated clear in CLEAR that changes
             nothing (handshake check)
mailbox      a half goes from LEAVE to RUN only if the other half has cleared since
             this half stopped and has not run since (handshake check)
mailbox      no acknowledge without an open request, no command frame while a
             request is open
mailbox      both halves can return to RUN with every command answered
pipeline     no bank index is read and written in one cycle
pipeline     no hit reads a channel between the two writes of a COEF_UPDATE
pipeline     hits of one port are picked in arrival order
pipeline     an eligible port is passed over at most once, and every head hit can
             be picked from every state
============ =========================================================================

3. Results
==========

run.sh makes three runs of the mailbox model by changing its constants
SLOW_RING and MINIMUM_LENGTH. The following table gives the runs as made with
run.sh on four threads.

==================== ======================================== ============ ======= ======================================
Run                  Setting                                  States       Time    Result
==================== ======================================== ============ ======= ======================================
mailbox              any clock ratio, minimum reset length    1,717,910    139 s   pass, all four cover points hit
mailbox_ring_ratio   the core half settles before every ring  589,438      40 s    pass
                     edge (115 MHz against 10 MHz)
mailbox_any_length   any clock ratio, a reset may end at any  379,139      5 s     fails as required: "ring half
                     time                                                          cleared while the core half runs"
pipeline             unchanged                                114,688      11 s    pass
==================== ======================================== ============ ======= ======================================

The state count of a failing run varies with the thread that finds the error
first. make model passes on the design as it stands.

Each check was also shown to fail on a broken copy, made outside the
repository and run on one thread. The following table lists the copies and the
first error that each gives.

======================================== ==================== ==========================================
Broken copy                              Base                 Reported by the model
======================================== ==================== ==========================================
reset_bridge before CE-1 and CE-2 were   mailbox              ring half cleared while the core half runs
fixed
reset_bridge clearing in CLEAR only,     mailbox              ring half cleared while the core half runs
first edge after reset not skipped
as above, handshake checks off           mailbox              core half copied a frame being received
request_seen not updated on a copy       mailbox_ring_ratio   core half copied a command the ring did not
                                                              pass
ring answers on pending alone            mailbox_ring_ratio   done response carries another command
CLEAR waits for the other in LEAVE       mailbox_ring_ratio   cover "done response" not hit
status 2 response never sent             mailbox_ring_ratio   cover "status 2 response" not hit
======================================== ==================== ==========================================

A copy in which LEAVE goes to RUN at once, with the rest as the design, found
no error within 300 s on one thread and was not taken further.

4. Counterexamples
==================

The traces are kept in model/murphi/counterexamples.txt. The following table
gives each counterexample with its cause, the fix and the unit test that now
covers it. The unit tests are in tests/unit/mailbox_tb.sv, which also checks
the handshake rule at every clear of either half.

====== ================================== ================================== ======================================
Case   Cause                              Fix                                Unit test
====== ================================== ================================== ======================================
CE-1   A ring half in its own reset       Nothing is cleared while the own   CE-1: ring reset 5 ns before a ring
       cleared on its first edge from a   reset holds STOP, and the first    edge once the core half is in LEAVE
       view of CLEAR older than its STOP, edge after the release keeps STOP. after a core reset. Fails on the old
       while the core half ran.                                              bridge with "ring half cleared while
                                                                             the core half runs".
CE-2   The same race with the halves      as CE-1                            CE-2: core reset once the ring half is
       exchanged.                                                            in LEAVE after a ring reset. Fails on
                                                                             the old bridge with "core half cleared
                                                                             while the ring half runs".
CE-3   Two state steps of a fast half     LEAVE goes to RUN only when the    none, because the simulator's
       between two samples of a slow      other half is not seen in CLEAR.   synchronizers cannot resolve one bit
       half, read as STOP by the          The model reads only states the    late
       per-bit abstraction.               sender held (section 1.1).
CE-4   A ring reset shorter than the      Minimum reset length of 1.0 us.    none
       synchronizers is not seen by the
       core half, which leaves CLEAR
       while the ring half clears.
CE-5   With the clear one edge after      CLEAR is entered and the block     CE-5: second ring reset one ring
       CLEAR was entered, a ring reset    cleared on the same edge, one      cycle after the first ends, with the
       just after the first edge in CLEAR edge after the own reset ends.     request toggle high. Fails on the
       left the request toggle uncleared.                                    committed bridge with "last command
       The core half left CLEAR and ran,                                     executed again after the second ring
       and copied the last command again.                                    reset".
====== ================================== ================================== ======================================

CE-1 and CE-2 break the handshake rule but do not change a command at the
mailbox's clock ratio, because the toggles are already zero in that window.
The receive and output FIFOs run their halves on clocks 13% apart, where the
window is not closed by the ratio. CE-5 executes a command twice at the
mailbox's own ratio.

5. Rules the Design Follows
===========================

The following table gives the rules of the mailbox and the shared blocks as
the RTL implements them, which the mailbox model follows.

============ =============================================================================
Rule         Content
============ =============================================================================
R1           Each half has four states, RUN 00, STOP 01, CLEAR 11 and LEAVE 10, and
             sends the state and its reset request as three levels. The other half reads
             them through a two-flop synchronizer that no reset clears.
R2           The half's own domain reset forces STOP and the request level at once and
             holds them. On the first edge after the release the request level falls and
             the state stays in STOP.
R3           RUN goes to STOP when the other half requests a reset or is seen in STOP.
             STOP goes to CLEAR when the other is seen in STOP or CLEAR. CLEAR goes to
             LEAVE when the other neither requests nor is seen in STOP. LEAVE goes to
             RUN when the other is not seen in CLEAR.
R4           Toggles, request_seen and answer_due are cleared on the edge that enters
             CLEAR and on every edge that stays in it, never while the own reset holds
             STOP. They have no other reset. The toggle synchronizers are cleared by the
             own domain reset only.
R5           The ring half flips its request toggle and sets pending when a frame is
             received in RUN. It answers with the held response when the synchronized
             acknowledge equals the request toggle, and with status 2 for a frame
             received outside RUN or an open request when it leaves RUN.
R6           The core half copies a command only in RUN, without quiesce, while the
             engine is not busy and the synchronized request differs from request_seen.
             The engine stays busy until response_valid. A response is stored and the
             acknowledge toggle flipped only in RUN with answer_due set.
R7           The ring node ignores ring_in from the end of a command frame until the
             start of its response, and a ring reset returns it to LISTEN.
P1           bank_lock is a register that is high exactly in W-1, W and W+1 (W-1 and W
             for PARAM_WRITE), set at the end of W-2, and the pick reads it in the same
             cycle.
P2           With two ports, a port that is eligible and passed over is picked at its
             next eligible cycle.
============ =============================================================================

6. What the Writer Decided
==========================

The clocks have no fixed ratio in mailbox, and mailbox_ring_ratio lets a ring
edge happen only after the core half is steady, which is the other extreme.
CLEAR is named CLR in the model because clear is a reserved word in Murphi. The
update engine executes a command on one core edge chosen freely after
command_valid, and quiesce is not applied to it, which allows more orders than
the RTL. core_rst_n raises quiesce first, and the domain reset and quiesce end
together. On a ring reset the host drops its open command and may send another.
A command answered with status 2 that was never copied must not run later, but
one already copied may still run, as section 8.2 of the specification allows.
A passed command that is not copied when the core half clears from STOP is
dropped. A half in LEAVE that sees the other in STOP passes through RUN for one
edge on its way to STOP, because LEAVE to STOP would change two bits. The
handshake check accepts this when the other half has not run since it last
cleared. Both halves running and every command answered are checked as one
liveness property, because the time rumur takes to prove liveness grows with
the number of properties.

7. What the Models Leave Out
============================

The mailbox model carries no command contents, opcodes, response data or status
1, and a frame is received in one step. It has no BIST hold and no first-access
rule of section 11.5 of the specification. The receive and output FIFOs share
reset_bridge but their pointers, counters and head register are not modelled,
so the counterexamples are shown for them only through the bridge, and their
unit tests have no directed case for them. A reset is released only when both
synchronizers hold the present levels, so a release within a few cycles of the
other half's own reset or release is reached only in the order in which the
other half changes after the release. Only the two clock ratio extremes are
checked. The pipeline model has two of three ports, two of four bank indices,
one receive FIFO entry behind each head and no core reset. It ends each hit at
the read. The capture in cycle 1, the lane, the phase tracker and the BIST
drain are not modelled, and output credit is a free input.
