r11: scan chains reordered on the tree, clock-tree stage only
==============================================================

The tree stage of r10 inserted 5,244 hold buffers. About a third of them
(1,805) sat on scan-in paths, where a QN-to-SI hop between flops on
different clock leaves has almost no logic to cover the leaves' skew. The
rest are on functional paths, mostly the snapshot macros' ``wd_in`` pins.

flow/scan_restitch.tcl re-stitches the chains once the tree is built and the
macros hang on it, ahead of timing repair. It groups the scan flops by the
leaf buffer that clocks them, cuts the groups west to east into 23 chains of
clk flops (255 or 256 each) and one of reg_clk flops (50), and runs each
chain from its latest-clocked leaf to its earliest, flops within a leaf in
nearest-neighbour order. So no hop captures on a later clock than it
launches on, apart from derate effects of a few ps. The chain ends keep the
port buffers and the rule that no chain ends on a synchronizer's first
stage.

The trial ran a copy of flow/cts.tcl that sources the script, on the placed
database of r10, on 4 threads in a build folder of its own. The copy also
calls ``global_connect`` after timing repair, which flow/cts.tcl lacks. The
floorplan check on the tree database of r10 fails without it::

    FAIL supply pins: 10510 supply pins off their net

The final stage connects every cell again, so the final databases of r07 and
r10 are not affected.

.. list-table::
   :header-rows: 1

   * - Figure after the tree stage
     - r10 (chains from placement)
     - r11 (chains re-stitched)
   * - Hold buffers inserted
     - 5,244
     - 3,727
   * - Of these, on scan-in paths
     - 1,805
     - 133
   * - Scan inputs with a hold buffer
     - 1,160 of 5,927
     - 98 of 5,927
   * - Leaf changes along the chains
     - 3,052
     - 614
   * - Setup WNS, SS
     - +3.9 ps
     - +3.7 ps
   * - Hold WNS, FF
     - +6.3 ps
     - +7.8 ps
   * - Slew repair after the tree
     - 11 buffers in 6 nets
     - 86 buffers in 40 nets
   * - Worst port skew, SS
     - 53.1 ps (``credit_stalls[8]``)
     - 55.9 ps (``restore_second_q``)
   * - Design area
     - 11,955 um2
     - 11,855 um2

The floorplan check passes on the trial database, and the scan shift
simulation passes through all 24 chains. The port skew check counts the
first flop of each chain as a port register, and starting a chain on its
latest-clocked leaf put ``restore_second_q`` there, 3 ps further off the
mean than the worst of r10 but within the 62.5 ps limit.

The 133 scan-in hold buffers left are on hops between leaves that split near
the root, where the 5% clock derate outweighs clock-to-QN, and on scan-in
ports, whose input delay counts from the mean arrival. A second order that
took the nearest leaf within 4 ps of the latest cut the slew buffers to 74
but raised the hold buffers to 3,832, so it was not kept.

The script is not yet sourced by flow/cts.tcl, because r10 was already in
detailed routing when the trial passed. Routing and sign-off on the new
order have not been run.
