F0: final design placed in the base bank's outline
===================================================

The final design's bank (``eco/stochastic_rounding/rtl.patch``) was synthesized with the base's script and taken
through detailed placement with the base flow's stage scripts, its stage 1 taking the base bank's die and core
(``make final-synth final-place``, 4 threads, commit of this record). The base figures are from the same
placement stage of the base bank in the same session. Timing is at SS with ideal clocks, as for the base's
placement runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - Cells (Yosys, own netlist)
     - 33,584
     - 36,316 (+8.1%)
   * - Cell area after placement repair (um2)
     - 4,664.6
     - 5,125.3 (+9.9%)
   * - Utilization of the 239.76 by 57.24 um core
     - 50.4%
     - 53.7%
   * - WNS (ps)
     - +150.6
     - +107.5
   * - Loop stage 1 slack (ps)
     - 187.8
     - 201.6
   * - Loop stage 2 slack (ps)
     - 190.5
     - 194.1
   * - Loop stage 3 slack (ps)
     - 213.6
     - 202.4

The loop stages keep their slack because the patch forms the rounding carry in stage 2, beside the sum, and
splits the increment of stage 3 into two halves. Stage 1 moved by 14 ps although its logic did not change, which
is placement noise of this size.

``make final-compare`` runs the sign-off command's ``frozen`` check with ``keep = ["outline", "pins"]`` against
the base bank's placed database, and it passed (2 of 2 items). Not run on the final design: clock tree,
routing and every later check. Its testbench runs are 13, one more than sign-off accepts, which is open.
