=====================
Buhl-LA design review
=====================

Buhl-LA is the post-precoding SINR and MCS predictor of the access point, a
flat ASAP7 hard macro at 1.125 GHz with one instance per radio. Before
design work began, its plan was reviewed against the requirements by working
concrete cases through it: areas and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Findings R1 to R8 came from that review. Findings
R9 to R13 were found afterwards by reading the plan in the same way. Nothing
was run to find any of them, each held for the plan, and each is settled in
the Buhl-LA specification and the Buhl-LA interface.

1. Findings
===========

The findings are listed below with the fix and the run that covers each.
Every covering run exists and passes on the design as committed: the
testbench runs (``test=...``, Buhl-LA specification, section 8), the
four-state reset simulation, the gated-flop count and the idle power
script of the first full pass to GDS, and the floorplan check in CI.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - An ACK or NACK for a user can arrive during that user's own search of
       about 3,000 cycles. The decision wrote the whole 21-bit offset word
       back from the copy read at user start, because the 64x21 macro has no
       write mask, and the report was undone.
     - The start-MCS write-back is a read-modify-write through the report
       pipeline with same-address forwarding, and it changes only the start
       MCS fields (Buhl-LA specification, section 2.10, and Buhl-LA
       interface, section 7).
     - ``test=feedback``, with reports for the user being searched and every
       offset checked against the model
   * - R2
     - high
     - A ring reset while a commit was pending cleared the staged table. The
       core could then copy cleared or partly rewritten values at the next
       boundary between users.
     - The ring reset leaves the staged data alone, and the core copies only
       while its synchronized request is high. After a ring reset, staged
       writes are refused until the acknowledge is seen low. A core reset
       marks the active table invalid and holds ``chan_tready`` low until a
       commit completes (Buhl-LA interface, sections 5.4 and 6).
     - ``test=resets``, with each reset alone and both together in each cycle
       of a commit handshake, from a random start state
   * - R3
     - high
     - Flops behind a closed branch gate never saw their synchronous reset.
       A reset from a random or post-scan state could leave the search in
       the middle of a candidate, and a commit synchronizer behind a closed
       gate would never see a request.
     - Every clock gate is forced open while its domain's synchronized reset
       is asserted, and each minimum reset length covers the gate latch and
       the longest reset pipeline. The commit synchronizers are not gated
       (Buhl-LA specification, sections 5.2 and 5.3).
     - ``test=resets`` from a random start state with gates closed, and the
       four-state reset simulation (first full pass to GDS)
   * - R4
     - high
     - Three 16.72 um macros in a row did not fit the 55 um bank band with
       room for their pins. With every signal pin on one edge, 4.8 um was
       left for 192 read flops, hold buffers and halos.
     - The banks are two facing columns of three macros, bank 0 mirrored
       with its pins east and bank 1 unmirrored with its pins west. The
       21 um channel between them holds the read flops, the write registers
       and the crossbar (Buhl-LA specification, section 6.2).
     - Floorplan check in CI (two facing columns, 21.03 um channel), and the
       whole sign-off run of the routed block (routing clean, setup met)
   * - R5
     - medium
     - The 16-bit ring had neither ready nor framing. Words were dropped
       while one instance was in ring reset, and a station leaving reset in
       the middle of a frame could take a data word for a header.
     - Each transaction is one 64-bit word with valid and ready in both
       directions, and ``ring_in_ready`` is low during ring reset (Buhl-LA
       interface, sections 5.1 and 5.2).
     - ``test=resets``, with a ring reset while words pass, and ``test=ring``
   * - R6
     - medium
     - At 12 lanes, reading each subchannel separately left a lane group
       idle one cycle in three. A worst-case user took 2,492 cycles against
       21,500/12 + 600 = 2,392.
     - Each kind is read as one contiguous run, the tree splits a cycle that
       straddles two subchannels, and the two-stream sums are the two halves
       of one word written under the write mask (Buhl-LA specification,
       sections 2.4 to 2.6 and 2.8).
     - ``test=workload`` at the chosen lane count. The split occurs only at
       12 lanes.
   * - R7
     - medium
     - A commit that took effect between a user's search and its rating
       compared the user's sums with the new thresholds, so its ratings
       disagreed with its chosen MCS.
     - ``THR(n, m)`` and ``THR(n, m + 1)`` of the chosen MCS are latched when
       the search ends (Buhl-LA specification, section 2.8).
     - ``test=ring``, with a changed table committed in back-to-back traffic
       and every record checked against the model
   * - R8
     - low
     - A macro written by one gated branch and read by another could not sit
       behind either gate. The first user after idle lost its SINR writes,
       or the last user read a stopped macro.
     - Each macro clock has its own gate, enabled by the macro's chip enable
       (Buhl-LA specification, section 5.3).
     - ``test=workload`` (first user after idle, last user before the idle
       window), and the gated-flop count and idle power script (first full
       pass to GDS)
   * - R9
     - high
     - An answer left its station with hop count 0, so the next radio's
       station took it for a new request. It repeated the write on the wrong
       instance, or replaced the read data with its own register.
     - The ring word carries an ``answered`` bit, set by the answering
       station. A word with ``answered`` set passes every station unchanged
       (Buhl-LA interface, sections 5.1 and 5.2).
     - ``test=ring``: words with ``answered`` set pass unchanged at hop 0,
       and the hop count decrements at each station
   * - R10
     - high
     - A core reset during the commit acknowledge cleared the acknowledge and
       the table-valid flag. The ring side took the falling acknowledge as a
       finished commit and never asked again, so ``chan_tready`` stayed low
       for ever.
     - The ring side raises its request again, while the commit is
       pending, whenever it sees the acknowledge low while the synchronized
       table-valid flag is low (Buhl-LA interface, section 5.4).
     - ``test=resets``, with a core reset in each cycle of a commit
       handshake
   * - R11
     - high
     - After a core reset the active table holds no valid offset steps until
       the first commit. A report taken in that window stepped the offset by
       an undefined amount.
     - ``fb_ready`` stays low until the clearing walk and the first commit
       after the reset have completed (Buhl-LA interface, sections 4
       and 5.4).
     - ``test=feedback``: reports offered before the first commit are not
       taken
   * - R12
     - medium
     - A commit could take effect between a user's one-stream and two-stream
       searches, so the two stream counts of one user were judged against
       different tables.
     - The copy is made only at a boundary between users, and the search
       holds there while a commit waits (Buhl-LA specification,
       section 2.11, and Buhl-LA interface, sections 5.4 and 7).
     - ``test=ring``, with a changed table committed in back-to-back traffic
       and every record matching one table in full
   * - R13
     - medium
     - When no MCS passed for either stream count there was no chosen MCS to
       rate against, and the subchannel ratings were undefined.
     - The rating uses one-stream MCS 0 and gives 0 or 1 only, and the
       record shows no MCS, with ``mcs_valid`` low (Buhl-LA specification,
       section 2.8).
     - ``test=random``, with jammed subchannels

2. Budgets that held
====================

The review also recomputed the plan's budgets and found them sound: the
stream length, the front-end rate, the bank addressing, the accumulator
widths, the search bound and its bracketing pair, the offset word, the cycle
budget at 4 and 8 lanes, the candidate turnaround, the port budgets, the pin
counts on each edge, idle power with leakage, static IR drop and the scan
chains. The sizes that verification relies on are derived in the Buhl-LA
specification, section 7.

3. Release 1.1 clock plan
=========================

Release 1.1 added register enables in the search branch, merged up to 48
bits of one enable behind a clock gate and changed the clock tree's buffers
and slew aim (Buhl-LA specification, section 5.3). The changed plan was
reviewed once by a reader with only the specification and a note of the
changes, for skew and idle power at their limits, a gate stuck, scan shift
through the new gates and the 17-cycle candidate turnaround. The findings
are listed below with their outcome and the run that covers each, on the
layout of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - No.
     - Finding
     - Outcome
     - Covered by
   * - R14
     - The four cycles of the table window after a launch looked shorter
       than one turn of the slots and the three register stages behind it.
     - Held as built. Only the slot counter and the first stage are in the
       window; the later stages load on their own valid bits, which run
       on, so all three slots stand six edges after a launch.
     - ``clock_watch`` (table turns only in set-up and in the window); the
       bench runs, which check every search result against the model
   * - R15
     - The table's inputs might change without a launch: the stream count,
       the rating's thresholds, a commit or a late offset read.
     - Held as built. The stream count and MCS change at a launch, the
       rating takes its thresholds from search registers, a commit is
       copied only at a boundary, and the offset is read before set-up.
     - ``clock_watch``: the table's inputs change in set-up and in a run
       only at a launch edge (workload run); ``test=ring`` for commits in
       back-to-back traffic
   * - R16
     - No minimum spacing of launches is specified, and the window relies
       on one.
     - Risk checked. The table needs seven cycles from launch to launch.
     - ``clock_watch`` asserts at least seven cycles on the workload run at
       12 lanes; 20 MHz users at 4 and 8 lanes (``make lanes``,
       ``test=random``) are not asserted
   * - R17
     - The table's phase counter and the held stages could leave unknown
       values after reset.
     - Held as built. The phase counter has a synchronous reset, and a
       held stage is read only with its valid bit.
     - ``check_reset_x`` on the RTL and the final netlist
   * - R18
     - A new gate stuck closed gives wrong totals and decisions.
     - Functional fault, seen at the ports.
     - the bench runs; sign-off's mutants
   * - R19
     - A new gate stuck open changes no port.
     - Power-only fault.
     - ``clock_watch``, which fails on ``search_cal_load``,
       ``search_lane_load``, ``search_tree_load`` and
       ``search_table_enable`` (``clock_watch_fails``)
   * - R20
     - The idle ratio rises as full-load power falls.
     - Measured on the final layout.
     - ``check_idle_power``: 2.9% (0.57 of 19.36 mW)
   * - R21
     - A slew aim of 70 ps at SS was read against the requirement to build
       the tree for its limit at the slow corner.
     - That rule applies where the constraints set a clock-path slew limit,
       which these do not; sign-off's limit is 60 ps at the register clock
       pins at TT. Every tree pin is measured at every corner and mode.
     - ``check_clock_slew``: 56.7 ps at the clock pins at TT (sign-off 46.0 ps)
   * - R22
     - Deeper subtrees behind merged gates could raise skew and cut the
       setup time of the gate enables.
     - Measured on the final layout.
     - sign-off, clocks and slack (gate enables are timed at SS): skew 28.9 ps (30.0 ps own), setup +26.4 ps
   * - R23
     - A merged or resized gate with its test enable tied off would stop a
       chain in shift.
     - Every gate takes ``scan_en``; a gate that did not would drop shift
       edges.
     - ``scan_shift`` through all 8 chains of the final netlist; sign-off
       hold in shift mode at FF
   * - R24
     - Held stages could feed a consumer that reads them when not valid,
       such as the subchannel sums at a 20 MHz user.
     - Held as built. The subchannel sums and the candidate total are
       written only on the accumulators' valid bit.
     - the bench runs, including 20 MHz users in ``test=random`` and
       ``make lanes``
   * - R25
     - The lanes' calibration copy must stand whenever the first stage
       reads it.
     - It keeps the value that a copy in every cycle gives.
     - ``enable_proofs``

4. Release 1.2 spare cells and metal-only changes
=================================================

Release 1.2 added spare cells to the base layers and a flow for metal-only
changes (Buhl-LA specification, sections 6.4 and 6.5). The plan was
reviewed once by a reader with only the requirements, the plan and the
specification, who worked a change that needs a flop, a change beside the
SINR banks and in the lanes, hold on a long change net at FF, scan with a
used spare flop and the clock-pin slew of a spare flop, and recomputed the
counts and delays from the kit's timing views. The findings are listed
below with their outcome and the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - No.
     - Severity
     - Finding
     - Outcome
     - Covered by
   * - R26
     - high
     - A used spare flop is never clocked after reset, because its unit's
       spare gate opens only during reset.
     - Specification 6.5 gives the recipe: the gate's enable takes the
       reset or the unit's branch enable, and the register's enable goes
       into D as a hold multiplexer.
     - not run; the change of release 1.3 uses no flop
   * - R27
     - medium
     - A used spare flop has no reset, so a held flag stays unknown
       through reset.
     - Specification 6.5: the synchronized reset goes into D, and the
       four-state reset simulation runs on the changed netlist.
     - not run; no flop used
   * - R28
     - medium
     - Rewiring a spare gate's enable changes a cell of the clock tree,
       which a frozen clock-tree check would reject.
     - Specification 6.5: a change that uses a flop holds the base layers
       but not the clock tree.
     - the 1.3 configuration keeps ``clock_tree`` (no flop used) and its
       frozen check passes
   * - R29
     - medium
     - A used spare flop is on no chain, and restitching it also needs the
       spare gate's test enable on ``scan_en``.
     - Specification 6.5 lists the restitch steps. The coverage lost by
       one unchained flop is about 0.02% of the faults.
     - not run; no flop used
   * - R30
     - medium
     - No spare lies within 28 um of the bank channel, and the crossbar's
       one cluster is 58 to 67 um from the north macros (about 200 ps at
       SS for a 60 um detour).
     - Fixed: the crossbar gets a cluster just outside each mouth of the
       channel instead of one on the datapath lattice.
     - ``runs/spare_cells.rst`` (cluster places)
   * - R31
     - medium
     - A 2:1 select across 16 bits needs an AO22 a bit, and a control
       unit has eight.
     - Kept: AO21s are faster than AO22s, and a select beyond eight bits
       takes AO21 pairs or the inverting AO22s with an inverter.
     - not run; the 1.3 change (a forced field) used 11 AO21-class gates of
       the offsets' clusters
   * - R32
     - low
     - A change with state in every lane needs 12 flops, and the lanes have
       3.
     - Specification 6.4 states that such a change is not planned as a
       metal-only change.
     - none
   * - R33
     - low
     - The region table of specification 6.2 ended at 159 um, the plan's
       width, not the frozen core's 167 um.
     - Corrected.
     - ``check_floorplan`` (outline)
   * - R34
     - low
     - A change that rewires a macro input bypasses its hold buffers (the
       pins need 63 ps with margin, a flop gives 26 to 43 ps at FF).
     - Specification 6.5: a change alters the D of the flop ahead of a
       macro pin, never the pin's net.
     - sign-off, slack (hold at FF) on each change
   * - R35
     - low
     - The spare count of the plan (834 at the review) did not add up from
       clusters of 20 cells and 10 gates.
     - The rest are the enable inverters that repair did not merge with
       the design's own reset inverter. Release 1.2 has 42 clusters, 10
       gates and 2 such inverters, 852 cells.
     - ``runs/spare_cells.rst``
   * - R36
     - low
     - A tie cell holds about 50 inputs, more than the 20 assumed.
     - Neither the Liberty views nor the constraints limit fanout, and the
       tie nets meet the capacitance and slew limits; specification 6.4
       corrected.
     - sign-off, electrical
   * - R37
     - holds
     - Hold on a 30 to 60 um change net at FF: the driving flop's output
       arrives after 43 to 62 ps against about 15 ps needed, and spare
       buffers or a detour can add 17 to 30 ps.
     - No change.
     - sign-off, slack (hold at FF) on the 1.3 change
   * - R38
     - holds
     - Clock-pin slew of a spare flop: an unbuffered spare gate would give
       74 to 142 ps at TT over a unit's clusters; the tree builder buffers
       below each gate.
     - No change. The flops are timed although they are clocked only in
       reset.
     - sign-off, clocks; ``check_clock_slew`` (every clock pin at TT)
   * - R39
     - holds
     - AND2, OR2, a 2:1 multiplexer, a constant one and a true flop output
       are each built from the mix.
     - No change.
     - none
   * - R40
     - holds
     - The spares leak about 1 to 10 uW, and the spare gates' clock pins
       add about 11 uW.
     - No change.
     - ``runs/spare_cells.rst``; sign-off, power

5. Release 2.0 speed grade at 800 ps
====================================

Release 2.0 moves the core clock from 889 to 800 ps on the outline, pins
and function of release 1.3. Its plan was reviewed once before work began,
and its five findings (S1 to S5) are settled as listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - No.
     - Finding
     - Outcome
     - Covered by
   * - S1
     - A 1.x commit checked beside 2.0's lock fails ``lock`` by the
       testbench alone, and could read as not signed off.
     - The README says that each 1.x release was signed off beside the
       lock of its own time, and that 2.0's lock adds the testbench.
     - README, releases
   * - S2
     - The offset-range faults patched the ECO's copy of the sources,
       which leaves main with the ECO's configuration.
     - The six faults patch ``rtl/buhl_la_offsets.sv`` from
       ``tests/faults`` and are faults of the main configuration.
     - sign-off, faults (6 of 6), also in CI
   * - S3
     - The bench runs and the worst-path record fixed the period at
       0.889 ns.
     - Every period is read from design.json's clocks, through a generated
       ``constraints/periods.sdc`` for the constraints.
     - ``make check_periods`` (in CI and ``make signoff``) and
       ``check_periods_fails``
   * - S4
     - A budget of 53.0 mW let the part that scales rise 13% beyond the
       clock while reading as 5%.
     - The budget keeps the 15.6 mW of fixed macro figures apart: 15.6 +
       1.10 x 33.1 = 52.0 mW.
     - sign-off, goals (``power_mw`` at most 52.0)
   * - S5
     - A stage in the search loop could be built before a plan was
       checked against the turnaround, reset and scan.
     - The timing plan (Buhl-LA specification, section 5.5) was written
       from the placed reading at 800 ps and reviewed before any change.
       No stage was added.
     - ``runs/speed_grade.rst``, sections 1 and 2

The timing plan itself was then reviewed once by a reader with only the
requirements and the plan, who worked an added stage in the search loop,
reset and scan of new flops, the gating enables, hold with SLVT at FF, the
port budgets and power and IR at 1.25 GHz. The findings are listed below
with their outcome and the run that covers each, on the layout of release
2.0.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - No.
     - Severity
     - Finding
     - Outcome
     - Covered by
   * - R41
     - high
     - "No stage is added" rested on placed slacks with ideal clocks and
       on the flow's own estimate, and the stage budget left out OCV.
     - The budget now takes the 5% derate (about 600 ps of logic). The
       routed layout was signed off at 800 ps with extracted parasitics,
       propagated clocks and OCV.
     - sign-off, slack (``runs/speed_grade.rst``, section 3)
   * - R42
     - high
     - A gate near the root gets its clock early, so an enable with
       +123.8 ps at placement can fail once the tree is built, and the
       search enable is computed through a compare, not registered.
     - The plan says that each enable is computed in one cycle from
       registers and is timed after the tree. The routed gating checks
       pass; a failing one would be registered a cycle earlier.
     - sign-off, slack (gating checks); ``make setup_endpoints
       READ_STAGE=final``
   * - R43
     - medium
     - The latency table summed to 13 against a turnaround of 12, and the
       parts that move with an added stage were not named.
     - The table lists the macro read and the issue register apart and
       sums to 12; the plan names the delays and load enables that move.
       At 12 lanes one stage gives 2,158 cycles, five give 2,270.
     - sign-off, goals (``bench_user_cycles`` 2,130)
   * - R44
     - medium
     - The bank hand-over delay was said to need raising for one added
       front-end stage, although the write would still come first.
     - The plan gives the one-cycle gap between the last bank write and
       the hand-over and the two-cycle cost of a SINR multiplier stage.
     - none (no stage added)
   * - R45
     - medium
     - Reset and scan of new flops: reset gating in shift, chains per
       domain, lockup latches, chain lengths.
     - No flop was added; chains stay one clock domain each, stitched by
       location (specification, section 5.4).
     - ``make scan_shift``; ``check_floorplan`` (chains)
   * - R46
     - medium
     - More LVT and SLVT at 800 ps shorten minimum delays at FF, and hold
       buffers on near-critical paths can break setup.
     - Hold repair runs after setup repair at each stage and may not take
       setup below zero. Sign-off holds both, and the hold buffers are
       counted against release 1.3's.
     - sign-off, slack (hold at FF, SS and TT, both modes)
   * - R47
     - medium
     - The constraints' reference for the port budgets was not stated.
     - The budgets count from the mean clock arrival at the port
       registers, as the constraints take it.
     - sign-off, sdc and clocks; ``make views`` integration notes
   * - R48
     - medium
     - ``chan_tready`` is not a bare register output.
     - It takes the synchronized reset through a few gates, inside its
       360 ps output budget.
     - sign-off, slack (ports)
   * - R49
     - medium
     - The named risks (bank reads across the channel, calibration
       fan-out, macro pins, the accumulator) had no rows.
     - Their routed slacks are given in the speed-grade record.
     - ``runs/speed_grade.rst``, section 3
   * - R50
     - medium
     - Power was scaled from 1.3, though leakage does not scale with the
       clock and the netlist changed.
     - Power is measured at 800 ps by sign-off and by the own reports at
       both clocks.
     - sign-off, power and goals; ``check_idle_power``
   * - R51
     - low
     - Static drop is local and was scaled from 1.3.
     - Measured at 800 ps.
     - sign-off, ir
   * - R52
     - low
     - The scan ports' 400 ps in ``func``, the kept 26.67 ps uncertainty,
       the synchronizers' shorter resolution time and the SLVT share after
       repair were not stated.
     - The scan ports are held to half the period, tighter than the
       specification's 445 ps; the uncertainty is stated as 3.3%; the SLVT
       share is reported on the final layout. The resolution time of the
       synchronizers was not computed (the kit gives no metastability
       figures).
     - ``make vt_units``; release notes, not checked

6. Release 2.1 record field table_new
=====================================

Release 2.1 adds record bit [121] by a metal-only change of release 2.0's
base (Buhl-LA specification, section 6.6). The change's plan was reviewed
once before it was filed, and the five findings of that review (T1 to T5)
are settled as listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - No.
     - Finding
     - Outcome
     - Covered by
   * - T1
     - A flag behind one unit's spare gate, enabled by the reset or that
       unit's branch enable, either never sets or never clears, while the
       patched RTL, not gated that way, passes its bench.
     - The rating spare gate's enable is the OR of the rating and the table
       branch enables, which holds the reset, the copy and every hand-off;
       only that gate's ENA moved.
     - sign-off, ``equiv`` and ``rtl`` of the ECO netlist (next state of
       both spare flops), ``gatesim`` on the ECO netlist
   * - T2
     - The bench cannot place a copy whose new table gives the same record
       as the old.
     - The bench takes the copy's place from the record that carries the
       bit and checks the window, the single 1, the table from the 1 on and
       the first searched record after a core reset.
     - every bench run of the patched bench, ``test=table_new``
   * - T3
     - A fault "flag not cleared by a core reset" cannot fail the bench.
     - That fault is "the flag taken by an error user"; the reset clear is
       listed with the mutants that the ports cannot show (specification,
       section 8).
     - sign-off, ``faults`` of the ECO (5 of 5)
   * - T4
     - The ECO's own checks copied the base's chain list before the scan
       shift simulation.
     - The patch writes the ECO's chain list, and the ECO's scan shift reads
       it; 2.0's lengths on the ECO netlist must fail on exactly the
       restitched chains.
     - ``make eco_own_checks`` (scan shift, 8 of 8), ``make eco_chains_fails``
       (chains 5 and 6 fail)
   * - T5
     - One bit loaded at N+1's start and read at N's push gives N the 1 of
       N+1.
     - The flag is read and cleared at a searched user's hand-off, and the
       rating's bit and the queue's two entries carry it to the record.
     - ``test=table_new`` (commit between two users under full traffic,
       commit with the queue full)

The plan itself (specification, section 6.6, as first written) was then
reviewed once by a reader with only the requirements, the interface
document and the plan, who worked the copy against a user's start, an
error user after a copy, backpressure with a flagged record waiting, a core
reset in each cycle of the commit handshake, scan shift through the
restitched chains, hold on the new short paths at FF and the spare gate's
enable at 800 ps. The findings are listed below with their outcome and the
run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - No.
     - Severity
     - Finding
     - Outcome
     - Covered by
   * - R53
     - high
     - If a copy could fall while a searched user's hand-off waits under
       backpressure, that user would take the 1 of the next one.
     - The search leaves its last state for the boundary only once its
       hand-off has been taken, so no copy falls while a hand-off is
       pending. The plan states the rule and a watch asserts it.
     - ``make copy_watch`` (every bench run of the patched RTL);
       ``test=table_new``, commit with the queue full
   * - R54
     - medium
     - The copy against the cycle of a user's start was not stated.
     - The copy and a user's start exclude each other in one cycle (the
       start needs no pending request), and the plan says so.
     - ``make copy_watch``
   * - R55
     - medium
     - A copy in a reset cycle could leave the table valid with the flag
       clear.
     - The request's synchronizer is reset with the core, so a copy can fall
       only in the first cycle of a reset, which the watch found; the flag's
       and the table-valid reset win there, and the plan now says so.
     - ``make copy_watch``; ``test=table_new``, core resets around a copy
   * - R56
     - high
     - The interface document still gave bit [121] as reserved.
     - Interface sections 3.2, 5.4 and 7 give the field and its rules.
     - interface document; the patched bench checks [127:122] zero
   * - R57
     - medium
     - Register polarity in the base was assumed from names.
     - The patch takes each base register's QN as the complement of the
       named register, and the routed ECO is proved against the patched RTL.
     - sign-off, ``rtl`` and ``equiv`` of the ECO
   * - R58
     - medium
     - Chain polarity and length after the restitch were not stated, and a
       list written by the patch checks itself.
     - The chain list gives each chain's length and polarity; the shift
       simulation checks the netlist against it, and 2.0's lengths must fail
       on the restitched chains.
     - ``make eco_own_checks``, ``make eco_chains_fails``
   * - R59
     - medium
     - Hold at FF on the new short paths had no figure, and a single
       inverter would turn the logic or the chain.
     - The flow timed every new endpoint after the first route; the flag's
       chain link held 1.7 ps and took a spare buffer (12.5 ps). Hold fixes
       are buffers or inverter pairs only.
     - ``build/eco/patch_paths.rpt``; sign-off, ``slack`` (both modes, FF)
   * - R60
     - medium
     - Old endpoints of the changed nets were not timed.
     - Sign-off times every endpoint; the flow's worst setup and hold of the
       ECO equal 2.0's.
     - sign-off, ``slack``; ``runs/eco_table_new.rst``, section 3
   * - R61
     - low
     - The timing estimates had no run behind them.
     - The estimates are replaced by the routed ECO's figures.
     - ``runs/eco_table_new.rst``, section 3
   * - R62
     - low
     - The enable's coverage of every change of the flops rests on both
       branch enables.
     - Sign-off's equivalence proves the gated flops' next state against
       the RTL's ungated flag.
     - sign-off, ``equiv`` and ``rtl``
   * - R63
     - low
     - Backpressure with records waiting needed a direct test.
     - ``test=table_new`` holds ``dec_tready`` low with the queue full and
       checks the records' order of bits.
     - ``test=table_new``
   * - R64
     - low
     - The orphaned NOR2 and tie cell, and a wording of 6.5.
     - Both stay in place with their inputs; 6.5 is reworded.
     - sign-off, ``structure``, ``lvs``
