Runs
====

Each row is one run of the flow or of sign-off that decided something. The
record named in the last column gives the cause and the fix. Figures are at the
slow corner unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - COLUMNS = 2, first placement
     - 7bc2590 and RTL not yet committed
     - global placement
     - -74.94
     - -6,622
     - not read
     - not routed
     - not routed
     - 8,765 (synthesis)
     - *First placements*
   * - ``c444e60`` clean checkout
     - c444e60
     - detailed placement
     - +9.76
     - 0
     - 0 violations
     - not routed
     - not routed
     - 6,652 (synthesis)
     - *First placements*
   * - Kept registers and stitched chains, clean checkout
     - fe63c62 flow files
     - detailed placement, 9 chains
     - +15.81
     - 0
     - -0.12 (fast, ideal clocks)
     - not routed
     - not routed
     - 7,252 (synthesis)
     - *First placements*
