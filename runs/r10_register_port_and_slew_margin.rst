r10: register port under its pins, slew margin, rows apart
==========================================================

This run takes the three sign-off misses of r07 at their causes and goes
from the floorplan to GDS and the whole sign-off on the frozen RTL, at
``NUM_PREGS`` 320 and 1.25 ns.

- Routing. The snapshot macro rows stand 0.48 um apart (r09).
- Clock slew. The 87 flops of the register port's ``reg_clk`` side, its
  synchronizers and the core-side holding register are set under the
  register port's pins at the west end of the north edge and held there
  through global placement, so that their logic is drawn to them.
- Slew. ``repair_design`` keeps 20% of slew and capacitance margin at
  placement, after the tree and in each repair round on global routes. The
  ECO stage gives the drivers of nets within 10 ps of the limit the next
  drive of their own type.
- The outline is fixed at RTL freeze and stated in the floorplan script.

Floorplan, placement and the tree stage ran as OpenROAD commands from the
committed scripts in a second checkout on 8 threads, and their databases were copied into the main build folder.
make then ran global routing, detailed routing, the ECO, the final stage and
GDS on 8 threads. flow/reports.tcl changed after the tree stage in one
summary line only, so the tree database was kept. Synthesis is that of r07,
whose inputs have not changed.

Slew at the cause
-----------------

In r07, 19 nets were over 320 ps at SS on the routed wires before the ECO,
and the final database had 113 pins over. The same nets had been within the
limit on global routes, where repair worked to the limit itself. Their
extracted slew was up to 1.20 times their global-route slew:

.. list-table::
   :header-rows: 1

   * - Net (driver, pins, half-perimeter)
     - Global route
     - Routed
   * - ``_000629_`` (map entry flop ``entry_q[18][4]``, SDFHx1, 7, 94 um)
     - 317.6 ps
     - 380.9 ps
   * - ``_000557_`` (map entry flop ``entry_q[27][4]``, 6, 95 um)
     - 312.6 ps
     - 369.4 ps
   * - ``_000523_`` (map entry flop ``entry_q[31][2]``, 5, 108 um)
     - 308.7 ps
     - 365.2 ps
   * - ``net13240`` (placement buffer, 4, 140 um)
     - 307.9 ps
     - 344.0 ps
   * - ``_003901_`` (snapshot data flop to an output buffer, 2, 111 um)
     - 270.8 ps
     - 324.9 ps
   * - ``net4835`` (scan-enable fanout buffer, 24, 94 um)
     - 324.6 ps
     - 322.3 ps

Most are map entry flops, whose weak SDFHx1 output feeds read ports and
snapshot data spread over half the die, with the first repair buffer far
from the flop. The 20% margin makes repair buffer these nets closer to the
driver and split them earlier.

.. list-table::
   :header-rows: 1

   * - Nets over 320 ps at SS, routed, before the ECO
     - r07
     - r10
   * - Map entry flops
     - 12, worst 380.9 ps
     - 1, 327.6 ps
   * - Other flops
     - 2, worst 338.9 ps
     - 0
   * - Placement buffers
     - 2, worst 344.0 ps
     - 0
   * - Other logic
     - 2, worst 333.0 ps
     - 0
   * - Scan-enable fanout buffers
     - 1, 322.3 ps
     - 0

The one net left in r10 (``_000703_``, map entry flop ``entry_q[9][6]``,
seven pins from 322.7 to 327.6 ps) went to the ECO, which took its flop to
SDFHx2.

Register port
-------------

In r07 the ``cross_address`` flops followed their read mux to the middle of
the die, while the read-data flops sat by the south pins, so the ``reg_clk``
leaf nets spanned the die. With the flops under their pins the ``reg_clk``
tree is a few microns across.

.. list-table::
   :header-rows: 1

   * - Worst clock pin slew, flow's own timing at SS
     - After the tree
     - Global route
     - Routed
   * - ``clk``
     - 37.5 ps
     - 38.9 ps
     - 39.7 ps
   * - ``reg_clk``
     - 19.2 ps
     - 20.6 ps
     - 19.7 ps

The counters that the register port reads were drawn towards the corner with
the holding register. One of them, ``credit_stalls[8]``, is a port register
and is now the worst for port skew: 53.1 ps off the mean after the tree and
42.6 ps on global routes, against 62.5 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r10
   * - Setup WNS after placement, SS, ideal clocks
     - -7.6 ps
     - -20.6 ps
   * - Setup and hold after the tree (SS, FF)
     - +11.8 ps, +8.3 ps
     - +3.9 ps, +6.3 ps
   * - Hold buffers of the tree stage
     - 4,783
     - 5,244
   * - Global route overflow, wire length
     - 0, 800,633 um
     - 0, 806,672 um
   * - Setup and hold after repair on global routes
     - -0.6 ps, +8.3 ps
     - -1.6 ps, +0.2 ps
   * - Worst slew on global routes after repair
     - 320 ps limit reached
     - 268.6 ps
   * - Detailed route: iterations, time, faults left
     - 48 iterations, 82 min, 5
     - 8 iterations, 75 min, 0
   * - Routed setup and hold (SS, FF)
     - -14.6 ps, +3.8 ps
     - -12.4 ps, +2.3 ps
   * - Pins over 320 ps at SS, routed
     - 19 nets
     - 7 pins of one net
   * - After the ECO: setup, hold, slew pins over
     - +2.7 ps, +3.7 ps, 113 pins at sign-off
     - +2.5 ps, +4.1 ps, 0

The routing faults are closed. With the rows 0.48 um apart, detailed routing
ended with no fault::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 31654.
    ...
    [INFO DRT-0199]   Number of violations = 0.

ECO
---

On the extracted wires, six endpoints missed setup at SS, the worst the
register port's crossing from ``cross_address[1]`` to ``hold_word[3]``
(-12.4 ps against its 1,250 ps maximum delay), where the read mux output
now travels to the holding register in the north-west corner. Timing repair
resized four cells and added one hold buffer, and the slew step took
``u_map.entry_q[9][6]`` to SDFHx2::

    eco: u_map.entry_q\[9\]\[6\]$_SDFFE_PN0P_ from SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_L for the slew on _000703_
    [INFO RSZ-0051] Resized 4 instances: 1 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 6 cells added, resized or moved
    eco: 18 nets rerouted

The first ECO rerouted only those 18 nets. The router's first pass took 15
minutes and reported 498 faults, mostly M1 and M2 spacing, although the
routed database had none, and the third pass stopped::

    [ERROR DRT-1231] Pin u_snapshot.g_head\[37\].copy\[5\]$_DFF_P_/SI does not have access point

This is the third such stop on a scan input that the ECO had not touched
(two in r08). Rerouting the wires of the nets near the changed cells did not
cure it in r08. The ECO stage now destroys every signal wire once any cell
has changed and routes the whole block again from the kept global routes.

Why the ECO's router pass is long
---------------------------------

The router has no option to limit its work to a region or a list of nets.
On a database that is already routed, its first three passes run in an
incremental mode that skips the nets that kept their wires, but each pass
still builds every worker region of the die (FlexDR's main loop in the
OpenROAD source), so each costs about 15 minutes here however small the
change. The router also reports several hundred faults in the first pass
after reading a routed database back (407 in r07, 498 in r10), which keeps
it going beyond the first pass. In r07 the five faults between the abutting
rows could not be fixed, so it ran on to 54 minutes. A full reroute takes
about 75 minutes, so the ECO stage now costs about 20 minutes more than the
incremental pass of r07, and it no longer stops.

The ECO with every wire rerouted took 69 minutes in the router (peak 30 GB)
and ended with no fault.

Sign-off
--------

``make signoff RECORD=--record JOBS=11`` ran the whole sign-off on the final
database and GDS, then the project checks::

    SIGNOFF PASS renamer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    failed project checks: none
    7 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure (sign-off tool)
     - r07
     - r10
   * - Routing faults
     - 5
     - 0
   * - Worst clock pin slew, TT (limit 60 ps)
     - 75.2 ps, 8 ``reg_clk`` pins over
     - 30.3 ps (``restore_second_q``), 0 over
   * - Pins over 320 ps at SS
     - 113, worst 380.9 ps
     - 0, worst 317.5 ps (``output21649/A``)
   * - Setup WNS, SS
     - +2.7 ps (refill read)
     - +2.5 ps (``cross_address[4]`` to ``hold_word[5]``)
   * - Hold WNS, FF
     - +3.4 ps
     - +4.0 ps
   * - Port skew, SS
     - 27.5 ps
     - 41.5 ps (``credit_stalls[8]``)
   * - Static IR drop, VSS and VDD
     - 1.01%, 0.97%
     - 0.99%, 0.95%
   * - Power on the workload, TT
     - 88.0 mW
     - 88.2 mW
   * - Placed cells, cell area
     - 94,608, 10,444 um2
     - 95,368, 10,497 um2
   * - Wire length
     - 656,087 um
     - 663,959 um

The worst clock pin of each clock at TT: ``clk`` 30.3 ps at
``restore_second_q``; ``reg_clk`` is within the same limit, and its port
registers arrive within 0.9 ps of their mean (sign-off reports the worst pin
of all clocks only, and the flow's own timing reads 19.5 ps for ``reg_clk``
at SS).

The project checks passed on the final database: the cell list on every
netlist and on the routed database with fill (396,152 instances), SLVT 8.5%
of 95,368 logic instances, the floorplan check with the fixed outline, the
scan shift simulation through all 24 chains, the four-state reset
simulation, the unit benches and the parameter benches.

Margins that stay thin
----------------------

- Setup at SS is +2.5 ps on the register port's crossing from
  ``cross_address`` to ``hold_word``, held by its 1,250 ps maximum delay. The
  read mux sits by the maps and its output travels to the holding register
  in the north-west corner. Room would come from moving ``hold_word`` out of
  the fixed group, so that it sits at the mux output and only the
  ``reg_clk`` side stays by the pins, or from a setup margin in the ECO's
  timing repair.
- The flush refill read (R5) is no longer the worst path: +22.4 ps at SS from
  ``flush_snap_id_q`` and +7.0 ps from ``restore_second_q`` in the flow's
  own timing on the final database. The launch flops are port registers
  whose leaf arrives about 70 ps after the capturing ``slot_data`` leaf, and
  ``flush_snap_id_q`` (SDFHx1) reaches its 64-way select through a BUFx6f and
  two BUFx2 in series (180 ps). A parallel fanout tree of larger buffers, or
  a later leaf for ``slot_data[0]``, whose writes into the free-list macros
  have room, would give it more. Neither was needed for this run.
- The worst slew at SS is 317.5 ps against 320 ps, and the worst port skew
  41.5 ps against 62.5 ps. The counters that the register port reads moved
  to the corner with it, which raised the port skew from 27.5 ps.
- The ECO's slew step resizes only within 10 ps of the limit on the routed
  wires; the full reroute then moved slew by a few ps.

Not done in this run
--------------------

- The scan chain re-stitch of r11 (3,727 hold buffers instead of 5,244) was
  not taken, because r10 was in detailed routing when its trial passed.
- flow/cts.tcl has no ``global_connect`` after its repairs, so the tree
  database leaves 10,510 supply pins off their net until the final stage
  connects them. The final database passes the floorplan check.
- Floorplan, placement and the tree stage ran outside make, as described
  above, so this is not one ``make signoff`` run from an empty build folder.
