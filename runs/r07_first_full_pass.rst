r07: first full pass to GDS and the whole sign-off
=================================================

The whole flow was rebuilt from an empty build/ with the scripts of commit
a6bc77d, and the final stage's filler list of the commit that adds this
record. Synthesis, placement, the clock tree and global routing repeated
r03, r05 and r06 exactly (placed setup -7.6 ps, setup +11.8 ps after the
tree, -0.6 ps after repair on global routes, no overflow).

Detailed routing
----------------

The router ran 48 iterations on 8 threads in 1 h 22 min, with a peak of
27.5 GB::

    iteration 0: 30683    iteration 3: 57    iteration 6 to 47: 5
    [INFO DRT-0267] cpu time = 09:34:18, elapsed time = 01:21:42, memory = 22502.72 (MB), peak = 27534.68 (MB)

The five faults left are M4 spacing, each between the obstruction of a
lower-row snapshot macro and the ``rd_out[0]`` pin of the macro just above
it. The two snapshot rows abut, and that pin lies 0.048 um above the upper
macro's lower edge, so the router can't reach it without coming within
spacing of the macro below. No routing option changes this. The floorplan now
leaves 0.48 um between the rows. That change is placed (setup +21.3 ps, the
floorplan check passes) but not routed yet.

Routed timing and the ECO
-------------------------

On extracted wires, three busy-bit endpoints missed setup at SS, all from the
writeback tag register ``wb_tag_q[69]`` (worst -14.6 ps at ``s4_busy_q[19]``).
The ECO stage resized two cells and added two hold buffers, then rerouted
twelve nets. The router's ECO pass still takes 54 minutes, because its first
two iterations cover the whole block (407 and 362 faults) before it settles
on the same five.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - After ECO
   * - Setup WNS, SS
     - -14.6 ps
     - +2.7 ps
   * - Hold WNS, FF
     - +3.8 ps
     - +3.7 ps
   * - Routing faults
     - 5
     - 5
   * - Wire length
     - 656,063 um
     - 656,087 um

Final stage
-----------

The first try stopped in filler placement::

    [ERROR DPL-0050] No fillers found for RVTN.

Fillers of all three threshold voltages in use are now listed. The
project's own drop estimate on the final database, at a uniform 0.2 activity
with the macros at their stated power, read 7.27 mV on VDD and 7.35 mV on
VSS (1.2%).

Sign-off
--------

``signoff run signoff/renamer.toml -j 11 --record`` ran every check on the
final database and GDS in 18 minutes. Sign-off passed: the testbench on RTL, on
the synthesized netlist and on the final netlist, coverage and mutants,
equivalence, structure and crossings, setup, hold, recovery and pulse width in
``func`` and ``shift`` at SS, TT and FF, port skew (27.5 ps, limit 62.5),
IR drop (1.01% VSS, 0.97% VDD), DRC and LVS. The DRC deck ran on 47 of the
die's 231 windows, drawn by the tool, and 27,752 markers of 17 rules that
stock blocks also break were not judged. The kit has no LVS deck, so LVS
traced the GDS's metal and vias to the cells' pins and extracted no device.
Neither macro has a layout, and both were taken as their LEF pins. Power on the workload is 88.0 mW at TT. The
figures are in runs/signoff.csv. The verdict was FAIL only because the
pending list still named checks that could not run before this pass. Those
rows are now gone. Three misses stand, listed in signoff/pending:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - routing
     - 5 M4 spacing faults
     - abutting snapshot rows (above)
   * - clocks
     - clock slew 75.2 ps at TT against 60 ps, 8 ``reg_clk`` pins
     - long leaf nets of the four BUFx12 leaf buffers of ``reg_clk``
   * - electrical
     - 113 pins over the 320 ps slew limit at SS, worst 380.9 ps
     - nets that were within the limit on global routes and not repaired
       after detailed routing

The project's own checks on the final database passed: no banned cell among
398,705 instances (fill included), SLVT 8.5% of logic instances, outline,
utilization, macros, pins, layers, 24 scan chains holding 5,927 flops, the
scan shift simulation, the reset simulation, and the unit and parameter
benches. The floorplan check first failed on the chains, because it followed
at most four buffers between chain members and hold repair had put more there.
It now follows 32. The shift simulation traced the same chains.

Next run
--------

Slew repair on the extracted wires was tried in the ECO stage (run r08). The
separated snapshot rows (run r09), and a fix for the ``reg_clk`` leaf slew,
need a new run from the floorplan.

Excerpts are in runs/excerpts/r07.txt, and the routed picture in
runs/img/final_r07.png.
