Saone-AMO interface
===================

Saone-AMO performs remote atomic operations and barrier arrivals for the NIC. You send it one request per core cycle on the request port, and it returns exactly one response for each request on the response port. When a barrier completes, its waiters are woken on the wake port. A 544-bit host-interface bus passes through unchanged. Barrier setup and memory BIST are controlled over APB.

All numbers below are what a testbench needs to check the design from its ports.

Ports
-----

Every port except ``pclk``, ``presetn`` and the APB group is sampled or driven on the rising edge of ``clk``. The APB group is on ``pclk``, which is asynchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - request handshake
   * - ``req_data``
     - in
     - 200
     - request word
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1, 1
     - response handshake
   * - ``rsp_data``
     - out
     - 104
     - response word
   * - ``wake_valid``, ``wake_ready``
     - out, in
     - 1, 1
     - wake handshake
   * - ``wake_data``
     - out
     - 48
     - wake word
   * - ``hif_s_data``, ``hif_s_side``
     - in
     - 512, 32
     - host-interface bus, south side
   * - ``hif_n_data``, ``hif_n_side``
     - out
     - 512, 32
     - host-interface bus, north side
   * - ``pclk``, ``presetn``
     - in
     - 1, 1
     - APB clock (100 MHz) and reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1, 1, 1
     - APB control
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - APB address and write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - APB read data and response
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, held low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 92, 92
     - scan chain ends (bits 0 to 63 are the banks' chains, 16 for each bank in bank order, and bits 64 to 91 are the spine's)

Handshakes
----------

The request, response and wake ports follow the usual valid/ready rule. A word is transferred at a rising edge of ``clk`` where both valid and ready are high. Once the design raises ``rsp_valid`` or ``wake_valid``, it holds that valid and its data unchanged until the word is taken. The design may raise ``req_ready`` whether or not ``req_valid`` is high, and it may lower ``req_ready`` at any time. The sender of a request may change or withdraw ``req_data`` and ``req_valid`` when ``req_ready`` is low.

Request word
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 199:192
     - ``opcode``
   * - 191:160
     - ``address``, a 64-bit word address for atomics, a barrier number for arrivals
   * - 159:96
     - ``operand_a``
   * - 95:32
     - ``operand_b``
   * - 31:0
     - ``handle``, returned unchanged in the response

.. list-table:: Opcodes
   :header-rows: 1

   * - opcode
     - operation
     - memory afterwards
     - response data
   * - ``0x01``
     - fetch-add
     - ``old + operand_a`` (modulo 2^64)
     - ``old``
   * - ``0x02``
     - swap
     - ``operand_a``
     - ``old``
   * - ``0x03``
     - compare-swap
     - ``operand_b`` if ``old == operand_a``, else ``old``
     - ``old``
   * - ``0x04``
     - barrier arrive
     - see Barriers
     - the barrier's arrival count after this arrival

``operand_b`` is ignored by fetch-add and swap, and both operands are ignored by an arrival. The word store holds 2048 words, all zero after reset and after every BIST run.

Response word
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 103:96
     - ``status``
   * - 95:64
     - ``handle`` of the request
   * - 63:0
     - ``data``, zero when ``status`` is not OK

.. list-table:: Status codes
   :header-rows: 1

   * - status
     - name
     - cause
   * - ``0x00``
     - OK
     - the operation was performed
   * - ``0x01``
     - BAD_OPCODE
     - the opcode is not one of the four above
   * - ``0x02``
     - BAD_ADDRESS
     - an atomic with ``address`` at or above 2048, or an arrival with ``address`` at or above 256
   * - ``0x03``
     - NO_TARGET
     - an arrival at a barrier whose target is zero
   * - ``0x04``
     - NO_ENTRY
     - a non-completing arrival when the bank has no free waiter entry

A request with an error status has no other effect. A request with both a bad opcode and a bad address returns BAD_OPCODE. A compare-swap whose comparison fails still returns OK.

Banks and ordering
------------------

Each request goes to bank ``address[1:0]``, errors included. Inside a bank, requests are performed and answered in the order in which they were accepted. Requests to different banks may be answered in any order, and the response carries no bank, so you must match responses to requests by ``handle``, not by position. Requests outstanding in different banks at once need different handles if their responses must be told apart. Responses of different banks that wait to leave the engine are merged round robin. After the merge takes a response of bank ``b``, it takes the next from the first of banks ``b + 1``, ``b + 2``, ``b + 3`` and ``b`` (modulo 4) that has one waiting in its buffer. Up to three merged responses wait in the merge register and the two registers behind it and leave first after a stall, so a bank never waits behind more than six responses of other banks. Requests to one word, or arrivals at one barrier, are performed one at a time in acceptance order, with every operation seeing the result of all earlier ones, including the one accepted in the cycle before.

Wake word
---------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:40
     - ``generation`` of the barrier, counted from the last setup, that this wake completes
   * - 39:32
     - ``barrier`` number
   * - 31:0
     - ``handle`` of the waiter

Barriers
--------

There are 256 barriers, and barrier ``b`` lives in bank ``b[1:0]``. Each barrier has a target, an arrival count and a generation, all zero after reset and after every BIST run. A barrier is armed by a setup over APB, which sets its target, clears its count and generation, and reserves ``target - 1`` waiter entries in its bank. Each bank has 128 waiter entries.

An arrival at a barrier whose target is zero returns NO_TARGET. Otherwise the arrival increments the count and its response carries the new count.

- When the new count is below the target, the arrival is stored as a waiter. If its bank has no free waiter entry at that moment it returns NO_ENTRY instead, and the count does not change. With setups refused beyond 128 reserved entries, this can only happen while a walk still holds entries of an earlier completion. A walk returns each waiter entry when it reads it, at most 16 entries ahead of the wakes taken at the port, so a walk held up by ``wake_ready`` keeps the rest of its entries.
- When the new count equals the target, the barrier completes. The response carries the target. The count returns to zero, the generation increments (modulo 256), and the barrier is armed again with the same target and reservation. One wake is then sent for every waiter of the completed generation: the completing arrival first, then the stored waiters, newest first. Each wake carries the generation before the increment.

A bank sends at most one wake per cycle. Wakes of one barrier come out in the order above. Wakes of different barriers may interleave in any order. Wakes of different banks are merged round robin in the same way as responses, with up to three merged wakes waiting ahead of them. A bank walks one completed barrier at a time. A walk ends when the bank has sent the completing arrival's wake and read its last stored waiter, which can be up to 16 wakes ahead of the wakes taken at the port. An arrival that completes a barrier while the bank is still walking an earlier completion waits, and so does every later request of that bank, until the walk ends. Arrivals that do not complete a barrier proceed during a walk, including arrivals at the barrier being walked, which count towards its next generation.

Register map
------------

APB transfers follow AMBA APB with wait states. Addresses are byte addresses, and only aligned 32-bit accesses are decoded.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - ``0x000``
     - SETUP
     - write
     - ``[7:0]`` barrier number, ``[15:8]`` target, other bits ignored
   * - ``0x004``
     - BIST_CONTROL
     - write
     - ``[0]`` start, other bits ignored
   * - ``0x008``
     - BIST_STATUS
     - read
     - ``[0]`` done, ``[1]`` running, ``[2]`` all memories passed (valid with done)
   * - ``0x00C``
     - BIST_FAIL
     - read
     - ``[23:0]`` fail flag of memory ``6 * bank + memory``, valid with done
   * - ``0x010``
     - ENGINE_STATUS
     - read
     - ``[0]`` core ready, ``[1]`` core in reset

Memories are numbered 0 to 3 for the word memories ``u_word0`` to ``u_word3``, 4 for the waiter list ``u_waiter`` and 5 for the barrier table ``u_barrier``. Bits that the table does not list read zero. A read of SETUP or BIST_CONTROL returns zero with OKAY. A read of an undecoded address returns zero with ``apb_pslverr``, and so does a write to a read-only or undecoded address, which has no effect. A change on the core side shows in BIST_STATUS, BIST_FAIL and ENGINE_STATUS within 6 ``pclk`` periods (60 ns).

A SETUP write is carried to the barrier's bank and held with ``apb_pready`` low until the bank has answered. It ends with ``apb_pslverr`` high, and no effect, when

- the new reservation total of the bank would exceed 128 (the total is the sum of ``target - 1`` over the bank's barriers with a non-zero target),
- the barrier's count is not zero,
- the bank is walking a completion of that barrier.

A target of zero disarms the barrier and releases its reservation. A target of one completes on every arrival and reserves nothing.

A BIST_CONTROL write with bit 0 set starts a BIST run. The write ends once the core side has accepted the start. It ends with ``apb_pslverr`` and no effect while a run is already in progress. A write with bit 0 clear has no effect and ends with OKAY, also while the core side is in reset.

A BIST run takes these steps. ``req_ready`` falls, and the engine waits until every accepted request has been answered, every wake has been sent and every bank is idle. This waits for as long as ``rsp_ready`` or ``wake_ready`` holds responses or wakes back. All four banks then test their six memories with a March C- test, write zeros to them, and report. When the run is done, BIST_STATUS shows done and BIST_FAIL shows one flag per failing memory. Traffic resumes, and the memories hold zeros, so every word is zero and every barrier is disarmed with no stored waiter. SETUP writes that arrive during a run are held until the run has ended and are then performed.

BIST_STATUS shows running from the accepted start until done, and done from the end of the run until the next start or a reset of either domain. BIST_FAIL reads zero unless done is set. A BIST run takes at most 10,000 core cycles from the end of the start write, with no traffic waiting. With no traffic waiting, ``req_ready`` is low for exactly 1,414 core cycles of a run. The banks take 1,408 of them, because March C- makes ten operations on each of the 128 rows and the clear pass one, each in its own cycle. When a response or wake is still taken at its port in the cycle in which ``req_ready`` falls or later, the banks start only after the last of them has been taken, and ``req_ready`` rises exactly 1,415 cycles after the cycle in which that last one is taken.

Ordering of setups against requests
-----------------------------------

A setup enters its bank's request stream between two requests. The requests accepted before the SETUP write ends and not yet performed may fall on either side of it, so that order is free. Every request accepted after the write has ended is performed after the setup.

Resets
------

Both resets are asynchronous on assertion and are released inside the design on the rising edge of their own clock. Each reset must be held low for at least 6 ``pclk`` periods (60 ns), with both clocks running. Both may be asserted together, or each alone, at any moment.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - Clears every word, barrier and waiter, the queues and all traffic in flight, and the BIST result, so BIST_STATUS reads zero. Requests, responses and wakes in flight are lost. ``req_ready`` stays low until the engine is out of reset, which takes at most 200 core cycles after ``rst_n`` rises, unless a BIST start during the clear pass holds it low until the end of its run. A write started while the core side is in reset ends with ``apb_pslverr`` without wait states. A write that starts within 40 ns after ``rst_n`` rises may also end with ``apb_pslverr``. A write in progress ends with ``apb_pslverr`` unless the core side had already answered it, so a write that ends within 40 ns after ``rst_n`` falls may end either way. A BIST run in progress is abandoned and never reports done.
   * - ``presetn`` alone
     - Clears the APB interface and the BIST status seen over APB. A SETUP write in progress is abandoned on the APB side and the bank may or may not perform it. A BIST start in progress is abandoned in the same way: the run may or may not take place, and its result is discarded. A BIST run in progress completes on the core side, but its result is discarded, and BIST_STATUS reads zero from the first ``pclk`` edge after ``presetn`` falls. Core traffic continues without interruption. After ``presetn`` rises, a new SETUP write or BIST start is held with ``apb_pready`` low until the core side has finished any operation abandoned by the reset, so that it is never answered with an earlier operation's result.
   * - both
     - Everything above.

No port accepts a transfer while the logic behind it is in reset. ``req_ready``, ``rsp_valid`` and ``wake_valid`` are low from the fourth ``clk`` edge after ``rst_n`` falls, and a request taken before that is lost. ``req_ready`` stays low until every bank has cleared its memories after reset, and ``rsp_valid`` and ``wake_valid`` stay low until the first response or wake after it. ``apb_pready`` is low from the second ``pclk`` edge after ``presetn`` falls until ``presetn`` rises. ENGINE_STATUS shows core ready from the end of the clear pass after ``rst_n`` until the next core reset, also while a BIST run holds ``req_ready`` low.

The clear pass after ``rst_n`` counts as reset for the request port only. A SETUP write during the clear pass is held with ``apb_pready`` low and performed once the pass has ended, and it is not refused. A BIST start during the clear pass is also accepted, and its run follows the pass, so ``req_ready`` first rises at the end of that run.

An access in the first cycle after a reset ends is allowed. A request offered from the first ``clk`` edge after ``rst_n`` rises is taken once ``req_ready`` is high. An APB transfer may start at the first ``pclk`` edge after ``presetn`` rises.

Pass-through bus
----------------

``hif_n_data`` and ``hif_n_side`` repeat ``hif_s_data`` and ``hif_s_side`` two ``clk`` cycles later. A value driven before rising edge ``t`` appears at the north outputs after edge ``t + 1``, so the receiver samples it at edge ``t + 2``. The bus has no valid, no reset and no flow control, and it is unaffected by either reset, BIST and traffic.

Latency and throughput
----------------------

Latency is counted in ``clk`` cycles from the edge that takes a request to the edge that takes its response, with ``rsp_ready`` held high and no other traffic. It is 10 cycles for every opcode and status, within the limit of 12.

An arrival that completes a barrier while its bank is walking an earlier completion waits for that walk (see Barriers). With ``rsp_ready`` and ``wake_ready`` held high and no traffic to other banks, its response is taken exactly 4 cycles after the last wake of that walk is taken, or 5 cycles after it when that walk wakes only its own completing arrival. The requests of the bank taken behind it follow in order.

The request port accepts one request per cycle indefinitely while responses and wakes are taken as they come, for any mix of banks, including every request to one bank and back-to-back fetch-adds to one word. Each SETUP takes the place of one request, so at full rate ``req_ready`` is low for one cycle per SETUP. When ``rsp_ready`` or ``wake_ready`` is held low, or a bank stalls for a walk, ``req_ready`` eventually falls, and nothing is dropped. The port has one ready for all banks, so a request waiting for a stalled bank holds back requests to the other banks too. How many requests are taken before ``req_ready`` falls is not specified.

Memory test model
-----------------

The simulation models of the two memory macros inject a fault when you give plusargs ``+fault_bank=B`` and ``+fault_memory=M``, with ``B`` from 0 to 3 and ``M`` from 0 to 5 in the numbering of the register map. Bit 0 of row 1 of that one memory then reads as 1 whatever is written. These plusargs change the fault:

- ``+fault_value=0`` makes the bit read as 0 instead.
- ``+fault_bit=N`` and ``+fault_row=R`` move the fault to bit ``N`` of row ``R``.
- ``+fault_aggressor=A`` makes it a coupling fault instead of a stuck bit. A write that raises that bit of row ``A`` from 0 to 1 also sets it in the faulty row.
- ``+fault_every_bank`` in place of ``+fault_bank`` puts the fault in every bank, in memory ``(M + B) mod 6`` of bank ``B``.
- ``+second_bank=B2``, ``+second_memory=M2`` and ``+second_bit=N2`` add a stuck-at-0 fault at bit ``N2`` of row 1 of one more memory, which must not be faulty already. It reads as 0 whatever is written.

In every case a BIST run must flag exactly the faulty memories, bit ``6 * B + M`` of BIST_FAIL for memory ``M`` of bank ``B``.

A memory model read and write of one row in the same cycle returns an unknown value. The engine never uses such a read.
