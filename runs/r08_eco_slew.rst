r08: slew repair in the ECO stage
=================================

Sign-off on r07 found 113 pins over the 320 ps slew limit at SS, on nets
that had been within it on global routes. This run added ``repair_design``
with a 10% margin on the extracted wires to the ECO stage, ahead of timing
repair, and restarted from the routed database of r07. Both tries failed.

First try
---------

On the extracted wires the repair found 35 nets over the limit::

    [INFO RSZ-0034] Found 35 slew violations.
    [INFO RSZ-0039] Resized 12 instances.
    [INFO RSZ-0038] Inserted 52 buffers in 34 nets.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    eco: 75 cells added, resized or moved
    eco: 140 nets rerouted

The router's first two iterations left 1,525 and 448 faults, and the third
stopped on a flop that the ECO had not touched::

    [ERROR DRT-1231] Pin s2_snapshot_entry_slot_q\[112\]$_DFF_P_/SI does not have access point

We did not find out why that scan input lost its access. The sign-off
tool's notes on closing (section "asap7, at 20,000 cells and more") report
the same stop on nets that an ECO had not touched, cured by rerouting those
nets too. Since the failing pin is only known once
the router stops, the second try rerouted the signal nets of every cell
within 1 um of a changed cell.

Second try
----------

The second try rerouted 4,045 nets around 2,121 cells. The router left 15,801
and 1,136 faults after its first two iterations, then stopped on the same pin
in the third::

    eco: 4045 nets rerouted, 2121 cells near a changed one
    [ERROR DRT-1231] Pin s2_snapshot_entry_slot_q\[112\]$_DFF_P_/SI does not have access point

So the fault does not come from the old wires of nearby nets. The ECO stage
is back to its r07 form, which routes, and the slew misses stay open. Two
ways remain to be tried: repairing slew at global route with a larger margin,
so that detailed routing starts within the limit, or an ECO that only resizes
cells in place, so that nothing is legalized next to a routed pin. The slew
repair runs in the ECO's first minutes, so either can be judged quickly.

.. list-table::
   :header-rows: 1

   * - Try
     - Cells changed
     - Nets rerouted
     - Router
   * - r07 ECO, timing only
     - 4
     - 12
     - finished, 5 faults (the snapshot rows)
   * - r08 first try, slew and timing
     - 75
     - 140
     - DRT-1231 in iteration 2
   * - r08 second try, with nearby nets
     - 75
     - 4,045
     - DRT-1231 in iteration 2
