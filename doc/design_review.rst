Design review
=============

The plan was reviewed against the requirements by reading and recomputing
concrete cases. Each fault found is listed with the fix taken into the plan
and the test or run that covers it. Rows R1 to R11 come from the review of the
first plan. Rows C1 to C6 come from a second reading of the plan. Rows G1 to
G3 come from the review of the clock-gating plan of release 1.1. Rows E1 to
E16 come from the review of the release 1.2 ECO plan (doc/eco.rst), which
worked each case through on the patched RTL in Verilator and Icarus, on
single cells in OpenSTA and on release 1.1's synthesized netlist, without
running the ECO stage. Rows E17 to E19 come from the ECO's runs r16 and
r17. Rows A1 to A10 come from the review of the release 1.3 plan
(doc/release_1_3.rst), which worked its cases on the tree-stage and
global-route databases of run r18 with OpenSTA probes and recomputed its
figures. Later faults found by our own work get rows after these, from B1
on.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A group held in S5 for lack of credit keeps ready bits read earlier. A
       writeback during the wait is lost to the scheduler and the core hangs.
     - serious
     - A group waits in S4, whose busy read and bypass repeat every cycle, and
       enters S5 only with a credit. The missed-writeback window is fixed at
       two cycles (interface note, Renaming rules).
     - bench run ``stall_credit``; the model checks every ready bit in every
       run
   * - R2
     - Eight freed tags arrive while the staging row holds six. With one row
       written a cycle a tag is lost each time.
     - serious
     - Staging holds at most six tags and every full row is written, up to two
       a cycle, one into each macro.
     - bench run ``free_lanes``; free-list unit test
   * - R3
     - A reset of one register-port domain leaves a toggle set, so the other
       side sees a false or stale acknowledge, or an acknowledge during core
       reset.
     - serious
     - Level four-phase handshake, each reset returns its half to idle, read
       data registered on the synchronized acknowledge, no capture in core
       reset.
     - bench runs ``reset_core``, ``reset_reg``, ``reset_both``; register-port
       unit test
   * - R4
     - ``flush_full`` never released snapshots, so after about thirteen
       exceptions every branch stalls.
     - serious
     - A full flush releases every snapshot.
     - bench run ``full_flush``
   * - R5
     - After a flush the prefetch buffer holds tags past the restored head, and
       a refill started late puts the first group in cycle 5.
     - serious
     - Row-and-offset pointers. The two rows at the restored head are read in
       cycle 1 beside the snapshot macros, and map, head and prefetch load at
       edge 3.
     - bench figure ``flush_cycles`` (at most 4) and a check on every flush;
       the refill read has +15.0 ps of setup slack after the clock tree (run
       r05), +2.7 ps at sign-off after routing, where it was the worst
       setup path of the block (run r07), and +22.4 ps from
       ``flush_snap_id_q`` and +7.0 ps from ``restore_second_q`` on the
       final database of run r10, which passed sign-off, and +16.2 ps and
       +51.9 ps on the final database of the release run r12; +15.0 ps from
       ``flush_snap_id_q`` on the final database of the release run r15
       (release 1.1, flow report of the final stage)
   * - R6
     - A source that reads the destination of an earlier slot of its group
       sees the stale busy bit of the new tag and is dispatched ready.
     - serious
     - Such a source is dispatched not ready.
     - bench run ``deps``; the model checks ready bits in every run
   * - R7
     - The credit counter starts at zero after reset and no group ever leaves.
     - minor
     - Dispatch grants its buffer depth as pulses after reset.
     - every bench run starts with the grant
   * - R8
     - At ``NUM_PREGS`` 320 or 512 a partial row written at reset is later
       overwritten with stale slots, and a mapped tag is handed out twice.
     - minor
     - Only whole rows are written at reset, the rest stays in staging.
     - the testbench at the block's ``NUM_PREGS`` of 320, a project
       simulation at 384 and 512, and the free-list unit test at all three
   * - R9
     - ``dec_ready`` and ``dsp_valid`` from synchronous-reset flops complete a
       transfer in the first reset cycle, and a valid bit behind a closed
       clock gate never resets.
     - minor
     - Both are gated by the asynchronously asserted reset, and every clock
       gate is forced on in reset.
     - bench run ``reset_core``; four-state reset simulation
   * - R10
     - A group loaded into S5 at the edge that registers a flush is sent in
       the next cycle and paired with the wrong payload.
     - minor
     - Dispatch discards the group at its pins in the flush cycle, and
       ``dsp_valid`` is held low in the next cycle.
     - bench run ``flush_storm`` with the model's pairing check
   * - R11
     - Clock-gated port banks spread the port registers' arrivals beyond the
       port-skew limit.
     - minor
     - Port banks use plain enables on the ungated tree.
     - port skew after clock tree synthesis: 23.8 ps against 62.5 ps (run
       r05), 27.5 ps at sign-off after routing (run r07), and 41.5 ps at
       sign-off in run r10, where the register port's counters moved to the
       north-west corner with it, and 44.6 ps at sign-off in the release run
       r12, on the first flop of a scan chain (``restore_second_q``), and
       31.0 ps at sign-off in the release run r15 of release 1.1, with 204
       clock gates on the tree
   * - C1
     - A retirement in the cycle of ``flush_full`` moves the retire head only
       at edge 2, while the free list was read at the old retire head in cycle
       1. The retiring micro-op's tag is handed out again while r3 still maps
       to it.
     - serious
     - Retirements in the flush cycle count. A full flush reads the free list
       in cycle 2 at the updated retire head, and the first group is renamed
       in cycle 4, within the limit.
     - bench run ``full_flush`` (retirement in the flush cycle)
   * - C2
     - A squashed multiply writes back after its tag was allocated again, and
       clears the new owner's busy bit.
     - serious
     - The interface note limits squashed writebacks to cycle 2 after the
       flush. The earliest set of a reused tag is at edge 5, and set wins over
       clear at one edge.
     - bench run ``flush_storm`` (late writebacks of squashed work)
   * - C3
     - The group loaded into S5 at the flush edge is dropped. Dispatch never
       sees it, so its credit is lost, and 16 flushes hang the block.
     - serious
     - The renamer adds the dropped group's credit back to its counter.
     - bench run ``flush_storm`` with a two-deep dispatch buffer
   * - C4
     - A wrong-path group waiting at the decode pins during a flush is accepted
       afterwards as new-path work, and payload pairing slips by one.
     - serious
     - Decode withdraws its offer at a flush. Groups accepted up to the flush
       cycle are discarded, and the cycle after it is the first of the new
       path.
     - bench run ``flush_storm`` (decode offers at the flush)
   * - C5
     - Credits granted in the first cycles after ``rst_n`` rises are lost
       while the internal reset still clears the counter.
     - serious
     - New output ``dsp_credit_ready``. Dispatch grants only while it is high.
     - bench run ``reset_core`` with a two-deep dispatch buffer
   * - C6
     - A core reset clears the word and the acknowledge while the
       acknowledge crosses, so a cleared word is acknowledged. After the
       reset the core answers the old request again, and that acknowledge
       completes the next read with the old address's data.
     - serious
     - The holding register is not reset, the core reset outlasts five
       ``reg_clk`` cycles, and the ``reg_clk`` side waits for four cycles of
       idle acknowledge before a new request.
     - bench run ``reset_core`` (reset in every phase of a transfer);
       register-port unit test
   * - G1
     - Chains are stitched by location, and the scan pins sit beside the
       gated register-port counters. A chain can then start or end on a flop
       behind a clock gate, which is a port register in capture and breaks
       the single tree of review finding R11.
     - minor
     - The re-stitch after the tree puts an ungated flop at each end of a
       chain that holds one, and prints any chain that does not.
     - sign-off port skew on the scan ports in ``func`` (run r13); the
       re-stitch of run r15 found an ungated flop for every chain end, and
       sign-off port skew passed at 31.0 ps (run r15)
   * - G2
     - A gate's enable must meet setup at the gate's clock pin, one cell delay
       before the flops or macro it drives. The register files' read enable in
       a restart is decoded from the restored head, which is the refill path
       of review finding R5, so its gate would miss setup there.
     - minor
     - The plan states the earlier setup. The read gates open on every
       restart from registers only, and the macro's read enable still
       selects the rows.
     - sign-off setup at SS, clock-gating checks included (run r13, and
       +3.2 ps for the whole block in the release run r15); bench runs
       ``flush_storm`` and ``full_flush``
   * - G3
     - The block's power figure of 88.1 mW holds 34.0 mW of the macros' own
       Liberty power and, added to it, 29.0 mW of the specification's
       per-macro figures for the drop, so the macros appear twice.
     - minor
     - No change to the figure, which is the sign-off's and follows the
       specification. The README and the integration notes give the split.
       The drop check draws the same total, so its figure errs on the safe
       side.
     - sign-off power (runs r12 and r13; in run r15 the macros' 36.8 mW hold
       7.8 mW of Liberty power and the same 29.0 mW)
   * - E1
     - ``[frozen]`` keeps ``clock_tree`` with no exception, although the ECO
       adds clocked cells. The 64 new flops, the 4 gates and the 4 ``BUFx8``
       under them fail it as added items. Fillers are physical cells, which
       neither ``placement`` nor ``cells_added`` counts, and an exception that
       matches no change fails the check too.
     - serious
     - The exceptions name the flops and gates of ``u_reg_port.g_counter[6]``
       and ``[7]`` and the ``eco_clkbuf_*`` buffers, with that reason. The
       fillers are not listed.
     - sign-off ``frozen`` on signoff/renamer_eco.toml
   * - E2
     - With the RTL patch alone, bench run ``regport`` stops with ``register
       0x89 read 30, expected 0``, because it reads 0x89 as an unused
       address, and the register-port unit bench leaves the two new inputs
       unconnected. Nothing checks the new counters.
     - serious
     - The bench patch gives the model both counters, moves the unused-address
       reads to 0x8B onward, and adds the reads of the flush, reset and
       mid-traffic cases to run ``regport`` and to the unit, gate and
       four-state benches. It fails on release 1.1's RTL (``register 0x89
       read 0, expected 27``) and on six broken copies of the patched RTL.
     - bench runs on signoff/renamer_eco.toml (16 of 16), coverage 100% of
       lines and branches, mutants; CI steps ``eco_bench`` and ``eco_unit``;
       project checks ``unit``, ``reset_x`` and ``params`` on the patched copy
   * - E3
     - The stage reroutes only the touched nets. On this block that stopped
       three times with DRT-1231 on scan inputs that the ECO had not touched
       (runs r08 and r10), after iterations that left 1,525 and 448 faults.
       The fallback of flow/eco.tcl, every wire rerouted, takes about two
       hours and breaks the goal of 5,000 rerouted nets.
     - serious
     - The router reports metal spacing faults on M1 at clock buffers on a
       clean routed block with no change at all, from the clock nets'
       double-spacing rule, and these faults cleared once the rule was lifted
       (doc/eco.rst, Routing). The stage lifts the rule for its routes and
       puts it back after them. On DRT-1231 it routes the named cell's nets
       again, twice at most, and then stops.
     - stage log: in runs r16 and r17 the router converged from 1,771 faults
       to 0 in 18 to 20 minutes with no DRT-1231 stop; sign-off ``routing``
       and goal ``nets_rerouted`` (1,457 nets, run r17)
   * - E4
     - The crossing is recovered on estimated wires only, and after
       extraction its slack is printed without a check. At SS the join costs
       12 to 16 ps on its worst transition and 27 to 31 ps on the falling one
       (single cells in OpenSTA), and both wires of the crossing are
       rerouted.
     - serious
     - After extraction the stage swaps thresholds on every setup path under
       3 ps at SS, as flow/eco_vt.tcl does for release 1.1. Footprint and pins
       stay, so the routes and the extraction stand. The stage stops with an
       error if the extracted crossing keeps less than 3 ps.
     - the stage's crossing check (14.26 ps in run r17); sign-off setup in
       ``func`` and ``shift`` at SS. The stage report
       ``eco_final_crossing.rpt`` reads ``No paths found`` in run r17 and
       covers nothing (runs/r17_release_1_2.rst)
   * - E5
     - Ends are first joined to their root nets, so the ``clk`` and
       ``scan_en`` nets and the roots of ``rst``, ``flush_q`` and
       ``cross_address`` were marked as touched and lost their wires, although
       their pins end as in release 1.1.
     - moderate
     - A net is rerouted only if its pins at the end differ from its pins in
       release 1.1, or if it is new.
     - stage log line of nets to route; sign-off goal ``nets_rerouted``
   * - E6
     - Hold on the new paths is repaired on placement estimates and only
       reported after extraction. A new gate and its ``BUFx8`` put the new
       flops 44 ps after their leaf at FF, so the first scan hop into them
       needs about 35 ps of delay.
     - moderate
     - After extraction every endpoint under 2 ps of hold at FF gets
       ``BUFx2`` stages, legalized with every other cell locked and routed in
       a second incremental round. A miss at a joined bit of the holding
       register is delayed at the join's short input, never at its D. In run
       r16 the misses were at the holding register (worst -23.6 ps), through
       the new select, because the new counters' leaves are reached 70 ps
       before the holding register's at FF.
     - stage log of hold endpoints after routing (runs r16 and r17); sign-off
       hold in ``func`` and ``shift`` at FF (+5.1 ps, run r17)
   * - E7
     - ``make signoff`` builds and signs release 1.1 alone. The ECO is signed
       by a target of its own.
     - moderate
     - No change. ``make signoff`` must keep building release 1.1 with its
       own figures. ``make signoff-eco`` builds release 1.1's base from a
       clean checkout, then the patched copy, the ECO stage, the views, the
       ECO's sign-off and the project checks, so one target covers every level
       of release 1.2.
     - ``make signoff-eco``
   * - E8
     - New nets get no electrical repair. ``hold_load`` now drives the 32
       ``A1`` pins across the holding register as well.
     - minor
     - The stage writes the electrical report of the placed ECO and of the
       final one. A slew, capacitance or fanout miss there is fixed in the
       stage before release.
     - stage reports ``eco_placed_electrical.rpt`` and
       ``eco_final_electrical.rpt``; sign-off ``electrical``
   * - E9
     - The first places are computed while the gates' ``CLK`` and ``SE`` sit
       on the ``clk`` and ``scan_en`` port nets, which pull the gates toward
       the pins.
     - minor
     - Port nets are left out of the mean.
     - stage log of the gates' leaves; sign-off clock pin slew
   * - E10
     - Scan through the new flops. The 64 flops join one ``clk`` chain of 255
       or 256 flops, giving 319 or 320 (limit 400). The count is even, so the
       chain's inversion is unchanged, and the run shares the chain's clock
       and edge, so no lockup is needed. The gates take ``SE`` from
       ``scan_en`` copies and pass the clock in shift.
     - none
     - The plan survives. The flops of one gate are stitched together, so
       that few hops cross between branches of different arrival.
     - project checks ``scan`` and ``floorplan`` on the ECO's database;
       sign-off hold in ``shift``
   * - E11
     - A flush in the cycle of a read. ``hold_load`` is high for one cycle,
       and the low byte, the upper part and the holding register load at the
       same edge, so the word is the count before it and never torn. In 3,001
       reads in Icarus with a branch flush every cycle (468 across a low-byte
       wrap), each lay between the counts at the request and at the
       acknowledge.
     - none
     - The plan survives.
     - bench run ``regport`` (flush at 0 to 15 cycles after the request,
       both values seen); unit bench of the register port; sign-off
       ``equiv``
   * - E12
     - Each reset. In a four-state Icarus run of the patched top with
       ``flush_valid`` high through both resets, 0x89 and 0x8A read 0 right
       after the resets, ``reg_rst_n`` alone kept the counts, and ``rst_n``
       alone cleared them. ``flush_q`` is cleared by the core reset, so a
       flush during it is never counted.
     - none
     - The plan survives. The cases are in the bench patch.
     - bench run ``regport`` (reads in the first ``reg_clk`` cycle after each
       reset, core resets in mid-traffic); project check ``reset_x``
   * - E13
     - Four-state reset of the new counters. Both gates' enables hold
       ``rst``, so each gate is open during the reset and every new flop is
       cleared. ``flush_full_q`` has no reset, but it is read only with the
       reset ``flush_q`` high.
     - none
     - The plan survives.
     - project check ``reset_x`` with reads of 0x89 and 0x8A
   * - E14
     - Cone copy and equivalence. Cones end at old registers by name and pin
       ``QN``, and every flop of both netlists and of the database has ``QN``
       only, so no polarity changes. ``keep`` on ``flush_word`` and
       ``hold_load`` survives synthesis.
     - none
     - The plan survives.
     - sign-off ``equiv`` against the patched netlist; sign-off
       ``crossings``
   * - E15
     - Power and size. Four new gates' clock pins toggle every cycle, about
       0.1 mW at most against 0.79 mW left under 22.6 mW. The hold step alone
       could add up to 1,544 cells.
     - minor
     - The stage stops above 1,500 added cells.
     - sign-off goals ``logic_power_mw`` and ``cells_added``
   * - E16
     - The plan's steps did not follow the stage's order, and said that the
       stage writes the GDS, which make streams.
     - minor
     - The plan follows the stage and names the GDS rule.
     - reading of doc/eco.rst against eco/flush_counters.tcl
   * - E17
     - The stage put release 1.1's fillers back where no new cell stood and
       then ran the filler placer, which ignores placed fillers and filled
       over them: DPL-0033 with 297,389 restored fillers overlapped (runs r16
       and r17).
     - serious
     - The stage fills the whole block again, as the flow's final stage
       does, and counts the fillers that come back unchanged (297,217 of
       299,694 in run r17). Sign-off's ``frozen`` passed with and without
       fill on a probe, so fillers are not part of ``placement``.
     - stage's ``check_placement``; sign-off ``placement``, ``drc`` and
       ``frozen`` (run r17)
   * - E18
     - The stage ran ``extract_parasitics`` in its own session after each
       route and wrote its database at the end. Extraction re-encodes the
       wires and dropped 170,890 of the router's 170,898 patches: sign-off
       found 39,369 router rule faults, 16,843 V1 enclosure faults in its
       sampled windows, 5 wires missing from the GDS and 59,928 nets
       rerouted (run r17, second attempt).
     - serious
     - Extraction runs in an OpenROAD session of its own on a copy of the
       database (eco/extract.tcl), and the stage reads its SPEF.
     - sign-off ``routing``, ``drc``, ``lvs`` and goal ``nets_rerouted`` (run
       r17, third attempt: 0 faults, 1,457 nets)
   * - E19
     - The new cells and nets had the netlist's plain names
       (``u_reg_port.g_counter[7]...``), where the Verilog reader gave
       release 1.1's the escaped form (``u_reg_port.g_counter\[5\]...``).
       The SPEF's names then did not find them: 152 nets partly annotated,
       and power and IR drop could not read the parasitics (run r17, second
       attempt).
     - serious
     - The stage gives its new cells and nets the escaped form before it
       writes the database, and stops if a cell of release 1.1 would be
       renamed. The ``[frozen]`` exceptions match both forms, as a probe
       showed.
     - sign-off ``parasitics``, ``power``, ``ir`` and ``frozen`` (run r17,
       third attempt)
   * - A1
     - The standard-cell area of the first base (run r18) was 10,063.9 um2
       after the tree and 10,086.2 um2 at global route, spares included,
       against the goal of 10,000. The plan's steps added up to 460.7 um2
       where 560.1 um2 were needed.
     - serious
     - The delay chain above the ungated register tree is shortened until
       its port registers are clocked no later than the mean at FF (two
       buffers). In r18's trial that took the tree stage from 11,568 to
       11,473 um2 of design area.
     - sign-off goal ``cell_area_um2``: 9,944.8 um2 in run r20
   * - A2
     - The tree stage of r18 left 2,500 hold buffers and global routing
       added 218, 2,718 against the goal of 2,500. 1,657 stood behind input
       ports, whose registers the tree clocked 14.9 ps after the mean that
       the input delays count from.
     - serious
     - The same shortening of the delay chain; 1,209 hold buffers after the
       tree stage in r18's trial.
     - project check ``hold_buffers``: 947 in run r20
   * - A3
     - The chains ordered in 2 ps bins of FF arrival left 27 hops that
       capture 5.1 to 11.8 ps later at SS (chain 3, position 27,
       ``u_reg_port.g_counter[1].high_q[20]`` to ``s1_head_q[165]``), while
       the re-stitch printed none, since it measured FF only.
     - serious
     - The bins follow the SS arrival, the re-stitch prints both corners,
       and the ends lie within 30 ps of the mean at FF and 50 ps at SS. On
       r18's trial database 9 and 1 hops stayed late at FF and SS (worst
       7.8 and 16.6 ps), because gated and ungated branches scale
       differently between the corners.
     - project check ``scan_hops`` on the final database: 18 late hops at
       SS and 6 at FF in run r20, worst 7.3 ps (open, signoff/pending)
   * - A4
     - The spine tap had only an upper bound, so the west spine took a net
       at 54.1 ps and the east one at 81.0 ps at FF. The west macros' gate
       enables kept 70.8 ps of setup at SS, and a net 3.4 um further away
       would have taken 33 ps more. The split by median x gave 4 and 7
       macros.
     - minor
     - Taps lie within 20 ps before the target, and the macros are split in
       halves by count.
     - tree stage log; sign-off ``slack`` and gating checks at SS
   * - A5
     - The ECO stage now reroutes only the touched nets and keeps the clock
       nets' double-spacing rule, which release 1.2's plan had lifted for
       its routes after router faults at clock buffer pins (runs r08, r10,
       r16).
     - minor
     - The rule stays, because the clock nets of the new base must keep
       it over their whole length. With the clock wires kept, run r19's
       route left 3,552 M1 spacing faults at clock buffer pins, so the
       stage routes every clock net again with the touched nets. A partial
       route with faults after 16 iterations, or a DRT-1231 stop, falls
       back to rerouting every signal wire.
     - ECO stage log and sign-off ``routing`` in run r20 (0 faults after
       seven iterations); scripts/check_clock_rules.py on the final DEF
   * - A6
     - With the fanout limit at 64, setup at SS was -2.66 ps after the tree
       and -24.1 ps after global-route repair (release 1.1: -2.97 ps). The
       worst paths run from ``u_core_reset.rst_n_out`` to ``dsp_dst_tag``
       through nets of fanout 42 and 35.
     - minor
     - The limit stays at 64. Run r20 built the same commit with 24 as
       well, through global route: setup -24.2 against -14.9 ps, 1,457
       against 926 hold buffers and 89,435 against 88,230 instances, for
       10.8 um2 less standard-cell area (9,932.0 against 9,942.8 um2).
     - run r20 (both limits at global route); sign-off ``slack`` at SS
   * - A7
     - Chain ends chosen within 30 ps of the mean at FF made a gated map
       flop the last end of chain 11, 47.2 ps early at SS after the tree
       and 50.8 ps at global route, against the 62.5 ps port skew limit.
       Rows R11 and G1 still said the ends hang on the ungated tree.
     - minor
     - The ends are bounded at both corners (30 ps at FF, 50 ps at SS), and
       the shortened delay chain took the worst port skew at SS to 19.8 ps
       in r18's trial. The specification and the integration notes say how
       the ends are chosen from release 1.3 on, and rows R11 and G1 hold for
       releases up to 1.2.
     - sign-off port skew in ``func`` at SS, TT and FF: 51.4 ps at SS in
       run r20, from the tree stage (48.6 ps there), under 62.5 ps
   * - A8
     - The plan gave the spares as 49.0 um2, without their 80 tie cells
       (3.5 um2), which the area goal counts.
     - note
     - The plan gives both.
     - scripts/check_spares.tcl prints both
   * - A9
     - A cluster builds at most one 2:1 multiplexer and one flop, and holds
       no clock gate, so a change like release 1.2's (64 flops, 4 gates)
       can't be made in metal only.
     - note
     - The integration notes state the scope of a metal-only fix.
     - doc/integration.rst, Spare cells
   * - A10
     - Run r18 was cited by the plan and the flow but had no record.
     - note
     - runs/r18_release_1_3_base.rst
     - the record
   * - B1
     - A core reset asserted late in the cycle in which the holding register
       captures a read. The asynchronously asserted reset reached
       ``hold_word``'s load enable (``!rst`` in ``hold_load``) and
       ``core_ack``'s synchronous reset by different paths, so with
       reset-net skew ``core_ack`` could rise while ``hold_word`` kept the
       previous read's word or a mix of two. ``reg_clk`` then returned that
       word as the answer. Zero-delay simulation can't show it.
     - serious
     - The load enable is ``core_request && !core_ack``. A capture at the
       reset's first edge is whole, and ``core_request`` is low for the rest
       of the reset. No other register kept through either reset has that
       reset in its enable, clock gate or data.
     - scripts/check_reset_paths.py in CI and the project checks (fails on
       the RTL before the fix, and on six damaged copies); bench runs
       ``reset_core`` and ``reset_both``; run r20
