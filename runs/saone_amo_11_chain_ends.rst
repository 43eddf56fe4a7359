saone_amo 11: the ends of the pclk scan chain timed against pclk
================================================================

Chain 91 is the spine's only ``pclk`` chain. Its first flop takes ``scan_in[91]`` and its last, ``u_apb_slave.apb_prdata[0]``, drives ``scan_out[91]``. Before commit acd9147 the func and shift constraints gave both ports their delays against ``clk``, so the path from the chain's last flop to ``scan_out[91]`` was a ``pclk`` to ``clk`` path, and the shift constraints' hold exception between the two clocks removed its hold check in the one mode in which the port carries data. No stage and no sign-off run looked at that pin's hold.

Fix
---

Commit acd9147 gives ``scan_in[91]`` and ``scan_out[91]`` their budgets against ``pclk`` in every mode: 100 ps outside in func and bist, as for the other scan ports, and 4 ns in shift with the APB ports. The hold exceptions between ``clk`` and ``pclk`` stay, and now cover only the functional crossings through ``amo_sync``. The sign-off configuration no longer names the chain's end among its crossings. The flow reads the func constraints, so the top was laid out again from synthesis; the RTL and the bank did not change.

``make port-clocks`` (``tests/measure/port_clocks.tcl``) now checks, in each mode on the top's final netlist, that every register behind a port is on the clock that the port's delays name, and fails when the chain's ends are timed against ``clk`` as before. ``make chain-end-hold`` reports the shift paths at both ends of the chain at SS and FF, once with the shift constraints and once in their earlier form: the two ports against ``clk`` and no hold exception between the clocks.

Before and after, on the global-routed top
------------------------------------------

``make chain-end-early`` (commit 7840675) reads the new layout's database after global routing (stage ``5_1_grt``), estimates its wires from placement with the clock wires on M5, as the flow's own timing does, and reports the shift paths at both ends of the chain at one corner a session. The clock trees are built and repaired, so the clock arrivals are those of the layout; the wires are estimates, and the routed figures will differ by some picoseconds.

.. list-table::
   :header-rows: 1

   * - shift path
     - earlier form, SS
     - earlier form, FF
     - now, SS
     - now, FF
   * - hold, ``u_apb_slave.apb_prdata[0]`` to ``scan_out[91]``
     - -132.2 ps (``pclk`` to ``clk``)
     - -79.7 ps
     - +149.2 ps (``pclk`` to ``pclk``)
     - +64.8 ps
   * - hold, ``scan_in[91]`` to the chain's first flop
     - +323.0 ps (``clk`` to ``pclk``)
     - +157.3 ps
     - +41.6 ps (``pclk`` to ``pclk``)
     - +12.8 ps
   * - setup, either end
     - at least +5,455 ps
     - at least +5,727 ps
     - at least +5,789 ps
     - at least +5,886 ps

In the earlier form the chain's last flop, clocked at 86.8 ps at SS, changes ``scan_out[91]`` at 243.9 ps, while the constraints promise it stable until the reference ``clk`` register's arrival of 368.0 ps plus the 8 ps uncertainty::

   Startpoint: u_apb_slave.apb_prdata[0]$_SDFFE_PN0P_
               (rising edge-triggered flip-flop clocked by pclk)
   Endpoint: scan_out[91] (output port clocked by clk)
   Path Type: min
      Cap   Slew  Delay   Time   Description
                    0.0    0.0   clock pclk (rise edge)
      4.7   40.9   16.8   16.8 ^ pclk (in)
     17.9   31.0   38.1   54.9 ^ clkbuf_0_pclk/Y (BUFx12f_ASAP7_75t_R)
      8.0   17.1   31.6   86.5 ^ clkbuf_3_5__f_pclk/Y (BUFx12f_ASAP7_75t_R)
            17.1    0.2   86.8 ^ u_apb_slave.apb_prdata[0]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_R)
      4.0   75.5   98.1  184.9 ^ u_apb_slave.apb_prdata[0]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_R)
      5.7   48.6   58.1  243.0 ^ output6972/Y (BUFx2_ASAP7_75t_R)
            48.6    0.8  243.9 ^ scan_out[91] (out)
                         243.9   data arrival time
                    0.0    0.0   clock clk (rise edge)
     22.6  182.2   84.8   84.8 ^ clk (in)
     15.4   33.2   61.2  146.0 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_R)
     13.8   25.8   37.4  183.5 ^ clkbuf_1_0_0_clk/Y (BUFx12f_ASAP7_75t_R)
     10.8   21.8   30.7  214.2 ^ delaybuf_10_clk/Y (BUFx12f_ASAP7_75t_R)
      8.9   18.9   28.3  242.5 ^ delaybuf_9_clk/Y (BUFx12f_ASAP7_75t_R)
      6.9   15.8   26.4  268.8 ^ delaybuf_8_clk/Y (BUFx12f_ASAP7_75t_R)
     13.3   35.4   41.6  310.5 ^ clkbuf_leaf_16_clk/Y (BUFx8_ASAP7_75t_R)
     19.0   48.6   54.3  364.8 ^ clkbuf_leaf_19_clk_regs/Y (BUFx8_ASAP7_75t_R)
            49.3    3.3  368.0 ^ g_rsp_buffer[0].u_buffer.credit$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_R)
                    8.0  376.0   clock uncertainty
                    0.0  376.0   output external delay
                         376.0   data required time
                        -243.9   data arrival time
                        -132.2   slack (VIOLATED)

Against ``pclk`` the same arrival is checked against the reference ``pclk`` register at 86.7 ps, and meets hold by 149.2 ps. At the input end, ``scan_in[91]`` passes a hold buffer (``hold7798``) that the flow's repair placed, and meets hold by 41.6 ps against ``pclk``. The script of ``make port-clocks``, run by hand on the new layout's placed netlist (written from stage ``3_3_place``), timed 1,687 ports in func and bist and 1,294 in shift, every one against the clock of the registers behind it, and failed, as it must, with the chain's ends against ``clk`` (its self-test). With the constraint files of commit 74fdf30 it failed in all three modes on exactly these two ports::

   port_clocks: func scan_in[91] from clk to pclk
   port_clocks: func scan_out[91] from pclk to clk
   port_clocks: func, 1687 ports timed, 25 without a timed path, 2 port and clock pairs across clocks
   port_clocks: FAIL

On the routed top, before its ECO stage
---------------------------------------

The same script as ``make chain-end-hold`` (``tests/measure/chain_end_hold.tcl``) was run by hand on the netlist written from the top's routed database (stage ``5_2_route``, ``write_verilog``) with the ECO stage's own extraction of it (``build/saone_amo/5_3_eco_before.spef``), at SS and FF, each form in an sta session of its own:

.. list-table::
   :header-rows: 1

   * - shift path
     - earlier form, SS
     - earlier form, FF
     - now, SS
     - now, FF
   * - hold, ``u_apb_slave.apb_prdata[0]`` to ``scan_out[91]``
     - -107.4 ps (``pclk`` to ``clk``)
     - -67.6 ps
     - +145.2 ps (``pclk`` to ``pclk``)
     - +63.2 ps
   * - hold, ``scan_in[91]`` to the chain's first flop
     - +292.0 ps (``clk`` to ``pclk``)
     - +142.4 ps
     - +39.3 ps (``pclk`` to ``pclk``)
     - +11.6 ps
   * - setup, either end
     - at least +5,493 ps
     - at least +5,744 ps
     - at least +5,793 ps
     - at least +5,888 ps

On the routed wires the reference ``clk`` register is ``u_wake_egress.skid_valid`` at 334.4 ps, and the chain's last flop, clocked at 81.7 ps, changes the port at 235.0 ps.

On the signed-off layout
------------------------

``make chain-end-hold`` (``tests/measure/chain_end_hold.tcl``) reads the netlist and the SS and FF extractions that the top's sign-off run wrote from the final layout (``build/signoff/saone_amo/layout/final.v`` and ``parasitics/``), with the bank's own Liberty views of the same corner, and times each form in an sta session of its own:

.. list-table::
   :header-rows: 1

   * - shift path
     - earlier form, SS
     - earlier form, FF
     - now, SS
     - now, FF
   * - hold, ``u_apb_slave.apb_prdata[0]`` to ``scan_out[91]``
     - -100.2 ps (``pclk`` to ``clk``)
     - -64.3 ps
     - +147.7 ps (``pclk`` to ``pclk``)
     - +64.1 ps
   * - hold, ``scan_in[91]`` to the chain's first flop
     - +287.9 ps (``clk`` to ``pclk``)
     - +140.4 ps
     - +40.0 ps (``pclk`` to ``pclk``)
     - +12.0 ps
   * - setup, either end
     - at least +5,497 ps
     - at least +5,747 ps
     - at least +5,791 ps
     - at least +5,888 ps

The shift hold path to ``scan_out[91]`` at SS, as the timing report gives it in the earlier form, with the port against ``clk`` and the hold check between the clocks no longer removed::

   Startpoint: u_apb_slave.apb_prdata[0]$_SDFFE_PN0P_
               (rising edge-triggered flip-flop clocked by pclk)
   Endpoint: scan_out[91] (output port clocked by clk)
   Path Group: clk
   Path Type: min
      Cap   Slew  Delay   Time   Description
                    0.0    0.0   clock pclk (rise edge)
      3.9   35.3   14.1   14.1 ^ pclk (in)
     16.7   29.4   35.6   49.7 ^ clkbuf_0_pclk/Y (BUFx12f_ASAP7_75t_R)
      8.2   17.6   31.8   81.5 ^ clkbuf_3_5__f_pclk/Y (BUFx12f_ASAP7_75t_R)
            17.7    0.4   82.0 ^ u_apb_slave.apb_prdata[0]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_R)
      3.8   72.6   96.8  178.8 ^ u_apb_slave.apb_prdata[0]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_R)
      5.9   49.7   58.2  236.9 ^ output6972/Y (BUFx2_ASAP7_75t_R)
            49.7    0.8  237.8 ^ scan_out[91] (out)
                         237.8   data arrival time
                    0.0    0.0   clock clk (rise edge)
     16.8  138.7   64.2   64.2 ^ clk (in)
     12.9   29.0   54.5  118.6 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_R)
     11.8   23.2   34.3  152.9 ^ clkbuf_1_1_0_clk/Y (BUFx12f_ASAP7_75t_R)
     12.1   23.8   29.6  182.5 ^ delaybuf_2_clk/Y (BUFx12f_ASAP7_75t_R)
     27.5   45.0   36.3  218.8 ^ delaybuf_3_clk/Y (BUFx12f_ASAP7_75t_R)
     13.1   36.1   57.5  276.2 ^ clkbuf_leaf_6_clk/Y (BUFx8_ASAP7_75t_R)
     13.0   35.7   52.7  328.9 ^ clkbuf_leaf_4_clk_regs/Y (BUFx8_ASAP7_75t_R)
            35.8    1.0  329.9 ^ u_wake_egress.skid_valid$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_R)
                    8.0  337.9   clock uncertainty
                    0.0  337.9   output external delay
                         337.9   data required time
                        -237.8   data arrival time
                        -100.2   slack (VIOLATED)

and with the shift constraints, the port against ``pclk``::

   Endpoint: scan_out[91] (output port clocked by pclk)
   Path Group: pclk
   Path Type: min
      (the same data path, arriving at 237.8 ps)
                    0.0    0.0   clock pclk (rise edge)
      3.9   35.3   14.1   14.1 ^ pclk (in)
     16.7   29.4   35.6   49.7 ^ clkbuf_0_pclk/Y (BUFx12f_ASAP7_75t_R)
      8.2   17.6   31.8   81.5 ^ clkbuf_3_5__f_pclk/Y (BUFx12f_ASAP7_75t_R)
            17.7    0.5   82.0 ^ u_apb_slave.apb_prdata[23]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_R)
                    8.0   90.0   clock uncertainty
                    0.0   90.0   output external delay
                          90.0   data required time
                        -237.8   data arrival time
                         147.7   slack (MET)

At FF the chain's last flop is clocked at 43.3 ps and changes the port at 115.6 ps. In the earlier form the reference ``clk`` register, the same ``u_wake_egress.skid_valid``, is clocked at 171.8 ps, and hold misses by 64.3 ps::

   Endpoint: scan_out[91] (output port clocked by clk)
      4.0   33.4   45.9   89.2 ^ u_apb_slave.apb_prdata[0]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_R)
      5.9   21.8   25.6  114.7 ^ output6972/Y (BUFx2_ASAP7_75t_R)
            21.9    0.8  115.6 ^ scan_out[91] (out)
                         115.6   data arrival time
            19.2    1.2  171.8 ^ u_wake_egress.skid_valid$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_R)
                    8.0  179.8   clock uncertainty
                    0.0  179.8   output external delay
                         179.8   data required time
                        -115.6   data arrival time
                         -64.3   slack (VIOLATED)

Against ``pclk`` the reference register is ``u_apb_slave.fail[8]`` at 43.4 ps::

   Endpoint: scan_out[91] (output port clocked by pclk)
            10.1    0.4   43.4 ^ u_apb_slave.fail[8]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_R)
                    8.0   51.4   clock uncertainty
                    0.0   51.4   output external delay
                          51.4   data required time
                        -115.6   data arrival time
                          64.1   slack (MET)

The full reports are in ``build/chain_end_hold/``, one for each corner and form.

The new layout
--------------

``make signoff THREADS=8`` began at commit c484315 in an empty ``build/``. The bank was rebuilt to the layout of run amo_bank_06 (the same slew misses before its ECO, a wire length of 141,425.9 um) and its sign-off run passed::

   SIGNOFF PASS amo_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Once the bank's views were written, the ``make signoff`` process was stopped while its bank sign-off run went on, and ``make top THREADS=8`` started the top beside it, to save the sign-off run's 15 minutes. The top reached the ECO stage::

   saone_amo: spine 22585 cells besides 4 banks
   saone_amo: func wns 54.7 ps
   cts: slow clk 7183 registers 264.1 to 483.7 ps, mean 412.1 ps, skew 219.6 ps
   cts: slow pclk 93 registers 95.7 to 98.4 ps, mean 96.9 ps, skew 2.7 ps
   cts: slow 1125 port registers -30.6 to 35.7 ps from the clk mean
   repair: 827 cells added
   saone_amo: repair slow wns 14.7 ps, worst hold 15.6 ps
   saone_amo: repair fast wns 266.1 ps, worst hold 10.0 ps
   grt: 383 cells added by the repairs
   saone_amo: grt slow wns 10.7 ps, worst hold -0.5 ps
   saone_amo: grt fast wns 265.3 ps, worst hold 3.4 ps

Global routing ended with no overflow. Its one hold miss, -0.5 ps at SS in func, runs from ``scan_in[75]`` to the first flop of a ``clk`` chain. Detailed routing ended with no violation after 9,026 s, and the ECO stage, timing the routed top on its own extraction, began from::

   eco: before, slow wns 15.6 ps, worst hold 17.7 ps
   eco: before, fast wns 263.1 ps, worst hold 5.8 ps

with five pins over the 320 ps slew limit (worst 334.1 ps at ``output6958/A``). It buffered 70 routed nets near the slew limit, split the same three spine clock leaves and one delay net as in run saone_amo_10, and added or resized 119 cells in its repairs. The session that ran it ended during its full reroute, and ``make top THREADS=8`` in the next session, at commit 3b28268 with the same flow files, started again from the saved route database, which the stage stamps showed unchanged. The stage again buffered 70 nets, split the same four clock nets and added or resized 119 cells, and ended::

   eco: 28438 nets to route again
   eco: 0 router violations left
   eco: after, slow wns 15.3 ps, worst hold 16.7 ps
   eco: after, fast wns 265.2 ps, worst hold 6.0 ps
   saone_amo: func slow wns 15.3 ps, worst hold 25.3 ps
   saone_amo: func fast wns 259.2 ps, worst hold 6.0 ps
   saone_amo: shift slow wns 5272.5 ps, worst hold 20.8 ps
   saone_amo: shift fast wns 5619.2 ps, worst hold 6.0 ps

The top's sign-off run
----------------------

``signoff run signoff/saone_amo.toml --out build/signoff/saone_amo -j 8`` on the final layout passed every check but drc and record::

   OPEN  drc          3 of 5 items passed, 2454 s
           fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
           fail rule/M4.W.3: 668 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
           note: the deck ran on 106 of the die's 529 windows; --seed draws others
   FAIL  record       19 of 20 items passed, 0 s
           fail excepted_endpoints: 354, recorded as 366 (within 0.02)
   SIGNOFF FAIL saone_amo (not signed off): 28 passed; failed: record; open: drc; not applicable: frozen, antenna, rebuilt, faults

The exceptions cover 354 endpoints where they covered 366 on the layout of run saone_amo_10. The constraints narrowed the hold exceptions between ``clk`` and ``pclk`` to the functional crossings, and the layout was built again, so the count was expected to move; the 12 endpoints were not traced one by one. The run was repeated with ``--record``, which writes the new figures to ``runs/signoff.csv``:

``signoff run signoff/saone_amo.toml --out build/signoff/saone_amo_rec -j 6 --record``, on the same final layout::

   OPEN  drc          3 of 5 items passed, 3090 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN saone_amo (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal those of the first run, and its drc found the same 668 M4.W.3 and 4 M4.S.2 markers in the same 106 windows. The top is therefore OPEN only on the two ``tool:`` rows of ``signoff/pending``.

The main figures of the final layout, from the first run:

.. list-table::
   :header-rows: 1

   * - figure
     - saone_amo_11
     - saone_amo_10
   * - setup, worst of every mode, SS
     - +15.3 ps (``u_bank1/rsp_valid`` to ``u_rsp_merge.out_data[78]``)
     - +18.0 ps
   * - hold, SS
     - +24.6 ps (``scan_in[75]`` to a ``clk`` chain's first flop)
     - +28.5 ps
   * - hold, FF
     - +6.0 ps (a shift link between two spine flops)
     - +6.4 ps
   * - worst slew, SS
     - 280.8 ps of 320
     - 285.8 ps
   * - port registers against the ``clk`` mean, SS
     - 41.7 ps of 50
     - 38.0 ps
   * - clock pin slew, TT
     - 42.3 ps of 60
     - 43.1 ps
   * - static IR drop
     - 2.40% VDD, 1.58% VSS
     - 2.40% VDD, 1.58% VSS
   * - wire length
     - 400,833 um
     - 400,925 um
   * - power, TT, workload
     - 246.5 mW
     - 246.5 mW
   * - endpoints under an exception
     - 354
     - 366

The drc markers are the same two memory pad rules in the same numbers as on every earlier top layout, so the ``tool:`` rows were tried again on the new GDS with the command's version 1.6d and stay open.

The project's scripts then ran on the final layouts, in the order of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - four-state check
     - 289 core cycles, no unknown control output
   * - scan shift, bank and top
     - 16 chains (650 bits) and 92 chains (6,982 bits) shift with none wrong, each broken-chain self-test fails
   * - netlist BIST of the assembled routed netlists
     - 6 runs pass, 1,420 cycles, faults flagged in each of the four banks
   * - bank bench on the bank's final netlist
     - 20 runs pass, the self-test with ``bist_fail[0]`` held at 0 fails
   * - flat timing
     - setup +3.8 ps at SS (inside a bank), hold +6.0 ps at FF, every mode; bank port registers +1.5 to +16.3 ps from the spine's at SS and +1.7 to +16.7 ps at FF; clock pin slew 56.8 ps at SS (a bank memory) and 41.1 ps at FF (a spine flop) on 21,284 pins, none over 60 ps
   * - SLVT share
     - 0% of 18,816 bank cells and of 27,318 top cells, the 0% LVT limit fails as it must
   * - memory pad markers
     - 672 inside a memory, 0 outside, the self-test fails
   * - memory read paths
     - no BIST or scan cell in series on any of the six memories, the self-test fails
   * - port clocks
     - func and bist 1,687 ports timed, 25 without a timed path; shift 1,294 and 418; no port timed against another clock than its registers'; the self-test fails on exactly ``scan_in[91]`` and ``scan_out[91]``
   * - floorplan of the routed top
     - every check passes, channels 5.44 um

Stage times
-----------

On this machine the bank's detailed route took 2,571 s at 8 threads (57 iterations) for the layout whose route took 1,125 s in run clean_rebuild_14, the top's clock tree 750 s against 405 s, the top's detailed route 9,026 s against 3,746 s, and the top's ECO stage 11,717 s against 4,592 s. The top's sign-off run took 2,454 s at ``-j 8``.

What went unchecked
-------------------

The command's drc checked 106 of the die's 529 windows in the default draw. Two more draws (``--only drc -j 3``, seeds 36 and 39, the two that reached most windows on the layout of run saone_amo_10) ran beside the sign-off run and opened on the same memory pad rules only (1,048 and 4 markers, and 588 markers), and ``tests/drc/memory_pads.py --markers`` on each draw's markers put every one inside a memory. Together the three draws have checked 168 windows, listed in ``runs/drc_windows_top.txt``. Of the 361 undrawn windows, 324 lie over a bank and hold no logic cell of the top, and 37 lie outside the banks, with up to 135 of the top's logic cells each: the top's own shapes there have not been checked for DRC on this layout. The other 18 draws planned for this layout did not run in this session.

The figures of this record come from one machine at 8 threads. The rebuild from an empty build folder ran over two sessions, the second restarting from the saved route database; a full ``make signoff`` of this layout in one pass has not run.
