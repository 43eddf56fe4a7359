Saone-AMO protocol models
=========================

The barrier protocol and the bank pipeline are checked with two Murphi models
before their RTL is written. Both describe one bank at the smallest size at
which requests collide. The message model follows requests, responses, wakes
and credits between the spine and a bank. The pipeline model follows the bank
pipeline cycle by cycle, with the forward selects, the barrier table and the
walk stall. Both are checked exhaustively with rumur.

Running the models
------------------

You run both with ``make model`` from the repository root. The target
generates the verifiers in ``build/models/``, compiles them with
``gcc -O2 -mcx16`` and runs them with 3 threads. It fails when either model
reports an error, and prints the trace of the first error found.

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
     - 136 s
     - no error
   * - ``amo_pipeline``
     - 1,517,568
     - 12,140,544
     - 30 s
     - no error

The times include the liveness proof of the message model and were measured
with 3 threads.

.. list-table:: Counterexamples with a fix removed
   :header-rows: 1

   * - constant set to false
     - model
     - error reported
   * - ``WRITE_BACK_FORWARD``
     - ``amo_pipeline``
     - operand from a same-row read and write was used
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
all with the generation before the increment.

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
not show how many operations are in flight between issue and response.

Pipeline model
--------------

``models/amo_pipeline.m`` holds the read, operand, ALU, result and write-back
registers, two words and one barrier row, the waiter list of two entries, the
free map, the reservation total and the walk. Every rule is one clock cycle in
which the queue head offers an operation or a bubble, and a wake credit is or
is not available. The memories return an unknown value for a read and write of
one row in the same cycle, and using such a value is an error. A sequential
reference performs each operation when it leaves the ALU and checks its
response and the value it writes.

The forward selects are computed when the operation issues, by comparing its
word or table row with the three stages ahead, and are then carried with it.

.. list-table:: Forward sources
   :header-rows: 1

   * - stage ahead at issue
     - source
     - destination
   * - read (one ahead)
     - result register
     - ALU input
   * - operand (two ahead)
     - result register
     - operand register
   * - ALU (three ahead)
     - write-back register
     - operand register

The nearest match wins. The barrier table row uses the same selects as a word.
Data are 2 bits wide and added modulo 4.

The model issues fetch-add and arrivals only. Swap, compare-swap and setup use
the same forward paths, but with them the state space grows past the
five-minute limit, so they are behind the constant ``ALL_OPERATIONS``, which
is false. The barrier row is set up before reset ends, once for each target
from 0 to 3. The pipeline model does not check setup refusal, which is left
to the message model. The response and wake ports are taken to be always
ready apart from the wake credit.

Findings
--------

The models found the following, and the RTL must follow each point.

Forward distances count cycles, not operations
   A bubble at the queue head (empty queue or no response credit) moves the
   later operation one source further back. With a fetch-add, two idle cycles
   and a second fetch-add on one word, the second reads in the cycle the first
   writes, so it needs the write-back register. The hazard compare must
   therefore use the valid bits of the stages ahead, never a count of
   operations. Without the write-back register forward the model fails on
   exactly this case (R4).

A completion is known only in the ALU stage
   Whether an arrival completes depends on the forwarded count, so up to three
   younger operations are already in the pipeline when the completion is seen,
   and any of them can complete another barrier. Holding the queue head alone
   is not enough. The model freezes every pipeline register of the bank,
   including the result and write-back registers and the registered selects,
   while the ALU stage holds a completing arrival and a walk is in progress.
   The walk keeps running. Because nothing moves, every forward distance is
   unchanged when the freeze ends, and the model shows the data correct at
   every distance with and without bubbles. The freeze is decided from the
   count compare in the ALU stage, so it is a timing path into every pipeline
   enable.

The result register is frozen while it is valid
   During a freeze the operation in the result register stays there. Its
   memory write may repeat, because it writes the same value, but its
   response, its waiter entry allocation and its credit return must happen
   once. The read enable is held low so that the macro keeps its read data, as
   the memory models do. If a macro does not hold its data, the read of the
   operation in the operand stage must be repeated in the last cycle of the
   freeze.

The walk starts in the cycle after the completion
   The arrival directly ahead of a completion writes its waiter entry in the
   cycle the completion is in the ALU stage. The walk sends the completing
   wake first and reads no entry before the next cycle, so it never reads an
   entry in the cycle it is written.

Free entries
   The walk frees an entry when it reads it, and an arrival can take that
   entry in the next cycle. Arrivals take entries in the ALU stage from the
   registered free map.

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
     - a completion during a walk, with fetch-adds on one word around it
   * - ``setup_reservation.txt``
     - the reservation limit of 128 entries (R7)
   * - ``setup_active.txt``
     - setups refused on a barrier with stored waiters
   * - ``no_entry_walk.txt``
     - NO_ENTRY while a walk holds entries, and never otherwise
   * - ``bist_walk.txt``
     - a BIST start that must wait for a walk, and a stored waiter lost to BIST
