clean rebuild 09: make signoff from a fresh checkout, stopped in its last script
================================================================================

``make signoff THREADS=8`` ran in a fresh clone of commit 841b002 with an empty ``build/`` folder, to run the scripts added since run clean_rebuild_07 (``make bank-netlist``, ``make read-paths`` and ``check-floorplan-top-final``) from a clean start. Everything up to the last script passed, and both levels came out as before. The last script then started to build the top again from synthesis, and the run was stopped.

Results
-------

The bank's synthesized and final netlists and its fast timing view, and the top's synthesized netlist, final netlist, placed database and DEF, have the same SHA-256 sums as those of runs amo_bank_06 and saone_amo_06. Only the GDS files differ, in the date in their headers. The ECO stages printed the lines of the earlier runs.

::

   eco: after, slow wns 1.0 ps, worst hold 9.3 ps
   eco: after, fast wns 257.7 ps, worst hold 5.1 ps
   SIGNOFF PASS amo_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN saone_amo (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check has nothing to compare with outside the project's own folder, so it is not applicable in the clone. The top's open check is drc, on the 772 memory pad markers of the ``tool:`` rows.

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
     - setup +3.8 ps at SS, hold +5.1 ps at FF, bank port registers +4.1 to +27.2 ps from the spine's at SS
   * - SLVT share
     - 0% at both levels, the 0% LVT limit fails as it must
   * - memory pad markers
     - 772 inside a memory, 0 outside
   * - memory read paths
     - no BIST or scan cell in series on any of the six memories
   * - floorplan of the routed top
     - not reached in the run, passed when run afterwards (below)

Cause of the stop
-----------------

The top's stage stamps hash a list of files that includes the bank's views. Make expands that list when it reads the makefiles, which ``make signoff`` does before the bank flow has written its views, so every stamp of that run named the provisional bank abstract. The stages themselves ran with the bank flow's views, because the top's flow configuration picks them when each stage starts, and this is why the layout matches run saone_amo_06. The sub-make of the last scripts read the makefiles again, found the bank's views, saw a different list of names and redid the top from synthesis.

::

   saone_amo: inputs of bank/amo_bank changed        (when the top started)
   saone_amo: inputs of 1_synth changed               (in the scripts' sub-make)
   saone_amo: 4_1_cts starts with 8 threads           (stopped here)

``check-floorplan-top-final`` then ran in the clone on the run's own final database, with make told not to remake it (``make -o build/saone_amo/6_final.odb``), and passed with channels of 5.44 um and all 1,716 pins on their edge.

Fixes
-----

``signoff-top`` and ``handoff`` now build the top in a make of their own once the bank is done, so its stamps are read after the bank's views exist. This was checked on a copy of the cached build with the bank's views removed. The bank's views were written again, and the top make that followed ran only its two pictures.

That check also showed that the bank's extraction was redone by date. In a fresh checkout its script is newer than the SPEF, so the SPEF is written again with a new date in its header, and the ECO stage, which hashes the SPEF, ran again (703 s) with nothing changed. The extraction now has a stamp of its own like every other stage. On the same copy the new stamp redid the extraction and the ECO once (521 s on 6 threads, with the same ECO database as before). After that, a newer extraction script redid neither.

What was not run
----------------

A full ``make signoff`` with both fixes was not run, because it takes about four hours.
