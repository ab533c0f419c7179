r12: release run from an empty build folder
============================================

This run builds the block from an empty build folder through every stage,
the hand-off views, the whole sign-off and the project checks, with
``make signoff RECORD=--record JOBS=11``. It takes in the two changes that
r11 left for the next full run: the scan chains are stitched again by clock
leaf in the tree stage, and the repair buffers join their supply nets there.

Sign-off ends in SIGNOFF PASS with 28 checks passed (frozen, antenna, rebuilt,
levels, faults and record not applicable), and the project checks pass.
runs/signoff.csv holds the figures of this run.

How the run went
----------------

The build folder was emptied and make started on commit 47018b2. Two stages
were changed on the way, and make continued each time from the stage that
changed. A stage is redone when the content of its inputs changes, and the
stages before each change have the same inputs on the final commit f35f040,
so the folder is the one that f35f040 builds from empty. The tree stage gave
the same figures as the r11 trial from the same placed database (3,727 hold
buffers, +3.71 ps setup at SS), although r11 ran on 4 threads and this run
on 8.

1. Synthesis to detailed routing ran on 47018b2 without a stop. Detailed
   routing ended with 0 violations after 90 minutes.
2. The ECO stage on 47018b2 had a 5 ps setup margin. repair_timing found 281
   endpoints under it, resized cells down to -0.7 ps and then stopped::

       [INFO RSZ-0094] Found 281 endpoints with setup violations.
       [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place16158/Y' and net 'net16157' at grid (13395, 1995): found route to 1 pins, expected 4

   Trials on the routed database with ``-skip_buffering`` and with
   ``-skip_buffering -skip_gate_cloning`` stopped at the same net. A trial
   without the margin, as in r10, ended at +2.7 ps at SS and +5.0 ps hold at
   FF, so commit 0c45249 repairs setup to zero again.
3. The ECO on 0c45249 rerouted every signal wire (0 violations), but the
   reroute moved the register port's crossing path
   (``cross_address[1]`` to ``hold_word[3]``, bounded to 1,250 ps) to
   -12.9 ps at SS. It was the only failing endpoint.
4. Commit f35f040 adds a stage after the ECO (flow/eco_vt.tcl). It swaps the
   logic cells on the paths under 3 ps at SS to the next faster threshold
   voltage, RVT to LVT first. The flavours share footprint and pin shapes,
   so the routes and the extraction stand. 29 cells went from RVT to LVT,
   and the worst setup slack in the flow became +7.9 ps with hold at FF
   unchanged. Final, GDS, the hand-off views, sign-off and the project
   checks then ran on f35f040.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r12
   * - Hold buffers from the tree stage
     - 5,244
     - 3,727
   * - Placed logic instances (sign-off)
     - 95,368
     - 93,811
   * - Cell area, macros left out
     - 10,497 um2
     - 10,389 um2
   * - Wire length (sign-off)
     - 663,959 um
     - 673,849 um
   * - Setup slack, SS
     - +2.5 ps
     - +7.9 ps (``wb_valid_q[7]`` to ``s4_busy_q[19]``)
   * - Hold slack, FF
     - +4.0 ps
     - +3.9 ps (scan input of ``u_free_list.slot_data[0][313]``)
   * - Worst slew at SS
     - 317.5 ps
     - 290.5 ps (``place17483/A``)
   * - Worst clock pin slew at TT
     - 30.3 ps
     - 32.9 ps (``restore_second_q``)
   * - Port skew, SS
     - 41.5 ps
     - 44.6 ps (``restore_second_q``)
   * - Static IR drop, VSS and VDD
     - 0.99% and 0.95%
     - 0.99% and 0.95%
   * - Power on the workload, TT
     - 88.2 mW
     - 88.1 mW
   * - Routing faults
     - 0
     - 0
   * - SLVT share
     - 8.5%
     - 8.6%

The placement is the same as r10's, because floorplan and placement scripts
did not change, and the placement picture (runs/img/place_units_r10.png) is
byte for byte the same. runs/img/final_r12.png is the routed block of this
run. The worst port register is now the first flop of a scan chain
(``restore_second_q``), as r11 predicted. Setup at the crossing, which was the
worst path of r10, is no longer the worst.

Hand-off views
--------------

``make signoff`` built the hand-off views in build/handoff/. Each Liberty view
has 597 setup, 595 hold and 530 clock-to-output arcs over 1,130 ports, and
the check at the end of ``make handoff`` passed::

    PASS hand-off check of build/handoff: 1130 ports in the LEF, renamer_ss and renamer_ff, 1035 south and 95 north pins in order

The mean clock arrivals written into the SDC files were 376.4 ps (SS) and
237.2 ps (FF) for ``clk`` and 60.6 and 35.9 ps for ``reg_clk`` in ``func``.

The check was also run on damaged copies of these views
(``make check-handoff-faults``), and failed on each of a pin moved to M6, a
pin deleted from the FF Liberty, a LEF size 0.054 um too wide and two south
pins out of order, while the clean copy passed.

Release sign-off
----------------

``signoff run signoff/renamer.toml --release`` on the final database of this
run ended in ``SIGNOFF PASS renamer: 29 passed`` (mutants and record
included), with no bar missed. Its lines are in
runs/excerpts/r12_release.txt.

The flush refill read (review finding R5) has +16.2 ps from
``flush_snap_id_q`` and +51.9 ps from ``restore_second_q`` at SS.

Not done in this run
--------------------

- The crossing path still depends on the router. A 5 ps setup margin in the
  ECO would have covered it, but repair_timing stops with RSZ-0074 when it
  is asked for. The threshold swap covers it after the reroute.
- The hold slack at FF is +3.9 ps on a scan input. The ECO repaired hold to
  +5.0 ps, and its reroute took 1.1 ps of that back.
- Lines from the logs are in runs/excerpts/r12.txt.
