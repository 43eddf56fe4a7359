signoff 08: the last surviving mutants, and the top's drc tried again
=====================================================================

Both levels' ``signoff`` runs of the earlier record left one surviving mutant each. At the top, ``u_bank3.replay_wait`` stuck at 0 in ``issue_fire`` survived. In the bank's control draw, ``!reset_n`` stuck at 0 in the reset of the barrier unit's wake register survived. The layouts are those of runs amo_bank_06 and saone_amo_06, unchanged, and no RTL was changed.

With ``replay_wait`` stuck low, a completion cancelled behind a walk issues again at once and is cancelled again until the walk ends. Data, order and wakes stay right, and only the response comes 1 to 4 cycles early. The interface specification now gives that response time (4 cycles after the walk's last wake is taken, 5 when the walk woke only its completing arrival), and the top bench times 22 held completions in each bank under ``+test=barriers``.

::

   barriers: bank 0 timed 14 completions held behind walks of one wake and 8 behind walks of stored waiters
   BENCH FAIL held completion 74486db2 in bank 0 answered 4 cycles after the last wake (handle 74486db1) of the walk ahead, expected 5

The second line is the same bench on a copy of the RTL without ``&& !replay_wait``.

The wake register's reset term matters only for a reset of one cycle. From the second cycle of any reset the clear pass holds the register clear, and the bank's port registers are still in reset, so no test through the top level, where the bank's reset lasts at least 60 cycles, can see it. The bank plan now states that one cycle of ``rst_n`` resets the bank. The bank's unit bench, which instantiates the bank alone, applies that reset during a walk of 100 waiters, in random traffic and during BIST, and joins the bank's sign-off as an extra bench. On the mutant it reports an unexpected wake after the reset.

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all
     - mutants, control
   * - bank, before
     - 30 of 30
     - 19 of 20
   * - bank, after (commit 8fa5f29)
     - 30 of 30
     - 20 of 20
   * - top, before
     - 29 of 30
     - 20 of 20
   * - top, after (commit 8fa5f29)
     - 30 of 30
     - 20 of 20

::

   SIGNOFF PASS amo_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN saone_amo (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults

The top's drc was run again with the command at version 1.6d, on its own and in the full run, and gave the same 768 M4.W.3 and 4 M4.S.2 markers, all inside memory outlines (``make memory-pads``). The two ``tool:`` rows stay open.

What failed or went unchecked
-----------------------------

The command counts an extra bench for coverage and mutants but runs it in neither its bench nor its gatesim check, and its note says that at a release only the design's own bench binds, which catches 19 of the bank's 20 control mutants. The bank bench was therefore run on the bank's netlists outside the command. ``make bank-netlist``, now part of ``make signoff``, runs its 9 entries on the final netlist of run amo_bank_06 from all ones and from a random start, and all 18 pass. Its self-test holds ``bist_fail[0]`` at 0 at the bank's port, and the fault run on memory 0 then fails from both starts.

::

   gates: 18 passed, 0 failed, 86 s in all
   gates: self-test PASS, the cut fail flag was caught
