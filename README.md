# Saone-AMO

Saone-AMO is the remote atomic and barrier engine of a supercomputer NIC. It takes one atomic request per core cycle from the NIC's packet pipeline (fetch-add, swap, compare-swap and barrier arrive), performs it in one of four bank partitions, and returns one response per request. Completed barriers wake their waiters on a separate port, a 544-bit host-interface bus passes through the spine, and each bank tests its six SRAM macros with its own memory BIST, controlled over APB. It is built in ASAP7 for 1.0 GHz at the slow corner, as a spine and four placements of one hardened bank partition, `amo_bank`.

![Placed top level](runs/saone_amo_place.png)

The placed top level (run saone_amo_02, commit 286ddfb): the spine down the centre, banks 0 and 1 at the south, 2 and 3 at the north.

## Status

The design is not signed off. Both levels are placed at 1.0 GHz. Clock trees, routing, GDS and the full `signoff` runs are not done yet, and every figure that needs them is open in the table below.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| core clock, bank, placed (func, bist) | 1.0 GHz at SS, WNS >= -50 ps at placement | +1.1 ps, TNS 0 (ideal clocks) | amo_bank_01 | 23a267a |
| core clock, top, placed (func, bist) | as above | +54.5 ps, TNS 0 (ideal clocks, provisional bank model) | saone_amo_02 | 286ddfb |
| sign-off timing with parasitics, both corners | no negative slack | not run | | |
| atomics per cycle | at least 1.0 | 1.000 | bench `workload` | 7132847 |
| atomic latency | at most 12 cycles | 10 | bench `workload` | 7132847 |
| pass-through latency | at most 3 cycles | 2 | bench `workload` | 7132847 |
| BIST of 24 macros | at most 10,000 cycles | 1,420 | bench `bist` | 7132847 |
| faulty macro flagged over APB | exact bank and memory | flagged (bank 2 memory 4, bank 1 memory 0) | bench `bist_fault` | 7132847 |
| bank cells | 32,000 planned (1.5x allowed) | 18,153 | amo_bank_01 | 23a267a |
| spine logic cells | 20,000 planned (1.5x allowed) | 21,148 | saone_amo_02 | 286ddfb |
| bank utilization | 52% | 52.7% | amo_bank_01 | 23a267a |
| bank outline | 1.3:1, long edge on the spine | 83.376 x 108.270 um (1.299) | amo_bank_01 | 23a267a |
| channels between banks | at most 12 um | 5.44 um | saone_amo_02 | 286ddfb |
| SLVT share | at most 25% of cells | 0% | saone_amo_02 | 286ddfb |
| scan chains | at most 300 flops, no mixed levels | bank 16 of 217 to 218, spine 28 of 81 to 266 | saone_amo_02 | 286ddfb |
| static IR drop | 0.5% bank, 2.5% top | not run by sign-off | | |
| RTL coverage | 90% lines and branches | 98.8% and 98.7% | CI | 7132847 |
| mutants | 26 of 30 and 14 of 20 caught | passed, with survivors listed in CI | CI | 7132847 |

## Using the repository

You need the tools of an ASAP7 OpenROAD flow: OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3, and rumur for the protocol models. Sign-off needs the `signoff` command, which judges the design in `signoff/amo_bank.toml` and `signoff/saone_amo.toml` against the locked limits beside them.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, the four-state check, the bank's flow through placement with its floorplan, chain and scan-shift checks, and early sign-off of both levels |
| `make bank-place` | bank synthesis, floorplan, grid, scan and placement into `build/amo_bank/` |
| `make top-place` | top synthesis, floorplan, grid, scan and placement into `build/saone_amo/` |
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
