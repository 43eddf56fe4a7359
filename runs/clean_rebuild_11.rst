clean rebuild 11: make signoff from a fresh checkout with the chains kept by clock gate
=======================================================================================

``make signoff THREADS=8`` ran in a fresh clone of commit 0ed306c with an empty ``build/`` folder. It is the first such run with the spine's chains stitched by clock gate and the ECO stage's 20 ps setup margin (commit 65f87ea), which run saone_amo_07 had built only from the cached build. The run took 4 hours 5 minutes, pinned to 8 of the 15 cores while another top run used the rest, and ended with every script passing.

Results
-------

Each stage of each level ran once. The bank's final netlist is the same file as that of run amo_bank_06, and the top's final netlist is the same file as that of run saone_amo_07, so the cached build and the fresh checkout give one layout at 8 threads.

::

   SIGNOFF PASS amo_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN saone_amo (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults
   func       slow         3.8        0.0       19.3        0.0  PASS
   func       fast       244.7        0.0        6.9        0.0  PASS
   flat: PASS, 6 mode and corner sessions
   check: every floorplan check passed

The sign-off figures are those of run saone_amo_07: setup +15.6 ps at SS, hold +6.6 ps at SS and +6.9 ps at FF, port register skew 49.9 ps of 50 at SS, static IR drop 2.40%, 27,357 cells. The top's drc opened on the two ``tool:`` rows, with the same 768 M4.W.3 and 4 M4.S.2 markers on the bank's memory grid pads. The lock check has nothing to compare with outside the project's own folder, so it is not applicable in the clone.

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
     - setup +3.8 ps at SS, hold +6.9 ps at FF, every mode
   * - SLVT share
     - 0% of 18,816 bank cells and of 27,357 top cells, the 0% LVT limit fails as it must
   * - memory pad markers
     - 772 inside a memory, 0 outside, the self-test fails
   * - memory read paths
     - no BIST or scan cell in series on any of the six memories, the self-test fails
   * - floorplan of the routed top
     - every check passes, channels 5.44 um

Stage times
-----------

On 8 threads, the bank's detailed route took 1,084 s and its ECO 340 s. The top's detailed route took 4,563 s and its ECO stage 5,132 s, both longer than in run clean_rebuild_10 because another top run shared the machine's memory bandwidth.
