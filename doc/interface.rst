Renamer interface
=================

The renamer takes a group of up to eight micro-ops a cycle from decode, gives
every writing micro-op a fresh physical tag, looks up its source tags and ready
bits, and passes the renamed group to dispatch. This note specifies what is
seen at the ports and through the register port. It is written so that a
testbench can be built from it without the RTL.

Terms used below:

- A *cycle* is one period of ``clk``. "Cycle n" is the period that begins at
  rising edge n. A signal "at the pins in cycle n" is sampled at edge n+1.
- A *transfer* on decode happens in a cycle where ``dec_valid`` and
  ``dec_ready`` are both high.
- *Slot* i of a group occupies bit i of every one-bit field, and bits
  ``[W*i +: W]`` of a field that is W bits wide per slot. Slot 0 is the oldest.
- Source k (0 to 2) of slot i is bit 3*i+k of ``dec_src_valid`` and
  ``dsp_src_ready``, bits ``[15*i+5*k +: 5]`` of ``dec_src_arch`` and bits
  ``[27*i+9*k +: 9]`` of ``dsp_src_tag``.
- A *writing* micro-op has ``uop_valid`` and at least one of ``dst_valid``,
  ``cf_write`` and ``oszap_write`` set.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 1.25 ns
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released on ``clk``
       inside the block
   * - ``reg_clk``
     - in
     - Register-port clock, 10 ns or longer, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - Register-port reset, active low, asserted asynchronously

The core needs neither ``reg_clk`` nor ``reg_rst_n``. ``reg_clk`` may stop
and restart while no read is in progress, that is, while ``reg_req`` and
``reg_ack`` are both low.

Parameter ``NUM_PREGS`` sets the number of physical registers (320 in this
block, legal 320 to 512). Tags are 9 bits for every legal value.

Decode
------

Decode offers a group on a valid/ready link. ``dec_ready`` comes from a
register, so it does not depend on ``dec_valid`` in the same cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Per slot
     - Description
   * - ``dec_valid``
     - in
     - 1
     -
     - A group is offered
   * - ``dec_ready``
     - out
     - 1
     -
     - The renamer takes the offered group in this cycle
   * - ``dec_uop_valid``
     - in
     - 8
     - 1
     - Slot holds a micro-op
   * - ``dec_src_valid``
     - in
     - 24
     - 3
     - Source k is read
   * - ``dec_src_arch``
     - in
     - 120
     - 3 x 5
     - Source k architectural register (0 to 31)
   * - ``dec_dst_valid``
     - in
     - 8
     - 1
     - The micro-op writes a general register
   * - ``dec_dst_arch``
     - in
     - 40
     - 5
     - Destination register
   * - ``dec_cf_read``
     - in
     - 8
     - 1
     - Reads the carry flag group
   * - ``dec_oszap_read``
     - in
     - 8
     - 1
     - Reads the other arithmetic flags
   * - ``dec_cf_write``
     - in
     - 8
     - 1
     - Writes the carry flag group
   * - ``dec_oszap_write``
     - in
     - 8
     - 1
     - Writes the other arithmetic flags
   * - ``dec_snap``
     - in
     - 8
     - 1
     - Take a branch snapshot after this micro-op

Rules for decode:

- Fields of a slot whose ``dec_uop_valid`` bit is low are ignored. Any pattern
  of valid slots is legal, including a group with none. Every transferred
  group is dispatched as one group, so order and count are kept.
- At most one valid slot of a group may set ``dec_snap``.
- Decode may change or withdraw its offer in any cycle in which ``dec_ready``
  is low.
- A new-data-destination form simply names a destination that differs from
  its sources. It takes a fresh tag like any other writer, and no move is
  inserted. A flag-suppressed form has ``cf_write`` and ``oszap_write`` low.
- When ``flush_valid`` is at the pins, decode withdraws the group it offers.
  Any group transferred in the flush cycle, or earlier, belongs to the old path
  and is discarded inside the renamer. Groups transferred from the cycle after
  ``flush_valid`` onwards belong to the new path. ``dec_ready`` is high in the
  cycle after ``flush_valid`` (outside reset).

Renaming rules
--------------

The renamer keeps a speculative map of 34 entries: entries 0 to 31 for the
general registers, entry 32 (``cf``) for the carry group and entry 33
(``oszap``) for the other flags. After reset entry e holds tag e.

Within a group, slots are renamed in order:

1. Every writing micro-op takes exactly one tag from the head of the free list,
   in slot order. Its ``dst_valid``, ``cf_write`` and ``oszap_write`` entries
   then name that tag, so one tag can be named by a register entry and one or
   both flag entries.
2. Source k of slot i, when ``src_valid`` is set, takes the tag of the nearest
   earlier slot j < i of the same group that has ``dst_valid`` with
   ``dst_arch`` equal to ``src_arch``. With no such slot it takes the map entry
   as it stood before the group. A micro-op never reads its own destination.
3. The carry tag of a slot that reads ``cf`` is the tag of the nearest earlier
   slot of the group with ``cf_write``, else the map's ``cf`` entry. The
   ``oszap`` tag is found the same way. Flag-suppressed micro-ops are skipped
   by this search.
4. When two slots write one register, the later slot wins, both in the map
   after the group and for every source of a later slot.

Ready bits:

- A source whose tag comes from an earlier slot of its own group is dispatched
  not ready.
- Otherwise the source is ready when the busy table shows its tag not busy. A
  tag is set busy when it is allocated, and cleared by a writeback.
- The busy read includes every writeback at the ``wb_`` pins up to and
  including cycle d-2, where d is the cycle in which the group is at the
  dispatch pins. Writebacks at the pins in cycles d-1 and d are not included,
  and the scheduler must catch them on its own writeback bus. This window holds
  however long the group waits for a credit.
- A writeback and the allocation of the same tag that take effect at one edge
  leave the tag busy.
- Flag sources carry no ready bit. The scheduler tracks their readiness.

Dispatch
--------

Renamed groups leave on a credit link. A group is at the dispatch pins for
exactly one cycle, with ``dsp_valid`` high, and dispatch must take it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Per slot
     - Description
   * - ``dsp_valid``
     - out
     - 1
     -
     - A group is at the pins
   * - ``dsp_snap_id``
     - out
     - 6
     -
     - Snapshot taken by the group, 0 when it takes none
   * - ``dsp_credit``
     - in
     - 1
     -
     - One credit returned
   * - ``dsp_credit_ready``
     - out
     - 1
     -
     - The renamer counts credits
   * - ``dsp_uop_valid``
     - out
     - 8
     - 1
     - Slot holds a micro-op
   * - ``dsp_dst_tag``
     - out
     - 72
     - 9
     - Tag allocated to a writing micro-op, else 0
   * - ``dsp_src_tag``
     - out
     - 216
     - 3 x 9
     - Source tag, 0 when ``src_valid`` is low
   * - ``dsp_src_ready``
     - out
     - 24
     - 3
     - Source ready, 0 when ``src_valid`` is low
   * - ``dsp_cf_tag``
     - out
     - 72
     - 9
     - Carry tag, 0 when ``cf_read`` is low
   * - ``dsp_oszap_tag``
     - out
     - 72
     - 9
     - Other-flags tag, 0 when ``oszap_read`` is low

Every dispatch output other than ``dsp_credit_ready`` is 0 in a cycle where
``dsp_valid`` is low, and every field of a slot with ``dsp_uop_valid`` low is 0.

Snapshot ids are handed out in order, modulo 64, starting at 0 after reset.
After a branch flush to snapshot s the next id is s+1. After a full flush it is
the oldest id still held once the ``ret_snap_release`` bits of the flush cycle
have been taken, or the unchanged next id when none is held then. Because 0 is
also a real id, dispatch tells a group with a snapshot by the ``dec_snap`` bit
of its own payload.

Credit rules:

- The renamer holds a credit count of 0 to 16. A group is sent only with a
  credit in hand, and sending it uses that credit.
- ``dsp_credit_ready`` is low while the core is in reset and during the cycles
  after ``rst_n`` rises in which the block is still clearing itself. Dispatch
  sends its initial grant, one pulse per group of its buffer depth (16 at
  most), only while ``dsp_credit_ready`` is high. A pulse while it is low is
  lost.
- After the grant, dispatch returns one pulse for each group that it takes or
  discards. The count never exceeds 16.
- The group at the pins in the cycle of ``flush_valid`` is younger than the
  flushing branch. Dispatch discards it and returns its credit as usual.
  ``dsp_valid`` is low in the next cycle. The renamer restores for itself the
  credit of the group that it drops at that point, so a flush never loses one.

Latency without stalls is five cycles: a group transferred on decode in cycle
n is at the dispatch pins in cycle n+5. The sustained rate is one group a cycle
while tags, snapshots and credits last.

Writeback
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Per lane
     - Description
   * - ``wb_valid``
     - in
     - 8
     - 1
     - Lane carries a writeback
   * - ``wb_tag``
     - in
     - 72
     - 9
     - Tag whose value is written

Writebacks are registered at their pins. The tag of a lane whose ``wb_valid``
is low is ignored. Lanes are independent, and two lanes
may name one tag. A writeback of a micro-op squashed by a flush may reach the
pins up to and including cycle 2 after ``flush_valid`` (cycle 0). None may come
later, because a tag freed by the flush can be allocated again and set busy at
edge 5 (see Flush).

Retire
------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Per lane
     - Description
   * - ``ret_valid``
     - in
     - 8
     - 1
     - A micro-op retires on this lane
   * - ``ret_dst_valid``
     - in
     - 8
     - 1
     - It wrote a general register
   * - ``ret_dst_arch``
     - in
     - 40
     - 5
     - That register
   * - ``ret_cf_write``
     - in
     - 8
     - 1
     - It wrote the carry group
   * - ``ret_oszap_write``
     - in
     - 8
     - 1
     - It wrote the other flags
   * - ``ret_tag``
     - in
     - 72
     - 9
     - Its tag
   * - ``ret_snap_release``
     - in
     - 8
     - 1
     - It releases its snapshot, which is the oldest one held
   * - ``ret_free_valid``
     - in
     - 8
     - 1
     - A tag is returned to the free list
   * - ``ret_free_tag``
     - in
     - 72
     - 9
     - The returned tag

Retire rules:

- The other fields of a lane whose ``ret_valid`` is low are ignored, and so is
  ``ret_free_tag`` when ``ret_free_valid`` is low.

- Any set of lanes may carry a retiring micro-op, with gaps between them. A
  lower lane is older than a higher one. The retirement map takes each lane's
  update in lane order, so a later lane wins on one entry.
- Each retiring micro-op that holds a tag (``dst_valid``, ``cf_write`` or
  ``oszap_write``) advances the retire head by one position.
- ``ret_snap_release`` releases snapshots in order, one per set bit, oldest
  first. Its lanes may be used whether or not ``ret_valid`` is set.
- The free lanes are independent of the retiring lanes. Returned tags are
  appended to the free list in lane order. The core decides when a tag is free,
  and the renamer trusts it. A returned tag must not be in the free list
  already, nor be named by the retirement map as it stands after the
  retirements of the same cycle. A tag can therefore be returned in the cycle
  of the retirement that stops naming it.

Flush
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Description
   * - ``flush_valid``
     - in
     - 1
     - Flush every group inside the renamer
   * - ``flush_full``
     - in
     - 1
     - Restore the retired state instead of a snapshot
   * - ``flush_snap_id``
     - in
     - 6
     - Snapshot to restore when ``flush_full`` is low

``flush_full`` and ``flush_snap_id`` are ignored when ``flush_valid`` is low.
A flush discards every group inside the renamer. A branch flush
(``flush_full`` low) restores snapshot ``flush_snap_id``: the speculative map
and the free-list head as they stood just after the snapshot's slot. Every
younger snapshot is released, and the restored one stays held until its branch
retires. A full flush restores the retirement map and the retire head, and
releases every snapshot.

Timing, with ``flush_valid`` at the pins in cycle 0:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Branch flush
     - Full flush
   * - 0
     - Flush at the pins. The dispatched group is old path.
     - Same. Retirements at the pins in this cycle count.
   * - 1
     - ``dsp_valid`` low. Snapshot and free-list rows read.
     - ``dsp_valid`` low.
   * - 2
     -
     - Free-list rows read at the updated retire head.
   * - 3
     - First new-path group renamed on the restored state.
     -
   * - 4
     -
     - First new-path group renamed on the restored state.

A new-path group transferred on decode in cycle 1 is therefore at the dispatch
pins in cycle 6 after a branch flush and in cycle 7 after a full flush, when
credits are available. The figure ``flush_cycles`` is that dispatch cycle less
three, the fixed number of cycles from renaming to the dispatch pins. The
limit is four.

Rules for flushes:

- ``flush_snap_id`` must name a snapshot that is held after the releases of
  the same cycle, and whose group was at the dispatch pins before cycle 0.
- No micro-op retires after a full flush until a new-path micro-op is
  dispatched. Older micro-ops may go on retiring after a branch flush.
- A flush may come in any cycle, also in consecutive cycles and during the
  restore of an earlier one. The latest flush wins, and its timing starts
  again from its own cycle 0.
- A snapshot write in the flush cycle completes, and its snapshot is then
  released by the flush. Writebacks and returned tags are taken as usual in
  every cycle of a flush.

Register port
-------------

The register port reads the maps and the counters from the ``reg_clk``
domain with a four-phase request and acknowledge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Description
   * - ``reg_req``
     - in
     - 1
     - Read request level
   * - ``reg_addr``
     - in
     - 8
     - Word address
   * - ``reg_ack``
     - out
     - 1
     - Acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high

A read goes as follows. Cycles and edges of ``reg_clk`` are numbered as for
``clk``. The figures hold with ``clk`` at 1.25 ns and ``reg_clk`` at 10 ns or
longer.

1. The requester sets ``reg_addr`` and raises ``reg_req``. It may do so only
   while ``reg_ack`` is low, and it must hold ``reg_addr`` stable until
   ``reg_ack`` rises.
2. ``reg_ack`` rises with ``reg_rdata`` valid at the third edge after the edge
   that takes the request. On an idle port a request raised in cycle n is
   taken at edge n+1, and ``reg_ack`` rises at edge n+4.
3. The requester lowers ``reg_req`` in any cycle after ``reg_ack`` rises.
4. ``reg_ack`` falls at edge m, the first edge that samples ``reg_req`` low.
   The port is idle again only once the returned acknowledge has crossed back
   and been seen low for four cycles, so it takes the next request at edge
   m+7 at the earliest. That request's ``reg_ack`` rises at edge m+10, which is
   nine cycles after a request raised in cycle m+1.

``reg_ack`` and ``reg_rdata`` are registered in the ``reg_clk`` domain.
``reg_rdata`` holds its value until the next read completes.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Contents
   * - 0x00 to 0x21
     - ``spec_map[e]``
     - Speculative map entry e in bits 8:0, 0 above
   * - 0x40 to 0x61
     - ``retire_map[e]``
     - Retirement map entry e in bits 8:0, 0 above
   * - 0x80
     - ``groups``
     - Groups dispatched
   * - 0x81
     - ``uops``
     - Micro-ops dispatched (sum of ``dsp_uop_valid``)
   * - 0x82
     - ``stall_tag``
     - Cycles in which the group in rename waits for free tags
   * - 0x83
     - ``stall_snapshot``
     - Cycles in which the group in rename waits for a free snapshot
   * - 0x84
     - ``stall_credit``
     - Cycles in which a group waits for a credit
   * - 0x85
     - ``stall_flush``
     - Cycles 1 and 2 after a branch flush and cycles 1 to 3 after a full
       flush (``flush_valid`` at the pins in cycle 0), a cycle once when
       restores overlap
   * - 0x86
     - ``free_tags``
     - Tags in the free list after the head, in bits 9:0, 0 above
   * - 0x87
     - ``free_snapshots``
     - Snapshots not held, in bits 6:0, 0 above
   * - 0x88
     - ``num_pregs``
     - ``NUM_PREGS``
   * - 0x89
     - ``branch_flushes``
     - Flushes taken with ``flush_full`` low (snapshot restores)
   * - 0x8A
     - ``full_flushes``
     - Flushes taken with ``flush_full`` high (retirement-map restores)

A cycle in which the group in rename lacks both tags and a snapshot counts in
both ``stall_tag`` and ``stall_snapshot``. For these two counters and
``stall_credit``, a wait is taken from the group's transfer on decode to the
input at the pins that ends it (a returned tag, a snapshot release or a credit
pulse). Where the counted cycles of a wait start and end against the pins is
free. Once a wait stalls the group, each cycle by which it is longer adds
exactly one to its counter.

Other addresses read 0. Counters are 32 bits, wrap, and are cleared only by
the core reset. A counter counts only in cycles outside the core reset, so a
flush presented while ``rst_n`` is low, or before the block has left reset,
is not counted. The two flush counters are new in release 1.2, and 0x89 and
0x8A read 0 in releases 1.0 and 1.1. The word is taken from the core state at one edge between the
request and the acknowledge. When a read meets an update of the same entry or
counter, either the old or the new value may be returned, so the order is
free.

Resets
------

Each reset returns its own clock domain to its reset state. Neither needs the
other to be asserted.

Core reset (``rst_n``):

- Minimum length: 64 cycles of ``clk``, with ``clk`` running. While a read is
  in progress the reset must also last five cycles of ``reg_clk``, which lets
  an acknowledge already on its way to ``reg_clk`` arrive before the core
  answers again. The 64 ``clk`` cycles (80 ns) cover this for a ``reg_clk``
  period of up to 16 ns.
- While ``rst_n`` is low, and from the moment it falls, ``dec_ready``,
  ``dsp_valid`` and ``dsp_credit_ready`` are low, and no transfer is taken on
  any port. Writeback, retire, flush and credit inputs are ignored.
- The block leaves reset two to three cycles after ``rst_n`` rises, then fills
  the free list with tags 34 to ``NUM_PREGS``-1. ``dsp_credit_ready`` rises
  when the block leaves reset. ``dec_ready`` rises when the fill is done, at
  most 48 cycles after ``rst_n`` rises.
- The maps return to entry e naming tag e, the busy table to all ready, the
  snapshots to none held, the credit count to 0 and the counters to 0.
- The neighbours send no writeback, retirement or flush before the first group
  is dispatched.
- The register port's core half returns to idle. A request already
  acknowledged by the core completes with the word captured for it. A request
  still pending is answered after the reset ends.

Register-port reset (``reg_rst_n``):

- Minimum length: eight cycles of ``reg_clk``, with ``reg_clk`` running.
- ``reg_ack`` and ``reg_rdata`` go to 0 at the first ``reg_clk`` edge after
  ``reg_rst_n`` falls, and a pending request is dropped. The
  requester must lower ``reg_req`` during the reset.
- The core side sees the request fall and returns to idle by itself. After the
  reset the port waits for the core side to be idle before it takes a request,
  so no stale acknowledge is seen.

Physical registers
------------------

The free list holds tag positions in a circular order of 896 positions. The
tags come out in exactly the order in which they went in: 34 to
``NUM_PREGS``-1 after reset, then each returned tag in lane order. A branch
flush sets the head back to the snapshot's position and a full flush to the
retire head, so the same tags are handed out again in the same order. A
testbench can predict every tag with a queue model.
