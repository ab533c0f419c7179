r19: second base of release 1.3
===============================

This run builds the base of release 1.3 again from the tree stage, on
commit 1ea6ea3, which shortens the delay chain above the ungated register
tree, bounds the spine taps and orders the scan chains by SS arrival (review
rows A1 to A4 and A7). Synthesis, floorplan and placement are r18's, whose
inputs did not change. The run started with ``make route`` on 8 threads.

Tree stage
----------

::

    cts: 360 leaf buffers removed below small register gates
    cts: ungated port registers 14.9 ps after the mean at the fast corner
    cts: ungated port registers 6.3 ps after the mean at the fast corner
    cts: ungated port registers -2.1 ps after the mean at the fast corner
    cts: 2 delay buffers removed above the register tree
    cts: west snapshot spine of 6 macros on delaynet_38_clk (82.2 ps at the fast corner), 33.1 um away
    cts: east snapshot spine of 5 macros on delaynet_33_clk (79.6 ps at the fast corner), 55.3 um away
    scan: restitched with 1535 leaf changes, 8 and 1 hops captured over 5 ps later at FF and SS, worst 7.7 and 16.1 ps, 20563 um of hops
    [INFO RSZ-0032] Inserted 1218 hold buffers.
    cts: setup slack slow 2.54 ps
    cts: hold slack fast 4.46 ps
    cts: clock pin slew clk 42.0 ps at u_s4_gate.u_icg/CLK

The two spines now start 2.6 ps apart at FF, where r18's started 26.6 ps
apart. The worst port skew at SS was 19.8 ps in the trial of this tree.

Global routing
--------------

No overflow. The first repair round left setup at -31.4 ps on the global
routes, beyond the flow's -25 ps gate, and the second took it to +0.7 ps::

    route: round 1, setup -31.4 ps, hold 2.1 ps on global routes
    route: round 2, setup 0.7 ps, hold 4.2 ps on global routes
    global route repaired: setup slack slow 0.75 ps
    global route repaired: hold slack fast 4.20 ps
    global route repaired: clock pin slew clk 45.5 ps at u_s4_gate.u_icg/CLK

.. list-table::
   :header-rows: 1

   * - Class
     - r18 global route: cells
     - um2
     - r19 global route: cells
     - um2
   * - Logic (400 spare gates included)
     - 71,074
     - 6,533.2
     - 71,074
     - 6,533.3
   * - Registers (40 spare flops included)
     - 6,035
     - 2,204.3
     - 6,035
     - 2,204.4
   * - Repair buffers
     - 7,866
     - 812.4
     - 7,864
     - 812.3
   * - Hold buffers
     - 2,718
     - 198.1
     - 1,398
     - 101.9
   * - Clock tree
     - 933
     - 184.8
     - 931
     - 184.3
   * - Port buffers
     - 1,127
     - 82.2
     - 1,127
     - 82.2
   * - Clock gates
     - 208
     - 61.1
     - 208
     - 61.1
   * - Ties (80 spare ties included)
     - 229
     - 10.0
     - 229
     - 10.0
   * - Total
     - 90,190
     - 10,086.1
     - 88,866
     - 9,989.5

Of the 1,398 hold buffers, 1,087 stand behind input ports, 223 after a
register and 88 after logic, against 1,657, 568 and 493 in r18. The area is
10.5 um2 under the goal before detailed routing and the ECO stage.

Detailed routing
----------------

Detailed routing ended with 0 violations after 109 minutes on 8 threads
(35,925, 5,792 and 4,825 faults after the first three iterations; release
1.1's took 98 minutes in run r16). On the extracted routes::

    route: setup slack slow -47.38 ps
    route: hold slack fast -1.27 ps
    route: max slew violations 0, worst slew slack 1.7 ps
    route: clock pin slew clk 51.0 ps at u_s2_gate.u_icg/CLK

The worst endpoints are the busy read after a registered writeback
(``s4_busy_q[2]``, -47.4 ps), the S2 snapshot slots (``s2_snapshot_entry_slot_q[200]``,
-44.4 ps) and the free list's allocation (``u_free_list.alloc_tags[37]``,
-30.4 ps), as in release 1.1's routed database (-53.1 ps). The register
port's crossing path into ``hold_word[6]`` reads -5.0 ps against its
1,250 ps bound, and the flush refill read +11.1 ps.

ECO stage
---------

``make gds`` started the ECO stage on the routed database. Its repair met
setup with 48 resized cells (10 larger, 38 to a faster threshold voltage)
and 63 hold buffers, and it routed again the 168 nets of the 116 cells that
it added, resized or moved::

    eco: 2 drivers resized for slew
    [INFO RSZ-0051] Resized 48 instances: 10 up, 0 up match, 0 down, 38 VT
    [INFO RSZ-0032] Inserted 63 hold buffers.
    eco: 116 cells added, resized or moved
    eco: 168 nets rerouted

With the clock nets' double-spacing rule kept, the router's first iteration
left 5,867 faults, 3,553 of them M1 metal spacing, which is the fault that
release 1.2's plan saw at the pins of clock buffers when the router runs
again on a routed database (review rows E3 and A5)::

    [INFO DRT-0199]   Number of violations = 5867.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    Metal Spacing     3553    909      0     60      0      8      0      1      0      1      0
    Short                0    203     18    268      0     92      1     31      2     19      0

Its first iteration took 16 minutes. The second left 4,520 faults, and its
M1 spacing faults stood at 3,552::

    [INFO DRT-0199]   Number of violations = 4520.
    Viol/Layer          M1     M2     V2     M3     V4     V5
    Metal Spacing     3552    883      0     10      0      0

The M1 faults did not move, so the route was stopped in its third
iteration, and the stage wrote no database. The routed database
``5_route.odb`` stands, and the stage starts again from it.

Open
----

- The ECO stage's route (above) does not converge with the rule kept. The
  next run of the stage either goes back to the full reroute of releases
  1.0 and 1.1, which honours the rule as the first route did (0 faults in
  109 minutes here), or finds a way of keeping the rule that the router
  accepts on a routed database. Lifting it, as release 1.2 did, fails the
  clock rule check (scripts/check_clock_rules.py).
- Fill, GDS, views, sign-off and project checks of this base.
