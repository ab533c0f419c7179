Integration notes
=================

These notes are for the team that places the renamer in the front-end column.
The port behaviour itself is in the interface note (doc/interface.rst).

Placement in the column
-----------------------

- The block is a 2:1 rectangle with its long side south, 205.2 x 102.6 um
  (core 203.04 x 101.52 um). The outline was fixed at RTL freeze and does
  not move with later runs. Decoder and scheduler abut the south edge, which carries every decode, dispatch, writeback,
  retire and flush pin on M5 and M7.
- The south pin order is written by pins/make_pin_order.py into
  pins/renamer.pins, west to east: slot 0 to slot 7 (each slot's decode
  fields, then its dispatch fields, every bus LSB first), the group fields of
  decode and dispatch, writeback lanes 0 to 7, retire lanes 0 to 7 and the
  flush fields at the east end. The neighbours' pins must follow the same
  order.
- The north edge carries the clocks, resets, register port and scan pins,
  west of the snapshot macros.
- Signals use M1 to M7 only. M8 and M9 carry the power mesh, and the block's
  power pins are on M9.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk``
     - 1.25 ns in function, 10 ns in scan shift
   * - ``reg_clk``
     - 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - Low for at least 64 ``clk`` cycles with ``clk`` running
   * - ``reg_rst_n``
     - Low for at least 8 ``reg_clk`` cycles with ``reg_clk`` running

Each reset is synchronized inside the block, so either may be asserted
asynchronously. The two clocks are unrelated, and the only paths between them
are inside the register port.

Bring-up after reset
--------------------

- Dispatch must wait for ``dsp_credit_ready`` before it grants its initial
  credits. A pulse while it is low is lost.
- ``dec_ready`` rises when the free list has been filled, at most 48 cycles
  after ``rst_n`` rises.
- Writeback, retire and flush must stay idle until the first group has been
  dispatched.

Rules the neighbours must keep
------------------------------

- Decode withdraws its offer when a flush is at the pins.
- A writeback of a micro-op squashed by a flush must reach the pins no later
  than cycle 2 after ``flush_valid``.
- The ready bits at dispatch leave out the writebacks of the dispatch cycle
  and the cycle before it. The scheduler must catch those itself.
- Retire returns a tag only when no retirement-map entry names it.

Timing views
------------

Port budgets are counted from the mean clock arrival at the port registers:
decode inputs 560 ps, writeback and flush 680 ps, retire 500 ps, dispatch and
``dec_ready`` outputs 625 ps, the register port 4 ns against ``reg_clk``.
Every input is registered at once and every output comes from a flop through
at most the reset and valid gating. The inputs are timed with a ``BUFx4``
driver and the outputs with a 4 fF load.

Test
----

Scan shift runs at 10 ns on both clocks with ``scan_en`` high. There are 24
chains: chains 0 to 22 on ``clk`` and chain 23 on ``reg_clk``. The scan flops
have an inverted output, so data inverts along each chain. The macros are not
scanned, and the two flops of each reset synchronizer are not on a chain.
