r14: first release run of 1.1, stopped in the ECO on the macros' clock slew
==========================================================================

``make signoff RECORD=--record JOBS=11`` started from an empty build folder
on commit d767e32. Synthesis, placement and the tree repeated trial h of r13
exactly (setup +12.2 ps, hold +8.7 ps, clock pin slew 35.9 ps, port skew
27.1 ps, 6,847 hold buffers at the tree). Detailed routing ended with no
violation after about 100 minutes on 8 threads.

Flow figures at SS and FF on the routed database, with its extracted
parasitics::

    route: setup slack slow -23.05 ps
    route: hold slack fast 1.23 ps
    route: max slew violations 0, worst slew slack 7.3 ps
    Total wire length = 699648 um.

The worst setup path is the busy read after a registered writeback,
``wb_valid_q[4]`` to ``s4_busy_q[23]``, the same path as in release 1.0.

The ECO with its new move list and a 5 ps setup margin repaired it without
RSZ-0074, so the fix of r13 holds on a new database::

    [INFO RSZ-0094] Found 16 endpoints with setup violations.
        final |       0 |      19 |        0 |      0 |     0 |    +0.0% |    5.022 |        0.0 |        0.0 |      0 | s4_busy_q\[20\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 19 instances: 7 up, 0 up match, 0 down, 12 VT
    [INFO RSZ-0032] Inserted 2 hold buffers.

Before that, its slew step resized twelve macro clock gates from ICGx1 to
ICGx2, because their outputs were within 10 ps of the 320 ps slew limit at
SS. Each macro's clock pin takes 25 fF, which ICGx1 cannot drive, and the
flow's report of clock pin slew had left the macros' pins out (it read only
``CLK`` pins), so the tree stage showed 35.9 ps. Sign-off holds every clock
pin to 60 ps at TT, so the run was stopped in the ECO's reroute.

Fix
---

flow/reports.tcl now reports the macros' clock pins as well, and
flow/cts.tcl gives each macro gate a stronger drive when it hangs the gate
on the register tree. Trials of the tree stage on the placed database of
this run, with the same buffer beside each gate:

.. list-table::
   :header-rows: 1

   * - Macro gate
     - Worst clock pin slew, SS
     - Hold buffers
     - Setup, SS
     - Hold, FF
   * - ICGx1 (this run, macros not reported)
     - about 310 ps at the macros
     - 6,847
     - +12.2 ps
     - +8.7 ps
   * - ICGx2
     - 119.0 ps (free-list ``wclk``)
     - 5,639
     - +11.9 ps
     - +8.8 ps
   * - ICGx3
     - 81.4 ps
     - 5,361
     - +11.9 ps
     - +8.8 ps
   * - ICGx4
     - 62.7 ps
     - 5,227
     - +11.9 ps
     - +8.8 ps
   * - ICGx5
     - 52.3 ps
     - 5,199
     - +11.9 ps
     - +8.8 ps
   * - ICGx6p67DC
     - 39.6 ps
     - 5,045
     - +10.1 ps
     - +8.0 ps
   * - ICGx8DC, taken
     - 35.9 ps (a register-bank gate, no macro pin above it)
     - 4,985
     - +10.1 ps
     - +8.8 ps

Port skew stayed at 27 ps in every trial. The stronger gates also clock the
macros earlier, which takes up to 1,860 hold buffers off their data pins.

Power on the routed database
----------------------------

scripts/power_estimate.sh on the routed database with its extracted
parasitics (runs/excerpts/power_r14_route_estimate.txt) gives 29.56 mW from
cells, against 59.13 mW in the sign-off of release 1.0. With the
specification's 29.0 mW of macro figures this is about 58.6 mW against the
goal of 75.0 mW. Clock, register and logic power come to 21.71 mW against
the goal of 22.6 mW. On the release 1.0 database the same estimate read
0.1 mW under the sign-off. These are estimates of this run, not the
sign-off's figures, and the database has ICGx1 macro gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r12, sign-off)
     - 1.1 (r14, routed, estimate)
   * - Macros, Liberty (mW)
     - 34.03
     - 7.85
   * - Clock tree and gates (mW)
     - 5.28
     - 4.32
   * - Registers (mW)
     - 6.47
     - 5.35
   * - Logic and buffers (mW)
     - 13.35
     - 12.05
   * - Leakage (mW)
     - 1.79
     - 1.81
   * - Logic instances
     - 93,811
     - 94,655
   * - Cell area (um2)
     - 10,389
     - 10,563
   * - Hold buffers
     - 4,211
     - 6,888
   * - Clock gates
     - 69
     - 204
   * - Signal wire (um)
     - 673,849
     - 699,648

runs/img/route_r14.png is the routed database, drawn by flow/route_image.py.

Not run
-------

The ECO's reroute, the final stage, GDS, the hand-off views, the sign-off
and the project checks did not run on this database. The release of 1.1
needs a new run from an empty build folder on the commit with the fix.
