clean rebuild 13: make signoff from a fresh checkout with the final benches
==========================================================================

``make signoff THREADS=8`` ran in a fresh clone of commit 5b0b735 with an empty ``build/`` folder. It is the first such run with the benches of runs signoff_11 (round-robin order, drain rule, second memory fault, reset in a March element, random start values), whose checks had until then run only on the cached layouts. The run took 3 hours 44 minutes on 8 of the 15 cores, while drc draws used the rest, and ended with every script passing.

Results
-------

Each stage of each level ran once. The final databases of the bank and the top are the same files as those of runs amo_bank_06 and saone_amo_09, and so are the netlists that the command wrote from them. The GDS files differ only in the time stamps of their headers.

::

   SIGNOFF PASS amo_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN saone_amo (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults
   func       slow         3.8        0.0       29.6        0.0  PASS
   func       fast       248.2        0.0        6.5        0.0  PASS
   flat: PASS, 6 mode and corner sessions
   check: every floorplan check passed

The sign-off figures are those of runs amo_bank_06 and saone_amo_09: bank setup +3.8 ps at SS and hold +6.4 ps at FF, top setup +21.2 ps at SS, hold +30.2 ps at SS and +6.5 ps at FF, 27,255 cells. The default mutant draws caught 30 of 30 and 20 of 20 at both levels. The top's drc opened only on the two ``tool:`` rows, with the same 668 M4.W.3 and 4 M4.S.2 markers. The lock check has nothing to compare with outside the project's own folder, so it is not applicable in the clone.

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
     - setup +3.8 ps at SS, hold +6.5 ps at FF, every mode; bank port registers within 1.4 to 17.3 ps of the spine's
   * - SLVT share
     - 0% of 18,816 bank cells and of 27,255 top cells, the 0% LVT limit fails as it must
   * - memory pad markers
     - 672 inside a memory, 0 outside, the self-test fails
   * - memory read paths
     - no BIST or scan cell in series on any of the six memories, the self-test fails
   * - floorplan of the routed top
     - every check passes

Stage times
-----------

On 8 threads, the bank's detailed route took 1,174 s and its ECO 384 s. The top's clock tree took 432 s, its detailed route 3,710 s and its ECO stage 3,994 s.

What went unchecked
-------------------

The command's drc sampled 106 of the top's 529 windows and 36 of the bank's 99 in this run. Run signoff_12 lists the windows that all the draws together have checked.
