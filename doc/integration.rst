Integration notes
=================

These notes are for the team that places the renamer in the front-end column.
The port behaviour itself is in the interface note (doc/interface.rst), and
the views are listed under Hand-off views below. Figures marked with a run
come from that run's final database (runs/runs.rst).

Outline and edges
-----------------

The block is a 2:1 rectangle with its long side south, 205.2 x 102.6 um, with
a core of 203.04 x 101.52 um set 1.08 um in from the west and east edges and
0.54 um in from the south and north edges. The outline was fixed at RTL freeze
and does not move with later runs. Cells, signal wires and obstructions stay
inside the core. Only the signal pins reach the die edge.

South edge:

- Decoder and scheduler abut here. Every decode, dispatch, writeback, retire
  and flush pin is on this edge, on M5 and M7 alternately.
- Pin shapes are 0.25 um deep from the die edge, 0.024 um wide on M5 and
  0.032 um wide on M7, each on a track of its layer (M5 pitch 0.048 um, M7
  pitch 0.064 um). The pins are spread evenly over the core's width.
- The order is written by pins/make_pin_order.py into pins/renamer.pins, west
  to east: slot 0 to slot 7 (each slot's decode fields, then its dispatch
  fields, every bus LSB first), the group fields of decode and dispatch,
  writeback lanes 0 to 7, retire lanes 0 to 7 and the flush fields at the east
  end. The neighbours' pins must follow the same order, so that the wires
  between them run straight across the abutment.
- The 0.54 um between the core and the die edge holds only the pin shapes.
  A neighbour that abuts here must meet each pin at the same x and keep its
  other M5 and M7 shapes one spacing away from the block's pins.

North edge:

- The clocks, resets, register port and scan pins are placed here, between
  the core's west corner and 2 um short of the first snapshot macro, with the
  same pin shapes as on the south edge.
- The snapshot SRAMs stand in two rows against the north core edge from
  about x = 45 um to x = 160 um. No pin is placed over them, and a neighbour
  abutting the north edge sees only the M8 and M9 mesh above them.
- The register-port flops, the two synchronizers and the holding register sit
  under the north pins, so the ``reg_clk`` tree and the register-port wires
  stay short. The requester's flops should be placed near the north edge for
  the same reason.

West and east edges carry no pins. The free-list register files stand
against the east core edge.

Layers and power
----------------

- Signals use M1 to M7 only. M8 and M9 carry the block's supply mesh, and the
  chip connects to it on M9 (or on M8 between the M9 straps).
- The mesh: M8 straps 0.96 um wide at a 5.4 um pitch (offset 1.0 um), M9
  straps 1.6 um wide at a 10.8 um pitch (offset 5.4 um), VDD and VSS in pairs
  1.0 um apart. The LEF abstract gives every M8 and M9 strap as a VDD or VSS
  pin shape.
- The static IR drop limit is 2% of 0.63 V per rail (12.6 mV). Sign-off feeds
  the mesh at every M9 strap as an ideal supply, so the figure below is the
  block's own share. The chip's drop from its bumps to those straps adds to
  it and must fit in the rest of the chip's budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0
   * - Power on the workload, TT
     - 58.7 mW (r15 sign-off)
     - 88.1 mW (r12 sign-off)
   * - Of it, the macros
     - 36.8 mW
     - 63.0 mW
   * - Of the macros' power, their own Liberty power
     - 7.8 mW, almost all on the clock pins
     - 34.0 mW, almost all on the clock pins
   * - Of the macros' power, the specification's figures added for the drop
     - 29.0 mW
     - 29.0 mW
   * - Clock, register and logic power
     - 21.8 mW (clock 4.5, registers 5.4, logic 12.0)
     - 25.1 mW (clock 5.3, registers 6.5, logic 13.3)
   * - Leakage, cells and macros
     - 1.8 mW
     - 1.8 mW
   * - Static IR drop, VSS
     - 0.62% (4.33 mV)
     - 0.99% (6.92 mV)
   * - Static IR drop, VDD
     - 0.69% (4.81 mV)
     - 0.95% (6.66 mV)
   * - Macro power assumed for the drop
     - 2 mW per 64x28 SRAM, 3.5 mW per 64x64 register file (29 mW in all)
     - the same (specification)

The sign-off's power figure counts the macros twice: once as their Liberty
states and once as the specification's assumed figures for the drop, which
the limits add to every macro. The cells alone drew 29.7 mW in r15 and
59.1 mW in r12. The sign-off's drop check draws the same total, with the
macros counted twice, so its drop figure errs on the safe side.

Release 1.1 gates the clock of every macro and of the register banks by
entry (doc/spec.rst, Clock gating). Most of its saving is at the macros'
clock pins: their Liberty charges 1.345 pJ for every clock edge of a
snapshot SRAM whether it is accessed or not, and the gates stop the edges of
idle cycles. A memory that gated its own clock on its enable would draw less
for an idle edge, and gating it outside would then save less than the table
shows.

The macro figures are estimates. Both macros ship a typical view only, with no
layout, so their power, their timing at SS and FF and their pin capacitances
are taken from that view (see Estimates and unchecked items).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk``
     - 1.25 ns in function, 10 ns in scan shift
   * - ``reg_clk``
     - 10 ns or longer, asynchronous to ``clk``. It may stop while no read is
       in progress.
   * - ``rst_n``
     - Low for at least 64 ``clk`` cycles with ``clk`` running, and during a
       read also for at least five ``reg_clk`` cycles
   * - ``reg_rst_n``
     - Low for at least 8 ``reg_clk`` cycles with ``reg_clk`` running

Each reset enters through a two-flop synchronizer, so either may be asserted
asynchronously and released at any time. The five ``reg_clk`` cycles of the
core reset let an acknowledge already in flight reach ``reg_clk`` before the
core answers again, and the 64 ``clk`` cycles cover them for a ``reg_clk``
period of up to 16 ns. Either reset may be applied alone, and neither needs
the other. The core needs neither ``reg_clk`` nor ``reg_rst_n``.

Bring-up after reset:

1. Release ``rst_n`` and ``reg_rst_n`` in either order.
2. ``dsp_credit_ready`` rises two to three cycles after ``rst_n`` rises.
   Dispatch must wait for it before it grants its initial credits, because a
   credit pulse while it is low is lost.
3. ``dec_ready`` rises when the free list has been filled, at most 48 cycles
   after ``rst_n`` rises.
4. Writeback, retire and flush stay idle until the first group has been
   dispatched.

Rules the neighbours must keep
------------------------------

- Decode withdraws its offer when a flush is at the pins.
- A writeback of a micro-op squashed by a flush must reach the pins no later
  than cycle 2 after ``flush_valid``.
- The ready bits at dispatch leave out the writebacks of the dispatch cycle
  and the cycle before it. The scheduler must catch those itself.
- Retire returns a tag only when no retirement-map entry names it after the
  retirements of the same cycle, so a tag can be returned in the cycle of the
  retirement that stops naming it.

Port timing
-----------

Port budgets are counted from the mean clock arrival at the block's
registers, so a neighbour's flop clocked at that mean arrival sees the full
budget. Every input is registered at once and every output comes from a flop
through at most the reset and valid gating. The inputs are timed with a
``BUFx4`` driver and the outputs with a 4 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``dec_*`` inputs
     - ``clk``
     - 560 ps
   * - ``wb_*``, ``flush_*``, ``dsp_credit``
     - ``clk``
     - 680 ps
   * - ``ret_*``
     - ``clk``
     - 500 ps
   * - ``dsp_*`` outputs, ``dec_ready``
     - ``clk``
     - 625 ps
   * - ``reg_req``, ``reg_addr``, ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 4 ns

.. list-table:: Mean clock arrival at the registers (r15 sign-off)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 376.6 ps
     - 283.3 ps
     - 230.3 ps
   * - ``reg_clk``
     - 60.4 ps
     - 44.8 ps
     - 35.8 ps

The chip's tree must deliver ``clk`` to the block's ``clk`` pin so that the
neighbours' port registers are clocked near the block's mean arrival. The
hand-off SDC writes these arrivals out as numbers, and the Liberty views
contain the tree's insertion delay in their arcs. Port skew against the mean
was at most 31.0 ps in r15 (limit 62.5 ps), and 44.6 ps in release 1.0
(r12).

Register-port crossing
----------------------

The register port is the only path between ``clk`` and ``reg_clk``. The
request and acknowledge levels cross through two-flop synchronizers, and the
held address and read-data words are stable for at least two cycles of the
receiving clock before they are sampled. Each crossing path is bounded to one
``clk`` period (1.25 ns) with ``set_max_delay -ignore_clock_latency``, and
hold is not checked across it. The crossing relies on the requester's rules
in the Register port section of the Renamer interface: ``reg_addr`` is held
stable from the rise of ``reg_req`` until ``reg_ack`` rises, and ``reg_req``
is raised only while ``reg_ack`` is low.

Test
----

Scan shift runs at 10 ns on both clocks with ``scan_en`` high. ``scan_en`` is
held low in function. Scan inputs and outputs are timed against their chain's
clock, and in shift every scan port gets 40% of the 10 ns period.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - ``scan_in[0]`` to ``scan_in[22]``, ``scan_out`` alike
     - ``clk``
     - 255 to 259 each in release 1.3
   * - ``scan_in[23]``, ``scan_out[23]``
     - ``reg_clk``
     - 50

Every clock gate of release 1.1 is held open while ``scan_en`` is high, so
shift clocks every flop and macro. Up to release 1.2 each chain began and
ended on a flop that no gate drives. From release 1.3 its ends are the
chain's latest and earliest flops within 30 ps of the mean clock arrival at
FF, which may sit behind a gate.

The chains are stitched again after the clock tree, by clock arrival, so
their order follows the layout and can change with each run. The 40 spare
flops (``spare_NN_flop``) are on no chain. The test program must
take the order from the final netlist. The scan flops have an inverted
output, so data inverts at every flop along a chain. The macros are not
scanned, and the two flops of each reset synchronizer are not on a chain.

Spare cells
-----------

The block carries 440 spare cells in 40 clusters for metal-only fixes. The
clusters stand on a grid of 8 columns by 5 rows over the core, about 25.4 um
apart east to west and 20.3 um north to south. A grid point that falls within
3 um of a macro, or inside a macro pin channel, is moved to the nearest free
point, which puts the two clusters of the top row under the snapshot macros
at about y = 86 um. Every standard cell lies within 30 um (Manhattan) of a
cluster centre (scripts/check_spares.tcl).

Every cluster holds the same mix, all LVT at unit drive or above:

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Count
   * - ``spare_NN_inv0``, ``spare_NN_inv1``
     - ``INVx1_ASAP7_75t_L``
     - 2
   * - ``spare_NN_buf``
     - ``BUFx2_ASAP7_75t_L``
     - 1
   * - ``spare_NN_nand2``, ``spare_NN_nor2``
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 1 each
   * - ``spare_NN_and2``, ``spare_NN_or2``
     - ``AND2x2_ASAP7_75t_L``, ``OR2x2_ASAP7_75t_L``
     - 1 each
   * - ``spare_NN_ao21``, ``spare_NN_oa21``
     - ``AO21x1_ASAP7_75t_L``, ``OA21x2_ASAP7_75t_L``
     - 1 each
   * - ``spare_NN_xor2``
     - ``XOR2x2_ASAP7_75t_L``
     - 1
   * - ``spare_NN_flop``
     - ``SDFHx1_ASAP7_75t_L``
     - 1
   * - ``tie_spare_NN_gates``, ``tie_spare_NN_flop``
     - ``TIELOx1_ASAP7_75t_L``
     - 2

The spare cells take 49.0 um2 and their 80 tie cells 3.5 um2, and both
count in the standard-cell area. Every input is tied low, the ten gates of a
cluster through one tie cell and the flop through the other, and every output
is open. The gates and both tie cells are dont_touch, and so are the two tie
nets. The flop is not, because the tree builder stops on a dont_touch flop.
Its clock, data, scan input and scan enable are tied low, so it belongs to no
scan chain and takes no clock power. The static timing reports list its clock
pin as unclocked. No functional path starts or ends at a spare.

Using a spare
~~~~~~~~~~~~~

A metal-only fix keeps every cell where it is and every front-end layer as
it is, and changes only the metal and via layers. The cell pins are on M1,
and the signal routing is on M2 to M7.

- Pick the nearest cluster that holds the cells the fix needs. The cells are
  found by name (``spare_*``).
- Take each input that the fix uses off its tie net, and connect it to the
  new driver net. The tie cell stays in place for the other inputs.
- Connect the output to the load pins, after taking those pins off their old
  net.
- Route only the nets whose pins changed, with the wiring of every other net
  held, then check timing at both corners and run DRC and LVS on the new GDS.

A cluster can build a small change of state and its read-out, such as one
2:1 multiplexer feeding the flop. The clusters hold no clock gate, so a fix
that needs a new gate, or more flops than the clusters near the logic hold,
can't be made in metal only.

A spare flop needs a clock before it can hold state. Its clock pin is
connected to the nearest ``clk`` leaf net of the tree, which adds one load
to that leaf and moves its skew by a little, so hold at the new flop must be
checked. Its scan enable stays tied low unless the fix also puts it on a
chain, in which case it is connected to ``scan_en`` and its scan input and
output are spliced into the nearest chain, and the chain length stays within
400. A flop left off the chains is not tested by scan.

Hand-off views
--------------

``make handoff`` builds every view from the final database into
build/handoff/, and ``make signoff`` builds them as well. None of them is kept
in the repository.

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - renamer.gds
     - Layout with fill, from the final stage
   * - renamer.lef
     - Abstract: die size, signal pins on their edges and layers, M1 to M7
       obstructions, M8 and M9 supply straps as VDD and VSS pins
   * - renamer_ss.lib, renamer_ff.lib
     - Port timing at SS (0.63 V, 100 C) and FF, from the extracted final
       database with the clock tree propagated
   * - renamer_ss.spef, renamer_ff.spef
     - Parasitics of the slow and fast corners, from the extraction that the
       Liberty views use
   * - renamer.v, renamer_logic.v
     - Final netlist, and the same without fill, tap and decap cells
   * - renamer_func_ss.sdc, renamer_func_ff.sdc, renamer_shift_ss.sdc,
       renamer_shift_ff.sdc
     - Constraints for ``func`` and ``shift`` with the mean arrivals as
       numbers. renamer_func.sdc and renamer_shift.sdc are the SS files.
   * - renamer_tech.tcl
     - Technology set-up for a chip-level OpenROAD session
   * - renamer.pins
     - Pin order, edge and layer of every pin

Notes on the views:

- The M1 to M7 obstructions cover the whole die, not only the core, because
  the block's own wiring reaches into the margin between core and die between
  the pins. Only each signal pin and its spacing is left open.
- The Liberty views are written one corner per session, with only that
  corner's cell libraries loaded, from the extracted final database with the
  clock tree propagated. They are written from the ``func`` constraints
  without the input driving cell, so that no driver delay is counted into the
  arcs. Every input has a setup and a hold arc against its clock, and every
  output a clock-to-output arc. ``rst_n`` and ``reg_rst_n`` have a setup arc
  only, from their 1,250 ps bound, and ``scan_en`` has none, because it is
  held low in ``func``.
- The platform's extraction rules hold one process corner, so
  renamer_ss.spef and renamer_ff.spef hold the same extraction. Sign-off
  scales its own extraction to maximum and minimum RC.
- In the SDC files an input's budget is written as the budget plus the mean
  arrival and an output's as the budget less it, in ps. Sign-off counts the
  same budgets from a reference register whose arrival carries the 5% clock
  derate, about 26 ps later than the mean at SS. So against the hand-off SDC
  the block's inputs show about 26 ps more slack and its outputs about 26 ps
  less than in sign-off.
- renamer_tech.tcl needs ``asap7_platform`` set to the ASAP7 platform folder
  before it is sourced. It reads the technology, cell and macro LEFs and the
  Liberty files of both corners (``asap7_corners`` can name one). OpenROAD
  takes ``set_dont_use`` only once a design is loaded, so the yield-approved
  list is applied by ``renamer_dont_use`` after ``read_db`` or
  ``link_design``, or at once when a design is already loaded.
- ``make handoff`` ends with scripts/check_handoff.tcl, which reads the LEF
  and both Liberty files back and fails unless every netlist port is in both
  with the same direction, the LEF size equals the die, and every pin lies on
  the edge and layer, and in the order, that renamer.pins gives.
  ``make check-handoff-faults`` shows it failing on damaged copies of the
  views.

Release 1.2 views
-----------------

Release 1.2 adds the flush counters at 0x89 and 0x8A as an ECO on release
1.1's final database (doc/eco.rst). ``make signoff-eco`` writes its views to
build/eco/handoff/ with the same scripts and file names as release 1.1's,
runs the hand-off check on them, and compares them with release 1.1's views
in build/handoff/ (scripts/compare_views.py; ``make eco-compare`` alone, and
``make check-compare-faults`` shows it failing on five damaged copies). In
run r17 the hand-off check passed, and the comparison found:

- renamer.lef and renamer.pins: outline, pins, pin shapes and obstructions
  equal to release 1.1's. A top placed against the 1.1 abstract needs no
  change.
- renamer_ss.lib and renamer_ff.lib: the same 1,130 pins and the same arcs.
  3,615 of 4,510 tables at SS and 3,618 at FF changed in value. The largest
  changes at SS are +24.8 ps in the ``clk`` insertion delay (max clock tree
  path 442.9 to 467.7 ps, min 347.2 to 355.4 ps), +17.6 ps in a clock to
  output arc (``dsp_snap_id[4]``) and 10.1 ps in a scan input's setup and
  hold (``scan_in[19]``); at FF they are at most 10.6 ps. The area is
  11,789.3 um2, against 11,726.3. A top that was timed against release 1.1's
  views is timed again against these.
- The SDC files: the same constraints, with the mean arrivals moved. At SS
  the mean ``clk`` arrival at the registers is 385.4 ps (376.6 in release
  1.1), so each port budget written as budget plus mean arrival moves by
  8.8 ps; ``reg_clk``'s mean is 64.1 ps (60.4).
- renamer.v and renamer_logic.v gain the two counters (64 scan flops and 4
  clock gates, each gate with one ``BUFx8``), a join (``AO21x2``) at each
  bit of the holding register, 90 hold buffers and the cones' logic: 492
  cells in all. Every other cell keeps its name and place; 13 changed
  threshold flavour. The new cells' names are escaped as the Verilog
  reader gives them.
- Scan: the 64 new flops join the chain from ``scan_in[0]``, which grows from
  255 to 319 flops. The test program takes the chain order from the
  netlist, as before. The stage stitched the new flops into that chain
  alone; the other chains' order was not compared with release 1.1's.
- renamer.gds and both SPEF files change where the new cells stand and along
  1,457 rerouted nets (1.5% of the signal nets); the rest of the routing is
  release 1.1's.
- Register map: doc/interface.rst gives 0x89 and 0x8A, which read 0 in
  releases 1.0 and 1.1. No port, latency or rate changed.

Release 1.3 views
-----------------

Release 1.3 is a new layout of the same ports, pins, pin order and outline,
built from synthesis with the flush counters in the RTL (run r20). Its views
come from the same scripts under the same file names in build/handoff/. The
hand-off check passed on them (1,130 ports in the LEF and both Liberty
views, 1,035 south and 95 north pins in order). Release 1.2's views were
not at hand in r20's build folder, so scripts/compare_views.py did not run
against them. The release 1.2 figures below come from its record (run
r17).

- renamer.lef and renamer.pins: outline and pin order as the hand-off check
  holds them to the die and to pins/renamer.pins, which are unchanged since
  release 1.0. The abstract was not compared file to file with release
  1.2's.
- renamer_ss.lib and renamer_ff.lib: every value changes with the new
  layout. At SS the ``clk`` pin's max clock tree path is 447.6 ps (467.7 ps
  in release 1.2) and its min clock tree path 182.4 ps (355.4 ps), because
  the snapshot macros are clocked early from two spines.
  The area is 11,227.8 um2 (11,789.3 um2).
- The SDC files: the same constraints. The mean ``clk`` arrival at the
  registers is 372.1 ps at SS (385.4 ps in release 1.2) and 226.8 ps at FF,
  so every port budget written as budget plus mean arrival moves with it.
- renamer.v and renamer_logic.v: a new netlist, so cell and net names differ
  from release 1.2's throughout. It holds the 440 spare cells and their 80
  ties (``spare_*`` and ``tie_spare_*``, see Spare cells).
- Scan: 24 chains again, longest 259 flops (319 in release 1.2), ordered by
  clock arrival. The test program takes the chain order from the netlist.
- renamer.gds and both SPEF files are a new layout.
- The register map, ports, latency and rate are release 1.2's. The holding
  register's load enable no longer depends on the core reset (Clocks and
  resets), which changes no behaviour at the ports in a zero-delay
  simulation.

Estimates and unchecked items
-----------------------------

- Both macros (fakeram7_64x28 and fakeregfile_64x64) have a typical Liberty
  view only. It stands in at SS and FF under a 10% delay derate, so every
  figure that depends on a macro's timing, power or pin capacitance is an
  estimate. That covers the macro paths in the Liberty views, the power and
  the IR drop.
- The macros ship no layout, so their GDS cells are empty and DRC sees only
  their abstract.
- The kit has no LVS deck. Sign-off traces the metal of the GDS to every pin
  and port instead.
- Power comes from a workload run without cell delays, so glitch power is
  left out.
- The IR drop assumes ideal supplies at every M9 strap. The chip's own drop is
  not included.
- The Liberty views are the block's own timing at two corners. Flat timing of
  the block inside the chip has not been run, because the chip is not
  available here.
