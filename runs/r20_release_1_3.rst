r20: release 1.3 from an empty build folder
===========================================

This run builds release 1.3 from synthesis with the stage inputs of commit
fac5aae: the RTL of commit 10fc69f, which takes the core reset out of the
holding register's load enable, detailed routing on 12 threads, and an ECO
stage that routes every clock net again with the nets of changed cells. The
build folder of r19 was gone, so every stage ran from empty, with
``make route`` on 8 threads, then ``make gds`` and
``make signoff RECORD=--record JOBS=8``. The stages from synthesis to the
GDS took 3 hours 2 minutes (12 of them in the ECO attempt that was
stopped, below), the views, sign-off and project checks another 28 minutes.

Synthesis to global route
-------------------------

Synthesis gave 8,961.6 um2 of cells beside the macros' 1,433.7 um2, a
starting utilization of 50.4% in the fixed outline. Placement reached
53.9% (the project's floorplan check, 53 to 75% allowed). The worst placed
path is the register port's crossing into ``hold_word`` (-167.3 ps against
its 1,250 ps bound), which the tree stage's repair closes, as in r18.

The tree stage::

    cts: ungated port registers 9.9 ps after the mean at the fast corner
    cts: ungated port registers 1.3 ps after the mean at the fast corner
    cts: ungated port registers -6.9 ps after the mean at the fast corner
    cts: 2 delay buffers removed above the register tree
    cts: west snapshot spine of 6 macros on delaynet_39_clk (71.2 ps at the fast corner), 35.9 um away
    cts: east snapshot spine of 5 macros on clknet_0_clk (66.6 ps at the fast corner), 68.8 um away
    scan: restitched with 1495 leaf changes, 5 and 0 hops captured over 5 ps later at FF and SS, worst 7.2 and 2.0 ps, 20806 um of hops
    [INFO RSZ-0032] Inserted 885 hold buffers.
    cts: setup slack slow 4.64 ps
    cts: hold slack fast 3.75 ps
    cts: clock pin slew clk 56.0 ps at s3_snapshot_map_q[295]$_DFF_P_/CLK

Global routing had no overflow (880,098 um of wire). One repair round took
setup to -14.9 ps, inside the flow's -25 ps gate for detailed routing, and
added 41 hold buffers::

    route: round 1, setup -14.9 ps, hold 4.0 ps on global routes
    global route repaired: hold slack fast 3.95 ps
    global route repaired: clock pin slew clk 52.2 ps at s3_snapshot_map_q[295]$_DFF_P_/CLK

Detailed routing
----------------

Detailed routing ended with 0 violations after 82 minutes on 12 threads
(36,527, 5,881, 4,967, 143 and 15 faults after the first five iterations,
peak memory 30.2 GB; r19 took 109 minutes on 8). On the extracted routes::

    route: setup slack slow -49.38 ps
    route: hold slack fast -0.18 ps
    route: max slew violations 1, worst slew slack -16.1 ps
    route: clock pin slew clk 51.8 ps at s3_snapshot_map_q[295]$_DFF_P_/CLK

The worst endpoints are again the busy read after a registered writeback
(``wb_tag_q[62]`` to ``s4_busy_q[12]``, -49.4 ps), as in r19 (-47.4 ps)
and release 1.1 (-53.1 ps). The register port's crossing into
``hold_word`` keeps +0.5 ps against its bound.

ECO stage
---------

``make gds`` started the ECO stage on the routed database. Its repair met
setup with 87 resized cells (17 larger, 70 to a faster threshold voltage),
2 drivers resized for slew and 21 hold buffers::

    eco: 2 drivers resized for slew
    [INFO RSZ-0051] Resized 87 instances: 17 up, 0 up match, 0 down, 70 VT
    [INFO RSZ-0032] Inserted 21 hold buffers.
    eco: 117 cells added, resized or moved
    eco: 1229 nets rerouted, 104 of them touched by the repair

The stage now routes every clock net again with the nets of changed cells
(1,125 clock nets here). The first iteration left 7,322 faults, of which
only 4 were M1 spacing, where r19's route with the clock wires kept had
3,553 at clock buffer pins::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    Metal Spacing        4    884      0    969      0    169      0     25      0      6      0
    Short                0   1218     73    826     13    304     13     46      4     42      0

That first attempt had a cap of three iterations before the fall-back to a
full reroute, while the full route had needed eight from 36,527 faults. It
was stopped after its first iteration, the cap was raised to 16 (commit
fac5aae) and the stage was run again from the routed database, with the
same repair. The route then took 7,322, 470, 231, 14, 2, 2 and 0 faults in
seven iterations and 35 minutes on 12 threads (peak 34.0 GB), so no full
reroute was needed::

    eco: partial route of 1229 nets left 0 faults
    eco: setup slack slow 4.46 ps
    eco: hold slack fast 3.80 ps
    eco: max slew violations 0, worst slew slack 7.3 ps
    port skew clk slow: 5943 registers, mean 372.1 ps, spread 320.7 to 419.1 ps, 1311 port registers, worst 51.4 ps off (s4_busy_q[8]$_DFF_P_ at 320.7 ps), 0 over 62.5 ps

A second build of the same commit with the flow fanout limit at 24
(flow/renamer.sdc changed in a scratch clone, 3 threads) ran through global
route beside the routing, to compare the two limits there (review row A6)::

    fanout limit                 64          24
    setup at SS, global route    -14.9 ps    -24.2 ps
    hold buffers                 926         1,457
    repair buffers               7,784       8,457
    standard-cell area           9,942.8     9,932.0 um2
    instances (macros apart)     88,230      89,435

The limit of 64 stays: it keeps 9.3 ps of setup and 531 hold buffers for
10.8 um2.

Sign-off
--------

``make signoff RECORD=--record JOBS=8`` then wrote the views, ran the
whole sign-off on the final database and the project checks::

    PASS hand-off check of build/handoff: 1130 ports in the LEF, renamer_ss and renamer_ff, 1035 south and 95 north pins in order
    PASS  slack        42 of 42 items passed, 273 s
    PASS  routing      6 of 6 items passed, 729 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... cell_area_um2=9944.8 wire_length_um=7.3528e+05 power_mw=56.916 setup_slack_ns=0.004456 hold_slack_ns=0.0038 ... logic_power_mw=20.411
    SIGNOFF PASS renamer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    failed project checks: scan_hops
    11 passed, 1 failed

The goals read 9,944.8 um2 of standard cells (at most 10,000), 56.9 mW
(at most 75.0) and 20.4 mW of clock, register and logic power (at most
22.6). The worst setup path is the register port's crossing into
``hold_word[6]`` (+4.5 ps at SS), the worst hold path a snapshot restore
read at FF (+3.8 ps). Port skew at SS is 51.4 ps (``s4_busy_q[8]``, early
on its gated branch; the tree stage left 48.6 ps already), clock slew at TT
43.4 ps, IR drop 0.74% and 0.86%. ``signoff run --release`` on the same
database ended in SIGNOFF PASS with 29 checks passed, its record check
among them (runs/excerpts/r20_release.txt).

The project checks on the final database::

    PASS hold buffers of build/renamer/6_final.odb: 947 within the limit of 2500
    PASS coverage: worst clkbuf_macro_u_snapshot_g_macro_3__u_sram_u_gate_u_icg at 28.1 um from the nearest of 40 clusters, 407890 cells, limit 30 um
    PASS clock rules of build/renamer/6_final.def: every ruled net keeps its rule beyond stubs of 1.0 um
    PASS build/renamer/6_final.odb: SLVT 3.9% of 88251 logic instances (limit 28%): LVT 16518, RVT 68248, SLVT 3485
    PASS utilization: 55.2% of 20613 um2 (cells 9945, macros 1434), 53 to 75 allowed
    SCAN SHIFT PASS: 24 chains, 5991 flops shifted through build/scan/renamer.v from build/renamer/6_final.odb
    PASS reset paths: core reset, hold_word 32 bits in 1 register, reg_clk domain 50 bits in 10 registers; register port reset, clk domain 6062 bits in 293 registers
    scan hops slow: 18 captured over 5.0 ps later than launched, worst 7.3 ps from u_map.g_entry[12].value_q[2]$_SDFF_PN1_ to s2_entry_slot_q[143]$_DFF_P_ (chain 14, position 210)
    scan hops fast: 6 captured over 5.0 ps later than launched, worst 7.0 ps from u_reg_port.g_counter[1].high_q[10]$_SDFF_PN0_ to s4_dst_tag_q[15]$_DFF_P_ (chain 0, position 99)
    FAIL scan hops of build/renamer/6_final.odb: 18 late at SS, 6 late at FF, 0 chain problems

The re-stitch after the tree counted 5 late hops at FF and none at SS on
its own estimates. On the extracted final database there are 18 at SS and
6 at FF, all under 7.5 ps: routing and the ECO stage's reroute of every
clock net move the arrivals by more than the 2 ps bins. The shift-mode
hold checks pass at every corner. The figure stays open in signoff/pending.

Before and after
----------------

By class, from the sign-off's power tables split by scripts/power_table.py
(runs/excerpts/power_1_2.txt and power_1_3.txt, area from the LEF sizes):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.2 (r17) cells
     - um2
     - mW
     - 1.3 (r20) cells
     - um2
     - mW
   * - Logic
     - 71,905
     - 6,855.5
     - 5.66
     - 70,607
     - 6,498.6
     - 5.48
   * - Repair buffers
     - 7,514
     - 648.2
     - 4.71
     - 7,784
     - 803.6
     - 4.99
   * - Hold buffers
     - 5,511
     - 401.8
     - 0.64
     - 947
     - 69.0
     - 0.21
   * - Port buffers
     - 1,126
     - 82.1
     - 0.41
     - 1,127
     - 82.2
     - 0.52
   * - Clock tree
     - 1,276
     - 265.1
     - 4.20
     - 914
     - 181.4
     - 3.91
   * - Registers
     - 5,995
     - 2,187.2
     - 5.22
     - 5,995
     - 2,189.9
     - 5.15
   * - Clock gates
     - 208
     - 61.1
     - 0.15
     - 208
     - 61.1
     - 0.15
   * - Ties
     - 149
     - 6.5
     - 0.00
     - 149
     - 6.5
     - 0.00
   * - Spares and their ties
     -
     -
     -
     - 520
     - 52.5
     - 0.00
   * - Standard cells
     - 93,684
     - 10,507.6
     - 21.00
     - 88,251
     - 9,944.8
     - 20.41
   * - Macros (their Liberty power)
     - 13
     - 1,433.7
     - 7.51
     - 13
     - 1,433.7
     - 7.51

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (r17)
     - 1.3 (r20)
   * - Setup and hold slack, sign-off
     - +3.1 ps at SS, +5.1 ps at FF
     - +4.5 ps at SS, +3.8 ps at FF
   * - Signal wire
     - 705,800 um
     - 735,278 um
   * - Utilization at floorplan and final
     - 52.8% (release 1.1's floorplan), 57.9%
     - 50.4%, 55.2%
   * - Power on the workload
     - 57.50 mW
     - 56.92 mW

The hold buffers fell by 4,564 and 333 um2, and the clock tree by 362
cells. Repair buffers rose by 155 um2, the cost of ABC's area script, whose
logic is 357 um2 smaller. Power fell by 0.58 mW: the tree and the hold
buffers draw 0.72 mW less, the repair and port buffers 0.39 mW more.

Not run or not compared
-----------------------

- Release 1.2's views were not in this build folder, so
  scripts/compare_views.py did not run against them. doc/integration.rst
  (Release 1.3 views) gives the changes from release 1.2's record.
- The ECO stage's first attempt was stopped by hand after one iteration of
  its partial route (above), not by the flow.
