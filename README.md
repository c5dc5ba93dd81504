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

<img src="runs/route-5/layout.png" width="175" alt="routed layout of run route-5">

The block is **not signed off**. The table below gives the specification's
targets against the latest measured figures, and `signoff/pending` lists
every open item.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 909 ps, setup slack >= 0 | -43.6 ps in `func`, 43 of 45,358 endpoints, all clock-gate enables (sign-off of the routed layout, no timing ECO) | run route-5 |
| register-port clock | 5.0 ns, asynchronous | met | run route-5 |
| hold at SS and FF | slack >= 0 | `func`: +2.8 ps at SS, -7.1 ps at FF on 17 endpoints; `shift`: -17.6 ps at SS and -21.3 ps at FF from the scan inputs | run route-5 |
| port registers | within 30 ps of their mean clock arrival | 69.0 ps at SS, 38 of 1,233 port registers over sign-off's bar of 45.5 ps | run route-5 |
| read throughput | 35.2 GB/s | 35.204 GB/s | run route-5, bench run workload |
| write throughput | 35.2 GB/s | 35.204 GB/s | run route-5, bench run workload |
| request to remapped command | at most 5 cycles | 5 cycles | run route-5, bench run latency |
| SLVT share | at most 32% of cells | 6.1% (5,469 of 89,221 cells) | run route-5 |
| outline | 2:1, 52% starting utilization | 134.7 x 267.3 um, set at 52% from the synthesis of the 32-line RTL; runs up to place-8 used 139.1 x 276.2 um from the first synthesis | flow configuration, run place-8 |
| wide interfaces and register port | west edge, north edge | as specified, checked in CI | run place-8 |
| layers | M1 to M7 | no shape on M8, M9, V7 or V8 in the routed GDS | run route-5 |
| static IR drop | at most 3% (21 mV) per rail | 7.1 mV VDD (1.02%), 7.0 mV VSS (1.00%) at TT, 68.7 mW from the bench workload, fed at the die-edge supply pins (estimate: SRAM power as specified) | run route-5 |
| scan shift | 100 MHz, full scan | eight chains, every one shifted through in a simulation of the routed netlist | run route-5 |
| size | about 50,000 placed cells | 71,951 cells besides buffers and ties in sign-off's count; 77,981 after synthesis, `CHECK_LINES` 32 | run route-5 |

The RTL is frozen from commit ab92ed6 (`CHECK_LINES` 32). A later change to
`rtl/` needs a reason from a report, a review finding or a failing test, and
its commit message names it.

`make signoff` ran the flow to GDS, the hand-off views, the whole sign-off
and the own checks in one command for run route-5 (4 hours on this machine)
and gave SIGNOFF FAIL with 26 checks passed. The flow was redone from
placement on, because synthesis and floorplan in the build folder were
current for their inputs, so no single command has yet run from an empty
build folder to the end. Lock, placement, size,
structure, design, crossings, equivalence with the synthesized netlist,
bench (15 of 15 runs), coverage (99.3% of lines, 98.3% of branches), grid,
LVS, parasitics, corners, power, the proof against the RTL, IR drop, macros,
exceptions, constrained, sdc, gate-level bench, DRC, routing, mutants, goals
and faults passed. Slack and clocks are open (setup on clock-gate enables,
hold at FF and on the scan inputs, port-register skew), and electrical
failed on 12 pins of one net whose routed slew came out over the limit,
although it had met it with a 20% margin on global-route parasitics. All
three are in `signoff/pending` with their figures and causes, as are the two
mutants that survive the bench because they change no port. The proof
against the RTL rests on random simulation for 111 of 66,372
compare points (syndrome bits of the decoders). DRC ran on 76 of the die's
378 windows, which the command draws. `runs/signoff.csv` holds that run's
figures, as `signoff run --record` wrote them.

The project's own checks on the same netlist and GDS: no shapes on M8, M9,
V7 or V8, the Vt mix and the shift through all eight scan chains passed, and
each failed on its fault copies; the four-state simulation failed on
`scan_out[0]` (`signoff/pending`). The timing ECO (`make eco`) has not yet
run to its end, so sign-off and the hand-off views read the flow's routed
database. The run records in `runs/` give the flow figures and the reports
behind them. The block is about 1.8 times the planned size, mostly in the
read tracker and the check-byte cache's control, the hold buffers and the
clock tree.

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
| `tests/` | fault copies for the project's own checks, and in `tests/cases/` the unfixed designs of review findings that the bench must catch |

## Tools

The project needs the `signoff` command, OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME` and its asap7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3. `make model` also needs rumur (Debian
package `rumur`). Only `signoff` decides sign-off; SIGNOFF PASS is the only
verdict that counts as signed off.

## Use

The test command, which CI runs at every landing:

    make ci

It runs the lock, design, bench, coverage and mutant checks of `signoff`, the flow
through global placement, `signoff run --early` on the placed database, and
the floorplan check with its fault copies.

The whole sign-off, outside CI:

    make signoff

rebuilds the level from a clean checkout to GDS and the hand-off views, runs
`signoff run signoff/iecc.toml` with `--record` (figures into
`runs/signoff.csv`), and then the project's own checks for what `signoff`
does not measure, each with its fault copies: no shapes on M8, M9, V7 or V8
in the GDS, the Vt mix, a four-state simulation of the netlist through both
resets, and a shift through every scan chain. The level is flat, so no
timing across a hierarchy is needed.

Other targets:

| target | what it does |
|---|---|
| `make bench` | builds the bench and runs every run |
| `make model` | model-checks the ordering rules (outside CI) |
| `make platform` | derives the M1 to M7 platform under `build/` |
| `make synth`, `make floorplan`, `make gpl`, `make place` | the flow up to a stage |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make size-table`, `make size-table-check` | writes the specification's size table from the synthesized netlist, or compares the committed one with it |
| `make eco` | the timing ECO on the routed database, as the flow variant `eco`; it has not yet run to its end (`signoff/pending`), so nothing else reads its result |
| `make handoff` | GDS, abstract, Liberty (one corner a session), netlist, parasitics and both modes' SDC of the routed database, in `build/handoff` |
| `make handoff-reports HANDOFF_RUN=name` | after sign-off: the layer check, sign-off's SPEF and timing reports, the port groups' worst paths and the IR drop report and map, beside the views (integration notes, Hand-off views) |
| `make signoff-checks` | the project's own sign-off checks on the routed results |

`build/` holds every generated file. Each flow stage is redone when the
content of its inputs changes.
