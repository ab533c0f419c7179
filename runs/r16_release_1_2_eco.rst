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

First ECO run
-------------

``make eco-stage`` on release 1.1's final database placed the same 422 cells
and changed the pins of 475 nets in 257 s. The crossing on estimated wires
went from 73.4 ps (release 1.1) to 44.5 ps with the join, to 75.3 ps after
four threshold swaps and to 54.4 ps after legalization. Release 1.1's own
extracted figure for it, read at the start, was 27.99 ps, which is the 28.0
ps of sign-off in r15.

The router took the 475 nets with the clock nets' spacing rule lifted on 396
clock nets. Its iterations left 1,771, 564, 476, 73, 3, 3 and 0 faults, and it
took 20 minutes, against 112 minutes for the full reroute of release 1.1's own
ECO stage. The faults of its first iteration were shorts and end-of-line
spacing of the new wires against old ones on M2 to M6, not the M1 spacing at
clock pins that a clean block reads back with the rule in place. No DRT-1231
stop was seen. On the extracted routes::

    eco routed: setup slack slow -8.65 ps
    eco routed: hold slack fast -23.56 ps
    eco: crossing slack -8.65 ps extracted
    eco: swap round 2, worst setup slack 3.1 ps, 0 paths under 3.0 ps
    eco: 27 endpoints under 2.0 ps of hold at FF after routing

Nine cells of the crossing path moved from RVT to LVT and brought the worst
setup slack to +3.1 ps. The hold misses were all at the holding register
(worst ``hold_word[17]``, -23.6 ps), and the stage put its buffers at the
flops' D pins, which carry the crossing, so the run was stopped in its second
route. A path report on the saved routed database showed the short path::

    u_reg_port.g_counter[6].high_q[9]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)  launch clock 203.3 ps
    eco_092923/Y (OAI22x1_ASAP7_75t_R)
    eco_join_hold_word_17/Y (AO21x2_ASAP7_75t_SL)
    u_reg_port.hold_word[17]$_SDFFCE_PN0P_/D  capture clock 272.5 ps, slack -23.6 ps

The new counters hang on leaves that the tree reaches 70 ps before the
holding register's, so the new select (join input ``A2``) is short, while the
join's ``A1`` kept 100 ps and ``B`` 12 ps. The stage now delays a miss at a
joined bit at the join's short input, and was run again.

Second ECO run
--------------

The second run repeated the first exactly up to the hold step (422 cells,
475 nets, 1,771 faults in the router's first iteration, 0 after 19 minutes,
the same nine swaps to +3.1 ps). Its 27 hold misses were then delayed at
the joins' ``A2`` inputs (26 joins, worst -23.6 ps) and at one scan input,
with 70 ``BUFx2`` in all, and 97 nets went to the second incremental route.
That route's first iteration left 1,868 faults, more than the first
route's, and it converged to 0 in 20 minutes. On the extracted routes no
endpoint then had negative hold at FF::

    eco: second detailed routing took 20 min
    eco: 0 endpoints with negative hold at FF after the second route
    eco: 90 hold buffers in all, 13 cells to a faster threshold
    eco: 297389 of 299694 fillers restored, 297521 new ones
    [ERROR DPL-0033] detailed placement checks failed.

The stage then stopped in its fill. The restored fillers of release 1.1
overlapped old cells (``wire20587 (BUFx12f_ASAP7_75t_R) overlaps
FILLER_375_778``), and the filler placer filled the gaps they left, because
each restored filler was given its place before its orientation, and
``setOrient`` moves a placed cell's origin in the flipped rows. The stage now
sets the orientation first. No final database of the ECO was written, and
the ECO's sign-off, its views and the project checks on it have not run.

The next run continues with ``make signoff-eco RECORD=--record``, which
redoes the ECO stage (about 55 minutes: 4 minutes of placement and two
routes of about 20 minutes each). Two things are to be read first: why 97
short nets beside the holding register give the router 1,868 faults
(``eco_drc_second.rpt``), and whether the hold delay for the new select can
go into the first route, from the extracted clock arrivals of the new
leaves, so that one route serves.

Not checked in this run
-----------------------

- Everything of the ECO after its second route: fill, the final database,
  reports, GDS, the 1.2 views, the ECO's sign-off (frozen and equivalence
  on the final database, timing, power, DRC, LVS and the rest) and the
  project checks on the ECO's database.
- The ECO's figures for cells added and removed, nets rerouted, power and
  wire length. The trial's 422 cells and 475 changed nets stand until then.
