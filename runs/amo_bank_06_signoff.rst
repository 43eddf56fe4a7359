amo_bank run 06: sign-off of the routed bank
============================================

The bank was judged by ``signoff run signoff/amo_bank.toml --out build/signoff/amo_bank -j 6``, twice in full: on the first routed database, and on the one repaired by the slew ECO (run 05). The second run recorded its figures in ``runs/signoff.csv``.

First run
---------

Three checks failed:

.. code-block:: text

   fail constant_output: 5 constant outputs not listed under [[allow]] what = "constant_output": rsp_data[100], rsp_data[101], rsp_data[102], rsp_data[103], rsp_data[99]
   fail slew/func/SS: 14 pins over; worst _22364_/B 0.3604 ns (at most 0.32), _22363_/Y 0.34 ns (at most 0.32)
   error run: runs/signoff.csv has no row for amo_bank: run once with --record, and commit it

The five outputs are ``status[7:3]`` of the response word. Every status code from 0x00 to 0x05 fits in ``status[2:0]``, so synthesis ties the upper bits low, and they are now listed under ``[[allow]]`` with that reason. The slew misses were repaired by the ECO of run 05, and the second run was started with ``--record``.

Second run
----------

.. code-block:: text

   SIGNOFF PASS amo_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack, func, SS (ps)
     - +3.9
     - +3.8
   * - setup slack, func, TT / FF (ps)
     -
     - +149.0 / +209.5
   * - hold slack, SS / TT / FF (ps)
     -
     - +26.3 / +14.3 / +6.4
   * - clock latency (ps)
     -
     - 199.6
   * - clock skew (ps)
     -
     - 20.9
   * - port register skew (ps)
     -
     - 9.6
   * - clock pin slew at TT (ps)
     -
     - 36.5
   * - pins over the slew limit
     - 14
     - 0
   * - DRC markers judged (stock markers)
     - 0 (22,437)
     - 0 (22,435)
   * - IR drop
     -
     - 0.43% (3.0 mV)
   * - power (mW)
     - 58.4
     - 58.4
   * - cell area (um2)
     - 2,704.1
     - 2,704.5
   * - utilization
     -
     - 53.4%

Not checked
-----------

The DRC deck ran on 36 of the die's 99 windows, as sign-off draws them. The memories have a typical view only, so every path through them and their power are estimates, derated by 10% for timing. ``levels``, ``goals`` and ``faults`` have nothing to judge in the bank's configuration.
