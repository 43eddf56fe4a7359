clean rebuild 07: make signoff from a fresh checkout
===================================================

``make signoff THREADS=8`` ran in a fresh clone of commit ca69c4c with an empty ``build/`` folder. It rebuilt the bank from synthesis to GDS and its views, ran the bank's sign-off, rebuilt the top from synthesis through its ECO stage to GDS, ran the top's sign-off, and then ran the project's scripts. Nothing was carried over from earlier runs.

Both levels came out bit for bit as the stage-by-stage runs had left them. The bank's synthesized netlist, final netlist and fast timing view, and the top's synthesized netlist, final netlist and DEF have the same SHA-256 sums as those of runs amo_bank_06 and saone_amo_06. The ECO stage printed the same lines.

::

   eco: before, slow wns -4.7 ps, worst hold -3.6 ps
   eco: after, slow wns 1.0 ps, worst hold 9.3 ps
   eco: after, fast wns 257.7 ps, worst hold 5.1 ps
   SIGNOFF PASS amo_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN saone_amo (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - step
     - wall time on 8 threads
   * - bank, synthesis to GDS and views
     - about 45 minutes (detailed routing 1,422 s, ECO 470 s)
   * - bank sign-off
     - about 20 minutes
   * - top, synthesis to the tree
     - about 10 minutes
   * - top detailed routing
     - 4,051 s
   * - top ECO stage (every wire routed again)
     - 4,103 s
   * - top sign-off
     - about 22 minutes (drc 1,300 s)

The top's only open check is drc, on the 768 M4.W.3 and 4 M4.S.2 markers of the bank's memory grid pads that ``signoff/pending`` lists as a fault of the command.

The scripts of that commit then passed in turn: the four-state check (289 core cycles, no unknown control output), the bank's scan shift (16 chains, 650 bits) and the top's (92 chains, 6,982 bits), each with its broken-chain self-test failing, the netlist BIST of the assembled routed netlists (5 runs, 1,420 cycles), flat timing (setup +3.8 ps at SS, hold +5.1 ps at FF), the SLVT share (0% at both levels) and the memory pad markers (772, all inside memories). The scripts added after that commit (the bank interface clocks in flat timing, ``make read-paths`` and ``check-floorplan-top-final``) ran on the identical layout of run saone_amo_06 and passed there.

What failed or went unchecked
-----------------------------

The run covers the committed flow at 8 threads only. The top's detailed routing had been run at 10 threads and its ECO stage at 12 in run saone_amo_06, and the results agree, so the router gave the same result at those three counts here. That is not a promise for other counts or another machine.
