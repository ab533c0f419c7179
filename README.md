# Eisack-REN renamer

Eisack-REN is the eight-wide integer rename stage of an x86 server core with
32 general registers. Each cycle it takes a group of up to eight micro-ops from
decode, gives every writing micro-op a fresh 9-bit physical tag, looks up the
tags and ready bits of its sources and flag groups, and sends the renamed group
to dispatch over a credit link. Branch snapshots are held in eleven SRAMs and
the free list in two register files. The block is built for ASAP7 with the
yield-approved cell list at 800 MHz (SS, 0.63 V, 100 C).

The block is **not signed off**. It has been taken to GDS and through the
whole sign-off once (run r07). Setup, hold and the other slack checks pass
in both modes at SS, TT and FF, and so do port skew, IR drop, DRC, LVS,
equivalence, crossings and the gate-level testbench. Three misses stand in signoff/pending: five M4
spacing faults between the two snapshot macro rows, clock slew on eight
`reg_clk` pins, and 113 pins over the slew limit at SS (see Status).

![Routed block](runs/img/final_r07.png)

The picture is the final database of run r07, with filler cells: snapshot
SRAMs along the north edge, free-list register files against the east edge,
all data pins on the south edge.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, `func` and `shift`, SS, TT and FF | not negative | +2.7 ps (`func`, SS) | r07 sign-off |
| Hold slack, `func` and `shift`, SS, TT and FF | not negative | +3.4 ps (FF) | r07 sign-off |
| Port skew from the mean | 62.5 ps | 27.5 ps (SS) | r07 sign-off |
| Clock slew at TT | at most 60 ps | 75.2 ps on 8 `reg_clk` pins (open) | r07 sign-off |
| Slew at SS | at most 320 ps | 113 pins over, worst 380.9 ps (open) | r07 sign-off |
| Routing | no fault | 5 M4 spacing faults (open) | r07 sign-off |
| Static IR drop | 2% per rail | 1.01% VSS, 0.97% VDD | r07 sign-off |
| DRC, LVS | no fault | pass (47 of 231 windows drawn; LVS traces metal to pins, the kit has no LVS deck) | r07 sign-off |
| Power on the workload, TT | reported | 88.0 mW (macros as their Liberty states, so an estimate) | r07 sign-off |
| Throughput (`groups_per_kcycle`) | at least 1000 | 1000 | bench `workload` |
| Latency, decode pins to dispatch pins | at most 5 cycles | 5 | bench `workload` |
| Flush to first renamed group | at most 4 cycles | 4 (3 for a branch flush) | bench `workload` |
| Coverage, lines and branches | at least 90% | 100% | r07 sign-off |
| Instances | about 50,000 | 90,408 placed (89,630 synthesized) (open) | r03 |
| Outline | 2:1, long side south | 205.2 x 102.6 um die | r07 |
| Starting utilization | 53% | 52.8% at floorplan, 54.6% placed | r03 |
| SLVT share | at most 28% | 8.5% of logic instances | r07 |
| Cell list | no banned cell | none in any netlist or in the final database with fill | r07 |
| Scan chains | at most 400 flops | 24 chains, longest 256, shift simulation passes | r07 |
| Flush refill read, placed | not negative | +15.0 ps after the tree | r05 |

Figures of r03 come from commit 10a5ac5, those of r04 to r06 from the flow
scripts of commit 891d884, and those of r07 from the scripts of commit
a6bc77d with the final stage's filler list of the commit that records it.
runs/signoff.csv, written by `signoff run --record`, holds the sign-off
figures of r07. Every run is listed in
runs/runs.rst.

## Status

- Closed: specification and review table, RTL of every unit (frozen, see
  below), reference model and testbench (12 runs pass on RTL, on the
  synthesized and on the final netlist; coverage 100% of lines and branches;
  mutants within their bars), cell list and checker, constraints for `func`
  and `shift`, the flow to GDS with an ECO stage, and one whole sign-off run.
- Open: the three sign-off misses above. The snapshot rows now stand apart,
  which is placed and globally routed (r09) but not detailed-routed. Slew
  repair in the ECO stage stopped the router twice (r08), so the slew misses
  need another approach.
  The instance count is well over the planned 50,000 at every legal
  `NUM_PREGS` (runs/r01_first_synthesis.rst). Open items stand in
  signoff/pending.
- The block has one level, so there is no flat timing across a hierarchy.

## RTL freeze

The RTL is frozen as it stands at commit 9473ee8, the last commit that
changed rtl/ or design.json. From the freeze on, CI runs the coverage check,
and an RTL change needs a reason from a report, a review or a failing test,
recorded in runs/.

## Use

The project needs these tools, as installed on the build machine: the
`signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module, GNU make and Python 3.

The test command, which CI runs, is:

    make ci

It runs the lock, design and testbench checks, the coverage check, the
mutant draw, the unit tests, synthesis and the flow through placement, the
early sign-off on the placed database, the floorplan checks and the scan
shift simulation on the placed database. It ends with a line of passed and
failed steps.

| Target | What it does |
|---|---|
| `make bench` | lock, design and testbench checks on the RTL |
| `make mutants`, `make coverage` | mutant draw and coverage |
| `make unit` | unit benches of the free list, snapshots and register port |
| `make params` | testbench at `NUM_PREGS` 384 and 512 |
| `make reset-x` | four-state reset simulation in Icarus |
| `make scan` | shift simulation through every scan chain of the final database (`SCAN_DB` names another) |
| `make place` | cell list, synthesis, floorplan, grid, scan and placement |
| `make early` | early sign-off on the placed database |
| `make check-cells`, `make check-slvt`, `make check-floorplan` | project checks of the cell list, SLVT share and floorplan |
| `make cts`, `make route`, `make eco`, `make final`, `make gds` | the stages after placement |
| `make signoff` | the flow to GDS, the whole sign-off, then the project checks on the final database (scripts/project_checks.sh); `RECORD=--record` writes runs/signoff.csv |

`build/` holds every result and is not kept in the repository. Stages are
redone when the content of their inputs changes.

## Documents

- doc/spec.rst: the plan, with the pipeline, memories, floorplan, clocking and
  budgets.
- doc/interface.rst: everything seen at the ports and the register port.
- doc/design_review.rst: the review table.
- doc/cell_list.rst: how the yield-approved list is built and checked.
- doc/verification.rst: the testbench, its runs, results and weaknesses.
- doc/integration.rst: notes for chip integration.
