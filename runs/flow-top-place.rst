..
   ==========================================================================
   flow-top-place.rst : first placement of the top level
   ==========================================================================

==================================
Run record: first placement of tiv
==================================

1. What was run
===============

``make place LEVEL=tiv`` with the four partitions as blocks (the abstract
and slow timing view of the placed ``tiv_pipe``), at the slow corner with
5% derates, ideal clocks, the scan flops swapped in and five chains
stitched: chains 0 to 3 through chain *c* of each pipe, west to east, and
then through a slice of the top's own main-domain flops from east to west,
and chain 4 through the ring domain.

2. Outline
==========

The outline follows from the partition's size. The table below gives the
figures of the floorplan stage.

.. table:: Top outline

   ==========================  =======================
   Item                        Size (um)
   ==========================  =======================
   Partition                   119.232 x 146.880
   Port strips, north, south   4.320
   West strip                  6.048
   Channels                    11.952
   East region                 100.008
   Die                         618.840 x 155.520
   Revision-B band (M6)        118.120 to 151.200
   ==========================  =======================

Strips and channels sit on a grid of 0.144 um in x and 2.16 um in y, so
that the partitions' pins stay on the top's tracks; channels round down to
stay within 12 um.

3. Cause and fix
================

The register bus's middle stage (``u_reg_stage_*_mid``) was placed in the
channel between pipes 0 and 1, not between pipes 1 and 2 as planned. A
region now holds it in the planned channel. The scan swap recreated the
flops and dropped them from the region, so the swap now keeps each flop's
group.

Regions for every top unit (ring node in the west strip, capture and
binding units in the east region) stopped placement: the rest of the top
needed 100.9% of the rows left outside the regions (top_place.txt among
the tools' log excerpts). The placer closes a region to all other cells,
repeaters and port buffers included, so only the middle stage keeps one, a
box 24 um tall at mid-height of the channel.

4. Results
==========

The table below gives the placed setup slack of the top at the slow
corner, with the RTL of each run.

.. table:: Placed tiv, slow corner

   ==========================================  ========  ==========
   Floorplan                                   WNS (ps)  TNS (ps)
   ==========================================  ========  ==========
   No region                                   -86.9     -2,399
   Middle stage held in the whole channel      -303.3    -69,573
   Middle stage held in a 24 um box            +15.8     0
   ==========================================  ========  ==========

The first run's worst path was the rate limiter's bucket update in
``u_drop_capture.u_rate_limiter`` (17 levels after ``headroom``); the RTL
changed between the second and third runs, so the rows do not compare the
floorplans alone. The second run's worst path ran from
``u_capture_register1.out_valid`` through the capture arbiter's select to
``u_drop_capture.stage``, over about 300 um of buffered wire, because the
placer had pulled that capture register towards pipe 1.

5. Not checked
==============

Top slack rests on the partition's timing view at placement, before its
clock tree, so it is an estimate. The partition's model times its scan
inputs in functional mode, which flat timing does not. Hold, global route
and the revision-B band's use are not judged here.
