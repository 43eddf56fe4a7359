clean rebuild 10: make signoff from a fresh checkout, end to end
================================================================

``make signoff THREADS=8`` ran in a fresh clone of commit 695560e with an empty ``build/`` folder. This is the first full run with the two make fixes of run clean_rebuild_09, where the top is built in a make of its own after the bank and the bank's extraction is stamped by content. The run took 3 hours 44 minutes and ended with every script passing.

Results
-------

Each stage of each level ran exactly once. The top's stamps were read after the bank's views existed, so the scripts' sub-makes found nothing to redo, and ``check-floorplan-top-final`` ran on the run's own final database.

::

   SIGNOFF PASS amo_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN saone_amo (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults
   flat: PASS, 6 mode and corner sessions
   check: every floorplan check passed

The bank's final netlist and the top's final netlist and DEF have the same contents as those of runs amo_bank_06 and saone_amo_06. The top's drc opened on the same two ``tool:`` rows as before, 768 markers of M4.W.3 and 4 of M4.S.2 on 106 of the die's 529 windows, all of them via pads on memory supply pins. The lock check has nothing to compare with outside the project's own folder, so it is not applicable in the clone.

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - four-state check
     - 289 core cycles, no unknown control output
   * - scan shift, bank and top
     - 16 chains and 92 chains shift, each broken-chain self-test fails
   * - netlist BIST of the assembled routed netlists
     - 5 runs pass, 1,420 cycles
   * - bank bench on the bank's final netlist
     - 18 runs pass, the self-test with ``bist_fail[0]`` held at 0 fails
   * - flat timing
     - setup +3.8 ps at SS, hold +5.1 ps at FF, every mode
   * - SLVT share
     - 0% at both levels, the 0% LVT limit fails as it must
   * - memory pad markers
     - 772 inside a memory, 0 outside, the self-test fails
   * - memory read paths
     - no BIST or scan cell in series on any of the six memories, the self-test fails
   * - floorplan of the routed top
     - every check passes, channels 5.44 um

Stage times
-----------

On 8 threads, the bank's detailed route took 1,252 s and its ECO 449 s. The top's detailed route took 3,975 s and its ECO stage, which routes the whole top again, 3,708 s. The top's sign-off took about 20 minutes, most of it in drc (1,161 s) and mutants.
