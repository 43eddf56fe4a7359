saone_amo run 05: top grid, early south station, port buffers and the routing ECO
==================================================================================

Cause
-----

The first routed top (run 04) missed four sign-off checks by wide margins. Its M8 and M9 straps, 1.6 um wide with one M9 strap under each column of bumps and each bump fed at one point, dropped 7.8% on VDD and 17.1% on VSS against 2.5%. The south pass-through station was clocked about 70 ps after the mean arrival that its inputs count from, so hold repair strung up to seven buffers on each of its 544 inputs, and nine of them then missed setup by up to 48.9 ps. Nineteen station flops saw 88.8 ps of clock slew at the typical corner, and 86 ports met logic with no buffer.

Fix
---

- ``pdn.tcl`` lays M8 and M9 as a mesh of 2 um straps at a 6 um pitch, VDD and VSS alternating, which is the widest line of the kit's rules with the 1 um space that it needs. Each bump's 16 um pad lands on the two or three M9 straps of its net beneath it, and the stage writes three feed points on each of them (156 on VDD, 165 on VSS). ``make top-power-sources`` copies them to ``signoff/saone_amo.power.toml``, and the stage fails while the committed points differ from the grid.
- ``cts.tcl`` puts the south station's flops on a clock net of their own behind a ``BUFx12f``, which the tree builder gives its own subtree, and hangs that buffer on the tree net that clocks the station ``STATION_CLOCK_EARLY`` (150 ps) before the mean of the other registers. The station is listed under ``[[timing.offset]]``. The station goes first, and the banks are then hung in two rounds, because the banks' own buffers on the trunk moved the spine's registers by 20 ps after the first round.
- ``detail_place.tcl`` buffers every port but the clocks (841 input and 817 output buffers).
- ``repair.tcl`` upsizes a tree buffer whose load sees more than 65 ps of slew at the slow corner.
- ``global_route.tcl`` repairs slew with a 10% margin.
- ``eco.tcl`` is a new stage on the routed database. It extracts the routed top, repairs slew, setup and hold on that extraction, legalizes only the new and resized cells, and routes the top again.

::

   cts: south station on delaynet_13_clk at 269.3 ps, 121.1 ps before the other registers' mean of 390.4 ps
   cts: slow u_bank0 clk at 232.4 ps, port registers at 394.9 ps, -7.8 ps from the spine's
   cts: slow u_bank3 clk at 249.8 ps, port registers at 412.3 ps, 9.5 ps from the spine's
   [INFO RSZ-0032] Inserted 4209 hold buffers.
   Total          3088914        648660           21.00%             0 /  0 /  0
   saone_amo: 5_2_route took 3749 s, log in build/saone_amo/logs/5_2_route.log
   drt: 0 violations left

Results
-------

Sign-off ran in full on the routed top before the ECO stage (``signoff run signoff/saone_amo.toml -j 10``, 18 minutes).

.. list-table::
   :header-rows: 1

   * - figure
     - run 04
     - run 05, before the ECO
   * - hold buffers after the tree
     - 8,039
     - 4,209, none on the south station's inputs and 186 on the station-to-station bits
   * - func setup at SS, flow extraction
     - -44.3 ps
     - -4.7 ps (2 endpoints)
   * - func setup at SS, sign-off
     - -48.9 ps, 9 endpoints
     - -4.7 ps, 2 endpoints (``u_bank0/wake_valid`` to ``u_wake_merge.out_data[15]``)
   * - worst hold, sign-off
     - +1.7 ps (FF)
     - +0.9 ps (SS, a scan input)
   * - static IR drop, VDD / VSS
     - 7.80% / 17.1%
     - 2.40% / 1.59% (at u_bank0)
   * - clock pin slew at TT
     - 88.8 ps
     - 43.1 ps
   * - port register skew at SS
     - 43.0 ps
     - 48.1 ps (at most 50)
   * - ports without a buffer
     - 86
     - 0
   * - pins over the 320 ps slew limit at SS
     - 6, worst 337.8 ps
     - 10, worst 483.5 ps at ``hold8133/A``
   * - global route overflow, router violations
     - 0, 0
     - 0, 0
   * - detailed routing
     - 5,047 s on 6 threads
     - 3,749 s on 10 threads

Sign-off passed 24 checks and failed slack, electrical and drc, besides the rows of the pending list that the fixes emptied. Flat timing on that layout (``make flat-timing``, both levels' sign-off SPEFs) passed every mode at both corners, with setup +3.8 ps at SS and hold +5.3 ps at FF. The bank is derated there at 5% as standard cells, where the top's sign-off times it through its Liberty view at 10%, which is why the wake merge path meets setup flat.

The DRC markers are those of run 04 again, 768 M4.W.3 and 4 M4.S.2, because the bank's GDS is unchanged. Each lies on a via pad of the bank's memory grid over a memory's M4 supply pin. The kit's memories have no layout, and the bank's own sign-off takes their LEF pins (its note: black boxes with no layout, taken as their LEF pins), so the pads merge into the pins there. The top's run reads the memories inside the bank's GDS as empty cells, so the pads stand alone. ``make memory-pads`` places all 772 markers inside a memory outline. Three more draws of the bank's own DRC windows (``--seed 1`` to ``3``) passed.

The ECO stage, with every wire destroyed, repaired 20 cells (6 upsized on the setup paths, 7 hold buffers, 4 slew buffers, 3 resized) and routed the top again to 0 violations in 48 minutes on 12 threads.

::

   eco: before, slow wns -4.7 ps, worst hold -3.6 ps
   eco: after, slow wns 2.9 ps, worst hold 8.5 ps
   eco: after, fast wns 260.5 ps, worst hold 3.8 ps
   eco: 0 router violations left

Five pins stay over the 320 ps slew limit on the flow's extraction, worst 364.9 ps at ``place4973/A`` and 355.4 ps at ``u_passthrough_south.data_out[226]`` QN. They are long nets that repair_design leaves, and they need a buffer beside each driver, as in the bank's ECO. The scan shift pushed a pattern through all 92 chains of the assembled netlists after the ECO (6,982 bits, 0 wrong), and the netlist BIST passed on the netlists before it (1,420 cycles, faults in banks 0, 2 and 3 flagged).

What failed or went unchecked
-----------------------------

Sign-off then ran in full on the layout after the ECO stage and recorded its figures in ``runs/signoff.csv``: 26 checks passed, setup +2.9 ps at SS, hold +5.9 ps, IR 2.40%, clock slew 45.7 ps, port register skew 48.8 ps. It failed electrical on the five slew pins above and drc on the memory pad markers, and its record check asked for the emptied pending rows to be removed. Flat timing and the netlist BIST were not repeated on that layout.

A first ECO round unrouted only the 48 nets whose pins had changed. With no global routes in the routed database, the incremental global route guided every net, the detailed router routed each one again beside its old wires, and it stopped with 1.4 million violations, a connectivity error on ``hif_n_data[91]`` and a crash. The stage now destroys every signal and clock wire and routes the repaired top afresh.

About 3,000 of the hold buffers sit on the scan inputs of the spine's response and wake buffers, between flops behind different clock gates, because the chains are stitched by location across the gated branches. They cost area, not functional timing.
