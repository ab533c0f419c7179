# Eisack-REN renamer

Eisack-REN is the eight-wide integer rename stage of an x86 server core with
32 general registers. Each cycle it takes a group of up to eight micro-ops from
decode, gives every writing micro-op a fresh 9-bit physical tag, looks up the
tags and ready bits of its sources and flag groups, and sends the renamed group
to dispatch over a credit link. Branch snapshots are held in eleven SRAMs and
the free list in two register files. The block is built for ASAP7 with the
yield-approved cell list at 800 MHz (SS, 0.63 V, 100 C).

The block is **signed off**: `make signoff RECORD=--record` on the final
database of run r10 ended in SIGNOFF PASS, and the project checks passed.
Setup, hold and the other slack checks pass in both modes at SS, TT and FF,
with routing, clocks, slew, port skew, IR drop, DRC, LVS, equivalence,
crossings and the gate-level testbench. The instance count stays over the
planned figure (see Status). The floorplan, placement and clock-tree stages
of that run were made outside make from the same scripts (runs/r10), so a
run from an empty build folder has not been made on that commit.

![Routed block](runs/img/final_r10.png)

The picture is the final database of run r10, drawn by flow/route_image.py
with the routing layers M2 to M7 and no cell outlines: snapshot SRAMs in two
rows along the north edge, free-list register files against the east edge,
all data pins on the south edge. runs/img/place_units_r10.png is its
placement coloured by unit.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, `func` and `shift`, SS, TT and FF | not negative | +2.5 ps (`func`, SS) | r10 sign-off |
| Hold slack, `func` and `shift`, SS, TT and FF | not negative | +4.0 ps (FF) | r10 sign-off |
| Port skew from the mean | 62.5 ps | 41.5 ps (SS) | r10 sign-off |
| Clock slew at TT | at most 60 ps | 30.3 ps, none over | r10 sign-off |
| Slew at SS | at most 320 ps | none over, worst 317.5 ps | r10 sign-off |
| Routing | no fault | none | r10 sign-off |
| Static IR drop | 2% per rail | 0.99% VSS, 0.95% VDD | r10 sign-off |
| DRC, LVS | no fault | pass (LVS traces metal to pins, the kit has no LVS deck) | r10 sign-off |
| Power on the workload, TT | reported | 88.2 mW (macros as their Liberty states, so an estimate) | r10 sign-off |
| Throughput (`groups_per_kcycle`) | at least 1000 | 1000 | r10 sign-off, bench `workload` |
| Latency, decode pins to dispatch pins | at most 5 cycles | 5 | r10 sign-off, bench `workload` |
| Flush to first renamed group | at most 4 cycles | 4 (3 for a branch flush) | r10 sign-off, bench `workload` |
| Coverage, lines and branches | at least 90% | 100% | r10 sign-off |
| Instances | about 50,000 | 95,368 placed, 89,630 synthesized (open; corrected planned size in doc/spec.rst) | r10 |
| Outline | fixed at RTL freeze | 205.2 x 102.6 um die, 203.04 x 101.52 um core | r10 sign-off |
| Starting utilization | 53% | 52.8% at floorplan, 58.2% final | r10 |
| SLVT share | at most 28% | 8.5% of logic instances | r10 |
| Cell list | no banned cell | none in any netlist or in the final database with fill | r10 |
| Scan chains | at most 400 flops | 24 chains, longest 256, shift simulation passes | r10 |
| Flush refill read | not negative | +22.4 ps at SS on the final database | r10 |

The figures of r10 come from the flow scripts of commit 5936723, and the
sign-off ran on commit 5936723 with the records of the commit that adds
them. runs/signoff.csv, written by `signoff run --record`, holds the
sign-off figures of r10. Every run is listed in runs/runs.rst.

## Status

- Closed: specification and review table, RTL of every unit (frozen, see
  below), reference model and testbench (12 runs pass on RTL, on the
  synthesized and on the final netlist; coverage 100% of lines and branches;
  mutants within their bars), cell list and checker, constraints for `func`
  and `shift`, the flow to GDS with an ECO stage, and sign-off (r10). The
  three misses of r07 are closed at their causes: the snapshot rows stand
  apart (routing), the register port's flops sit under its pins (clock
  slew), and repair keeps a 20% slew margin up to global routing, with the
  ECO resizing the drivers of nets near the limit (slew).
- Open: the instance count is well over the planned 50,000 at every legal
  `NUM_PREGS`; the specification states the corrected planned size with a
  count by unit, and the row stays in signoff/pending.
- Not yet in the flow: the scan chain re-stitch on the clock tree (r11),
  which cut the tree's hold buffers from 5,244 to 3,727 in a trial.
- Thin margins: setup +2.5 ps on the register port's crossing into the
  holding register, slew 317.5 ps against 320 ps (runs/r10).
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
| `make unit-count` | cells by unit from a hierarchical synthesis, into runs/excerpts/unit_count.txt |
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
