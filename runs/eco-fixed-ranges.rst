..
   ==========================================================================
   eco-fixed-ranges.rst : runs of the fixed-range ECO on the partition
   ==========================================================================

=====================================
Fixed-range ECO of the partition
=====================================

The ECO wires revision 1 of the fixed martian ranges (109 gates after
mapping onto the spare types) onto the spare cells of the routed partition
(plan, section 12). Runs E1 to E8 were made on working builds of the new
base while the spare set and the script took their form. Each run below is
judged on the flow's own timing after extraction, at SS for setup and FF
for hold, and on the router's violations.

1. Runs
=======

The table lists each run with the change that it tried and what it gave.

.. table:: ECO runs

   ====  ==========================================  =========  =========  ========  ==========  =============
   Run   Change                                      Changed    Partition  Router    Nets moved  Clock nets
                                                     paths, SS  WNS, SS              by router   moved
   ====  ==========================================  =========  =========  ========  ==========  =============
   E1    16 clusters of 24 within 30 um, each gate   stopped    n/a        73 left   n/a         n/a
         to the nearest spare of its type                                  after 21
                                                                           min
   E2    E1, inputs from the register tree's         -380.4     -380.4     0, in     1,685       11
         nearest buffered copy                                             21 min
   E3    12 cone clusters of 70 within 40 um, each   -204.3     n/a        0         n/a         n/a
         cone in one cluster                         (global
                                                     route)
   E4    E3 with 29 join clusters within 20 um for   +20.8      -21.5      0, in     832         7
         the OR into each old D input                                      22 s
   E5    E4, gates that read registers beside them   +52.7      +4.2       0         904         4
         from the copy nearest each with 80 ps of
         slack, cone clusters ranked by distance
   ====  ==========================================  =========  =========  ========  ==========  =============

2. Causes and fixes
===================

E1 took gates one by one from the nearest cluster of their type. A cone of
this change holds about 50 gates, and a cluster held only four or five of
each type, so a cone spread over up to eight clusters with wires of 60 to
165 um between its gates. The router then had to move nets in the dense
header rows and did not converge.

In E2 the worst path was the old D input of ``source_hits_r3[20]``: the
OR of the new term had been put in the cone's cluster, 60 um away, which
added about 300 ps to a path that kept 95 ps in the base. The register
nets that the patch reads also gained long branches from x1 scan flops,
which slowed the base's checksum paths by about 100 ps.

E3 put each cone in one cluster of 70 spares, which brought the inner
wires under 5 um and the router's run from 21 minutes to 22 seconds. E4
added the join clusters, so that the OR sits beside its register. The
changed paths then met timing, but the base's checksum paths from
``header_r2`` missed by up to 21.5 ps, because the cone's first gates read
the registers from the cone's cluster.

In E5 the gates that read only registers are placed beside them, in the
nearest cluster of either tier, and each of their pins reads the copy of
the register's tree (through buffers and inverter pairs) nearest it whose
paths keep 80 ps at SS. The partition's worst setup stayed that of the
base, and the clock pin's tree latency in each view moved by at most
0.36 ps.

3. Base changes made alongside
==============================

The base's routed repair aimed at 8 and 10 ps of setup margin; it now aims
at 30 ps, so that the paths that an ECO loads start with some room. The
clock tree's cluster diameter went from 20 to 15 um after the base with
spares measured 41.0 ps of skew over every sink against the partition's
40 ps, and 29.6 ps after the change.

4. Release base and later attempts
==================================

On the release base (P16, with the narrower clock clusters) the script of
E5 picked a copy six inverters deep for one read, and the source cone
missed by 255 ps at global route. Counting each copy's lateness after the
register's output fixed that. E6, the release run, then met the changed
paths but left the base's checksum paths 25.4 ps short by the flow's
timing and 7.0 ps short at sign-off, with one slew of 0.355 ns on the
134 um wire from a reader in cluster c6 to the cone in c11.

Two further attempts were judged at global route and not kept. A cost
that weighs the load that a branch adds against the copy's slack chose
the register's own QN for all but one read and left -56.2 ps. A spare
BUFx4 at the head of every new net over 60 um, with a heavier cost on weak
drivers, left the source cone at -208.9 ps. The next step is a repair
stage that buffers long ECO nets from the spares and moves the reads that
slow a base path to another copy, judged on the extracted result.

5. Isolated reads and buffered nets (E7 to E12)
===============================================

E7 to E11 ran on working builds of the release base (the partition of P16,
rebuilt to the same DEF) with the flow's timing after extraction; E8 was
also signed off with ``--out`` of its own.

The cause of E6's miss was the length of the branches, not the choice of
copy. The worst path's register, ``header_r2[293]``, kept 86.4 ps through
its QN in the base; the OR4 that read it and two other registers took a
spare in cone cluster c5, 58 um away, and the register's QN then drove
14.4 fF with 181 ps of slew, 112 ps slower. The four reads that missed had
lost 101 to 112 ps each in the same way.

.. table:: Isolated reads and buffered nets

   ====  =========================================  =========  =========  ==========  ========  ==========
   Run   Change                                     Changed    Partition  Worst slew  Router    Views'
                                                    paths, SS  WNS, SS    of a new    left      clock
                                                                          net, SS               latency
   ====  =========================================  =========  =========  ==========  ========  ==========
   E7    copies read through a pair of spare        met        +6.7       n/a         0         2.03 ps
         inverters where the readers would take
         more than the slack less 35 ps (27
         pairs); a BUFx4 on new nets over 90 um
         (7)
   E8    E7 with the BUFx4 on nets over 125 um (1)  +55.1,     +6.7       361.7 ps;   0         2.19 ps
                                                    +38.3,     (sign-off  sign-off
                                                    +83.9      +6.4)      0.333 ns,
                                                                          3 pins
                                                                          over
   E9    a BUFx4 on each new net over 250 ps of     met        +6.7       337.3 ps    0         2.36 ps
         slew on its global route (18)
   E10   E9, the second inverter of each pair at    -253.6     n/a        n/a         n/a       n/a
         the midpoint towards the readers           (global
                                                    route),
                                                    stopped
   E11   targets of 220 and 230 ps, each buffer     -47.7      n/a        364 to      n/a       n/a
         within 30, 50 or 80 um of the driver       (global               372 ps
                                                    route)                (global
                                                                          route)
   ====  =========================================  =========  =========  ==========  ========  ==========

The pairs hold the base's paths: from E7 on, the partition's worst setup
is the base's own path from ``mnt_data`` (+6.7 ps by the flow, +6.4 ps at
sign-off in E8, where slack passes). What is left is slew on the wires
that an x1 cell drives to a cone cluster, up to about 120 um with detours.
The 24 BUFx4 of the cone clusters run out near the header registers:
lower targets, or a cap on the buffer's distance from the driver, left
more nets unbuffered or sent them to buffers far away. E9's rule, at 250
ps, is kept.

A base with a BUFx4 in every join cluster as well was built once and not
kept: the partition's rebuilt placement lost the buffer between ``rst_n``
and its register (sign-off's port_buffers check fails), and revision B's
legalization found no room for 4 um2 of its hold buffers on the top built
from it.

In every run the views' clock latency moved by 2.0 to 2.4 ps against the
plan's 0.8 ps. The latest sinks are the stage-4 registers under
``clknet_0__06512_``, a root net on M4 and M5, which gains 1.2 fF: 0.7 fF
of coupling to three of the new nets (E8: ``eco1_read23``, ``eco1_read2``,
``eco1_read22``) and the rest from neighbours that the router moved. The
new nets must cross the header region, where the stage clocks' roots run,
to reach the cone clusters.

6. The views' clock latency (E14 to E21)
========================================

Runs E14 to E21 tried to keep the ECO's wires off the clock tree, so that
the clock pin's tree latency in the views stays within the plan's 0.8 ps
(section 12.3). Each ran the ECO of E13 on the release build's partition
(P18), changed only as the table says, to the views or until it was
stopped. E21 is kept.

.. table:: Attempts on the views' clock latency

   ====  ===========================================  ===============  ================================
   Run   Change                                       Latency, SS      What happened
   ====  ===========================================  ===============  ================================
   E13   none (release build)                         2.36 ps          new and moved nets beside
                                                                       ``clknet_0__06512_``: 2.9 fF
   E14   global-route capacity of M4 and M5 cut to    16.55 ps         the new nets' guides were
         nothing within 0.3 um of the tree's upper                     unchanged (91 guide boxes on a
         wires (1,885 regions); with every clock                       clock wire's gcells, 83 in
         wire (4,414), stopped at global route                         E13); the global route's pass
                                                                       round the congestion moved
                                                                       ``clknet_2_4__f__06509_``
                                                                       (+11.7 fF)
   E15   new nets routed on M2 and M3 only            1.89 ps (TT      changed paths +57.1, +43.3,
                                                      1.70, FF 1.57)   +86.3 ps at SS; the rest is
                                                                       nets that the router moved:
                                                                       ``_08941_`` adds 1.62 fF to
                                                                       ``clknet_0__06512_`` and 1.50 fF
                                                                       to ``clknet_4_11__f_clk``
   E16   a rule of four times the spacing on M4 and   n/a, stopped     global route -2.7 ps to
         M5 for the new nets; for every routed net                     ``source_hits_r3[20]``, router
                                                                       held at 16 violations; for
                                                                       every routed net -260.6 ps and
                                                                       23 buffers
   E17   after the route, the tracks that a net held  n/a, stopped     107 nets over 375 um beside
         within 2 tracks of a clock wire are                           clock wires; at 3 tracks 134,
         blocked and the net routed again, up to 4                     82 and 70 nets in three rounds
         rounds
   E18   after the route, each net newly beside a     n/a, stopped     215 then 263 nets; without
         clock wire routed again on M2 and M3 (with                    E15's rule 252, 256 and 334
         E15's rule); upper wires only, by length                      nets and 12,743 violations in
         against the base                                              the fourth route; upper wires
                                                                       only 115 then 104 nets
   E19   before the detailed route, every free        51.40 ps         router clean, but it took up
         stretch within 2 tracks of the tree's upper                   ``clknet_0_clk`` (82.5 to
         wires on M4 and M5 blocked (7,778                             117.9 um) and
         stretches, 11,779 um), the blocks taken                       ``clknet_2_4__f__06509_`` (120.4
         out after; the same with the base's clock                     to 154.6 um) and routed them
         wires kept free of blocks                                     round the blocks
   E20   E19 with the tracks beside each line end     36.00 ps at 1    at 1 track the router took up
         kept clear; at 1 and at 2 tracks             track; 2 tracks  ``clknet_0_clk`` again (82.5 to
                                                      failed           96.1 um); at 2 tracks it left
                                                                       19 violations and extraction
                                                                       refused the shorts
   E21   E20 at 2 tracks, with every clock net's      0.22 ps (TT      router clean; no clock net
         wire fixed while the ECO routes and given    0.19, FF 0.18)   rewired; changed paths +51.0,
         back its own wire type after                                  +45.6, +85.6 ps at SS;
                                                                       partition +7.1 ps setup (SS),
                                                                       +7.8 ps hold (FF)
   ====  ===========================================  ===============  ================================

The cause of the misses is the same in every run. The detailed route
takes up the wires of nets beside the ones that it routes, clock nets
among them, and lays them again where it finds room; the global route's
pass round the congestion that the new nets leave does the same. Moved
nets land beside clock wires as often as new ones (E15), rounds of
rerouting move more nets than they settle (E17, E18), and blocks that keep
the tracks beside the tree free make the router send a clock net that it
took up round them (E19, E20).

E21 takes the tree out of the routes' reach: every clock net's wire is
marked fixed while the ECO routes, so that neither route takes it up, and
the free stretches of the tracks within 2 tracks of the tree's upper wires
on M4 and M5 are blocked for the detailed route, leaving the tracks beside
each line end clear (9,482 stretches, 10,426 um). The router ends with no
violation, no clock net is rewired, and the views' clock latency moves by
0.22 ps at SS, 0.19 ps at TT and 0.18 ps at FF. The router moves more
signal nets than before (2,632 rewired, pins unchanged), and the changed
paths keep +51.0, +45.6 and +85.6 ps at SS. The release build of
``eco/fixed_ranges.tcl`` with E21 is recorded in ``release-1-1.rst``.
