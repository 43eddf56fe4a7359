signoff 14: the top's drc tried again, and five more draws of windows
=====================================================================

The two ``tool:`` rows of the top's drc were tried again with the command at version 1.6d (unchanged since run signoff_13), on the GDS of run saone_amo_09 and the configuration of commit 41723f7. The default draw gave the same markers as every run before it::

   fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' ...
   fail rule/M4.W.3: 668 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (143.56, 5.52) in saone_amo, ...
   note: the deck ran on 106 of the die's 529 windows; --seed draws others
   memory_pads: 672 markers of M4.W.3, M4.S.2 inside a memory, 0 outside

The rows stay open, and ``make memory-pads`` still stands in for them.

More draws
----------

Five more draws of the top (``--seed 58`` to ``60``, ``65`` and ``66``) ran on the same GDS at four threads each, about 25 minutes each. Each failed only on the two memory pad rules, and ``make memory-pads`` placed every marker inside a memory.

.. list-table::
   :header-rows: 1

   * - draw
     - M4.W.3
     - M4.S.2
     - inside a memory
     - outside
     - windows not drawn before
   * - seed 58
     - 614
     - 8
     - 622
     - 0
     - 0
   * - seed 59
     - 904
     - 8
     - 912
     - 0
     - 0
   * - seed 60
     - 504
     - 0
     - 504
     - 0
     - 0
   * - seed 65
     - 572
     - 12
     - 584
     - 0
     - 0
   * - seed 66
     - 1084
     - 0
     - 1084
     - 0
     - 1

The five draws reached one window that no draw had reached before, so the top now has 504 of its 529 windows checked over 64 draws. Their windows are added to ``runs/drc_windows_top.txt`` (``runs/drc_windows_top_09.txt`` since run saone_amo_10). No further draws were run, since the last seven found one new window between them.

::

   drawn_windows: 504 of 529 windows drawn (95.3%)
   drawn_windows: of 25 undrawn windows, 25 hold no logic cell of this level, and the others at most 0
   drawn_windows: of 25 undrawn windows, 25 lie over a bank and 0 outside the banks
   drawn_windows: of the bank's 21 undrawn windows, the top's draws reach 21 in full, 0 in part and 0 not at all

What went unchecked
-------------------

Only drc ran, at the top only. The top's own layers in its 25 undrawn windows over the banks (its M6 and M7 routes, its vias onto the banks' M5 straps and its M8 and M9 mesh) are still not checked for DRC.
