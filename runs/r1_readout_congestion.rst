R1: readout global-route congestion
====================================

The placed readout of run P2 (49.41 by 254.88 um, 54.9%) did not route globally. We ran global route on its
detailed placement with the flow's 0.25 layer adjustment and 10 extra iterations (``make congestion
LEVEL=acc_readout``), read the congestion report by height, width and net, and changed one thing at a time.

.. list-table::
   :header-rows: 1

   * - Try
     - Floorplan
     - M3 overflow
     - M5 overflow
     - Total overflow
   * - a
     - P2: both buffer macros stacked at mid height on the east side, line pins above and below them
     - 35,352
     - 39,397
     - 76,446
   * - b
     - macros in the north-east and south-east corners, pins facing the middle, line pins beside each macro
     - 2,655
     - 6,526
     - 9,526
   * - c
     - as b, with the line pins only level with each macro's 24.6 um of data pins
     - 3,644
     - 8,811
     - 12,847
   * - d
     - as c, with routability-driven placement
     - 4,993
     - 10,820
     - 16,363
   * - e
     - as b, core widened to 58.05 um (46% before repair)
     - 70
     - 807
     - 914

In try a, the overflow lay between 70 and 180 um of height, over the whole width, and the nets were the macros'
read and write data and the gather. Beside the stacked macros only 14 um of width was left for every vertical
wire of the middle of the partition, where the lanes sit and all four banks' blocks meet. Moving the macros into
the corners gave the middle its full width (try b), and the rest of the overflow then sat within 25 um of each
macro's pin edge, where 512 data pins lie at every M4 track.

Confining the line pins to the height of the data pins (c) and letting the placer spread cells for routing (d)
both made it worse. In every try the readout's vertical layers ran at 56 to 81% of their derated tracks on
average, against 25 to 50% in the bank. A column of the stack's full height carries the gather of four blocks and
the line traffic to both macros vertically, so its width sets what it can route. We widened the core (try e),
which lowers the readout's utilization from the specification's 54% to about 46%. This stays open as the item
``readout_utilization`` until a shape that routes at 54% is found.

.. code-block:: text

   try b  [INFO GRT-0096] Final congestion report:
          M3              348716        251127           72.01%             0 / 11 / 35352   (try a)
          M3              348458        265630           76.23%             0 / 14 / 2655    (try b)
          M5              290561        161160           55.47%             0 /  9 / 6526    (try b)
   try e  M3              425577        271835           63.87%             0 / 10 / 70
          M5              347865        141880           40.79%             0 /  7 / 807
