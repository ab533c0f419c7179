# Eisack-REN renamer

Eisack-REN is the eight-wide integer rename stage of an x86 server core with
32 general registers. Each cycle it takes a group of up to eight micro-ops from
decode, gives every writing micro-op a fresh 9-bit physical tag, looks up the
tags and ready bits of its sources and flag groups, and sends the renamed group
to dispatch over a credit link. Branch snapshots are held in eleven SRAMs and
the free list in two register files. The block is built for ASAP7 with the
yield-approved cell list at 800 MHz (SS, 0.63 V, 100 C).

Release 1.3 is **signed off**. It is a new layout of release 1.2's function,
built from synthesis with the flush counters in the RTL and with one fix in
the register port: the holding register's load enable no longer carries the
asynchronously asserted core reset (doc/design_review.rst, row B1). It keeps
the ports, pins, pin order, outline, macros, clocks and constraints, gives
back the area that repair and hold fixing took in releases 1.1 and 1.2, and
carries 440 spare cells for metal-only fixes. Run r20 ended in SIGNOFF PASS
with 28 checks passed and its three goals met: 9,944.8 um2 of standard
cells, 56.9 mW on the workload and 20.4 mW of clock, register and logic
power (runs/r20_release_1_3.rst). The project checks passed except the scan
hop figure, which stays open (see Status). Releases 1.2, 1.1 and 1.0 stay
signed off, and each builds from its own commit (see Release 1.3 and the
sections after it).

Release 1.1 keeps the function, ports, clocks, outline, pin order and targets
of release 1.0, and gates the macros' clocks and the registers by entry,
which takes the power on the workload from 88.1 mW to 58.7 mW and the clock,
register and logic power from 25.1 mW to 21.8 mW. Release 1.2 adds two
read-only counters to the register port, `branch_flushes` at 0x89 and
`full_flushes` at 0x8A, as a functional ECO on release 1.1's routed
database (doc/eco.rst).

Setup, hold and the other slack checks pass in both modes at SS, TT and FF
in every release since 1.1, with routing, clocks, slew, port skew, IR drop,
DRC, LVS, equivalence, crossings and the gate-level testbench. The instance
count stays over the planned figure (see Status).

[![Routed block](runs/img/final_r20_small.png)](runs/img/final_r20.png)

The picture is the final database of release 1.3 (run r20), drawn by
flow/route_image.py with the routing layers M2 to M7 and no cell outlines,
and reduced to a third by scripts/small_image.py (the full-size picture is
runs/img/final_r20.png; release 1.2's is runs/img/final_r17.png and release
1.1's runs/img/final_r15.png): snapshot SRAMs in two rows along the north
edge, free-list register files against the east edge, all data pins on the
south edge. The spare clusters are not told apart at this scale.

## Targets

| Target | Limit | 1.3 (r20 sign-off) | 1.2 (r17 sign-off) | 1.1 (r15 sign-off) |
|---|---|---|---|---|
| Setup slack, `func` and `shift`, SS, TT and FF | not negative | +4.5 ps (`func`, SS) | +3.1 ps (`func`, SS) | +3.2 ps |
| Hold slack, `func` and `shift`, SS, TT and FF | not negative | +3.8 ps (FF) | +5.1 ps (FF) | +6.9 ps |
| Port skew from the mean | 62.5 ps | 51.4 ps (SS) | 27.9 ps (SS) | 31.0 ps |
| Clock slew at TT | at most 60 ps | 43.4 ps, none over | 40.1 ps, none over | 37.9 ps |
| Slew at SS | at most 320 ps | none over, worst 312.7 ps | none over | none over, worst 301.3 ps |
| Routing | no fault | none | none | none |
| Static IR drop | 2% per rail | 0.74% VSS, 0.86% VDD | 0.61% VSS, 0.67% VDD | 0.62%, 0.69% |
| DRC, LVS | no fault | pass | pass (LVS traces metal to pins, the kit has no LVS deck) | pass |
| Power on the workload, TT | at most 75.0 mW | 56.9 mW | 57.5 mW (macros as their Liberty states plus the specification's 29.0 mW, so an estimate) | 58.7 mW |
| Clock, register and logic power, TT | at most 22.6 mW | 20.4 mW | 21.0 mW | 21.8 mW |
| Standard-cell area, spares included (goal of 1.3) | at most 10,000 um2 | 9,944.8 um2 | 10,507.6 um2 | 10,444.7 um2 |
| Hold buffers (goal of 1.3) | at most 2,500 | 947 | 5,511 | 5,421 |
| Scan hops captured over 5 ps late, SS and FF (goal of 1.3) | none | 18 at SS, 6 at FF, worst 7.3 ps (open) | not measured | 57 at SS, 38 at FF |
| Spare cells (goal of 1.3) | at least 400, every cell within 30 um | 440 in 40 clusters, worst 28.1 um | none | none |
| Clock nets keep their spacing rule | beyond 1 um pin stubs | 398 nets pass | 199 nets fail | pass |
| Cells added by the ECO (goal of 1.2) | at most 1,500 | | 492 | |
| Nets rerouted by the ECO (goal of 1.2) | at most 5,000 | | 1,457 | |
| Throughput (`groups_per_kcycle`) | at least 1000 | 1000 | 1000 (bench `workload`) | 1000 |
| Latency, decode pins to dispatch pins | at most 5 cycles | 5 | 5 (bench `workload`) | 5 |
| Flush to first renamed group | at most 4 cycles | 4 | 4, 3 for a branch flush (bench `workload`) | 4 |
| Coverage, lines and branches | at least 90% | 100% | 100% | 100% |
| Instances | about 50,000 | 88,251 placed, 85,950 synthesized (open) | 93,684 placed (open; corrected planned size in doc/spec.rst) | 93,192 placed, 88,104 synthesized |
| Outline | fixed at RTL freeze | the same | 205.2 x 102.6 um die, 203.04 x 101.52 um core | the same |
| Starting utilization | 53% | 50.4% at floorplan, 53.9% placed, 55.2% final | 52.8% at floorplan (release 1.1's), 57.9% final | 52.8%, 58.0% final |
| SLVT share | at most 28% | 3.9% of logic instances | 9.0% of logic instances | 8.9% |
| Cell list | no banned cell | none | none in the patched netlist or in the ECO's databases | none |
| Scan chains | at most 400 flops | 24 chains, longest 259, shift simulation passes | 24 chains, longest 319, shift simulation passes | longest 256 |
| Flush refill read | not negative | +13.5 ps at SS | +15.0 ps at SS on the ECO's final database | +15.0 ps at SS |

The 1.3 figures come from run r20. Release 1.3's starting utilization is
50.4% because the outline stays fixed while the synthesized netlist shrank
(ABC's area script); the floorplan check on the placed and final databases
(53 to 75%) passes. The 1.2 figures come from run r17 and the 1.1 figures from run r15. The power
of release 1.2 is measured on its own bench, whose workload run is 250 ns
longer (it also reads 0x89 and 0x8A), so its energy on the run rose by 3.8%
while its mean power fell (runs/r17_release_1_2.rst, Before and after).
runs/signoff.csv, written by `signoff run --record` in both runs, holds their
sign-off figures under `renamer_eco` and `renamer`. Every run is listed in
runs/runs.rst.

## Release 1.3

Release 1.3 is commit 29fa16a, tagged v1.3. It was built on commit fac5aae
by run r20 on 2026-12-26, from an empty build folder, with `make route` and then `make gds` and
`make signoff RECORD=--record JOBS=8` (about 3.5 h on 8 threads, detailed
routing on 12). The sign-off ended in SIGNOFF PASS with 28 checks passed,
its three goals among them, and wrote runs/signoff.csv. `signoff run
signoff/renamer.toml --release` on the same final database then ended in
SIGNOFF PASS with 29 checks passed, its record check among them
(runs/excerpts/r20_release.txt). The commits after fac5aae
change documents, records and signoff/pending; no input of a stage
changed. It builds from a clean checkout of its commit with

    git checkout 29fa16a            # release 1.3, tag v1.3
    make signoff RECORD=--record    # flow to GDS, views, sign-off, project checks (about 3.5 h from empty)

The plan is doc/release_1_3.rst, with review rows A1 to A10 and B1 in
doc/design_review.rst. The flow maps with ABC's area script, sets the flow
fanout limit to 64, clocks the snapshot macros early from two spines,
removes leaf buffers below small register gates, shortens the delay chain
above the ungated register tree, repairs hold with a 5 ps margin, orders
the scan chains by clock arrival, places 440 spare cells in 40 clusters,
and in its ECO stage routes the changed nets together with every clock net,
so that the clock nets keep their double-spacing rule. Runs r18 and r19
(runs/r18_release_1_3_base.rst, runs/r19_release_1_3_base.rst) found where
the area went and tried each step.

The views are written to build/handoff/ by the same scripts and under the
same file names as before (see Hand-off views). The hand-off check passed
on them. Release 1.2's views were not at hand for scripts/compare_views.py,
so doc/integration.rst (Release 1.3 views) gives the changes from release
1.2's record.

Before and after, by class, from the sign-off's power tables split by
scripts/power_table.py (runs/excerpts/power_1_2.txt and power_1_3.txt,
area from the LEF sizes):

| Class | 1.2 cells | 1.2 um2 | 1.2 mW | 1.3 cells | 1.3 um2 | 1.3 mW |
|---|---|---|---|---|---|---|
| Logic | 71,905 | 6,855.5 | 5.66 | 70,607 | 6,498.6 | 5.48 |
| Repair buffers | 7,514 | 648.2 | 4.71 | 7,784 | 803.6 | 4.99 |
| Hold buffers | 5,511 | 401.8 | 0.64 | 947 | 69.0 | 0.21 |
| Port buffers | 1,126 | 82.1 | 0.41 | 1,127 | 82.2 | 0.52 |
| Clock tree | 1,276 | 265.1 | 4.20 | 914 | 181.4 | 3.91 |
| Registers | 5,995 | 2,187.2 | 5.22 | 5,995 | 2,189.9 | 5.15 |
| Clock gates | 208 | 61.1 | 0.15 | 208 | 61.1 | 0.15 |
| Ties | 149 | 6.5 | 0.00 | 149 | 6.5 | 0.00 |
| Spares and their ties | | | | 520 | 52.5 | 0.00 |
| Standard cells | 93,684 | 10,507.6 | 21.00 | 88,251 | 9,944.8 | 20.41 |
| Macros, their Liberty power | 13 | 1,433.7 | 7.51 | 13 | 1,433.7 | 7.51 |

| Figure | 1.2 (r17) | 1.3 (r20) |
|---|---|---|
| Setup and hold slack, sign-off | +3.1 ps SS, +5.1 ps FF | +4.5 ps SS, +3.8 ps FF |
| Signal wire | 705,800 um | 735,278 um |
| Utilization at floorplan and final | 52.8% (release 1.1's), 57.9% | 50.4%, 55.2% |
| Power on the workload | 57.50 mW | 56.92 mW |

## Release 1.2

Release 1.2 is commit c940139, tagged v1.2, and was built on commit
0d24c62. Run r17 built it on 2026-12-25 with `make signoff-eco
RECORD=--record JOBS=8` on the build folder of r16, whose release 1.1 base
had been rebuilt from empty with r15's figures at every stage, and
`signoff run signoff/renamer_eco.toml --release` on the ECO's final database
then ended in SIGNOFF PASS with 30 checks passed, its record check among
them (runs/excerpts/r17_release.txt). The commits after 0d24c62 change
documents, records (runs/signoff.csv among them, as `--record` wrote it),
signoff/pending (its release 1.2 row removed before the release check) and
two report scripts (scripts/db_figures.tcl and scripts/power_table.py); no
input of a stage changed.

Release 1.2 is an ECO on release 1.1: the RTL, testbench, constraints and flow
of release 1.1 stay as they are in its commit. The RTL and testbench changes
are the patches eco/flush_counters_rtl.patch and eco/flush_counters_bench.patch
of that commit, which its make applies to a copy in build/eco/src. The ECO
stage (eco/flush_counters.tcl) copies the cones that the patch changes from the
resynthesized copy into release 1.1's final database, places them with every
old cell locked, stitches the 64 new flops into a scan chain, reroutes only
the nets whose pins changed, and fixes the last setup and hold misses by
threshold swaps and hold buffers. Its own sign-off configuration is
signoff/renamer_eco.toml, with the same locked limits, a `[frozen]` table and
the ECO's goals. The stage took 42 minutes on 8 threads, against 112 minutes
for the full reroute of release 1.1's own ECO stage. On main the patches are
applied to rtl/, tb/ and tests/, and the ECO's stage, make targets and
configuration are gone. The whole release builds from a clean checkout of
its commit with

    git checkout c940139                # release 1.2, tag v1.2
    make signoff-eco RECORD=--record    # release 1.1's flow and views, patched copy, ECO stage, 1.2 views, comparison, sign-off, project checks (about 6 h on 8 threads from empty)

The locked testbench is now release 1.2's, so the lock check of a rebuild of
release 1.2, 1.1 or 1.0 fails on tb/renamer_tb.sv and tb/ren_model.sv alone.
Their sign-off runs stand and need no rebuild.

Its views are written to build/eco/handoff/ by the same scripts as release
1.1's (see Hand-off views), under the same file names, and
scripts/compare_views.py finds the outline, pins, pin order and arcs equal
to release 1.1's. The Liberty and SDC values move with the new tree loads
(the `clk` insertion delay at SS by up to 24.8 ps); doc/integration.rst
(Release 1.2 views) lists the changes.

The plan and its review rows E1 to E19 are in doc/eco.rst and
doc/design_review.rst, the bench patch in doc/verification.rst (Release
1.2), and the runs in runs/r16_release_1_2_eco.rst and
runs/r17_release_1_2.rst.

## Release 1.1

Release 1.1 is commit eed036c, tagged v1.1. Run r15 built it on 2026-12-25 from
an empty build folder with `make signoff RECORD=--record`: the flow ran on
commits 3ed2db6 and df860d7, and the sign-off and the project checks ran
again on commit 0aad7ef, which adds a model for the scan shift simulation.
Every stage of the flow was up to date in that last `make`, because the
inputs of every flow stage are the same files in all three commits and in
the tag.
`signoff run signoff/renamer.toml --release` on the final database ended in
SIGNOFF PASS with 29 checks passed, the two power goals among them
(runs/excerpts/r15_release.txt). The only listed miss is the instance count
(signoff/pending). It builds from its commit:

    git checkout eed036c            # release 1.1, tag v1.1
    make signoff RECORD=--record    # about 5.5 h on 11 threads

The plan is in doc/spec.rst (Clock gating), its review in
doc/design_review.rst (G1 to G3), the measurements and trials behind it in
runs/r13_clock_gating.rst, the first attempt at the release run in
runs/r14_release_1_1_attempt.rst, and the release run in
runs/r15_release_1_1.rst. The RTL is frozen at commit ebfec59. The hand-off
views are the same files as in release 1.0 (see Hand-off views), built by
the run's `make signoff`.

The sign-off's power figure is the cells' power plus the specification's
assumed power of every macro for the drop, 29.0 mW in all. The macro group
below therefore holds the macros twice: as their Liberty states, and as the
specification assumes. The saving at the macros is what their Liberty charges
for an idle clock edge; a memory that gated its own clock on its enable would
save less than this table shows. The columns are the sign-off's power
tables split by scripts/power_table.py (runs/excerpts/power_1_0.txt,
power_1_1.txt and power_1_2.txt).

| Group (mW) | 1.0 (r12, sign-off) | 1.1 (r15, sign-off) | 1.2 (r17, sign-off) |
|---|---|---|---|
| Macros, their Liberty power | 34.03 | 7.85 | 7.51 |
| Macros, the specification's figures | 29.00 | 29.00 | 29.00 |
| Clock tree and gates | 5.28 | 4.44 | 4.36 |
| Registers | 6.47 | 5.39 | 5.22 |
| Logic, repair, hold and port buffers | 13.35 | 11.98 | 11.42 |
| Total | 88.13 | 58.66 | 57.50 |
| Clock, register and logic power (goal 22.6) | 25.10 | 21.81 | 21.00 |

Release 1.2's column is measured on its own bench's workload run, which is
250 ns longer than release 1.1's (4,512.7 against 4,262.7 ns) at low
activity, so its mean power falls although its energy on the run rises from
250.0 to 259.5 nJ.

| Figure | 1.0 (r12) | 1.1 (r15) | 1.2 (r17) |
|---|---|---|---|
| Logic instances | 93,811 | 93,192 | 93,684 |
| Cell area | 10,389 um2 | 10,445 um2 | 10,508 um2 |
| Hold buffers | 4,211 | 5,421 | 5,421 and 90 of the ECO |
| Clock gates | 69 | 204 | 208 |
| Leakage, cells and macros | 1.79 mW | 1.80 mW | 1.80 mW |
| Signal wire | 673,849 um | 700,347 um | 705,800 um |

## Status

- Closed: specification and review table, RTL of every unit (frozen, see
  below), reference model and testbench (12 runs pass on RTL, on the
  synthesized and on the final netlist; coverage 100% of lines and branches;
  mutants within their bars), cell list and checker, constraints for `func`
  and `shift`, the flow to GDS with an ECO stage and a threshold-voltage
  swap after it, the hand-off views, sign-off of release 1.0 (r12) and
  release 1.1 (r15) with both power goals, release 1.2 as an ECO on
  release 1.1 with its own sign-off and goals (r17), and release 1.3 as a
  new layout with its area and power goals (r20).
- Open: the instance count is well over the planned 50,000 at every legal
  `NUM_PREGS`. The specification states the corrected planned size with a
  count by unit, and the row stays in signoff/pending.
- Open: release 1.3's scan hop figure. 18 hops at SS and 6 at FF capture
  more than 5 ps later than they launch on the final database (worst 7.3 ps
  at SS and 7.0 ps at FF), against none. The chains are ordered after the
  tree in 2 ps bins of SS arrival on estimated wires, and routing and the
  ECO stage's reroute of the clock nets move the arrivals by more than
  that. The shift-mode hold checks pass at every corner, so the late hops
  are margin, not faults. The row stays in signoff/pending (review row
  A3).
- Known weakness: the register port's crossing path into the holding
  register moves with each full reroute. In release 1.0 the ECO could not
  keep a setup margin for it (repair_timing stopped with RSZ-0074). Release
  1.1 repairs with a 5 ps margin; in r15 the ECO's full reroute then took
  that path from above +5 ps to +0.3 ps, and the threshold-voltage swap
  after the ECO moved 10 cells to LVT as a residual step
  (runs/r15_release_1_1.rst).
- Release 1.1 has 5,421 hold buffers against 4,211 in 1.0: the macros are
  clocked one gate later, and the tree is balanced against 189 register
  gates.
- Release 1.2: the ECO's router rewrote 217 clock nets with their
  double-spacing rule lifted, so their segments are stored without the
  rule (24 of them changed shape); the mean `clk` arrival at SS rose from
  376.6 to 385.4 ps, and its cause beyond the new leaf loads was not traced;
  the stage's own crossing report reads `No paths found`, and the figure
  comes from the stage's check and the sign-off (runs/r17_release_1_2.rst).
- Release 1.3: port skew at SS is 51.4 ps (`s4_busy_q[8]`, early on its
  gated branch) against the limit of 62.5 ps, where release 1.2 had
  27.9 ps. The tree stage already left 48.6 ps (a late retirement-map
  register then), so it comes from the tree, not from routing.
- The block has one level, so there is no flat timing across a hierarchy.

## Release 1.0

Release 1.0 is commit f35f040, tagged v1.0. Run r12 built it on 2026-12-24
from an empty build folder, and `signoff run signoff/renamer.toml --release`
on its final database ended in SIGNOFF PASS with 29 checks passed
(runs/excerpts/r12_release.txt). It drew 88.1 mW on the workload, and its
figures are in the 1.0 columns above and in runs/r12_release_run.rst. It
builds from its commit as it did then, with the same tools:

    git checkout f35f040            # release 1.0, tag v1.0
    make signoff RECORD=--record    # about 3.5 h on 8 threads

## Hand-off views

The views are built from a clean checkout with the installed tools, and none
of them is kept in the repository:

    make signoff RECORD=--record    # flow to GDS, views, sign-off, project checks (about 5.5 h on 11 threads for 1.1)
    make handoff                    # the views alone, once build/renamer/6_final.odb exists

| View | File in build/handoff/ |
|---|---|
| Layout with fill | renamer.gds |
| Abstract | renamer.lef |
| Port timing at SS and FF | renamer_ss.lib, renamer_ff.lib |
| Netlists, with and without fill, tap and decap cells | renamer.v, renamer_logic.v |
| Parasitics | renamer_ss.spef, renamer_ff.spef |
| Constraints by mode and corner | renamer_func_ss.sdc, renamer_func_ff.sdc, renamer_shift_ss.sdc, renamer_shift_ff.sdc (renamer_func.sdc and renamer_shift.sdc are the SS ones) |
| Technology set-up for OpenROAD | renamer_tech.tcl (set `asap7_platform` first) |
| Pin order | renamer.pins, written by pins/make_pin_order.py |

`make handoff` ends with scripts/check_handoff.tcl, which holds the LEF and
both Liberty views to the netlist's ports, the die and the pin order.
`make check-handoff-faults` shows it failing on four damaged copies.
doc/integration.rst describes the views, the edges, port timing, resets,
scan and every figure that is an estimate.

## RTL freeze

Release 1.1 froze the RTL again at commit ebfec59, after the clock gates
whose reason is measured in runs/r13_clock_gating.rst. Release 1.0 froze it
at commit 9473ee8. Release 1.3 lifts the freeze for the flush counters of
release 1.2, applied to the RTL unchanged, and for one fix in the register
port (commit 10fc69f): the holding register's load enable no longer carries
the asynchronously asserted core reset (doc/design_review.rst, row B1). CI
runs the coverage check.

## Use

The project needs these tools, as installed on the build machine: the
`signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module, GNU make and Python 3.

The test command, which CI runs, is:

    make ci

It runs the lock, design and testbench checks, the coverage check, the
mutant draw, the unit tests, the reset path check on the RTL and on damaged
copies, synthesis and the flow through placement, the early sign-off on the
placed database, the floorplan checks, the scan shift simulation and the
spare-cell check on the placed database. It ends with a line of passed and
failed steps.

| Target | What it does |
|---|---|
| `make bench` | lock, design and testbench checks on the RTL |
| `make mutants`, `make coverage` | mutant draw and coverage |
| `make unit` | unit benches of the free list, snapshots, register port and clock gates |
| `make params` | testbench at `NUM_PREGS` 384 and 512 |
| `make reset-x` | four-state reset simulation in Icarus |
| `make reset-paths` | no register kept through a reset has that reset in its load enable, clock gate or data (scripts/check_reset_paths.py on the RTL), and the check on damaged copies |
| `make scan` | shift simulation through every scan chain of the final database (`SCAN_DB` names another) |
| `make unit-count` | cells by unit from a hierarchical synthesis, into runs/excerpts/unit_count.txt |
| `make place` | cell list, synthesis, floorplan, grid, scan and placement |
| `make early` | early sign-off on the placed database |
| `make check-cells`, `make check-slvt`, `make check-floorplan` | project checks of the cell list, SLVT share and floorplan |
| `make cts`, `make route`, `make eco`, `make final`, `make gds` | the stages after placement (`make eco` includes the threshold-voltage swap) |
| `make handoff` | the hand-off views in build/handoff/ and their check |
| `bash tests/power/enable_counts.sh` | how often each bank and macro changes and is enabled on the workload |
| `bash scripts/power_estimate.sh DB DIR [TITLE] [SPEF]` | power of a placed, tree or routed database on the workload, by unit, class and Vt |
| `make check-handoff`, `make check-handoff-faults` | the hand-off check alone, and on damaged copies of the views (`HANDOFF_DIR` names another folder) |
| `make signoff` | the flow to GDS, the hand-off views, the whole sign-off, then the project checks on the final database (scripts/project_checks.sh); `RECORD=--record` writes runs/signoff.csv |
| `make check-spares`, `make check-figures` | spare cells, the clock nets' spacing rule, hold buffers and scan hops of `FIGURES_DB` (the final database by default; scripts/check_spares.tcl, check_clock_rules.py, check_hold_buffers.tcl, check_scan_hops.tcl) |
| `make check-spares-faults`, `make check-figures-faults` | those checks on damaged copies of the database |
| `make compare-views`, `make check-compare-faults` | an earlier release's views (`REFERENCE_VIEWS`, built from its commit) against build/handoff/ (scripts/compare_views.py: outline, pins and arcs must be equal, value changes are listed), and that comparison on damaged copies |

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
- doc/eco.rst: the ECO of release 1.2, its stage, routing and timing plan
  (the stage is in release 1.2's commit).
- doc/release_1_3.rst: the plan of release 1.3, its area and hold recovery
  and its spare cells.
