amo_bank run 03: clock tree with early memory clocks
====================================================

The register tree is built by ``clock_tree_synthesis`` with the memories' ``rclk`` and ``wclk`` pins taken off the clock net, so that the tree builder does not give them a macro tree of their own. Clock wires are estimated on M5. Each memory then gets a BUFx12f beside its clock pins, and each channel a trunk buffer at its mouth that drives the two. The trunk joins the tree at the level and with the size (BUFx4 to BUFx12f) that bring the memory clock closest to 40 ps before the mean register arrival at the slow corner. All three trunks chose a BUFx12f on the root net.

.. code-block:: text

   [INFO CTS-0010]  Clock net "clk" has 3478 sinks.
   [INFO CTS-0018]     Created 195 clock buffers.
   [INFO CTS-0012]     Minimum number of buffers in the clock path: 4.
   [INFO CTS-0013]     Maximum number of buffers in the clock path: 4.
   cts: channel 0 trunk BUFx12f_ASAP7_75t_R on clknet_0_clk, memory clock at 180.8 ps, 32.7 ps ahead of the registers
   cts: slow registers 218.5 to 240.1 ps, mean 230.2 ps, skew 21.6 ps
   cts: fast registers 114.6 to 127.4 ps, mean 120.1 ps, skew 12.8 ps

The trunks load the root net, which delays every register by about 17 ps (mean 213.5 ps before, 230.2 ps after), so each offset ends a few picoseconds above the value seen while the trunk was chosen.

Timing is then repaired against the built tree, with the SDC read again so that the port budgets count from the mean register arrival. Setup is repaired in ``func`` at both corners, and hold in ``func`` and then in ``shift``, where the chains are timed. A first attempt left ``scan_en`` free for every repair: setup then timed it as a 1 GHz input into 3,478 scan enables, and the resizer cloned and buffered that tree for nothing (3,058 violating endpoints, -42.3 ps left).

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - mean register clock arrival (ps)
     - 230.2
     - 120.1
   * - register skew (ps)
     - 21.6
     - 12.8
   * - memory clock ahead of the mean register arrival (ps)
     - 40.7 to 45.2
     - 19.5 to 23.3
   * - worst setup slack after repair (ps)
     - +8.3
     - +209.1
   * - worst hold slack after repair (ps)
     - +23.3
     - +10.1
   * - worst hold slack on the 862 memory inputs (ps)
     -
     - +20.9

The repairs after the tree inserted 151 hold buffers, and the repair at global route 54 more. Most of them sit on scan paths and port registers. Slack here is from placement parasitics. Clock pin slew at the typical corner is judged by sign-off only.
