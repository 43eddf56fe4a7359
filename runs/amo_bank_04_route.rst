amo_bank run 04: routing, fill and GDS
======================================

The bank was routed globally after the clock tree (stage ``5_1_grt``), repaired there with global-route parasitics, then routed in detail on M2 to M5 with 6 threads (``5_2_route``), filled (``5_3_fill``) and streamed to GDS (``6_final``).

Global route
------------

The router found no overflow, before and after the repair. Setup at the slow corner read -47.1 ps under global-route parasitics, against +8.3 ps from placement parasitics at the end of the clock tree stage. The repair resized 19 instances and inserted 54 hold buffers, and left the fetch-add loop (``u_alu.result[0]`` to ``u_alu.result[51]``, 17 gates) with +0.5 ps.

.. code-block:: text

   route: global route before repair
   worst slack max -47.1
   tns max -2336.8
   [INFO RSZ-0094] Found 146 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 54 hold buffers.
   Total           762885        241575           31.67%             0 /  0 /  0

Detailed route
--------------

The detailed router needed 58 iterations and about 25 minutes. Its markers fell from 8,204 after the first pass to 15 by the fifth, all of them spacing and shorts to VSS on M2 and M3 beside the port buffers at the east edge, and the last one cleared at the 58th.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8204.
   [INFO DRT-0199]   Number of violations = 1174.
   [INFO DRT-0199]   Number of violations = 879.
   [INFO DRT-0199]   Number of violations = 51.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 0.

The first complete route was lost, because the fill that followed it in the same stage stopped with ``DPL-0050 No fillers found for LVTN`` before the database was written. The fill is now a stage of its own, and takes the plain fillers of every flavour in use.

The second route, from the same global route, ended the same way: 58 iterations, 28 minutes, no marker.

.. code-block:: text

   Total wire length = 141576 um.
   Total wire length on LAYER M2 = 35780 um.
   Total wire length on LAYER M3 = 57723 um.
   Total wire length on LAYER M4 = 37694 um.
   Total wire length on LAYER M5 = 10377 um.
   Total number of vias = 220802.

Fill and GDS
------------

Every row is filled with FILLER and FILLERxp5 in RVT and LVT, and the taps stay. The GDS is streamed by the ORFS merge from the final DEF, with the platform's layer map and the cells kept as instances. The two fakeregfiles have no GDS and are left empty, as ``GDS_ALLOW_EMPTY`` allows:

.. code-block:: text

   [WARNING] LEF Cell 'fakeregfile_64x64' ignored. Matches GDS_ALLOW_EMPTY.
   [WARNING] LEF Cell 'fakeregfile_128x64' ignored. Matches GDS_ALLOW_EMPTY.
   [INFO] No orphan cells in the final layout

Result
------

Timing below is from the flow's own extraction (``extract_parasitics`` with the platform's rules), read into each corner, in ``func``.

.. list-table::
   :header-rows: 1

   * - figure
     - 4_cts (placement RC)
     - 5_1_grt (global route RC)
     - 6_final (extracted)
   * - setup WNS, slow (ps)
     - +8.3
     - +0.5
     - +3.9
   * - hold WNS, slow (ps)
     - +23.3
     - +22.3
     - +21.7
   * - hold WNS, fast (ps)
     - +10.1
     - +8.4
     - +1.7
   * - TNS (ps)
     - 0
     - 0
     - 0
   * - overflow
     -
     - 0
     - 0
   * - router markers
     -
     -
     - 0
   * - cells without taps and fill
     -
     -
     - 18,812
   * - their area (um2)
     -
     -
     - 2,704.1
   * - utilization
     -
     -
     - 53.4%

The worst setup path at the slow corner runs from ``_31703_`` to ``issue_operand_a[54]``. The worst hold at the fast corner (+1.7 ps) is below the 10 ps margin that the repairs aimed at, because extraction reads a little faster than the global-route estimate. The views (``amo_bank.lef`` and ``amo_bank_{slow,typical,fast}.lib`` in ``build/amo_bank/abstract``) were written from this database, one corner a session. The pictures are ``amo_bank_place.png`` and ``amo_bank_route.png`` in this folder.
