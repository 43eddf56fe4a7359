# Saone-AMO

Saone-AMO is the remote atomic and barrier engine of a supercomputer NIC. It takes one atomic request per core cycle from the NIC's packet pipeline (fetch-add, swap, compare-swap and barrier arrive), performs it in one of four bank partitions, and returns one response per request. Completed barriers wake their waiters on a separate port, a 544-bit host-interface bus passes through the spine, and each bank tests its six SRAM macros with its own memory BIST, controlled over APB. It is built in ASAP7 for 1.0 GHz at the slow corner, as a spine and four placements of one hardened bank partition, `amo_bank`.

![Routed top level](runs/saone_amo_route.png)

The routed top level (run saone_amo_11, commit c484315, after the ECO stage): the spine down the centre, banks 0 and 1 at the south, 2 and 3 at the north.

## Status

The design is not signed off. The bank partition `amo_bank` passes the full `signoff` run (SIGNOFF PASS, last in run saone_amo_11, which rebuilt the layout of amo_bank_06 from an empty build folder). The RTL is frozen at commit 286ddfb.

The top level is routed to GDS, with its clock tree balanced against the bank's own views, the south pass-through station clocked early and the north one at the mean, and a mesh of M8 and M9 straps fed under the bump pads. Its scripted ECO stage gives the clock leaves with a slow edge at the slow corner a second buffer, buffers the long routed nets near the slew limit, repairs and routes the top again. The full `signoff` run on the layout of run saone_amo_11 passes 28 checks, setup (+15.3 ps at SS), hold (+6.0 ps), port skew (41.7 ps) and electrical included, and leaves only drc open. On that layout flat timing across both levels, with the clock pin slew of both levels at the slow and fast corners, the netlist BIST of the assembled routed netlists, the scan shift through all 92 chains and every other script pass.

The ends of the `pclk` scan chain, `scan_in[91]` and `scan_out[91]`, are timed against `pclk` in every mode, and the hold exceptions between `clk` and `pclk` cover only the functional crossings through the synchronizers. `make port-clocks` checks, mode by mode, that every port is timed against the clock of the registers behind it. On the signed-off layout `scan_out[91]` meets shift hold by 147.7 ps at SS and 64.1 ps at FF (`make chain-end-hold`). Every stage of the top, its ECO stage included, is a script of the flow that any layout runs; no ECO or metal patch belongs to one layout only.

The top's drc reads the kit's memories inside the bank's GDS as empty cells, so the via pads of the bank's memory grid on the memories' M4 supply pins read as width and spacing markers there (166 to 1,222, by the draw of windows, 672 in the default draw). That is a fault of the command, seen in every run with its version 1.6d (last tried in run saone_amo_11, on the new top GDS), one of them with the memories' LEF named in the top's configuration. `signoff/pending` lists it in two rows with a `tool:` reason, and `make memory-pads` stands in by placing every such marker inside a memory.

`make signoff` has run in one pass from a fresh checkout seven times (runs clean_rebuild_07 to clean_rebuild_14, 3.5 to 4 hours each at 8 threads). The last, at commit 76593b8, rebuilt the layouts of runs amo_bank_06 and saone_amo_10 file for file, with the same verdicts and every script passing. The current top layout comes from `make signoff THREADS=8` at commit c484315 in an empty build folder (run saone_amo_11). On the slower machine that ran it the top's detailed route and ECO stage took 2.5 and 3.3 hours, so it ran over two sessions, the second restarting from the saved route database.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| bank sign-off, every mode and corner | SIGNOFF PASS | PASS: setup +3.8 ps at SS, hold +6.4 ps at FF | saone_amo_11 | c484315 |
| top sign-off | SIGNOFF PASS | OPEN: 28 passed; drc open on a fault of the command (`tool:` rows) | saone_amo_11 | c484315 |
| top setup and hold, every mode | no negative slack | setup +15.3 ps at SS, hold +24.6 ps at SS and +6.0 ps at FF | saone_amo_11 | c484315 |
| shift hold at the ends of the `pclk` chain | no negative slack | `scan_out[91]` +147.7 ps at SS and +64.1 ps at FF, `scan_in[91]` +40.0 ps and +12.0 ps | saone_amo_11, chain-end-hold | c484315 |
| top slew, capacitance, fanout | Liberty limits | no pin over, worst slew 280.8 ps of 320 at SS | saone_amo_11 | c484315 |
| flat timing across both levels | no negative slack | setup +3.8 ps at SS, hold +6.0 ps at FF | flat-timing | c484315 |
| static IR drop | 0.5% bank, 2.5% top | bank 0.43%; top 2.40% VDD, 1.58% VSS | amo_bank_06, saone_amo_11 | 6c55bed, c484315 |
| clock pin slew, every corner | at most 60 ps | TT: bank within the limit, top 42.3 ps; SS: 56.8 ps (a bank memory); FF: 41.1 ps (a spine flop) | amo_bank_06, saone_amo_11, flat-timing | 6c55bed, c484315 |
| port registers against the mean | within 50 ps | bank 9.6 ps; top 41.7 ps at SS | amo_bank_06, saone_amo_11 | 6c55bed, c484315 |
| spine registers against the bank's port registers | within 30 ps | +1.5 to +16.3 ps at SS, +1.7 to +16.7 ps at FF, flat on the routed layouts | flat-timing | c484315 |
| atomics per cycle | at least 1.0 | 1.000 | bench `workload` | 29bf364 |
| atomic latency | at most 12 cycles | 10 | bench `workload` | 29bf364 |
| pass-through latency | at most 3 cycles | 2 | bench `workload` | 29bf364 |
| BIST of 24 macros | at most 10,000 cycles | 1,420 on RTL and on the assembled routed netlists | bench `bist`, bist-netlist | 29bf364, c484315 |
| faulty macro flagged over APB | exact bank and memory | flagged in each of the four banks, on RTL and on the routed netlists | bench `bist_fault`, bist-netlist | 29bf364, c484315 |
| no BIST or scan logic after a memory's read data | none in series | none on the read paths of all six memories of the signed-off bank | read-paths | 00405e6 |
| scan chains | at most 300 flops, no mixed levels | bank 16 of 217 to 218, spine 28 of 81 to 266; all 92 shift on the routed netlists | scan-shift-top | c484315 |
| bank cells | 32,000 planned (1.5x allowed) | 18,147 synthesized, 16,556 logic | amo_bank_06 | 6c55bed |
| spine logic cells | 20,000 planned (1.5x allowed) | 21,148 | saone_amo_02 | 286ddfb |
| bank utilization | 52% | 52.7% placed, 53.4% signed off | amo_bank_06 | 6c55bed |
| bank outline | 1.3:1, long edge on the spine | 83.376 x 108.270 um (1.299) | amo_bank_06 | 6c55bed |
| die | | 225.072 x 226.260 um | saone_amo_02 | 286ddfb |
| channels between banks | at most 12 um | 5.44 um on the routed top | check-floorplan-top-final | c484315 |
| memory clock offset | about 40 ps early at SS | 40.7 to 45.2 ps early | amo_bank_03 | 6c55bed |
| SLVT share | at most 25% of cells | 0% in the bank (5.0% LVT) and 0% of the top's 27,318 cells | vt-share | 6c55bed, c484315 |
| RTL coverage | 90% lines and branches | top 98.8% and 98.7%, bank 100% and 100% | saone_amo_11 | c484315 |
| mutants | 26 of 30 and 14 of 20 caught | top 30 of 30 and 20 of 20, bank 30 of 30 and 20 of 20; in five other draws at least 26 of 30 and 19 of 20 (top), 28 of 30 and 19 of 20 (bank) | signoff_11 | 74e0647 |

Known weaknesses:

- One of the bank's control mutants (the reset term of the barrier unit's wake register) shows only under a one-cycle reset, which the top never applies, so only the bank's own bench catches it. The command counts that bench for mutants and coverage but not at a release, where the bank's control figure is 19 of 20, and runs it in neither its bench nor its gatesim check. `make bank-netlist` stands in there: it runs the bank bench's 10 runs on the bank's final netlist from all ones and from a random start, all passing, and fails as it must with one BIST fail flag held at 0.
- Six mutant draws at each level (the default and `--seed 1` to `5`, run signoff_11) leave 13 survivors, and every draw meets both bars (top at least 26 of 30 and 19 of 20, bank at least 28 of 30 and 19 of 20). None of them was shown equivalent by a formal tool. One is the core reset synchronizer's output flop without its asynchronous reset, which the specification's tolerance of four `clk` edges allows. One, the ingress skid buffer's clock gate on an inverted clock, shows only when `req_data` changes later than its 400 ps input budget allows. The other eleven were reasoned cycle by cycle and run in lock step against the original on every run of their level's bench, and change nothing at the ports or only `rsp_data` while `rsp_valid` is low: a queue count bit in two forms, two memory read enables, two terms of the BIST drain check that other terms cover, a memory write clock, and four bank reset terms that the clear pass overrides.
- The margins are thin: bank setup +3.8 ps and hold +6.4 ps, top hold +6.0 ps at FF (a shift link between two spine flops), top port registers 41.7 ps of 50 from the mean at SS, IR drop 2.40% of 2.5% on VDD, and a bank memory's clock pin slew of 56.8 ps of 60 at SS. The top's full reroute in its ECO stage has moved setup by up to 12 ps and a data pin's slew by 35 ps, which the stage's margins of 20 ps and 50 ps cover. A rebuild at 8 threads gave the same layouts up to run saone_amo_10, but another thread count or machine can move them.
- Memory timing and power rest on the fakeregfiles' typical-only Liberty, so they are estimates.
- The command's drc checks a large die on a sample of its 10 um windows, and the windows of a draw depend only on its seed. On the current top layout (run saone_amo_11, `make drc-windows`) the default draw and two others have checked 168 of its 529 windows, and failed only on the two memory pad rules. Of the 361 undrawn windows, 324 lie over a bank with no logic cell of the top, and 37 lie outside the banks with up to 135 of the top's logic cells each; the top's own shapes in those 37 have not been checked for DRC on this layout. On the earlier layout of run saone_amo_10, with the same floorplan and bank GDS, 92 draws checked 523 of the 529 windows, failing only on the same two rules. The bank's 19 draws have checked 78 of its 99 windows, and the top's draws, which hold the same bank GDS, reach every part of the other 21 in some placement, except for the two M4 rules that the top's drc misreads inside the memories.
- The Murphi pipeline model runs at three sizes, each within five minutes. Only the largest follows a skip pointer and compares two words at the queue head, and it issues fetch-add and arrivals only. Swap, compare-swap and setup, and answers held in the spine's buffer, are checked with one word, one waiter entry and targets up to 2, the held answers with four response credits.

## Using the repository

You need the tools of an ASAP7 OpenROAD flow: OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3, and rumur for the protocol models. Sign-off needs the `signoff` command, which judges the design in `signoff/amo_bank.toml` and `signoff/saone_amo.toml` against the locked limits beside them.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, the unit benches, the four-state check, the bank's flow through placement with its floorplan, chain and scan-shift checks, and early sign-off of both levels |
| `make unit` | the unit benches of the bank (also an extra bench of the bank's sign-off), the spine and the BIST controller, and a self-test in which each must fail on a copy of the RTL with one line broken |
| `make bank-place` | bank synthesis, floorplan, grid, scan and placement into `build/amo_bank/` |
| `make top-place` | top synthesis, floorplan, grid, scan and placement into `build/saone_amo/` |
| `make bank` | the bank through clock tree, routing, fill, GDS and its LEF and Liberty views |
| `make signoff` | both levels to GDS, the `signoff` command on each, then the project's own scripts (four-state check, scan shift of the bank and of the assembled top, netlist BIST, the bank bench on the bank's final netlist, flat timing with the bank interface clocks and the clock pin slew at SS and FF, SLVT share, memory pad markers, memory read paths, the clock of every top port path in each mode, floorplan check of the routed top) |
| `make chain-end-hold` | the shift paths at the ends of the `pclk` scan chain at SS and FF on the signed-off top, with the shift constraints and in their earlier form, for the run record |
| `make chain-end-early` | the same paths on the top's global-routed database, with wires estimated from placement, before the top is routed in detail |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels into `build/handoff/` |
| `make model` | the Murphi models of the bank's messages and pipeline (outside CI) |
| `tests/xcheck/run.sh` | the four-state reset check in Icarus |
| `make drc-windows` | maps of the 10 um windows that the drc draws have checked, from the lists in `runs/`: the bank's, with its logic cells under the others, and the top's on the current layout (run saone_amo_11) and on the layouts of runs saone_amo_09 and saone_amo_10, with the banks under the others |
| `tests/drc/drawn_windows.py FOLDER ...` | the same map for a set of `signoff run` output folders, or for lists that it wrote with `--save` |

`build/` may be a link to a cache folder. Every stage restarts from the previous stage's saved database.

## Documents

- `doc/interface.rst`: ports, formats, opcodes, status codes, registers, ordering and resets.
- `doc/plan.rst`: the design plan with its floorplan, clocking and derived sizes.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `doc/models.rst`: the Murphi models and what they found.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the run table (`runs/runs.csv`) and a record of each run that decided something.
