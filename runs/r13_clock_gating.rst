r13: power of release 1.0, the clock-gating plan, and trials at the clock tree
============================================================================

Release 1.0 drew 88.1 mW on the workload at TT (run r12). The sign-off's
figure is the cells' power from its power check, 59.1 mW, plus the
specification's assumed power of each macro for the drop, 29.0 mW in all,
which the limits fix. Release 1.1 aims at 75.0 mW in all and 22.6 mW of
clock, register and logic power (``logic_power_mw``, 25.1 mW in 1.0).

Where the power goes
--------------------

scripts/power_table.py sums the sign-off's per-instance table of the 1.0
final database by cell class, unit and Vt (runs/excerpts/power_1_0.txt).
Logic cells carry no unit in the flat netlist, so each goes to the nearest
register, clock gate or macro that it feeds. The lines by class::

    class            cells  internal  switching  leakage    total
    macro               13    32.330      0.020    1.676   34.026
    clock tree        1283     2.845      2.405    0.006    5.256
    clock gate          69     0.025      0.003    0.000    0.028
    register          5931     5.453      1.000    0.016    6.468
    hold buffer       4211     0.392      0.272    0.000    0.664
    repair buffer     7872     0.819      4.625    0.010    5.453
    port buffer       1126     0.162      0.287    0.001    0.450
    logic            73170     3.724      2.975    0.083    6.781
    total            93824    45.751     11.586    1.791   59.127

Each snapshot macro draws 2.154 mW of internal power and each register file
4.317 mW, whether it is accessed or not, because the macros' Liberty charges
1.345 pJ for every edge of a clock pin with no condition on the enable. A
memory that gated its clock internally on ``ce_in`` would save less than
this table shows, since only the clock edge of an access would be left. The
figures here are still the sign-off's, from the views that it reads.

tests/power/enable_counts.sh counts, on the workload, how often each bank and
macro of the RTL changes and how often its enable is high
(runs/excerpts/enable_counts_1_0.txt, 3,343 cycles)::

    ren_map.entry_q                306    3343   2473 0.7398   2533 0.7577
    ren_map.entry_q[0]               9    3343    406 0.1214   2533 0.7577
    ren_retire_map.entry_q[0]        9    3343    395 0.1182   2429 0.7266
    ren_busy.busy_q.group[0]         8    3343    662 0.1980    667 0.1995
    ren_free_list.rf.read[0]         -    3343      -      -   1113 0.3329
    ren_free_list.rf.write[0]        -    3343      -      -   1098 0.3284
    ren_snapshot.sram.enable         -    3343      -      -    477 0.1427
    renamer.s1_*                   482    3343   3322 0.9937      -      -

The snapshot macros are accessed in 14% of cycles and the register-file
ports in 33%. Each of the 32 register entries of both maps changes in 10% to
13% of cycles under one gate open in 76%, the busy bits have no gate although
a group of eight changes in 20% of cycles, and the register-port counters
and the snapshot value are clocked with every group.

The plan in the specification's clocking section follows from these lines.
A review of it by working cases gave findings G1 to G3 in the design review.

Trials at the clock tree
------------------------

Each idea was judged on the clock-tree database with
scripts/power_estimate.sh, which takes the sign-off's workload activity for
that database and computes power with placement wires. On the 1.0 final
database it gave 58.5 mW from cells against the sign-off's 59.1, and on the
1.0 clock-tree database 58.3 mW with 24.3 mW of logic power, against the
sign-off's 25.1 after routing. Estimates at placement are not used, because
the clock net is still ideal there and its slew falsifies every clock pin's
power (the macros read 6.8 mW in all).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - From cells (mW)
     - Logic (mW)
     - Hold buffers
     - Clock pin slew SS
     - Port skew SS
   * - 1.0
     - run r12
     - 58.30
     - 24.28
     - 3,727
     - 37.5 ps
     - 55.9 ps
   * - a
     - gates of the plan, macro gates hung on the tree unbuffered
     - 31.22
     - 23.37
     - 7,481
     - 184.7 ps
     - 54.7 ps
   * - b
     - as a, a buffer beside each macro gate
     - 31.39
     - 23.55
     - 8,253
     - 31.4 ps
     - 44.9 ps
   * - c
     - as b, tree of BUFx4f to BUFx12
     - 31.16
     - 23.31
     - 6,111
     - 63.6 ps
     - 29.7 ps
   * - d
     - as b, macro buffers one level higher
     - 31.29
     - 23.44
     - 7,061
     - 31.4 ps
     - 59.6 ps
   * - main
     - as c, no dummy loads, gated snapshot slots and value
     - 29.82
     - 21.98
     - 7,872
     - 40.4 ps
     - 39.8 ps
   * - h
     - as main, invalid sources held still in S2
     - 28.95
     - 21.10
     - 6,847
     - 35.9 ps
     - 27.1 ps

The macro gates cut the macros from 34.0 to 7.8 mW in every trial. Trial a
hung each macro gate straight on the net above the nearest register leaf, up
to 63 um away, and its clock input saw 185 ps of slew; a buffer beside each
gate (b) brought that back to 31 ps. The macros are then clocked one gate
delay later than in 1.0, which roughly doubles the hold buffers at their data
pins (about 1,600 against 666). Feeding the buffers one level higher (d)
took 1,200 hold buffers off but brought a port register within 3 ps of its
skew limit, so it was not taken. Smaller tree buffers (c) changed little on
their own, but with the dummy loads left out the tree fell from 5.0 to
4.1 mW. Trials e, f and g tried the buffer lists BUFx6f to BUFx12, BUFx8 and
BUFx12, and BUFx12 alone: the worst clock pin slew was 63.6, 59.5 and 32.9 ps
at SS with 6,110, 6,966 and 8,314 hold buffers. With the RTL of trial main
the four-buffer list gave 40.4 ps, and it stays.

The three attempts at the logic goal were the entry gates of the plan (24.28
to 23.37 mW), the tree without dummy loads and with the gated snapshot slots
and value (21.98 mW), and the S2 hold of invalid sources (21.10 mW). The last
took the S3 logic and its repair buffers from 3.85 to 2.78 mW at placement.
The 1.0 estimate read 0.8 mW under the sign-off, so 21.1 mW at the tree
leaves about 0.7 mW to the goal of 22.6 mW after routing.

The ECO's setup margin
----------------------

In r12 the ECO's repair stopped with RSZ-0074 at a 5 ps setup margin::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place16158/Y'
    and net 'net16157' at grid (13395, 1995): found route to 1 pins, expected 4

The routing stage writes the detailed router's guides into the database
(``-save_guide_updates``), each on a single layer with no via layer. The
ECO's incremental router rebuilds its global routes from them, so no route
changes layer. On the r12 routed database 211,037 of 234,383 driver-to-load
pairs had no path, against none on a globally routed database of the same
flow. net16157's rebuilt route reached only the load in its driver's gcell.
Every buffer tree that the repair builds on such routes fails. flow/eco.tcl
now repairs by Vt swap, sizing, pin swap, cloning and load splitting only,
and on the r12 routed database that repair completed at a 5 ps setup margin,
from -24.4 to +7.6 ps, with hold at +5.0 ps. The threshold swap after it stays
as a residual step.

Not checked here
----------------

- The estimates use placement wires and the sign-off's activity. The
  figures of release 1.1 are those of its own sign-off run.
- The ECO repair with the new move list was run on the r12 database only up
  to the repair, not through detailed routing.
- scripts/power_table.py was seen to fail on a table with a wrong header and
  on an unparsed line, and scripts/power_estimate.sh on a database it could
  not simulate.
