..
   ==========================================================================
   flow-partition-route.rst : first routed pass of the pipe partition
   ==========================================================================

======================================
Run record: first route of tiv_pipe
======================================

1. What was run
===============

``make gds views LEVEL=tiv_pipe`` from synthesis to the merged GDS and the
three timing views: the clock tree, repair behind the tree at the slow and
fast corners in one session, global route with repair on its wires,
detailed route on M2 to M5, a repair on the extracted wires with an
incremental route, fill, and the final extraction and reports. Each stage
ran with 4 threads, and the whole chain takes about 2.5 minutes.

2. Cause and fix
================

The first detailed route left 146 violations, nearly all at the north and
south edges. The lane pins on M5 were placed on the tracks of the M5
straps, which ran out to the die's edge, so the pins shorted to the straps
or stood too close to their ends. The straps now end at the core's edge,
1.08 um inside the die, and they still meet the top's via landings.

With the straps cut back, global routing no longer closed: 20 gcell edges
stayed short of tracks in the 8 um gap between the east SRAM pair, where
638 nets had to cross the gap's ends over about 720 tracks. The placer had
filled the gaps with the key delay line, repeaters and other logic. A soft
blockage over each gap now keeps all but buffers out of it, and the outer
SRAM's compare sits at the gap's ends.

Hold repair with a 10 ps margin pushed the maintenance inputs into setup.
Such a path must take at most about 110 ps at the slow corner, from its
700 ps budget, and at least about 35 ps at the fast corner, and buffers
are about 2.4 times slower at the slow corner. With the 10 ps margin the
window closed, and 3 to 30 endpoints missed setup by up to 6.5 ps. The
margin is now 5 ps.

Repair on the global routes left 3 to 6 ps of setup misses on those
inputs after detailed routing. A stage on the routed database now repairs
on extracted wires and routes the touched nets again. Its first form
padded every narrow hold end as well and added 725 buffers for 0.7 ps;
it now mends only ends that miss the margin, and touched 18 nets.

The first sign-off run failed on the slew of the scan enable's buffer
tree: 40 pins over 320 ps, up to 425 ps, behind an INVx1 driving 15 loads.
The functional constraints hold the enable at 0, so repair passed its nets
by. Repair now runs with that case analysis lifted.

3. Results
==========

The table below follows the worst figures through the attempts, at the
slow corner (setup) and the fast corner (hold).

.. table:: tiv_pipe routed, slow and fast corners

   ================================================  ==========  ==========  ========  ==========
   Attempt                                           Setup (ps)  Hold (ps)   Overflow  Router DRC
   ================================================  ==========  ==========  ========  ==========
   Straps to the die edge, no gap blockage (GRT)     -10.8       +0.8        0         146
   Straps to the core edge, no gap blockage          not routed  not routed  20 edges  not run
   Gap blockages, hold margin 10 ps                  -3.4        +3.9        0         0
   Same, setup margin 8 ps on the global routes      -6.5        +3.7        0         0
   Hold margin 5 ps, routed-database repair          +0.3        +5.3        0         0
   Scan enable repaired                              +0.0        +4.4        0         0
   Setup margin 10 ps on the routed database         -0.9        +4.3        0         0
   ================================================  ==========  ==========  ========  ==========

The first row's timing is that of the global route, since that run was
not taken further.

The final partition has 31,752 cells without fill (3,014 taps, 481 clock
buffers), 10,074 um2 of cells and SRAMs, 56% of the core, and no router
violation. Its global route peaks at 125% of capacity near (78.7, 12.5)
um, south of the inner east SRAM's corner, with no edge short of tracks.
The worst setup end is a maintenance input into
``u_maintenance.arrived_data``; the worst hold end at the fast corner is
another of them. The tools' messages are kept with the tools
(partition_route.txt among their log excerpts).

Sign-off of the final layout passed every timing check but one, and
placement, routing, DRC, LVS, grid, IR, electrical, equivalence and the
gate-level benches. Setup at the slow corner in the functional mode
missed by 6.1 ps on 65 maintenance inputs, where the flow's own timing
gave -0.9 ps. The flow reads the port budgets in one session with both
corners, and the register chosen as the mean clock arrival there was
clocked 8 ps earlier, late, than the one that sign-off chooses at the
slow corner alone (15 ps in an earlier run), so the repairs aimed at a
window that sign-off sees that much later. The margin of 10 ps on the routed database did not close it,
nor did a hold margin of 3 ps in a trial (+0.9 ps in the flow). Hold
passed with 6.2 ps. The run also failed on 21 unread header metadata
inputs and on the missing row of the run table.

.. code-block:: text

   FAIL  slack  setup/func/SS: -0.006139 ns (at least 0), mnt_data[92] to
         u_maintenance.arrived_data[92]$_DFF_P_/D; 65 of 12523 endpoints miss

4. Not checked
==============

Flat timing with the top is not run here: hold inside the block may be 4
to 6 ps worse there. The IR check fed the supplies over every M5 strap,
not at the top's via landings. Repair in sessions of one corner each,
reading the constraints after extraction as sign-off does, was not tried.
