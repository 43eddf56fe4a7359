saone_amo run 01: clock gates on the spine's wide registers
===========================================================

Cause
-----

The spine synthesized to 35,059 cells against the limit of 30,000 logic cells. Of its 7,248 flops, 4,832 hold the entries of the eight per-bank response and wake buffers, and every one of them had a load enable. ASAP7 has no flop with an enable, so each entry bit was mapped to a flop with a NOR2 and an AO21 in front of it:

::

   DFFHQNx1_ASAP7_75t_R \g_rsp_buffer[0].u_buffer.storage[3][5]$_DFFE_PP_ ( .CLK(clk), .D(_09100_), ...
   AO21x1_ASAP7_75t_R _50393_ ( .A1(_26525_), .A2(_27761_), .B(_27771_), .Y(_09100_) );

Fix
---

Every buffer entry now has its own clock gate (``amo_clock_gate``, test enable on ``scan_en``), and the bank's data reaches the entry flops with nothing in front. The entries are separate registers, because an array written from eight gated clocks is inferred as a memory that Yosys can't map. The main and skid registers of the three skid buffers and the data registers of the two merges are gated the same way. That gives 72 clock gates. The broadcast register has no enable, so it keeps its clock.

The fill count of each buffer became an eight-bit thermometer code selected by the late push and pop, and the request credit counters became nine-bit thermometer codes, so no count has an adder behind the late signals.

Results
-------

Cells are counted on the synthesized netlist, banks excluded.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - spine cells
     - 35,059
     - 20,259
   * - buffers
     - 3,190
     - 1,293
   * - ties
     - 2
     - 2
   * - logic cells (without buffers and ties)
     - 31,867
     - 18,964
   * - flops
     - 7,248
     - 7,276
   * - clock gates
     - 0
     - 72
   * - placed func WNS
     - -23.4 ps
     - -62.2 ps
   * - placed func TNS
     - -62.7 ps
     - -656.0 ps

The unit test and the top-level bench passed, with a response latency of 10 cycles.

What failed
-----------

Placement got worse, and every failing path ended at a ``filled`` flop of a response buffer. The platform's adder map found half adders in the push and pop selects and used HAxp5, a weak cell that the dont-use list otherwise bars:

::

   2   7.5  20.0  440.0  440.0 ^ u_bank2/rsp_data[104] (amo_bank)
   ...
   3   2.1  62.4   38.9  831.1 ^ _31166_/CON (HAxp5_ASAP7_75t_R)
   2   1.5  65.0   36.3  867.4 v _31166_/SN (HAxp5_ASAP7_75t_R)
   ...
                          -62.2   slack (VIOLATED)

Run 02 covers the repair.
