Design review
=============

The plan of ``cqm`` was reviewed before any design work by reviewers who had no
part in writing it and worked from the requirements and the plan alone. They
worked concrete cases through it step by step, recomputed its budgets (area and
pin counts against the floorplan, timing across boundaries and corners, the
clock and power plans) and reported only the faults that they could show with a
failing case. Findings that described the same fault were merged. The plan was
changed for every finding of that review except R7, and the specification is
the plan as changed.

The reviews also checked the following and found them sound: record and entry
widths, one read and one write per macro per cycle, the read-write bypass,
completion-first ordering for a grant and a completion on an empty port, the
merged increment and decrement, 11-bit counts for 1,024 events, the
reserved-stripe arithmetic, pin counts against edge lengths, the counter and
macro stage timing, the ``cfg_phase`` path into the clock gate, and the locked
periods, budgets, layers and goals against the requirements.

A second review of the plan, also from the plan and the requirements alone,
raised the cases R12 to R16 after the RTL freeze. Each was given a directed
testbench run, and the run was made on the design as it then stood before
anything was changed. Each was first run as a case file of its own, named below,
and then added to the end of an existing run, because sign-off takes at most
twelve runs. The design was changed where that run failed (R13, R15
and R16), and the specification settled the rest. The faults of R12, R13, R15
and R16 are also planted one at a time by the sign-off command's faults check,
from the patches in tests/cases/faults, and the bench must fail on each.

The result column names the run that gave it. signoff-1 and signoff-2 are whole
sign-off runs on routed layouts, recorded in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 26 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - R1
     - Eligibility lagged three cycles behind a plain count below limit compare
       and relied on the scheduler holding off a queue it had just granted. A
       queue with limit 4 and count 3 granted in cycles t, t + 1 and t + 2
       reaches 6. A port at 15 receives three grants, so 18 events meet a
       16-entry list, records are lost and counts leak.
     - high
     - The bit shown in cycle y + 1 counts every grant taken up to cycle y,
       with the pins feeding the eligibility flops directly, and is high only
       while count + ELIG_RESERVE (2) is within the limit, for a port within
       the lower of its limit and 16. Nothing is asked of the scheduler.
       Limits of 0 and 1 leave a queue never eligible, which R13 later
       changed for a limit of 1.
     - testbench: back-to-back grants to one queue and one port at their
       limits, with an assertion in every cycle that no count exceeds its
       limit. Run: placed timing of the paths from the grant pins to the
       eligibility flops.
     - Passed in the back_to_back and limits runs. The grant pin to eligibility paths had +189.6 ps after placement (place-2), and setup had +153 ps at sign-off (signoff-1).
   * - R2
     - A four-entry release FIFO holds each slot about five cycles, six with a
       registered ``cpl_ready``, so completions run at 80% or 67% against the
       100% goal. The ready rule as first written also accepted a fifth
       completion with ``release_ready`` low and lost it in cycle 7.
     - high
     - Eight entries. ``cpl_ready`` comes from a flop and is high only while
       the free entries exceed the completions in flight by at least one.
     - testbench: workload run with ``completion_rate_pct`` at 100, and a run
       with long ``release_ready`` stalls in which the model sees every
       release.
     - Passed. The workload completes 100% and the stalls run loses no release (signoff-1).
   * - R3
     - The credit pool was cleared when its update was taken. Pool 2 offers 5
       with ``credit_ready`` low, a return raises it to 6, the take clears it
       to 0, and one credit is lost for good.
     - high
     - The offer is held while ``credit_valid`` is high, and a take subtracts
       the offered count.
     - testbench: ``credit_ready`` stalls with returns to the offered pool,
       with the model checking that every credit returns.
     - Passed in the stalls run (signoff-1).
   * - R4
     - Error paths leaked state. One flipped bit in a queue field left a queue
       with limit 1 stuck at its limit until a full core reset. A grant to a
       full port was counted but not stored, so the counts stayed one high
       after the port drained.
     - medium
     - A five-bit extended Hamming code (correct one, detect two) over queue
       and pool, and one parity bit over hash and handle. A grant is counted
       only if it is stored. An AXI error-injection register flips chosen
       bits of the next history write, so every case can be reached from the
       ports.
     - testbench: injected single and double errors in each field, and a
       grant to a full port after the scheduler's contract is broken.
     - Passed in the ecc_errors and grant_errors runs (signoff-1).
   * - R5
     - The power grid had no M7 layer between the M6 straps and the M8 mesh,
       which share a direction, so the rows never reached the M9 pins. M7
       landings added by the tool would have fallen in the reserved stripes.
     - medium
     - M6 and M7 straps are placed only in the free part of each stripe
       period, and M7 joins M6 to M8.
     - run: sign-off power grid and IR-drop checks, and the reserved-track
       section of the acceptance report.
     - Passed with 0.88% on each rail after the grid over the macros was strengthened (signoff-2), from 3.0% in signoff-1. No supply shape lies in the reserved tracks (acceptance report).
   * - R6
     - ICGx1 driving a port's 13 pointer flops gives about 68 ps at the clock
       pins at TT, against a limit of 60 ps.
     - medium
     - Clock gates use ICGx3 or larger.
     - run: sign-off clock and electrical checks at TT.
     - Passed with 22.8 ps of clock slew at TT (signoff-1).
   * - R7
     - A ceiling of 96,000 cells in the locked limits lets synthesis hold
       144,000 cells, three times the requirement.
     - medium
     - No change. The requirement's 48,000 is an estimate that synthesis
       settings move by half, so the locked value is a ceiling. The planned
       size is held by setting NUM_QUEUES after the first synthesis and by
       the project's own cell figure against 48,000 in the README.
     - run: cell count of the first synthesis, in the run records.
     - Recorded as 35,174 cells at the first synthesis (synth-1) and 37,417 at signoff-1.
   * - R8
     - The first outline, 165 by 103 um, gives 55.8% utilization by the plan's
       own figures.
     - low
     - About 171 by 107 um, recomputed from the netlist at RTL freeze.
     - run: the utilization script at the first floorplan and at freeze.
     - Passed with 52.4% at the first floorplan (place-1) and 52.9% with the outline recomputed (signoff-1).
   * - R9
     - "Five or more pins" could be read to count supply pins, which pads
       almost every cell.
     - low
     - Signal pins of the cell's LEF, with one definition for the padding
       list, the placement and the acceptance report.
     - run: the padding section of the acceptance report.
     - Passed on all 18,875 listed instances (acceptance report).
   * - R10
     - A plain divide-by-2 definition of cfg_clk models a 1.25 ns high phase
       where the gate gives 0.625 ns.
     - low
     - ``create_generated_clock -edges {1 2 5}`` on the gate output.
     - run: sign-off timing in the func mode.
     - Passed in the func mode (signoff-1).
   * - R11
     - The kit's ``fakeregfile_128x64`` model has one address and one clock
       and ORs writes into the old word.
     - low
     - The project's own 1R1W model with the LEF's pins, named in the
       sign-off configuration.
     - testbench and gate-level simulation with that model.
     - Passed in the bench and in gate-level simulation of both netlists (signoff-1).
   * - R12
     - With ``release_ready`` low and a completion in every cycle from an empty
       FIFO, a ready rule that counts only registered state raises
       ``cpl_ready`` for cycle 8 while the completion of cycle 7 is not yet
       counted, so a ninth completion is taken for eight slots and a release
       is lost.
     - high
     - No change. The rule already counts the transfer of the present cycle,
       so ``cpl_ready`` for cycle n + 1 needs 8 - F(n) ≥ I(n) + 1 with I(n)
       including cycle n. The interface specification states the formula.
     - testbench: release_stall, now the end of the stalls run. Completions in every cycle from the
       cycle in which ``release_ready`` falls, at both cfg phases and for
       stalls of 9 to 200 cycles, then one ready cycle in every 2, 3 and 7.
       The run asserts that exactly eight completions are taken during a stall
       and that every grant is released once.
     - Passed on the design as it stood (release_stall alone), before the
       changes for R13 to R16, and in the stalls run after them.
   * - R13
     - A queue or port with an inflight limit of 1 is never eligible, because
       count + 2 ≤ 1 never holds, so a queue whose events must run one at a
       time never runs. A model that copies the rule passes its tests.
     - high
     - A bit that was low in the cycle before can't have been granted on in
       the next cycle, so it may rise with one place left. It does so only in
       every second cycle, on a phase shared by all queues and ports, so that
       a queue and a port with one place left show their bits together.
     - testbench: limit_one, now the end of the limits run, with limits of 1 and 2 on queues and ports
       against each other, back to back and sparse, and an assertion in the
       bench, independent of the model, that a queue or port with no event
       and a limit of at least 1 shows its bit in one of every two cycles and
       that such queue and port bits rise in the same cycles.
     - Failed on the design as it stood (limit_one alone: 2,877 mismatches
       and 19,643 assertion failures, and the merged limits run 3,461 and
       19,414). The new assertion also failed in back_to_back. Passed after
       the change in all twelve runs.
   * - R14
     - The plan did not say who creates a pool's initial credits, so a
       producer and the block can each wait for the other, or both create
       them and twice the credits circulate. A core reset alone raises the
       same question.
     - medium
     - Specified with no change to the design: the producers start with the
       pool's size, the block only returns credits, a size write offers
       nothing and only bounds the returns, and after a core reset the
       producers' counters are reset with the block and software hands out
       the sizes again.
     - testbench: pool_credits, now the end of the registers run. Size writes with no traffic offer
       nothing, returns collect up to the size and the next is dropped, a
       size lowered below the held credits keeps them, and a core reset
       clears pools and sizes and offers nothing.
     - Passed on the design as it stood (pool_credits alone), and in the
       registers run after the changes.
   * - R15
     - An AXI access that the slave had accepted when a core reset began was
       answered OKAY with the normal timing, although its write had not
       taken effect or its read returned the reset value 0.
     - medium
     - The core domain returns a flag with each write and with each read
       result, cleared by its reset, and the slave answers SLVERR when the
       flag is 0. OKAY now always means that the access was performed.
     - testbench: axi_reset, now the end of the core_reset run. A core reset of one and of three cycles
       begun in each core cycle from before the address handshake to after
       the response, for a read and a write, and a reset while a response
       waits for its ready. A read must return the register with OKAY or 0
       with SLVERR.
     - Failed on the design as it stood (axi_reset alone: 28 mismatches,
       OKAY where SLVERR was due, and the merged core_reset run 34). Passed
       after the change.
   * - R16
     - The plan did not say whether a completion with a double error sends a
       release. Without one the ordering logic may wait for that event for
       ever, and with one it receives a queue that can't be trusted in a
       record that has no error field.
     - medium
     - No release, as before, and the entry's handle is now kept in a new
       register, ECC_HANDLE, so that software can retire that event in the
       ordering logic and return its credit. The interface specification
       gives the procedure.
     - testbench: double_error, now the end of the grant_errors run. A double error in one of five entries of
       a port, four times, with the other releases checked in order and
       ECC_LOG and ECC_HANDLE read after each.
     - Failed on the design as it stood (double_error alone: 16 mismatches,
       and the merged grant_errors run 48, as the handle register was
       missing). Passed after the change.

Layout findings
---------------

The signed-off layout of signoff-5 was read against the requirements once more, this
time its constraints, floorplan, flow scripts, own checks and run records rather than
the plan. The findings below were serious enough to change the flow or a check. None
changed the RTL. The new testbench runs for the gaps of the testbench notes (NUM_QUEUES =
96, ELIG_RESERVE = 3 with a later scheduler, random runs, the re-armed idle check and the
watchdogs) all passed on the design, so none of them adds a row.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 26 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - L1
     - The acceptance report took a clock net that feeds only clock gates for
       a leaf, although the gates drive further buffers, and so exempted it
       from the M5/M6 rule. A net to the cfg_clk gate routed on M3 would have
       passed. The flow's own walk counts such a net as a trunk.
     - medium
     - The report takes the flow's definition. A net is a leaf only where one
       of its inputs belongs to a cell that passes no clock on.
     - tests/test_own_checks.py: a gated net routed on M3
       (tests/cases/own_checks/cqm_gated_m3.def) must fail the report, and the
       same net on M5 must pass. The routed layout is measured again by
       ``make acceptance``.
     - The old report passed the bad input and the new one fails it. On the
       signoff-7 layout 533 of 1,083 clock nets are trunks (49 of them feed
       only clock gates), with no shape off M5 and M6 beyond pin access.
   * - L2
     - The functional constraints left ``scan_en`` free, for a reason that no
       longer held: the flow times the shift mode beside the functional one
       since the clock tree. Paths from ``scan_en`` to every scan flop were
       timed at 800 MHz in the functional mode and repaired there as if they
       were functional paths.
     - low
     - ``scan_en`` is held at 0 in the functional mode. Synthesis gives the
       same netlist.
     - The flow's hold repair after the clock tree and at global routing,
       with both modes loaded, and sign-off's slack check in each mode at
       each corner.
     - signoff-7: hold at FF +4.9 ps in the functional mode and +5.0 ps in
       scan shift, both met. signoff-5 had +8.5 and +8.8 ps.
   * - L3
     - The first detailed-routing call left 22 violations at the macros' pin
       edges, and only a second call closed the route. Read data of the two
       middle macros left on the far side of their macro and ran back under
       or over it, and wires along the pin columns took the M5 tracks that
       pin access needs. A route that closes only on a retry will fail again
       at the next ECO.
     - medium
     - The two macros beside the middle of the band face it, and global
       routing gets half the M5 room on a strip along each pin edge. The
       retry stays, and the number of calls is reported.
     - route-2: the strips alone on the signed-off clock tree, and the new
       layout from its floorplan.
     - On the signed-off clock tree the first call went from 22 violations
       to 0. The signoff-7 layout closed in one call.

Revision 2
----------

The plan's section on revision 2, the configuration lock, was reviewed from the
requirements, the plan, the released interface specification and the RTL, with ordinary
operation, limits, mode changes and budgets worked together. Four findings were shown
with a failing case, and the plan was changed for the first three. Each row's test or
run was made on revision 2 as built by the ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 26 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - V1
     - A read of CFG_LOCK was answered SLVERR. After a write of 1 to 0x030 the read
       data is 1, but the mapped-address decode of release 1.0 ends at 0x02C, so
       ``rresp`` is SLVERR and firmware cannot confirm the lock.
     - medium
     - 0x030 joins the mapped-address decode of both responses.
     - testbench: lock_read, in the registers run of the revision 2 bench, reads
       CFG_LOCK before and after the lock.
     - Failed on the release 1.0 RTL (``s_axi_rresp`` 2 where 0 was expected),
       passed on revision 2 (rev2-bench-1).
   * - V2
     - The ECO route could move wires that it was not asked to. Rerouting the new
       flop's leaf and the scan nets beside it lets the router shift neighbouring
       wires and clock trunks, and the frozen clock-tree item compares cells and
       sinks, not wires, so a moved trunk would have passed.
     - medium
     - Every net whose pins did not change, the clock trunks among them, is held as
       special wiring while the changed nets are routed. A goal bounds the nets
       rerouted, and each further net is listed with its reason.
     - The ECO stage's own count of nets whose wiring changed, the sign-off
       command's frozen check and its goal on ``nets_rerouted``, and the
       acceptance report's trunk section and the skew script on the revision 2
       layout beside release 1.0's.
     - 176 nets changed their pins; 179 were rerouted, the three others listed with
       their reason, and the only clock net among them is the leaf that gained LOCK.
       The goal passed. Trunks: 533 of 1,083 clock nets, 0 shapes off M5 and M6, as
       in release 1.0; skew 52.6 / 45.5 ps on both layouts, measured alike
       (eco-rev2-1, signoff-rev2-1). A first layout without the drive rule had the
       post-route ECO's router move a trunk; it was not signed off.
   * - V3
     - Stitching LOCK into the nearest chain could leave the chains two flops
       apart: chains 0 to 4 hold 857 flops and 5 to 7 hold 858, so chain 5 would
       grow to 859, the floorplan check's balance rule fails and every pattern
       grows by a cycle.
     - low
     - LOCK joins the nearest of the shortest chains, and the scan listing is
       rebuilt, since the flops after it in that chain shift with the other
       polarity.
     - The scan shift simulation through every chain of the revision 2 netlist,
       and the scan listing of the views of release 1.1.
     - LOCK joined chain 3 (857 to 858 flops, as chains 5 to 7), whose output is
       now true. Scan shift passed through all eight chains, and the listing of
       ``views/1.1`` shows the new order (signoff-rev2-1).
   * - V4
     - The revision's goals (cells added, cells moved) stand in a project file that
       the lock does not hold, so a later commit could raise them and the lock
       check would still pass.
     - low
     - No change. A late change's targets belong to its own sign-off
       configuration, and only the specification's limits are locked; that
       configuration includes the locked limits unchanged.
     - Review of each change against the plan's figures (150 cells, no cell
       moved).
     - The configuration holds 150 cells and no cell moved.

The 1 GHz grade
---------------

The plan's section on the 1 GHz grade was reviewed from the requirements, the plan and the
released project (constraints, RTL, revision 2's patch and the run records), with ordinary
operation at the new clock, limits, resets, mode changes and budgets. Four findings were
shown, and the plan was changed for all four. Each row's run was made on the grade's own
layout.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 26 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - G1
     - A multicycle path of two core cycles on a register write would be false.
       The write strobe is high for one core cycle, so a limit whose clock gate
       misses its enable is written a cycle late while the slave answers OKAY,
       and a grant in the next cycle is judged on the old limit. A zero-delay
       simulation can't show it.
     - high
     - No exception starts at ``wr_req``, ``phase_q``, LOCK or the write strobe. A
       multicycle path is allowed only from the held request registers, with a
       proof or an assertion of its own.
     - The grade's sign-off timing with its exception list, and the path from the
       write address through the strobe to the limit clock gates.
     - The grade's constraints hold no exception, and sign-off counted no excepted
       endpoint. ``wr_addr[3]`` through the strobe to the clock gate of
       ``g_queue[23]``'s limit met with +127.5 ps at SS (signoff-1ghz-1).
   * - G2
     - The fixed outline leaves about 280 um\ :sup:`2` for growth. A synthesis for
       delay that grows cells and padding by 5% measures 54.3% at the floorplan,
       outside the band, and nothing else can give.
     - medium
     - The area budget is stated, SLVT swaps come before upsizing and restructuring,
       every RTL patch counts against the budget, and the utilization at the
       floorplan is checked after synthesis.
     - The floorplan check and the utilization script on the grade's floorplan.
     - 52.29% at the floorplan, 8 um\ :sup:`2` below release 1.0; synthesis took
       SLVT for 3.7% of the cells and grew the area by 6 um\ :sup:`2`, and no RTL
       patch was needed (synth-1ghz-1).
   * - G3
     - The plan's "counter update" path is a north input path from ``grant_data``
       through the queue decode and the last-place select into an eligibility
       flop, about -60 ps at 1.0 ns on the 800 MHz layout, and placing the update
       beside its flops doesn't shorten the wire from the middle of the north edge.
     - low
     - The path table names it as a north input path with 432 ps inside, closed by
       SLVT on the decode and select, and a queue predecode beside the pins if
       needed.
     - The grade's placement and sign-off timing, with the path in the run records.
     - +9.2 ps at placement with ideal clocks (place-1ghz-1) and +30.0 ps at
       sign-off (``grant_data[54]`` into ``g_queue[72]``, signoff-1ghz-1), without
       a predecode.
   * - G4
     - Random draws of the DRC deck can't reach every one of the 198 windows: the
       last 39 of release 1.0 would take about 210 more whole runs, and a window
       that the draw never picks can't be reached.
     - low
     - Seeds are searched by their cuts, each stopped once it has cut, a set that
       reaches every window that any searched seed draws is run in full, and the
       windows that none draws are listed with what they hold.
     - The DRC draws of the grade and of release 1.0, with the windows tallied.
     - Done for the searched seeds. On the grade, 91 seeds were probed by their cuts
       (default, 22 to 111), and the default draw and 30 seeds were run in full, each
       drawing its probe's windows and all PASS: 190 of 198 windows judged, every one
       that a searched seed draws; 8 over the macros were drawn by no probe and stay
       unjudged (drc-1ghz-1). Draws differ from release 1.0's by one to four windows a
       seed. On release 1.0, 109 seeds were probed (default, 4 to 111) and 20 chosen run
       in full, all PASS: 191 of 198 windows judged, and 7 drawn by no probe stay
       unjudged (drc-1.0-2). Seeds beyond 111 were not searched.

Release 1.3
-----------

Four faults were found in the plan's section on spare cells for metal-only changes, and
the plan was changed for all four. Each row's result was measured on release 1.3's own
layout, and names the run that measured it.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 26 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - S1
     - The plan's flow order left the spare flops off scan. The scan swap runs at the
       floorplan and is the only step that connects SE to ``scan_en``. A spare SDFHx1
       made after global placement with every input tied low has SE at 0, so in shift
       it loads D = 0 and breaks its chain. A DFFHQNx1 spare stays off every chain and
       loses its padding.
     - high
     - The spare flops are made as SDFHx1 after the last global placement and before
       the stitch, with SE on ``scan_en`` as the swap connects it, D on the tie cell and
       SI left for the stitch. Only D and the logic inputs are tied.
     - Scan shift simulation through every chain and the floorplan check's chain balance
       on the layout of release 1.3, and the spare check's test that every SE pin is on
       ``scan_en``.
     - 6,974 scan flops with the 114 spares in 8 chains of 871 and 872, and the floorplan
       check passed on the placed DEF. 7,423 of 7,423 SE pins are on ``scan_en`` on the
       routed DEF (layout-spares-6). The scan shift simulation on the signed-off layout
       passed through all 8 chains in 904 shift cycles (``make spares-sim``,
       signoff-spares-2).
   * - S2
     - A 20 um grid that skips the macros misses the 20 um reach. A cell at the foot of
       the channel between the first two east macros lies 39.9 um from a group.
     - high
     - A grid of 9 by 6 points at about 18.4 by 17.0 um, less the points on macros, and
       two groups in each channel at a quarter and three quarters of the macro height.
     - The reach of the spare check on the placed DEF in continuous integration and on
       the routed DEF.
     - 18.04 um on both (``output743``, from ``spare_g41``, layout-spares-6). Since
       layout-spares-4 the grid points in the channels, which stood at the heights of
       the channel groups, are left to them, so 42 of the 57 groups are grid groups.
   * - S3
     - Smallest-drive LVT spares can't take a gate on the tightest paths. An AND2x2
       costs 30 to 39 ps at SS with OCV, and in release 1.2 ``credit_ready`` met by
       +15.8 ps, ``cpl_valid`` by +15.9 ps and the grant decode by +35.6 ps
       (signoff-1ghz-2).
     - medium
     - The port-register paths are repaired after the clock tree by SLVT swaps with
       40 ps of added setup margin. SLVT groups stand within 5 um of the south port
       registers and the grant decode. The plan lists every path that still can't take
       a metal-only gate, with its slack.
     - Release 1.3's sign-off timing, with the port paths' slack against the margin, and
       the plan's list.
     - After the tree all seven port groups had 40 ps or more, the least 46.2 ps on the
       north inputs, and the SLVT groups lie 0.72, 1.30 and 0.80 um from their cells
       (layout-spares-6). Routed, the south inputs fell to +19.3 ps and the north inputs
       to +31.3 ps at sign-off (signoff-spares-1), so the post-route ECO stage keeps the
       margin too: 92 swaps in place brought every group to 40.7 ps or more, and no timed
       end is under 40 ps (eco-spares-2, signoff-spares-2). The plan lists the ends under
       50 ps by their start. The worst ``credit_ready`` path after the tree ends 5.69 um
       from ``spare_g52``.
   * - S4
     - The plan's area was low, and its check couldn't see the spares, because the
       floorplan DEF holds none.
     - low
     - The area figures are corrected, and the band is judged on the placed DEF after the
       spares, counting them and their padding.
     - The utilization script on the placed DEF.
     - 53.97%, PASS (layout-spares-6). The 65 groups of layout-spares-1 to -3 read
       54.07%, above the band. Leaving the grid points in the channels to the channel
       groups took the spares from 0.80 to 0.70 points.

Layout weaknesses of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three weaknesses of release 1.2's layout, seen in its records, are removed at their cause
in release 1.3. They were not findings of the review.

.. list-table::
   :header-rows: 1
   :widths: 14 32 32 22

   * - weakness
     - cause
     - fix
     - shown by
   * - clock trunk strap
     - A trunk buffer abutted a leaf buffer of its net, and the router joined their pins
       with a 0.61 um M2 strap (``clknet_7_80__f_core_clk``), off the clock's M5 and M6.
       The acceptance report passed it, because every point of the strap lies within
       0.5 um of one of the two pins.
     - Trunk cells are padded by four sites on each side in every session that
       legalizes after the tree. The acceptance report reads trunk shapes strictly, so
       every shape off M5 and M6 must lie over a single pin of its net, and trunk nets
       that fail that reading after routing are routed afresh.
     - Release 1.2's DEF fails the strict reading on the strap and passes the point by
       point one. layout-spares-5 failed it on an M4 jog of 0.67 um, and
       layout-spares-6 passed after routing that net afresh.
   * - global-route overflow
     - Over a macro M6 is the only horizontal layer, and the flow's adjustment of 0.25
       left it six tracks a gcell edge. The grade's last global route overflowed by one
       track on 28 edges over three macros (layout-1ghz-3), which detailed routing had
       to close.
     - M6 keeps its whole capacity from the die's south edge to 1 um above the macros,
       M2 and M4 keep theirs in the south margin, and detailed routing starts only with
       no overflow.
     - Whole M6 over the macros alone overflowed by 226 tracks (layout-spares-1). The
       band routed with no overflow (layout-spares-2), two M2 and M4 edges under bank 4
       stayed full until the south margin was opened (layout-spares-4), and
       layout-spares-6 had no overflow after the last repair.
   * - hold timing of the post-route ECO
     - The ECO stage timed all scenes in one session, on the router's extraction and
       with the constraints read before the parasitics. It read hold at FF 1.7 ps kinder
       than sign-off (release 1.0, final-timing-1), so its hold margin of 2 ps was worth
       only 0.3 ps at sign-off.
     - The ECO's decision and its figures before and after come from final timing's
       sessions, one mode at one corner each, and the repair session reads their
       parasitics.
     - On release 1.2's database the stage read every sign-off figure to 0.000 ps
       (eco-spares-1). On release 1.3 its final timing after the repair equals
       signoff-spares-2 in all eight figures to 0.000 ps (``make
       spares-final-timing-compare``).

Release 1.4
-----------

The plan's section on revision 3 and the interface specification's queue return were
reviewed from the requirements and those two documents alone. Nine faults were found. The
documents were changed for six, and the three layout and design findings are kept as
weaknesses with their figures.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 26 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - T1
     - The M7 stripes of release 1.4 start one track lower than release 1.3's, so track
       99 of each period, reserved in release 1.3, is open to the block's own wiring,
       and a chip route laid on it over release 1.3 can meet an M7 wire of release 1.4.
     - high
     - None in the layout. The stripes start one track lower so that a 17th M7 stripe of
       40 tracks fits inside the die, with every stripe of one width. The integration
       notes give release 1.4's stripe positions and say that the chip's stripe grid moves
       by one track with it.
     - The acceptance report's stripe table and the LEF abstract of release 1.4.
     - Open as stated; the M6 stripes of 42 tracks hold release 1.3's 40.
   * - T2
     - Release 1.3 placed at 53.97%, 0.03 points under the top of the band, so the cells
       of revision 3 lift the placed utilization above it.
     - high
     - None in release 1.4. The outline, pins and spares are release 1.3's, so the area
       can't move. The miss is stated in the plan and listed by the checks.
     - The floorplan check and the utilization script on the placed DEF.
     - 54.45% placed with the spares, 52.75% at the floorplan (layout-rev3-1).
   * - T3
     - The lock does not hold QUEUE_RETURN, so any write of it after the lock lowers a
       count and lets a queue hold one more event than its locked limit.
     - medium
     - None in release 1.4. Release 1.5 counts the double errors that await a return and
       takes a return only while one awaits, answering SLVERR otherwise (plan, The bound
       on returns).
     - Directed tests 26 to 33 of release 1.5, each failing on release 1.4's RTL, and the
       sign-off fault that removes the bound.
     - Open in release 1.4; closed in release 1.5 (signoff-bound-1).
   * - T4
     - A QUEUE_RETURN write whose response a cfg reset drops may or may not have been
       performed, and writing it again may return a place twice.
     - medium
     - The interface specification says that software treats that case as a lost event.
       In release 1.5 a second write can still take the place of a double error counted
       meanwhile (B1 below), so the rule stands.
     - Documents.
     - Stated.
   * - T5
     - The recovery read ECC_LOG and ECC_HANDLE and cleared bit 6 last. A second double
       error between the reads gives the second handle, and the clear hides it.
     - medium
     - The recovery clears the bit first and reads ECC_LOG, ECC_HANDLE and ECC_LOG again
       until the two counts agree.
     - Documents.
     - Stated.
   * - T6
     - A return written after a core reset for a double error logged before it lowers a
       count that no longer holds that event.
     - low
     - The interface specification says that a double error logged before a core reset
       is not returned after it. In release 1.5 the core reset clears the count of double
       errors that await a return, so such a return is refused.
     - Documents; directed test bound_core_reset of release 1.5.
     - Stated; PASS (bench of release 1.5).
   * - T7
     - The double error count stops at 255, after which a second loss is not seen, and a
       double error with a parity error on the same entry leaves no trusted handle.
     - low
     - Both are named among the cases in which the block and the ordering logic are
       reset together.
     - Documents.
     - Stated.
   * - T8
     - "Every write is answered OKAY" contradicted the SLVERR of a write that a core reset
       cuts short.
     - low
     - The sentence excepts writes that a core reset cuts short.
     - Directed test return_core_reset.
     - PASS (bench of revision 3).
   * - T9
     - The cell counts of the grade and revision 3 were not on one basis: one counted the
       eight macros, the other did not.
     - low
     - The plan gives both without the macros (39,116 and 39,949).
     - Synthesis counts.
     - Stated.

The review also checked and found sound: the return's four-cycle bound under back-to-back
completions, with ``release_ready`` stalls and a full release FIFO; the return in the cycle
of a double-error completion, of a completion out of range, and beside a completion that
decrements the same queue; the return and a grant's increment at counts 0, 1 and near the
limit at both reserves; two writes as close as the slave allows, also around a cfg reset; a
read after the B handshake; the core reset around the write; NUM_QUEUES 96; the floor at 0
on queue counts and none on port counts; the rate goals; the eligibility after a return
with the last-place phase; and the stripe arithmetic, 680 of 2,659 M7 tracks and 420 of
1,662 M6 tracks over the die, with the power straps clear of the wider M6 stripes.

Release 1.5
-----------

The bound on queue returns was reviewed from the interface specification, the plan's
section on revision 3 and the RTL of release 1.5, with a simulation of its own on that RTL
(a return with none owed, after a double error, repeated, and a double error moved over 16
cycles around the write's M1). Eight findings were made. None needed a change of the RTL.
The documents were changed for six, and two are kept as limits of the recovery.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 26 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - B1
     - A draft said that software may write a return again after a cfg reset drops its
       response, if no other double error awaits. A double error counted between the two
       writes lets the second one take its place, so a queue stays one place low and the
       other double error's return is refused.
     - high
     - The sentence is gone. Software treats a dropped response as a lost event, as in
       release 1.4.
     - Documents; the simulation reproduced the case.
     - Stated.
   * - B2
     - A double error on an entry whose queue is at or above NUM_QUEUES raises no count but
       is counted as awaiting a return, so a stray write can then lower another queue.
     - medium
     - The block can't read the queue of a double error. The specification says that the
       bound is on the number of returns and that the recovery returns every double
       error, also one whose queue is at or above NUM_QUEUES, where the return changes no
       count.
     - Documents; the simulation reproduced the case at NUM_QUEUES = 96.
     - Stated, kept as a limit.
   * - B3
     - While a double error awaits its return, a stray write of another queue is taken, and
       the recovery's own return is then refused.
     - medium
     - A recovery's return answered SLVERR means that another write took its place, and
       the block and the ordering logic are reset together. Binding a return to the port
       and entry in ECC_LOG would narrow this and is not in revision 3.
     - Documents.
     - Stated, kept as a limit.
   * - B4
     - "Risen by more than one since software last read it" let a recovery that read the
       count twice miss a double error counted between two recoveries.
     - low
     - The count is compared with its value at the end of the last recovery.
     - Documents.
     - Stated.
   * - B5
     - An error of three or more bits decoded as a single error lowers the wrong queue and
       counts as no double error, so no return can mend it.
     - low
     - Stated in Queue return.
     - Documents.
     - Stated.
   * - B6
     - After scan shift, the count of returns owed, the lock and every count hold shifted
       data.
     - low
     - Functional operation begins with a core and a cfg reset after scan shift.
     - Documents.
     - Stated.
   * - B7
     - Revision 3's tests of the return wrote QUEUE_RETURN with no double error awaiting,
       which release 1.5 refuses.
     - medium
     - Release 1.5's cases (``tests/cases/bound``) make a double error await where the
       test needs the return to be taken, and add tests 26 to 33.
     - Bench of release 1.5; every new directed test fails on release 1.4's RTL.
     - PASS (signoff-bound-1).
   * - B8
     - "When both fall on one edge" did not say which two events, and the lock section's
       exception left out B1 and B2.
     - low
     - Reworded.
     - Documents.
     - Stated.

The review also checked and found sound: the edge at which a return is judged against the
edge at which ERR_STATUS bit 6 and ECC_LOG show a double error, so a return written after
software has read them is never refused for timing; the stop at 255 against ECC_LOG's
count; strobes and the lock; a refused return leaving no pending return and ``cpl_ready``
as it was; and core and cfg resets around the write.
