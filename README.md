# iecc: inline ECC and row retirement for an LPDDR5X controller

`iecc` sits between a memory controller's scheduler and its PHY-side port and
moves one 256-bit beat per cycle in each direction at 1.1 GHz. Every 64-bit
lane is protected by a (72,64) SEC-DED code whose check bytes are kept in a
carved-out DRAM region and cached in a 32-line check-byte cache. Read data
waits in a hold buffer for its check word and is corrected on its way out.
Rows that collect too many errors are copied to spare rows and remapped
through an indirection table. The block is implemented flat on ASAP7 with the
metal stack cut to M1 to M7, with ten SRAM macros, and is placed four times
in the SoC.

<img src="runs/route-15/layout.png" width="175" alt="routed layout of run route-15">

Release 1.0 is the design at commit e939a70, built by run route-12. Since
then the RTL has been mended at the ports (design review rows P1 to P6):
two hangs around `CTRL.FLUSH`, a hang of a retired row's read in a running
copy's check-cache set, write beats, `FLUSH_DONE` and `COPY_DONE` ahead of
the command's transfer on `phy_cmd`, the value returned by writes of
`RETIRE_ROW` and `TABLE_DATA`, and `reg_rdata` under a register-port reset
(commits 6cc063b and c5077a2, with the bench cases of commit 80ffae5). The
shift constraints now time every scan chain (P7, commit 34b026f). The
timing ECO now repairs setup before routing only by moves that keep every
net, repairs what routing leaves by threshold-voltage swaps on its own
extraction, and plans its port register moves against an estimate of their
clock slew (commit b1cf8a2). The current design was laid out and signed off
in run route-15, the `make signoff` of commit b1cf8a2, whose flow stages
before the ECO are those of run route-14 (`runs/route-15/record.rst`). The
hand-off views and reports and the figures below are route-15's. The timing
ECO (`flow/eco_moves.tcl`, `flow/eco.tcl`, `flow/eco_route.tcl`,
`flow/eco_extract.tcl` and `flow/eco_swap.tcl`) runs in every
`make signoff`.

Both sign-offs of run route-15 gave SIGNOFF PASS: 28 checks passed in the
design's sign-off and 29 in the ECO's, with setup met at SS by 10.05 ps and
clock slew at TT at 51.39 ps. The block is still **not signed off** in full,
because one of the project's own checks fails: the west edge port registers
lie 52.0 ps at SS and 40.0 ps at FF from their mean clock arrival, against
the specification's 30 ps (sign-off's own bar of 45.45 ps passes).
`signoff/pending` lists every open item with its best figure and cause.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 909 ps, setup slack >= 0 | +10.05 ps (+133.3 ps at TT, +191.1 ps at FF) | run route-15 |
| register-port clock | 5.0 ns, asynchronous | met | run route-15 |
| hold at SS, TT and FF | slack >= 0 | +15.3 / +11.1 / +4.2 ps in the functional mode, +8.5 / +11.1 / +4.2 ps in the shift mode | run route-15 |
| port registers | within 30 ps of their mean clock arrival | 52.0 ps at SS and 40.0 ps at FF in the own check; 40.4 / 36.5 / 33.2 ps at SS / TT / FF in sign-off, within its bar of 45.45 ps | run route-15 |
| clock slew | 60 ps at TT | 51.39 ps, no pin over | run route-15 |
| read throughput | 35.2 GB/s | 35.204 GB/s | run route-15, bench run workload |
| write throughput | 35.2 GB/s | 35.204 GB/s | run route-15, bench run workload |
| request to remapped command | at most 5 cycles | 5 cycles | run route-15, bench run latency |
| SLVT share | at most 32% of cells | 4.9% (4,592 of 92,782 cells) | run route-15 |
| outline | 2:1, 52% starting utilization | 134.7 x 267.3 um (36,013 um2), set at 52% from the synthesis of the 32-line RTL | run route-15 |
| wide interfaces and register port | west edge, north edge | as specified, checked in CI | run route-15 |
| layers | M1 to M7 | no shape on M8, M9, V7 or V8 in the routed GDS | run route-15 |
| static IR drop | at most 3% (21 mV) per rail | VDD 7.21 mV (1.03%), VSS 7.04 mV (1.01%) at TT, 70.2 mW from the bench workload, fed at the die-edge supply pins (estimate: SRAM power as specified) | run route-15 |
| scan shift | 100 MHz, full scan | eight chains, every one shifted through in a simulation of the routed netlist; every chain timed in the shift view | run route-15 |
| size | about 50,000 placed cells | 92,782 placed cells in sign-off's count, 79,206 after synthesis in sign-off's count, `CHECK_LINES` 32 | run route-15 |

The RTL is frozen from commit ab92ed6 (`CHECK_LINES` 32). A later change to
`rtl/` needs a reason from a report, a review finding or a failing test, and
its commit message names it. Commits 6cc063b and c5077a2 are such changes,
for the failing bench cases of design review rows P1 to P6.

What is closed in run route-15: every check of both sign-offs (lock,
size, placement, structure, design, grid, crossings, LVS, parasitics,
electrical, slack, corners, coverage with 99.5% of lines and 99.1% of
branches, the proof against the RTL, bench with 16 of 16 runs, equivalence,
frozen, power, macros, IR drop, the gate-level bench, routing, DRC,
exceptions, clocks, constrained, sdc, mutants with 96.7% of all and 90.0% of
control mutants in the design's sign-off and 95.0% in the ECO's, goals and
faults). DRC ran on 76 of the die's 378 windows, which the command draws.
The own checks passed on the same netlist and GDS (layers, Vt mix, four-state
simulation through both resets, trace and shift of all eight chains), and
each failed on its fault copies, except the port registers.

What is open: the port registers against the specification's 30 ps; mutants
12 and 99, which change no port, and mutant 109, which survived only the
design's sign-off of route-15 and has not been traced; and the bench's
register-port race.

`runs/signoff.csv` holds the figures of both sign-offs of run route-15 as
`signoff run --record` wrote them, and `runs/route-15/record.rst`,
`runs/route-14/record.rst`, `runs/route-12/record.rst`,
`runs/route-11/record.rst`, `runs/route-9/record.rst`,
`runs/route-8/record.rst` (the port registers' own clock, which failed once
routed), `runs/route-7/record.rst` and `runs/eco-4/record.rst` give the
reports behind them. The hand-off views and the integration notes cite run
route-15, except where they name another run for a figure of their own. The
block is about 1.8 times the planned size, mostly in the read tracker and the
check-byte cache's control, the hold buffers and the clock tree.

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
the floorplan check with its fault copies. The function checks and the flow
run side by side. `.ci/run` on a fresh clone of commit b1cf8a2, with an
empty HOME and `CI=true`, passed in 21.9 minutes on 15 cores at 2.0 GHz,
beside the timing ECO of a `make signoff`.

The whole sign-off, outside CI:

    make signoff

rebuilds the level from a clean checkout to GDS, runs the timing ECO on the
routed database and writes the hand-off views from the ECO's result. It then
runs `signoff run signoff/iecc.toml` on that result and, beside it,
`signoff run signoff/iecc_eco.toml`, which adds the frozen table against the
flow's routed database, both with `--record` (figures into
`runs/signoff.csv`). Beside them run the project's own checks for what
`signoff` does not measure, each with its fault copies: no shapes on M8, M9,
V7 or V8 in the GDS, the Vt mix, a four-state simulation of the netlist
through both resets, a shift through every scan chain, and the west edge
port registers within 30 ps of their mean clock arrival at SS and FF. The
level is flat, so no timing across a hierarchy is needed.

Other targets:

| target | what it does |
|---|---|
| `make bench` | builds the bench and runs every run |
| `make model` | model-checks the ordering rules (outside CI) |
| `make platform` | derives the M1 to M7 platform under `build/` |
| `make synth`, `make floorplan`, `make gpl`, `make place` | the flow up to a stage |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make size-table`, `make size-table-check` | writes the specification's size table from the synthesized netlist, or compares the committed one with it |
| `make eco` | the timing ECO on the routed database, as the flow variant `eco` |
| `make eco-signoff` | sign-off of the ECO's result with `signoff/iecc_eco.toml`, which freezes ports, logic, pins, pin order and outline against the flow's routed database |
| `make handoff` | GDS, abstract, Liberty (one corner a session), netlist, parasitics and both modes' SDC of the ECO's result, in `build/handoff` |
| `make handoff-reports HANDOFF_RUN=name` | after sign-off: the layer check, sign-off's SPEF and timing reports, the port groups' worst paths and the IR drop report and map, beside the views (integration notes, Hand-off views) |
| `make signoff-checks` | the project's own sign-off checks on the routed results |

`build/` holds every generated file. Each flow stage is redone when the
content of its inputs changes.
