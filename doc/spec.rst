Eisack-REN renamer specification
================================

The renamer is the rename stage of the core. It takes up to eight micro-ops a
cycle from decode, maps their architectural registers and flag groups to
physical tags, and sends the renamed group to dispatch. It runs at 800 MHz at
the slow corner (SS, 0.63 V, 100 C) on ASAP7 with the yield-approved cell
list. The ports, the renaming rules and the register map are specified in the
interface note (doc/interface.rst). This note is the plan: the
microarchitecture, the memories, the clocking, the floorplan and the budgets
behind them.

Function
--------

- The speculative map and the retirement map hold 34 entries of 9-bit tags in
  flops: 32 general registers, ``cf`` and ``oszap``.
- Every writing micro-op takes one tag from the free list. The free list holds
  ``NUM_PREGS`` - 34 tags after reset.
- A group may take one branch snapshot. Up to 64 snapshots are held, each with
  the 306-bit map and the 10-bit free-list head just after its slot.
- The busy table holds one bit per tag and answers 24 source reads a cycle.
- Retire updates the retirement map, advances the retire head and returns up
  to eight freed tags a cycle.
- A branch flush restores a snapshot. A full flush restores the retired state.

Any value of ``NUM_PREGS`` from 320 to 512 is legal and keeps 9-bit tags and
the one-group-a-cycle rate. The block is built with 320, the legal value that
comes nearest the planned 50,000 instances. No legal value reaches it, so the
planned size is corrected to about 90,000 instances at synthesis. The first
synthesis gave 93,595 cells at 384 and 89,349 at 320, and the frozen netlist
has 89,712 at 320. Placement, the clock tree and repair add about a tenth. The
instance figure of the statement of work is not met, and it stays listed in
signoff/pending.

The busy table's 24 selects and 16 set and clear decoders and the map's 24
read ports cost far more than the first estimate. The count by unit comes
from a hierarchical synthesis (scripts/unit_count.sh, runs/excerpts/unit_count.txt).
It maps each unit on its own, so its total of 85,989 is 4% under the flat
netlist, and the top level carries 208 constant slot bits that flat synthesis
removes.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Share
   * - Busy table (``u_busy``)
     - 26,574
     - 30.9%
   * - Map (``u_map``)
     - 20,199
     - 23.5%
   * - Free list (``u_free_list``)
     - 12,956
     - 15.1%
   * - Retirement map (``u_retire_map``)
     - 6,130
     - 7.1%
   * - Dependency matrix (``u_dep``)
     - 3,005
     - 3.5%
   * - Register port (``u_reg_port``)
     - 2,743
     - 3.2%
   * - Snapshots (``u_snapshot``, macros as one cell each)
     - 2,443
     - 2.8%
   * - Reset synchronizers and stage clock gates
     - 13
     - 0.0%
   * - Top level (pipeline registers and glue)
     - 11,926
     - 13.9%
   * - Total
     - 85,989
     - 100%

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Work in the cycle after it
   * - S1
     - Two-entry skid buffer under the decode pins
     - Comparator matrix (``ren_dep``)
   * - S2
     - Group with its dependency vectors and tag counts
     - Tag allocation, map update, source lookup, snapshot value (MAP)
   * - S3
     - Renamed group
     - Snapshot write, busy set for the new tags
   * - S4
     - Renamed group waiting for a credit
     - Busy read with writeback bypass, field zeroing
   * - S5
     - Dispatch register under the pins
     - Group at the dispatch pins for one cycle

A group transferred on decode in cycle n is at the dispatch pins in cycle n+5.
The only loop between groups is in MAP: the free-list window, the map's next
value and the snapshot allocation pointer. The comparator matrix uses only the
group's own fields, so it is kept in S1 to S2, outside the loop. A group waits
for a credit in S4, where the busy read repeats every cycle, so the ready bits
at dispatch always miss the same two cycles of writebacks (review finding R1).

Backpressure runs from S5 to S1. A group leaves S2 only when the free list
shows enough tags, a snapshot is free if it wants one, no restore is running
and S3 can take it.

Free list
---------

The free list is a circular queue of 896 tag positions over two
``fakeregfile_64x64`` macros, seven 9-bit tags to a 64-bit row. Row r lies in
macro r mod 2 at address r/2, so two consecutive rows are in different
macros. Each pointer is kept as a 7-bit row and a 3-bit offset (0 to 6), which
avoids any divide by seven. Eight positions from any head span exactly two
consecutive rows.

- Head: next position to allocate. Retire head: oldest position still held
  by an unretired micro-op. Tail: next position to write.
- Returned tags are merged with a staging row of at most six tags in flops.
  Every full row is written, up to two a cycle, one into each macro, so eight
  returned tags a cycle never overflow the staging row (review finding R2).
- A prefetch buffer in flops holds the rows at the head, so that eight tags are
  ready every cycle across the macro read latency. A position that is still in
  the staging row is read from it.
- 896 positions exceed ``NUM_PREGS``, so the tail never reaches the retire
  head.
- At reset whole rows of tags 34 upwards are written, two a cycle, and the
  remainder stays in the staging row (review finding R8). At ``NUM_PREGS`` =
  512 this takes 35 cycles.

Snapshots
---------

The 306-bit map part of each snapshot is held in eleven ``fakeram7_64x28``
macros, 28 bits each with two spare. The heads are held in flops, so a branch
flush can start the free-list read in the same cycle as the snapshot read.
Snapshots are allocated and released in order. A branch flush releases every
snapshot younger than the one it restores. A full flush releases all of them
(review finding R4).

Flush recovery
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Branch flush
     - Full flush
   * - 1
     - Flush registered
     - Flush and the same cycle's retirements registered
   * - 2
     - Groups in S1 to S4 discarded. Snapshot and free-list rows captured by
       the macros.
     - Groups discarded. Retirement map and retire head updated.
   * - 3
     - Map, head and prefetch buffer loaded
     - Free-list rows captured at the updated retire head
   * - 4
     -
     - Map, head and prefetch buffer loaded

A full flush reads the free list one cycle later than a branch flush, because
a retirement in the flush cycle moves the retire head at edge 2. Reading
before that edge would hand out the retiring micro-op's tag again while the
retirement map still names it. The full flush therefore takes four cycles,
which is the specification's limit.

The group that enters S5 at edge 1 is dropped by the registered flush, and its
credit is added back to the counter, because dispatch never sees it and cannot
return it. Decode withdraws its offer on a flush, and every group accepted up
to the flush cycle is discarded.

A squashed micro-op's writeback may still arrive up to cycle 2 after the
flush. The first tag freed by the flush can be set busy again at edge 5, and a
registered writeback clears its bit two edges after the pins, so the last
allowed writeback lands at edge 4, one edge ahead of the set.

Register port
-------------

The register port is a four-phase handshake in the ``reg_clk`` domain. The
request level crosses to ``clk`` through a two-flop synchronizer, the core
captures the word in a holding register and raises its acknowledge level,
which crosses back. ``reg_rdata`` and ``reg_ack`` are ``reg_clk`` flops.

- The holding register is not reset, so an acknowledge already in flight
  during a core reset still returns the word captured for its request.
- Its load enable is formed from ``core_request`` and ``core_ack`` alone,
  and the core reset reaches neither that enable nor the word. A reset
  asserted anywhere in the capture cycle then leaves either the whole word
  with its acknowledge, or no acknowledge, and ``core_request`` stays low
  for the rest of the reset. The same holds for every ``reg_clk`` register
  against the core reset, and for every ``clk`` register against the
  register-port reset.
- The core reset lasts at least 64 ``clk`` cycles, and during a read at
  least five ``reg_clk`` cycles as well, so that acknowledge reaches
  ``reg_clk`` while the core is still held. The 64 ``clk`` cycles cover the
  five for a ``reg_clk`` period of up to 16 ns.
- After ``reg_ack`` falls, the ``reg_clk`` side takes no new request until it
  has seen the returned acknowledge low for four cycles. A stale acknowledge
  from a core that answered the old request again after its reset therefore
  cannot complete a later read.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Registers
   * - ``clk``
     - 1.25 ns
     - Everything but the register port's ``reg_clk`` half
   * - ``reg_clk``
     - 10 ns, asynchronous
     - Register-port request, address, acknowledge and read data

The two clocks are unrelated. The only paths between them are the
synchronized request and acknowledge levels and the held address and data
words. Each is bounded to one ``clk`` period with ``set_max_delay
-ignore_clock_latency``, and the held words are stable for at least two cycles
of the receiving clock before they are sampled.

Each reset enters through ``ren_reset_sync``: asserted asynchronously,
released after two flops. The rest of each domain uses a synchronous reset
from that output, because no ASAP7 scan flop has an asynchronous reset.
``dec_ready``, ``dsp_valid`` and ``dsp_credit_ready`` are also gated by the
synchronizer's output, so no transfer completes in the first cycle of a reset
(review finding R9).

Clock gating
~~~~~~~~~~~~

Release 1.0 drew 88.1 mW on the workload at TT (run r12). Of the 59.1 mW that
the power check computes from cells, 34.0 mW is in the thirteen macros, and
almost all of that is their clock pins: each macro's Liberty charges 1.345 pJ
for every clock edge, with no condition on its enable, so an idle 64x28 macro
draws 2.15 mW and a 64x64 register file twice that. The workload accesses the
snapshot macros in 14% of cycles and each register file port in about 32%
(run r13). The registers draw 6.5 mW and the clock tree 5.3 mW, which is
spent in equal parts on ungated banks and on banks whose gate opens in three
cycles of four. Release 1.1 therefore gates the macros' clocks and moves the
register gates down to the entry, as the table shows.
Release 1.1 draws 58.7 mW on the workload at TT, of which 21.8 mW is clock,
register and logic power, and its macros' own Liberty power is 7.8 mW
(run r15, sign-off).

.. list-table::
   :header-rows: 1

   * - Bank or macro
     - Gates
     - Enable (registered source, cycle)
   * - Snapshot macros
     - one a macro, 11
     - ``flush_q`` or the S3 snapshot write, in the access cycle
   * - Free-list register files
     - one a port, 4
     - the macro's read or write enable, in the access cycle
   * - Map entries
     - one an entry, 34
     - entry written by the group leaving S2 (from ``s2`` registers), or
       restore
   * - Retirement-map entries
     - one an entry, 34
     - entry named by a valid registered retirement lane (``ret_*_q``)
   * - Busy bits
     - one for 8 tags, 40 at ``NUM_PREGS`` 320
     - a registered set or writeback tag in the group (``s3``, ``wb_*_q``)
   * - Register-port counters
     - low byte and upper 24 bits, 12
     - the count input, and the carry out of the low byte
   * - S2 snapshot slots and S3 snapshot value
     - one a bank, 2
     - a group with a snapshot enters S2, or leaves it (``s2`` registers)
   * - S2, S3, S4 and the snapshot heads
     - as in 1.0, 67
     - unchanged

Every gate is a ``ren_clock_gate``, the kit's ICG in LVT. Its test enable is
``scan_en``, so every gated flop and macro is clocked in shift, and its enable
is forced on during reset, except at the macros, which are not reset and take
no access in reset. The ICG's latch holds the enable through the high phase,
so an enable computed in cycle n clocks the edge that ends cycle n. Unlike a
plain enable, it must arrive one gate delay earlier, at the gate's own clock
pin, and the sign-off times that check on every gate. Each enable is a
function of registers only (the table's sources), so a flush or stall in the
same cycle reaches it through the same logic as the data. The register
files' read gates open on every restart after a flush, whatever the restored
head, so that their enables stay off the flush refill path (review finding
R5), and the macro's own read enable still selects the rows it reads. The
data of a gated bank is unchanged: a flop clocked on an edge takes the same
value as it did before, and a flop not clocked keeps the value that the
ungated bank would have written back to itself.

The macros' gates leave the tree before it is built, as the macros' clock
pins did in 1.0. Each gate then sits beside its macro's clock pin, behind a
buffer of its own. A register file's buffer is fed from the net above the
nearest register leaf, so that the register file is clocked at about the
depth of the register leaves. From release 1.3 the snapshot macros are
clocked early instead: their buffers hang on two spine buffers, one for each
half of the macro rows, fed from the ungated tree at least 155 ps ahead of
the register mean at FF, so that their write data need no hold buffers
(doc/release_1_3.rst). The flow sizes these gates up to ICGx8DC, because a
macro's clock pin takes 25 fF (run r14). The
other 189 gates are placed by the placer beside their flops, and the tree
builder balances them against the ungated registers. There are 204 gates in
all at ``NUM_PREGS`` 320. Port banks (S1, S5, writeback, retire and flush registers) stay on
the ungated tree, so that every port register hangs on one balanced tree
(review finding R11). The chain ends are port registers in capture. Up to
release 1.2 each chain started and ended on an ungated flop where it held
one. From release 1.3 the first and last flops are the chain's latest and
earliest within 30 ps of the mean arrival at FF, so that no shift hop
captures late.

The S1 entries are not gated, although they change in 99% of cycles, since
an empty entry loads the decode pins every cycle so that the late
``dec_valid`` drives only the valid bits. The free list's prefetch slots,
staging row and window change in 30% to 75% of cycles and stay on plain
enables.

The only data gating is in S2. An invalid source keeps its last
architectural name and takes no earlier slot, so its map read, its S3 tag
and the busy read behind it stay still. In the workload 37% of sources are
invalid, and the logic of the map read fell by 1.1 mW at placement (run
r13). A group is present in 76% of cycles and 99% of its lanes are valid, so
gating per lane would save little, and the S2 gate already holds S2 and the
logic after it still in the cycles without a group.

Test
----

Full scan: every flop but the two in each reset synchronizer is swapped for an
``SDFHx*`` flop after synthesis. The chains are stitched by clock domain and
by location, 400 flops at most, and none ends on a synchronizer's first stage.
The block has 24 chains (``scan_in[23:0]``, ``scan_out[23:0]``), which holds
9,600 flops, against about 6,000 in the block. The macros are not
scanned. ``SDFHx*`` has only an inverted output, so data inverts along a
chain.

Floorplan
---------

Data enters and leaves on the south edge, so the logic is arranged in bands
that step away from it.

- South band: each slot's S1 and S5 registers under its pins, slot 0 at the
  west. Writeback, retire and flush registers at the east end.
- Middle: dependency matrix, map, allocation and busy table as one compact
  region, because the 24 read ports and the busy selects must not spread
  along the edge.
- East: retirement map and free-list staging beside the retire registers, with
  the two free-list macros stacked against the east edge north of them, pins
  facing west.
- North: the eleven snapshot macros in two rows against the north edge,
  centred over the map and mirrored in pairs so that two pin edges share a
  channel. The register port, its synchronizers, the clock, reset and scan
  pins sit on the north edge west of the macros.

Sizes
-----

The outline was fixed at RTL freeze from the frozen netlist at 53% starting
utilization, and chip integration reserves it. The floorplan states its two
numbers instead of deriving them from each synthesis, so a later synthesis
setting cannot move it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Macro area
     - 1,434 um2
     - 11 x 14.63 x 6.0 + 2 x 8.36 x 28.0
   * - Cell area
     - 9,443 um2
     - frozen netlist (RTL freeze), ABC's buffers included
   * - Core area
     - 20,613 um2
     - (9,443 + 1,434) / 0.53, rounded to whole rows in a 2:1 rectangle
   * - Core outline
     - 203.04 x 101.52 um
     - 376 rows of 0.27 um, long side south
   * - Die outline
     - 205.2 x 102.6 um (21,053.5 um2)
     - core plus 1.08 um at the sides and 0.54 um at top and bottom, so
       that the edge rails keep their vias
   * - South pins
     - 1,035
     - 8 x (30 + 58) slot bits, 11 group bits, 80 writeback, 232 retire,
       8 flush
   * - South pin pitch
     - 0.196 um
     - 203 um over 1,035 pins, on M5 and M7 alternately

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Left inside the block at 1.25 ns
   * - Decode pins to S1
     - 560 ps outside
     - 650 ps after 40 ps uncertainty
   * - Writeback and flush pins to their registers
     - 680 ps outside
     - 530 ps
   * - Retire pins to their registers
     - 500 ps outside
     - 710 ps
   * - S5 to dispatch pins
     - 625 ps outside
     - 585 ps
   * - Register port
     - 4 ns outside, 10 ns period
     - 6 ns

Every input port is registered at once and every output comes from a flop
(``dec_ready``, ``dsp_valid`` and ``dsp_credit_ready`` through one AND gate
with the reset), so the port budgets are met with wide margins and the stages
inside carry the real timing.

Power
-----

The grid uses M1 and M2 rails, sparse straps to tie them, and a mesh on M8 and
M9 with the block's power pins on M9. The static drop limit is 2% of 0.63 V
per rail, 12.6 mV. The macros draw 2 mW each for the eleven 64x28 and 3.5 mW
each for the two 64x64, 29 mW in all. The mesh pitch is set from that and from
the logic's power on the workload.

Cell list
---------

The block uses only the yield-approved list, which is built by script from
the installed kit (doc/cell_list.rst). LVT is used for flops, clock cells and
most logic. SLVT is used only where slack needs it, at most 28% of instances.

Verification
------------

- A SystemVerilog reference model predicts every dispatched field and the
  register words from this specification and the interface note.
- The self-checking top-level testbench drives decode, writeback, retire,
  flush, credits and the register port, and checks every field. Its workload
  run prints the throughput, the latency and the flush recovery figures.
- The sign-off testbench runs at ``NUM_PREGS`` = 320. Project simulations run it
  at 384 and 512 and a
  four-state reset simulation in Icarus.
