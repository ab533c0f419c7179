Release 1.3: new base with the flush counters
=============================================

Release 1.3 is built again from its RTL, which now carries the two flush
counters that release 1.2 added by ECO (``branch_flushes`` at 0x89 and
``full_flushes`` at 0x8A, see the register map in the interface note). The
rebuild is used to give back the standard-cell area that repair and hold
fixing took in releases 1.1 and 1.2, and to place spare cells, so that the
next fix after this release can be made in metal only. Function, ports,
pins, pin order, outline, macros, clocks, constraints and the locked limits
stay as they are.

Goals
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.2 (run r17)
   * - Standard-cell area, as sign-off's placement check counts it (macros,
       taps and fill apart), spares included
     - at most 10,000 um2 (sign-off goal)
     - 10,507.6 um2
   * - Power on the workload, and clock, register and logic power
     - at most 75.0 and 22.6 mW (sign-off goals)
     - 57.50 and 21.00 mW
   * - Hold buffers
     - at most 2,500 (project check)
     - 5,511
   * - Scan hops captured more than 5 ps later than they launch, at SS and FF
     - none (project check)
     - 57 at SS and 38 at FF on release 1.1's routed database
   * - Spare cells
     - at least 400 in clusters of one mix, every standard cell within 30 um
       of a cluster (project check)
     - none

Sign-off counts the macros apart (``macro_area_um2``, 1,433.7 um2), so the
goal asks for 4.8% less than release 1.2, and for the spares on top. Every
other target holds with its release 1.2 figure as the bar.

RTL
---

eco/flush_counters_rtl.patch and eco/flush_counters_bench.patch of release
1.2's commit are applied to rtl/, tb/ and tests/ unchanged. The locked
testbench is release 1.2's.

The register port's holding register (``hold_word``) keeps its value through
a core reset, and its load enable no longer carries the asynchronously
asserted core reset. It comes from ``core_request`` and ``core_ack`` alone,
so reset-net skew can no longer let ``core_ack`` rise while ``hold_word``
keeps the previous read's word. scripts/check_reset_paths.py checks the
rule on the RTL for every register kept through either reset. No other RTL
change is made.

Where the area went
-------------------

Release 1.1's databases were read stage by stage (the cell classes follow the
instance names, as in scripts/power_table.py):

- Global placement's timing-driven passes add nearly all repair buffers
  (7,247 of 7,514, 593 um2). They rebuild the buffer trees that synthesis
  made and the floorplan removed. Without them 2,140 of their 3,182 root nets
  break the 320 ps slew limit, and a plain repair_design needs 1,232 um2 more
  and misses setup by 1.1 ns. They stay. The flow's fanout limit of 24 split
  1,486 select and enable nets, and setup at placement was -27.9 ps. Sign-off
  sets no fanout limit.
- repair_timing resizes fewer than 40 cells a stage, and 71,468 logic cells
  stay as synthesized. Downsizing every cell with 100 ps of slack would give
  back 1.6 um2. Synthesis is what sets the logic area.
- Hold buffers end at the snapshot macros' write data (2,607), at flops
  behind input ports (1,847), at other flops (756) and at scan SI pins
  (191). The macros are clocked 74 ps after the flops that launch their
  write data at FF, and their data pins need 50 ps of hold. Their write data
  have at least 705 ps of setup slack, and their other inputs 191 ps.
- 180 register gates of 8 to 16 flops each get a root buffer and two leaf
  buffers from the tree builder (540 BUFx12, 125 um2).
- The scan re-stitch after the tree puts an ungated flop at each chain end.
  The last hop then runs from the chain's earliest flops to that flop, up to
  40 ps later, in 21 of 23 chains.

Recovery
--------

Each step was tried at placement or after the clock tree (run r18) before it
was taken into the flow. The tree stage of the first base (r18) still had
2,500 hold buffers and 10,063.9 um2, and global routing took them to 2,718
and 10,086.1 um2, with 1,657 hold buffers behind input ports. The
shortened delay chain is the answer to that. The run record
(runs/r18_release_1_3_base.rst) has every trial.

.. list-table::
   :header-rows: 1

   * - Step
     - Trial result
     - Margin given up, and what still holds it
   * - Flow fanout limit 64 (flow/renamer.sdc)
     - setup at placement -27.9 to +17.3 ps, 324 nets split, 28 um2 more
     - none; scan_en still gets its buffer tree
   * - ABC's area script in synthesis
     - 369 um2 less logic, 155 um2 more repair; crossing path -137 ps at
       placement, repaired to +2 ps at the tree stage by 157 resized cells
     - none
   * - Snapshot macros clocked early from two spines, fed from the ungated
       tree at least 155 ps before the register mean at FF; register files
       unchanged
     - hold buffers 4,884 to 2,641, none at the macros' data pins
     - setup at the macros' inputs (at least 356 ps at SS before) and at
       their gates' enables (283 ps), timed by sign-off
   * - Leaf buffers removed below register gates of up to 16 flops
     - 360 BUFx12 fewer, 78 um2, 76 more hold buffers
     - clock slew at TT, timed by sign-off
   * - Hold margin of the tree and global-route repair 10 to 5 ps
     - 2,859 to 2,404 hold buffers with the steps above
     - the ECO stage's hold repair on extracted wires with 5 ps, and
       sign-off hold
   * - Delay chain above the ungated register tree shortened until its port
       registers are clocked no later than the mean at FF
     - two buffers; hold buffers 2,500 to 1,209, design area 11,568 to
       11,473 um2, port skew at SS 47.2 to 19.8 ps
     - setup from gated to ungated registers, timed by sign-off
   * - Chain ends chosen by arrival (within 30 ps of the mean at FF and
       50 ps at SS), flops ordered in 2 ps bins of SS arrival
     - late hops 9 at FF and 1 at SS on the trial database, from 57 and 38
       in release 1.1's final database
     - port skew of the scan ports, timed by sign-off against 62.5 ps

Spare cells
-----------

flow/spares.tcl places 40 clusters on an 8 by 5 grid over the core, after
global placement and the scan stitch. A grid point inside a macro's 3 um
keep-out or a pin channel moves to the nearest free point. Each cluster holds
eleven LVT cells at unit drive or above: two INVx1, BUFx2, NAND2x1, NOR2x1,
AND2x2, OR2x2, AO21x1, OA21x2, XOR2x2 and SDFHx1, 440 cells and 49 um2 in
all, and 52.5 um2 with their 80 tie cells. Their names are
``spare_NN_KIND``. Every input is tied low through a
TIELOx1 (``tie_spare_NN_gates`` for the gates, ``tie_spare_NN_flop`` for the
flop), and every output is open. The gates, the ties and the tie nets are
dont_touch. The flop is not, because a dont_touch flop stops the tree
builder. Its clock is tied, so it is the only unclocked register that the
placement's constraint check accepts, and it joins no scan chain.
scripts/check_spares.tcl checks count, mix, spread, coverage, ties, open
outputs, scan and the cell list.

A cluster can build a small change of state and its read-out, such as one
2:1 multiplexer and one flop. It holds no clock gate, so a change that needs
a new gate or more flops than the nearby clusters hold is not a metal-only
fix (see the integration notes).

ECO stage
---------

The timing ECO after detailed routing keeps its repair and threshold swaps,
but routes again only the nets of new, moved and resized cells together with
every clock net, where releases 1.0 and 1.1 rerouted every signal wire
(112 minutes in run r15). A threshold swap keeps the footprint and pins, so
its nets stand. The clock nets keep their double-spacing rule, which release
1.2's ECO lifted for its routes. Kept from the first route, their wires broke
M1 spacing at 3,552 clock buffer pins once the router ran again (run r19),
so they are routed afresh with the rule. A partial route that still has
faults after 16 iterations, or that stops on a pin without an access point
(DRT-1231), is dropped for a reroute of every signal wire. In run r20 the
partial route of 1,229 nets reached 0 faults in seven iterations and
35 minutes.
