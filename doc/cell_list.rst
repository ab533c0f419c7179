Yield-approved cell list
========================

The block is built only from the yield-approved subset of the ASAP7 standard
cells. The list is not kept in the repository. ``scripts/cell_list.py build``
derives it from the installed kit every time (``make cell-list``), so it
follows the kit that the flow reads, and writes three files under
``build/cell_list``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``approved.txt``
     - Every approved cell, one a line
   * - ``removed.txt``
     - Every removed cell with the rules that removed it
   * - ``dont_use.txt``
     - The flow's don't-use list: the removed cells and ``DFFHQx4``

Rules
-----

The script reads every cell LEF and Liberty file of the kit, in all four
threshold flavours (LVT, RVT, SLVT and the SRAM flavour), and removes:

- every logic cell below unit drive (``xp33``, ``xp5``, ``xp67``, ``xp75`` and
  the like), including the ``HB`` hold buffers and ``HAxp5``;
- every complex gate with three devices in series in either network;
- every SLVT sequential cell: flops, latches, scan flops and clock gates.

The stack rule is decided from the Liberty function, not from the name. The
function of each output is expanded to its truth table. For a function that
is unate in every input, the largest prime implicant gives the series devices
of the pull-down network and the largest prime implicate those of the
pull-up. A cell counts as a complex gate when both networks have a series
stack (AOI, OAI, AO, OA and majority cells), and it is removed when either
stack is three high. NAND, NOR, AND and OR cells are single stacks and are
not complex gates. XOR, XNOR and the full adder's sum are not unate and are
not complex gates either.

The AO and OA cells are treated like AOI and OAI cells, because each is an
AOI or OAI stage followed by an inverter, and that stage carries the same
stack. The complex gates left are ``AOI21x1``, ``AOI22x1``, ``OAI21x1``,
``OAI22x1``, ``AO21``, ``AO22``, ``OA21``, ``OA22``, ``MAJx2``, ``MAJx3`` and
the full adder ``FAx1``.

``DFFHQx4`` is approved but is still on the flow's don't-use list. It is the
only flop with a true output, it has no scan twin, and the flow swaps every
``DFFHQNx*`` for the ``SDFHx*`` of the same drive. The ``DFHV2X`` flops have a
LEF but no Liberty view in the kit, so they cannot be timed and are removed.

Physical and tie cells
----------------------

Tap, filler and decap cells (LEF class ``CORE WELLTAP`` or ``CORE SPACER``)
have no Liberty function, no output and no drive, so neither rule applies to
them and they are approved. ``FILLERxp5`` is therefore allowed although its
name looks like a sub-unit drive. Tie cells (``TIEHIx1``, ``TIELOx1``) are
logic cells at unit drive with no stack and pass both rules.

Checks
------

``scripts/cell_list.py check`` reports every banned instance in a Verilog
netlist or an OpenROAD database, with the rule that bans it, and fails on
any. A cell that is neither in the kit nor one of the two macros also fails.
``make check-cells`` runs it on the synthesized netlist and the placed
database. ``scripts/cell_list.py slvt`` counts the SLVT share of the logic
instances (taps, fillers, decaps and macros left out) and fails above 28%.

The checker was seen to fail on a netlist with one ``AOI333xp33_ASAP7_75t_R``,
one ``DFFHQNx1_ASAP7_75t_SL`` and one ``AO21x1_ASAP7_75t_R``::

     banned AOI333xp33_ASAP7_75t_R x1: drive x0.33 below unit; complex gate Y with 3-high pull-down and 3-high pull-up (u_aoi)
     banned DFFHQNx1_ASAP7_75t_SL x1: SLVT sequential (u_flop)
   FAIL bad_cells.v: 2 banned instances of 3
