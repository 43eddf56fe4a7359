signoff 15: more drc draws on the top's layout of run saone_amo_10
==================================================================

The command's drc checks the top on 106 of its 529 windows of 10 um, drawn by the run's seed. After run saone_amo_10 the draws on the new layout had checked 298 windows. Twenty-three more draws (``signoff run signoff/saone_amo.toml --only drc -j 3 --seed N``) ran on the final GDS of that layout with version 1.6d, two to four at a time beside run clean_rebuild_14. The seeds were taken in the order in which their windows, known from the draws on the layout of run saone_amo_09, added most to the windows already checked.

Results
-------

Every draw failed on the two memory pad rules of the ``tool:`` rows only, and ``make memory-pads`` placed every marker inside a memory. No other rule of the deck failed in any window.

.. list-table::
   :header-rows: 1

   * - draw
     - M4.W.3
     - M4.S.2
     - inside a memory
     - outside
     - windows so far
   * - seed 35
     - 500
     - 0
     - 500
     - 0
     - 314
   * - seed 42
     - 940
     - 8
     - 948
     - 0
     - 328
   * - seed 50
     - 990
     - 0
     - 990
     - 0
     - 340
   * - seed 61
     - 548
     - 0
     - 548
     - 0
     - 352
   * - seed 26
     - 950
     - 0
     - 950
     - 0
     - 364
   * - seed 63
     - 1,184
     - 12
     - 1,196
     - 0
     - 374
   * - seed 37
     - 582
     - 4
     - 586
     - 0
     - 384
   * - seed 47
     - 572
     - 0
     - 572
     - 0
     - 395
   * - seed 45
     - 562
     - 8
     - 570
     - 0
     - 404
   * - seed 53
     - 1,198
     - 8
     - 1,206
     - 0
     - 413
   * - seed 44
     - 490
     - 0
     - 490
     - 0
     - 420
   * - seed 66
     - 1,084
     - 0
     - 1,084
     - 0
     - 429
   * - seed 13
     - 492
     - 0
     - 492
     - 0
     - 435
   * - seed 52
     - 732
     - 8
     - 740
     - 0
     - 441
   * - seed 27
     - 748
     - 0
     - 748
     - 0
     - 447
   * - seed 30
     - 804
     - 20
     - 824
     - 0
     - 451
   * - seed 15
     - 952
     - 0
     - 952
     - 0
     - 455
   * - seed 49
     - 836
     - 0
     - 836
     - 0
     - 460
   * - seed 18
     - 732
     - 4
     - 736
     - 0
     - 463
   * - seed 38
     - 1,020
     - 4
     - 1,024
     - 0
     - 467
   * - seed 22
     - 728
     - 0
     - 728
     - 0
     - 470
   * - seed 25
     - 438
     - 0
     - 438
     - 0
     - 473
   * - seed 41
     - 532
     - 4
     - 536
     - 0
     - 476

::

   drawn_windows: 476 of 529 windows drawn (90.0%)
   drawn_windows: of 53 undrawn windows, 52 hold no logic cell of this level, and the others at most 1
   drawn_windows: of 53 undrawn windows, 53 lie over a bank and 0 outside the banks
   drawn_windows: of the bank's 21 undrawn windows, the top's draws reach 21 in full, 0 in part and 0 not at all

The draws on this layout alone now reach every part of the bank's 21 undrawn windows in some placement, so the bank's own shapes have been checked at one level or the other, apart from the two M4 rules that the top's drc misreads inside the memories. Each new draw added 3 to 16 windows, fewer as the set grew.

What went unchecked
-------------------

The top's own shapes in 53 of its 529 windows have not been checked for DRC on this layout. All of them lie over a bank, and one holds a single logic cell of the spine. The 64 draws on the earlier layout had reached 504 windows, and about 20 more of their seeds, run on this layout, would reach the same 504.
