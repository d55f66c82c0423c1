.. ----------------------------------------------------------------------------
.. r15_release_1_2.rst    Metal-only change and release 1.2
.. ----------------------------------------------------------------------------

==============================================
R31 and R32 Metal-Only Change and Release 1.2
==============================================

1. Cause
========

In release 1.1 every clock gate opens on scan_en, the eight bank gates
included, and each SRAM's A_MEN and A_BIST_MEN are decoded from flops that
shift. The SRAMs were therefore clocked, enabled, read and written with shift
data in cycles that hold no access, against the requirements' rule that no
SRAM is enabled in a cycle without an access (review row CT-15). The scan
simulation of the project's own checks now counts the enables at every SRAM
clock edge in shift. On the final netlist of release 1.1 it fails:

.. code-block:: text

   scan sram enables in shift: 1773 edges (4330 unknown) of 12672 clock edges
   SCAN FAIL 1 errors

2. Fix
======

The RTL gates A_MEN and A_BIST_MEN with scan_en at the macro pins
(specification, section 12.2). The clocks keep running. The layout of
release 1.2 is that of release 1.1 with this gating made on its spare cells,
in the metal layers alone (section 14.7). The RTL is synthesized only as the
reference of the equivalence checks.

The base is rebuilt from the files of commit 6399713 under build/base, with
that commit's own makefiles, in the same make run. Its final DEF has the
SHA-256 e1379059999ded8badf3ded33e2417739a05d24063c7c3f1b4f640b06e3f3d15, the
same as the DEF of runs R28 and R29 (still in build folders of this machine),
and the ECO stage refuses any other start. The stage reads
flow/eco_changes.tsv: 13 gates (5 mux2_1, 8 inv_2 and nor2_1 pairs) and 5
group buffers, 26 cells of groups 19, 39, 40, 55 and 57. Each gate takes the
enable net that fed the macro pins, and the pins move to its output. Each
group buffer taps the nearest leaf of the scan_en tree.

3. Trials
=========

The first routes of the change showed how the router treats the rest of the
layout.

* The plain incremental route moved 37 neighbouring nets to make way, with
  dont_touch on every other net too. The frozen comparison rejects such
  moves on Metal1 to Metal5.
* The route now runs in a session in which every other routed net is a
  special net with its shapes as special wires, so nothing but the touched
  nets can move, and their wiring is spliced into the start DEF. The first
  such route stopped at the pin of a spare mux that a held wire shut in
  (DRT-0073). Nets with wire on Metal1 or Metal2 over a used spare are now
  left free (15 nets), and one of them was moved.
* A nor2_1 drove the A_BIST_MEN net of param1 and param3 at 0.617 ns against
  the limit of 0.595 ns at the slow corner. Each net to two macros now takes
  the group's mux2_1, and the electrical check passes.
* Run R31, the first whole sign-off of the change (commit 45110d9), failed
  the size, equivalence and gate simulation checks because make signoff no
  longer synthesized the RTL, which the layout stopped needing. Every other
  check passed. The signoff target now asks for the synthesis.

4. Results
==========

Run R32 is the release run of commit a19078c, from a clean clone with an
empty build folder. It rebuilt release 1.1's layout, whose DEF came out with
the SHA-256 above, made the change, and gave a final DEF with the SHA-256
ef3ee888149e1772871fc722b9873ea30754e115219bb96db24dbbc34826aa6a, the same as
R31's. make signoff ended in SIGNOFF PASS with 30 checks passed, the frozen
comparison among them, and every own check passing (41.5 minutes), and
`signoff run --release` passed on the same build. The run was made with
--record, which renewed runs/signoff.csv.

The sign-off lines of R32's make signoff were these.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    6 of 6 items passed, 23 s
   PASS  placement    3 of 3 items passed, 30 s
   PASS  antenna      1 of 1 items passed, 44 s
   PASS  bench        17 of 17 items passed, 74 s
   PASS  grid         11 of 11 items passed, 76 s
   PASS  parasitics   3 of 3 items passed, 83 s
   PASS  electrical   28 of 28 items passed, 88 s
   PASS  corners      15 of 15 items passed, 93 s
   PASS  slack        60 of 60 items passed, 97 s
   PASS  crossings    16 of 16 items passed, 113 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  constrained  26 of 26 items passed, 134 s
   PASS  clocks       21 of 21 items passed, 134 s
   PASS  exceptions   3 of 3 items passed, 135 s
   PASS  sdc          34 of 34 items passed, 135 s
   PASS  coverage     3 of 3 items passed, 179 s
   PASS  frozen       16 of 16 items passed, 189 s
   PASS  macros       19 of 19 items passed, 284 s
   PASS  power        5 of 5 items passed, 298 s
   PASS  routing      6 of 6 items passed, 320 s
   PASS  gatesim      24 of 24 items passed, 446 s
   PASS  ir           2 of 2 items passed, 494 s
   PASS  mutants      2 of 2 items passed, 533 s
   PASS  rtl          7 of 7 items passed, 537 s
   PASS  lvs          24 of 24 items passed, 1361 s
   PASS  drc          3 of 3 items passed, 1708 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS banyoles_twc: 30 passed; not applicable: rebuilt, levels, faults, record

The release bars on the same build ended in
``SIGNOFF PASS banyoles_twc: 31 passed; not applicable: rebuilt, levels,
faults`` after 21 minutes.

The frozen comparison gives these figures.

================= =====
Figure            Value
================= =====
cells_added       0
cells_removed     0
cells_resized     0
cells_moved       0
nets_rerouted     60
================= =====

The 60 nets are the 13 enable nets, 26 new nets, the 5 scan_en leaves, the
15 tie nets of the used groups and one neighbour (_00337_). The own
comparison of the GDS with release 1.1's found no difference on the 30
layers outside Metal1 to Metal5 and Via1 to Via4.

The following table gives the worst slack at the macro pins of each gate, and
through each tapped leaf, from make eco-paths on R30's and R32's layouts, in
ns, with the mode of the path. It times each corner on the flow's extraction
with the sign-off's capacitance scale.

::

   ====================== ======= ========== ===================== ================= ================ ================ ===============
   change                 kind    net before net after             setup slow before setup slow after hold fast before hold fast after
   ====================== ======= ========== ===================== ================= ================ ================ ===============
   scan_en_19             buffer  net515     eco_spare_19_buffer_0 +16.531 (shift)   +16.450 (shift)  +3.340 (shift)   +3.028 (shift)
   a0_memory_enable       inv_nor _01175_    eco_spare_19_nor_0    +1.885 (func)     +1.764 (func)    +0.397 (func)    +0.499 (func)
   a1_memory_enable       inv_nor _01236_    eco_spare_19_nor_1    +2.522 (func)     +1.981 (func)    +0.347 (func)    +0.472 (func)
   a_bist_memory_enable   mux     net2647    eco_spare_19_mux_0    +5.303 (func)     +4.980 (func)    +0.324 (func)    +0.412 (func)
   scan_en_39             buffer  net770     eco_spare_39_buffer_0 +14.878 (shift)   +14.359 (shift)  +3.868 (shift)   +3.591 (shift)
   b0_memory_enable       mux     net10834   eco_spare_39_mux_0    +1.511 (func)     +1.232 (func)    +0.444 (func)    +0.541 (func)
   b1_memory_enable       inv_nor _01260_    eco_spare_39_nor_0    +2.098 (func)     +1.608 (func)    +0.330 (func)    +0.491 (func)
   b0_bist_memory_enable  inv_nor net2650    eco_spare_39_nor_1    +5.541 (func)     +5.337 (func)    +0.236 (func)    +0.328 (func)
   scan_en_40             buffer  net767     eco_spare_40_buffer_0 +14.907 (shift)   +14.360 (shift)  +3.862 (shift)   +3.736 (shift)
   b1_bist_memory_enable  mux     net13813   eco_spare_40_mux_0    +5.627 (func)     +4.767 (func)    +0.181 (func)    +0.469 (func)
   scan_en_55             buffer  net6205    eco_spare_55_buffer_0 +12.102 (shift)   +11.946 (shift)  +4.653 (shift)   +4.175 (shift)
   c0_memory_enable       inv_nor net4228    eco_spare_55_nor_0    +1.985 (func)     +1.858 (func)    +0.251 (func)    +0.316 (func)
   c2_memory_enable       inv_nor _01625_    eco_spare_55_nor_1    +1.890 (func)     +1.302 (func)    +0.404 (func)    +0.495 (func)
   c02_bist_memory_enable mux     net3523    eco_spare_55_mux_0    +4.689 (func)     +4.396 (func)    +0.244 (func)    +0.353 (func)
   scan_en_57             buffer  net863     eco_spare_57_buffer_0 +15.018 (shift)   +14.983 (shift)  +3.500 (shift)   +3.381 (shift)
   c1_memory_enable       inv_nor _01603_    eco_spare_57_nor_0    +2.644 (func)     +2.133 (func)    +0.306 (func)    +0.399 (func)
   c3_memory_enable       inv_nor _01641_    eco_spare_57_nor_1    +1.950 (func)     +1.235 (func)    +0.372 (func)    +0.604 (func)
   c13_bist_memory_enable mux     net3521    eco_spare_57_mux_0    +4.838 (func)     +4.361 (func)    +0.246 (func)    +0.395 (func)
   ====================== ======= ========== ===================== ================= ================ ================ ===============

The paths from scan_en through the group buffers to the macro pins are new,
and only mode shift times them. Their worst setup at slow is +13.519 ns and
their worst hold at fast +3.028 ns (a0_memory_enable).

The following table gives the sign-off's worst slack by mode, R30 against
R32, in ns. Setup is at the slow corner and hold at the fast one.

===== ============ ============ =========== ===========
Mode  Setup R30    Setup R32    Hold R30    Hold R32
===== ============ ============ =========== ===========
func  +0.488       +0.469       +0.116      +0.116
shift +1.391       +1.370       +0.081      +0.077
bist  +0.601       +0.607       +0.116      +0.116
===== ============ ============ =========== ===========

The func setup path is the same in both (head_valid of receive FIFO 0 to the
gate of channel b's control clock gate). It lost 19 ps to the coupling of the
new wires in channel b, whose wire length grew by 1,861 um in all. The port
skew in mode shift rose from 0.510 to 0.529 ns at slow, and the clock-pin
slew at typical stayed at 128.8 ps. Electrical checks pass in both runs (28
of 28), as do DRC (3 of 3, 0 markers) and LVS (24 of 24), and the static drop
stays at 0.12% (VDD) and 0.19% (VSS).

The following table gives the power of the func workloads at the typical
corner, in mW, from the project's power check on the routed netlist.

========= ========== ========= ====== ====== ====== ======
Workload  Clock tree Registers Logic  Cells  SRAMs  Ratio
========= ========== ========= ====== ====== ====== ======
Full, R30 4.726      8.854     3.388  16.969 7.192  100%
Full, R32 4.731      8.854     3.396  16.982 7.192  100%
Idle, R30                             2.359  0.002  13.9%
Idle, R32                             2.361  0.002  13.9%
One, R30                              7.737  2.387  45.6%
One, R32                              7.744  2.387  45.6%
========= ========== ========= ====== ====== ====== ======

The new gates add 8 uW of logic and the coupling of their wires 5 uW of clock
tree at full load. The bench gives 652 hits per 1,000 cycles again. The scan
simulation on R32's netlist counts no enabled and no unknown SRAM enable at
any of the 12,672 SRAM clock edges of the shift (1.1: 1,773 and 4,330).

The following table gives the figures of runs/signoff.csv that R32 renewed,
against those of R29 (release 1.1). The other figures did not change.

================= ============ ============ ==========================================
Figure            Release 1.1  Release 1.2  Change
================= ============ ============ ==========================================
setup_slack_ns    0.48809      0.468803     -19 ps, coupling of the new wires
hold_slack_ns     0.080548     0.07715      -3 ps, the same
power_mw          41.4225      41.4286      +0.006 mW, the new cells and wires
wire_length_um    2,184,540    2,186,401    +1,861 um of new and rerouted wire
synth_cells       18,012       18,005       -7, synthesis of the new RTL
================= ============ ============ ==========================================

5. Receive FIFO Survivors
=========================

MU-2 and MU-3 were settled at the rx_fifo module by miters of the RTL against
each mutant (tests/formal, make mutant-proofs), with both clocks free and, in
a second search each, at the specification's rates. Bounded search (ABC bmc3,
about 3.5 minutes for the four searches) found a counterexample for both, so
neither is an equivalent mutant.

* MU-3 (count_toggle of receive FIFO 1 never reset), step 245: a malformed
  frame whose count lands on the link edge at which the synchronized link
  reset asserts is kept by the mutant and dropped by the original, and
  RX_MALFORMED1 reads 1 against 0 through a long link reset.
* MU-2 (settled_safe of receive FIFO 2 stuck at 1), step 240: a count pending
  across both resets is loaded two core cycles early. The search's depth did
  not reach a longer-lasting difference.

The same miter finds the difference of a read-pointer mutant that the bench
kills (make mutant-proofs-cases). eqcheck could not judge either mutant at the
outputs (tools/README.rst, section 5).

The counterexamples became one check in the resets run: the same beats go
into all three ports around the fall of link_rst_n, with malformed frames
whose counts land before and on the link edge at which the link domain enters
reset, and RX_MALFORMED0 to 2 must read the same during the reset. With a
link reset alone, and an odd number of earlier counts, MU-2's difference also
lasts through the reset. The sign-off's mutant check catches both:

.. code-block:: text

   28,all,caught,test=resets,rtl/rx_fifo.sv:228: u_core.g_port[1].u_rx_fifo.count_toggle is never reset
   1,all,caught,test=resets,rtl/rx_fifo.sv:397: u_core.g_port[2].u_rx_fifo.settled_safe stuck at 1

The benches now catch 30 of 30 and 20 of 20 (release 1.1: 28 of 30), with
coverage at 98.446% of lines and 97.338% of branches (96.958% before the
test_mode check). The check compares ports, so a fault shared by all three
would pass it, and each of its two patterns reaches one of the mutants.

6. Not Checked
==============

* The scan and BIST simulations of the netlist run without cell delays, so
  glitches on the gated enables and the arrival of the untimed A_BIST_EN are
  not seen.
* Capture cycles still enable the SRAMs as the captured state decodes.
* The bench's test_mode run reaches the A_BIST_MEN gating only, since no
  functional write meets a shift cycle there.
* Leaving test mode with the resets low and lowering test_mode at once fires
  the BIST engine's assertion on the next core edge in the RTL, so the
  test_mode run clocks four cycles in reset first. The specification does not
  give the order, and the case was not studied further.
