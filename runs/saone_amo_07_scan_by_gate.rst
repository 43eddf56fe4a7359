saone_amo 07: spine chains kept together by clock gate
======================================================

The final netlist of run saone_amo_06 held 5,144 hold buffers, and 3,882 of them sat in front of scan inputs. Tracing each scan input back through its hold buffers to the flop before it showed that every one of those links joined two flops behind different clock gates. Of the 6,528 links between different gates, 3,849 had hold buffers, against 19 of the 2,170 links within one gate. The chains were cut from one serpentine per clock, so a chain through the response and wake buffers stepped between the gated entries at almost every flop, and in shift each such link sees the skew between two gated branches.

``flow/scripts/scan_stitch.tcl`` now takes ``::scan_group_by_gate``. With it set, as the top's ``global_place.tcl`` does, the flops of each clock are grouped by module and by the first clock gate on their clock path. The modules are taken from south to north by the mean place of their flops, each group keeps its serpentine order, and every other group is reversed so that it starts where the one before ended. The bank does not set it. Its global placement stage was run again with the new script and wrote a database identical to the old one, so no later bank stage ran.

The first route with the new chains ended at -6.5 ps of setup after the ECO stage. The stage had repaired setup to +5.8 ps on its own extraction, and the full reroute that follows lost 12.3 ps on the wake merge from ``u_bank0/wake_valid``. The stage now repairs setup to a margin of 20 ps instead of 5, and the second run of it, from the same routed database, ended at +15.6 ps. Both changes are in commit 65f87ea, and every figure below comes from the build of that commit, made from the cached bank and run saone_amo_06's floorplan, with 8 threads.

::

   [INFO RSZ-0032] Inserted 655 hold buffers.                   (after the tree; 4,234 in run 06)
   saone_amo: grt slow wns 12.8 ps, worst hold 17.8 ps
   eco: before, slow wns -18.7 ps, worst hold 14.2 ps
   eco: after, slow wns 15.6 ps, worst hold 7.5 ps
   eco: after, fast wns 262.6 ps, worst hold 6.9 ps
   SIGNOFF OPEN saone_amo (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - run 07
   * - hold buffers in the final netlist
     - 5,144
     - 1,307
   * - hold buffers on scan inputs
     - 3,882
     - 102
   * - top cells (sign-off count)
     - 31,181
     - 27,357
   * - cell area
     - 4,769 um2
     - 4,491 um2
   * - signal wire length
     - 381,876 um
     - 404,808 um
   * - setup at global route, SS
     - +9.9 ps
     - +12.8 ps
   * - setup, sign-off, SS
     - +1.0 ps
     - +15.6 ps (``u_bank0/wake_valid`` to ``u_wake_merge.out_data[12]``)
   * - hold, sign-off
     - +5.1 ps (FF)
     - +6.6 ps (SS, a spine scan input)
   * - port register skew at SS
     - 48.7 ps
     - 49.9 ps (at most 50, ``u_wake_egress.in_ready``)
   * - clock pin slew at TT
     - 42.7 ps
     - 47.2 ps (at most 60)
   * - static IR drop, VDD / VSS
     - 2.40% / 1.59%
     - 2.40% / 1.59%
   * - flat timing, setup at SS / hold at FF
     - +3.8 ps / +5.1 ps
     - +3.8 ps / +6.9 ps
   * - bank port registers from the spine's, SS
     - +4.1 to +27.2 ps
     - -0.2 to +27.2 ps

The global placement is the same as in run 06, because the chains are stitched after it, so the tree stage printed the same insertion delays. The new chains are about 6% longer in wire, since the bits of one buffer entry are spread across the whole buffer.

Sign-off ran in full on the new layout (``signoff run signoff/saone_amo.toml -j 10 --record``). Every check but drc passed, and drc opened on the same 768 M4.W.3 and 4 M4.S.2 markers of the ``tool:`` rows. The project's scripts all ran on the same layout and passed. The scan shift passed through all 92 chains (6,982 bits, none wrong), the netlist BIST of the assembled routed netlists passed in 1,420 cycles with faults in banks 0, 2 and 3 flagged, the SLVT share is 0% of the top's 27,357 cells, ``make memory-pads`` placed all 772 markers inside memories, and the floorplan check of the routed top passed with channels of 5.44 um. The bank's own scripts (four-state check, bank scan shift, bank bench on its final netlist, memory read paths) passed on the unchanged bank.

What failed or went unchecked
-----------------------------

- The port register skew is now 49.9 ps of the 50 allowed at SS, 1.2 ps worse than in run 06, and the clock pin slew rose by 4.5 ps. Both are within their limits.
- ``make signoff`` has not been run from a fresh checkout of this commit. The layout comes from the cached build, whose bank is bit for bit that of run clean_rebuild_10.
