Verification
============

The renamer is checked by a self-checking top-level testbench
(tb/renamer_tb.sv) against a reference model (tb/ren_model.sv), both written
from the interface note and the plan, not from the RTL. The model keeps its
own maps, free-list queue, snapshots and busy state and predicts every field
of every dispatched group, the ready bits under the writeback window, and the
register-port words for the maps and dispatch counters.

The testbench drives decode, a back end that retires in order and returns a
tag only when no retirement-map entry names it, writebacks after a random
delay, branch and full flushes, a dispatch model with a chosen buffer depth,
and a four-phase register requester on an asynchronous ``reg_clk``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - Decode always offering, 16 credits, prompt retirement over a 2,000-cycle
       window. Prints ``groups_per_kcycle``, ``latency_cycles`` and
       ``flush_cycles``, and gives the activity for power.
   * - ``deps``
     - Dense dependencies inside a group, several writers of one register,
       flag readers after suppressed writers, and a flush to a snapshot taken
       at every slot (R6)
   * - ``stall_tag``
     - Seven or fewer free tags, the staging row serving the head
   * - ``stall_snap``
     - All 64 snapshots held, a flush to every id
   * - ``stall_credit``
     - Long credit stalls with writebacks of waiting sources (R1)
   * - ``free_lanes``
     - All eight free lanes every cycle, every tag returned (R2)
   * - ``flush_storm``
     - Consecutive flushes, a flush in each stall state, squashed writebacks up
       to cycle 2, a two-deep dispatch buffer, flushes into the row written in
       the restart cycle (R10, C2, C3, C4)
   * - ``full_flush``
     - Full flushes with a retirement in the same cycle, then 64 branches (R4,
       C1)
   * - ``reset_core``
     - Core reset at minimum length in every register-port phase, first-cycle
       transfers after it, credits granted as soon as ``dsp_credit_ready``
       rises (R9, C5, C6)
   * - ``reset_reg``
     - ``reg_clk`` reset in every phase of a read, a request right after it
       (R3)
   * - ``reset_both``
     - Both resets together and overlapping in either order
   * - ``regport``
     - Every map entry and counter during traffic and at quiet points

Project simulations add the testbench at ``NUM_PREGS`` 384 and 512
(tests/sim/run_params.sh), a four-state Icarus reset simulation in which no
control or dispatch output is unknown after reset (tests/sim/reset_x.sh), and
unit benches of the free list, snapshots and register port (tests/unit). A
unit bench of the clock gates (tests/unit/gates_tb.sv) drives the map, the
retirement map, the busy table and the register-port counters side by side
and checks every gate's enable in every cycle against the specification's
clocking table, with the values against reference models. It failed on
eight broken copies, among them a busy gate held open and a map gate without
its restore term.

Zero-delay simulation gives every flop an asynchronously asserted reset at
the same instant, so it can't show a race between a reset and a register
that must keep its value through it. scripts/check_reset_paths.py reads the
RTL into Yosys and traces the data, enable and clock-gate cones of every
such register (the holding register and every ``reg_clk`` register against
the core reset, every ``clk`` register against the register-port reset) back
to registers and ports. It fails when a cone reaches the reset that the
register is kept through. tests/reset/reset_paths_damaged.sh runs it on the
RTL and on six damaged copies (the core reset in the holding register's load
enable, as a plain multiplexer too, in its data and in its clock gate's
enable, and in the enable and synchronous reset of ``cross_address``), each of
which must fail naming the register and the input. The macros' inputs are not
traced, since no memory content is kept through a reset.
Each script was seen to fail on a broken copy of the design.

tests/power/enable_counts.sh runs the workload test with a probe bound into
the units and counts, for every register bank and macro, the cycles in which
it changes and the cycles in which its enable is high
(runs/excerpts/enable_counts_1_0.txt and enable_counts_1_1.txt). Where a bank
sits wholly behind a gate, a change with the gate closed fails the run, and
the script fails on a wrong test name, on a bench without the probe and on a
probe whose enable was moved one cycle late.

Results
-------

On the RTL at ``NUM_PREGS`` = 320 every run passes. On the RTL of release
1.1 the sign-off tool's coverage check read 100% of lines and of branches,
and its mutant draw caught 29 of 30 mutants over all modules and 19 of 20 in
control logic, against bars of 26 and 14. Four control mutants were replaced
as proved equivalent, each on a clock gate's enable (a busy group, a
register-port counter), whose extra clock edges load the value a bank
already holds.

RTL freeze
----------

Release 1.1 freezes the RTL again at commit ebfec59, after the clock gates
and the S2 hold of invalid sources (runs/r13_clock_gating.rst gives the
reason, measured on release 1.0). Commit ebfec59 only rewrote the S2 hold of
d767e32 so that Icarus elaborates it, with the same function. Release 1.0 froze it at commit 9473ee8, the
last commit before 1.1 that changed rtl/ or design.json. The first full pass through routing called for
no RTL change: the worst placed paths (the reset gating of the dispatch
outputs, -7.6 ps in r03) met timing once the clock tree was built (r05). From
the freeze on, CI runs the sign-off tool's coverage check beside the
testbench and the mutant draw, and any RTL change needs a reason from a
report, a review or a failing test, recorded in runs/.

Surviving mutants
-----------------

Two survivors remain in the draw of release 1.1. Neither can change an
output under the stimulus that the interface note allows:

- ``ren_free_list`` ``live_index[2]`` stuck at 0 changes the window count only
  in the cycle after a restart, when allocation is held off and both versions
  give eight tags.
- ``ren_free_list`` with the reset condition of the slot registers stuck at
  0 lets the slots load during reset. The reset marks every slot empty, and
  a slot is written again before it is read.

Release 1.2
-----------

The flush counters of release 1.2 are checked by the bench patch
(eco/flush_counters_bench.patch in release 1.2's commit), which make applied
with the RTL patch to a copy under build/eco/src. From release 1.3 on, both
patches are part of the sources, and the bench in tb/ is the patched one.
The run list stays at the 12 runs above, the sign-off
tool's limit, and the new cases live in run ``regport``:

- The model counts branch and full flushes outside the core reset. Every run
  ends by reading 0x89 and 0x8A with traffic stopped and compares both counts
  exactly, and a random read during traffic must return a count the model
  held between the request and the acknowledge.
- Each counter is read with one flush of its kind 0 to 15 core cycles after
  the request. Only the old and the new count pass, and both must be seen.
- Every address from 0x8B to 0xFF reads 0 while both kinds of flush run.
- A read raised in the first ``reg_clk`` cycle after a register-port reset
  returns the kept counts. Two core resets land in mid-traffic with flushes
  of both kinds at the pins until the block leaves reset. A read in the
  first cycle after each returns 0, and counting then starts again.
- The unit benches of the register port and the clock gates cover counters 6
  and 7, and the four-state reset simulation reads 0x89 and 0x8A as defined
  zeros.

The patched bench fails on release 1.1's RTL (``register 0x89 read 0,
expected 27``) and on broken copies of the patched RTL: counters swapped,
a flush at the end of reset counted, a read off by one, 0x8B aliased to the
full-flush count, the counts cleared by the register-port reset, and (in the
four-state simulation) a low byte without reset. On the patched RTL the
sign-off's bench passes 16 of 16 items, coverage is 100% of lines and
branches, and the mutant draw keeps the two survivors above. Wrap at 32 bits
is not reached by the new counters either.

In run r17 the ECO's sign-off (signoff/renamer_eco.toml) ran the same 12
runs on the patched RTL, on the resynthesized netlist and on the ECO's final
netlist: bench 16 of 16, gatesim 24 of 24, coverage 100% of lines and
branches, mutants 29 of 30 and 19 of 20 with the same two free-list
survivors. The project checks ran the unit benches, the parameter runs and
the four-state reset simulation on the patched copy, and the scan shift
simulation through all 24 chains of the ECO's database, the 319-flop chain
with the new flops among them; all passed.

Weaknesses
----------

- The register port's four-cycle wait for an idle acknowledge cannot be told
  from a one-cycle wait in a zero-delay simulation, because the handshake's
  own state changes already cover the hazard. A mutant there would survive.
- Counter wrap at 32 bits is not reached.
- A writeback and an allocation of one tag at the same edge is not reached by
  legal stimulus, so set-over-clear is not exercised.
- The stall counters are checked against bounds, not exact values.
- The bench can only check that no acknowledge arrives more than five
  ``reg_clk`` cycles into a core reset.
- Every run uses ``clk`` at 1.25 ns and ``reg_clk`` at 10 ns, with the phase
  varied by seed.
- Gate-level simulation is the sign-off's: the testbench on the synthesized
  and the final netlist, with no cell delays.
- The scan shift simulation (tests/scan/shift_sim.sh) needs a model of the
  macros' clock gate (ICGx8DC, tests/scan/models), since Liberty leaves its
  function out. Those gates drive only the macros, which are on no chain,
  so the shift cannot see them: a copy of the model that ignored ``SE``
  still passed (run r15). Nothing checks that the macros are clocked in
  shift, which no chain needs.
