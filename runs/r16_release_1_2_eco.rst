r16: ECO of release 1.2
=======================

This run builds release 1.2: the flush counters at 0x89 and 0x8A, added as an
ECO on release 1.1's final database (doc/eco.rst). It starts from an empty
build folder, rebuilds release 1.1 with ``make gds``, applies the patches to
a copy, synthesizes it, and runs the ECO stage, the views, the ECO's
sign-off and the project checks with ``make signoff-eco RECORD=--record``.

Release 1.1 again
-----------------

The build folder was empty, so ``make gds`` built release 1.1 again on
commit e0b3d27. The flow's inputs there are the same files as in release
1.1, and every stage gave r15's figures, so the ECO starts from the same
database::

    cts: setup slack slow -0.25 ps
    cts: hold slack fast 8.55 ps
    global route repaired: setup slack slow -2.97 ps
    global route repaired: hold slack fast 10.13 ps
    route: setup slack slow -53.10 ps
    route: hold slack fast 7.91 ps

Trials at placement
-------------------

While the router ran, the ECO stage was tried up to the end of its
placement on the global-routed database of release 1.1 (``5_1_grt.odb``),
which has the final placement without routes. Sign-off's ``frozen``,
``equiv``, ``structure``, ``crossings``, ``rtl`` and ``gatesim`` checks and
the scan shift simulation then ran on the placed trial, against
``build/eco/1_synth.v``. They found three faults in the stage, fixed before
the real run:

- One clock gate went onto a leaf of the macros' tree. The gates now take
  leaves of the register tree only.
- Flops of different gates were stitched in turn, so hops crossed between
  branches of different clock arrival, and 81 hold buffers left four scan
  inputs short. With the flops of each gate kept together, 20 buffers held
  every new pin at 10 ps on estimates.
- The first equivalence check failed with 16 combinational loops, and 96
  registers differed::

      fail registers: 96 of 5987 registers' next states differ from the synthesised netlist
      fail loops: only in the final netlist: the loop through eco_end_buf_0_net, the loop through eco_009113, ...

  The search for an end's nearest buffered copy followed the buffers of the
  new cone itself, so an end was fed from its own output. The search now
  leaves out the new cells, and the checks then passed on the trial::

      PASS  frozen       7 of 7 items passed, 40 s
      PASS  equiv        6 of 6 items passed, 58 s
              pass registers: 6010 of 6010 registers' next states proved equal to the synthesised netlist
      PASS  structure    6 of 6 items passed, 32 s
      PASS  crossings    5 of 5 items passed, 73 s
      PASS  rtl          6 of 6 items passed, 166 s
      PASS  gatesim      24 of 24 items passed, 181 s
      SCAN SHIFT PASS: 24 chains, 5991 flops shifted through build/scan/renamer.v

The trial added 422 cells and changed the pins of 475 nets. The placement
part of the stage took about 6 minutes. On estimated wires the join took the
crossing from 61.2 ps to 30.6 ps, three threshold swaps brought it to
70.5 ps, and legalization left 52.3 ps.
