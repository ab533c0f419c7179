r01: first synthesis and the choice of NUM_PREGS
================================================

The whole design was synthesized at full size with ORFS on the
yield-approved list, mapped at the slow corner with LVT, RVT and SLVT
libraries, no adder map and ``-noabc``. Synthesis took about four minutes on
8 threads.

.. list-table::
   :header-rows: 1

   * - ``NUM_PREGS``
     - Cells
     - Cell area (um2)
     - Flops
   * - 384
     - 93,595
     - 9,739
     - 5,956
   * - 320
     - 89,349
     - 9,284
     - about 5,890

About 11,000 of these cells are buffers that ABC adds and the floorplan stage
removes. A count by module in Yosys at 384 (mapped, before buffering) gave
the busy table 23,700 cells, the map 16,500, the free list 9,700, the
retirement map 4,400, the dependency matrix 2,400, the snapshots 1,900 and the
register port 1,700. The plan's estimate was 50,000 in all, with 20,000 for
the busy table and 11,000 for the map reads. The busy table's 16 set and
clear decoders (an AND3 and an OR8 per tag and port group) and the map's read
and update muxes cost far more than estimated, because the restricted list
has no sub-unit cells and no three-high AOI or OAI.

We set ``NUM_PREGS`` to 320, the legal value that comes nearest 50,000
instances. It saves about 4,000 cells against 384. No legal value comes near
the planned size, and this stands as an open item (listed in
signoff/pending as a project figure).

Not done: a hierarchical synthesis that would give the count by module
directly from the ORFS run.
