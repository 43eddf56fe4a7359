Design review
=============

The plan was reviewed before design work began by readers who had only the requirements and the plan. Each worked concrete cases through it and reported the faults that they could show. A second reading of the plan later added cases C1 to C4. Every finding below is fixed in the plan and the specification, and the last column names the bench run (``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Memories clocked 50 ps after their driving registers need about 108 ps of hold at the fast corner against about 60 ps of clock-to-output and mux, so all 478 memory inputs of a bank miss hold.
     - high
     - The memory clock pins are clocked about 40 ps early at the slow corner, paid for by the input paths' setup slack.
     - Bank run amo_bank_03: the memories are clocked 40.7 to 45.2 ps early at the slow corner, the worst hold on the 862 memory inputs at the fast corner is +20.9 ps after the tree, and the bank needed 205 hold buffers in all.
   * - R2
     - Six macros with all pins on one 33.6 um M4 edge do not fit along the bank's long edge, and a second column faces the first one's blocked back.
     - high
     - One row of three facing pairs along the outer short edge, each pair sharing an inward pin channel.
     - Bank run amo_bank_02: global route went from 678 overflows to none once every shared memory input got its own buffer in each pin channel. The floorplan check holds the macro row in CI.
   * - R3
     - With ``rsp_ready`` low for 20 cycles, or two large barriers completing together, the spine's per-bank buffers overflow and responses or wakes are lost.
     - high
     - The bank holds response and wake credits, and an operation leaves the queue only with a response credit.
     - ``backpressure``, and ``workload`` at one request per cycle into a single bank.
   * - R4
     - Fetch-adds A and D three apart on one word: D reads while A writes and A's value is in no register, so D returns a stale value.
     - high
     - A write-back register holds A's value for one more cycle and forwards it.
     - ``forward`` (distances 1 to 4 on one word and one barrier) and the bank pipeline model.
   * - R5
     - A reset of one domain alone replays the last APB command, creates one from cleared data, or shows a false BIST done.
     - high
     - Each reset is synchronized into the other domain, and while either side is in reset every receiver copies the synchronized toggle and raises no event.
     - ``resets``.
   * - R6
     - APB answered setups that the core could not take yet, and requests were accepted during the clear pass.
     - high
     - ``apb_pready`` stays low until the core acknowledges, a write during core reset ends with ``apb_pslverr``, and ``req_ready`` stays low until every bank has cleared its memories.
     - ``resets`` and ``barriers`` (setups during the clear pass, BIST and a stall).
   * - R7
     - Two barriers in one bank with target 66 take all 128 waiter entries and neither can complete.
     - high
     - A setup reserves ``target - 1`` entries and is refused when the bank would be over-committed or the barrier is active.
     - ``barriers`` and the message model.
   * - R8
     - The only installed memory models had other pins and ORed writes.
     - medium
     - The project's own 1R1W models with the Liberty's pins, a masked write, an unknown same-row read and a plusarg fault.
     - ``bist`` and ``bist_fault`` on RTL, and the netlist BIST script on assembled netlists: synthesized, placed, and the routed bank in the routed top after its ECO stage (runs saone_amo_06, saone_amo_07, saone_amo_09, saone_amo_10 and saone_amo_11: 1,420 cycles, faults in banks 0, 2 and 3 flagged, and in bank 1 too on the layouts of runs saone_amo_09, saone_amo_10 and saone_amo_11).
   * - R9
     - The first IR-drop split of 0.8% in a bank and 2.2% at the top left the top short.
     - medium
     - 0.5% inside a bank and 2.5% at the top, fed from bumps at about 50 um for each rail.
     - Sign-off's drop check with the bump pads as sources: 0.43% in the bank (run amo_bank_06) and 2.40% on VDD and 1.58% on VSS at the top (runs saone_amo_06, saone_amo_07, saone_amo_09, saone_amo_10 and saone_amo_11).
   * - C1
     - A bank that grants its initial credits after every clear pass gives the spine 18 credits for 9 places after a BIST run, and a later stall overflows the queue.
     - high
     - The bank grants initial request credits only after reset. Across BIST the spine keeps its full count, and drained means every request credit is home.
     - ``bist`` (traffic at one request per cycle into one bank after the run, with a walk stall).
   * - C2
     - After ``presetn`` alone, the acknowledge of an abandoned setup that was waiting in a stalled bank completes the next APB write.
     - high
     - After ``presetn``, new writes and BIST starts are held until a synchronized core-side busy level shows that the abandoned operation has ended, and its acknowledge or done is discarded.
     - ``resets``.
   * - C3
     - BIST can start while a bank still walks its waiters, because every request credit is home and the spine's buffers are empty before the first wake arrives.
     - high
     - Each bank gives a registered idle level covering its pipeline, walk and wake register, and BIST starts only when all four are idle and all credits are home.
     - ``bist`` (BIST requested right after an arrival that completes a barrier with many waiters).
   * - C4
     - BIST clears the barrier memories but not the free map or the reservation total, so a later setup is refused until a core reset.
     - medium
     - The clear pass after BIST also clears the free map, the reservation total and every other barrier state held in flops.
     - ``bist`` (setups with large targets after a run).
