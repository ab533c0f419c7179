r18: first base of release 1.3
==============================

This run builds the base of release 1.3 from the RTL that carries release
1.2's flush counters (doc/release_1_3.rst). It read where release 1.1's area
and hold buffers came from, tried each recovery step at placement or after
the clock tree, and ran the flow of commit 817085e through global routing.
Detailed routing was stopped in its second iteration, after 44 minutes,
once the trials had found the cause of most of the remaining hold buffers.
The next run starts again from the tree stage.

All figures here come from the flow's own reports on estimated parasitics
(placement and tree stage) or global routes. Cell area is the standard
cells as sign-off counts them, macros, taps and fill apart; "design area"
is OpenROAD's, with macros and taps.

Where the area went
-------------------

Release 1.1's stage databases were read cell by cell:

- Global placement's two timing-driven passes inserted 7,247 of the 7,514
  repair buffers (593 um2). They rebuild the buffer trees that synthesis had
  made and the floorplan removed. With them removed on a copy, 2,140 of
  their 3,182 root nets broke the 320 ps slew limit. With all repair buffers
  of more than 100 ps slack removed from this run's placement (5,824 of
  them), repair_design ran for more than ten minutes on 30 ns slews and was
  stopped. They stay.
- repair_timing resized fewer than 40 cells a stage. 71,468 logic cells stay
  as synthesized, and downsizing every cell with 100 ps of slack would give
  back 1.6 um2.
- Hold buffers ended at the snapshot macros' write data (2,607), behind
  input ports (1,847), at other flops (756) and at scan inputs (191).
- 180 register gates of 8 to 16 flops got a root buffer and two leaf
  buffers each (540 BUFx12).

Trials at placement
-------------------

Each trial is ``flow/place.tcl`` on the new RTL's floorplan, 4 threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Design area (um2)
     - WNS at SS (ps)
     - TNS (ps)
   * - Release 1.1's settings
     - 11,318
     - -27.9
     - -2,012
   * - Resizer changes of the timing-driven passes not kept (keep below overflow 0)
     - 12,605
     - -1,037
     - -410,617
   * - Flow fanout limit 64 instead of 24
     - 11,346
     - +17.3
     - 0
   * - Fanout 64, changes kept below overflow 0.3 only
     - 11,567
     - -372.8
     - -67,999
   * - Fanout 64 and ABC's area script
     - 11,126
     - -42.0 (``clk``), -136.7 (register-port crossing)
     - -1,676

The fanout limit of 24 split 1,486 nets, and 64 split 324. The area script
gave 369 um2 less logic, and its crossing path was repaired at the tree stage
by 157 resized cells.

Trials at the tree stage
------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Design area (um2)
     - Hold buffers
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Fanout 64, release 1.1's tree
     - 11,992
     - 4,884
     - -0.49
     - +8.20
   * - and snapshot macros on two early spines
     - 11,829
     - 2,641
     - +1.99
     - +8.20
   * - and ABC's area script
     - 11,620
     - 2,783
     - +2.05
     - +7.18
   * - and leaf buffers removed below gates of up to 16 flops
     - 11,542
     - 2,859
     - +3.03
     - +6.97
   * - and hold margin 5 ps, spares (commit 817085e)
     - 11,568
     - 2,500
     - -2.66
     - +3.57
   * - Input-port registers one tree level ahead of their leaves
     - 11,604
     - 2,699
     - -0.86
     - +3.78
   * - Two, three and four delay buffers removed above the register tree
     - 11,480, 11,448, 11,424
     - 1,321, 869, 538
     - +1.59, +4.04, +4.37
     - +4.03, +4.33, +3.99
   * - Delay buffers removed until the port registers are at the mean (two)
     - 11,473
     - 1,209
     - +1.80
     - +4.13

At the leaf depth the snapshot macros were clocked 91 ps after the flops
that launch their write data at FF, and 2,583 hold buffers stood on their
308 data pins. On the spines none did. Moving the 565 input-port registers
one level ahead did not help: the hold buffers behind input ports went from
1,464 to 1,549. An input-port hold path showed why. The input delay counts
from a register at the mean arrival (224 ps at FF on its early edge), and
the port registers hang on the ungated tree at 275 ps, behind a chain of six
delay buffers that the tree builder put above it to balance it against the
gated branches::

    224.4   s2_snapshot_entry_slot_q[132]$_DFF_P_/CLK (reference of the input delay)
    274.5   wb_tag_q[31]$_DFFE_PP_/CLK
      8.0   clock uncertainty
      5.1   library hold time
     -1.6   slack (VIOLATED) with three hold buffers on the path

Removing the leaf buffers below small gates had moved the gated branches
ahead by one more level. Two delay buffers less put the ungated port
registers at the mean (14.9, 6.3 and -2.1 ps after it), and the port skew at
SS fell from 47.2 to 19.8 ps.

The first ordering of the chains by clock arrival (groups by their mean)
left 13 late hops at FF; 2 ps bins at FF left none at FF but 27 at SS, as
the design review found; 2 ps bins at SS with chain ends within 20 ps of the
mean at both corners left 25 and 20; and with the ends within 30 ps at FF
and 50 ps at SS, 9 and 1 (worst 7.8 and 16.6 ps), which is what the next
run takes. Gated and ungated branches scale differently between the
corners, so no single order suits both.

Run to global routing
---------------------

``make route`` on commit 817085e::

    cts: 360 leaf buffers removed below small register gates
    cts: west snapshot spine of 4 macros on delaynet_36_clk (53.0 ps at the fast corner), 28.2 um away
    cts: east snapshot spine of 7 macros on delaynet_33_clk (79.6 ps at the fast corner), 47.1 um away
    scan: restitched with 1738 leaf changes, 0 hops captured over 5 ps later, worst 1.9 ps, 19077 um of hops
    cts: setup slack slow -2.66 ps
    cts: hold slack fast 3.57 ps
    global route: setup slack slow -62.80 ps
    global route: hold slack slow -24.77 ps
    route: round 1, setup -24.1 ps, hold 1.0 ps on global routes

Global routing had no overflow. Its repair added 218 hold buffers, 2,718 in
all, 1,657 of them behind input ports. Hold at SS had fallen to -24.8 ps on
paths from the snapshot macros' read data into the map's restore
(``u_map.g_entry[20].value_q[7]``): at SS the early spines clock the macros
290 ps before the map's flops. Detailed routing started and was stopped in
its second iteration (13,102 faults at 80%) to build the next run.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2 final (r17): cells
     - um2
     - r18 global route: cells
     - um2
   * - Logic (spare gates included in r18)
     - 71,905
     - 6,855.5
     - 71,074
     - 6,533.2
   * - Registers (40 spare flops included)
     - 5,995
     - 2,187.2
     - 6,035
     - 2,204.3
   * - Repair buffers
     - 7,514
     - 648.2
     - 7,866
     - 812.4
   * - Hold buffers
     - 5,511
     - 401.8
     - 2,718
     - 198.1
   * - Clock tree
     - 1,276
     - 265.1
     - 933
     - 184.8
   * - Port buffers
     - 1,126
     - 82.1
     - 1,127
     - 82.2
   * - Clock gates
     - 208
     - 61.1
     - 208
     - 61.1
   * - Ties (80 spare ties included in r18)
     - 149
     - 6.5
     - 229
     - 10.0
   * - Total
     - 93,684
     - 10,507.6
     - 90,190
     - 10,086.1

The scan hop figure of this run came from the restitch's own check at FF on
estimated wires. The design review measured 27 late hops at SS on the same
database, which the next run's ordering addresses.

Not run
-------

Detailed routing was stopped, so the ECO stage with its new incremental
routes, the final database, the views, the sign-off and the project checks
did not run on this base. The spare cells passed their check on the placed
database (440 cells in 40 clusters, worst cell 25.5 um from a cluster), and
the early sign-off, the floorplan check and the scan shift simulation
passed there too.
