Saone-AMO protocol models
=========================

The barrier protocol and the bank pipeline are checked with two Murphi models.
Both describe one bank at the smallest size at which requests collide. The
message model follows requests, responses, wakes and credits between the spine
and a bank. The pipeline model follows the bank RTL cycle by cycle, with the
queue and its replay, the forward selects, the barrier table, the free map and
the walk. Both are checked exhaustively with rumur, the pipeline model in three
configurations.

Running the models
------------------

You run all four checks with ``make model`` from the repository root. The
target generates the verifiers in ``build/models/``, compiles them with
``gcc -O2 -mcx16`` and runs them with 3 threads, one after the other. It fails
when any of them reports an error, and prints the trace of the first error
found.

``make model-faults`` sets each of the constants in the table below to false
in a copy of its model and expects a counterexample. It fails if a copy
passes.

.. list-table:: Results
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``amo_messages``
     - 7,902,861
     - 27,275,224
     - 110 s
     - no error
   * - ``amo_pipeline``
     - 1,272,485
     - 8,518,312
     - 230 s
     - no error
   * - ``amo_pipeline_all``
     - 500,851
     - 7,338,256
     - 102 s
     - no error
   * - ``amo_pipeline_credit``
     - 564,915
     - 5,353,120
     - 80 s
     - no error

The times include the liveness proofs and were measured with 3 threads on a
shared machine. Without their liveness property the three pipeline runs take
54 s, 26 s and 20 s.

.. list-table:: Counterexamples with a fix removed
   :header-rows: 1

   * - constant set to false
     - model
     - error reported
   * - ``WRITE_BACK_FORWARD``
     - ``amo_pipeline``
     - atomic used an unknown or stale operand
   * - ``CANCEL_YOUNGER``
     - ``amo_pipeline``
     - operation answered out of order or twice
   * - ``REFUND_CREDITS``
     - ``amo_pipeline``
     - response credits conserved
   * - ``WRITE_BACK_FORWARD``
     - ``amo_pipeline_all``
     - atomic used an unknown or stale operand
   * - ``RESERVE_ENTRIES``
     - ``amo_messages``
     - reservations never over-commit
   * - ``REFUSE_ACTIVE_SETUP``
     - ``amo_messages``
     - no waiter entry leaked
   * - ``BIST_WAITS_FOR_IDLE``
     - ``amo_messages``
     - BIST started during a walk

Message model
-------------

``models/amo_messages.m`` holds the spine ingress, the configuration agent,
the per-bank response and wake buffers, the request, response and wake credits,
the BIST sequencer and one bank. The bank performs an operation when it leaves
the queue head, so the model sees the bank in the order of its request stream
but not its pipeline timing.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - barriers
     - 2
     - 64 per bank
   * - waiter entries and reservation limit
     - 3
     - 128
   * - targets
     - 0 to 3
     - 0 to 255
   * - generations
     - modulo 2
     - modulo 256
   * - request credits
     - 2
     - ``QUEUE_DEPTH + 1``
   * - response buffer
     - 1
     - ``RSP_BUFFER_DEPTH``
   * - wake buffer
     - 2
     - ``WAKE_BUFFER_DEPTH``

An arrival is labelled with its count, which stands for its handle. A
completion of target ``t`` must then produce wakes ``t``, ``t - 1`` down to 1,
all with the generation before the increment. Waiter entries have the RTL
format, a handle and a skip pointer to the entry two further down the list,
and the walk counts the entries it still has to read.

.. list-table:: Properties
   :header-rows: 1

   * - property
     - how it is checked
   * - every request gets exactly one response
     - an outstanding count that must equal the requests in the queue and the buffer
   * - credits never overflow a buffer
     - a push into a full queue or buffer is an error, and each credit count is conserved
   * - every stored waiter gets one wake with the right generation and in order
     - each wake taken at the port is compared with the oldest completion still owed wakes
   * - no wake without an arrival
     - a wake with no completion owed is an error
   * - reservations never over-commit
     - the total stays within the limit and equals the sum of ``target - 1``
   * - no waiter entry leaks
     - the entries in use equal the stored waiters plus those the walk still holds
   * - NO_ENTRY only while a walk holds entries
     - asserted whenever an arrival finds no free entry
   * - BIST only when idle
     - the queue is empty, no walk is in progress and no wake is owed at the start
   * - no deadlock
     - liveness: from every state the bank can return to quiescence with no stored waiter

The model leaves out the data of atomics (the pipeline model checks it), the
error codes other than one bad request, resets, and the APB and its clock
crossing. A credit reaches its counter in the step that frees it, so the model
has no credit in flight. The bank pipeline is a single step, so the model does
not show how many operations are in flight between issue and response. A
completion that meets a walk waits at the queue head and keeps its request
credit. The bank returns that credit at first issue and holds the operation in
one of the four replay entries instead, which the pipeline model checks. With
targets up to 3, a list holds at most two waiters, so this model never follows
a skip pointer.

Pipeline model
--------------

``models/amo_pipeline.m`` holds the issue, read, operand, result and
write-back registers, the response credit counter, the queue entries that an
operation keeps until it passes cycle 7, with their held and replay counters,
and ``replay_wait``. It also holds the words, one barrier table row, the waiter
list, the free map with ``free_entry``, the reservation total and the walk
registers of ``amo_barrier``. Every rule is one clock cycle.
In it the queue head offers a replayed entry when one is due, and otherwise a
fresh operation or nothing (an empty queue), a wake credit is or is not
available, and the spine does or does not take an answer from its response
buffer. The memories return an unknown value for a read and write of one
row in the same cycle, and so do entries that the walk has freed. Using such a
value is an error.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - ``amo_pipeline``
     - ``amo_pipeline_all``
     - ``amo_pipeline_credit``
     - design
   * - operations
     - fetch-add, arrival
     - fetch-add, swap, compare-swap, arrival, setup
     - fetch-add, swap, compare-swap, arrival, setup
     - the same and two bad-request codes
   * - words
     - 2
     - 1
     - 1
     - 512 per bank
   * - barrier table rows
     - 1
     - 1
     - 1
     - 64 per bank
   * - waiter entries and reservation limit
     - 3
     - 1
     - 1
     - 128
   * - targets
     - 0 to 4
     - 0 to 2
     - 0 to 2
     - 0 to 255
   * - generations
     - modulo 2
     - modulo 2
     - modulo 2
     - modulo 256
   * - word values
     - 0 to 3
     - 0 to 3
     - 0 to 3
     - 64 bits
   * - response credits
     - 8
     - 8
     - 4
     - ``RSP_BUFFER_DEPTH``
   * - answers held by the spine
     - none
     - none
     - any number, for any time
     - while ``rsp_ready`` is low or other banks are served
   * - replay entries
     - 4
     - 4
     - 4
     - 4

A sequential reference performs each operation when it passes cycle 7 and
checks its response and the value it writes. The checker gives every
operation, when it first leaves the queue, the number of older operations not
yet answered, and the one passing cycle 7 must have none. This catches an
operation that is answered twice, lost or answered out of order.

The response credits in the counter, in the pipeline, in the response buffer of
the spine and on their way back must add up to ``RSP_BUFFER_DEPTH``. The spine
takes at most one answer a cycle from its buffer and returns its credit in the
next cycle. With the constant ``HOLD_CREDITS`` false it takes every answer in
the cycle it arrives, so no more than five credits are out and issue never
waits for one. With ``HOLD_CREDITS`` true it can leave any answer in the
buffer for any number of cycles, as it does while ``rsp_ready`` is low, and
the counter can run empty with an operation at the queue head.

.. list-table:: Checks
   :header-rows: 1

   * - property
     - how it is checked
   * - data
     - each response and each written value equals that of the sequential reference
   * - order and one response per operation
     - the count of older unanswered operations is zero at cycle 7
   * - queue
     - the held entries equal the unanswered operations, the retire pointer is on the operation that passes, and no more than four are held
   * - one wake per stored waiter
     - each wake is compared with the oldest completion still owed wakes, in order and with its generation
   * - no waiter entry leaked
     - free entries, stored waiters and entries the walk still holds add up to the list size
   * - response credits
     - counter, pipeline, answers in the spine buffer and returning credits add up to the buffer depth
   * - replay never waits for a credit
     - the counter holds at least one credit for each entry due for replay
   * - no deadlock
     - liveness: from every state the bank can drain its queue, end the walk and send every wake

Rumur checks a liveness property by finding, from every state, a path to a
state that satisfies it. Wake credits, held answers and fresh operations are
free choices, so that path can be one on which the spine returns every credit
and sends nothing more. The property therefore shows that no state leaves the
bank stuck when the spine returns its credits, but not that every run on which
it returns them drains.

.. list-table:: Forward sources
   :header-rows: 1

   * - stage ahead at issue
     - source
     - destination
   * - issue (one ahead)
     - result register (``feedback_select``)
     - unit input
   * - read (two ahead)
     - result register (``result_select``)
     - operand register
   * - operand (three ahead)
     - write-back register (``writeback_select``)
     - operand register

The matches are registered with the issued operation and turned into one-hot
selects, as in ``amo_hazard``, and more than one select at a time is an error.
The barrier table row uses the same selects as a word. Data are 2 bits wide and
added modulo 4. A swap writes 0, and a compare-swap writes 3 when the word
is 1. The result and write-back registers of an operation that did not pass
cycle 7 hold unknown values, so an operation that forwards from a cancelled
one fails.

The model is checked in three configurations from the one source file. In all
of them, the barrier row is set up before reset ends, once for each target,
and the liveness property is checked.

``amo_pipeline`` issues fetch-add and arrivals only, because the constant
``ALL_OPERATIONS`` is false in the source. Target 4 with three waiter entries
gives lists of three waiters, so the walk follows a skip pointer, and arrivals
during a walk can find no free entry. Swap, compare-swap and setup at these
sizes take the state space well past the five-minute limit.

``amo_pipeline_all`` also issues swap, compare-swap and setup, with setup
targets from 0 to 2. ``make model`` generates it as
``build/models/amo_pipeline_all.m`` by setting ``ALL_OPERATIONS`` to true and
cutting the sizes in the table above, which are listed in ``models/model.mk``.
It checks the forwarding of every operation at every distance, and setups
against stored waiters, walks and cancels. An arrival during a walk finds no
free entry until the walk has read the entry. With a single word the run never
compares two different words at the queue head, and with target 2 and one
waiter entry a list holds one waiter, so the walk never follows a skip
pointer. These two cases are covered by ``amo_pipeline`` for fetch-add and
arrivals only. With targets up to 3 and two waiter entries the run reaches
3,426,852 states in 198 s even without its liveness property.

``amo_pipeline_credit`` has the sizes of ``amo_pipeline_all`` with
``HOLD_CREDITS`` true and four response credits, and is generated in the same
way as ``build/models/amo_pipeline_credit.m``. Four credits let a cancel catch
the operations in cycles 5 to 7 together with the one leaving the queue head,
but they allow no more than four operations in the pipeline. Streams without a
bubble at the full buffer depth are covered by the other two runs. With held
answers and eight credits the run reaches 4,653,235 states in 361 s without
its liveness property, and with six credits 2,649,843 states in 173 s. The run
reaches an empty counter with a fetch-add at the queue head after four
fetch-adds, and a queue head that ignores the counter fails there.

The following are left out of the pipeline model:

- a second barrier row, so a completion that meets a walk always meets the
  walk of its own barrier, which the stall does not tell apart
- setup refusal by row, which is left to the message model
- the fresh part of the queue, the bank input register and the request
  credits, because a fresh head is chosen afresh in every cycle and the RTL
  keeps at most ``QUEUE_DEPTH`` fresh entries
- the wake credit counter, whose place is taken by a free choice in every cycle
- the input register of the response credit pin, so a credit reaches the
  counter one cycle sooner than in the RTL, and later returns are covered only
  with ``HOLD_CREDITS`` true
- the response and wake ports, the four word memories (one memory of two rows
  stands for them), BIST, the clear pass and reset

Findings
--------

The models found the following, and the RTL follows each point. Where the
model was written after the RTL, it was made to match the RTL, and no
disagreement was found.

Forward distances count cycles, not operations
   A bubble at the queue head (empty queue or no response credit) moves the
   later operation one source further back. With a fetch-add, two idle cycles
   and a second fetch-add on one word, the second reads in the cycle the first
   writes, so it needs the write-back register. The hazard compare therefore
   uses the valid bits of the stages ahead, never a count of operations.
   Without the write-back register forward the model fails on exactly this
   case (R4).

A completion is known only in cycle 7
   Whether an arrival completes depends on the forwarded count, so up to three
   younger operations have already left the queue when the completion is
   seen, and any of them can complete a barrier. The bank cancels the
   completion (``stall``) together with the operations in cycles 5 and 6 and
   the one leaving the queue head in that cycle. None of them writes a memory,
   allocates an entry, starts a walk or answers, and their response credits
   are refunded. The queue rewinds its issue pointer to the retire pointer, and
   issue waits in ``replay_wait`` until the cycle after the walk ends. The
   older operation in the result register writes at the edge of the cancel,
   well before the first replayed read, and the pipeline is empty when replay
   starts, so no replayed operation forwards from a cancelled one. The model
   shows the data correct at every distance, with and without bubbles, around
   each cancel.

Every younger operation must be cancelled
   With only the completion cancelled (``CANCEL_YOUNGER`` false), the model
   sends two target-1 arrivals and a fetch-add back to back. The second arrival
   meets the walk of the first, and the fetch-add passes cycle 7 ahead of it
   and is answered out of order. It would also be performed twice after the
   rewind.

Cancelled operations return their credits
   Without the refund (``REFUND_CREDITS`` false), two back-to-back target-1
   arrivals lose one response credit at the first cancel, and up to three at
   each later one. The bank then stops issuing once the credits run out.

A replay never waits for a credit
   The credits of the cancelled operations are refunded, and no fresh
   operation leaves the queue while an entry is due for replay. The counter
   therefore holds at least one credit for each due entry, even when the spine
   holds every answer, and only fresh operations wait at the queue head for a
   credit. With the credit check removed for replayed entries only,
   ``amo_pipeline_credit`` explores exactly the same states as with it.

Four replay entries
   An operation keeps its queue entry until it passes cycle 7, and a cancel
   can catch the three operations in cycles 5 to 7 and the one leaving the
   head. The model never holds more than four, so ``QUEUE_DEPTH + 4`` entries
   are enough.

The walk starts in the cycle after the completion
   The arrival directly ahead of a completion writes its waiter entry in the
   cycle the completion is in cycle 7. The walk sends the completing wake
   first and reads no entry before the next cycle, so it never reads an entry
   in the cycle it is written.

Free entries
   The walk frees an entry when it reads it, and an arrival can take that
   entry in the next cycle through ``free_entry``. The skip pointers of a
   list only point to older entries of the same list, which the walk reads
   later, so a freed entry is never read again.

Setup answers use a response credit
   A setup spends a response credit at issue like every operation. Its answer
   goes to the configuration agent and not into the response buffer, so the
   spine returns that credit as soon as the agent has taken the answer. The
   bank and the spine must agree on this, or credits are lost or created.

Setups on active barriers
   A setup on a barrier with a non-zero count drops its stored waiters and
   leaks their entries. With that refusal removed, the model finds the leak
   after a setup to target 0 on a barrier with one stored waiter.

Reservation
   With the reservation check removed, two barriers of target 3 reserve four
   entries of three, which the model reports as an over-commit. With it in
   place, an arrival finds no free entry only while a walk holds entries, as
   the interface specification states.

BIST and stored waiters
   The spine must wait for the bank's ``idle`` as well as for its credits and
   buffers. Without ``idle`` the model starts BIST while a walk still owes
   wakes. Waiters that are stored, and whose barrier has not completed when
   BIST starts, get no wake, because the run clears every barrier.

Bench cases
-----------

Each counterexample and each rule above is written as a bench case in
``tests/cases/``.

.. list-table::
   :header-rows: 1

   * - file
     - case
   * - ``forward_bubbles.txt``
     - two operations on one word or barrier with 0 to 3 idle cycles between them
   * - ``walk_stall.txt``
     - a completion cancelled behind a walk with fetch-adds behind it, repeated to catch lost credits, and a walk held by the wake port
   * - ``setup_reservation.txt``
     - the reservation limit of 128 entries (R7)
   * - ``setup_active.txt``
     - setups refused on a barrier with stored waiters
   * - ``no_entry_walk.txt``
     - NO_ENTRY while a walk holds entries, and never otherwise
   * - ``bist_walk.txt``
     - a BIST start that must wait for a walk, and a stored waiter lost to BIST
