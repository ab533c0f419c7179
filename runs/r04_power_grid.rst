r04: power grid for the 2% static drop
======================================

The sign-off tool's drop check needs the routed database, so we estimated the
static drop of the placed design ourselves in OpenROAD's PSM. The estimate
uses the tool's sheet and via resistances (M8 and M9 at 0.401 ohm a square),
feeds each net from its M9 block pins, puts 2 mW on each 64x28 macro and
3.5 mW on each 64x64 macro, and runs the logic at a uniform activity of 0.2
with ideal clocks (20 mW of logic and 29 mW of macros). It is an estimate, not
the workload's power.

On the grid of r03 the drop was::

    Worstcase IR drop: 3.78e-02 V / Percentage drop : 6.00 %    (VDD)
    Worstcase IR drop: 4.71e-02 V / Percentage drop : 7.47 %    (VSS)

The top row of snapshot macros (y 98 to 104 um) had no M8 strap over it,
because M8 ran at a 21.6 um pitch with its last strap at y 93.5 um. The
macros' current went down to M6 and M7 and along them to the mesh, and the
channel tops between the macros read 20 to 28 mV.

The grid now has M8 straps of 0.96 um every 5.4 um, so every 6 um macro row
has a strap of each net across it, M9 straps of 1.6 um every 10.8 um, and a
macro grid that climbs its own M5, M6 and M7 straps to the core's M8. The M8
and M9 spacings now follow the technology LEF's wide-metal rules (0.5 and
1.0 um), which the old 0.4 um broke.

.. list-table::
   :header-rows: 1

   * - Placement
     - Grid
     - VDD
     - VSS
   * - 384 tags (r02)
     - first
     - 5.77%
     - 7.31%
   * - 320 tags (r03)
     - first
     - 6.00% (37.8 mV)
     - 7.47% (47.1 mV)
   * - 320 tags
     - widened
     - 1.76% (11.1 mV)
     - 1.74% (11.0 mV)

The macros now read 7 to 8 mV. The highest spots are the two clock gates of
the S2 and S3 banks, which drive 800 to 900 clock pins each before the clock
tree. Placement on the new grid gave the same result as r03 (WNS -7.64 ps,
TNS -27.49 ps, 11,318 um2).

Not checked: the drop on the routed database, the drop at the workload's
activity, and the sign-off tool's own drop check.
