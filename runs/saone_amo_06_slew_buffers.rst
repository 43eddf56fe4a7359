saone_amo 06: slew buffers in the ECO stage
===========================================

Run 05 left five pins over the 320 ps slew limit at SS after its ECO stage. All of them were on nets that repair_design had counted and then left alone, because its own estimate of each wire was shorter than the route. Three pins were on the net from ``u_passthrough_south.data_out[226]``, an SDFHx1 output in the crowded south edge with 21 fF of routed wire to two buffers. The other two were on nets of the broadcast from the spine's centre to the four banks, each driven by an INVx2 with about 40 fF of wire across the die centre. Trying repair_design on the signed-off layout with the sign-off SPEF at SS resized the two inverters to INVx3 and left the flop's net at 366 ps.

A list of every pin within 30 ps of the limit on the signed-off layout showed 27 nets. All of them ended at a bank pin or a station buffer, and the smallest setup slack through any of their drivers was 327 ps. The ECO stage now lists every pin over 290 ps on its own extraction before it repairs anything. Each such net whose driver is weaker than BUFx6f gets a BUFx6f beside its driver, and the buffer takes over all of the net's loads. repair_design, the setup and hold repairs and the full reroute then follow as before. The change is in ``flow/saone_amo/eco.tcl`` (commit fa259ab), and the run started from run 05's routed database.

::

   eco: bank_req_data\[38\] buffered after _20740_ (INVx2_ASAP7_75t_R)
   eco: _05802_ buffered after u_passthrough_south.data_out\[226\]$_DFF_P_ (SDFHx1_ASAP7_75t_R)
   eco: 53 cells added or resized
   eco: 0 router violations left
   eco: after, slow wns 1.0 ps, worst hold 9.3 ps
   eco: after, fast wns 257.7 ps, worst hold 5.1 ps

The stage buffered 33 nets (25 of the bank broadcast, 3 input port buffers, 2 flop outputs, 2 of the pass-through bus and one placement buffer). The repairs after it added 5 slew buffers, 8 hold buffers and 7 resized cells. The detailed route took 2,958 s on 12 threads and ended with no violation. The stage's own extraction after the reroute reports no pin over the limit.

Sign-off then ran in full on the new layout (``signoff run signoff/saone_amo.toml -j 12 --record``, commit fa259ab). It passed 27 checks, electrical included. The only failure was the pending row for the slew pins, which now had nothing left under it, and drc stayed open on the memory pad markers, which are ``tool:`` rows.

.. list-table::
   :header-rows: 1

   * - figure
     - run 05, after the ECO
     - run 06
   * - pins over the 320 ps slew limit at SS
     - 5, worst 364.9 ps
     - 0
   * - func setup at SS, sign-off
     - +2.9 ps
     - +1.0 ps (``u_bank1/wake_valid`` to ``u_wake_merge.out_data[14]``)
   * - worst hold, sign-off
     - +5.9 ps
     - +5.1 ps (FF)
   * - static IR drop, VDD / VSS
     - 2.40% / 1.59%
     - 2.40% / 1.59%
   * - clock pin slew at TT
     - 45.7 ps
     - 42.7 ps
   * - port register skew at SS
     - 48.8 ps
     - 48.7 ps (at most 50)
   * - flat timing, setup at SS / hold at FF
     - +3.8 ps / +5.3 ps (layout before the ECO)
     - +3.8 ps / +5.1 ps
   * - sign-off checks passed
     - 26
     - 27, with drc open on ``tool:`` rows

Setup lost 1.9 ps on the wake merge from the bank's ``wake_valid``. None of the new buffers appears in the sign-off setup report, so the loss comes from the full reroute. It is still positive at every corner and mode.

The project's scripts ran on the same layout. Flat timing (``make flat-timing THREADS=6``) passed all six sessions. Its functional sessions now also measure the mean clock arrival at each bank's 334 port registers against the mean over the spine's 5,196 registers at the bank pins:

.. list-table::
   :header-rows: 1

   * - bank
     - SS
     - FF
   * - ``u_bank0``
     - +5.2 ps
     - +9.3 ps
   * - ``u_bank1``
     - +4.1 ps
     - +8.2 ps
   * - ``u_bank2``
     - +19.8 ps
     - +22.8 ps
   * - ``u_bank3``
     - +27.2 ps
     - +22.9 ps

All four placements are within the 30 ps of the plan. The tree stage had estimated -8.2 to +13.0 ps at SS from the bank's Liberty insertion and placement parasitics, so the routed north banks run 15 to 25 ps later than that estimate. The spine's interface registers see a mean insertion of 378.0 ps at SS and 194.5 ps at FF.

The netlist BIST of the assembled routed netlists passed (1,420 cycles, and faults in banks 0, 2 and 3 flagged over APB), the scan shift passed through all 92 chains (6,982 bits, none wrong), the SLVT share is 0% of the top's 31,181 cells and of the bank's 18,816, and ``make memory-pads`` placed all 772 DRC markers inside memory outlines. ``make read-paths`` traced the read data of all six memories of the signed-off bank to their first flops (64 functional flops each, 46 for the waiter list) and found no cell in series with an input from the BIST controller or the scan enable.

What failed or went unchecked
-----------------------------

The top's DRC was run again with the command's current version (1.6d) on run 05's GDS (``--only drc``) and then in the full run. Both gave the same 768 M4.W.3 and 4 M4.S.2 markers on the bank's memory grid pads, so those rows stay open as faults of the command. The bank's own DRC passes.

Setup at the top now has 1.0 ps of margin, against the 20 to 45 ps that a full reroute can move it. Hold at FF has 5.1 ps at the top and flat, which is within the 4 to 6 ps that the bank loses in flat timing. The margins are thin and any rebuild can break them.
