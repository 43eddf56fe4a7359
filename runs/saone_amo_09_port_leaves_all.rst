saone_amo 09: port register leaves with the scan ports counted
==============================================================

Run saone_amo_08 moved the north station to its own clock net at the mean and rehung the tree's late port-register leaves, but failed sign-off at 56.2 ps of port skew on ``u_broadcast.bank_req_data[128]``, a spine chain's end that the leaf step had left out, and its hold at FF fell to +2.3 ps on the pass-through path. Commit 0ef0de9 brings back the change of run 08 with two fixes. The leaf step now takes the registers behind every port, the scan ports included, since sign-off holds them to the mean in ``func`` and ``bist`` as well. The ECO stage repairs hold to 10 ps in place of 5, since its full reroute had moved the pass-through hold at FF by 3.5 ps.

The run was built from the placed top of run clean_rebuild_11 and the bank of run amo_bank_06, from the tree stage on, with 8 threads. The tree stage rehung the same five leaves as in run 08, and the banks' clock pins landed within 5 ps of the spine's registers at the bank pins.

::

   cts: clkbuf_leaf_19_clk_regs on clknet_leaf_16_clk, its latest port register from 64.6 to -6.5 ps after the mean of 414.3 ps
   cts: slow 1125 port registers -30.6 to 35.7 ps from the clk mean
   cts: slow u_bank3 clk at 264.9 ps, port registers at 427.3 ps, -1.0 ps from the spine's
   saone_amo: grt slow wns 13.4 ps, worst hold 16.6 ps
   saone_amo: grt fast wns 263.2 ps, worst hold 8.9 ps
   eco: after, slow wns 21.2 ps, worst hold 19.1 ps
   eco: after, fast wns 267.0 ps, worst hold 6.5 ps
   pass port_skew/func/SS/clk: 0.03887 ns (at most 0.05), u_broadcast.bank_req_data[127]$_SDFF_PP0_/CLK at 0.4204, mean 0.3816; 0 of 1145 port registers over
   pass hold/func/FF: 0.006512 ns (at least 0), u_broadcast.bank_req_data[93]$_SDFF_PP0_/QN to u_broadcast.bank_req_data[92]$_SDFF_PP0_/SI
   SIGNOFF OPEN saone_amo (not signed off): 28 passed; open: drc

Global route had no overflow on any layer. The full ``signoff`` run passes every check but drc, whose only markers are the two memory pad rules of the ``tool:`` rows (672 in this draw of windows), and ``make memory-pads`` places all of them inside a memory.

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - run 09
   * - port register skew at sign-off, SS
     - 49.9 ps (``u_wake_egress.in_ready``)
     - 38.9 ps (``u_broadcast.bank_req_data[127]``)
   * - setup, sign-off, SS
     - +15.6 ps
     - +21.2 ps
   * - hold, sign-off
     - +6.6 ps (SS)
     - +6.5 ps (FF, a spine shift link), +30.2 ps at SS
   * - clock pin slew at TT
     - 47.2 ps
     - 52.0 ps (at most 60)
   * - IR drop, VDD and VSS
     - 2.40% and 1.59%
     - 2.40% and 1.58%
   * - bank port registers from the spine's, flat, SS
     - -0.2 to +27.2 ps
     - +1.4 to +15.3 ps
   * - the same at FF
     - +6.2 to +26.4 ps
     - +2.3 to +17.3 ps
   * - flat timing, setup and hold
     - +3.8 ps, +6.9 ps
     - +3.8 ps, +6.5 ps
   * - hold buffers in the final netlist
     - 1,307
     - 1,202
   * - top cells (sign-off count)
     - 27,357
     - 27,255
   * - signal wire length
     - 404,808 um
     - 400,511 um

The project's scripts all passed on this layout: the four-state check, the scan shift of the bank's 16 chains and of the assembled top's 92, the netlist BIST of the assembled routed netlists with the faulty-memory runs, the bank bench on the bank's final netlist, flat timing, the SLVT share (0 of 27,255 top cells), the memory pad markers, the memory read paths and the floorplan check of the routed top. Each self-test failed as it must.

Other windows
-------------

Six more draws of the top's DRC windows (``--seed 4`` to ``9``, 3 cores each) ran on this layout's GDS with the committed configuration. Each failed on the two memory pad rules only, and ``make memory-pads``, pointed at each draw's markers, placed all of them inside a memory.

.. list-table::
   :header-rows: 1

   * - draw
     - M4.W.3
     - M4.S.2
     - inside a memory
     - outside
   * - default
     - 668
     - 4
     - 672
     - 0
   * - seed 4
     - 1,108
     - 12
     - 1,120
     - 0
   * - seed 5
     - 1,172
     - 20
     - 1,192
     - 0
   * - seed 6
     - 920
     - 0
     - 920
     - 0
   * - seed 7
     - 962
     - 0
     - 962
     - 0
   * - seed 8
     - 440
     - 0
     - 440
     - 0
   * - seed 9
     - 546
     - 8
     - 554
     - 0

A fault in bank 1
-----------------

The netlist BIST had flagged faults in banks 0, 2 and 3 only. A sixth run, with memory 2 of bank 1 stuck at 1 on bit 63 of row 127, was added to the script and ran on the assembled routed netlists of this layout. All six runs passed, and APB reported exactly bank 1, memory 2 (result bit 8).

::

   PASS    2.9 s  bist_fault_bank1_memory2
   gates: 6 passed, 0 failed, 273 s in all

What went unchecked
-------------------

The layout comes from a build that started at the tree stage of a cached placement, not from a fresh checkout. The placement stages' inputs did not change in commit 0ef0de9, so a fresh ``make signoff`` should rebuild the same placement, but that has not been run. The hold margin is still thin, now on a shift link between two spine flops at FF. The seven draws of DRC windows cover 742 window draws of 529 windows, but the command does not list which, so part of the top has not been checked for DRC.
