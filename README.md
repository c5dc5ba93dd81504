# iecc: inline ECC and row retirement for an LPDDR5X controller

`iecc` sits between a memory controller's scheduler and its PHY-side port and
moves one 256-bit beat per cycle in each direction at 1.1 GHz. Every 64-bit
lane is protected by a (72,64) SEC-DED code whose check bytes are kept in a
carved-out DRAM region and cached in a 64-line check-byte cache. Read data
waits in a hold buffer for its check word and is corrected on its way out.
Rows that collect too many errors are copied to spare rows and remapped
through an indirection table. The block is implemented flat on ASAP7 with the
metal stack cut to M1 to M7, with ten SRAM macros, and is placed four times
in the SoC.

<img src="runs/place-2/layout.png" width="175" alt="placed layout of run place-2">

The block is **not signed off**. The table below gives the specification's
targets against the latest measured figures, and `signoff/pending` lists
every open item.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 909 ps, setup slack >= 0 | -348.2 ps after placement | run place-2 |
| register-port clock | 5.0 ns, asynchronous | not yet timed on its own | |
| hold at SS and FF | slack >= 0 | +10.5 ps at SS after placement, FF not yet timed | run place-2 |
| read throughput | 35.2 GB/s | 35.204 GB/s | bench run workload |
| write throughput | 35.2 GB/s | 35.204 GB/s | bench run workload |
| request to remapped command | at most 5 cycles | 5 cycles | bench run latency |
| SLVT share | at most 32% of cells | 7.6% | run place-2 |
| outline | 2:1, 52% starting utilization | 139.1 x 276.2 um, set from the first synthesis at 52% | run place-1 |
| wide interfaces and register port | west edge, north edge | as specified, checked in CI | run place-2 |
| layers | M1 to M7 | derived stack has no layer above M7 | run place-2 |
| static IR drop | at most 3% per rail | not yet analysed | |
| scan shift | 100 MHz, full scan | flops swapped to scan flops, chains not yet stitched | run place-2 |
| size | about 50,000 placed cells | 100,511 placed cells and 5,002 taps, `CHECK_LINES` 64 | run place-2 |

The bench figures come from `signoff run signoff/iecc.toml --only
lock,design,bench,coverage,mutants` on the RTL of run place-2, where bench,
coverage and mutants passed. The run records in `runs/` give the flow
figures and the reports behind them. The block is about twice the planned
size, and its setup miss lies in the check-byte cache's control; both are the
next RTL work, as the place-2 record explains.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `iecc` |
| `tb/`, `model/` | the self-checking testbench, its reference model, the macros' behavioural models and the protocol models in Murphi |
| `constraints/` | SDC for the `func` and `shift` modes and the flow's own SDC |
| `flow/` | OpenROAD-flow-scripts configuration, pin order, floorplan, macro, power-grid and scan hooks |
| `scripts/` | stack derivation, stage stamps, flow checks and pictures, floorplan check |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, protocol models and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the floorplan check's fault copies |

## Tools

The project needs the `signoff` command, OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME` and its asap7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3. `make model` also needs rumur (Debian
package `rumur`). Only `signoff` decides sign-off; SIGNOFF PASS is the only
verdict that counts as signed off.

## Use

The test command, which CI runs at every landing:

    make ci

It runs the lock, design, bench and mutant checks of `signoff`, the flow
through global placement, `signoff run --early` on the placed database, and
the floorplan check with its fault copies.

Other targets:

| target | what it does |
|---|---|
| `make bench` | builds the bench and runs every run |
| `make model` | model-checks the ordering rules (outside CI) |
| `make platform` | derives the M1 to M7 platform under `build/` |
| `make synth`, `make floorplan`, `make gpl`, `make place` | the flow up to a stage |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

`build/` holds every generated file. Each flow stage is redone when the
content of its inputs changes.
