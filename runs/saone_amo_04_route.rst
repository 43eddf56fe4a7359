saone_amo run 04: detailed routing and GDS
==========================================

The top was routed on M1 to M7 over the banks from the clock-tree database of run 03, with the bank's final LEF and Liberty views, then filled and streamed to GDS with the bank's GDS merged.

Routing
-------

Detailed routing took 1 h 20 min on 6 threads and peaked at 15.7 GB. It started from 10,365 violations after the first pass and converged over five iterations::

    Completing 100% with 10365 violations.
    Completing 100% with 2065 violations.
    Completing 100% with 1695 violations.
    Completing 100% with 116 violations.
    [INFO DRT-0199]   Number of violations = 0.

Timing
------

Timing below uses the flow's own extraction and is not a sign-off figure.

.. list-table::
   :header-rows: 1

   * - corner
     - func setup WNS
     - worst hold
   * - slow
     - -28.3 ps (TNS -60.5 ps)
     - -0.9 ps
   * - typical
     - +132.2 ps
     - +0.1 ps
   * - fast
     - +215.9 ps
     - -3.6 ps

Setup at the slow corner fell from +10.4 ps after the tree (run 03) to -28.3 ps with routed parasitics, and hold at the fast corner from +9.9 ps to -3.6 ps. Design area is 41,135 um2 at 84% of the core, banks included.

Not done
--------

No ECO round has run on the routed database, and the worst paths were not analysed yet. The first full sign-off of the top was started on this GDS, and its verdict is not recorded here.
