r17: release run of 1.2
=======================

This run finishes release 1.2, the flush counters at 0x89 and 0x8A added as
an ECO on release 1.1's final database (doc/eco.rst), where r16 stopped. It
ran the ECO stage three times and the ECO's sign-off twice, each time with
``make signoff-eco RECORD=--record JOBS=8`` (the first time with ``make
eco-stage``), on the build folder of r16, whose release 1.1 base was rebuilt
there with r15's figures at every stage. Each attempt found a fault of the
stage, fixed before the next one. The last one ended in::

    SIGNOFF PASS renamer_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with all four goals of the ECO met, and the project checks passed 7 of 7 on
the ECO's database. ``signoff run signoff/renamer_eco.toml --release`` on the
same database then ended in ``SIGNOFF PASS renamer_eco: 30 passed``, with
its record check comparing 19 of 19 figures to runs/signoff.csv
(runs/excerpts/r17_release.txt).
runs/signoff.csv holds the figures of this run under ``renamer_eco``.
runs/excerpts/r17.txt has the lines quoted here.

How the run went
----------------

1. ``make eco-stage`` on commit 0f7b1bc ran the stage through both routes,
   as in r16, and stopped in its fill again with DPL-0033: the 297,389
   fillers of release 1.1 put back by hand were overlapped by 297,521 new
   ones of the same names with the prefix ``ECO_FILLER_``. The filler placer
   ignores fillers that are already placed. A probe filled the routed ECO
   database of that run afresh: the placer's own names follow row and site,
   and 297,445 of its fillers had the name, master, place and orientation of
   release 1.1's. Sign-off's ``frozen`` passed 7 of 7 on that database with
   and without fill, so fillers are not part of ``placement``. The stage
   now fills the whole block again and counts the unchanged fillers
   (commit 1ae2771).
2. ``make signoff-eco`` on commit 1ae2771 ran the stage to
   its end in 51 minutes, the views, their comparison, the sign-off and the
   project checks. The sign-off failed in ``routing`` (39,369 rule faults,
   most of them minimum area and corner spacing on M2 to M4), ``drc``
   (16,843 V1 enclosure faults and four other rules in the sampled
   windows), ``lvs`` (5 M2 wires missing from the GDS), ``parasitics``
   (152 nets partly annotated), ``power`` and ``ir`` (the parasitics did not
   fit the layout), and goal ``nets_rerouted`` (59,928). The other 22
   checks passed, among them frozen, equiv, rtl, slack and gatesim, and
   cells_added read 492. Two faults of the stage lay behind this:

   - The final database had 8 of the router's wire patches, against
     170,898 in the database saved right after the second route and 169,506
     in release 1.1. A probe showed that ``extract_parasitics`` alone takes
     that database from 170,898 patches to 8: it re-encodes the wires it
     measures. The flow's own stages write their database before they
     extract; the ECO stage extracted in its own session after each route
     and wrote its database at the end. The missing patches are the minimum
     area and enclosure shapes that the router faults and the deck read,
     and the re-encoding changed the wires of nearly every net. The stage
     now extracts in an OpenROAD session of its own (eco/extract.tcl) from
     a copy of its database (commit 7286923).
   - Every partly annotated net had its unannotated pins on new cells. The
     Verilog reader gave release 1.1's cells escaped names
     (``u_reg_port.g_counter\[5\]...``), and the stage had named its 68 new
     cells and 8 of its new nets as the netlist prints them, so the SPEF's
     names did not find them. Renamed on a copy of the routed database, the
     probe passed ``parasitics``, ``frozen``, ``equiv`` and ``structure``.
     The stage now gives the new cells and nets the escaped form, and stops
     if a cell of release 1.1 would be renamed (commit 0d24c62). The stop
     was seen once on a bad input: with one gate of release 1.1's database
     given the plain name, the stage's renaming procedure ended with ``eco:
     cell u_reg_port.g_counter[5].u_low_gate.u_icg of release 1.1 has a name
     the reader would not give``.

3. ``make signoff-eco RECORD=--record JOBS=8`` on commit 0d24c62 ran the
   stage in 42 minutes, the GDS, the 1.2 views and their check, the
   comparison with release 1.1's views, the sign-off and the project
   checks, and passed. Its stage log::

       eco: 422 cells added, 475 nets changed, placed in 207 s
       eco: first detailed routing took 18 min
       eco routed: setup slack slow -8.65 ps
       eco routed: hold slack fast -23.56 ps
       eco: swap round 2, worst setup slack 3.1 ps, 0 paths under 3.0 ps
       eco: 27 endpoints under 2.0 ps of hold at FF after routing
       eco: 97 nets to route in the second route
       eco: second detailed routing took 17 min
       eco: 0 endpoints with negative hold at FF after the second route
       eco: 90 hold buffers in all, 13 cells to a faster threshold
       eco: 297521 fillers, 297217 of release 1.1's 299694 unchanged in name, master, place and orientation
       eco: 76 new cells and nets take the database's escaped names
       eco: crossing slack 14.26 ps extracted
       eco: 492 cells added, 545 nets rerouted
       eco: stage took 42 min

   The final database has all 170,898 patches, and the GDS stream gave no
   warning of joined paths.

The ECO's own figures
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 ECO
   * - Cells added (sign-off ``frozen``)
     - 492: 64 flops, 4 clock gates, 4 ``BUFx8`` under them, 90 hold
       buffers, 32 joins at ``hold_word``, 2 ``BUFx4`` for ``hold_load``,
       and the cones' logic and end buffers
   * - Cells removed, moved (sign-off ``frozen``)
     - 0, 0
   * - Cells resized (sign-off ``frozen``)
     - 13, all threshold swaps (footprint and pins kept)
   * - Nets rerouted (sign-off ``frozen``)
     - 1,457, of 94,720 signal nets (1.5%); the stage destroyed the wires of
       545 nets whose pins changed, and the router moved the rest as
       neighbours
   * - Stage wall time, 8 threads
     - 42 minutes, of which 18 and 17 in the two detailed routes, against
       112 minutes for the full reroute of release 1.1's own ECO stage
       (r15)
   * - Hold buffers the ECO adds
     - 90 (20 placed before routing on estimates, 70 after it, at the
       joins' ``A2`` inputs and one scan input)
   * - Scan
     - the chain from ``scan_in[0]`` grows from 255 to 319 flops; 5,991
       scan flops on 24 chains, shift simulation passes

Sign-off's ``frozen`` passed 7 of 7 items with 0 changes in ports, pins, pin
order, outline, clock tree and placement, and its ``except`` list allowed 72
changes (the 64 flops, 4 gates and 4 buffers), with no entry that matches
nothing. Goals::

    cells_added pass 492 (at most 1500)
    nets_rerouted pass 1457 (at most 5000)
    power_mw pass 57.502 (at most 75)
    logic_power_mw pass 20.997 (at most 22.6)

Before and after
----------------

Release 1.1's column is r15's sign-off, the 1.2 column this run's. Hold
buffers and clock gates are counted by scripts/db_figures.tcl on both final
databases; the workload's length and energy come from the sign-off's power
check, for release 1.1 from ``signoff run signoff/renamer.toml --only power``
on its rebuilt final database in this run, which gave r15's 58.657 mW again.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (r15)
     - 1.2 (r17)
   * - Setup slack, SS
     - +3.2 ps (``wb_tag_q[69]`` to ``s4_busy_q[9]``)
     - +3.1 ps (the same path)
   * - Register port crossing into ``hold_word``, SS, extracted
     - +28.0 ps
     - +14.3 ps (``cross_address[2]`` to ``hold_word[6]``)
   * - Hold slack, FF
     - +6.9 ps (scan input of ``u_free_list.slot_data[0][105]``)
     - +5.1 ps (scan input of ``u_reg_port.g_counter[3].low_q[7]``)
   * - Worst clock pin slew at TT
     - 37.9 ps
     - 40.1 ps (``u_reg_port.g_counter[6].high_q[21]``, a new flop)
   * - Port skew, SS
     - 31.0 ps
     - 27.9 ps
   * - Mean ``clk`` arrival at SS (hand-off SDC)
     - 376.6 ps
     - 385.4 ps
   * - Static IR drop, VSS and VDD
     - 0.62% and 0.69%
     - 0.61% and 0.67%
   * - Power on the workload, TT
     - 58.66 mW
     - 57.50 mW
   * - Clock, register and logic power
     - 21.81 mW
     - 21.00 mW
   * - Workload run, length and energy
     - 4,262.7 ns, 250.04 nJ
     - 4,512.7 ns, 259.49 nJ
   * - Leakage, cells and macros
     - 1.80 mW
     - 1.80 mW
   * - Placed logic instances
     - 93,192
     - 93,684
   * - Cell area, macros left out
     - 10,445 um2
     - 10,508 um2
   * - Hold buffers
     - 5,421
     - 5,421 and 90 of the ECO
   * - Clock gates
     - 204
     - 208
   * - Wire length
     - 700,347 um
     - 705,800 um
   * - SLVT share of logic instances
     - 8.9%
     - 9.0%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The power figure falls although cells were added, because the bench patch
reads 0x89 and 0x8A at the end of the workload run as well: the run is
250 ns longer at low activity, and the 29.0 mW that the specification
assumes for the macros is drawn over it too. The energy of the run rises
by 3.8%. The goals are judged on the sign-off's power figure as measured.
runs/excerpts/power_1_2.txt splits this run's power table by class and unit,
as power_1_1.txt does for release 1.1; the larger units draw 4 to 5% less
on the longer run, and ``u_reg_port`` 0.118 mW against 0.119.

The mean ``clk`` arrival at SS rose by 8.8 ps (reg_clk's from 60.4 to
64.1 ps, and at FF ``clk``'s from 230.3 to 236.4 ps). The extracted
capacitance of the clock nets is unchanged on the median; the root net
``clk`` gained 2.0 fF, and two of the four leaves that took the new gates
5.0 and 6.4 fF. What else adds to the rise was not traced. The 1.2 views carry the new
figure, and port skew fell.

Picture
-------

runs/img/final_r17.png is the ECO's final database drawn by
flow/route_image.py (M2 to M7, no cell outlines), and final_r17_small.png a
third of it by scripts/small_image.py. At this scale it shows the same
routing as release 1.1's picture: the ECO's 492 cells and 1,457 rerouted nets
lie by the register port and the holding register.

Views
-----

``make signoff-eco`` wrote the 1.2 views to build/eco/handoff/ and the
hand-off check passed (1,130 ports in the LEF and both Liberty views, 1,035
south and 95 north pins in order). scripts/compare_views.py then compared
them with release 1.1's views in build/handoff/::

    LEF: 1132 pins, outline and pins equal; obstructions equal (1150 and 1150 lines)
    pin file: 1131 lines, equal
    ss Liberty: 1130 pins, 4510 tables, 3615 changed; area 11726.29 -> 11789.326 um2
      setup_rising          1192 tables, largest change   -10.10 ps (scan_in[19] rise_constraint: -217.05 -> -227.15)
      hold_rising           1190 tables, largest change   +10.15 ps (scan_in[19] rise_constraint: 249.75 -> 259.90)
      rising_edge           2120 tables, largest change   +17.56 ps (dsp_snap_id[4] cell_fall: 1072.81 -> 1090.37)
      max_clock_tree_path      4 tables, largest change   +24.80 ps (clk cell_rise: 442.91 -> 467.71)
    VIEWS COMPARED: outline, pins and arcs equal

doc/integration.rst (Release 1.2 views) gives the changes in full.

Project checks
--------------

scripts/project_checks.sh on the ECO's database (``make eco-checks``
settings) passed 7 of 7: the cell list (no banned cell in the patched
netlist, the placed and the final ECO database), SLVT 9.0% (limit 28%), the
floorplan checks, the scan shift simulation through all 24 chains (chain 0
now 319 flops), the four-state reset simulation of the patched RTL, the unit
benches and the parameter runs.

The flush refill read (review finding R5), which the flow reports for
release 1.1 and the ECO stage does not, was read after the run with
``report_flush_refill`` of flow/reports.tcl on build/eco/6_final.odb and the
stage's SPEF (build/eco/6_final.spef) at both corners: +15.0 ps at SS, as in
release 1.1, and +504.7 ps at FF.

Noticed and not changed
-----------------------

- The stage's own report ``eco_final_crossing.rpt`` reads ``No paths
  found``: the path search of the long session fails after
  ``report_summary`` unless arrivals are invalidated, which the stage's
  crossing check does and this report does not. The crossing's figure
  (14.26 ps) comes from the stage's check and from sign-off. The script was
  not changed after this run, since the release is built from it.
- The router rewrote 217 clock nets with the double-spacing rule lifted, so
  their segments are stored without the rule (``TAPER``); 24 of them changed
  in shape, the rest kept their geometry. Sign-off holds nets with a
  non-default rule to the LEF's spacing, and ``routing`` passed.
- The second route's first iteration left 1,868 faults for 97 nets, against
  1,771 for the first route's 475 nets, in all three runs; it converged to
  0 in 17 to 22 minutes. Its cause was not looked into.
- Release 1.1's 5,421 hold buffers and its 30 late scan hops stay as they
  are; the base is frozen.
