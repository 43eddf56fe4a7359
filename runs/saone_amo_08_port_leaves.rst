saone_amo 08: north station clock and port register leaves (failed)
====================================================================

In run saone_amo_07 the top's port registers were 49.9 ps from the mean clock arrival at SS, against the 50 ps allowed. Reading the clock arrival of every spine register on the final layout showed the cause. The tree builder left the far end of the trunk late, so the north station's 544 flops, half of the port registers, were clocked 33 to 45 ps after the mean, and a few control flops of the wake and response ports on the tree's own leaves were 40 to 50 ps after it. The lateness was already in the tree stage's own estimate, about 30 ps higher everywhere, so the tree stage could be judged on its own.

Commit 24e68f2 changed the top's tree stage in two ways. The north station got a clock net of its own, built by the tree builder and hung on the tree net that clocks it at the mean of the other registers (``NORTH_STATION_CLOCK_EARLY`` 0), in the way the south station is hung 150 ps early. A leaf buffer whose latest port register was more than 20 ps after the mean was then hung on a tree net within 40 um that brought it to the mean. The run was built from the cached build of commit 0ed306c, from the tree stage on, with 8 threads.

::

   cts: north station on delaynet_3_clk at 412.4 ps, -2.5 ps before the other registers' mean of 409.9 ps
   cts: clkbuf_leaf_4_clk_regs on clknet_leaf_6_clk, its latest port register from 55.4 to -23.6 ps after the mean of 414.4 ps
   cts: slow 1105 port registers -30.6 to 15.5 ps from the clk mean
   eco: after, slow wns 8.3 ps, worst hold 22.5 ps
   eco: after, fast wns 262.7 ps, worst hold 2.3 ps
   fail port_skew/func/SS/clk: 0.056249 ns (at most 0.05), u_broadcast.bank_req_data[128]$_SDFF_PP0_/CLK at 0.4433, mean 0.3871; 1 of 1145 port registers over
   SIGNOFF FAIL saone_amo (not signed off): 27 passed; failed: clocks; open: drc

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - run 08
   * - port registers from the mean at the tree stage, SS, without the scan chains' ends
     - -13.0 to +58.9 ps
     - -30.6 to +15.5 ps
   * - port register skew at sign-off, SS
     - 49.9 ps (``u_wake_egress.in_ready``)
     - 56.2 ps (``u_broadcast.bank_req_data[128]``), fails
   * - north station from the mean, final, SS
     - +33 to +45 ps
     - +4.1 to +15.1 ps
   * - hold buffers after the tree
     - 655
     - 817
   * - setup at global route, SS
     - +12.8 ps
     - +11.0 ps
   * - setup, sign-off, SS
     - +15.6 ps
     - +8.3 ps
   * - hold, sign-off
     - +6.6 ps (SS)
     - +2.3 ps (FF, south to north station)
   * - clock pin slew at TT
     - 47.2 ps
     - 53.6 ps (at most 60)
   * - top cells
     - 27,357
     - 27,226

The leaf step took the registers behind the data ports only and left out the scan ports, on the idea that the chains' ends are timed in shift. Sign-off counts the scan ports' registers as port registers in func and bist as well, because the scan ports have budgets in those modes (``[[timing.port]]`` for ``scan_*`` in ``signoff/saone_amo.toml``), so 1,145 registers are held to the mean and not 1,105. ``u_broadcast.bank_req_data[128]`` ends a spine chain and sat on a leaf 56.2 ps after the mean, where no step looked at it. The hold margin also fell to +2.3 ps at FF, on the pass-through path from the south station to the north station, which the earlier north clock shortens.

Commit 5d9730b takes the change back, so the top's layout is that of run saone_amo_07 again. A next try must count every port, the scan ports included, in the leaf step, and raise the ECO stage's hold margin above 5 ps so that the full reroute keeps the pass-through hold positive.

What went unchecked
-------------------

The project's own scripts were not run on this layout, because sign-off failed on it. The drc check ran on another draw of windows and opened on 672 markers of the two memory pad rules.
