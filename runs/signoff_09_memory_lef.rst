signoff 09: the top's drc with the memories' LEF named, and other windows
=========================================================================

The top's drc still reads 768 M4.W.3 and 4 M4.S.2 markers on the via pads of the bank's memory grid, because it takes the kit's memories inside the bank's GDS as empty cells. The bank's own drc takes the memories' LEF pins and passes. This run tried whether the top's configuration, and not the command, left the pins out.

A copy of ``signoff/saone_amo.toml`` named the kit's LEF of ``fakeregfile_128x64`` and ``fakeregfile_64x64`` in their ``[[macro]]`` tables (``macro[].lef``), and ``signoff run --only drc`` ran on the GDS of run saone_amo_06 with the command at version 1.6d. The command took the key and ran the deck on 106 of the die's 529 windows, as before.

::

   fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (49.07, 33.94) in saone_amo, ...
   fail rule/M4.W.3: 768 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (78.60, 14.74) in saone_amo, ...
   SIGNOFF PARTIAL saone_amo (not signed off): 0 passed; open: drc

.. list-table::
   :header-rows: 1

   * - top drc run
     - M4.W.3
     - M4.S.2
   * - run 04, first version
     - 768
     - 4
   * - runs 06 and 08, version 1.6d
     - 768
     - 4
   * - this run, memories' LEF named at the top
     - 768
     - 4

The markers are the same ones in the same places, so naming the LEF does not reach the memories one level down. The configuration was not changed, since the key made no difference, and the two ``tool:`` rows in ``signoff/pending`` stay open. ``make memory-pads`` still stands in for them.

Other windows
-------------

The command checks a die of this size on 106 of its 529 windows of 10 um. Three more draws (``--seed 1`` to ``3``, 6 cores each, about 20 minutes each) ran the deck on other windows of the same GDS with the top's committed configuration. No rule other than the two memory pad rules failed in any draw, and ``make memory-pads`` placed every marker of each draw inside a memory.

.. list-table::
   :header-rows: 1

   * - draw
     - M4.W.3
     - M4.S.2
     - inside a memory
     - outside
   * - default
     - 768
     - 4
     - 772
     - 0
   * - seed 1
     - 494
     - 0
     - 494
     - 0
   * - seed 2
     - 800
     - 4
     - 804
     - 0
   * - seed 3
     - 764
     - 4
     - 768
     - 0

What went unchecked
-------------------

Only drc ran, on the layout of run saone_amo_06. The command does not list the windows it drew, so how many of the 529 windows the four draws covered together is not known, and the rest of the top was not checked for DRC.
