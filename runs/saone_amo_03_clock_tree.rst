saone_amo run 03: clock tree and bank clock balance
===================================================

Cause
-----

The top had no clock tree, and the stock tree builder puts hardened blocks on a macro tree of their own, balanced against nothing inside them. Each bank clocks its port registers through its own tree, so a bank clock pin driven at the spine's mean arrival would have clocked those registers about 160 ps late at the slow corner.

Fix
---

``flow/saone_amo/cts.tcl`` takes the four bank clock pins off ``clk`` and builds the register trees of ``clk`` and ``pclk`` with the stock builder, the 72 clock gates included. Each bank clock pin then gets a ``BUFx12f`` of its own in the spine beside the pin, hung on the tree net that brings the bank's registers closest to the spine's registers at the bank pins. The target is the mean arrival of those spine registers less the bank's insertion, which is read from the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the bank's Liberty view and taken midway, as the port budgets take a latency. The search learns the buffer's delay from each try. ``BANK_CLOCK_INSERTION`` in ``backend.mk`` overrides the insertion for a view written without those arcs.

Timing repair after the tree moved into its own stage, ``repair.tcl``, which rereads the constraints with ``::clock_tree_built`` set and repairs setup, then hold at the slow and fast corners. Clock wires are now estimated on M5 in every session after the tree, because the platform's 51 ohm/um had put the bank clock pins 70 ps late in the repair.

::

   cts: bank clock insertion 162.3 ps at slow, from its Liberty view
   cts: 123 tree nets, spine registers at the bank pins at 422.4 ps, bank clock pin target 260.0 ps
   cts: u_bank0 clk on delaynet_10_clk at 267.2 ps, its port registers 7.1 ps from the spine's
   [INFO RSZ-0046] Found 2997 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8039 hold buffers.

Results
-------

The figures are from placement parasitics with the bank flow's views. The bank's port registers are its clock pin arrival plus the insertion of the same corner (162.3 ps slow, 92.3 ps fast).

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - ``clk`` register latency, mean
     - 437.2 ps
     - 225.8 ps
   * - ``clk`` register skew (7,183 pins)
     - 81.7 ps
     - 48.9 ps
   * - ``pclk`` latency and skew (93 pins)
     - 96.2 ps, 2.5 ps
     - 49.4 ps, 2.3 ps
   * - spine registers at the bank pins, mean
     - 439.6 ps
     - 225.4 ps
   * - bank port registers against them
     - -20.0 to -2.1 ps
     - -1.3 to 12.9 ps
   * - WNS after the tree, before repair
     - -17.1 ps
     - 278.1 ps
   * - worst hold after the tree, before repair
     - -142.8 ps
     - -85.0 ps
   * - WNS and worst hold after repair
     - 10.4 ps, 10.1 ps
     - 245.1 ps, 9.9 ps

With the provisional abstract (no insertion) the same search put the bank clock pins within 9 ps of the spine's registers.

What failed or went unchecked
-----------------------------

Hold repair inserted 8,039 buffers for 2,997 endpoints, which took the design area from 40,316 to 41,110 um2. Most sit on the inputs that feed a flop straight from the pin (the pass-through bus, requests) and on scan inputs between differently gated branches. An input with a minimum delay of 0 against the mean arrival needs the hold time, the 8 ps uncertainty and the 5% early and late derates of a 220 ps tree at the fast corner, which no wire gives. Several of these chains reach 330 ps at the slow corner, and after global routing one of them, ``hif_s_data[406]``, missed setup by 7.2 ps. Clocking the south station early would remove most of them, within the 50 ps that sign-off allows a port register, and was not tried. The 30 ps balance against the bank holds only for the bank's own mean, since the abstract gives no arrival per port register.
