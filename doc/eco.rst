Release 1.2 ECO: flush counters
===============================

Release 1.2 adds two read-only counters to the register port, ``branch_flushes``
at 0x89 and ``full_flushes`` at 0x8A (see the register map in the interface
note). Release 1.1 is frozen, so the change is made as an ECO on its final
database. Its RTL, testbench, constraints and flow scripts stay as they are,
and ``make signoff`` still builds release 1.1.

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

The patched copy is synthesized with the flow's own synthesis settings. That
netlist is the ECO's reference (``files.synth``) for the equivalence check.

ECO stage
---------

The stage is ``eco/flush_counters.tcl``, on ``build/renamer/6_final.odb``.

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
   iterated 40 times. Nets of more than 24 pins are left out of the mean.
   Each new clock gate drives its flops through one ``BUFx8`` at their centre.
6. Legalization runs with every cell of release 1.1 locked. The stage stops
   if a cell of release 1.1 has moved.
7. Each end in the old logic moves to the nearest buffered copy of its net
   that feeds functional pins. The gates' clock inputs move to the nearest
   ``clk`` tree leaf that already feeds a clock gate, as the other counters'
   gates do. ``SE`` goes to the nearest ``scan_en`` buffer output that feeds
   ``SE`` pins.
8. The 64 flops are stitched, nearest neighbour first, into the scan hop whose
   two flops lie nearest their centre, on a chain of the core clock that
   stays within 400 flops.
9. Timing is checked on estimated wires (``estimate_parasitics -placement``),
   against release 1.1 on the same estimate. Logic cells on the worst
   crossing path move to a faster threshold voltage until the crossing has
   its release 1.1 margin again.
10. Pins of new short paths (the new flops' ``D`` and ``SI``, the scan input
    after the new run, and the joins' ``A1`` and ``A2``) get ``BUFx2`` stages
    until they hold 10 ps at the fast corner. The crossing's own input of the
    join (``B``) is never delayed.
11. The wires of every net whose pins changed are destroyed, and the
    incremental global and detailed routers route them.
12. Fillers come back where they do not overlap a new cell, and the filler
    placer fills the rest.
13. The database, DEF, netlist, SPEF and GDS are written to ``build/eco``.

Timing plan
-----------

The crossing from ``cross_address`` into ``hold_word`` has the bound of 1,250
ps of the specification. In release 1.1 its worst path ends at
``hold_word[7]`` and had 28.0 ps at SS in sign-off (run r15). The path ends in a
``NOR3`` and a ``BUFx5`` that drives the long wire to the holding register.
The new select joins after that buffer, at the flop, so the old select's
depth is unchanged and the new leg (an address decode and a 2-to-1 select of
counters) is short beside it. The join's ``B`` input is its fast input. On
estimated wires, the join took 27.5 ps of the crossing's 73.4 ps, which is
why the stage then swaps thresholds on that path.

The new counters' own paths are short: a flop, a carry chain of 8 or 24 bits
and a clock gate enable, all within a few microns. Their enables come from
``flush_q`` and ``flush_full_q`` near the flush pins on the south edge, about
90 um away, with a full cycle.

Frozen items
------------

``signoff/renamer_eco.toml`` keeps the ports, pin shapes, pin order, outline,
clock tree and placement of release 1.1. Its exceptions are the ECO's own
cells on the clock tree (the four gates, their buffers and the 64 flops) and
the fillers that the new cells replaced.
