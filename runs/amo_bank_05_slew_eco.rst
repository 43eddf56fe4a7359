amo_bank run 05: slew ECO on the routed bank
============================================

The first full sign-off of the routed bank failed ``electrical`` at the slow corner on 14 pins, in every mode. The flow's own extraction gives the same 14 pins and figures:

.. code-block:: text

   fail slew/func/SS: 14 pins over; worst _22364_/B 0.3604 ns (at most 0.32), _22363_/Y 0.34 ns (at most 0.32)
   _22364_/B                             320.00  360.38  -40.38 (VIOLATED)
   channel2_buffer_219/A                 320.00  333.69  -13.69 (VIOLATED)
   _22025_/Y                             320.00  332.02  -12.02 (VIOLATED)

Cause
-----

Five nets are too slow. Four of them run from a barrier-table write mux (an AOI21x1) to the channel buffers at the mouths of all three channels, about 60 um of wire, and the fifth is behind an OAI22x1. Neither cell has a larger size in the library, and the placement-time repair never saw the routed wire.

Fix
---

The ECO stage (``5_3_eco``) reads the routed database and the SPEF of a separate extraction, gives each net with a pin over the limit a BUFx4 beside its driver, legalizes, removes the wires of every net whose pins changed or moved, and routes them again by incremental global route and detailed route. Fill, the final database, the GDS and the views follow from it.

Three attempts failed on the way:

- ``repair_design`` stopped with ``RSZ-3006 Failed to insert buffer before loads`` on a barrier write-data net.
- Extracting in the ECO session before routing dropped the router's patches, and the detailed router then reported ``checkConnectivity break`` on 2,099 nets and crashed (exit 139). The extraction is now a session of its own.
- A threshold of 300 ps, below the limit, also buffered two nets behind BUFx5 drivers with the weaker BUFx4, which left 71 pins over the limit and setup at -2.4 ps.

Result
------

With the limit itself as the threshold, four nets were buffered (the fifth pin sits on one of them) and eight nets were routed again. The detailed router ended with no marker, and the ECO stage took about 12 minutes.

.. code-block:: text

   route: u_barrier_unit.u_barrier.ram_write_data\[57\] buffered after _21891_ (AOI21x1_ASAP7_75t_R)
   route: 8 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   route: after the ECO, against the Liberty limit
   worst slack max 3.8
   worst slack min 1.7

.. list-table::
   :header-rows: 1

   * - figure (flow extraction)
     - before the ECO
     - after
   * - pins over the slew limit, slow corner
     - 14
     - 0
   * - worst slew (ps)
     - 360.4
     - under 320
   * - setup WNS, slow (ps)
     - +3.9
     - +3.8
   * - hold WNS, slow (ps)
     - +21.7
     - +21.3
   * - hold WNS, fast (ps)
     - +1.7
     - +1.7
   * - router markers
     - 0
     - 0
   * - cells without taps and fill
     - 18,812
     - 18,816
   * - their area (um2)
     - 2,704.1
     - 2,704.5

The views in ``build/amo_bank/abstract`` were written again from the repaired database.
