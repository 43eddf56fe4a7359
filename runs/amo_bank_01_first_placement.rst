amo_bank run 01: first synthesis and placement
==============================================

The bank's first full-size synthesis and placement, on the complete RTL with ``QUEUE_DEPTH`` 8, decided the outline and the queue depth. Timing is at the slow corner with 5% derates (10% on the memories), placement parasitics and ideal clocks.

Synthesis
---------

ORFS synthesis with RVT first and LVT allowed gave 18,153 cells, 3,478 of them flops, and 3,954.4 um2 of Yosys area, of which the six memories take 1,605.3 um2 by their Liberty area. The plan had estimated 24,000 cells. Each queue entry costs about 280 cells (a one-thread synthesis of ``amo_req_queue`` gave 9,918 cells at depth 8 and 10,198 at depth 9), so even depth 10 stays near 18,700 cells. ``QUEUE_DEPTH`` stays at 8 and the planned size is corrected to the synthesized one.

Placement
---------

The outline is 83.376 x 108.270 um (1.299:1), sized from the netlist's cell area plus 10% for scan and repair at 52% utilization. Placement ended at 52.7%, because the scan flops alone added 10.8% to the cell area.

::

    stage: 18333 cells ... utilization 52.7%
    wns max -47.0   (before repair_timing)
    wns max 1.1     (after repair_timing)

.. list-table::
   :header-rows: 1

   * - figure
     - before repair_timing
     - after
   * - func and bist WNS
     - -47.0 ps
     - +1.1 ps
   * - func TNS
     -
     - 0
   * - shift WNS
     -
     - +5,638 ps
   * - hold, ideal clocks
     -
     - +21.2 ps

The worst path is the one-cycle fetch-add loop from ``u_hazard.feedback_select`` to ``u_alu.result[23]``, with 16 gates and 4 buffers. The floorplan check passed all ten of its checks, and ``check_power_grid`` was clean on VDD and VSS.

Not checked
-----------

An exploratory global route, outside the flow, showed 678 overflows, mostly horizontal on M2 and M4 over word0, word1 and the channel between them, where shared write-data buffers straddle the macros. Setup under global-route parasitics was -35.7 ps. Both are taken up in the bank's routing runs.
