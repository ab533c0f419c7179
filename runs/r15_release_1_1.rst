r15: release run of 1.1
=======================

This run builds release 1.1 from an empty build folder through every stage,
the hand-off views, the whole sign-off and the project checks, with
``make signoff RECORD=--record JOBS=11``. It takes in the fix of r14: the
macros' clock gates are ICGx8DC, and the flow's report of clock pin slew
covers the macros' clock pins.

Sign-off ends in SIGNOFF PASS with 28 checks passed, both power goals
among them. The project checks passed once the scan shift simulation had a
model of the macros' gate (see Project checks). runs/signoff.csv holds the figures
of this run.

How the run went
----------------

The build folder was emptied and make started on commit 3ed2db6. Synthesis,
floorplan, placement and the tree ran without a stop. The end of a working
session stopped make in global routing; make was started again in a new
session on commit df860d7 and went on from the tree database, since the
commits between the two change documents only and every stage's inputs
have the same content. That make ran to the end; its project checks failed
on the scan shift simulation alone (see Project checks). Commit 0aad7ef
adds the missing model, and ``make signoff RECORD=--record JOBS=11`` on it
found every flow stage and view up to date and ran the hand-off check, the
whole sign-off and the project checks again. The commit that carries this
record, tagged v1.1, changes documents and records only, so the build folder
is the one that it builds from empty.

1. The tree stage gave setup -0.25 ps at SS and hold +8.55 ps at FF, with
   5,383 hold buffers, a worst clock pin slew of 50.9 ps at SS (on a
   register, ``head_src_arch[9]``; the macros' pins are now in the report)
   and port skew of 38.8 ps at SS.
2. Global routing had no overflow. Its repair left setup at -2.97 ps at SS
   and hold at +10.13 ps at FF.
3. Detailed routing ended with 0 violations after 121 minutes on 11
   threads. On the routed database with its extracted parasitics::

       route: setup slack slow -53.10 ps
       route: hold slack fast 7.91 ps
       route: max slew violations 0, worst slew slack 11.0 ps
       route: clock pin slew clk 44.5 ps at head_src_arch[9]$_DFFE_PP_/CLK

   The worst failing endpoint is a busy read after a registered writeback
   (``s4_busy_q[15]``), the same path as in r14 and in release 1.0.
4. The ECO repaired them with its 5 ps setup margin and no RSZ-0074, as in
   r14: 39 cells resized, 30 of them to a faster threshold voltage, and no
   cell resized for slew::

       [INFO RSZ-0094] Found 19 endpoints with setup violations.
           final |       0 |      39 |        0 |      0 |     0 |    +0.0% |    5.866 |        0.0 |        0.0 |      0 | dsp_oszap_tag[66]
       [INFO RSZ-0051] Resized 39 instances: 9 up, 0 up match, 0 down, 30 VT

   Its full reroute took 112 minutes and ended with 0 violations.

   The reroute took the register port's crossing path (``cross_address[5]``
   to ``hold_word[7]``, bounded to 1,250 ps) from above the 5 ps margin to
   +0.29 ps at SS, as the known weakness says. The threshold swap after the
   ECO (flow/eco_vt.tcl) swapped 10 cells on it to LVT, and the flow's worst
   setup slack became +3.16 ps at SS with hold +6.95 ps at FF. With the
   margin, the swap is a residual step of 10 cells on one path; in release
   1.0 it carried a path at -12.9 ps.
5. Final, GDS, the hand-off views and their check and the sign-off then ran
   without a stop; the project checks failed on the scan shift simulation
   alone (see Project checks). The whole run took about 5.5
   hours of wall time on 11 threads, two thirds of it in the two detailed
   routings (121 and 112 minutes, each up to 31 GB).

Sign-off
--------

``signoff run signoff/renamer.toml -j 11 --record`` ended in
``SIGNOFF PASS renamer: 28 passed`` (frozen, antenna, rebuilt, levels,
faults and record not applicable; record because this run writes the
figures). The goals check passed 7 of 7, the two power goals among them::

    PASS  goals        7 of 7 items passed, 0 s
       pass power_mw | 58.657 (at most 75)
       pass logic_power_mw | 21.81 (at most 22.6)
    figures: bench_groups_per_kcycle=1000 bench_latency_cycles=5 bench_flush_cycles=4 synth_cells=88104 die_area_um2=21054 core_area_um2=20613 cell_area_um2=10445 wire_length_um=7.0035e+05 power_mw=58.657
    SIGNOFF PASS renamer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r12, sign-off)
     - 1.1 (r15, sign-off)
   * - Power on the workload, TT
     - 88.13 mW
     - 58.66 mW (goal 75.0)
   * - Clock, register and logic power
     - 25.10 mW
     - 21.81 mW (goal 22.6): clock 4.45, sequential 5.39, combinational 11.97
   * - Macro power (Liberty plus the specification's 29.0 mW)
     - 63.03 mW
     - 36.85 mW
   * - Leakage
     - 1.79 mW
     - 1.80 mW
   * - Setup slack, SS
     - +7.9 ps
     - +3.2 ps (``wb_tag_q[69]`` to ``s4_busy_q[9]``)
   * - Hold slack, FF
     - +3.9 ps
     - +6.9 ps (scan input of ``u_free_list.slot_data[0][105]``)
   * - Worst slew at SS
     - 290.5 ps
     - 301.3 ps (``place16752/A``)
   * - Worst clock pin slew at TT
     - 32.9 ps
     - 37.9 ps (``head_src_arch[9]``)
   * - Port skew, SS
     - 44.6 ps
     - 31.0 ps (``u_free_list.slot_state[0][2]``)
   * - Static IR drop, VSS and VDD
     - 0.99% and 0.95%
     - 0.62% and 0.69%
   * - Placed logic instances
     - 93,811
     - 93,192
   * - Cell area, macros left out
     - 10,389 um2
     - 10,445 um2
   * - Hold buffers
     - 4,211
     - 5,421
   * - Clock gates
     - 69
     - 204
   * - Wire length
     - 673,849 um
     - 700,347 um
   * - Mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20

Hold buffers and clock gates are counted by scripts/db_figures.tcl on the
final database; the rest are the sign-off's figures. The IR drop fell with
the power, and its worst points moved from the snapshot SRAMs to cells near
the south and east edges. The clock pin slew at TT is 37.9 ps against the
limit of 60 ps on every clock pin of both clocks, the macros' pins included.

Power by group
--------------

runs/excerpts/power_1_1.txt is the sign-off's power table of this run split
by scripts/power_table.py by class, unit and threshold voltage, as
runs/excerpts/power_1_0.txt is for release 1.0::

    class            cells  internal  switching  leakage    total
    macro               13     6.153      0.019    1.676    7.847
    clock tree        1272     2.404      1.872    0.005    4.282
    clock gate         204     0.114      0.042    0.001    0.157
    register          5931     4.307      1.066    0.016    5.389
    hold buffer       5421     0.381      0.275    0.000    0.656
    repair buffer     7514     0.742      4.203    0.009    4.954
    port buffer       1126     0.162      0.254    0.001    0.417
    logic            71575     3.235      2.633    0.087    5.955
    total            93205    17.499     10.363    1.795   29.657

The macros' own Liberty power fell from 34.03 to 7.85 mW. That saving is
what the macros' Liberty charges for an idle clock edge (1.345 pJ an edge on
a snapshot SRAM, whatever its enable): the gates now stop the edges of the
cycles in which a macro is not accessed. A memory that gated its own clock on
its enable would draw less for an idle edge in the first place, so gating it
outside would save less than this table shows. The figure is still the
sign-off's. The 29.0 mW of the specification's macro figures is in the total
of both releases unchanged.

The estimate of r14 (runs/excerpts/power_r14_route_estimate.txt, routed
database with ICGx1 macro gates) read 29.56 mW from cells and 21.71 mW of
logic power; the sign-off of this run reads 29.66 and 21.81.

Project checks
--------------

The project checks after the sign-off (scripts/project_checks.sh) passed
the cell list (none banned in any netlist or in the final database with
fill), the SLVT share (8.9% of 93,192 logic instances: LVT 16,984, RVT
67,869, SLVT 8,339), the floorplan checks (24 chains, 5,927 scan flops, no
chain faulty), the four-state reset simulation, the unit benches and the
parameter benches. The scan shift simulation failed, because it had no
functional model of the macros' new gate::

    SCAN SHIFT FAIL: no functional model for ICGx8DC_ASAP7_75t_L
    failed project checks: scan
    6 passed, 1 failed

Liberty gives the clock gates a statetable, which the simulation's cell
reader leaves out, and the bench had a model only for ICGx1. Commit 0aad7ef
adds tests/scan/models/ICGx8DC_ASAP7_75t_L.sv, with the same
function as ICGx1. On the final database of this run the shift then
passed (24 chains, 5,927 flops, 255 or 256 flops on the ``clk`` chains and
50 on the ``reg_clk`` chain). The ICGx8DC gates drive only the macros, which
are on no chain, so the model cannot be seen by the shift: a copy that
ignored ``SE`` also passed. doc/verification.rst lists this.

``make signoff RECORD=--record JOBS=11`` on commit 0aad7ef then found every
flow stage and view up to date, passed the hand-off check, ended the
sign-off in the same SIGNOFF PASS with the same figures (runs/signoff.csv
came out the same), and passed all project checks::

    SIGNOFF PASS renamer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SCAN SHIFT PASS: 24 chains, 5927 flops shifted through build/scan/renamer.v from build/renamer/6_final.odb
    RESET_X PASS
    failed project checks: none
    7 passed, 0 failed

Hand-off views
--------------

``make signoff`` built the views in build/handoff/. Each Liberty view has 597
setup, 595 hold and 530 clock-to-output arcs over 1,130 ports, as in release
1.0, and the check at the end of ``make handoff`` passed::

    PASS hand-off check of build/handoff: 1130 ports in the LEF, renamer_ss and renamer_ff, 1035 south and 95 north pins in order

The mean clock arrivals that the SDC files carry are 376.6 ps (SS) and
230.3 ps (FF) for ``clk``, and 60.4 and 35.8 ps for ``reg_clk``, in
``func``.

Release sign-off
----------------

``signoff run signoff/renamer.toml --release -j 8`` on the final database of
this run ended in ``SIGNOFF PASS renamer: 29 passed`` (mutants, goals and
record included, record 19 of 19 within 2% of runs/signoff.csv), with no bar
missed. Its lines are in runs/excerpts/r15_release.txt.

The flush refill read (review finding R5) has +15.0 ps of setup slack at SS
on the final database (build/renamer/reports/6_final_flush_refill.rpt, from
``flush_snap_id_q[1]`` to ``u_free_list.slot_data[0][298]``).

runs/img/final_r15.png is the final database, drawn by flow/route_image.py.

Noticed in this run
-------------------

- The scan re-stitch on the tree, which now keeps an ungated flop at each
  chain end (review finding G1), left 30 hops captured more than 5 ps later
  than they launch (worst 30.4 ps), where r12 had none. Hold repair covers
  them, and sign-off hold passes at +6.9 ps at FF on a scan input.
- Both detailed routings took longer than before: 121 minutes against 100
  in r14, and 112 minutes for the ECO's reroute against about 60 in release
  1.0. The cause was not looked into.
- The hold buffers (5,421) stay above release 1.0's 4,211, and below r14's
  6,888 with ICGx1 macro gates.
- Lines from the logs are in runs/excerpts/r15.txt.
