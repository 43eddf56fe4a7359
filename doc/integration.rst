Saone-AMO integration notes
===========================

Saone-AMO is delivered as one hard block, ``saone_amo``, with its own power grid up to M9 and its own bump map. It contains four placements of the hardened bank ``amo_bank`` and the spine between them. With the current pin order the die is 225.072 x 226.260 um. The behaviour at the ports is specified in the interface specification (Saone-AMO interface), and the inside is described in the design plan (Saone-AMO design plan).

Ports and pins
--------------

Every signal pin is on the south or north edge, inside the span of the spine, and the east and west edges have none. The pin order is ``flow/pins/saone_amo.pins``, which lists each edge from west to east with every bus's bits in the order written. The pins alternate between every other M5 track and every other M7 track and are 0.4 um long at the die boundary. In the current floorplan the south pins run from x 86.748 to 137.820 um and the north pins from x 86.748 to 138.256 um.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge
     - outside budget
   * - pass-through in
     - ``hif_s_data[511:0]``, ``hif_s_side[31:0]``
     - south, both ends
     - 550 ps
   * - request
     - ``req_valid``, ``req_ready``, ``req_data[199:0]``
     - south, middle
     - 400 ps
   * - core clock and reset
     - ``clk``, ``rst_n``
     - south, middle
     - see Clocks and resets
   * - response
     - ``rsp_valid``, ``rsp_ready``, ``rsp_data[103:0]``
     - south, middle
     - 450 ps
   * - pass-through out
     - ``hif_n_data[511:0]``, ``hif_n_side[31:0]``
     - north, both ends
     - 550 ps
   * - wake
     - ``wake_valid``, ``wake_ready``, ``wake_data[47:0]``
     - north, middle
     - 450 ps
   * - APB
     - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - north, middle
     - 4 ns against ``pclk``
   * - test
     - ``scan_en``, ``scan_in[91:0]``, ``scan_out[91:0]``
     - north, middle
     - 100 ps, 4 ns in ``shift``

Every port is registered inside the block. A budget is the share of the cycle that your logic and wiring outside may use, counted from the mean arrival of the port's clock at the block's port registers on that clock, in ``func`` and ``bist``. In ``shift`` every port has 4 ns. Every port is timed against ``clk``, except the APB ports and the ends of the ``pclk`` scan chain, ``scan_in[91]`` and ``scan_out[91]``, which are timed against ``pclk`` in every mode. Every input has a minimum delay of 0, so the block's hold checks assume an input that changes right at the clock edge.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - notes
   * - ``clk``
     - 1.0 GHz
     - the block's timing reserves 30 ps of setup and 8 ps of hold uncertainty
   * - ``pclk``
     - 100 MHz
     - asynchronous to ``clk``
   * - both, in ``shift``
     - 100 MHz
     - driven in phase by the tester

``rst_n`` and ``presetn`` are asserted asynchronously and are released inside the block on a rising edge of their own clock, so you need no synchronizer of your own. Hold each reset low for at least six ``pclk`` periods (60 ns) with both clocks running. Either reset may be asserted alone or both together. After ``rst_n`` rises, the block clears its memories and raises ``req_ready`` within 200 core cycles, unless a BIST start written during that clear pass holds it low until the end of its run, about 1,560 cycles after ``rst_n`` rises. ENGINE_STATUS shows core ready from the end of the clear pass until the next core reset, also while a BIST run holds ``req_ready`` low. The constraints bound each reset pin by one core period to its synchronizer and check no hold on it.

Pass-through bus
----------------

``hif_n_data`` and ``hif_n_side`` repeat ``hif_s_data`` and ``hif_s_side`` two ``clk`` cycles later, through one station of flops at each edge. The bus has no valid, no reset and no flow control, so its outputs are unknown until two clock edges after power-up. Bits 0 to 271 of the data sit at the west end of both edges and leave at the same x at which they enter. The remaining data bits and the sideband sit at the east end, eight pin slots further east on the north edge than on the south, so in the current layout each of them leaves 0.396 to 0.756 um east of where it enters. Your bus can therefore run straight through the die, with a jog of less than 0.8 um at the east end.

Power
-----

The block's grid is complete from the M1 rails to the M9 straps, and M8 and M9 carry only power, as a mesh of 2 um straps at a 6 um pitch with VDD and VSS alternating. Supply the block through the 40 bumps in ``flow/saone_amo/bumps.csv`` (net, layer, x and y in um), 20 on VDD and 20 on VSS, each rail at a 50 um pitch and the two rails offset by 25 um. Each bump's pad is taken as 16 um across, landing on the two or three M9 straps of its net beneath it. Sign-off takes the points under these pads (``signoff/saone_amo.power.toml``) as ideal sources and checks the static drop from them to every cell against 3% (2.5% at the top and 0.5% in each bank), with 3 mW in each of the 24 SRAM macros. Any drop ahead of the bumps is outside that budget. The bump map follows the die, so rewrite it with ``make top-bumps``, and then the sources with ``make top-power-sources``, after the die changes.

The block routes its signals on M1 to M7 over its whole area, so route nothing of your own across it.

Modes and constraints
---------------------

.. list-table::
   :header-rows: 1

   * - mode
     - SDC
     - ``scan_en``
   * - ``func``
     - ``flow/constraints/saone_amo_func.sdc``
     - held at 0
   * - ``bist``
     - ``flow/constraints/saone_amo_bist.sdc``, which reads the ``func`` file
     - held at 0
   * - ``shift``
     - ``flow/constraints/saone_amo_shift.sdc``
     - held at 1

The bank's own constraints are in ``flow/constraints/amo_bank.sdc``, which selects the mode from ``SIGNOFF_MODE``. Every timing exception in these files carries its reason. The reset pins are bounded by one period with no hold check. The crossings between ``clk`` and ``pclk`` are bounded by one period of the receiving clock with no hold check, because their data is held for two cycles before it is used. The scan ports have an outside budget of 100 ps in ``func`` and ``bist``, against the clock of their chain. The memories and the bank are derated by 10%, because the memories' Liberty has a typical view only. The files take ``at_mean_arrival`` from the SDC procedures that come with the sign-off command, so a timing session that reads them needs the sign-off installation.

Scan
----

``scan_in`` and ``scan_out`` carry 92 chains. Bits 0 to 63 are the banks' chains, 16 for each bank in bank order, of 217 or 218 flops each, wired straight from the bank's pins to the top-level pins. Bits 64 to 91 are the spine's 28 chains, about 266 flops each on ``clk`` and one of 81 flops on ``pclk``. No chain mixes levels or clocks, and none is longer than 300 flops. ``scan_in[91]`` and ``scan_out[91]``, the ends of the ``pclk`` chain, are timed against ``pclk``, with hold checked, and the other scan ports against ``clk``. Hold ``scan_en`` low in functional use. To shift, raise ``scan_en`` and drive both clocks in phase at 100 MHz. Every clock gate passes the clock while ``scan_en`` is high. The synchronizer flops are in no chain.

Hand-off views
--------------

``make handoff`` collects the views of both levels into ``build/handoff/``. It needs both sign-off runs, because the SPEF files are the ones that sign-off extracts.

.. list-table::
   :header-rows: 1

   * - view
     - source
     - status
   * - GDS
     - ``build/saone_amo/6_final.gds``, ``build/amo_bank/6_final.gds``
     - both built. The bank's is signed off. The top's passes every sign-off check but drc, which ``signoff/pending`` lists as a fault of the command. The sign-off drc checks each level on a sample of its 10 um windows, and some windows were never drawn (see Layout checks below).
   * - LEF
     - ``build/saone_amo/abstract/saone_amo.lef``, ``build/amo_bank/abstract/amo_bank.lef``
     - abstracts of the routed layouts. Every routing layer is blocked over the die of each.
   * - Liberty
     - ``build/saone_amo/abstract/saone_amo_slow.lib``, ``build/amo_bank/abstract/amo_bank_slow.lib``, with ``_typical.lib`` and ``_fast.lib`` beside each
     - built one corner to a session from the routed layout and the functional SDC without its driving cells. The top's arcs include its clock insertion.
   * - netlist
     - written from ``6_final.odb`` of each level
     - both written by ``make handoff``.
   * - SPEF
     - ``build/signoff/NAME/parasitics/``
     - from each level's sign-off run, at SS, TT and FF.
   * - SDC
     - ``flow/constraints/*.sdc``
     - one file for each mode and level

Layout checks
-------------

The sign-off drc runs the kit's deck on a sample of 10 um windows in each run, 36 of the bank's 99 and 106 of the top's 529, and each ``--seed`` draws another sample. ``make drc-windows`` maps the windows that every draw made on the final layouts has reached, from the lists in ``runs/``. The top's windows over a bank also hold the bank's shapes, so every part of the bank has been checked at one level or the other. Inside a memory outline, though, the top's drc cannot judge the two M4 rules that it misreads there. On the top's current layout the draws have reached 523 of the 529 windows, and the top's own shapes in the other 6, all over a bank, have not been checked. Include the whole block in your full-chip DRC.

What you must provide
---------------------

The limits in ``signoff/saone_amo.limits.toml`` describe the environment that the block is signed off in, and your side must match it:

- drive every input from a cell at least as strong as ``BUFx2_ASAP7_75t_R`` and load no output with more than 5 fF
- keep the outside paths within the budgets in the table of ports, at the slow corner, and meet hold at the fast corner with a minimum delay of 0
- give ``clk`` a tree whose jitter and skew to the block's clock pin fit the 30 ps setup and 8 ps hold uncertainty, and balance it against the block's insertion delay once its Liberty exists
- hold each reset for at least 60 ns with both clocks running
- keep ``scan_en`` low except while shifting
- deliver VDD and VSS at every bump position

A SETUP write over APB is held with ``apb_pready`` low until its bank answers. The answer follows the bank's earlier responses through the spine's response buffer, but up to three of them can still be waiting at the response port when the write ends. The write can therefore last as long as you hold ``rsp_ready`` low with four or more of the bank's responses waiting, or as long as the bank walks the waiters of a completed barrier, so your APB master must not time out on it.
