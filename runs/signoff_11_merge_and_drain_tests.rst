signoff 11: tests for the round-robin merge, the drain and five more survivors
=============================================================================

After run signoff_10 the top's ``--seed 4`` draw of mutants failed the 85% bar with 25 of 30 caught, and eleven other survivors were open at both levels. Each was traced again to what it changes at the ports. Where it changes something, the interface specification now states the behaviour and a bench checks it. Where it changes nothing, the mutant was run in lock step against the original RTL or probed across every bench run. No RTL changed.

Specification and tests
-----------------------

The interface specification left the order between banks free. It now states that responses and wakes of different banks leave round robin, and that when a response or wake is still taken at its port in the cycle in which ``req_ready`` falls for a BIST run or later, ``req_ready`` rises exactly 1,415 cycles after the last one taken. The memory model takes a second, stuck-at-0 fault by plusarg.

.. list-table::
   :header-rows: 1

   * - mutant (draw)
     - effect at the ports
     - test now
   * - response merge pointer loaded with bit 0 inverted (top, seed 4)
     - banks 0 and 2 are served in turn while banks 1 and 3 wait
     - ``backpressure``: six rounds of responses held in every bank, then released, and the bank order checked from the fourth response on; the same for wakes
   * - read-1 compare of bits 15:8 in ``u_bank2`` (top, seed 5)
     - a stuck-at-0 bit in that byte of bank 2's memories is not flagged
     - ``bist_fault`` seed 10 adds a stuck-at-0 bit 12 in bank 2's barrier table, beside the coupling fault in one memory of every bank
   * - configuration agent target loaded in every cycle (top, seed 5)
     - a SETUP that a BIST run holds, abandoned by ``presetn``, is performed with the next write's target
     - ``reset_bist``: three SETUP writes abandoned during a run, each followed by a setup of another barrier to target 5
   * - walk start term of ``first_handle`` in ``u_bank3`` (top, seed 3, control)
     - the completing arrival's own wake carries the handle of a later atomic when it waits for a wake credit
     - ``backpressure``: in every bank, 16 target-1 completions each followed by three atomics with ``wake_ready`` held low
   * - none drawn
     - a clear pass after reset that stops short of the last rows
     - bank bench: a reset in the middle of a March element that writes ones, then every word, barrier and waiter checked cleared

The merge and egress registers hold three words when the port is released, chosen before the other banks' words arrived, so the order check starts at the fourth word. On the unchanged RTL the rise came exactly 1,415 cycles after the last word taken in every drain that the benches make (last word 0 to 2,996 cycles after the fall, 51 runs), and a run with no word taken after the fall kept ``req_ready`` low for exactly 1,414 cycles.

Each new check failed on a copy of the RTL with the mutant's line changed by hand and passed on the original, for example::

   BENCH FAIL response 4 of 24 came from bank 2 after one from bank 0, expected bank 1
   BENCH FAIL BIST_FAIL reads 00081810, expected 000a1810
   BENCH FAIL barrier 247 woke handle ... , expected ...
   index 125: got ... data ffffffffffffffff

The bank bench's new case failed on a clear pass that ends at row 124, which the old bench passed.

Draws after the tests
---------------------

.. list-table::
   :header-rows: 1

   * - draw
     - top, before
     - top, after
     - bank, before
     - bank, after
   * - default
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - seed 1
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - seed 2
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - seed 3
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - seed 4
     - 25 of 30 (fail), 19 of 20
     - 26 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - seed 5
     - 27 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The top draws ran on the benches of commit 20d55d8 and the bank draws on those of commit 74e0647. Every draw now meets both bars.

What survives
-------------

Thirteen mutants survive in these twelve draws. None was shown equivalent by a formal tool.

- The core reset synchronizer's output flop without its asynchronous reset (top, seeds 1 and 4). The specification lets the ports stay active until the fourth ``clk`` edge after ``rst_n`` falls.
- Bit 2 of the queue's held count (top, seed 1 control and seed 4). A rewind leaves 4 in the count, which the mutant clears to 0. Both copies read 3 after the first replayed operation retires, and no rewind can come before that, because the oldest replayed operation is the first to reach the completion check and the walk it waited for has ended.
- A 128x64 memory's read enable stuck at 1 (top, seed 2), and the barrier table's read enable set for every operation (top, seed 4 control). The extra reads come in cycles whose read data no operation and no BIST compare uses.
- ``in_flight`` of the configuration agent (top, seed 3), and the response buffer term of the BIST drain check (top, seed 4). Both terms are covered by others. A bank pushes a response only while its ``idle`` is low, a word held in a response buffer keeps the merge register valid, and a held setup answer keeps the agent busy. In a probe across all 12 top runs the mutant's drain check was never true while a response buffer held a word.
- The barrier table's write clock inverted (top, seed 4). The write then happens half a cycle early, which differs only for a read and write of one row in the same cycle, and the bank never makes one.
- The ingress skid buffer's clock gate on an inverted clock (top, seed 5). Its data register then loads on the falling edge, which differs only when ``req_data`` changes more than 0.5 ns after the rising edge. The input delay budget of 400 ps keeps it earlier. Driven at 0.7 ns the mutant fails, at 0.4 ns it passes.
- Four reset terms in the bank (``bist_mode`` reset value, seeds 1 and 3; ``free_any``, seed 1; the hazard stage's result select, seed 4; the BIST row counter, seed 5 control). Each was run in lock step against the original on every bank run and on sweeps of 120 resets in forwarding traffic and 609 resets across a BIST run. The row counter and ``bist_mode`` changed no output in any cycle. The other two changed only ``rsp_data`` for one cycle while ``rsp_valid`` was low.

Lock step at the top
--------------------

The top's eight survivors were then written by hand into copies of the RTL, each only in its named instance, and all 12 top runs were traced on every output port at both clock edges and at ``pclk``, against the same trace of the original. Because the bench reacts only to the outputs, identical traces mean identical runs. A passive counter in each copy showed that the mutated logic did switch.

.. list-table::
   :header-rows: 1

   * - mutant
     - active in the runs
     - outputs
   * - queue held count bit 2 (``u_bank1``, and the non-rewind sum in ``u_bank3``)
     - original bit 2 set in 4 runs (370 cycles in ``barriers``)
     - identical in all 12 runs
   * - word memory read enable stuck at 1 (``u_bank1``)
     - extra reads in every run
     - identical
   * - barrier table read enable for every operation (``u_bank2``)
     - extra reads in every run
     - identical
   * - barrier table write clock inverted (``u_bank0``)
     - 65 to 17,227 writes per run on the falling edge
     - identical
   * - ``in_flight`` of the configuration agent never set
     - in flight in 10 runs, never while the rest of the drain check held
     - identical
   * - response buffer term of the drain check
     - a buffer held a word in every run, never while the rest of the drain check held
     - identical
   * - core reset synchronizer output without its asynchronous reset
     - every ``rst_n``
     - differs in 5 runs: ``req_ready``, ``rsp_valid`` or ``wake_valid`` clears one edge later after ``rst_n`` falls, within the specification's tolerance

The traces also showed that the bench scripts started every variable at zero. They built with ``--x-initial unique`` but ran without ``+verilator+rand+reset+2``, so the comment in ``tests/bench/run_bench.sh`` claimed random start values that were not used. Both bench scripts now pass that plusarg. The command's own bench check runs without it.

From random start values the top bench failed every run under Verilator seed 5, at its first ``pclk`` edges::

   BENCH FAIL apb_pready high while presetn is low

The bench held both resets low from time zero, and when ``presetn`` started at 0 no falling edge reached the asynchronous reset of the APB reset synchronizer, so it reset only at the first ``pclk`` edge, one edge later than the specification allows. In silicon the reset is level-sensitive, so this is an effect of event-driven simulation only. The bench now asserts both resets 1 ps after time zero. All 12 top runs and all 10 bank runs then pass under Verilator seeds 1 to 9 from random start values. With this bench (commit eef2abb) the command's bench, coverage, default mutant draw and gate-level checks passed again at the top (16, 3, 2 and 24 items), and the netlist BIST of the assembled routed netlists passed its 6 runs.

Sign-off and scripts with the new benches
-----------------------------------------

The full ``signoff`` run then ran at both levels at commit 74e0647, on the layouts of runs amo_bank_06 and saone_amo_09, with ``--record``, the bank first. The recorded figures did not change, and the default draws caught every mutant.

::

   SIGNOFF PASS amo_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN saone_amo (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' ...
   fail rule/M4.W.3: 668 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...

A first top run, started together with the bank's, failed its levels check, because the bank's folder was empty while the bank ran and the command took an older drc-only bank report under ``build/signoff`` instead (``fail amo_bank: build/signoff/bank_drc_seed3/report.json says PARTIAL``). Without the bank's report it also left the banks out of the top's power (12.9 mW against 246.4 mW). The old partial reports were moved out of ``build/signoff`` and the top was run again after the bank.

The netlist BIST of the assembled routed netlists of run saone_amo_09 passed its 6 runs with the new benches (1,420 cycles), and ``make bank-netlist`` ran the bank bench's 20 runs on the bank's final netlist, all passing, with its self-test failing as it must.

The top's drc was run again on the default draw of windows with version 1.6d and gave the same 668 and 4 markers of the ``tool:`` rows. Six more draws (``--seed 10`` to ``15``) gave 490, 644, 916, 336, 1,046 and 952 markers of the same two rules, and ``make memory-pads`` placed every one inside a memory. With thirteen different draws of 106 of the 529 windows on this layout, about 5% of the windows, if the draws are independent, have still not been checked. Run signoff_12 later found that the draws are not uniform, so this estimate was wrong: these thirteen draws had checked 293 of the 529 windows.

What went unchecked
-------------------

The reasoning for the thirteen survivors is not a proof, and the lock-step runs cover only the benches' own traffic. Only six draws per level were run.
