amo_bank run 02: overflow in the pin channels
=============================================

The placed bank (``make bank-place``) was routed globally on M2 to M5 before the clock tree. The router left 678 overflows, all of them inside the macro row, and took 83 s:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              185733         77489           41.72%             1 /  0 / 286
   M3              224463         99442           44.30%             0 /  2 / 86
   M4              191200         51436           26.90%             1 /  0 / 276
   M5              161895         17280           10.67%             0 /  2 / 30
   Total           763291        245647           32.18%             2 /  4 / 678
   [INFO GRT-0303] Global routing runtime = 00:01:23

Cause
-----

The congestion map below sums the horizontal overflow in squares of 5 um (x to the east, y to the north, macro row from y 2.2 to 35.8). It sits over word0 (x 30.5 to 38.9) and word1 (x 46.9 to 55.2) on both sides of their channel, and 551 of the 678 overflows are in cells of zero capacity, where a horizontal wire crosses a macro that blocks M1 to M4.

.. code-block:: text

   y \ x   25   30   35   40   45   50   55
      30    .    9    7    .   12    1    .
      25    .   27   18    .   12   16    .
      20    .   36   20    .   24   32    .
      15    .   36   20    .    6    8    .
      10    .   18   10    .    6    8    .
       5    .   27   15    .   24   32    .
       0    .   43   25    .   30   40    .

The nets in those cells join one pin channel to another. Of all signal nets, 362 had pins in two channels. The largest groups were write data, rows and enables that synthesis shares between memories, buffered by the resizer from one channel into the next (net3256, a BUFx3 in the word2/word3 channel, drove ``wdata_in[18]`` of word0, word1 and the barrier table), and scan chains that the serpentine stitch ran sideways along rows cut by the macros. Each such wire must leave its channel at the mouth, run along the row and come down the next channel, and the word0/word1 channel in the middle of the row carried most of them.

Fix
---

Global placement now gives each channel its own buffer for every shared memory input (78 nets, 232 buffers). The buffers are fixed in the top rows of their channel before placement, so the shared net stays above the macro row and only one wire per bit runs down each channel. The scan stitch now runs each band of rows cut alike one segment column at a time, up one channel and down the next, so no chain steps sideways across a macro. Clock nets are left alone.

Letting the placer put the channel buffers where it liked was tried first. The timing-driven placer rebuffered those nets and moved the buffers back across the channels (448 overflows). Fencing every channel's own cells into an exclusive region made the placer diverge (GPL-0305, GPL-0307), and without routability mode it gave 1,088 overflows.

Result
------

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M2              185639         74378           40.07%             0 /  0 /  0
   M3              224463         92585           41.25%             0 /  0 /  0
   M4              191200         48822           25.53%             0 /  0 /  0
   M5              161895         17189           10.62%             0 /  0 /  0
   Total           763197        232974           30.53%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:00:16

.. list-table::
   :header-rows: 1

   * - placed bank, global route
     - before
     - channel buffers placed freely
     - after
   * - overflow
     - 678
     - 448
     - 0
   * - overflow over macros (zero capacity)
     - 551
     - 390
     - 0
   * - wire length (um)
     - 179,923
     - not kept
     - 170,390
   * - router time (s)
     - 83
     - not kept
     - 16
   * - setup WNS at the slow corner (ps)
     - -35.7
     - -42.2
     - -40.1
   * - cells without taps
     - 18,333
     - 18,328
     - 18,372

The global route after the clock tree (stage ``5_1_grt``) also ended with no overflow, before and after its timing repair. Setup under global-route parasitics is no better than before, and is repaired at that stage. The separate effect of the stitch order alone was not measured.
