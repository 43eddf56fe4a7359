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

On the routed wires the reference ``clk`` register is ``u_wake_egress.skid_valid`` at 334.4 ps, and the chain's last flop, clocked at 81.7 ps, changes the port at 235.0 ps. The ECO stage routes every net again, so these figures will move by some picoseconds on the final layout.

The new layout so far
---------------------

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

with five pins over the 320 ps slew limit (worst 334.1 ps at ``output6958/A``). It buffered 70 routed nets near the slew limit, split the same three spine clock leaves and one delay net as in run saone_amo_10, added or resized 119 cells in its repairs, and was routing all 28,438 nets again when this record was written.

Stage times
-----------

On this machine the bank's detailed route took 2,571 s at 8 threads (57 iterations) for the layout whose route took 1,125 s in run clean_rebuild_14, the top's clock tree 750 s against 405 s, and the top's detailed route 9,026 s against 3,746 s. At that pace the ECO stage, which took 4,592 s in run clean_rebuild_14, needs about three hours.

What went unchecked
-------------------

Nothing of the new top layout past detailed routing has been checked: its ECO stage, its sign-off run in every mode, the project's scripts on it (``make port-clocks`` and ``make chain-end-hold`` among them), the drc draws, and a new try of the two ``tool:`` rows, which needs the new top GDS. The figures above come from placement-based wires and from the routed wires before the ECO stage, not from the final layout.
