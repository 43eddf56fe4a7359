signoff 17: drc retried, and draws toward the last windows of the top
=====================================================================

After run signoff_16 the draws on the top's current layout had checked 512 of its 529 windows of 10 um, and 17 were left, all over a bank. The command, still at version 1.6d, was first tried again on the default draw of the top (``signoff run signoff/saone_amo.toml --only drc -j 4``) to see whether its ``tool:`` rows still hold. Then new seeds that no earlier run had drawn, 77 to 88 and 93 to 108, were run with ``--only drc -j 3 --seed N``, five at a time, on the final GDS of run saone_amo_10, until a fixed start cutoff. Seeds 89 to 92 were not started.

The default draw
----------------

The default draw gave the same 668 and 4 markers as in every earlier run, all inside a memory, so the two ``tool:`` rows stay as they are::

   fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (49.07, 33.94) in saone_amo, ...
   fail rule/M4.W.3: 668 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (146.47, 5.52) in saone_amo, ...
   note: the deck ran on 106 of the die's 529 windows; --seed draws others
   memory_pads: 672 markers of M4.W.3, M4.S.2 inside a memory, 0 outside

Results
-------

Every new draw failed on the two memory pad rules only, and ``make memory-pads`` placed every marker inside a memory. No other rule of the deck failed in any window. The rows are in the order in which the draws were added to ``runs/drc_windows_top.txt`` (``runs/drc_windows_top_10.txt`` since run saone_amo_11).

========  ======  ======  ===============  =======  ==============
draw      M4.W.3  M4.S.2  inside a memory  outside  windows so far
========  ======  ======  ===============  =======  ==============
seed 77      786       4              790        0             514
seed 78      802       0              802        0             514
seed 79      756       0              756        0             515
seed 93      834       0              834        0             515
seed 94      468       0              468        0             515
seed 95      638       0              638        0             516
seed 96    1,056       0            1,056        0             516
seed 97      740       8              748        0             517
seed 100     854       0              854        0             517
seed 101   1,206      16            1,222        0             518
seed 102     492       0              492        0             518
seed 98      568       0              568        0             519
seed 99      614       0              614        0             520
seed 103     886       8              894        0             520
seed 104     374       0              374        0             521
seed 105     790       8              798        0             521
seed 106     458       0              458        0             521
seed 107     304       0              304        0             521
seed 108     702       0              702        0             522
seed 80      894      12              906        0             523
seed 81    1,022      16            1,038        0             523
seed 82      682       8              690        0             523
seed 83    1,180       0            1,180        0             523
seed 84      660       4              664        0             523
seed 85      380       0              380        0             523
seed 86      962       4              966        0             523
seed 87      596       0              596        0             523
seed 88    1,048      12            1,060        0             523
========  ======  ======  ===============  =======  ==============

::

   drawn_windows: 523 of 529 windows drawn (98.9%)
   drawn_windows: of 6 undrawn windows, 6 hold no logic cell of this level, and the others at most 0
   drawn_windows: of 6 undrawn windows, 6 lie over a bank and 0 outside the banks
   drawn_windows: of the bank's 21 undrawn windows, the top's draws reach 21 in full, 0 in part and 0 not at all

Ten of the 28 new seeds added windows, seed 77 two and the others one each, and the other eighteen added none. The markers per draw now range from 166 to 1,222, with seed 101 the largest. Across all draws on this layout, the default draw and 91 others, the deck found nothing but the two memory pad rules.

What went unchecked
-------------------

The top's own shapes in 6 of its 529 windows have not been checked for DRC on this layout. None of them holds a logic cell of the top, and every one lies over a bank, where the top draws only its routes over the banks and its power grid. No draw after seed 77 added more than one window, so the last six would take many more draws. Seeds 89 to 92 were not run, and the two ``tool:`` rows stay open.
