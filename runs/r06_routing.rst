r06: global and detailed routing
================================

Global routing on M1 to M7 of the clock-tree database of r05.

First try
---------

Global routing had no overflow::

    Total 2928912 1099276 37.53% 0 / 0 / 0

Repair on the global routes reached setup +0.9 ps and hold +10.0 ps, but
legalizing the repair cells moved clock-tree buffers, and after the
incremental reroute setup was -20.8 ps and hold -61.4 ps at the fast corner.
The flow's own gate stopped the run before detailed routing::

    route: timing too far from closure for detailed routing

The worst hold path ran from the S3 snapshot bank to a snapshot macro's
data pin, whose clock came 57 ps after the gated S3 bank, plus the macro's
50 ps hold time.

Second try
----------

The tree buffers are held in place during legalization, and repair repeats
on the new routes up to three times before the gate.

.. list-table::
   :header-rows: 1

   * - Figure
     - First try
     - Second try
   * - Overflow
     - 0
     - 0
   * - Setup WNS after repair
     - -20.8 ps
     - -0.6 ps
   * - Hold WNS after repair
     - -61.4 ps
     - +8.3 ps
   * - Port skew, slow
     -
     - 32.8 ps

Layer use: M2 64.2%, M3 56.3%, M4 41.3%, M5 21.8%, M6 14.2%, M7 1.9%, with
no congested gcell. Wire length 800,633 um. Antenna check: 0 net violations
(the kit has no antenna rules, so this gate has never been seen to fail).

Detailed routing
----------------

The detailed router first stopped on an option that this version no longer
takes::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated

With the layers set by ``set_routing_layers`` alone it ran on 8 threads.
Iteration 0 ended after about 25 minutes with 25 GB in use::

    [INFO DRT-0199]   Number of violations = 30683.

The run ended in iteration 1, when the session that started it stopped, so
there is no routed database, routed timing, DRC count, final drop or GDS yet.
The next run restarts from the saved global-route database.
