signoff 16: drc draws on the top's layout of run saone_amo_10, past the earlier layout's reach
=============================================================================================

After run signoff_15 the draws on the top's current layout had checked 476 of its 529 windows of 10 um. The command was first tried again on the default draw, to see whether its ``tool:`` rows still hold with version 1.6d. Then the twenty seeds whose windows, known from the draws on the layout of run saone_amo_09, still added to the set were run (``signoff run signoff/saone_amo.toml --only drc -j 3 --seed N``), followed by ten new seeds, 67 to 76, that no earlier run had drawn. The draws ran four or five at a time on the final GDS of run saone_amo_10, which run clean_rebuild_14 had rebuilt file for file.

The default draw
----------------

The default draw gave the same markers as in every earlier run, all inside a memory, so the two ``tool:`` rows stay as they are::

   fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (49.07, 33.94) in saone_amo, ...
   fail rule/M4.W.3: 668 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (146.47, 5.52) in saone_amo, ...
   note: the deck ran on 106 of the die's 529 windows; --seed draws others
   memory_pads: 672 markers of M4.W.3, M4.S.2 inside a memory, 0 outside

Results
-------

Every draw failed on the two memory pad rules only, and ``make memory-pads`` placed every marker inside a memory. No other rule of the deck failed in any window. The rows are in the order in which the draws were added to ``runs/drc_windows_top.txt`` (``runs/drc_windows_top_10.txt`` since run saone_amo_11).

========  ======  ======  ===============  =======  ==============
draw      M4.W.3  M4.S.2  inside a memory  outside  windows so far
========  ======  ======  ===============  =======  ==============
seed 16      686       0              686        0          478
seed 20      856       8              864        0          480
seed 28      426       0              426        0          482
seed 8       440       0              440        0          485
seed 43      902       0              902        0          487
seed 48      516       0              516        0          489
seed 10      542       0              542        0          490
seed 12      908       8              916        0          491
seed 57      802      16              818        0          493
seed 14    1,030      16            1,046        0          494
seed 17      580       0              580        0          495
seed 21      352       0              352        0          496
seed 24      930       8              938        0          497
seed 31      644       0              644        0          498
seed 33      792       0              792        0          499
seed 40      734      12              746        0          500
seed 51      578       0              578        0          501
seed 54      646       8              654        0          502
seed 64      728      12              740        0          503
seed 56      166       0              166        0          504
seed 67      932      12              944        0          505
seed 68      330       0              330        0          507
seed 69      618       4              622        0          507
seed 70      580       0              580        0          508
seed 71      716       8              724        0          510
seed 72      698       8              706        0          511
seed 73    1,064      16            1,080        0          511
seed 74      462       4              466        0          511
seed 75      578      12              590        0          512
seed 76      540       8              548        0          512
========  ======  ======  ===============  =======  ==============

::

   drawn_windows: 512 of 529 windows drawn (96.8%)
   drawn_windows: of 17 undrawn windows, 17 hold no logic cell of this level, and the others at most 0
   drawn_windows: of 17 undrawn windows, 17 lie over a bank and 0 outside the banks
   drawn_windows: of the bank's 21 undrawn windows, the top's draws reach 21 in full, 0 in part and 0 not at all

Without the new seeds the set is exactly the 504 windows of the 64 draws on the earlier layout, as their lists predicted, and the window that holds a single logic cell of the spine is now checked. Six of the ten new seeds added one or two windows each, and four added none.

What went unchecked
-------------------

The top's own shapes in 17 of its 529 windows have not been checked for DRC on this layout. They hold no logic cell of the top, and every one lies over a bank, where the top draws only its routes over the banks and its power grid. Each new draw now adds at most two windows, so the last ones would take many more draws.
