Runs
====

Each row is a run of the flow from a clean build folder. Slack figures are at
placement, with ideal clocks, estimated parasitics, 5% OCV and 32 ps of setup
uncertainty at SS, and 5 ps of hold uncertainty at FF. Overflow and DRC counts
need a routed design and are not reached yet.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 10 10 10 8 8 12 10

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - cells
   * - S1
     - 64a70de
     - synthesis, ``WILDCARD_DEPTH`` 4
     -
     -
     -
     -
     -
     - 14,890
     - 114,402
   * - P1
     - 64a70de
     - detailed placement, ``WILDCARD_DEPTH`` 8
     - -64.3 (func), +5530 (shift)
     - -1121 (func), 0 (shift)
     - +5.0
     - not run
     - not run
     - 18,624
     - 125,520

Records: :doc:`p1_first_placement`, :doc:`s1_cell_count`.
