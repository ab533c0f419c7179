r05: clock tree
===============

The clock tree is built on the placed database of r04 with the SRAM clock
pins taken off the tree, then hung back on the register tree. Timing is then
repaired at the slow and fast corners with the SDC read again after the tree.

First try
---------

Each macro was hung straight on the nearest register leaf. Seven snapshot
macros landed on one leaf net (``clknet_leaf_55_clk_regs``) up to 50 um away
and were clocked 176 ps after its buffer. After repair::

    hold -138.8 ps (fast), s3_snapshot_map_q -> u_snapshot.g_macro[2]/wd_in
    [WARNING RSZ-0064] Unable to repair all hold checks

Second try
----------

Each macro now has its own BUFx12 beside its clock pin, fed from the net
above the nearest register leaf.

.. list-table::
   :header-rows: 1

   * - Figure
     - First try
     - Second try
   * - Setup WNS, slow
     - -3.2 ps
     - +11.8 ps
   * - Setup WNS, fast
     -
     - +228.9 ps
   * - Hold WNS, slow
     - -69.5 ps
     - +9.3 ps
   * - Hold WNS, fast
     - -138.8 ps
     - +8.3 ps
   * - Hold buffers
     - 149
     - 4,783
   * - Cell and macro area
     - 11,943 um2
     - 11,903 um2

Most hold buffers sit on scan-in paths, which the flow times at the
functional clock.

Clock arrival at the registers is 374.0 to 438.8 ps (mean 398.5 ps) at the
slow corner and 227.9 to 279.6 ps (mean 250.2 ps) at the fast corner.

Port skew (review finding R11): of the 1,322 registers on port paths, the
worst is 23.8 ps from the mean at the slow corner and 22.3 ps at the fast
corner (``s1_head_q[56]``), against the sign-off limit of 62.5 ps (5% of the
period). The 46 ``reg_clk`` port registers are within 18.0 ps.

Flush refill read (review finding R5): the path from the registered flush
snapshot id through the head copies into the free-list prefetch rows has
+15.0 ps of setup slack at the slow corner::

    Startpoint: flush_snap_id_q[1]$_DFFE_PP_
    Endpoint: u_free_list.slot_data[0][191]$_DFFE_PP_
                                  15.0   slack (MET)

Not checked: clock-pin slew at the typical corner and the sign-off tool's own
clock checks.
