r02: first placement at 1.25 ns
===============================

The first full pass through floorplan, grid, taps, scan swap and stitch and
placement, at ``NUM_PREGS`` = 384, on 8 threads.

Scan enable
-----------

The first placement reported a worst setup slack of -1,179 ps::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_snapshot.g_head[32].copy[3]$_DFF_P_
       16   33.8  224.4   79.8  705.8 ^ input15697/Y (BUFx2_ASAP7_75t_L)
       36   46.1   61.7  155.1  860.9 ^ load_slew4586/Y (BUFx16f_ASAP7_75t_R)
    ...                                 -1179.4   slack (VIOLATED)

The slew repair had strung the 6,000 scan-enable loads into one chain of 25
buffers, and the flow's SDC gave ``scan_en`` an input delay of half a period.
The flow SDC now sets a fanout limit of 24, so the repair builds a tree, and
times ``scan_en`` from the clock edge. Sign-off holds it by case analysis in
each mode.

Power grid and supplies
-----------------------

With a halo on the macro grid, the lower row of snapshot macros missed every
M6 strap and the grid check failed. The halo is now 0 and M6 runs at a 5.4 um
pitch. Port buffers added by repair were left off the supply nets, so a
``global_connect`` follows the repair.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - After the fixes
   * - Setup WNS, SS, ideal clocks
     - -1,179 ps
     - -1.3 ps
   * - Setup TNS
     - -2,128 ns
     - -1.3 ps
   * - Hold WNS
     -
     - +13.9 ps
   * - Instances
     - 92,510
     - 95,588
   * - Utilization
     - 55%
     - 54.7%

The last failing path runs from the core reset synchronizer through the
dispatch output gating to ``dsp_dst_tag[9]``::

    u_core_reset.rst_n_out$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)   66.4
    _130836_/Y (OR3x1_ASAP7_75t_R)                                305.2
    _131330_/Y (NOR2x1_ASAP7_75t_R)                               529.6
    dsp_dst_tag[9] (out)                                          586.3
                                                                   -1.3   slack (VIOLATED)

The gating is required, because every dispatch field must be 0 while
``dsp_valid`` is low, also in the first cycle of a reset. It is within the
placement bar (-62 ps) and is left to the repair after the clock tree.

The worst register-to-register path, +2 ps, runs from the registered flush
snapshot id through the snapshot head copies into the free-list prefetch
rows: the flush refill read of review finding R5.

An earlier trial placement of the RTL alone (random pins, LVT only) had the
24 busy selects in S4 500 ps short and the snapshot slot's prefix count
250 ps short. The busy read moved to S3, with the S4 copy following only the
writebacks registered after it, and the snapshot tag count is now selected by
the one-hot snapshot slot. Both changes are in the RTL this run placed.

Not checked in this run: hold at the fast corner, clock tree, routing and the
static IR drop (a rough estimate of our own read 5.8% on VDD and 7.3% on VSS,
against 2%).
