..
   ==========================================================================
   design_review.rst : faults found in the plan, with fixes and tests
   ==========================================================================

=============================================
Tunnel inner-header validator: design review
=============================================

1. Findings
===========

The plan was reviewed against the statement of work before design work began,
by working concrete cases through it. Findings 1 to 11 came from the first
review, 12 to 14 from a second one, 15 to 19 from a review of the
revision-B ECO plan (plan section 10), 20 to 24 from a review of the
plan's sections on spare cells, decap and the fixed-range ECO (plan
sections 11 and 12), given with the specification's change alone, and 25
to 33 from a review of the scan shift constraints and repair of release
1.2 (plan section 13), given with the specification and the plan. Each fault is listed below with its
failing case, its severity, the fix now in the plan and the specification,
and the test or run that covers it.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The kit's memory model ORs each write into the old word and starts unknown, so a moved binding keeps its old port and a deleted one stays valid.
     - serious
     - The memory wrapper is simulated with the project's own model: a replacing write, old data on a read during a write, and an unknown output after a cycle with no access.
     - Bench: binding rewrite and delete with read-back, and a capture buffer that wraps past 256 entries.
   * - 2
     - Words never written after reset carry X into the verdict, and a reset during a broadcast binding write leaves the pipes disagreeing.
     - serious
     - Each pipe clears its four ways, and the top its capture memories, in 256 cycles after the main reset. Anti-spoof is off until software sets it.
     - Four-state check after reset. Bench: main reset during a pending binding write, then read-back of all pipes.
   * - 3
     - The verdict lane misses revision B's 445 ps by about 85 ps, and against the port's own clock edge the insertion alone misses.
     - serious
     - Port delays count from the mean clock arrival. The partition keeps 120 ps and the top 225 ps (finding 19).
     - Partition sign-off with the revision-B budgets (runs P5 and P15, passing). Revision-B top timing at 445 ps (run B1 and its sign-off, passing).
   * - 4
     - The revision-B band has no room for the power via stacks that cross it.
     - serious
     - The band is 344 tracks plus those under the crossing straps (about 32 um), reserved before routing.
     - Floorplan check of the reserved band, and the track check's count of free band tracks against the 344-bit lane (480 of 516, runs T8 and T18). Revision-B routing of the lane in the band (run B1, no router violation).
   * - 5
     - A synchronous reset misses registers behind a closed clock gate.
     - serious
     - The clock-gate wrapper ORs the reset into the enable.
     - Gate simulation from random start states. Four-state check after reset.
   * - 6
     - East-edge pins face the outer east memory, which blocks M1 to M4.
     - moderate
     - Capture pins lie between the memory band and the revision-B band, and maintenance pins below the memory band.
     - Floorplan check of the pin spans.
   * - 7
     - The register bus is longer than a one-cycle reach.
     - moderate
     - One more register stage each way in the channel between pipes 1 and 2.
     - Placed setup timing of the register bus at SS.
   * - 8
     - A flood of drop records starves software reads and hides losses.
     - moderate
     - A pending software read takes the next cycle, and every lost record is counted by reason and cause.
     - Bench: capture flood with reads, and the sum of counters and stored records.
   * - 9
     - The stage allowance is about 620 ps, and the 30-word checksum does not fit one stage.
     - moderate
     - The checksum is spread over stages 3 to 5.
     - Placed setup timing at SS.
   * - 10
     - The partition's M5 drop is counted by neither level.
     - moderate
     - The partition's drop analysis takes its sources at the top's via landings.
     - Partition IR drop at sign-off fed at the 510 VDD and 525 VSS landings that every copy has (0.33% against 1%, run P5), and the top's IR drop at sign-off with each copy's own power (1.98% on VDD against 2%, run T8).
   * - 11
     - The ring node accepts a request just after a main reset.
     - moderate
     - The main side answers RETRY to a request that is already pending when its reset ends.
     - Bench: main reset in each cycle of a ring handshake.
   * - 12
     - A main reset during the acknowledge of a ring read returns cleared data with status OK. Likewise, a ring reset that changes the held request while the main side can still take it performs a write that was presented during the reset.
     - serious
     - The response data and status registers are neither cleared nor loaded during the main reset, and change only as the acknowledge rises. The request's address, data and write flag are not loaded during the ring reset, and change only as the request rises. Each is thus held while the other side can take it. The minimum main reset of 64 cycles outlasts the ring side's acknowledge latency.
     - Bench: main reset in each ``clk`` cycle of a ring read from the node's take to its response, which must end OK with the old data or in a RETRY that leaves after the reset has ended; every RETRY for a main reset that does not leave at once is held to the same rule. With ``clk`` at 10 ns, ring resets in each of six ring cycles into a read and into the write after it, with writes presented throughout the second reset, none of which may take effect.
   * - 13
     - By the plan's own track density the M6 buses do not fit over pipe 3 (about 1,270 usable tracks below the band against 1,330 wires).
     - serious
     - The via stacks from M8 to the partition straps are narrowed to about 0.4 um, which leaves about 1,764 tracks below the band (75% use).
     - Track count over pipe 3 from the top's grid (76.9%, run T8), and the top's global and detailed routing (run T8, no router violation).
   * - 14
     - Drop records that arrive while the capture memories are cleared are lost uncounted or erased.
     - serious
     - No record is stored during the clearing, and those that arrive are counted as lost to clearing.
     - Bench: records during the clearing counted as lost to clearing.
   * - 15
     - The ECO script resizes the buffers and moves the pins before the incremental route starts, so the router records none of those nets as changed, and repair reads the base parasitics, which see 4.5 um of wire on a 187 um lane net.
     - serious
     - The incremental window opens before any edit, repair reads parasitics estimated from the new global route, and the script times the extracted result at both corners and fails on a negative slack.
     - The ECO's own timing report and revision B's sign-off.
   * - 16
     - The sketch of the script reads one library into both corners and no view of the partition or the SRAMs, so the fast corner is SS, the lane's launch inside the partition has no arc, and repair sees none of the paths that the ECO changes.
     - serious
     - The script runs in the flow's own session, with each corner's cell, SRAM and partition views and its own SPEF, and both modes.
     - The ECO's own timing report at SS and FF, and revision B's sign-off.
   * - 17
     - Removing and placing again every fill cell of the top changes all 424,739 fill cells and every row, which the frozen comparison sees and which a count over all standard cells puts at 87%.
     - moderate
     - Fill is removed and placed only in the strip over pipe 3's ``vdt_`` pins. The 4% is counted over cells with logic, with fill and taps reported apart, and a fill change outside the strip is a fault.
     - The project's change count on revision B, and sign-off's frozen check.
   * - 18
     - The pin order is spread over 480 free tracks in one place and packed onto the next free track in another, and the free-track count rests on 6 tracks under each via row where geometry gives up to 8.
     - moderate
     - One rule in the plan and the script: the free tracks are found by query, the pins are spread over the count found, and the script reports each pin's height against the plan's table.
     - The ECO's pin report, and the floorplan and track checks on revision B.
   * - 19
     - The moved lane's budget takes 27.5 ps of clock reconvergence credit, which an output-delay check does not give, and pipe 3's launch is 54 ps after the mean against the 40 ps that section 3.2 allowed, so that budget missed by 5.4 ps.
     - moderate
     - No credit on port paths. The budget carries 54 ps for pipe 3's launch, which leaves the top 225 ps, and the moved lane's estimate is 171.8 ps of slack.
     - Flat timing at the 445 ps budgets and revision B's sign-off.
   * - 20
     - A patch path from ``header_r2`` runs through up to nine gates, and gates taken one by one from the nearest cluster of their type spread a cone over many clusters, so a path has up to ten hops of 60 um and more, about 75 ps each at SS for an x1 driver, which the plan's four hops of 45 ps did not count.
     - serious
     - Spares come in two tiers: cone clusters within 40 um of every point, each able to hold a whole cone, and join clusters within 20 um. The ECO puts the joins beside each register and its old D input's driver, the gates that read registers beside those registers, each reading the copy of the register's tree nearest it whose paths keep 80 ps, and the rest of each cone in the nearest cone cluster. It times the changed ends at global route, and the routed result at SS and FF, and fails on a negative slack of the changed paths or of the partition.
     - The ECO's timing report of the changed paths, and sign-off's slack at ``tiv_pipe_eco1``.
   * - 21
     - OR-ing a term into a register's D input bypasses any reset, load or hold term of that register, so ``INFO[16]`` could read 1 after a reset taken with an ``INFO`` read pending.
     - checked
     - None of the three registers has a reset or load term in its D input. ``source_hits_r3`` and ``destination_hits_r3`` take their next value at every edge of their stage clock, and ``data`` takes its value only under its clock gate, from a select of ``read_return`` and ``op[1]`` that the patch's term carries itself. The plan states this, and equivalence holds the patched netlist to the changed RTL's synthesis register by register.
     - Sign-off's equivalence at ``tiv_pipe_eco1``, and the ``INFO`` reads of both benches after reset and after other reads.
   * - 22
     - The spare set held exactly twice the change of some types (48 inverters for 24), so a second change of the same size could not be built, and its gates would be far from the first change's registers.
     - moderate
     - The partition holds 1,188 spares in 12 cone clusters of 70 and 29 join clusters of 12, at least twice the change of every type that it uses, and a cone cluster holds a whole cone of this change. The ECO's report lists the spares used and left in each cluster.
     - The ECO's patch report of spares used and left.
   * - 23
     - Extraction drops the router's patches, so a database or DEF written after it lacks patch metal, and a DEF streamed from another folder can lose its signal vias in the GDS.
     - checked
     - The ECO's result goes through the base's own final stage, which writes the database, DEF and netlist ahead of extraction, and the GDS merge names every LEF by path.
     - Sign-off's routing, drc and lvs at ``tiv_pipe_eco1``.
   * - 24
     - A detailed route on the routed partition can move neighbouring wires and the clock trunks, which the frozen clock-tree check (cells, places and sinks) does not see, while both tops stay balanced to the base's clock.
     - serious
     - Compact clusters cut the nets that the router moved from 1,685 to about 900 and the clock nets among them from 11 to 4. The ECO fails if a clock net loses or changes a pin, and if the clock pin's tree latency in any view moves by more than 0.8 ps against the base's; it lists every other arc's largest change, which the tops' sign-off times again. Each comparison has a bad case that it must reject.
     - The ECO's net and view comparisons and their bad cases, and sign-off of both tops with the ECO's views.
   * - 25
     - With the scan flops' enables held in shift and the port free, the port reaches the 188 clock gates' test enables (35 in each partition, 48 at the top) in shift only, and repair under the functional constraints, which hold the port at 0, never sees those paths. With an input delay counted from the port's own clock edge, every gate would miss hold at FF.
     - serious
     - The port's shift delays count from the mean register clock arrival, as every port budget does, so the enable reaches each gate after the gate's clock. The flat check times the scan enable to every gate in shift at both corners and fails on a negative slack.
     - Flat timing in shift (run record "Scan shift timing", section 3).
   * - 26
     - The partitions' views carry no arcs on ``scan_en``, so the top's sign-off never times the enable to the partitions' gates, and the partition's budget of 0 to 4 ns leaves out the top's tree.
     - moderate
     - The flat check reads the partitions' netlists and times the enable to their gates with the top's budget.
     - Flat timing in shift, whose worst gate lies in pipe 0.
   * - 27
     - The scan flops' enables are held in both modes, so the change from shift to capture is timed in neither.
     - moderate
     - In shift the flat check takes the case off the scan flops' enables of ``clk`` and times the enable to them at the shift clock. The flops of ``ring_clk`` are left out, since their enable crosses from ``clk`` under the crossing bound.
     - Flat timing in shift, setup and hold at the enables with the case off.
   * - 28
     - A register that is no scan flop, or a filter that matches no scan flop, leaves a flop out of the chains or the scan muxes unset with no message; the clock edge counts alone would pass.
     - moderate
     - The counts sort the register clock pins into scan flops, memories and unused spares, and fail on any other; they also count the scan flops whose enable is held at the mode's value. A netlist from before the scan swap gets no case, by design.
     - Flat timing and the stock-timer check in both modes (12 spares and 4 memories in each partition, 26 spares and 3 memories at the top).
   * - 29
     - A gate whose enable is constant 1 loses its rising arc in every mode in the stock timer, not only when its test enable is held.
     - checked
     - No gate's enable is constant: the stock-timer count in functional mode finds every register with a rising edge.
     - The stock-timer check in functional mode.
   * - 30
     - The layout tool's timer keeps the gate's rising arc, so the flat check could not fail on the release 1.1 constraints.
     - moderate
     - The counts also run in the stock timer, which rejects the 1.1 shift constraints, and the flat check has a bad case of its own, with the gates' clock arcs disabled.
     - Both checks' bad cases.
   * - 31
     - Repair under the functional constraints may miss a shift path that the functional mode does not time, such as one under a conditional check of the scan flop.
     - checked
     - Every ``SI`` and ``SE`` check of the scan flops, and every ``ENA`` and ``SE`` check of the gates, has an arc without a condition whose values are no smaller than any conditional one's, so the enable at 0 keeps the full checks. The scan ports keep the functional minimum delays, and chain 4 is timed on ``ring_clk`` in both modes. The shift constraints keep the top's crossing bounds for the functional paths that shift also times.
     - The flow's shift report and sign-off's shift slack at every configuration.
   * - 32
     - A shift hold miss on the ECO's partition could not be mended, since the ECO adds no cell and moves no wire of the tree.
     - moderate
     - The ECO uses no flop, and its changed paths do not reach a scan input. The base keeps its shift hold margin, and sign-off times the ECO's levels in shift.
     - Sign-off's shift slack at ``tiv_pipe_eco1``, ``tiv_eco1`` and ``tiv_revb_eco1``.
   * - 33
     - A clock gate whose test enable is not driven from ``scan_en`` passes the timing counts and still stops its registers in shift while its enable is low.
     - moderate
     - In shift, the counts look for a path from the ``scan_en`` port to every gate's test enable, and fail on a gate that has none.
     - The stock-timer check and the flat timing in shift (188 of 188 gates), and the stock-timer check's bad case with one gate's test enable tied low.

2. Status
=========

The results of the covering tests and runs are kept in the README's results
table and in the run records. Release 1.0 (runs P15, T18 and B1) covers
findings 1 to 19. For findings 20 to 24, the clean build of release 1.1
at commit 7d7b3ee (runs P18 and E13) shows the changed paths meeting
timing (+59.7, +43.4 and +87.8 ps at SS) and equivalence to the changed
RTL, and sign-off passes at ``tiv_pipe_eco1`` and at both tops with its
views. The patch's reads of far header registers now go through pairs of
spare inverters, which closes finding 20 (the earlier build, E6, missed
one base path by 7.0 ps). In that build the clock pin's tree latency in
the views moved by 2.36 ps against the bound of 0.8 ps of finding 24,
from coupling of new and moved nets onto a stage clock's root. Seven ways
of keeping the ECO's wires off the tree failed (runs E14 to E20); fixing
the tree's wires while the ECO routes, with the free tracks beside its
upper wires blocked for the detailed route, holds it to 0.22 ps (run
E21). The runs and their cause are in the fixed-range ECO's run record,
section 6. The clean build of release 1.1 at commit 9c3c69d (runs P19,
T23, B7 and E22, E22 repeating E21) passes sign-off at all seven
configurations, with ``--release`` on each (run record "Release 1.1
build", sections 1 to 4). The clean build of release 1.2 at commit
6459c21 (runs P21, T25, B9 and E24) covers findings 25 to 32: every
register gets a rising shift clock in both timers, the flat check times
the scan enable to every clock gate and, with the case off, to the scan
flops of ``clk`` with slack left, and sign-off's shift setup and hold
pass at all seven configurations (run records "Scan shift timing" and
"Release 1.2 build"). Finding 33's count came after that build and
passes on its layouts.

3. Surviving mutants
====================

Six mutants of sign-off's mutants check survive every test, and no test
written from the specification can kill them, because each changes nothing
that a port, a register read or a capture record can show. They are listed
below with the argument. The mutants check passes with them, so they are
not on the pending list. Each argument was
checked in a scratch simulation, which is not kept in the repository: the
mutant ran on every bench test, beside the unmutated RTL or on the same
stimulus as it, and no output port differed in any cycle.

.. list-table:: Mutants that no legal stimulus can show
   :header-rows: 1
   :widths: 6 30 44 20

   * - Level, #
     - Mutant
     - Why nothing can show it
     - Stimulus it would need
   * - ``tiv`` 3
     - The loss counter's ``active`` term stuck at 1 (reason 3)
     - It only opens the clock gate of reason 3's loss counters. Each counter then adds its registered increment in every cycle, which is zero unless a record of that reason is lost, so every count stays the same.
     - None. The mutant is equivalent.
   * - ``tiv`` 91 and ``tiv_pipe`` 109
     - One anti-spoof way's memory enable stuck at 1
     - An idle read of that way is never used, because the binding compare waits for the registered lookup flag and the maintenance data register takes only the cycle after a binding read of the selected way. The only extra write comes during reset and writes zeros, and the clearing after every reset rewrites all 256 words before any lookup or binding read (section 2.1 of the interface).
     - A read of the way before its clearing ends, which the interface does not allow.
   * - ``tiv`` 99
     - A capture register's ``reset_local`` stuck at 0
     - The register then passes pipe 1's ``cap_valid`` one cycle late in the first cycle of a reset, when the drop capture and the binding engine are already held in reset.
     - A main reset of one cycle. The interface requires at least 64 cycles. A pulse of one cycle in a scratch test changed ``CAP_OFFERED1`` and ``LOSS_1_4`` by one; pulses of 2, 3 and 64 cycles changed nothing.
   * - ``tiv`` 107
     - The ring node's held response data loaded in every ``ring_clk`` cycle but the one in which the node takes the response
     - The main side's response register changes only as the acknowledge rises, and the next rise needs a new request, which the node raises only after the response has left. The copy therefore loads the same value in the two cycles of the acknowledge synchronizer before the take, and keeps it until the response leaves.
     - None at the ports. The mutant only samples the register in more cycles.
   * - ``tiv_pipe`` 107
     - The maintenance ``read_return`` stuck at 0, which reloads the held operation code from the bus when the read result is taken
     - The binding engine holds the shared maintenance wires until every selected pipe has responded (section 9 of the interface), so the reloaded code equals the held one.
     - A change of ``mnt_op`` between an operation's ``mnt_valid`` and its read, which the interface does not allow. A scratch probe of the partition alone showed the mutant's response tag change when ``mnt_op`` changed one cycle after a binding read.

