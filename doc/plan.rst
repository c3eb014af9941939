..
   ==========================================================================
   plan.rst : implementation plan, floorplan and clocking
   ==========================================================================

=====================================================
Tunnel inner-header validator: implementation plan
=====================================================

1. Design
=========

The block checks the inner header of tunnelled packets for four 400G ingress
pipes of the gateway. It is built in ASAP7 as one hardened partition,
``tiv_pipe``, placed four times (``u_pipe0`` to ``u_pipe3``, west to east),
and a top level, ``tiv``, that holds the register-ring node, the register
bus, the binding engine and the drop capture. Ports, registers and behaviour
are specified in the interface specification. This document derives the
sizes, budgets and margins of the implementation.

The targets below are the statement of work's. The locked limits of
sign-off carry the same figures.

.. table:: Targets

   ==============================  ==============================================
   Item                            Target
   ==============================  ==============================================
   Main clock ``clk``              1.125 GHz (0.888 ns) at SS, 0.63 V, 100 C
   Ring clock ``ring_clk``         200 MHz, asynchronous, 2.0 ns port delays
   Uncertainty                     27 ps setup, 8 ps hold
   On-chip variation               5%, early and late
   Modes                           ``func``, and ``shift`` at 100 MHz
   Header lanes                    356 ps input delay (445 ps in revision B)
   Verdict lanes                   356 ps output delay (445 ps in revision B)
   Latency                         fixed, 9 cycles
   Clock insertion and skew        at most 595 ps and 100 ps, flat
   SLVT share                      at most 35% of cells
   Partition utilization           53%
   Channels                        at most 12 um
   Layers                          partition M1-M5, top M1-M7, M8-M9 supply
   Static IR drop                  3% per rail (1% partition, 2% top), 3 mW
                                   per SRAM
   ==============================  ==============================================

2. Levels and units
===================

The pipe partition holds the whole header path. A header moves through nine
register stages with no stall, and maintenance operations ride in idle slots,
so lookups and maintenance never meet on a memory port.

.. table:: Pipe stages

   =====  =================================================================
   Stage  Work
   =====  =================================================================
   1      capture the 609-bit lane at the south pins
   2      aligner (8:1 byte-offset select, zero fill), version decode,
          slot injection
   3      IHL mask, checksum compression to four rows, length fields,
          fixed bogon decode, prefix compares, IPv6 digest, way hashes
   4      checksum to two rows, length check, indexes to the memory pins
   5      memory read (240 ps), compare of eight bindings at the memory
          outputs, checksum end-around add and compare
   6      anti-spoof decision, reasons gathered
   7      resolution: priority over 18 reasons, action lookup
   8      verdict, capture decision, response data into the slot
   9      output registers at the north (verdict) and east (capture) pins
   =====  =================================================================

The top's units sit where their traffic is. The ring node is at the west edge
beside the ring ports. The binding engine and the drop capture, with the three
capture memories, are at the east end, where the four capture buses meet. The
register bus runs between them, registered at each end and once more in the
channel between pipes 1 and 2.

3. Timing budgets
=================

3.1 Stage allowance
-------------------

At the slow corner a stage has the period less the uncertainty, the
derate, the skew, the setup time and the clock-to-output time.

.. table:: Stage allowance at SS

   ==========================  ========
   Item                        ps
   ==========================  ========
   Period                      888
   Uncertainty                 -27
   Derate (5% of the path)     -31
   Skew                        -40
   Setup                       -45
   Clock-to-output             -105
   Logic                       about 620
   ==========================  ========

That is about 16 NAND2 or 13 XOR2 levels in RVT. The IPv4 checksum of up to
30 words needs about eight levels of 3:2 compression after the IHL mask, so it
is spread over stages 3 to 5 and first used in stage 6. The memory gives data
218 ps after its clock in its typical-only model, or 240 ps with the 10%
derate that sign-off applies to a typical-only view, which leaves about 380 ps
for the binding compare in stage 5.

3.2 Port budgets
----------------

Port delays at both levels count from the mean clock arrival at the
registers, so insertion delay cancels and only skew against the mean remains.
The partition's budgets are set for revision B, so that revision B needs no
change inside the partition.

.. table:: Partition port budgets (func)

   ===============  ==========  ===================================================
   Ports            Delay (ps)  Derivation
   ===============  ==========  ===================================================
   ``hdr_*`` in     485         445 outside the top, plus 40 for the top's port
                                buffer and 5 um of wire
   ``vdt_*`` out    741         888 - 27 - 120: the partition keeps 120 ps
   ``cap_*`` out    700         one-cycle bus to the east end, with repeaters
                                in the channels
   ``mnt_*`` in     700         one-cycle bus from the east end
   ``rst_n`` in     700         registered at the top and again inside
   ===============  ==========  ===================================================

For the verdict lane, revision B leaves 888 - 445 - 27 = 416 ps inside the
block. An output-delay check captures on a fixed edge, so no clock
reconvergence credit applies, and the launch's lateness against the mean
counts in full. Pipe 3 measures 54 ps of it, derate included (section 10.4).
The partition takes 120 ps, and the top (416 - 54) / 1.05 - 120 = 225 ps.
Pipe 3's 187 um run to the east edge in revision B takes about 96 ps from a
BUFx12f (section 10.4).

3.3 Crossings
-------------

The only clock crossings are in the ring node, between ``ring_clk`` and
``clk``. Each crossing is bounded by ``set_max_delay`` of 0.888 ns with
``set_false_path -hold``, and carries either a synchronized handshake bit or
data held stable while the handshake is open.

3.4 Minimum input budgets
-------------------------

A minimum input delay of the partition counts from the clock pin of its
reference register, the register whose clock arrives nearest the mean
(section 3.2). The partition's hold analysis takes that pin's early
arrival, which at FF lies 120.4 to 122.3 ps after the clock edge at the
partition's ``clk`` pin in the builds so far (runs P4 and P15). A minimum
delay *d* therefore states that no input changes earlier than
*d* + 122.3 ps after that edge.

The top's earliest arrival is measured against the same edge, as a hold
check at each copy's input pin sees it. The edge is the late arrival of
``clk`` at the copy's ``clk`` pin, less the reconvergence credit of the
clock path that the launch shares with it. The data arrival is the
earliest, with the early derate, and the hold uncertainty is left out,
because the partition's own check adds it. Data from the top's input ports
gets no reconvergence credit, because it is launched outside the block.
The top is timed at FF alone on the routed layout of run T18, with its
extracted parasitics, its functional constraints and the partition's fast
view. The earliest arrival of each group over the four copies is listed
below.

.. table:: Earliest arrival at the partition's pins, FF (run T18)

   ============  ==========  ===================  ========  =====================================
   Ports         Time (ps)   Pin                  Copy      Launched by
   ============  ==========  ===================  ========  =====================================
   ``hdr_*``     112.4       ``hdr_window[508]``  pipe 0    top port ``hdr0_window[508]``
   ``mnt_*``     154.3       ``mnt_index[5]``     pipe 3    ``u_binding_engine.mnt_index[5]``
   ``rst_n``     168.8       ``rst_n``            pipe 1    ``u_reset_dist.pipe_rst_n[1]``
   ``scan_in*``  114.2       ``scan_in[3]``       pipe 0    top port ``scan_in[3]``
   ``scan_en``   none        all                  all       held constant in every mode
   ============  ==========  ===================  ========  =====================================

The budget is the earliest arrival less 122.3 ps and a margin of 15 ps,
rounded down to a multiple of 5 ps. On-chip variation needs no share of
the margin, because the measured arrival already carries the 5% derates of
both levels. The shares are listed below.

.. table:: Margin of the minimum input budgets

   ====================================  =====  ==========================================
   Item                                  ps     Basis
   ====================================  =====  ==========================================
   Partition's clock tree between        5      reference register 120.4 ps (P4) to
   builds and extractions                       122.3 ps (P15), tree rebuilt with spare
                                                cells and decap
   Top laid out again with spare cells   10     spread of the copies' ``clk`` pins 7.5 ps
                                                (T8) and 2.9 ps (T18), half the 20 ps
                                                target
   On-chip variation                     0      inside the measured arrival
   Total                                 15
   ====================================  =====  ==========================================

The top is measured in its functional mode only. The budgets hold in shift
as well, because shift changes neither the launch paths nor the clock
delays at FF. The maximum budgets are unchanged.

.. table:: Minimum input budgets of the partition (func and shift)

   ============  ===============  ==============  ===========  =================
   Ports         Earliest less    Less margin     Budget (ps)  Release 1.0 (ps)
                 122.3 ps (ps)    (ps)
   ============  ===============  ==============  ===========  =================
   ``hdr_*``     -9.9             -24.9           -25          0
   ``mnt_*``     32.0             17.0            15           0
   ``rst_n``     46.5             31.5            30           0
   ``scan_in*``  -8.1             -23.1           -25          0
   ``scan_en``   none             none            0            0
   ============  ===============  ==============  ===========  =================

The budgets apply at every corner. At SS the top's arrivals exceed them by
at least 10.2 ps.

The header lanes and pipe 0's scan inputs come from the top's ports, whose
own minimum delay of 0 counts from the top's mean arrival. Of the 588
timed header bits, 485 reach the pins before the partition's reference
register is clocked, by up to 9.9 ps, so the budget of 0 in release 1.0 was
optimistic by that much. The top's own hold check through the partition's
view covered these paths, and the flat timing of release 1.0 gives them at
least 7.1 ps of hold. The negative budgets ask the partition for that hold
delay itself. The maintenance bus is launched by the binding engine's
registers in the east region and the reset by the top's reset
distribution. Their budgets lower the partition's hold requirement, so
that the hold buffers ahead of ``u_maintenance.arrived_*`` can shrink and
give their setup time back at SS.

``make port-budget-check LEVEL=tiv`` repeats the measurement on each
layout of the top and compares every timed pin of every copy with the
arrival that the partition's constraints assume in each mode, on the
flow's extraction of the partition. It fails where a pin arrives earlier
than assumed.

4. Clocks
=========

The clock enters at the southwest corner. It runs along the south strip to
the middle of the block and splits there into balanced branches to each
partition's ``clk`` pin, the east region and the west strip. The targets are
at most 595 ps of insertion and 100 ps of skew over every register and memory
clock pin, counted flat. The budget gives each partition 250 ps of insertion
and 40 ps of skew inside, and the top 300 ps to each partition pin within
20 ps of each other. Memory clock pins are balanced with the registers. The
tree is built once, for both revisions, because revision B may not touch it.

The ring clock enters on the west edge and clocks only the ring side of the
ring node.

5. Partition floorplan
======================

5.1 Size
--------

The first estimate below is replaced by the figures of the first synthesis
(section 9).

.. table:: Partition size, first estimate

   ==============================  =========================================
   Item                            Estimate
   ==============================  =========================================
   Cells                           26,000 at 8 and 2 prefixes
   Cell area                       about 4,000 um2 with scan and repair
   Memory area                     4 x 16.72 x 84 = 5,618 um2
   Core at 53%                     about 18,200 um2
   Core outline                    about 122 um wide, 150 um tall
   ==============================  =========================================

5.2 Placement of memories and pins
----------------------------------

The four memories stand upright, because their M4 supply stripes must meet
the partition's M5 straps. Two stand against the west edge and two against
the east edge, in one band. The inner memory of each pair faces its pins to
the centre (MY on the west, R0 on the east), and the outer one faces the
inner one's back across an 8 um gap that holds its address and data
registers and its compare.

Headers enter on the south edge and verdicts leave on the north edge. The 361
capture pins lie on M2 and M4 on the east edge, between the memory band and
the revision-B band, in about 17 um of edge, so that no capture bus needs to
cross either band. The 141 maintenance pins lie on the east edge below the
memory band, because the outer east memory blocks M1 to M4 along its length.
Scan pins are on the west edge, and ``clk`` and ``rst_n`` at the centre of
the south edge. The south band holds the lane registers and the aligner, the
centre column the checks, hashes and key delay line, and the north band the
resolution and output registers.

5.3 Utilization
---------------

Utilization is the area of the standard cells (taps, tie cells and every
inserted buffer included, fill and decap not) and of the four memories,
over the core. The core is the outline less the 1.08 um core margin,
120.528 um by 149.040 um or 17,963 um2. Utilization is judged on the placed
database, before the clock tree and timing repair, because the core was
sized from that cell area. What the clock tree, hold repair and timing
repair add later is reported after routing and not judged.

The core was sized at 53% for the synthesized cells, counted as scan
flops, with the taps and the memories, and then rounded up to whole rows
and to the column grid, which can lower utilization by up to 0.7 points.
Placement adds what synthesis leaves to the layout: the port buffers
(1,416 cells, about 105 um2) and the timing-driven placer's buffers (about
150 um2), together about 1.4 points, and the spare cells of section 11.1
add 117 um2 (0.65 points). The window of the floorplan check is therefore
53.0% to 55.2% at placement. For comparison, one step of the
sizing parameter (section 9) moves the synthesized area by 235 um2, about
1.3 points (8,760 um2 at 16 and 4 prefixes and 8,525 um2 at 12 and 3, the
memories included).

6. Top floorplan
================

6.1 Outline
-----------

The outline is a rectangle about four times as wide as tall, with the
partitions in one row, all in R0, flush with the 4 um north and south port
strips.

.. table:: Top outline, first estimate

   ==============================  ==========================
   Item                            Width (um)
   ==============================  ==========================
   West strip (ring node)          6
   Four partitions                 4 x 122
   Three channels                  3 x 12
   East region                     about 100
   Total                           about 645 (by 158 tall)
   ==============================  ==========================

6.2 Routing over the partitions
-------------------------------

The top routes signals on M1 to M7, with signal wires over the partitions on
M6 and M7 only and repeaters only in the channels, the strips and the end
regions. The four capture buses, the maintenance bus and the register bus run
east and west on M6, the only horizontal signal layer above the partitions.
Over pipe 3 they need about 1,330 tracks: the capture buses of pipes 0 to 2
(1,083 wires), the maintenance bus with the four valid wires (145) and the
register bus in both directions (about 100).

M6 has a 64 nm pitch, 15.6 tracks per um. An M8 strap of a net lands on a
partition M5 strap through a via stack, and because such stacks stand at
every M5 strap along the whole length, each M8 strap removes the M6 tracks
under its stack's footprint over the full width. The stacks are therefore
made narrow in y (about 0.4 um, 8 tracks) rather than as wide as the M8
strap. With one strap of each net every 10 um, that leaves 156 - 16 = 140
tracks per 10 um.

.. table:: M6 tracks over pipe 3

   ==================================  ==========  =========
   Region                              Height      Tracks
   ==================================  ==========  =========
   Revision-B band (344 lane wires)    32 um       448
   Below the band, incl. strips        126 um      1,764
   Buses below the band                            about 1,330 (75%)
   ==================================  ==========  =========

A band of M6 along the north edge of pipe 3 and of the east region is kept
free of base-revision signal wires, for revision B's 344-bit lane. It is
reserved by a routing blockage before the base revision is routed.

7. Power
========

The partition's supplies are M1 and M2 rails, M4 straps and M5 straps, which
are its power pins, with extra M5 straps over the memories. The top adds M8
straps, one of each net every 10 um, and M9 straps every 10 um fed from the
bumps. Via stacks land on every partition M5 strap that an M8 strap of its
net crosses. No M6 or M7 strap runs over the partitions.

The 3% drop is shared between the levels: 1% inside a partition and 2% in
the top, with every memory counted at 3 mW. The partition's drop analysis
takes its sources only at the via landings, so the drop along its M5 straps
counts inside its own 1%.

7.1 Drop at the top
-------------------

The top's drop analysis takes each partition copy as a current on each of
its M5 strap pins, at the strap's midpoint, 75.6 um above the partition's
origin, and feeds the grid over the M9 straps. The drop peaks at those
midpoints, at the centres of the four partitions, on the path of about
1.2 mA a strap: M5 from the nearest landing of its net to the midpoint, the
via stack from M5 to M8, and M8 to the nearest M9 strap. With the M8 straps
evenly spread, the nearest VDD landing was 2.9 um from the midpoint, and run
T8 dropped 13.9 mV (1.98%) on VDD there. Of that, 8.8 mV was the 2.9 um of
0.12 um M5 strap (11.3 ohm at 0.78 mA), and 5.1 mV the stack and above.

The M8 straps therefore stand in pairs, VSS and VDD 2.6 um apart centre to
centre, each pair centred on the partitions' midpoint height. The 1.0 um
between the two straps is the spacing that an M8 wire of the block's length
needs. The M5 path to the midpoint is then 1.3 um on either net, and the
pitch of each net, the stacks and the M6 tracks that they take are as
before. The table below gives the drop at the top's centres and inside the
partition.

.. table:: Static drop at the workload, TT

   ========================  ==============  ==============  ===========
   Grid                      Top, VDD        Top, VSS        Partition
   ========================  ==============  ==============  ===========
   Even M8 straps (T8)       1.98%           1.72%           0.33%
   Paired M8 straps (T9)     1.52%           1.48%           0.32%
   Paired M8 straps (T18)    1.52%           1.47%           0.30%
   Paired M8 straps (T19)    2.18%           2.11%           0.38%
   Narrow pairs, 5-row       1.73%           1.68%           0.37%
   stacks (T20, T22, P18)
   Limit                     2%              2%              1%
   ========================  ==============  ==============  ===========

In release 1.1 the partition's power is that of its own bench, which
drives a header every cycle: 40.4 mW against the 28.2 mW that the top's
bench gave, and T19, on the grid above, dropped 2.18% at the same points.
Of its 15.3 mV, 6.6 mV lay on the 1.3 um of M5 strap (5.0 ohm at 1.32 mA)
and 8.0 mV in the via stack, four cuts on each of V5, V6 and V7 (7.05 ohm
at 1.13 mA). The M8 straps are therefore 0.96 um wide, so that the
spacing rule between a pair falls to 0.5 um and each net's strap lies
0.73 um from the midpoint, and each stack has five rows of cuts in place
of four (5.64 ohm). The M6 tracks that the stacks take over pipe 3 grow
from 144 to 174 of 1,845, and the track check keeps 78.4% use against its
80% limit (section 10). T20 drops 1.73% on VDD and 1.68% on VSS at the
same points: 4.2 mV on the M5 strap, 7.3 mV in the stack.

7.2 Margin for revision B
-------------------------

Revision B resizes the 344 port buffers of pipe 3's verdict lane in the
north strip over pipe 3 (section 10). At the workload they draw about
0.28 mA in all (estimate, section 10.5). The strip reaches the M8 landing at
151.2 um through about nine M5 straps within the lane's 46 um, about 3 ohm
in all with their stacks, so the lane adds about 0.9 mV (0.12%) there, where
run T9 drops 0.1 mV. The peak at the partitions' centres does not move, and
the top keeps 0.48 points of its 2% for the estimate's errors and for
revision B's repair.

8. Scan and resets
==================

Every flop is a scan flop, and the library's scan flops have no asynchronous
clear, so every reset is synchronous. Each clock domain has its own
synchronizer and its own scan chains, so no chain needs a lockup latch. The
partition has four chains. At the top, chain *c* (0 to 3) runs through chain
*c* of each pipe in turn and then through a segment of the top's own
main-domain flops, and chain 4 holds the ring domain. No chain ends on the
first stage of a synchronizer.

Clock gates are ``ICGx1`` cells behind a wrapper that ORs its domain's
synchronous reset into the enable and takes ``scan_en`` on the test enable,
so every gated register sees clock edges for the whole reset.

9. Sizing
=========

The martian classifier's prefix counts, ``IPV4_PREFIXES`` and
``IPV6_PREFIXES``, are the sizing parameter of the partition. They are
planned at 8 and 2 and may be set between 4 and 1 and 16 and 4, keeping
their 4 to 1 ratio, to bring the partition nearest to 26,000 cells. The
figures of the first synthesis are given in the run records. At 16 and 4
prefixes, the upper end of the range, the partition places 25,315 cells.

The specification's estimate of about 118,000 cells as placed is four
partitions of 26,000 and a top of 14,000. The top's first synthesis gave
30,140 cells, because that estimate left out the 90 loss counters of 24
bits and the 18 token buckets, and its placement adds 3,954 port buffers,
2,166 capture-bus repeaters and about 6,900 buffers of the timing-driven
placer. The corrected plan is therefore about 43,500 cells for the placed
top and about 145,000 for the block. The counts of each stage, by the step
that made the cells, are kept in the run records.

.. table:: Cells as placed, taps and fill aside

   ==========================  ==============  ==============  ==============
   Level                       Specification   Corrected plan  P15, T18
   ==========================  ==============  ==============  ==============
   ``tiv_pipe``, each          26,000          25,300          25,315
   ``tiv``, own cells          14,000          43,500          43,489
   Block                       118,000         145,000         144,749
   ==========================  ==============  ==============  ==============

10. Revision B
==============

Revision B is an ECO script on the routed base database of the top (run T8).
It moves the ``vdt3_`` ports to the east edge, routes that lane along the
reserved M6 band, resizes its port buffers to drive the run, and meets 445 ps
on every lane. The clock tree is untouched, at most 4% of each level's
standard cells are added, resized or moved, and function and latency are
unchanged.

The figures below are measured on the base database, its netlist and
parasitics, the partition's views and the base sign-off run. Figures marked
as estimates come from a timing session on that database with the pins
moved and the buffers resized, in which each lane wire is an RC chain of its
planned length on M6 and M7 (0.247 fF/um, as extracted on a 134.6 um M6 leg
of a capture bus over pipe 1, and the kit's layer resistance) behind a via
stack of 83 ohm.

10.1 East-edge pins
-------------------

Today the east edge carries supply pins only: the M1 and M2 rail ends and
16 M8 strap ends of each net. The heights on the east side of the block are
listed below.

.. table:: Heights on the east side (um)

   ==========================================  ===================  ===========
   Item                                        y                    Layers
   ==========================================  ===================  ===========
   Maintenance pins, pipe 3's east edge         11.148 to 18.405     M2, M4
   Capture SRAM pins (west faces)               36.768 to 120.312    M4
   Capture SRAM tops                            120.720
   Capture pins, pipe 3's east edge             105.453 to 122.412   M2, M4
   Revision-B band                              122.440 to 155.520   M6
   ``vdt3_`` pins, east edge                    122.512 to 155.472   M6
   ==========================================  ===================  ===========

All 344 pins lie on M6, one on each of 344 of the band's free tracks, so
that each bit's run ends on its own track with no jog at the edge. Bit *i* of
the order takes free track round(*i* x 479 / 343) from the bottom, which
spreads the 136 spare tracks over the band. The free tracks are those of
the band's M6 track grid that no supply shape comes within spacing of. Run
T8 has 480, as the project's track check also counts; the script finds
them by query, applies the same rule to the count it finds, and reports
each pin's height, which must match the table below. That gives 204 steps of one track
(64 nm), 133 of two, and six steps across the rows of via stacks, and keeps
the pins 1.8 um above the SRAMs and clear of every other pin.

The order follows the partition's pins, not the bit names. Pipe 3's
``vdt_`` pins lie on M3 (208) and M5 (136) between x = 481.257 and
527.409 um, in the order that the partition's pin placement gave them. The
westmost pin takes the lowest track and the eastmost the highest, so each
bit's jog at its own x ends above the runs of all bits to its west, and no
two wires of the lane cross. The script sorts the pins by query. A few
places of the order are listed below.

.. table:: East-edge order (excerpt)

   =====  ===================  ====================  ===================
   Order  Port                 Partition pin x (um)  East pin y (um)
   =====  ===================  ====================  ===================
   0      ``vdt3_key[66]``     481.257               122.512
   1      ``vdt3_key[65]``     481.308               122.576
   33     ``vdt3_valid``       485.505               125.456
   129    ``vdt3_verdict[1]``  501.084               134.800
   171    ``vdt3_key[333]``    515.457               138.960
   342    ``vdt3_key[308]``    527.388               155.408
   343    ``vdt3_key[236]``    527.409               155.472
   =====  ===================  ====================  ===================

10.2 Route
----------

The band is the M6 obstruction over pipe 3 and the east region, from x =
409.968 um to the east edge and from y = 122.440 to 155.520 um (32 um and the
1.08 um margin). Its tracks are counted below.

.. table:: M6 tracks in the band

   ==========================================================  ========
   Tracks                                                      Count
   ==========================================================  ========
   In the band                                                 516
   Under the six rows of via stacks (y = 127 to 152 um)        36
   Free from pipe 3's west edge to the east edge               480
   Taken by the lane                                           344
   Spare                                                       136
   Base signal wires on M6 in the band                         0
   ==========================================================  ========

Each bit leaves its buffer in the north strip on a via stack to M7, drops on
M7 at its own x to its track, and runs east on M6 to its pin. M5 is not used,
because over pipe 3 it is the partition's own layer, and the run needs no jog
in the east region. Over pipe 3, 1,917 M7 tracks cross the band, 135 of them
meet a via stack and 14 carry a base wire (2 within the lane's 46 um of
pins), so the 344 jogs have room. The lengths are listed below.

.. table:: Lane wire

   ==============================  ==================  ==========
   Part                            Per bit (um)        Lane (mm)
   ==============================  ==================  ==========
   M7 jog over pipe 3              1.5 to 36.0         6.5
   M6 run to the east edge         105.3 to 151.5      42.8
   Total                           106.8 to 187.4      49.3
   ==============================  ==================  ==========

The longest run is 187 um, from ``vdt3_key[66]``, against the 240 um assumed
in section 3.2, because the partition's pins occupy only the east 46 um of
its north edge.

10.3 Buffers
------------

Each bit keeps its one port buffer (``output3605`` to ``output3948`` in run
T8), which stands in the north strip within 1 um of its partition pin
(x = 481.1 to 527.4 um). Where hold repair has put a buffer between that
port buffer and the port, as on 83 of the 344 bits in run T9, the cell
that drives the port is the one resized. The ECO resizes all 344 drivers
to ``BUFx12f_ASAP7_75t_R`` and adds none. The wider cells need about 241 um
more of row, so fill is taken out of the north rows from x = 470 to
535 um and y = 154 um to the die's edge, and only the resized cells are
legalized there. The lane's worst slack at SS with 445 ps is given below
for the sizes tried (estimate).

.. table:: Port buffer size, moved lane at SS (estimate)

   ==========================  ==========  ======================================
   Cell                        Slack (ps)  Note
   ==========================  ==========  ======================================
   ``BUFx2_ASAP7_75t_R``       70.5        417 ps slew, 152 pins over the limit
   ``BUFx4_ASAP7_75t_R``       145.3
   ``BUFx8_ASAP7_75t_R``       184.0
   ``BUFx12f_ASAP7_75t_R``     199.3       190 ps slew at the port
   ``BUFx16f_ASAP7_75t_R``     199.4
   ==========================  ==========  ======================================

No repeater is needed. The wire's own RC takes 61.6 ps on the worst bit and
does not shrink with a driver larger than BUFx12f. A repeater halfway would
cut it to two quarters of about 15 ps each and add a cell of about 30 ps, so
it would save nothing (estimate).

The 4% is taken of each level's standard cells on the base's final database,
with taps, fill and macros aside. A cell counts once whether it is added,
resized or moved. The counts are listed below.

.. table:: ECO cell count

   ============  ==============  ===============  =======  ========  =======  =====================
   Level         Standard cells  Taps, fill       4%       Resized   Added    Share
   ============  ==============  ===============  =======  ========  =======  =====================
   ``tiv``       52,999 (T8)     7,891, 424,739   2,119    344       0        0.65%, planned
   ``tiv``       45,305 (T18)    7,891, 454,896   1,812    344       0        0.76%, measured (B1)
   ``tiv_pipe``  27,034 (P15)    3,014, 259,845   1,081    0         0        0%
   ============  ==============  ===============  =======  ========  =======  =====================

Repair for the 445 ps budgets is expected to add nothing, because every lane
keeps at least 70 ps at 445 ps (section 10.4). Any cell that it adds counts
against the same 2,119.

The old north pins of ``vdt3_`` (188 on M5 and 156 on M7, at x = 481.2 to
527.5 um) are deleted with their buffer-to-pin wires (2.1 um on average). The
partition-to-buffer wires (2.4 um on average) are routed again, because the
resized buffers' pins move. The north edge over pipe 3 is then empty, and
``vdt0_`` to ``vdt2_`` keep their pins.

10.4 Timing
-----------

Port delays count from the mean clock arrival, so the lane has 888 - 27 -
445 = 416 ps after the mean edge. The worst bit of the moved lane uses it as
listed below, at SS with 5% derate included in every revision-B figure
(the plan keeps 17 ps for the derate on its 345 ps).

.. table:: Moved lane at SS, worst bit ``vdt3_key[18]``

   ====================================================  ==========  ===============
   Item                                                  Plan (ps)   Revision B (ps)
   ====================================================  ==========  ===============
   Period less uncertainty and output delay              416         416
   Partition, R9 to pin (partition sign-off, measured)   120         94.7
   Pipe 3's launch after the mean, derate included       54          53.9
   Port buffer ``BUFx12f_ASAP7_75t_R`` (estimate)                    34.0
   187 um of wire (estimate)                                         61.6
   Top in all                                            225         95.6
   Slack                                                 17          171.8
   ====================================================  ==========  ===============

At the top the partition pin's data arrives 148.6 ps after the mean edge, of
which the partition's own sign-off accounts for 94.7 ps against its own mean.
In the timing session the partition's clock pins arrive within 9.9 ps of
each other at SS (255.3 to 265.2 ps, pipe 3 last) and within 7.5 ps at FF.
On the flow's parasitics that session reads the ``vdt3_`` lane 38.6 ps below
sign-off at SS (the header lanes within 1.1 ps), so the revision-B estimate
below is sign-off's figure less the change that the session saw (54.2 ps at
SS, 54.9 ps at FF). The slacks of the lanes are listed below.

.. table:: Lane slack (ps), base sign-off and revision B

   ===============  =======  ======  =======================  ==============  ==============  ==============
   Lanes            Check    Corner  Base, 356 ps (measured)  Base at 445 ps  Revision B      Revision B
                                                                              (estimate)      (B1, flow)
   ===============  =======  ======  =======================  ==============  ==============  ==============
   ``vdt3_*``       setup    SS      381.1                    292.1           238             212.9
   ``vdt3_*``       setup    FF      439.0                    350.0           295             264.5
   ``vdt3_*``       hold     SS      85.5                     85.5            about 105       55.2
   ``vdt3_*``       hold     FF      41.7                     41.7            about 62        32.3
   ``vdt[0-2]_*``   setup    SS      324.2 (``vdt2_``)        235.2           235.2           250.4
   ``hdr*``         setup    SS      159.9 (``hdr1_``)        70.9            70.9            83.8
   ``hdr*``         setup    FF      328.0                    239.0           239.0           243.1
   ``hdr*``         hold     SS      41.1                     41.1            41.1            51.3
   ``hdr*``         hold     FF      9.3                      9.3             9.3             7.8
   ===============  =======  ======  =======================  ==============  ==============  ==============

The first three columns are measured on run T8, the estimate is this
section's, and the last column is the ECO's own timing of run B1 (on the
release base, T18) at 445 ps, one corner a session on its extracted wires.
The header lanes need no move. Their worst path (``hdr1_meta[53]`` through
``input658`` to pipe 1) keeps 70.9 ps at 445 ps. The hold figures do not
change with the maximum delay. The moved lane gains about 20 ps of hold at
both corners from its longer wire. Each header lane has 588 timed bits. The
other 21 (``hdr*_meta[95:75]``) are unused metadata bits that end at no
register.

10.5 IR drop
------------

No cell is added at the east end. The resized buffers stand in the north
strip over pipe 3, about 105 um west of the east edge, and the east region
gets only the lane's M6 wire. In the base sign-off run the drop north of the
capture SRAMs is 2.50 mV on VDD and 2.58 mV on VSS (0.36% and 0.37%), and
at the lane's buffers 0.10 mV on VDD and 0.12 mV on VSS.

At the workload the lane draws about 0.28 mA (estimate: each buffer's toggle
rate in the base, scaled to the lane's 51 fF and the larger cell, about
0.57 uW a buffer). That is 0.2% of the block's current, spread over 46 um of
the strip, so the block's worst spots, at the centres of the partitions
(section 7), do not move. The drop of revision B is measured by its own
sign-off run.

10.6 Partition
--------------

The partition needs no change. Its ``vdt_`` port budget of 741 ps already
assumes 445 ps outside and 120 ps for the top, and it is the same master in
all four places. Pipe 3's pins stay where they are, because the lane leaves
from the same north-edge pins. The partition's own sign-off gives its worst
``vdt_`` path (``vdt_key[18]``) 25.3 ps of slack at SS.

10.7 ECO script
---------------

The script runs on the base's final database in the flow's own session, so
that the slow and fast corners each have their own standard-cell, SRAM and
partition views and their own extracted SPEF, and both modes' constraints are
read, with the revision-B budgets of 445 ps on ``hdr*`` and ``vdt*``. Every
cell, net and pin is found by query, and the clock network (every cell and
net between ``clk`` or ``ring_clk`` and the clock pins) is held with
``set_dont_touch``. The steps are these.

.. code-block:: tcl

   # Incremental window before any edit
   global_route -start_incremental

   # Band open for the lane, fill out only where the buffers grow
   odb::dbObstruction_destroy $band
   remove_fillers within the strip over pipe 3's vdt_ pins

   # Lane by query, in the order of the partition pins' x
   place_pin -pin_name $port -layer M6 -location [list $east $y] -pin_size {0.2 0.032}
   replace_cell $buffer BUFx12f_ASAP7_75t_R

   # Legalize the resized cells alone
   $unchanged setPlacementStatus LOCKED
   detailed_placement
   check_placement

   # Repair on the new wires
   odb::dbWire_destroy [$lane_net getWire]
   global_route -end_incremental
   estimate_parasitics -global_routing
   repair_timing -setup -setup_margin 10
   repair_timing -hold -hold_margin 5 -hold_missed_only

   # Route, fill, extract, time again
   detailed_route
   filler_placement in the same strip
   global_connect
   extract_parasitics
   report_worst_slack at each corner, failing on a negative slack
   write_db ; write_def ; write_verilog ; write_spef ; GDS

The wires destroyed are those of the 688 lane nets (port and input nets) and
of every net that repair touched. Unchanged cells are set back to PLACED
after the legalization. The fill is removed and placed again only in the
north rows over pipe 3's ``vdt_`` pins (x = 470 to 535 um, y = 154 um to
the die's edge), so that no other row changes. The 4% is counted over standard cells with
logic; fill and taps are counted apart and reported, and any fill cell that
the ECO removes or adds outside that strip is a fault. Revision B's sign-off
configuration has the same limits with 445 ps on ``hdr*`` and ``vdt*``, and
a ``[frozen]`` table against the base database that keeps the logic, the
clock tree, the outline and the ports, with the ``vdt3_`` pins excepted,
because they move.

Run B1, on the release base, resized the 344 drivers, added no cell,
routed with no violation and left the clock network as it was. Its
figures stand beside the estimates above; sign-off's are in the README.

11. Spare cells and decap
=========================

Both levels carry spare cells, so that a later change can be made in metal
alone, and decap in the sites that no cell takes.

11.1 Spare set
--------------

The set is sized on the first such change, revision 1 of the fixed martian
ranges (section 12), and on one more change of its size. Mapped onto the
spare types alone with a 150 ps target, that change takes 109 gates in
three cones, one for each register that it reaches (53, 49 and 8 gates, one
gate shared). Its paths run from a stage-2 register through up to nine
gates to a stage-3 register.

Spares come in two tiers. A cone cluster can hold a whole cone of this
change, so that only a cone's inputs and its output leave the cluster. A
join cluster puts a few gates near any register, where a new term is OR'ed
into an old D input or where a branch leaves a register. The table gives
the contents of each, and the totals of the partition.

.. table:: Spare cells of a cluster, and of the partition

   ===========  ========  ============  ==============  ===============
   Type         Change    Cone cluster  Join cluster    Partition
   ===========  ========  ============  ==============  ===============
   INVx1        32        18            2               274
   AND4x1       24        13            2               214
   NAND2x1      17        9             2               166
   NOR2x1       9         6             1               101
   NAND3x1      6         4             1               77
   NOR3x1       6         4             1               77
   OAI22x1      6         4             1               77
   AOI22x1      4         3             1               65
   OR4x1        5         3                             36
   AO22x1                 2                             24
   BUFx4                  2                             24
   DFFHQNx1               1                             12
   TIELOx1                1             1               41
   ===========  ========  ============  ==============  ===============

Every gate is LVT. The AO22 serves as a multiplexer with an inverter on
its select. The tie cell of each cluster holds every input of the cluster
low. Gates and tie cells are ``dont_touch``, so that no repair sizes,
buffers or removes them. The flops are clocked from ``clk`` with D held
low and Q open, and are left free, because the tree builder stops on a
``dont_touch`` flop. They are not scan flops and stay outside the chains.

The clusters are placed after global placement and legalized with the rest
of the cells. Their centres are chosen on a 5 um grid of points in the core
outside the macros and a 2 um halo: the first nearest the middle of the free
points, then each point farthest from every centre so far, until every free
point lies within the tier's radius (Manhattan) of a centre. The radius is
40 um for cone clusters and 20 um for join clusters, which gives the
partition 12 and 29 clusters. At the top the same rule covers the channels
between partitions and the east region.

The radii come from the change's timing. The old D input of a changed
register keeps only the base's slack, 95 ps at SS on the worst of the
three, and the join that ORs the new term in adds two gates. Within 20 um
of the register and of the old D input's driver, the two gates and their
wires cost about 60 ps. A cone in one cluster has short inner wires, and
the new term's path has the period less the stage-2 register's
clock-to-output, so its cluster may lie up to 40 um from the cone's
registers (two wires of up to 40 um, about 60 ps each at SS for an x1
driver at 0.17 fF/um). The gates that read the stage-2 registers are put
beside them, in the nearest cluster of either tier, so that each register
net gains only a short branch.

The spares add 1,188 cells to the partition, about 4.5% of its cells, and
117 um2 of area. Utilization counts them, so the placed partition moves by
0.65 points. The floorplan check's window (section 5.3) moves up by 0.7
points, from 52.3% to 54.5% to 53.0% to 55.2%, and its bad case, which
fills every row, still fails.

11.2 Decap
----------

Decap goes into the free sites after the repair on extracted parasitics and
ahead of that stage's detailed route, so that the router sees it. The cells
are DECAPx10 to DECAPx1 of the Vt of each gap, four sites wide and more, and
one-site fillers close what they leave. The fill stage then finds no free
site. The capacitance of each decap cell was measured in the kit's
transistor models with its extracted wiring, at 1 GHz, by
``scripts/decap_capacitance.py``. A partition holds about 111 pF at TT
(97 pF at SS, 133 pF at FF).

12. Revision 1 of the fixed ranges
==================================

Revision 1 adds the documentation prefixes to the fixed martian ranges and
reports the revision in ``INFO[23:16]``. It reaches the routed partition as a
metal-only ECO onto the spare cells of section 11. The four copies of the
partition are one master, so the change is made once.

12.1 Registers reached
----------------------

The new ranges are OR'ed into the fixed-range terms of stage 3, so the only
registers whose next state changes are these three.

.. table:: Registers of the change

   ======================================  ====================================
   Register                                New term
   ======================================  ====================================
   ``u_martian.source_hits_r3[20]``        documentation prefix of the source
   ``u_martian.destination_hits_r3[20]``   documentation prefix of the
                                           destination
   ``u_maintenance.data[16]``              read return of a configuration
                                           read of ``INFO``
   ======================================  ====================================

The patch takes the old D input of each and ORs in the new term. None of
the three has a reset or load term in its D input: the hit registers take
their next value at every edge of their stage clock, and ``data`` takes its
value only under its clock gate, from a select of ``read_return`` and
``op[1]`` that the new term carries itself. The patch's inputs are the QN
outputs of ``u_aligner.header_r2`` (bits 288 to 319 and 360 to 447),
``u_aligner.ipv6_r2``, and ``u_maintenance.index``, ``op`` and ``slot[4]``.
Synthesis keeps every register's polarity, so each QN is the complement of
the RTL's bit.

12.2 Patch
----------

The patch is written as a small module of the new terms, synthesized onto
the spare types alone at a 150 ps target, and written as a table of gates.
Equivalence then holds the ECO's layout to the changed RTL's own synthesized
netlist, so the patch is checked against the RTL as a whole.

12.3 ECO script
---------------

The script reads the base's routed partition with its extracted parasitics
and writes a new one, placing and moving nothing. A register's QN reaches
its loads through a tree of buffers and inverter pairs, and the patch reads
each input from the copy of its own polarity that lies nearest the gates
that read it and whose paths keep 80 ps of slack at SS. The gates are first
given points by a small force-directed placement, and then take spares in
this order: the joins, beside the register and its old D input's driver;
the gates that read only registers, beside those registers; and the rest
of each cone, whole in the nearest cone cluster that still holds every type
that it needs.

A branch to a distant gate loads the copy that it reads, and so every path
of the base through the copy's driver: about 11 ps a fF at SS on an x1 cell
or a register, at 0.17 fF a um of wire (run E6: 58 um from an x1
register's output slowed its checksum path by 112 ps). Where the patch's
readers of one copy would take more than the copy's slack less 35 ps, a
pair of spare inverters nearest the copy's driver reads it, and the pair
drives those readers, so that the base's path gains one short branch and
one inverter's input. After the global route, each new net whose loads see
more than 250 ps of slew at SS on the estimated wires gets the free spare
``BUFx4`` nearest its driver, so that an x1 gate does not drive the whole
wire (run E6: 0.355 ns on a 134 um net against the 0.32 ns limit). The
target leaves room for the detailed route's detours and for the 20 to
25 ps by which the flow's extraction reads slew above sign-off's. The cone
clusters hold 24 buffers in all, and those near the header registers run
out first. The patch report lists each pair and each buffer
with its figures, and any net over the target left without one.

.. code-block:: tcl

   # Ports of the patch by query: register QN trees, old D nets, D pins
   global_route -start_incremental

   # Each gate on its spare
   $spare setDoNotTouch 0 ; $tie_pin disconnect ; $pin connect $net
   $d_pin disconnect ; $d_pin connect $patched_net

   # Clock nets' wires fixed before the first route
   $clock_net setWireType FIXED

   # Wires of every net whose pins changed
   odb::dbWire_destroy [$net getWire]
   global_route -end_incremental
   estimate_parasitics -global_routing ; slack of the changed ends
   odb::dbObstruction_create ; free tracks beside the tree's upper wires
   detailed_route
   odb::dbObstruction_destroy ; $clock_net setWireType ROUTED

   # Base stages on the result
   final stage: write the database, DEF and netlist, then extract
   GDS merge; views, each corner in a session of its own

The abstract must come out equal to the base's, byte for byte. Nothing is
freed by this change, since it only adds terms, so no gate is tied off.

The router may move the wires of nets near the ones that it routes. Every
clock net must keep its pins, the clock pin's tree latency in each view
must stay within 0.8 ps of the base's, and every other arc of the views is
listed against the base's and timed again by the tops' sign-off.

The routers take up and lay again the wires beside the nets that they
route, the tree's among them, and a wire laid beside a clock wire couples
onto the tree (run E13: 2.9 fF on a stage-4 root, 2.36 ps of latency at
SS). The ECO therefore marks every clock net's wire fixed while it routes,
and gives each back its own wire type after; and for the detailed route
it blocks every free stretch of the tracks within two tracks of the
tree's upper wires (all but the leaves) on M4 and M5, keeping the tracks
beside each line end clear, and takes the blocks out again once the route
ends. Capacity cuts, new nets below the tree's layers, spacing rules and
rounds of rerouting did not hold the bound (runs E14 to E20); the fixed
wires with the blocks did (run E21: 0.22 ps at SS, no clock net rewired).

12.4 Sign-off
-------------

``tiv_pipe_eco1`` signs off the ECO's partition against the changed RTL,
with a ``[frozen]`` table against the base's routed partition that keeps the
placement, the base layers, the clock tree, the ports, the pins and the
outline. ``tiv_eco1`` and ``tiv_revb_eco1`` sign off the base top and
revision B, unchanged, with the ECO's partition views, GDS and report.

13. Scan shift timing
=====================

Shift runs at 100 MHz with the functional uncertainty and derates. The
shift constraints hold the enable of every scan flop at 1 on the flop's
``SE`` pin, not on the ``scan_en`` port. Held at the port, the value also
reaches the clock gates' test enable, where it makes the condition of a
falling arc of the gate true. The stock timer then drops the gate's arc
without a condition, which carries the rising edge, and the registers
behind the 188 gates (35 in each partition, 48 at the top) lose their
shift clock. With the port free, the gates' test enable is timed from
the port, whose shift delays count from the mean register clock arrival
like every other port budget. The functional constraints hold the port
at 0, as before.

Repair runs under the functional constraints only. The scan flop's
``SI`` and ``SE`` checks and the gate's ``ENA`` and ``SE`` checks each
have an arc without a condition that the enable at 0 keeps, and whose
values bound the conditional ones, so every scan path is repaired for
hold with the clocks, uncertainty and derates of shift, and for setup at
the tighter functional period. Hold buffers go on the failing load pin,
which for a scan path is the scan input and never a functional ``D``.
The chains stay ordered by placement (section 8). Each routed level is
also reported under the shift constraints alone, with its hold buffers
sorted by the inputs that they reach.

The own checks count, in each mode, the register clock pins with a rising
edge, the scan flops whose enable is held at the mode's value and the
scan inputs with a setup and a hold check, in the flat timing and in the
stock timer at each level. In shift the flat timing also times the scan
enable to every gate and, with the case taken off the scan flops of
``clk``, to those flops at the shift clock.
