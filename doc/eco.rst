Release 1.2 ECO: flush counters
===============================

Release 1.2 adds two read-only counters to the register port, ``branch_flushes``
at 0x89 and ``full_flushes`` at 0x8A (see the register map in the interface
note). Release 1.1 is frozen, so the change is made as an ECO on its final
database. Its RTL, testbench, constraints and flow scripts stay as they are,
and ``make signoff`` of release 1.2's commit (c940139) still builds release
1.1. The patches, the stage and its make targets named below are in that
commit. Since then the patches have been applied to the sources of main, the
base of release 1.3.

Sources
-------

The RTL change and the testbench change are two patches in ``eco/``, which
make applies to a copy of the sources under ``build/eco/src``.

- ``renamer`` passes ``flush_q & ~flush_full_q`` and ``flush_q & flush_full_q``
  to the register port. ``flush_q`` is the registered ``flush_valid``, cleared
  by the core reset, so a flush is counted in cycle 1 after it was taken, and
  a flush presented during reset is never counted.
- ``ren_reg_port`` grows its counter array from six to eight. The new counters
  are built exactly like the stall counters: an 8-bit low byte behind one
  clock gate and a 24-bit upper part behind another, both cleared by the core
  reset.
- The read select of release 1.1 (``word``) is unchanged. The new counters
  have a select of their own (``flush_word``, zero for every other address),
  and the holding register loads ``word | flush_word``. ``flush_word`` and the
  holding register's load enable ``hold_load`` carry a ``keep`` attribute, so
  that they survive synthesis as nets.

The patched copy is synthesized with the flow's own synthesis settings, from
the project's root. That netlist is the ECO's reference (``files.synth``) for
the equivalence check.

ECO stage
---------

The stage is ``eco/flush_counters.tcl`` on ``build/renamer/6_final.odb``, run
by ``make eco-stage``. It writes its databases, DEF, netlists and SPEF to
``build/eco``, and make streams the GDS from its DEF with the platform's own
set-up, as for release 1.1.

1. ``eco/cone_patch.py`` compares the patched netlist with release 1.1's and
   lists the registers and clock gates that are new (64 flops, 4 gates). It
   copies their fan-in cones and the cones of ``flush_word`` and
   ``hold_load`` from the patched netlist. A cone ends at a register of
   release 1.1 (by name), at a port, or at the net of an output port.
   Registers and gates keep their names. Other cells and unnamed nets take
   the prefix ``eco_``.
2. Fillers are removed and the incremental global router is started.
3. The cells and nets are created and connected. An end in the old logic is
   connected to its root net first.
4. Each bit of ``hold_word`` gets an ``AO21x2`` (SLVT) next to its flop:
   ``A1`` is ``hold_load``, ``A2`` is ``flush_word[i]`` and ``B`` is the old D
   net. This is the holding register's new next state, because the old D
   logic already gives ``hold_load ? word : hold_word`` and ``word`` is 0 at
   0x89 and 0x8A.
5. New cells are placed at the mean position of the pins they connect to,
   iterated 40 times. Nets of more than 24 pins and port nets are left out of
   the mean. Each new clock gate drives its flops through one ``BUFx8`` at
   their centre.
6. Each end in the old logic moves to the nearest buffered copy of its net
   that feeds functional pins, through a ``BUFx2`` of its own next to that
   copy's driver. The gates' clock inputs move to the nearest leaf of the
   register tree that already feeds a clock gate, one new gate a leaf, as the
   other counters' gates do. The macros' leaves are left out. ``SE`` of each
   gate goes to the nearest ``scan_en`` buffer that feeds ``SE`` pins, and
   the flops behind each gate take it through one ``BUFx2``.
7. Legalization runs with every cell of release 1.1 locked. The stage stops
   if a cell of release 1.1 has moved.
8. The 64 flops are stitched into the scan hop whose two flops lie nearest
   their centre, on a chain of the core clock that stays within 400 flops.
   The flops of one gate stay together, nearest neighbour first, so that few
   hops cross between branches of different clock arrival.
9. On estimated wires (``estimate_parasitics -placement``), logic cells on
   the worst crossing path move to a faster threshold voltage until the
   crossing has its release 1.1 figure on the same estimate again.
10. Pins of new short paths (the new flops' ``D`` and ``SI``, the scan input
    after the new run, and the joins' ``A1`` and ``A2``) get ``BUFx2`` stages
    until they hold 10 ps at the fast corner on estimates. The crossing's own
    input of the join (``B``) is never delayed.
11. The stage stops if more than 1,500 cells were added.
12. The wires of every net whose pins differ from release 1.1 are destroyed.
    A net that a change passed through and that ends with its old pins keeps
    its wires. The incremental global router and then the detailed router
    route them. The clock nets' double-spacing rule is lifted for the route
    and put back after it (see Routing).
13. The routed block is extracted in an OpenROAD session of its own
    (eco/extract.tcl), from a copy of the stage's database, and the stage
    reads the SPEF. ``extract_parasitics`` re-encodes the wires that it
    measures and drops the router's patch shapes: in run r17 a final
    database written after it in the stage's own session kept 8 of 170,898
    patches, and sign-off read 39,369 router rule faults, 16,843 V1
    enclosure faults in its sampled windows and 59,928 nets as rerouted.
    The flow's own stages write their database before they extract, for
    the same reason. On the extracted routes, logic cells on setup paths
    under 3 ps at SS move one flavour faster a round, as flow/eco_vt.tcl
    does for release 1.1.
14. Every endpoint under 2 ps of hold at FF gets ``BUFx2`` stages. A miss at
    a joined bit of ``hold_word`` is delayed at the join's short input
    (``A1`` or ``A2``), never at the flop's D, which carries the crossing.
    The buffers are legalized with every other cell locked and routed in a
    second incremental round, and the block is extracted again.
15. The filler placer fills the whole block again, as the flow's final stage
    does. Its names follow the row and site, so a filler in a gap that the
    ECO left alone comes back under its old name, master, place and
    orientation, and the stage counts them. Putting release 1.1's fillers
    back by hand does not serve: the filler placer ignores fillers already
    placed and fills over them (DPL-0033 in run r16).
16. The new cells and nets take the names that the Verilog reader gives:
    a backslash before each bracket of an escaped name, with a net's last
    bit subscript left plain, as release 1.1's ``u_reg_port.g_counter\[5\]``
    cells have them. Parasitics are looked up in that form, and with the
    netlist's plain names sign-off found 152 nets partly annotated in run
    r17, every one at a new cell. The stage stops if a cell of release 1.1
    would be renamed.
17. The stage stops with an error if the extracted crossing into
    ``hold_word`` keeps less than 3 ps.

Routing
-------

The detailed router, run on a routed database with no change at all, reports
metal spacing faults on M1 at the pins of clock buffers. On a small block of
the platform four such faults stood in iterations 0 to 2, all on the root
clock net, and none remained once the nets' non-default rule (double spacing)
was taken off. The ECOs of runs r08 and r10 saw 1,525 and 448 faults in their
first two iterations and then stopped with DRT-1231 in the third. The stage
lifts the rule for its routes and puts it back after them, and new wires
keep the default spacing from the clock wires. In run r16 the router then
converged to 0 faults in 20 minutes with no DRT-1231 stop. Whether the rule
caused the stops of r08 and r10 was not tried. Should the router still stop
with DRT-1231, the stage routes the nets of the named cell again from their
guides, twice at most, and stops if that fails.

Timing plan
-----------

The crossing from ``cross_address`` into ``hold_word`` has the bound of 1,250
ps of the specification. In release 1.1 its worst path ends at
``hold_word[7]``. The path ends in a ``NOR3`` and a ``BUFx5`` that drives the
long wire to the holding register. The new select joins after that buffer,
at the flop, so the old select's depth is unchanged and the new leg (an
address decode and a 2-to-1 select of counters) is short beside it. The
join's ``B`` input is its fast input. On estimated wires the join took
27.5 ps of the crossing's 61 to 73 ps, which is why the stage swaps
thresholds on that path at placement, and again on the extracted routes.

The new counters' own paths are short: a flop, a carry chain of 8 or 24 bits
and a clock gate enable, all within a few microns. Their enables come from
``flush_q`` and ``flush_full_q`` near the flush pins on the south edge, about
90 um away, with a full cycle. The new flops are clocked one gate and one
buffer after their leaf, but their leaves are reached about 70 ps before the
holding register's at FF (run r16), so the new select into the join is a
short path there and needs hold delay.

Frozen items
------------

``signoff/renamer_eco.toml`` keeps the ports, pin shapes, pin order, outline,
clock tree and placement of release 1.1. Its exceptions are the ECO's own
cells on the clock tree: the four gates, their buffers and the 64 flops.
Fillers are physical cells, which neither check counts, and threshold swaps
keep every place.
