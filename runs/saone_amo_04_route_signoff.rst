saone_amo run 04: routing, GDS and the first full sign-off
==========================================================

Cause
-----

The top stopped at detailed placement. It now runs through global and detailed routing, fill and a GDS with the bank's layout merged, and this run is its first full sign-off.

Fix
---

``global_route.tcl`` routes signals on M2 to M7 and clocks on M4 to M7, repairs slew, setup and hold on the global routes at the slow and fast corners and legalizes with incremental routing. Over the banks only M6 and M7 are free, since the bank's abstract blocks M1 to M5. ``detail_route.tcl`` runs the router with 6 threads, and ``final.tcl`` places RVT and LVT fillers, writes ``6_final.odb``, ``.def`` and ``.v`` ahead of extraction, and writes the SPEF. The GDS is streamed with the platform's cells and ``build/amo_bank/6_final.gds``, the fakeregfiles being allowed to stay empty. The bumps were rewritten for the 225.072 um die with the die centre left empty, which gives 20 VDD and 20 VSS bumps, each rail a bump every 50 um, and they are the power sources in ``signoff/saone_amo.toml``.

Each stage is redone when the hash of its inputs changes. The bank flow's views and GDS are hashed but never named as prerequisites, because an earlier version of ``top.mk`` named the bank's GDS and so ran one of the bank's own stages.

::

   Total          3089803        674554           21.83%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 13894.
   [INFO DRT-0199]   Number of violations = 0.
   saone_amo: 5_2_route took 5047 s, log in build/saone_amo/logs/5_2_route.log
   saone_amo: 6_final.gds with build/amo_bank/6_final.gds

Results
-------

Timing is from ``make top-final-timing`` on the extracted top with the bank flow's views. Sign-off figures are in ``build/signoff/saone_amo/report.json``.

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - final
   * - func and bist WNS, slow
     - -7.2 ps
     - -44.3 ps (sign-off -48.9 ps, 9 endpoints)
   * - func TNS, slow
     - -7.2 ps
     - -154.4 ps
   * - func WNS, typical and fast
     - 229.1 ps (fast)
     - 118.4 ps, 203.6 ps
   * - func worst hold, slow, typical and fast
     - 23.2 ps, 9.5 ps (fast)
     - 11.5 ps, 5.6 ps, 1.7 ps
   * - overflow
     - 0
     - 0
   * - router violations
     -
     - 0
   * - design area, banks included
     - 41,135 um2, 84%
     - 41,135 um2
   * - wire length, vias
     - 441,647 um (global)
     - 388,181 um, 358,370

Every failing setup path is a pass-through input behind a chain of hold buffers, such as ``hif_s_data[406]`` with seven ``BUFx2`` that take 330 ps at the slow corner.

What failed or went unchecked
-----------------------------

The top was built with the bank's views of 03:34. The bank's ECO rewrote its views and GDS at 04:26 with the same LEF and a clock insertion within 0.2 ps, so the GDS holds the newer bank while the top's repairs used the older Liberty. ``make top`` will redo every stage for that reason.

Sign-off found these misses, which are in ``signoff/pending``:

- ir: 7.8% on VDD and 17.1% on VSS against 2.5%, at 247 mW. The M9 straps (1.6 um, one column per bump column) carry the current of 20 bumps a rail, each fed at one point, and the grid needs wider or more M8 and M9 straps.
- slack: the nine pass-through inputs above.
- clocks: 19 station flops at 88.8 ps of clock slew at the typical corner, against 60 ps.
- electrical: six pins at 337.8 ps of slew against 320 ps, and 86 ports with no buffer between pin and logic, because the top has no port buffering step.

The shift hold misses between ``clk`` and ``pclk`` (-267.7 ps) came from the shift constraints, which timed the functional crossings as synchronous. They are now bounded like the functional mode's, since no chain crosses clocks. The unused APB bits, the bank's constant ``rsp_data[103:99]`` and the end of the ``pclk`` chain at ``scan_out[91]`` were listed in the configuration, and the constant bank outputs are held at 0 in the functional and shift constraints. A rerun of the affected checks in ``build/signoff/saone_amo_fix`` then passed every item of structure, crossings, constrained and exceptions and every hold item of slack, and failed only on the seven pending rows that those fixes emptied.

.. list-table::
   :header-rows: 1

   * - check
     - full run
     - rerun
   * - structure
     - 4 of 6, constant outputs and unread inputs
     - all items pass
   * - crossings
     - 7 of 9, 201 unlisted
     - all items pass
   * - slack, shift hold at SS
     - -267.7 ps, 23 endpoints
     - met
   * - constrained
     - 160 unconstrained buffer flops
     - all items pass
   * - exceptions
     - 4 shift exceptions on no path
     - all items pass
   * - slack, func and bist setup at SS
     - -48.9 ps, 9 endpoints
     - -48.9 ps, 9 endpoints
   * - worst hold, every mode and corner
     - -267.7 ps
     - 1.7 ps (func, FF)

The DRC ran on 106 of the 529 windows. Flat timing across both levels and the scan shift through the chains were not run.
