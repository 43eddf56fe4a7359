Saone-AMO design plan
=====================

Saone-AMO is the remote atomic and barrier engine of the NIC. It is built in ASAP7 for a 1.0 GHz core clock at the slow corner (SS, 0.63 V, 100 C). The top level ``saone_amo`` holds the spine logic, the two host-interface pass-through stations and four instances ``u_bank0`` to ``u_bank3`` of one hardened partition, ``amo_bank``. What is seen at the top-level ports and registers is specified in the interface document (Saone-AMO interface). This plan covers the inside.

Bank partition interface
------------------------

Every bank pin faces the spine. All of them are on ``clk``. No ready signal crosses the partition edge, because flow in both directions is by credits.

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

Every bank output is driven by a flop, and every bank input is captured by a flop, except ``clk`` and the scan pins.

Operation word (``req_data``)
  ``{op[2:0], index[8:0], operand_a[63:0], operand_b[63:0], handle[31:0]}``. The spine decodes the opcode and checks the address range, so ``op`` is one of fetch-add (0), swap (1), compare-swap (2), arrive (3), setup (4), bad opcode (5) and bad address (6). ``index`` is the word in the bank (``address[10:2]``) for atomics and the barrier table row (``barrier[7:2]``) in bits 5:0 for arrivals and setups. A setup carries its target in ``operand_a[7:0]``. A bad opcode or bad address is answered in order with its error status and no other effect.

Response word (``rsp_data``)
  ``{setup, status[7:0], handle[31:0], data[63:0]}``. ``setup`` is high for the answer to a setup, which goes to the configuration agent instead of the response port. A refused setup has status SETUP_REFUSED (``0x05``).

Wake word (``wake_data``)
  ``{generation[7:0], row[5:0], handle[31:0]}``. The spine adds the bank number as the two low bits of the barrier number.

Credits
  After its reset and clear pass the bank grants ``QUEUE_DEPTH + 1`` request credits, one a cycle on ``req_credit``, and returns one each time an operation leaves its queue. The spine's request credit counters start at zero on reset. A BIST run does not grant request credits again: the spine still holds all of them, because BIST starts only when every request credit is home. The bank starts with ``RSP_BUFFER_DEPTH`` response credits and ``WAKE_BUFFER_DEPTH`` wake credits on reset, which match the spine's per-bank buffers, and these too are unchanged by BIST.

Idle
  ``idle`` is low from the cycle after an operation is captured at the bank input until the queue and pipeline are empty, no walk is in progress and no wake is waiting. It is registered and falls before the request credit for that operation can return, so the spine starts BIST only when every credit is home and every bank is idle.

BIST
  ``bist_start`` arrives only while the bank is idle. The bank lowers ``bist_done``, runs March C- on its six memories in parallel, writes zeros to all six, clears its barrier state held in flops (free map, reservation total, walk, wake buffer), and raises ``bist_done`` with ``bist_fail`` valid. ``bist_done`` stays high until the next start or reset. ``bist_fail`` bits are ordered word0, word1, word2, word3, waiter, barrier.
