r03: placement with 320 tags
============================

The block was synthesized and placed again with ``NUM_PREGS`` = 320 (r01),
with the fixes of r02 in place. Synthesis took 5 minutes and placement 4 on
8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02 (384)
     - r03 (320)
   * - Synthesized cells
     - 94,610
     - 89,630
   * - Placed instances
     - 95,588
     - 90,408
   * - Flops
     - 5,995
     - 5,931
   * - Core
     - 207.36 x 103.68 um
     - 203.04 x 101.52 um
   * - Utilization after placement
     - 54.7%
     - 54.6%
   * - SLVT share
     - 7.4%
     - 8.9%
   * - Setup WNS, SS, ideal clocks
     - -1.3 ps
     - -7.6 ps
   * - Setup TNS
     - -1.3 ps
     - -27.5 ps
   * - Hold WNS
     - +13.9 ps
     - +7.2 ps

All 16 failing endpoints are dispatch outputs behind the reset gating, as in
r02::

    Startpoint: u_core_reset.rst_n_out$_DFF_PN0_
    Endpoint: dsp_oszap_tag[62] (output port clocked by clk)   -7.6   slack (VIOLATED)

Every register-to-register path meets timing, the worst at +2 ps on the flush
refill read into the free-list prefetch rows. The worst setup slack is within
the placement bar of -62 ps. The reset gating can be taken off the payload
outputs if the interface allows the payload to be nonzero until the first
clock edge of a reset. We have not made that change.

The project checks pass on this database: no banned cell in the netlist or
the database, SLVT 8.9% of 87,995 logic instances, utilization 54.6%, die
205.2 x 102.6 um (2:1), 1,130 pins in order on their edges, macros in their
rows and orientations, signals on M2 to M7, power pins on M9, 5,927 scan flops
on 24 chains, the longest 256 flops. The early sign-off passes lock, taps,
sdc, constrained and exceptions.

Not checked: clock tree, routing, fast-corner hold and static IR drop.
