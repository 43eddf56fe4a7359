clean rebuild 12: make signoff from a fresh checkout with the north station at the mean
=======================================================================================

``make signoff THREADS=8`` ran in a fresh clone of commit c682f02 with an empty ``build/`` folder. It is the first such run of the layout of run saone_amo_09 (north pass-through station on its own clock net at the mean, late port-register leaves hung, ECO hold margin 10 ps), which had been built from the tree stage of a cached placement. The run took 3 hours 24 minutes on 8 of the 15 cores and ended with every script passing.

Results
-------

Each stage of each level ran once. The final databases and netlists of the bank and the top are the same files as those of runs amo_bank_06 and saone_amo_09, and the GDS files differ only in the time stamps of their library and cell headers, so the cached build and the fresh checkout give one layout at 8 threads. The grid, tree and global route figures of the top were also the same as in run saone_amo_09 (global route setup +13.4 ps at SS and hold +8.9 ps at FF).

::

   SIGNOFF PASS amo_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN saone_amo (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults
   func       slow         3.8        0.0       29.6        0.0  PASS
   func       fast       248.2        0.0        6.5        0.0  PASS
   flat: PASS, 6 mode and corner sessions
   check: every floorplan check passed

The sign-off figures are those of run saone_amo_09: setup +21.2 ps at SS, hold +30.2 ps at SS and +6.5 ps at FF, port register skew 38.9 ps, clock pin slew 52.0 ps at TT, static IR drop 2.40%, 27,255 cells. The bank's are those of run amo_bank_06: setup +3.8 ps at SS, hold +6.4 ps at FF, IR drop 0.43%. The top's drc opened on the two ``tool:`` rows with the same 668 M4.W.3 and 4 M4.S.2 markers on the bank's memory grid pads, with the command at version 1.6d. The lock check has nothing to compare with outside the project's own folder, so it is not applicable in the clone.

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - four-state check
     - 289 core cycles, no unknown control output
   * - scan shift, bank and top
     - 16 chains (650 bits) and 92 chains (6,982 bits) shift with none wrong, each broken-chain self-test fails
   * - netlist BIST of the assembled routed netlists
     - 5 runs pass, 1,420 cycles
   * - bank bench on the bank's final netlist
     - 18 runs pass, the self-test with ``bist_fail[0]`` held at 0 fails
   * - flat timing
     - setup +3.8 ps at SS, hold +6.5 ps at FF, every mode
   * - SLVT share
     - 0% of 18,816 bank cells and of 27,255 top cells, the 0% LVT limit fails as it must
   * - memory pad markers
     - 672 inside a memory, 0 outside, the self-test fails
   * - memory read paths
     - no BIST or scan cell in series on any of the six memories, the self-test fails
   * - floorplan of the routed top
     - every check passes, channels 5.44 um

Stage times
-----------

On 8 threads, the bank's detailed route took 1,098 s and its ECO 344 s. The top's detailed route took 3,523 s and its ECO stage 3,805 s. Other jobs used the remaining cores for most of the run.

What went unchecked
-------------------

The run used the scripts and benches of commit c682f02. The netlist BIST's sixth run, with a fault in bank 1, and the bench checks added later were run on the layout of run saone_amo_09, which is the same, and not in this run.
