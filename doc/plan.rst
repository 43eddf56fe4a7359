Saone-AMO design plan
=====================

Saone-AMO performs the NIC's remote atomics and barrier arrivals at one request per 1.0 GHz cycle, in ASAP7 at the slow corner (SS, 0.63 V, 100 C). The top level ``saone_amo`` is a vertical spine with four instances ``u_bank0`` to ``u_bank3`` of one hardened partition, ``amo_bank``, placed west and east of it. Each bank owns 512 atomic words, 64 barriers and 128 waiter entries in six SRAM macros, and tests them with its own BIST controller. The spine steers requests to the banks by address, merges their responses and wakes onto one port each, inserts barrier setups from APB, sequences BIST, and carries the 544-bit host-interface bus from the south edge to the north edge. What you see at the top-level ports and registers is specified in the interface specification (Saone-AMO interface). This plan describes the inside.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - name
     - what it is
   * - ``saone_amo``
     - top level, holding the spine logic, the two pass-through stations and the four banks
   * - ``amo_bank``
     - bank partition, hardened once and placed four times
   * - ``u_bank0`` to ``u_bank3``
     - bank instances, selected by ``address[1:0]``, placed south-west, south-east, north-west and north-east
   * - ``clk``, ``rst_n``
     - core clock (1.0 GHz) and its reset, at both levels
   * - ``pclk``, ``presetn``
     - APB clock (100 MHz, asynchronous to ``clk``) and its reset, top level only

Every flop in a bank is on ``clk``. The spine has ``clk`` everywhere except in the APB slave, which is on ``pclk``.

.. list-table:: Sign-off modes
   :header-rows: 1

   * - mode
     - clocks
     - ``scan_en``
     - what it times
   * - ``func``
     - ``clk`` 1 ns, ``pclk`` 10 ns
     - 0
     - functional paths and the clock-domain crossings
   * - ``bist``
     - ``clk`` 1 ns, ``pclk`` 10 ns
     - 0
     - memory BIST at speed, the same constraints as ``func`` kept as a mode of its own
   * - ``shift``
     - both 10 ns, in phase
     - 1
     - the scan chains only

The BIST mux selects and the sequencer state come from registers, which case analysis can't hold, so ``func`` already times every BIST path. The ``bist`` mode exists so that BIST closes as its own mode at sign-off.

Bank partition
--------------

Interface
~~~~~~~~~

Every bank pin faces the spine. No ready signal crosses the partition edge, because flow in both directions is by credits. Every bank output is driven by a flop and every bank input is captured by a flop, except ``clk`` and the scan pins.

The bank's ``rst_n`` is synchronous to ``clk``, and a single cycle low resets the bank completely. Its pipeline, queue, credits, barrier unit and output registers are cleared, a wake or response in flight is lost, and the clear pass then runs as after any reset. The spine always holds it low far longer (at least 60 cycles), so the bank's own bench applies the one-cycle reset, in mid-walk and in mid-traffic.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, already synchronized in the spine, registered once more in the bank
   * - ``req_valid``, ``req_data``
     - in
     - 1, 172
     - operation from the spine's broadcast register, sent only with a request credit
   * - ``req_credit``
     - out
     - 1
     - returns one request credit
   * - ``rsp_valid``, ``rsp_data``
     - out
     - 1, 105
     - response, sent only with a response credit
   * - ``rsp_credit``
     - in
     - 1
     - returns one response credit
   * - ``wake_valid``, ``wake_data``
     - out
     - 1, 46
     - wake, sent only with a wake credit
   * - ``wake_credit``
     - in
     - 1
     - returns one wake credit
   * - ``idle``
     - out
     - 1
     - registered, high when the bank holds no operation, walk or wake
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse that starts a BIST run
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 6
     - done level and fail flags of the last run
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - scan

.. list-table:: Words between spine and bank
   :header-rows: 1

   * - word
     - bits
     - fields
   * - operation (``req_data``)
     - 171:0
     - ``op[2:0]`` 171:169, ``index[8:0]`` 168:160, ``operand_a`` 159:96, ``operand_b`` 95:32, ``handle`` 31:0
   * - response (``rsp_data``)
     - 104:0
     - ``setup`` 104, ``status`` 103:96, ``handle`` 95:64, ``data`` 63:0
   * - wake (``wake_data``)
     - 45:0
     - ``generation`` 45:38, ``row`` 37:32, ``handle`` 31:0

The spine decodes the opcode and checks the address range, so the bank sees one of seven operations in ``op``: fetch-add (0), swap (1), compare-swap (2), arrive (3), setup (4), bad opcode (5) and bad address (6). For atomics ``index`` is the word in the bank (``address[10:2]``). For arrivals and setups, bits 5:0 of ``index`` are the barrier table row (``barrier[7:2]``). A setup carries its target in ``operand_a[7:0]``. A bad opcode or bad address passes down the pipeline like any other operation and is answered in order with its error status and no other effect.

The response's ``setup`` bit marks the answer to a setup, which the spine hands to the configuration agent instead of the response port. A refused setup has status SETUP_REFUSED (``0x05``). The spine adds the bank number as the two low bits of the barrier number in a wake.

Pipeline
~~~~~~~~

An atomic takes 10 cycles from the top-level request pins to the response pins. The table counts the cycles from the one in which the ingress register holds the request, and names the register that holds the operation in each cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - register
     - work in the cycle
     - where
   * - 1
     - ingress register
     - opcode decode, range check, bank steer, credit check
     - spine, south end
   * - 2
     - broadcast register
     - wire to the bank pins
     - spine, centre
   * - 3
     - bank input register (``input_data``)
     - write into the queue
     - bank, spine edge
   * - 4
     - queue entry at the head
     - hazard compare, issue with a response credit
     - bank
   * - 5
     - issue registers (``issue_*``)
     - read row and enable at the memory pins
     - bank
   * - 6
     - read stage (``read_*``)
     - read data (about 220 ps after the edge), bank mux, forward OR into the operand register
     - bank
   * - 7
     - operand register (``u_alu.operand``)
     - feedback mux, 64-bit unit, barrier update, completion check
     - bank
   * - 8
     - result and response registers
     - write-back at the memory pins, response at the bank pins into the spine buffer and merge
     - bank, spine edge
   * - 9
     - merge register
     - round-robin merge of the four banks
     - spine, centre
   * - 10
     - egress register
     - response at the top-level pins
     - spine, south end

The specification allows 12 cycles, so 2 are spare. The queue has no bypass, so every operation spends cycle 4 in a queue entry, whether or not the queue is empty.

Forwarding
~~~~~~~~~~

The head of the queue is compared in cycle 4 against the three operations in cycles 5, 6 and 7. Atomics match on the 9-bit word index and arrivals and setups on the table row. An atomic never matches a barrier operation, and error operations match nothing. The matches are registered with the issued operation, turned into one-hot selects and registered again for cycle 6, and the feedback select is registered once more for cycle 7. The newest match wins.

.. list-table::
   :header-rows: 1

   * - operation ahead
     - where its value is when needed
     - select
   * - first
     - result register, fed back to the 64-bit unit's input in cycle 7
     - ``feedback_select``
   * - second
     - result register, ORed into the operand register in cycle 6
     - ``result_select``
   * - third
     - write-back register ``u_alu.writeback``, loaded from the result register, ORed into the operand register in cycle 6
     - ``writeback_select``
   * - fourth and older
     - memory
     - ``word_select`` or ``table_select``

The third operation ahead writes at the same edge at which the memory samples this read, and the memory then returns an unknown value. The write-back register therefore keeps that value one more cycle (design review R4), and the memory's read data is gated off by its select. The read-data path is memory, bank AND-OR, forward OR, flop, with every select coming from a flop.

Word store
~~~~~~~~~~

``amo_word_store`` holds four ``fakeregfile_128x64`` instances ``u_word0`` to ``u_word3``. Word bits 8:7 select the memory and bits 6:0 the row. The read enables are decoded from the issue registers, and the read data of the four memories is merged by a one-hot AND-OR whose selects are zero when the operand is forwarded. The write-back in cycle 8 decodes the memory from the result stage's index. Both clock pins of each macro are on ``clk``, and the write mask is tied high.

64-bit unit
~~~~~~~~~~~

``amo_alu`` takes the operand register, or the result register when the operation directly ahead hit the same location, and computes fetch-add, swap or compare-swap into the result register. For arrivals and setups it passes through the new table entry from the barrier unit. The loop from the result register through the feedback mux and the 64-bit adder back to the result register is the bank's critical path. The adders are left to ABC instead of the platform's full-adder map, because chains of FAx1 and HAxp5 missed 1 GHz on this loop.

Barrier unit
~~~~~~~~~~~~

``amo_barrier`` holds the 64-row barrier table ``u_barrier``, the 128-row waiter list ``u_waiter``, the free map and the walk. An arrival or setup reads its table row in cycle 5, gets its entry through the same forwarding as an atomic, is decided in cycle 7 and writes the table back in cycle 8.

.. list-table:: Barrier table entry
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - ``target``, zero when disarmed
   * - 15:8
     - arrival count
   * - 23:16
     - generation
   * - 30:24
     - head, the newest stored waiter
   * - 37:31
     - second, the waiter after the head
   * - 63:38
     - zero

.. list-table:: Waiter entry
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - handle
   * - 38:32
     - skip, the entry two further down the list
   * - 63:39
     - zero

In cycle 7 an arrival at a disarmed barrier returns NO_TARGET. An arrival that brings the count to the target completes the barrier. Its entry becomes the same target with a zero count, an empty list and the generation incremented, and its response carries the target. Any other arrival takes the pre-picked free entry as the new head, moves the old head to second, increments the count and writes the waiter ``{skip = old second, handle}`` in cycle 8. With no free entry it returns NO_ENTRY and changes nothing. A setup that is not refused writes an entry holding only the new target.

Free map and reservations
~~~~~~~~~~~~~~~~~~~~~~~~~

The free map is a 128-bit register, all ones after reset and after every clear pass. The entry for the next arrival is picked ahead into ``free_entry`` and is not in the map, so the search for the lowest set bit (16 groups of 8) runs from flops to flops and stays off cycle 7. An allocation uses ``free_entry`` and refills it at the next edge. The walk returns each entry that it reads to the map, or straight to ``free_entry`` when the map is empty.

The bank keeps the total of ``target - 1`` over its armed barriers. A setup changes the total by the difference between its new reservation and the barrier's old one, and it is refused when the barrier's count is not zero, when the walk is on that row, or when the new total would exceed 128 (design review R7). A completed barrier re-arms with the same target and keeps its reservation. With this rule an arrival can only find the map empty while a walk still holds entries of an earlier completion.

Walk and replay
~~~~~~~~~~~~~~~

A completion starts the walk in cycle 7, unless a walk is already in progress. The walk holds the completing arrival's handle, the number of stored waiters, and the head and second pointers. With a wake credit it first sends the completing arrival, then reads one waiter entry a cycle and sends its handle as a wake in the cycle after. Each entry points two entries on, so the row of the next read comes either from the ``walk_next`` register or from the skip field read in the cycle before, through one AND-OR. Waiters are woken newest first.

A completion that meets a walk is cancelled in cycle 7 (``stall``) together with the operations in cycles 5 and 6 and the one leaving the queue head in that cycle. Their response credits are refunded, the queue rewinds its issue pointer to the oldest entry that has not passed cycle 7, and issue waits (``replay_wait``) until the walk ends. The cancelled operations then issue again in order, so every later request of that bank waits too, as the specification states. Arrivals that do not complete pass cycle 7 normally during a walk.

For this, every operation keeps its queue entry until it passes cycle 7, while its request credit goes back to the spine when it first leaves the head. The queue therefore has ``QUEUE_DEPTH + 4`` entries (12), and the four extra entries carry no credit. Returning the credit at first issue keeps the request credit loop at 5 cycles.

Credits
~~~~~~~

.. list-table::
   :header-rows: 1

   * - credit
     - count
     - held by
     - spent
     - returned
     - loop
   * - request
     - ``QUEUE_DEPTH + 1`` = 9
     - spine
     - when the broadcast register sends to the bank
     - when the operation first leaves the queue head
     - 5 cycles
   * - response
     - ``RSP_BUFFER_DEPTH`` = 8
     - bank
     - at issue
     - when the word leaves the spine buffer
     - 7 cycles
   * - wake
     - ``WAKE_BUFFER_DEPTH`` = 8
     - bank
     - when the walk sends its first wake or reads a waiter
     - when the word leaves the spine buffer
     - 5 cycles

A credit sustains one word per cycle when the count is at least the loop length. The request loop runs from the broadcast register through the bank input register, the queue entry, the issue and the ``req_credit`` flop to the spine's counter, which is 5 cycles. The 9 request credits cover the bank input register and 8 queue entries, so the spine can send one request per cycle into a single bank with 4 credits to spare, and the smallest accepted depth (4) gives exactly the 5 needed. The response loop is issue, three pipeline stages, the merge taking the word, the spine's credit flop, the bank's capture flop and the counter update, which is 7 cycles against 8 buffer entries. The wake loop is 5 cycles for a waiter read (4 for the completing arrival) against 8. The depth therefore sets only the burst that a bank absorbs while it stalls, and a response or wake is never dropped while ``rsp_ready`` or ``wake_ready`` is low (design review R3).

After its reset and clear pass the bank grants its 9 request credits one per cycle on ``req_credit``. The spine's counters start at zero on reset. A BIST run grants nothing again, because the spine starts BIST only with every request credit home (design review C1). Response and wake credits start full in the bank on reset and are untouched by BIST.

Idle
~~~~

``idle`` is a flop that is low while anything is in the input register, the queue or the pipeline, while ``replay_wait`` is set, and while the barrier unit has a walk, a waiter read or a wake in its output register. It falls before the request credit of a newly captured operation can return, so the spine sees every bank busy until its work is done (design review C3).

BIST and clear pass
~~~~~~~~~~~~~~~~~~~

``amo_bist`` owns the memory inputs through the mux in each wrapper whenever ``bist_mode`` is set, and reset sets it. After reset it writes zeros to every row of all six memories (128 cycles) and then pulses ``clear_done_pulse``, which releases the request credits. A ``bist_start`` pulse, which the spine sends only while the bank is idle, lowers ``bist_done`` and runs March C- on all six memories in parallel, followed by the same clear pass. A pulse that comes while a run or its clear pass is still in progress is ignored. ``bist_mode`` also holds the barrier unit's flops clear (free map, reservation total, walk, wake register), so the bank returns to the state after reset (design review C4). ``bist_done`` then rises with ``bist_fail`` valid, ordered word0, word1, word2, word3, waiter, barrier, and stays high until the next start or reset.

The 64-row barrier table follows the same 128-row sequence with its enables masked for rows 64 to 127, so all six memories finish together. The controller drives every memory input from a flop. The comparators tap the read data in parallel, one byte at a time into a flop, and OR the bytes a cycle later, so no BIST logic sits between a memory's read data and its first functional flop.

Spine
-----

Ingress
~~~~~~~

``amo_ingress`` is a skid buffer with a registered ``req_ready``, so a request that arrives while ready falls is kept in the skid register. Ready is enabled only while the engine is ready and no BIST run is active. The head is decoded into a bank operation and steered by ``address[1:0]``, errors included.

Configuration agent
~~~~~~~~~~~~~~~~~~~

``amo_config_agent`` holds one setup at a time from the APB crossing. It offers the setup to the broadcast register ahead of the ingress head, so it is inserted as soon as its bank has a request credit, and holds it while a BIST run is active. The bank's answer comes back in order through that bank's response buffer with the ``setup`` bit set. The agent takes it from the buffer head, the merge never sees it, and the status goes back to APB as the acknowledge.

Request credits and broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``amo_broadcast`` keeps one 9-bit thermometer counter of request credits per bank. The spend decision arrives late from the ingress decode, so the counter only picks between shifted copies of itself. The broadcast register sends one 172-bit word to all four banks with one valid per bank, which saves three copies of the data register and leaves the fan-out to wiring at the die centre.

Buffers and merges
~~~~~~~~~~~~~~~~~~

Each bank has a response buffer (105 bits) and a wake buffer (46 bits) of 8 entries in the spine (``amo_credit_buffer``). A buffer is bypassed when empty, so the bank's pins feed the merge directly, and every word is written at the tail in any case. Each entry has its own clock gate, so the bank's data reaches the entry flops with no mux in front. A credit goes back one cycle after each word leaves. The two ``amo_merge`` units pick round-robin from the bank after the last one served and load a merge register, which feeds an egress skid buffer driving the port. The wake merge inserts the bank number into the barrier field.

Pass-through stations
~~~~~~~~~~~~~~~~~~~~~

``u_passthrough_south`` and ``u_passthrough_north`` are 544 flops each, with no reset. The flow places each flop in a column under its own pin, at the south and north edges, so the bus crosses the die (about 220 um) once, between the stations. The bus takes 2 cycles edge to edge, where the specification allows 3.

APB and clock crossings
~~~~~~~~~~~~~~~~~~~~~~~

``amo_apb_slave`` on ``pclk`` decodes the register map and answers reads at once. A SETUP write or BIST start loads the held command data (``request_bist``, ``request_barrier``, ``request_target``) and flips ``request_toggle``, and the transfer waits with ``apb_pready`` low for the acknowledge. ``amo_command_port`` on ``clk`` turns the toggle into a command for the agent or the sequencer and answers with ``acknowledge_toggle``, at once for a BIST start and after the bank's answer for a setup.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - kind
   * - ``request_toggle``
     - ``pclk`` to ``clk``
     - toggle, qualifies the held command data
   * - ``acknowledge_toggle``
     - ``clk`` to ``pclk``
     - toggle, qualifies ``acknowledge_refused``
   * - ``done_toggle``
     - ``clk`` to ``pclk``
     - toggle, qualifies the 24 fail bits of the same run
   * - ``core_busy``
     - ``clk`` to ``pclk``
     - level, high while a setup or BIST run is in progress
   * - ``engine_ready``
     - ``clk`` to ``pclk``
     - level, for ENGINE_STATUS
   * - core reset
     - ``clk`` to ``pclk``
     - level
   * - APB reset
     - ``pclk`` to ``clk``
     - level

Every toggle and level goes through ``amo_sync`` (two flops). The held data is not synchronized. It is stable for at least two destination cycles before its toggle is seen, so the SDC bounds each crossing by one destination period and checks no hold on it.

The reset rules are these:

- Each reset asserts asynchronously and is released on the second rising edge of its own clock in ``amo_reset_sync``. Every other flop resets synchronously, and the bank registers ``rst_n`` once more at its edge.
- Each reset is also carried into the other domain as a level. Every toggle passes one more flop after its synchronizer, so the receiver sees the other side's reset before any toggle change that the reset caused.
- A receiver updates its last-seen flop in every cycle and raises no event while either side is in reset. A reset of one domain alone therefore cancels a transfer in flight and never creates or repeats one (design review R5).
- A SETUP write or BIST start while the core is in reset ends at once with ``apb_pslverr``, and one that is waiting ends the same way when the core enters reset.
- After ``presetn``, new commands are held until ``core_busy``, stretched by two cycles, has been seen low, so a setup abandoned by the reset can't answer the next write (design review C2).

The interface specification sets the minimum length of each reset at six ``pclk`` periods. That covers the two synchronizer flops and the extra toggle flop through which each side sees the other's reset, with margin for the phase between the clocks. In core cycles it is 60, far more than the bank needs to clear its pipeline.

BIST sequencer
~~~~~~~~~~~~~~

``amo_bist_sequencer`` runs a BIST start through these steps:

1. Ingress stops, because ``req_ready`` is disabled while the sequencer is active.
2. It waits for ``quiet``: ready low, the ingress and broadcast registers empty, every request credit home, no setup in flight, every buffer, merge and egress register empty, and all four banks idle. The check gathers flags from the whole spine, so it is registered.
3. It sends one ``bist_start`` pulse to all four banks.
4. It waits until every ``bist_done`` has fallen and then until all four are high again.
5. It captures the 24 fail bits as ``6 * bank + memory``, flips ``done_toggle`` and lets ingress resume.

Engine ready
~~~~~~~~~~~~

``engine_ready`` is set once all four banks have granted all their request credits after reset, and it gates ``req_ready``. Counting the stages after ``rst_n`` rises gives about 145 core cycles: 2 in the reset synchronizer, 2 more for the bank's reset flop and its controller's first state, 128 for the clear pass, 9 for the credit grants, and a few flops on the way back. The specification allows 200.

Test
----

Memory BIST
~~~~~~~~~~~

March C- runs six elements over 128 rows, with 10 operations per row: write 0 up, read 0 and write 1 up, read 1 and write 0 up, the same two down, and read 0 up. Each read and write takes one cycle, so a run is 10 x 128 = 1,280 cycles, plus 128 for the clear pass, 1,408 in all. The start and done handshakes across the spine add about a dozen cycles, so a run takes about 1,420 core cycles against the 10,000 that the specification allows. The top-level testbench measured 1,420.

The memory models of the testbench take a stuck-at fault by plusarg, as the interface specification describes, and the ``bist_fault`` runs check that exactly the faulty memories are flagged over APB, with a fault in one chosen memory or in one memory of every bank. The run with a fault in every bank adds a second stuck-at-0 bit in bits 15:8 of the barrier table of bank 2, which only the read-1 compare of that byte can flag. The testbenches also check the length of every run that starts with no traffic waiting: 1,408 cycles with ``bist_done`` low at the bank's port and 1,414 with ``req_ready`` low at the top. When a response or wake is still taken in the cycle in which ``req_ready`` falls or later, the top-level testbench checks that ``req_ready`` rises 1,415 cycles after the last of them.

Scan
~~~~

Scan flops are swapped in after the power grid (``flow/scripts/scan_swap.tcl``) and stitched by location after global placement (``flow/scripts/scan_stitch.tcl``). Every ``DFFHQNx1`` becomes an ``SDFHx1`` of the same flavour with scan enable on ``scan_en``. Synchronizer flops stay out of the chains, and so do the four reset synchronizer flops, because ASAP7 has no scan flop with an asynchronous reset. Chains never mix clocks or levels.

In the spine, the flops behind each clock gate are kept together in one run of a chain, module by module from south to north, and every other run is reversed so that it starts where the one before ended. A link between flops behind different gates sees the skew between their branches in shift, and when the chains were stitched by location alone, across the gated entries of the response and wake buffers, hold repair put about 3,900 buffers on scan inputs. Kept together, the chains leave 102 (run saone_amo_07). The bank has no clock gates and is stitched by location only.

.. list-table::
   :header-rows: 1

   * - level
     - scannable flops
     - least chains at 300
     - chains
     - flops a chain
   * - bank
     - 3,478
     - 12
     - 16
     - 217 or 218
   * - spine
     - about 7,250
     - 25
     - 28
     - about 266 on ``clk``, 81 on ``pclk``

In the bank, QUEUE_DEPTH 10 would add 344 flops and still leave 239 a chain. Each bank chain is wired straight to its own top-level ``scan_in`` and ``scan_out`` pins, 16 per bank in bank order on bits 0 to 63, and the spine's chains take bits 64 to 91.

Clock gates
~~~~~~~~~~~

Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``amo_clock_gate``, with ``scan_en`` on the test enable so every gated flop shifts. The bank has none. The spine has one on each buffer entry (64), on each merge register (2) and on the main and skid registers of the three skid buffers (6).

Synchronizers
~~~~~~~~~~~~~

``amo_sync`` is the only data synchronizer and ``amo_reset_sync`` the only reset synchronizer, and both are used only in the spine. The two reset synchronizers are instances in ``saone_amo`` itself, and the data synchronizers are in the APB slave and the command port. The flops of ``amo_sync`` have no reset.

Protocol models
~~~~~~~~~~~~~~~

The bank pipeline, with its forwarding and replay, and the messages between APB, spine and bank are also modelled in Murphi in ``models/``.

Floorplan
---------

Bank
~~~~

The outline holds the standard cells after scan insertion and repair, the taps and the macros at 52% utilization, with height 1.3 times width and the long edge on the spine. ``flow/amo_bank/floorplan.tcl`` computes it from the synthesized netlist.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells in the netlist
     - 2,349.2 um2
   * - with the 10% margin for scan and repair
     - 2,584.1 um2
   * - macros (5 x 8.36 x 33.6 um, 1 x 8.36 x 28.0 um)
     - 1,638.6 um2
   * - taps (1,910 estimated, 0.029 um2 each)
     - 55.7 um2
   * - core area at 52%
     - 4,278.4 / 0.52 = 8,227.7 um2
   * - core width w, from w x (1.3 x (w + 4.32) - 4.32) = 8,227.7
     - 79.06 um, 79.056 um on sites
   * - core height
     - 103.950 um (385 rows)
   * - outline with a 2.16 um margin
     - 83.376 x 108.270 um, aspect 1.299

The 2.16 um margin is a whole number of rows, sites and M3, M4 and M5 tracks, so the core, the macro row and the pins stay on grid.

Every macro pin is on M4 along one long edge, and M1 to M4 are blocked over the macro. The six macros therefore stand upright in one row along the bank's south edge, which is the outer short edge in every placement, as three facing pairs. The first macro of each pair is mirrored so that its pins face its partner's across a shared 8 um channel that opens towards the bank's interior. The row is pushed against the spine edge.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - x (um)
   * - ``u_waiter``
     - MY
     - 4.704
   * - ``u_barrier``
     - R0
     - 21.056
   * - ``u_word0``
     - MY
     - 30.496
   * - ``u_word1``
     - R0
     - 46.857
   * - ``u_word2``
     - MY
     - 56.305
   * - ``u_word3``
     - R0
     - 72.657

The row needs 6 x 8.36 = 50.16 um of macros, 3 x 8.0 = 24.0 um of channels and 2 x 1.08 um of halo between pairs, 76.3 um in all, of which the placed row uses 76.31 um. The core is 79.06 um wide, so 2.7 um are left at the west end. If the cells shrank enough to narrow the core by more than that, the row would set the width instead of the cell area. The smallest accepted depth removes about 1,200 cells and narrows the core by about 1.6 um, so it still fits. The word pairs sit next to the spine, with the datapath just north of them. Each channel has a soft placement blockage of 40% density, so it keeps room for the memory input buffers, the write-mask ties and hold fixes without jamming its mouth.

The bank has 373 ports, all on its east (spine) edge on M4, two tracks (0.096 um) apart, with 0.96 um between groups in the order of ``flow/pins/amo_bank.pins``. They take 373 x 0.096 = 35.8 um plus about 6.7 um of gaps, about 42 um of the 69 um of edge above the macro row. Request, response, wake and ``idle`` are packed against the north end, which is the end nearest the die centre in all four placements after mirroring. ``clk`` is at the middle of the edge, and BIST, reset and scan pins are at the south end above the macro row. Mirroring reverses each bus's bit order between the south and north banks, so each bus is kept contiguous and the spine's placement follows it.

The bank routes on M2 to M5. M5 carries the power straps, which are the bank's supply pins.

Top level
~~~~~~~~~

The spine's width is set by the pins on its south and north edges. They sit on every other M5 track (0.096 um) and every other M7 track (0.128 um), which gives 1/0.096 + 1/0.128 = 18.2 pins per um. Power straps take about 9% of those tracks, and 1 um is kept clear at each end. The pin order ``flow/pins/saone_amo.pins`` puts 854 pins on the south edge and 862 on the north edge, so the busier edge needs 862 / (18.2 x 0.91) + 2 = 54.0 um.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - die width
     - 2 x 2.16 + 2 x 83.376 + 54.0, rounded up to two sites
     - 225.072 um
   * - die height
     - 2 x 2.16 + 2 x 108.270 + 5.0, rounded up to a row pair
     - 226.260 um
   * - spine
     - between the banks' pin edges
     - x 85.536 to 139.536 um, 54.0 um
   * - channel between south and north banks
     - what the rounding leaves
     - 5.44 um (at most 12 um allowed)

The first placement sized the spine for 854 pins on each edge, which gave a 53.6 um spine (x 85.54 to 139.10 um) in a die of 224.64 x 226.26 um. The bump map in ``flow/saone_amo/bumps.csv`` was written for that die and must be regenerated (``make top-bumps``) whenever the die changes.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - corner
   * - ``u_bank0``
     - R0
     - south-west
   * - ``u_bank1``
     - MY
     - south-east
   * - ``u_bank2``
     - MX
     - north-west
   * - ``u_bank3``
     - R180
     - north-east

Every bank's pin edge faces the spine, and every bank's macro row lies along the die's south or north edge. The rows in the channels are cut back to the spine, so the channels carry only wires. The request and response pins are in the middle of the south edge with ``clk`` between them, and the wake, APB and scan pins are on the north edge. The pass-through bits fill both ends of each edge. Bits 0 to 271 leave at the same x at which they enter. The north edge's middle holds 318 pins and the south edge's 310, so ``hif_*_data[272:511]`` and ``hif_*_side`` leave eight pin slots, 0.396 to 0.756 um, east of where they enter. The broadcast register and the two merge registers are placed as a block at the die centre, where all four banks' request, response and wake pins meet, and the station flops are placed under their pins. The top routes on M1 to M7, and M8 and M9 carry only power.

Clocking
--------

The core clock enters at the middle of the south edge and runs up a trunk along the spine to the die centre. There it branches to the four bank ``clk`` pins, at the middle of each bank's spine edge, and to the spine's register groups: the broadcast, buffer and merge registers at the centre, the ingress and egress registers at the south end, and the two pass-through stations, one at each end. ``pclk`` drives only the APB slave, near the north edge.

The spine's registers at the bank interface must be clocked within 30 ps of the bank's port registers, so the top's tree is balanced against the bank's own insertion delay from its ``clk`` pin, which the bank's timing view will carry. Sign-off checks the skew at the port registers. Flat timing (``make flat-timing``) measures the offset on the routed layouts of both levels, as the mean clock arrival at each bank's port registers against the mean over the spine's registers at the bank pins, and fails beyond 30 ps in any of the four placements.

The south pass-through station is clocked about 130 ps before the mean of the other registers at the slow corner. Its inputs have a minimum delay of 0 against that mean. In the first routed top the station was clocked about 70 ps after the mean, its inputs missed hold by up to 143 ps at the slow corner after the tree, and the repair put up to seven buffers on each, which then missed setup by 49 ps. With the early clock the inputs meet hold unaided, and they keep 1000 - 550 - 30 - 130 = 290 ps for setup. The station's only fan-out is the north station, a die height away, whose hold needs a few buffers on some bits instead. The station's flops have a clock net of their own, whose subtree the tree builder makes, and its root buffer is then hung on the tree net that gives the offset (``SOUTH_STATION_CLOCK_EARLY``). Sign-off lists the station as registers clocked apart for pin timing.

Sign-off holds the top's port registers to 50 ps of the mean clock arrival over the spine's registers. The tree builder alone left the far end of the trunk late. In run saone_amo_07 the north station's 544 flops, half of the port registers, were clocked 33 to 45 ps after the mean at the slow corner, and the wake port's ``u_wake_egress.in_ready`` 49.9 ps after it. The north station therefore has a clock net of its own as well, hung on the tree net that clocks it at the mean of the other registers (``NORTH_STATION_CLOCK_EARLY`` is 0). The other port registers on the tree's own leaves are then checked once the banks' clock buffers load the tree. The registers behind the scan ports count as well, because the chains' ends have budgets in ``func`` and ``bist`` too. A leaf whose latest port register is more than ``PORT_CLOCK_TOLERANCE`` (20 ps) after the mean is hung on a tree net within ``PORT_CLOCK_REACH`` (40 um) that brings its port registers to the mean. Port registers behind a clock gate stay where the tree builder put them. The earlier north station clock shortens the pass-through path from the south station, so the ECO stage repairs hold to 10 ps, which keeps it positive at the fast corner after the full reroute.

The memory clock pins are clocked about 40 ps before the registers that drive their inputs, at the slow corner (design review R1). Most of the macros' 50 ps hold time is then met by skew instead of by hold buffers on the 478 memory inputs of each bank. The memory inputs come straight from flops through the BIST mux and have hundreds of picoseconds of setup slack to pay for this, and the read path gains the offset. The offset shrinks at the fast corner, where hold is checked. In the routed bank the memories are clocked 40.7 to 45.2 ps early at the slow corner and 19.5 to 23.3 ps early at the fast corner. The memory clock pins are taken off the clock net before the tree is built, and each memory is then driven by its own BUFx12f hung from a trunk buffer on the root net, chosen so that the offset falls in that range.

The slew at every clock pin of a flop, clock gate or memory must stay within 60 ps at every corner. Sign-off checks it at the typical corner, and flat timing reads every clock pin of both levels at the slow and fast corners and fails above 60 ps. After the tree is built, each tree buffer whose loads see more than 65 ps at the slow corner is upsized (``CLOCK_SLEW_TARGET``), which the placement estimate puts below 60 ps at the typical corner. On the routed top three spine leaves of 20 flops still reached 57 to 65 ps at the slow corner, mostly from the wire of a leaf spread over up to 45 um (run saone_amo_10). The ECO stage therefore gives every leaf with a clock pin above 52 ps at the slow corner a second buffer of the same size on the same tree net, which takes the half of the leaf's flops farther from the driver. The bank's own tree stays within 56.8 ps at the slow corner without this step.

Power grid and IR drop
----------------------

The specification's 3% static drop per rail (18.9 mV at 0.63 V) is shared as 0.5% (3.15 mV) inside a bank and 2.5% (15.75 mV) at the top, because the drops of the two levels add (design review R9). The 24 macros at 3 mW each draw 72 mW, about 1.4 W/mm2 over the die, so the top's mesh carries most of the drop.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - straps
   * - bank
     - M1, M2
     - rails along the rows
   * - bank
     - M5
     - 0.216 um wide at 2.7 um pitch, three of each supply over every macro, joined to the macros' M4 supply stripes
   * - top
     - M1, M2
     - rails along the rows
   * - top
     - M5
     - 0.12 um at 5.4 um pitch, spine only
   * - top
     - M6
     - 0.288 um at 5.4 um pitch, joined to the banks' M5 straps
   * - top
     - M7
     - 0.544 um at 10.8 um pitch
   * - top
     - M8
     - 2.0 um at 6 um pitch, VDD and VSS alternating
   * - top
     - M9
     - 2.0 um at 6 um pitch, VDD and VSS alternating

The banks draw about 58 mW each and the spine about 15 mW, about 4.8 W/mm2 over the die, far above the 1.4 W/mm2 of the macros alone. M8 and M9 have about 0.4 ohm a square, so a strap under each column of bumps, as in the first routed top, dropped 7.8% on VDD and 17.1% on VSS. The mesh now covers a third of each layer with each net, which lowers the spreading resistance of each net about ten times. The straps stay at 2 um, the widest M8 and M9 line of the kit's rules, with the 1 um space that such lines need.

Bumps sit on M9 at a 50 um pitch for each rail, VDD and VSS offset by 25 um in both directions, and keep 8 um from the die edge, which gives 20 bumps on each rail. Each bump's 16 um pad lands on the two or three M9 straps of its net beneath it, and each of those straps is fed at three points along the pad. The power grid stage writes these points, and ``make top-power-sources`` copies them into ``signoff/saone_amo.power.toml``, the sign-off configuration's power sources. The stage fails when the committed points differ from the grid.

Sizes and figures
-----------------

The first synthesis gave 18,153 cells per bank against the 24,000 estimated. ``QUEUE_DEPTH`` stays at 8, within the accepted 4 to 10, because each entry adds about 300 cells, so no accepted depth comes near the estimate. The planned bank size is corrected to the synthesized one, and the bank is neither padded nor cut to meet the old figure.

Timing and drop figures below rest on the memories' typical-only Liberty, derated by 10%, and are estimates.

.. list-table::
   :header-rows: 1

   * - item
     - planned
     - first synthesis and placement
   * - bank cells
     - 18,153 (estimated 24,000)
     - 18,153, of which 3,478 flops, with ``QUEUE_DEPTH`` 8
   * - bank area (Yosys)
     - 1,638.6 um2 of macros by their outlines
     - 3,954.4 um2, of which 1,605.3 um2 is the six memories by their Liberty area
   * - bank cell area growth
     - 10%
     - 12.7%, from 2,349.2 um2 to 2,647.0 um2
   * - bank utilization
     - 52%
     - 52.7% after placement (18,333 cells and 1,673 taps)
   * - bank outline
     - about 82 x 106 um
     - 83.376 x 108.270 um
   * - bank func WNS, placed (estimate)
     - 0 ps or better
     - +1.1 ps, TNS 0, worst path ``u_hazard.feedback_select`` to ``u_alu.result``
   * - spine cells
     - about 15,000, and the size check allows 30,000
     - 35,059 at first, 21,148 logic cells (22,585 with buffers) once the buffer entries were clock-gated
   * - spine width
     - about 50 um
     - 53.6 um, 54.0 um with the current pin order
   * - die
     - about 220 x 225 um
     - 224.64 x 226.26 um, 225.07 x 226.26 um with the current pin order
   * - spine func WNS, placed (estimate)
     - 0 ps or better
     - -23.4 ps at first, +54.5 ps with shallow fill counters, both against a provisional bank timing model
   * - SLVT cells
     - at most 25%
     - none, because only RVT and LVT are loaded
   * - scan chain length
     - at most 300
     - 218 in the bank, about 266 in the spine
   * - bank static drop (estimate)
     - 0.5%
     - 0.18% VDD, 0.38% VSS
   * - atomics per cycle
     - 1.0
     - 1.000
   * - atomic latency
     - 10 cycles, at most 12
     - 10
   * - pass-through latency
     - 2 cycles, at most 3
     - 2
   * - BIST cycles
     - about 1,420, at most 10,000
     - 1,420

The cell area grew 12.7% from the netlist to the placed bank, over the 10% margin. The scan flops alone add 253.5 um2 (10.8%), because ``SDFHx1`` is 25% larger than the flop that it replaces, and port buffers and tie cells add most of the rest. Utilization is 52.7% against 52% as a result. A margin of about 13% would match this placement. The last four rows come from the top-level testbench on RTL.

RTL freeze
----------

The RTL is frozen at commit 286ddfb. Later changes need a reason from a report, a review or a failing test. The outlines that 52% bank utilization gives are:

.. list-table::
   :header-rows: 1

   * - level
     - die
     - core
   * - ``amo_bank``
     - 83.376 x 108.270 um
     - 79.056 x 103.950 um
   * - ``saone_amo``
     - 225.072 x 226.260 um
     - spine 54.0 um wide between the banks

The signed-off bank is 53.4% utilized after the clock tree, repair and fill (run amo_bank_06).

Two statements were added to the specifications after the freeze, both describing the frozen RTL as it stands. The interface specification gives the exact response time of a completion held behind a walk, and the bank interface above states that one cycle of ``rst_n`` resets the bank. Each is checked by a bench (run signoff_08).

Open work
---------

The bank partition is signed off (run amo_bank_06, and again on the same layout in runs signoff_08 and saone_amo_11). The top level is routed to GDS and repaired by its ECO stage, with the spine's chains stitched by clock gate, the port registers' leaves hung at the mean (run saone_amo_09_port_leaves_all) and the slow clock leaves split (run saone_amo_10_clock_leaves). The ends of the ``pclk`` scan chain are timed against ``pclk`` in every mode (run saone_amo_11_chain_ends). On that layout the top's sign-off run passes every check but drc, with setup +15.3 ps at SS, hold +6.0 ps at FF and port skew 41.7 ps. Flat timing across both levels, the clock pin slew at the slow and fast corners, the netlist BIST of the assembled routed netlists and the scan shift of all 92 chains pass on that layout. The top's drc reads the kit's memories inside the bank's GDS as empty cells, so the bank's memory grid pads read as M4 width and spacing markers there. That is a fault of the sign-off command, and ``signoff/pending`` lists it with ``make memory-pads`` standing in. The drc of each level checks a sample of its 10 um windows, and ``make drc-windows`` maps the windows that the draws on the final layouts have reached. You should expect the thin setup and hold margins to move when the top is rebuilt.
