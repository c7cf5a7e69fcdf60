Runs
====

Each row is one run of the flow on every level, from the commit named. Timing is at SS (0.63 V, 100 C) with scan
flops, clock gates, 5% OCV, 10% on the SRAM macros and 38 ps of setup uncertainty, with ideal clocks, because no
level has a clock tree yet. Overflow and DRC need routing, which has not been run. Area is the standard-cell
area without fill and taps, and utilization is that area plus the macros inside the level's own core.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - P0
     - ``acc_bank``
     - detailed placement
     - -0.0
     - 0
     - not run
     - not run
     - not run
     - 5,101
     - 51.3%
   * - P0
     - ``acc_readout``
     - detailed placement
     - -939.6
     - -303,975
     - not run
     - not run
     - not run
     - 3,540
     - 55.6%
   * - P0
     - ``kingman_acc``
     - detailed placement
     - -289.6
     - -289.6
     - not run
     - not run
     - not run
     - 2,727
     - see note
   * - P1
     - ``acc_bank``
     - detailed placement
     - +143.7
     - 0
     - not run
     - not run
     - not run
     - 4,666
     - 50.4%
   * - P1
     - ``acc_readout``
     - detailed placement
     - +16.2
     - 0
     - not run
     - not run
     - not run
     - 3,786
     - 54.8%
   * - P1
     - ``kingman_acc``
     - detailed placement
     - +12.6
     - 0
     - not run
     - not run
     - not run
     - 2,878
     - see note

   * - P2
     - ``acc_readout``
     - detailed placement, then a trial global route
     - +2.5
     - 0
     - not run
     - left after the first pass
     - not run
     - 3,792
     - 54.9%
   * - P2
     - ``acc_bank``
     - trial global route on the P1 placement
     - +143.7
     - 0
     - not run
     - 0
     - not run
     - 4,666
     - 50.4%

The top's utilization of 87% counts the partitions as macros and so says nothing about its own logic, which sits in
the ingress column and the control strip.

Records: :doc:`p1_placement` (the first placement of every level) and :doc:`cell_counts` (the choice of
``ACC_WIDTH``).
