.. ----------------------------------------------------------------------------
.. r01_first_synthesis.rst    First synthesis and the receive FIFO depth
.. ----------------------------------------------------------------------------

==================================
R01 First Synthesis and FIFO Depth
==================================

1. Run
======

The full chip, with every unit and all eight SRAM macros, was synthesized at the
slow corner with the balanced goal and RX_DEPTH at the planned 16 entries. The
synthesis report read as follows.

.. code-block:: text

   FLOW-040: 14267 cells, 4474 of them registers; the clock of 8.69 ns is met
   with 0.26 ns to spare, by an estimate of the layout

The sign-off size check counted 13,462 logic cells (buffers and ties aside),
well under the 30,000-cell estimate of the requirements.

2. Decision
===========

RX_DEPTH may be 8, 16 or 32. The depth moves the size most, so the chip was
synthesized again at 32 entries (R03), which gave 17,586 cells and 6,028
registers. That is the allowed depth nearest to 30,000 cells, so the chip is
built with RX_DEPTH 32. The count stays far below the estimate, and it is
reported as measured: no logic was added to reach a size, and no function was
cut. The outline follows the measured area (specification, section on the
floorplan and clocking).

===================== =========== =========== ===========
Figure                RX_DEPTH 16 RX_DEPTH 32 Change
===================== =========== =========== ===========
cells                 14,267      17,586      +23%
registers             4,474       6,028       +1,554
===================== =========== =========== ===========
