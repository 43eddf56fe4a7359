signoff 13: the top's drc tried again, more draws of windows, and the bank checked through the top
=================================================================================================

The two ``tool:`` rows of the top's drc were tried again with the command at version 1.6d, on the GDS of run saone_amo_09 and the committed configuration (commit 5754951). The default draw gave the same markers as in every run before it::

   fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (49.07, 33.94) in saone_amo, ...
   fail rule/M4.W.3: 668 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (143.56, 5.52) in saone_amo, ...
   note: the deck ran on 106 of the die's 529 windows; --seed draws others
   memory_pads: 672 markers of M4.W.3, M4.S.2 inside a memory, 0 outside

The rows stay open, and ``make memory-pads`` still stands in for them.

More draws
----------

Run signoff_12 had shown that the draws of windows are not uniform, and that the top's windows over the banks came up rarely. Twenty-seven more draws of the top (``--seed 27`` to ``40`` and ``45`` to ``57``) and three of the bank (``--seed 16`` to ``18``) ran on the same layouts, at four and three threads. The top's ``--seed 4`` and ``5`` and the bank's ``--seed 1`` to ``3`` ran again, because their output folders had been cleared to free disk. Every new top draw failed only on the two memory pad rules, with 166 to 1,206 markers, and ``make memory-pads`` placed each of them inside a memory. Every bank draw passed.

``tests/drc/drawn_windows.py`` now writes the windows of each run to a list (``--save``) and reads such lists in place of the output folders, whose window files take 1.6 GB for each top draw. The lists of every draw are ``runs/drc_windows_bank.txt`` and ``runs/drc_windows_top.txt`` (``runs/drc_windows_top_09.txt`` since run saone_amo_10), and ``make drc-windows`` prints the maps from them. In the lists ``signoff_full_bank`` is the bank's default draw, from its full run, and ``signoff_drc_retry17`` the top's.

.. list-table::
   :header-rows: 1

   * - level
     - draws before
     - windows drawn before
     - draws now
     - windows drawn now
   * - bank, layout of run amo_bank_06
     - 16
     - 78 of 99
     - 19
     - 78 of 99
   * - top, layout of run saone_amo_09
     - 32
     - 430 of 529
     - 59
     - 503 of 529

The bank's three new draws reached no new window. Had each draw taken 36 of the 99 windows at random, a given window would have stayed undrawn through 19 draws with a chance of about 1 in 5,400, so the bank's 21 undrawn windows are not expected to come up with more seeds. The top's draws still found a window or two each near the end (11 in the last nine), so its sample also leans away from some windows.

The bank checked through the top
--------------------------------

The top's drc runs on the top's GDS, in which each bank instance holds the bank's own shapes, so a top window over a bank checks that part of the bank as well as the top's layers above it. ``drawn_windows.py --bank-windows`` takes every point of the bank's undrawn windows at a pitch of 0.5 um, maps it into each of the four placements and looks it up among the top's drawn windows::

   drawn_windows: of the bank's 21 undrawn windows, the top's draws reach 21 in full, 0 in part and 0 not at all
   drawn_windows: 0 of the bank's 9027 um2 (0.0%) lie in no window drawn at either level, of 1915 um2 in the bank's undrawn windows

Every part of the bank has therefore been checked at one level or the other, with one exception. Inside a memory outline the top's drc reads the two M4 rules wrongly, so there those rules are checked only where the bank's own draws reach. With the top's default draw alone in place of every top draw, 1,690 um2 of the bank (18.7%) lay in no window drawn at either level, and 16 of the 21 windows were not reached at all, which shows that the lookup can fail.

What went unchecked
-------------------

The map shows the top's drawn windows (``#``), north up, and what lies under the others::

   drawn_windows: 503 of 529 windows drawn (95.1%)
   ##.####################
   ##.###############.####
   #######################
   ####################.##
   ##################.####
   ####################.##
   #######################
   ###################.###
   .################.#####
   #######################
   .######################
   #######################
   .##############.#######
   ###################.###
   ##.###.#########..####.
   ####.#############.####
   #######################
   ###.###################
   ######.################
   ##############.##.#####
   #######################
   ##.###################.
   #######################
   drawn_windows: of 26 undrawn windows, 26 hold no logic cell of this level, and the others at most 0
   drawn_windows: of 26 undrawn windows, 26 lie over a bank and 0 outside the banks

At the top, 26 windows have not been drawn, every one of them over a bank and none with a cell of the top's logic, so the top's own layers there (its M6 and M7 routes, its vias onto the banks' M5 straps and the M8 and M9 mesh) have not been checked for DRC. The placement of each window is still read from its long wires and was not compared with the command's own list, which it does not write.
