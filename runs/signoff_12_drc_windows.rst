signoff 12: the top's drc tried again, and the windows that the draws have checked
==================================================================================

The two ``tool:`` rows of the top's drc were tried again with the command at version 1.6d, on the GDS of run saone_amo_09 and the committed configuration. The default draw of windows gave the same markers as before, and every marker of the new draws lies inside a memory.

::

   fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (49.07, 33.94) in saone_amo, ...
   fail rule/M4.W.3: 668 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (143.56, 5.52) in saone_amo, ...
   note: the deck ran on 106 of the die's 529 windows; --seed draws others
   memory_pads: 672 markers of M4.W.3, M4.S.2 inside a memory, 0 outside

The rows stay open, and ``make memory-pads`` still stands in for them.

Windows drawn
-------------

The command checks a die of more than 36 windows of 10 um on a sample of them, 106 of the top's 529 and 36 of the bank's 99, and ``--seed`` draws another sample. It writes each window of a run as ``drc/windowN.gds``. ``tests/drc/drawn_windows.py`` places each of these files on the die's grid from the extents of its long wires and prints the union of the windows that a set of draws has checked, with the logic cells of that level in each window that none has drawn.

Earlier records estimated that about 5% of the top's windows had not been drawn, assuming independent, uniform draws. The union shows that the draws are not uniform. At the top nearly every window of the spine, which holds the top's own cells, has been drawn, and at the bank level nearly every window with logic cells. The top's windows over the banks, and the bank's memory row and a strip of it without logic cells, come up rarely or never.

.. list-table::
   :header-rows: 1

   * - level
     - draws
     - windows drawn
     - undrawn
     - undrawn with no logic cell of the level
   * - bank, layout of run amo_bank_06
     - 16 (default, ``--seed 1`` to ``15``)
     - 78 of 99
     - 21
     - 20
   * - top, layout of run saone_amo_09
     - 32 (default, ``--seed 4`` to ``26``, ``41`` to ``44``, ``61`` to ``64``)
     - 430 of 529
     - 99
     - 96, 94 of them over a bank

The bank's new draws (``--seed 4`` to ``15``) passed. At the bank level the undrawn windows are the strip along the outer long edge, which holds only taps and fill, and the memory row, where the windows hold the memories' pins, the via pads of the memory grid, the M5 straps and the wires between the pin channels. New windows came slowly, 16, 6 and 4 in the first three extra draws and then 0 to 4 in each. The one undrawn window with logic cells (166) lies beside the strip.

The top's nineteen new draws (``--seed 16`` to ``26``, ``41`` to ``44`` and ``61`` to ``64``) failed only on the two memory pad rules, with 352 to 1,096 markers each, and ``make memory-pads`` placed every marker inside a memory. Most of the top's undrawn windows lie over a bank, where the top adds its M6 and M7 routes, the via stacks onto the banks' M5 straps and the M8 and M9 mesh.

The maps show the drawn windows (``#``) of the bank and of the top, north up, as the script prints them after the last draw::

   drawn_windows: 78 of 99 windows drawn (78.8%)
   .########
   .########
   .########
   .########
   .########
   ..#######
   .########
   .########
   .##.##.#.
   .##.#..#.
   .##.#.###

   drawn_windows: 430 of 529 windows drawn (81.3%)
   ##.##.#########.#######
   ##.##.#.#######.##.####
   .##############..###.##
   #############..#####.##
   #####.###########..####
   ######...###.##.####..#
   .####.#################
   #####.############..###
   .#####.########.#.##.##
   #..####.###############
   .#####################.
   ###.###########.#######
   .###.##.#######.##.#.##
   #####.#########.##..###
   #...##.#########..##.#.
   ###..###########.#..#.#
   ################..#####
   .##.#############.##.#.
   ######.#########..#.###
   ###.###.#.####.#..##.##
   ..##.#.#########.###.##
   ##...##########..#.###.
   #.#################.###
   drawn_windows: of 99 undrawn windows, 96 hold no logic cell of this level, and the others at most 2
   drawn_windows: of 99 undrawn windows, 94 lie over a bank and 5 outside the banks

What went unchecked
-------------------

No draw was made on purpose for a given window, since the command takes only a seed. At the top, 94 windows over the banks have not been drawn, so the top's own layers there (M6 to M9 and the vias onto the banks' M5) are unchecked, while the bank's layers under them are checked only as far as the bank's own draws reach. In the bank, the outer strip and part of the memory row have not been drawn. The placement of each window is read from its long wires and was not compared with the command's own list, which it does not write.
