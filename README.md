# Saone-AMO

Saone-AMO is the remote atomic and barrier engine of a supercomputer NIC. It takes one atomic request per core cycle from the NIC's packet pipeline (fetch-add, swap, compare-swap and barrier arrive), performs it in one of four bank partitions, and returns one response per request. Completed barriers wake their waiters on a separate port, a 544-bit host-interface bus passes through the spine, and each bank tests its six SRAM macros with its own memory BIST, controlled over APB. It is built in ASAP7 for 1.0 GHz at the slow corner, as a spine and four placements of one hardened bank partition, `amo_bank`.

![Routed top level](runs/saone_amo_route.png)

The routed top level (run saone_amo_04_route_signoff, commit 4a045e0): the spine down the centre, banks 0 and 1 at the south, 2 and 3 at the north.

## Status

The design is not signed off. The bank partition `amo_bank` passes the full `signoff` run (SIGNOFF PASS, 27 checks, run amo_bank_06). The top level is routed to GDS with its clock tree balanced against the bank's own views, but it misses setup by 28.3 ps at SS and hold by 3.6 ps at FF with the flow's extraction, and no ECO round has run. Its first `signoff` run fails several checks, the worst being static IR drop (17.1% on VSS against 2.5%), and had not finished every check when this was written, and flat timing across both levels with extracted parasitics and the routed top's netlist BIST have not run, so the top's rows below are open. `signoff/pending` lists each miss. The RTL is frozen at commit 286ddfb.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| bank sign-off, every mode and corner | SIGNOFF PASS | PASS: setup +3.8 ps at SS, hold +6.4 ps at FF | amo_bank_06 | 6c55bed |
| top timing after the clock tree (func) | no negative slack | setup +10.4 ps at SS, hold +9.9 ps at FF, placement parasitics | saone_amo_03 | 4ff5e0b |
| top timing after routing (func) | no negative slack | setup -28.3 ps at SS, hold -3.6 ps at FF, flow extraction | saone_amo_04_route_signoff | 4a045e0 |
| top sign-off | SIGNOFF PASS | first run incomplete: slack, ir, clocks, electrical, structure, crossings, constrained and exceptions fail; bench, gatesim, equiv, rtl, lvs, routing, power and sdc pass | saone_amo_04_route_signoff | 4a045e0 |
| flat timing across both levels | no negative slack | not run on extracted parasitics | | |
| atomics per cycle | at least 1.0 | 1.000 | bench `workload` | 29bf364 |
| atomic latency | at most 12 cycles | 10 | bench `workload` | 29bf364 |
| pass-through latency | at most 3 cycles | 2 | bench `workload` | 29bf364 |
| BIST of 24 macros | at most 10,000 cycles | 1,420 on RTL and on the routed bank netlist in the top | bench `bist`, netlist BIST | 29bf364, 126c7af |
| faulty macro flagged over APB | exact bank and memory | flagged in banks 0, 1, 2 and 3 | bench `bist_fault`, netlist BIST | 29bf364 |
| bank cells | 32,000 planned (1.5x allowed) | 18,147 synthesized, 16,556 logic | amo_bank_06 | 6c55bed |
| spine logic cells | 20,000 planned (1.5x allowed) | 21,148 | saone_amo_02 | 286ddfb |
| bank utilization | 52% | 52.7% placed, 53.4% signed off | amo_bank_06 | 6c55bed |
| bank outline | 1.3:1, long edge on the spine | 83.376 x 108.270 um (1.299) | amo_bank_06 | 6c55bed |
| die | | 225.072 x 226.260 um | saone_amo_02 | 286ddfb |
| channels between banks | at most 12 um | 5.40 um | saone_amo_02 | 286ddfb |
| bank port registers | within 30 ps of the mean | 9.6 ps | amo_bank_06 | 6c55bed |
| memory clock offset | about 40 ps early at SS | 40.7 to 45.2 ps early | amo_bank_03 | 6c55bed |
| SLVT share | at most 25% of cells | 0% in the bank (5.0% LVT) | vt-share | c2828e8 |
| scan chains | at most 300 flops, no mixed levels | bank 16 of 217 to 218, spine 28 of 81 to 266, all 16 bank chains shift | scan-shift-bank | 1b1355f |
| static IR drop | 0.5% bank, 2.5% top | bank 0.43%; top 7.8% VDD, 17.1% VSS | amo_bank_06, saone_amo_04_route_signoff | 6c55bed, 4a045e0 |
| RTL coverage | 90% lines and branches | 98.8% and 98.7% | CI | 7132847 |
| mutants | 26 of 30 and 14 of 20 caught | top 28 of 30 and 20 of 20, bank 30 of 30 and 19 of 20 | CI | 29bf364 |

Known weaknesses:

- One mutant survives at the top: with `replay_wait` stuck low in the bank, a completion held behind a walk and the requests after it are answered about two cycles earlier, with the same data, order and wakes. The specification fixes no timing there, so no test of the ports can catch it.
- The bank's margins are thin (setup +3.8 ps, hold +6.4 ps). Flat timing is expected to read hold in a bank a few picoseconds worse than the bank alone.
- Memory timing and power rest on the fakeregfiles' typical-only Liberty, so they are estimates. The bank's DRC ran on 36 of its 99 windows, as the command samples a large die.
- The Murphi pipeline model covers fetch-add and arrivals; swap, compare-swap and setup run only behind a switch that does not finish within five minutes.

## Using the repository

You need the tools of an ASAP7 OpenROAD flow: OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3, and rumur for the protocol models. Sign-off needs the `signoff` command, which judges the design in `signoff/amo_bank.toml` and `signoff/saone_amo.toml` against the locked limits beside them.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, the four-state check, the bank's flow through placement with its floorplan, chain and scan-shift checks, and early sign-off of both levels |
| `make bank-place` | bank synthesis, floorplan, grid, scan and placement into `build/amo_bank/` |
| `make top-place` | top synthesis, floorplan, grid, scan and placement into `build/saone_amo/` |
| `make bank` | the bank through clock tree, routing, fill, GDS and its LEF and Liberty views |
| `make signoff` | both levels to GDS, the `signoff` command on each, then the project's own scripts (four-state check, scan shift, netlist BIST, flat timing, SLVT share) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels into `build/handoff/` |
| `make model` | the Murphi models of the bank's messages and pipeline (outside CI) |
| `tests/xcheck/run.sh` | the four-state reset check in Icarus |

`build/` may be a link to a cache folder. Every stage restarts from the previous stage's saved database.

## Documents

- `doc/interface.rst`: ports, formats, opcodes, status codes, registers, ordering and resets.
- `doc/plan.rst`: the design plan with its floorplan, clocking and derived sizes.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `doc/models.rst`: the Murphi models and what they found.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the run table (`runs/runs.csv`) and a record of each run that decided something.
