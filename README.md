# Eisack-REN renamer

Eisack-REN is the eight-wide integer rename stage of an x86 server core with
32 general registers. Each cycle it takes a group of up to eight micro-ops from
decode, gives every writing micro-op a fresh 9-bit physical tag, looks up the
tags and ready bits of its sources and flag groups, and sends the renamed group
to dispatch over a credit link. Branch snapshots are held in eleven SRAMs and
the free list in two register files. The block is built for ASAP7 with the
yield-approved cell list at 800 MHz (SS, 0.63 V, 100 C).

The block is **not signed off**. The design is placed, its clock tree is built
and it is globally routed. Detailed routing, GDS and the whole sign-off run
have not been completed yet (see Status).

![Placed block](runs/img/place.png)

The picture is the placed database of run r04:
snapshot SRAMs along the north edge, free-list register files against the east
edge, all data pins on the south edge.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock 1.25 ns: setup slack after placement, SS, ideal clocks | no worse than -62 ps | -7.6 ps (reset gating of the dispatch outputs) | r03 |
| Hold slack after placement, SS, ideal clocks | not negative | +7.2 ps | r03 |
| Throughput (`groups_per_kcycle`) | at least 1000 | 1000 | bench `workload` |
| Latency, decode pins to dispatch pins | at most 5 cycles | 5 | bench `workload` |
| Flush to first renamed group | at most 4 cycles | 4 (3 for a branch flush) | bench `workload` |
| Instances | about 50,000 | 90,408 placed (89,630 synthesized) | r03 |
| Outline | 2:1, long side south | 205.2 x 102.6 um die | r03 |
| Starting utilization | 53% | 52.8% at floorplan, 54.6% placed | r03 |
| SLVT share | at most 28% | 8.9% | r03 |
| Cell list | no banned cell | none in netlist or placed database | r03 |
| Scan chains | at most 400 flops | 24 chains, longest 256 | r03 |
| Setup and hold after clock tree, SS and FF | not negative | setup +11.8 ps, hold +8.3 ps | r05 |
| Port skew after clock tree | 62.5 ps from the mean | 23.8 ps | r05 |
| Setup and hold on global routes | not negative | setup -0.6 ps, hold +8.3 ps, no overflow | r06 |
| Static IR drop | 2% per rail | 1.76% VDD, 1.74% VSS, own estimate on the placed grid | r04 |
| Routed timing, DRC, LVS, sign-off IR drop | sign-off | not run yet | |

Figures of r03 come from commit 10a5ac5, and those of r04 to r06 from the
flow scripts of commit 891d884. Every run is listed in runs/runs.rst.

## Status

- Closed: specification and review table, RTL of every unit, reference model
  and testbench (12 runs pass, coverage 100% of lines and branches, mutants
  within their bars), cell list and checker, constraints for `func` and
  `shift`, flow through placement with scan stitched, early sign-off on the
  placed database.
- Open: detailed routing (stopped in its second iteration, r06), the ECO,
  final and GDS stages, the whole sign-off run, the scan shift simulation, RTL
  freeze, and the instance count, which is well over the
  planned 50,000 at every legal `NUM_PREGS` (runs/r01_first_synthesis.rst).
  Open sign-off items stand in signoff/pending.
- The block has one level, so there is no flat timing across a hierarchy.

## Use

The project needs these tools, as installed on the build machine: the
`signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module, GNU make and Python 3.

The test command, which CI runs, is:

    make ci

It runs the lock, design and testbench checks, the mutant draw, the unit
tests, synthesis and the flow through placement, the early sign-off on the
placed database and the floorplan checks. It took 17 minutes on a clean
checkout with 8 threads, most of it in synthesis and placement of the full
design. It ends with a line of passed and failed steps.

| Target | What it does |
|---|---|
| `make bench` | lock, design and testbench checks on the RTL |
| `make mutants`, `make coverage` | mutant draw and coverage |
| `make unit` | unit benches of the free list, snapshots and register port |
| `make params` | testbench at `NUM_PREGS` 384 and 512 |
| `make reset-x` | four-state reset simulation in Icarus |
| `make place` | cell list, synthesis, floorplan, grid, scan and placement |
| `make early` | early sign-off on the placed database |
| `make check-cells`, `make check-slvt`, `make check-floorplan` | project checks of the cell list, SLVT share and floorplan |
| `make cts`, `make route`, `make eco`, `make final`, `make gds` | the stages after placement |
| `make signoff` | the flow to GDS, the whole sign-off and the project checks |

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
