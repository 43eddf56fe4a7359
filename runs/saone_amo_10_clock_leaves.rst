saone_amo 10: clock leaves split for the slow corner
====================================================

The clock pins must meet the 60 ps slew limit at every corner, and sign-off checks them at the typical corner only, where the top of run saone_amo_09 had 52.0 ps. Flat timing now reads the slew at every clock pin of both levels (flops, clock gates and memories) at the slow and fast corners and fails above 60 ps. On the layouts of runs amo_bank_06 and saone_amo_09 it failed at the slow corner::

   func           slow        21212        65.0          56.8              15  u_broadcast.bank_req_data[149]$_SDFF_PP0_/CLK
   func           fast        21212        48.9          30.9               0  g_rsp_buffer[3].u_buffer.read_pointer[2]$_SDFFE_PN0P_/CLK
   FAIL func slow: 15 clock pins over 60 ps of slew, worst 65.0 ps at u_broadcast.bank_req_data[149]$_SDFF_PP0_/CLK

The 15 pins sit on three spine leaves of 20 flops each, ``clknet_leaf_19_clk_regs`` (65.0 ps), ``clknet_leaf_7_clk_regs`` (60.4 ps) and ``clknet_leaf_3_clk_regs`` (57.5 ps). Their buffers are already BUFx8 or BUFx12f, and most of the edge comes from the wire. Leaf 19 spans 45 um, from the broadcast register at the die centre down to the wake buffer of bank 0, with its buffer in the middle. The tree stage upsizes buffers against 65 ps at the slow corner, which was chosen to keep the typical corner below 60 ps. Inside the banks the worst clock pin is a memory's read clock at 56.8 ps.

Fix
---

The ECO stage now splits each leaf with a clock pin above 52 ps at the slow corner, on its own extraction of the routed top. A second buffer of the leaf buffer's master is placed on the same tree net at the centre of the half of the leaf's sinks farther from the driver, cut at the median of the longer side of the sinks' box, and takes those sinks. It split the three leaves and one delay net that carried two clock gates at the north edge and the wake merge's gate at the die centre::

   eco: clknet_leaf_19_clk_regs split, 10 of 20 sinks onto eco_clock_leaf_0
   eco: clknet_leaf_3_clk_regs split, 10 of 20 sinks onto eco_clock_leaf_1
   eco: clknet_leaf_7_clk_regs split, 10 of 20 sinks onto eco_clock_leaf_2
   eco: delaynet_0_clk split, 1 of 3 sinks onto eco_clock_leaf_3

The first run of the new stage (the split alone, uncommitted on commit c2f966f, 3,859 s at 8 threads) met the clock slew at every corner, but sign-off failed on one data pin::

   fail slew/func/SS: 1 pins over; worst g_rsp_buffer[1].u_buffer.g_entry[1].word[32]$_DFF_P_/SI 0.3225 ns (at most 0.32)
   SIGNOFF FAIL saone_amo (not signed off): 27 passed; failed: electrical; open: drc

The pin is the first flop of a spine chain, fed by the BUFx2 input buffer of its ``scan_in`` port at the north edge 138 um away. Before the stage's full reroute its slew was 287.1 ps, just under the 290 ps at which the stage buffers a routed net, and the reroute raised it by 35 ps. The threshold is now 270 ps, so each net within 50 ps of the limit gets a BUFx6f beside its driver. That buffered 69 nets in place of 40, and the second run (commit bcc2ce6) passed.

Results
-------

::

   eco: after, slow wns 18.0 ps, worst hold 15.6 ps
   eco: after, fast wns 264.4 ps, worst hold 6.2 ps
   pass slew/func/TT: 43.122 ps (at most 60), u_broadcast.bank_req_data[6]$_SDFF_PP0_/CLK; 0 of 7276 pins over
   pass port_skew/func/SS/clk: 0.038025 ns (at most 0.05), g_rsp_buffer[3].u_buffer.g_entry[4].word[52]$_DFF_P_/CLK at 0.4242, mean 0.3861; 0 of 1145 port registers over
   pass hold/func/FF: 0.006435 ns (at least 0), g_wake_buffer[3].u_buffer.filled[2]$_SDFFE_PN0P_/QN to g_wake_buffer[3].u_buffer.filled[3]$_SDFFE_PN0P_/SI
   SIGNOFF OPEN saone_amo (not signed off): 28 passed; open: drc
   func           slow        21284        56.8          56.8               0  u_bank3/u_word_store.u_word0.u_ram/rclk
   func           fast        21284        41.9          30.9               0  u_broadcast.bank_req_data[6]$_SDFF_PP0_/CLK
   flat: PASS, 6 mode and corner sessions

.. list-table::
   :header-rows: 1

   * - figure
     - run saone_amo_09
     - this run
   * - clock pin slew at SS, top (flat)
     - 65.0 ps, 15 pins over 60
     - 49.1 ps
   * - clock pin slew at SS, banks (flat)
     - 56.8 ps
     - 56.8 ps
   * - clock pin slew at FF, top and banks (flat)
     - 48.9 ps and 30.9 ps
     - 41.9 ps and 30.9 ps
   * - clock pin slew at TT, top (sign-off)
     - 52.0 ps
     - 43.1 ps
   * - setup, sign-off, SS
     - +21.2 ps
     - +18.0 ps
   * - hold, sign-off, FF and SS
     - +6.5 ps and +30.2 ps
     - +6.4 ps and +28.5 ps
   * - port registers against the mean, SS
     - 38.9 ps
     - 38.0 ps
   * - worst data slew, SS
     - 299.7 ps
     - 285.8 ps
   * - IR drop, VDD and VSS
     - 2.40% and 1.58%
     - 2.40% and 1.58%
   * - bank port registers from the spine's, flat, SS and FF
     - +1.4 to +15.3 ps, +2.3 to +17.3 ps
     - -0.4 to +13.7 ps, +0.2 to +15.3 ps
   * - flat timing, setup and hold
     - +3.8 ps, +6.5 ps
     - +3.8 ps, +6.4 ps
   * - top cells
     - 27,255
     - 27,299
   * - power on the workload, TT
     - 246.4 mW
     - 246.5 mW

The top clock pin figures at the slow and fast corners were read with the same timer and the same sign-off parasitics as flat timing. On this layout the scan shift of all 92 chains of the assembled routed netlists, the netlist BIST (6 runs, faults flagged in each bank), flat timing and its self-test, the SLVT share (0 of 27,299 top cells), the memory pad markers (672 inside a memory, 0 outside) and the floorplan check of the routed top passed. The bank's layout did not change, so its scripts were not run again.

DRC draws
---------

The full reroute changed the top's wires everywhere, so the drc draws of runs signoff_12 to signoff_14 apply to the layout of run saone_amo_09 only. A draw's windows depend only on its seed (the default, ``--seed 4`` and ``--seed 5`` drew the same windows on both layouts), so the seeds were run again in the order in which their windows had added most to the earlier draws. Each failed on the two memory pad rules only, and ``make memory-pads`` placed every marker inside a memory. The windows are listed in ``runs/drc_windows_top.txt`` (``runs/drc_windows_top_10.txt`` since run saone_amo_11), and those of the earlier layout in ``runs/drc_windows_top_09.txt``.

.. list-table::
   :header-rows: 1

   * - draw
     - M4.W.3
     - M4.S.2
     - inside a memory
     - outside
     - windows so far
   * - default (the full run)
     - 668
     - 4
     - 672
     - 0
     - 106
   * - seed 4
     - 1,108
     - 12
     - 1,120
     - 0
     - 134
   * - seed 5
     - 1,172
     - 20
     - 1,192
     - 0
     - 152
   * - seed 6
     - 920
     - 0
     - 920
     - 0
     - 171
   * - seed 7
     - 962
     - 0
     - 962
     - 0
     - 186
   * - seed 11
     - 628
     - 16
     - 644
     - 0
     - 207
   * - seed 36
     - 1,048
     - 4
     - 1,052
     - 0
     - 229
   * - seed 9
     - 546
     - 8
     - 554
     - 0
     - 247
   * - seed 19
     - 456
     - 8
     - 464
     - 0
     - 263
   * - seed 23
     - 806
     - 8
     - 814
     - 0
     - 281
   * - seed 39
     - 588
     - 0
     - 588
     - 0
     - 298

::

   drawn_windows: 298 of 529 windows drawn (56.3%)
   drawn_windows: of 231 undrawn windows, 218 hold no logic cell of this level, and the others at most 42
   drawn_windows: of 231 undrawn windows, 212 lie over a bank and 19 outside the banks

The bank's GDS is the same in both top layouts, so the earlier draws still reach every part of the bank's 21 undrawn windows, and ``make drc-windows`` prints that result from both lists.

What went unchecked
-------------------

The new ECO stage has not been rebuilt from a fresh checkout, so ``make signoff`` has not yet reproduced this layout. The top's own shapes in 231 of its 529 windows, 13 of them with cells of the spine, have not been checked for DRC on this layout.
