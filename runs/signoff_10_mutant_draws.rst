signoff 10: three more draws of mutants, and the tests that followed
===================================================================

The sign-off's mutant check draws 30 mutants from all of the RTL and 20 from its control logic at each level, and the default draw of both levels was caught in full. Three other draws (``signoff run ... --only mutants --seed 1`` to ``3``) ran at both levels on the RTL of commit 53919d4, to see what the benches leave unchecked. They left 19 survivors (18 different mutants, one drawn twice), all within the limits of 85% and 70%, and each was traced to what it changes at the ports. Twelve are now caught.

Survivors and the tests added
-----------------------------

Most survivors sat in one bank instance, in the free map, the walk or the BIST controller, where the top bench loaded some banks far more than others, or in an ordering of spine events that no test reached.

.. list-table::
   :header-rows: 1

   * - mutant
     - effect at the ports
     - test now
   * - free-map search takes more than one group (``u_bank0``)
     - entries leak and an arrival gets NO_ENTRY with entries free
     - ``barriers``: a short list walked below a long stored list, 15 group boundaries in every bank
   * - a walk read releases every other entry (``u_bank1``)
     - live waiter entries are reused, and wakes carry the wrong handles
     - the same
   * - ``free_any`` stuck at 1 (``u_bank3``)
     - the walk's entries go back to the map before it reads them
     - ``barriers``: arrivals behind a stalled walk of 120 waiters must meet NO_ENTRY, in every bank
   * - reset value of the credit grant counter (``u_bank3``)
     - the spine holds one request credit too many, and a request is lost
     - ``resets``: a setup written in each cycle of the credit grant after ``rst_n``
   * - ``empty`` of the wake egress register
     - a BIST run starts with a wake still held at the port
     - ``setups``: one wake, then one response, held at the port while a run is started and a SETUP is written
   * - ``hold`` of the configuration agent
     - a SETUP written while a run drains reaches its bank and is wiped by the run
     - the same
   * - ``bist_active`` in the command port's busy term
     - a start written right after ``presetn`` ends at once, and the old run's result is reported as its own
     - ``reset_bist``: ``presetn`` 400 ns before the end of a run, then a start
   * - descending rows skip bit 4, and the last element's end
     - March elements are cut short, and coupling faults in those rows are missed
     - both benches check the length of every run (1,408 cycles with ``bist_done`` low at the bank, 1,414 with ``req_ready`` low at the top), and a coupling fault in rows 19 and 20
   * - fail flags cleared by a start in the clear pass
     - a start pulse during a run clears the result
     - bank bench: a second start in the clear pass of every fault run
   * - background of the first and last elements (``u_bank1``, ``u_bank2``)
     - a March element writes the wrong pattern, and a fault is missed
     - top ``bist_fault`` seed 10: a coupling fault in one memory of every bank

.. list-table::
   :header-rows: 1

   * - draw
     - bank, before
     - bank, after
     - top, before
     - top, after
   * - default
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - seed 1
     - 28 of 30, 19 of 20
     - 28 of 30, 20 of 20
     - 27 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - seed 2
     - 29 of 30, 19 of 20
     - 30 of 30, 20 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 20 of 20
   * - seed 3
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 27 of 30, 17 of 20
     - 29 of 30, 20 of 20

Each new check was also run on a copy of the RTL with the mutant's line changed by hand, in the named instance only where the mutant was in one instance, and failed there. For example::

   BENCH FAIL barrier 101 woke handle 74487d89 generation 0, expected handle 74487d7d generation 0
   BENCH FAIL BIST_STATUS reads 00000005 OKAY while a wake waits at the port, expected running
   ERROR cycle 2652: bist_done low for 1152 cycles, expected 1408

The interface specification now states the run length that the benches check and that a walk runs at most 16 entries ahead of the wakes taken at the port, and the plan states that a start pulse during a run is ignored. No RTL changed. The top bench keeps its limit of 12 runs, so the new cases extend existing runs. The top's ``bist_fault`` seed 10 now puts its fault in one memory of every bank (plusarg ``fault_every_bank``), and seed 9 keeps a single faulty memory in bank 3. At both levels the bench, coverage (top 98.8% of lines and 98.7% of branches, bank 100% and 100%) and the default mutant draw pass.

What survives
-------------

Six mutants survive the new benches. None of them was shown equivalent by a formal tool. The reasoning below was worked through cycle by cycle on the RTL, and two of them were also run in lock step against the original.

- The core reset synchronizer's output flop without its asynchronous reset (top, seed 1). The core logic then enters reset one edge later. The specification allows the ports to stay active until the fourth ``clk`` edge after ``rst_n`` falls and lets transfers in those cycles be lost, so no check based on it can see the later edge.
- Bit 2 of the queue's held count stuck at 0 outside a rewind (top, seed 1, control). The count is read only at a rewind, and a rewind always finds at most 3 operations held, so the cleared bit never reaches it.
- A 128x64 memory's read enable stuck at 1 (top, seed 2). The extra reads come only in cycles whose read data no valid operation and no BIST check uses.
- ``in_flight`` of the configuration agent never set (top, seed 3). It reaches only the BIST sequencer's quiet check, and while the sequencer waits for quiet the agent is idle.
- The reset value of ``bist_mode`` inverted (bank, seeds 1 and 3). It differs only in the reset cycles, in which every memory enable is low either way, and the clear pass that follows sets it.
- The reset term of the barrier unit's free map (bank, seed 1). The clear pass clears the map from the next edge. In lock step against the original, the only difference was ``rsp_data`` for one cycle while ``rsp_valid`` was low, where the word has no meaning.

Two more draws
--------------

Draws ``--seed 4`` and ``5`` then ran on these benches. The top's seed 4 draw failed the bar of 85% for all mutants, with 25 of 30 caught. Three more checks followed: a SETUP written while its barrier's walk is held by ``wake_ready`` must be refused, in every bank; free entries left at 80, 83 and 112 must all be handed out again before the 128th waiter, in the top bench and the bank bench; and 24 responses or 20 wakes held at the ports while a BIST run is started must keep it running.

.. list-table::
   :header-rows: 1

   * - draw
     - bank, before
     - bank, after
     - top, before
     - top, after
   * - default
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - seed 3
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 19 of 20
   * - seed 4
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 25 of 30 (fail), 18 of 20
     - 25 of 30 (fail), 19 of 20
   * - seed 5
     - 28 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

The setup refusal and the two free-map mutants are now caught. The top's seed 4 draw still fails, with five survivors in its draw of all mutants:

- the BIST sequencer's quiet check without the response buffers, which the held-traffic check did not catch, since the merge and egress registers are full whenever a response waits in a buffer and so block the check on their own;
- the response merge's round-robin pointer, which only changes which bank is served first, and the specification leaves the order between banks free;
- the core reset synchronizer and the queue's held count bit 2, as above;
- a barrier table's write clock inverted, which writes half a cycle early and differs only where the memory model returns an unknown word for a same-row read and write, which the bank never makes.

Also open are the read-1 compare of ``u_bank2``'s BIST (seed 5), which needs a stuck-at-0 fault in that bank's barrier table and is missed by the top bench's fault runs, a barrier table read enable, a configuration agent register loaded in every cycle and the ingress skid buffer's clock gate on an inverted clock (seeds 4 and 5), the hazard stage's select reset and the BIST row reset (bank, seeds 4 and 5), and a walk start term in ``u_bank3`` that the seed 3 control draw now leaves, after the longer barrier runs changed the random traffic that had caught it. A fault run that moved the stuck-at-0 fault into every bank caught the ``u_bank2`` compare but left a ``u_bank3`` compare of the default draw, so it was not kept.

Full sign-off with the new benches
----------------------------------

The full ``signoff`` run then ran at both levels at commit 149037e, on the layouts of runs amo_bank_06 and saone_amo_09, with ``--record``. The recorded figures did not change.

::

   SIGNOFF PASS amo_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN saone_amo (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' ...
   fail rule/M4.W.3: 668 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...

What went unchecked
-------------------

Only five further draws were run, the top's seed 4 draw still fails its bar, and the reasoning for the survivors is not a proof. The new checks ran on RTL at both levels, in the sign-off's gate-level simulation of the routed netlists of runs amo_bank_06 and saone_amo_09 (24 of 24 items at each level), in the netlist BIST of the assembled routed netlists (6 runs pass, with the benches of commit 7360891) and in the bank bench on the bank's final netlist (20 runs pass, the self-test fails as it must). The gate-level simulation and the bank bench on the final netlist passed again with the benches of commit 001ab25.
