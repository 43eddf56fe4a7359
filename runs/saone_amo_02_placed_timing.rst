saone_amo run 02: placed timing, scan chains and north pins
============================================================

Cause
-----

After run 01, every failing path ran from a bank's ``rsp_valid``, ``rsp_data[104]`` or ``wake_valid`` through the merge's grant to the pop of a buffer, and then into that buffer's fill level. The pop is the latest signal in the spine, because the grant of each merge depends on the heads of all four banks. Behind it, synthesis had placed a half adder (HAxp5) from the platform's adder map and two repair buffers.

Fix
---

``ADDER_MAP_FILE`` is empty in ``flow/saone_amo/config.mk``, so ABC maps the few adders of the spine and no HAxp5 or FAx1 is used. In ``amo_credit_buffer`` the fill level is now chosen by the push first and by the pop last. In ``amo_merge`` the ranking of the banks is decoded from the ``last`` flop ahead of time, so a late valid passes a single AND-OR to its grant. Detailed placement repairs setup to a margin of 50 ps, which resized four cells.

The spine's 28 chains are stitched after global placement from port 64. The floorplan now sizes the spine by the busier edge of the pin order (862 north pins) instead of half the ports, which widened the spine from 53.568 to 54.000 um (0.432 um) and the die to 225.072 x 226.260 um.

Results
-------

Timing is at the slow corner with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - committed
     - run 01
     - adder map off
     - this run
   * - func and bist WNS
     - -23.4 ps
     - -62.2 ps
     - 14.7 ps
     - 54.5 ps
   * - func and bist TNS
     - -62.7 ps
     - -656.0 ps
     - 0.0 ps
     - 0.0 ps
   * - worst hold (ideal clocks)
     - -4.2 ps
     -
     - -5.1 ps
     - -5.1 ps
   * - shift WNS
     -
     -
     - 5356.9 ps
     - 5353.5 ps
   * - spine cells, buffers, logic
     - 35,059, 3,190, 31,867
     - 20,259, 1,293, 18,964
     - 22,593, 1,421, 21,170
     - 22,585, 1,435, 21,148
   * - design area (banks included)
     - 41,391 um2, 85%
     -
     -
     - 40,330 um2, 82%

The worst func path now ends at the wake merge register:

::

   12  20.8  20.0  440.0  440.0 ^ u_bank1/wake_valid (amo_bank)
    4   4.9  45.3   51.3  491.3 v _20624_/Y (INVx1_ASAP7_75t_L)
   ...
    1   1.5  25.3   49.7  880.6 v _31502_/Y (AO221x1_ASAP7_75t_L)
                                 54.5   slack (MET)

The other groups of interest, read from the same database:

.. list-table::
   :header-rows: 1

   * - paths
     - worst slack
   * - bank to wake fill level
     - 67.0 ps
   * - bank to response fill level
     - 94.6 ps
   * - bank to response merge register
     - 66.3 ps
   * - bank to buffer entry clock gates (ENA)
     - 371.4 ps
   * - ingress head to request credit counters
     - 404.0 ps
   * - ingress head back to the ingress skid flops
     - 483.3 ps
   * - ingress head back to the ingress main clock gate
     - 501.9 ps

Scan
----

Scan swap made 7,258 scan flops. The 14 flops of the two ``amo_sync`` instances and the 4 flops of the reset synchronizers stay out of the chains.

::

   scan_stitch: chain 64 on clk, 265 flops, u_passthrough_south.data_out\[0\]$_DFF_P_ to u_ingress.u_skid.out_data\[191\]$_DFF_P_
   scan_stitch: chain 91 on pclk, 81 flops, u_apb_slave.request_barrier\[0\]$_SDFFE_PN0P_ to u_apb_slave.apb_prdata\[13\]$_SDFFE_PN0P_
   scan_stitch: 7258 flops in 28 chains, report in /work/main/build/saone_amo/reports/3_scan_chains.rpt

Chains 64 to 90 are on ``clk`` with 265 or 266 flops each, and chain 91 holds the 81 ``pclk`` flops.

Pins
----

::

   saone_amo: 1716 ports, 854 south and 862 north, spine 53.96 um wide
   saone_amo: 871 pin slots between x 85.536 and 139.536, 862 pins on the busier edge

The committed floorplan had 862 slots, which would have held the 862 north pins with none to spare. The floorplan check passed on the placed database.

Not checked
-----------

In shift mode the flow leaves 5,992 endpoints unconstrained. These are the gated flops and the response and wake outputs behind them, because OpenSTA passes no clock edge through an ICG whose SE pin is held at 1. The sign-off tool times them. Hold was not repaired, and the -5.1 ps at the south pass-through inputs is left for the clock tree stage. The bump map was not rewritten for the wider die, although ``pdn.tcl`` found every bump on its strap. Routing, the clock tree and the sign-off checks other than the bench were not run. The bank views are the provisional ones from ``bank_abstract.py``.
