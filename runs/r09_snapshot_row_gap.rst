r09: snapshot rows apart, through global route
==============================================

The five routing faults of r07 sit where the two snapshot macro rows abut.
The floorplan now places the lower row 0.48 um below the upper one (ten M4
tracks), so that the access to each upper macro's ``rd_out[0]`` pin keeps its
spacing to the macro below. This run took the new floorplan from the
synthesized netlist of r07 through global routing, on 4 threads in a build
folder of its own, while r08 used the main one.

The clock-tree script first stopped while it searched the register tree for
the macros' parent nets::

    Error: cts.tcl, 77 invalid command name "NULL"

With the new placement, the tree builder had added dummy loads
(``clkload3`` and six more, BUFx12) whose outputs drive no net. The search now
skips a buffer without an output net.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07 (rows abutting)
     - r09 (rows 0.48 um apart)
   * - Setup WNS after placement, SS
     - -7.6 ps
     - +21.3 ps
   * - Setup WNS after the tree, SS
     - +11.8 ps
     - +14.2 ps
   * - Hold WNS after the tree, FF
     - +8.3 ps
     - +6.7 ps
   * - Hold buffers of the tree stage
     - 4,783
     - 4,506
   * - Port skew after the tree, SS
     - 23.8 ps
     - 21.5 ps
   * - Global route overflow
     - 0
     - 0
   * - Setup and hold after repair on global routes
     - -0.6 ps, +8.3 ps
     - -2.5 ps, +5.5 ps
   * - Global wire length
     - 800,633 um
     - 806,437 um

The floorplan check and the early sign-off pass on the new placement, and the
scan shift simulation passes through all 24 chains. Detailed routing, the
ECO, GDS and sign-off have not been run on this floorplan. That takes about
three hours on 8 threads, and is the next run.
