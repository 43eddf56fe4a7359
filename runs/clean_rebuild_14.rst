clean rebuild 14: make signoff from a fresh checkout with the split clock leaves
===============================================================================

``make signoff THREADS=8`` ran in a fresh clone of commit 76593b8 with an empty ``build/`` folder. It is the first such run since the top's ECO stage began to split the slow clock leaves and to buffer routed nets near the slew limit (run saone_amo_10), whose layout had until then been built only from the cached route of run saone_amo_09. The run took 3 hours 54 minutes on 8 of the 15 cores, while two drc draws of 3 cores each used the rest, and ended with every script passing.

Results
-------

Each stage of each level ran once. The top's routed database before the ECO stage, its ECO database and its final database are the same files as those of run saone_amo_10, and so are the final netlist and the netlist that the command wrote from it. The bank's GDS differs from that of run amo_bank_06 only in the time stamps of its header.

::

   SIGNOFF PASS amo_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN saone_amo (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults
   eco: after, slow wns 18.0 ps, worst hold 15.6 ps
   eco: after, fast wns 264.4 ps, worst hold 6.2 ps
   func           slow         3.8        0.0       29.6        0.0  PASS
   func           fast       247.1        0.0        6.4        0.0  PASS
   func           slow        21284        56.8          56.8               0  u_bank3/u_word_store.u_word0.u_ram/rclk
   func           fast        21284        41.9          30.9               0  u_broadcast.bank_req_data[6]$_SDFF_PP0_/CLK
   flat: PASS, 6 mode and corner sessions
   check: every floorplan check passed

The sign-off figures are those of runs amo_bank_06 and saone_amo_10: bank setup +3.8 ps at SS and hold +6.4 ps at FF, top setup +18.0 ps at SS and hold +6.4 ps at FF, 27,299 top cells, 246.5 mW. The default mutant draws caught 30 of 30 and 20 of 20 at both levels. The top's drc opened only on the two ``tool:`` rows, with the same 668 M4.W.3 and 4 M4.S.2 markers. The lock check has nothing to compare with outside the project's own folder, so it is not applicable in the clone.

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - four-state check
     - 289 core cycles, no unknown control output
   * - scan shift, bank and top
     - 16 chains (650 bits) and 92 chains (6,982 bits) shift with none wrong, each broken-chain self-test fails
   * - netlist BIST of the assembled routed netlists
     - 6 runs pass, 1,420 cycles, faults flagged in each of the four banks
   * - bank bench on the bank's final netlist
     - 20 runs pass, the self-test with ``bist_fail[0]`` held at 0 fails
   * - flat timing
     - setup +3.8 ps at SS, hold +6.4 ps at FF, every mode; bank port registers within -0.4 to +13.7 ps of the spine's at SS; clock pin slew 56.8 ps at SS and 41.9 ps at FF on 21,284 pins, none over 60 ps
   * - SLVT share
     - 0% of 18,816 bank cells and of 27,299 top cells, the 0% LVT limit fails as it must
   * - memory pad markers
     - 672 inside a memory, 0 outside, the self-test fails
   * - memory read paths
     - no BIST or scan cell in series on any of the six memories, the self-test fails
   * - floorplan of the routed top
     - every check passes

Stage times
-----------

On 8 threads, the bank's detailed route took 1,125 s and its ECO 377 s. The top's clock tree took 405 s, its detailed route 3,746 s and its ECO stage 4,592 s, against 3,994 s in run clean_rebuild_13 before the clock leaves were split.

What went unchecked
-------------------

The command's drc sampled 106 of the top's 529 windows and 36 of the bank's 99 in this run. ``runs/drc_windows_top.txt`` (``runs/drc_windows_top_10.txt`` since run saone_amo_11) lists the windows that all the draws on this layout together have checked. The rebuild ran at 8 threads on this machine only.
