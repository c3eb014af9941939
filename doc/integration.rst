..
   ==========================================================================
   integration.rst : notes for chip integration
   ==========================================================================

=================================================
Tunnel inner-header validator: integration notes
=================================================

1. Placement in the chip
========================

The chip carries two copies of the block, ``tiv``, a hard macro of
632.664 um by 159.840 um. Each copy sits behind four ingress pipes whose
outer headers are already checked, with the header lanes entering on the
south edge under the partition of their pipe and the verdict lanes leaving
on the north edge above it. The register ring enters and leaves on the west
edge, and the clock and main reset at the southwest corner.

Revision B is the same block with pipe 3's verdict lane moved to the east
edge. It is made by an ECO on the routed base revision, so every other pin,
the outline, the clock tree and the logic are those of the base revision.

2. Pin map
==========

2.1 Base revision
-----------------

Signal pins lie on the block's edges as listed below. Positions are in um
from the southwest corner of the outline, along the edge named.

.. table:: Pins of the base revision

   ========================  =====  ==========  ===========================
   Ports                     Edge   Layers      Position (um)
   ========================  =====  ==========  ===========================
   ``clk``                   south  M5          x 5.676
   ``rst_n``                 south  M5          x 5.964
   ``hdr0_*``                south  M5, M7      x 48.3 to 85.5
   ``hdr1_*``                south  M5, M7      x 183.1 to 220.2
   ``hdr2_*``                south  M5, M7      x 317.7 to 354.8
   ``hdr3_*``                south  M5, M7      x 452.4 to 489.5
   ``vdt0_*``                north  M5, M7      x 77.3 to 123.7
   ``vdt1_*``                north  M5, M7      x 212.0 to 258.3
   ``vdt2_*``                north  M5, M7      x 346.4 to 392.8
   ``vdt3_*``                north  M5, M7      x 481.2 to 527.5
   ``ring_clk``              west   M4          y 69.996
   ``ring_rst_n``            west   M4          y 54.732
   ``ring_in_*``             west   M4, M6      y 56.6 to 84.5
   ``ring_out_*``            west   M4, M6      y 55.7 to 85.2
   ``scan_en``               west   M6          y 94.864
   ``scan_in[0]``            west   M4          y 153.324
   ``scan_in[3:1]``          west   M4          y 6.348 to 6.540
   ``scan_in[4]``            west   M6          y 1.040
   ``scan_out[4:0]``         west   M4, M6      y 66.2 to 66.9
   ``VDD``, ``VSS``          top    M9          straps over the whole block
   ========================  =====  ==========  ===========================

Each lane's bits are spread over its partition's width on two layers, and
their exact places are in the block's LEF. The lanes of one pipe stand over
that pipe's partition, so that the chip's lane wiring needs no crossing
between pipes.

2.2 Revision B
--------------

Revision B moves the 344 pins of ``vdt3_*`` (``vdt3_valid``,
``vdt3_verdict``, ``vdt3_reason`` and ``vdt3_key``) from the north edge to
the east edge, within the band that the base revision keeps free of signal
wires on M6. The order of the bits along the east edge is the one given by
the ECO, as the implementation plan gives it (section 10.1): the bit whose partition pin
lies furthest west takes the lowest track. Every other pin keeps its shape
and place, which sign-off holds by its frozen check against the base.

.. table:: Pins that revision B moves

   ==========  =============================  ===================================
   Ports       Base revision                  Revision B
   ==========  =============================  ===================================
   ``vdt3_*``  north edge, x 481.2 to 527.5   east edge (x 632.664), y 122.440
                                              to 155.520
   ==========  =============================  ===================================

3. Clocks and resets
====================

The main clock must reach the ``clk`` port at the southwest corner. The
block's own tree takes it along the south strip to the middle of the block
and from there to every register and memory, within 595 ps of insertion and
100 ps of skew counted flat through the partitions. The tree is built once
and is the same in both revisions. The measured figures of the base
revision are given below.

.. table:: Main clock insertion from the ``clk`` port (release 1.4, run T30)

   ===============================  ========  ========  ========
   Item                             SS (ps)   FF (ps)   Limit
   ===============================  ========  ========  ========
   Latest register or memory        462.0     325.4     595
   Skew over every sink             43.9      39.7      100
   Top to a partition's ``clk``     256.2     184.1     300
   Spread over partition pins       13.5      16.4      20
   ===============================  ========  ========  ========

The port budgets count from the mean clock arrival at the block's registers,
and the timing views include the insertion in every arc, so the chip's tree
balances the block's ``clk`` port as a single sink.

The ring clock is asynchronous to the main clock and clocks only the ring
side of the ring node. Both resets are asynchronous at the ports and
synchronized inside their own domains. Their minimum lengths are given
below, and what each does alone is specified in the interface
specification, section 2.

.. table:: Resets

   ==============  =========  ====================================
   Port            Domain     Minimum length
   ==============  =========  ====================================
   ``rst_n``       main       64 ``clk`` cycles
   ``ring_rst_n``  ring       8 ``ring_clk`` cycles
   ==============  =========  ====================================

4. Port timing
==============

The header and verdict lanes have 356 ps of outside delay in the base
revision and 445 ps in revision B, against the mean clock arrival at the
block's lane registers. Every lane bit passes through one buffer at the edge
and then straight to or from a register. In revision B, pipe 3's verdict
lane runs 105 to 187 um from its buffers to the east edge on M6. The ring
ports have 2.0 ns against ``ring_clk``. Every other port has 40% of its
clock's period outside.

Drivers are taken as ``BUFx4_ASAP7_75t_R`` and loads as 5 fF on every port.

5. Power
========

The block is fed on M9 from the chip's bumps. M8 carries the block's own
straps, and M1 to M7 are the block's. Static IR drop is at most 3% per rail
within the block, counting 3 mW for each of its 19 memories. Because the
drops of the levels add, the 3% is divided between them as below.

.. table:: IR drop per level (release 1.4, runs P27 and T30)

   ============  ==========  ==========
   Level         Share       Measured
   ============  ==========  ==========
   ``tiv_pipe``  1.0%        0.37%
   ``tiv``       2.0%        1.73%
   Total         3.0%        2.10%
   ============  ==========  ==========

The partition's power in release 1.1 is that of its own bench, which
drives a header every cycle (40.4 mW at TT against 28.2 mW on the top's
bench in release 1.0); release 1.0 measured 0.30% and 1.52%.

The partition's drop is taken from the landings of the top's via stacks on
its M5 straps, so the two figures add without overlap.

6. Test
=======

Every flop is a scan flop. The main domain has four chains and the ring
domain one, shifted at 100 MHz with ``scan_en`` high. Chain *c* (0 to 3)
passes through chain *c* of each partition in turn, pipe 0 first, and then
through the top's own main-domain flops. The chains are the same in both
revisions.

.. table:: Scan chains

   =====  ======  ==============  ===============  =====  =========
   Chain  Domain  Input           Output           Flops  Polarity
   =====  ======  ==============  ===============  =====  =========
   0      main    ``scan_in[0]``  ``scan_out[0]``  7,992  same
   1      main    ``scan_in[1]``  ``scan_out[1]``  7,993  inverting
   2      main    ``scan_in[2]``  ``scan_out[2]``  7,993  inverting
   3      main    ``scan_in[3]``  ``scan_out[3]``  7,993  inverting
   4      ring    ``scan_in[4]``  ``scan_out[4]``  164    same
   =====  ======  ==============  ===============  =====  =========

An inverting chain gives out the complement of the bit shifted in, because
its flops are stitched from their inverted outputs and the number of
inversions along it is odd.

The shift constraints hold the scan flops' ``SE`` pins at 1 rather than
the ``scan_en`` port. A chip's own shift constraints should do the same:
with the port held, the clock gates' test enable is held too, and the
stock OpenSTA timer then drops the gates' rising arc, which leaves the
registers behind the 188 gates without a shift clock. The port is timed
to the gates' test enables in shift, from the mean register clock arrival.

7. Views and hand-off
=====================

``make handoff`` collects the release's levels under ``build/handoff``,
one folder for each sign-off configuration that it delivers. Every folder
holds revision 1 of the fixed martian ranges (``INFO[23:16]`` reads 1).

.. table:: Hand-off folders

   ===================  ==========  =================================================
   Folder               Design      Content
   ===================  ==========  =================================================
   ``tiv_pipe_eco1``    tiv_pipe    partition after the fixed-range ECO
   ``tiv_eco1``         tiv         top of the base revision, with that partition
   ``tiv_revb_eco1``    tiv         top of revision B, with that partition
   ===================  ==========  =================================================

Each folder holds the files below, named after its design, and a
``SHA256SUMS``.

.. table:: Hand-off files of a level

   ======================================  ===============================================
   File                                    Content
   ======================================  ===============================================
   ``NAME.gds``                            layout with the cells' and partitions' layouts
                                           merged in, memories as black boxes
   ``NAME.lef``                            abstract, pins and obstructions
   ``NAME_slow.lib``                       timing model at SS
   ``NAME_typical.lib``                    timing model at TT
   ``NAME_fast.lib``                       timing model at FF
   ``NAME.v``                              final netlist
   ``NAME.spef``                           parasitics extracted from the routed layout
   ``NAME_func.sdc``, ``NAME_shift.sdc``   constraints of the functional and scan
                                           shift modes; revision B's top adds
                                           ``tiv_revb_func.sdc``, which reads
                                           ``tiv_func.sdc`` and sets the lanes to
                                           445 ps
   ``drivers.sdc``                         port drivers, sourced by both
   ``NAME.odb``, ``NAME.def``              routed database and its DEF
   ======================================  ===============================================

The fixed-range ECO changes the partition on metal alone, so the tops'
databases, DEFs, netlists and parasitics are those of the base revision
and of revision B. Their GDS is merged again with the changed partition,
and their timing models are written again from the changed partition's
models. The partition's abstract is equal to the base's.

``make handoff`` builds both levels, revision B and the fixed-range ECO,
writes the tops' views, collects the folders and runs ``make
handoff-check``. The check fails unless every folder's GDS and DEF are
the files that its sign-off configuration reads, each top's partition is
the hand-off's partition folder and the partition sign-off that the top
reads, and every configuration is built at revision 1.

Each corner's timing model is written in a session of its own, from the
routed database and its SPEF. With several corners loaded in one session,
the fast model was given the slow clock-to-output times, which would hide
hold misses at the chip. The models are written from the functional
constraints without ``drivers.sdc``, because the model would otherwise
count the port driver into every arc. The top's models take the
partitions' models of the same corner, so paths inside a partition are in
the top's arcs. The model leaves out path exceptions, which can only make
it tighter.

The constraints place the port delays with a procedure of the sign-off
command (``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``), which must be
at hand wherever they are read.

8. Spare cells
==============

Each level carries spare cells for later changes in metal alone: clusters
named ``spare_c*`` that can hold a cone of about 50 gates, and smaller
ones named ``spare_g*`` beside any register. Their inputs are held low by
the tie cell of their cluster, and their gates are ``dont_touch``. The
flops (``spare_c*_DFFHQNx1_0``) are clocked and outside the scan chains.
A chip-level tool must not remove them as unloaded logic.

9. Estimates
============

Some figures rest on models that are not characterized, and are estimates.

* The memories (``fakeram_256x128``) have a typical timing view only. It
  serves every corner with a 10% derate, so every slack on a path into or
  out of a memory, and the timing models' arcs through such paths, are
  estimates.
* Memory power is taken as 3 mW a macro, not from a model, so the power of
  both levels and the IR drop of section 5 are estimates.

10. Software
============

Software must wait for the clearing after a main reset (``CAP_STATUS`` bit
16 low) before it loads bindings, and must load the four ways of every pipe
before it sets the anti-spoof enable.
A binding write replaces both bindings of a word, so software keeps the
other binding by reading the word back first.

Software reads ``INFO[23:16]`` of each pipe to learn which table of fixed
martian ranges the pipe applies: 0 for the base partition, 1 after the
fixed-range ECO.
