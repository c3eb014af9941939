..
   ==========================================================================
   flow-top-route.rst : clock trunk and first routed pass of the top level
   ==========================================================================

=========================================
Run record: clock tree and route of tiv
=========================================

1. What was run
===============

``make gds LEVEL=tiv`` with the four partitions as blocks, each given by
the abstract and the three timing views of the routed ``tiv_pipe``, from
synthesis to the merged GDS: the clock trunk and tree, repair behind the
tree at the slow and fast corners, global route with repair, detailed
route on M2 to M7, the repair on extracted wires with an incremental
route, fill, the final reports and the GDS with the four partition
layouts. With 4 threads the chain takes about 7 minutes once the
partition is built.

2. Clock tree
=============

The trunk is five SLVT BUFx16f buffers in the south strip, 78 um apart,
from the ``clk`` pin at the southwest corner to the middle of the block,
on a rule of double width and spacing. The first tree was built from the
trunk's end and from each clock gate's output as separate roots. Those
trees were not balanced against each other, and the builder delayed some
gated trees to spare hold buffers, so the top's registers spread from 213
to 798 ps at the slow corner. The trunk's cells and nets are now held,
and the tree builder starts at the clock port: it keeps the trunk, builds
the branches from the trunk's end, and balances the registers, the
capture SRAMs and the partitions' clock pins, whose models carry their
own insertion of 207 to 219 ps.

3. Cause and fix of the route
=============================

With the capture registers free, the placer put those of pipes 0 to 2
over pipe 3 and in the channel beside it. Their buses, buffered wherever
repair chose, ran east along the north strip, which is the only place for
horizontal wires over pipe 3 above the revision-B band. Global routing
ended with 2,406 gcell edges short of tracks, up to 295% of capacity near
(453.7, 152.8) um. Hold repair also took 5,920 buffers.

Holding the capture registers in a short box of the east region made it
worse: the buffers of the buses still went to the strips, and 1,201 nets
had to cross the north strip's end beside the east region over 971
tracks. The capture buses of pipes 0 to 2 now get one repeater in each
channel on their way east, placed in the floorplan and held, each pipe's
bus in its own band of heights below the revision-B band. That is 2,166
repeaters. The capture box now spans those bands (12 um wide, from 20 to
121 um high), so that each bit meets its register at its own height; a
box level with the pins drew every bus into its lower corner, where the
routed-database repair could not route its changes again.

The first detailed route then left 429 violations, 370 of them at the
north and south edges: the top's core reaches the die's edge, so its M5
straps do too, and lane pins placed before the grid shorted to them. The
pins are now placed again after the grid, with the straps' spans closed.

Global routing repair padded every narrow hold end: 5,512 buffers for
470 endpoints that missed by at most 13 ps. At the top it now mends only
the ends that miss the margin, which took 574.

4. Results
==========

The table below follows the attempts at the slow corner (setup) and the
fast corner (hold); timing is that of the last stage reached.

.. table:: tiv, slow and fast corners

   ===============================================  ==========  =========  ============  ==========
   Attempt                                          Setup (ps)  Hold (ps)  Overflow      Router DRC
   ===============================================  ==========  =========  ============  ==========
   Capture registers free                           +19.2       +5.1       2,406 edges   not run
   Short capture box                                +25.2       +5.0       44,185 edges  not run
   Bus repeaters in the channels                    +21.3       +5.2       0             429
   Pins clear of the straps, box 26 by 46 um        +14.2       +3.6       0             4 (ECO)
   Tall capture box (final)                         +9.6        +5.2       0             0
   ===============================================  ==========  =========  ============  ==========

The final top has 63,534 cells without fill (7,891 taps, 859 clock
buffers, 2,166 bus repeaters and about 5,500 hold buffers) and 86,248 um2
of cells, SRAMs and partitions. Global routing peaks at 145% of capacity
near (452.6, 2.3) um, in the south strip under pipe 3, with no edge short
of tracks. The tools' messages are kept with the tools (top_route.txt
among their log excerpts).

The table below gives the clock arrivals of the final layout at the slow
corner with derates and extracted wires, early and late. The partitions'
registers are estimated as the pin's arrival plus the partition's own.

.. table:: Clock arrivals of the final top (slow, ps)

   ===============================  ==============  ===========
   Pins                             Early to late   Midpoints
   ===============================  ==============  ===========
   Trunk's end                      128 to 146      137
   Partition clock pins             229 to 273      246 to 256
   Top registers                    446 to 544      478 to 509
   Capture SRAMs                    463 to 535      499 to 500
   Partition registers (estimate)   420 to 542      454 to 508
   ===============================  ==============  ===========

The flat insertion stays under 595 ps and the spread of the midpoints is
about 56 ps. The partition pins lie within 10 ps of each other.

5. Not checked
==============

Flat timing of both netlists with their parasitics was not run; the
partition's registers above are an estimate. The revision-B band was
kept free of signal wires by the M6 obstruction alone; no check of the
routed band was run.
