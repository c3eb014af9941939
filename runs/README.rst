..
   ==========================================================================
   README.rst : table of layout runs
   ==========================================================================

===========
Layout runs
===========

1. Table
========

Each run that reached a stage of the layout is listed below, newest last.
Slacks are setup at SS with ideal clocks until the clock tree exists, in
ps, and the flow's final report at SS (setup) and FF (hold) once routed.
Hold is not timed before the clock tree. Overflow is the share of global
routing edges over capacity, or a count of edges short of tracks (e)
after global routing repair. DRC counts the router's violations. Cells
exclude taps, fill and macros. A record of each run that decided something
is beside this file.

.. table:: Runs

   =======  ========  ======================================  =======  ==========  ======  ========  =====  ======  ========================
   Run      Level     Change                                  Stage    WNS         TNS     Hold      Ovfl   DRC     Cells, area (um2)
   =======  ========  ======================================  =======  ==========  ======  ========  =====  ======  ========================
   P1       tiv_pipe  first placement, 8+2 prefixes           place    +13.1       0       n/a       8%     n/a     21,417, 8,254 synth
   T1       tiv       first placement of the top              place    +15.8       0       n/a       n/a    n/a     40,693
   P2       tiv_pipe  16+4 prefixes                           place    -17.6       -31     n/a       n/a    n/a     25,403
   P3       tiv_pipe  maintenance bus registered at the pins  place    +18.5       0       n/a       n/a    n/a     25,403, 9,674 placed
   T2       tiv       top RTL with review answers             place    -46.6       -1,339  n/a       n/a    n/a     about 42,900
   T3       tiv       bucket take selects registered sums     place    -14.8       -44     n/a       n/a    n/a     42,934, 85,011 placed
   P4       tiv_pipe  first route, GDS and views              GDS      -0.9        -1      +4.3      30 e   0       28,738, 10,074
   T4       tiv       first route with the clock trunk        GDS      +9.6        0       +5.2      1 e    0       55,643, 86,248
   P5       tiv_pipe  port references per corner, Vt swap     GDS      -0.6        -1      +1.4      3 e    0       28,793, 10,025
   T5       tiv       band via stacks, cut pitch, scan ports  GDS      +28.2       0       +5.0      1 e    0       53,587, 86,078
   T6       tiv       LVT capture-bus repeaters               GDS      +22.1       0       +5.4      47 e   0       53,457, 86,096
   T7       tiv       M9 every 20 um, three-row via stacks    GDS      +26.2       0       +5.1      1 e    0       51,091, 85,882
   T8       tiv       M9 every 10 um, four-row via stacks     GDS      +30.6       0       +5.1      7 e    0       52,999, 86,063
   T9       tiv       M8 straps paired at partition midlines  GDS      +11.3       0       +5.2      0 e    0       54,384, 86,111
   P6       tiv_pipe  delay cells for hold repair             GDS      +2.3        0       +2.7      0 e    0       28,136
   P7       tiv_pipe  P6, missed ends only on global route    GDS      +3.6        0       +4.3      0 e    0       27,155
   P8       tiv_pipe  P7, missed ends only behind the tree    GDS      +5.2        0       +4.2      0 e    0       26,880
   P9       tiv_pipe  P8, no hold repair on global routes     GDS      +5.5        0       +4.5      0 e    0       26,797
   P10      tiv_pipe  P9, routed repair hold margin 8 ps      GDS      +2.6        0       +7.2      0 e    0       27,034
   P11      tiv_pipe  P10, Vt swaps down to 5 ps              GDS      +5.6        0       +5.9      0 e    0       27,034
   P12      tiv_pipe  P10, SLVT delay cells, stopped          route    -6.2        n/a     -6.9      0 e    n/a     n/a
   P13      tiv_pipe  P10, Vt swaps down to 6.5 ps, kept      GDS      +5.6        0       +6.8      0 e    0       27,034
   P14      tiv_pipe  P10, input port buffers swapped         GDS      +2.6        0       +7.2      0 e    0       27,034
   T10      tiv       T14, partition clocks 2 buffers later   GDS      +41.7       0       +4.9      0 e    0       45,432
   T11      tiv       T14, delay cells, missed ends only      GDS      +22.1       0       +5.4      0 e    0       44,996
   T12      tiv       T11, partition clocks 1 buffer later    GDS      +34.6       0       +5.0      0 e    0       45,303
   T13      tiv       T11, no hold repair on global routes    GDS      +21.9       0       +5.1      0 e    0       44,203
   T14      tiv       T8, crosstalk cures off                 GDS      +28.8       0       +5.1      0 e    0       46,121
   T15      tiv       T13 on the views of P9                  GDS      +43.7       0       +5.0      0 e    0       45,020
   T16      tiv       T15, hold margin 8 ps, views of P10     GDS      +20.3       0       +7.5      0 e    0       45,351
   T17      tiv       T16, swaps to 6.5 ps, P13 views, kept   GDS      +31.3       0       +7.9      0 e    0       44,874
   P15      tiv_pipe  release 1.0 build, clean checkout       GDS      +5.6        0       +6.8      9 e    0       27,034, 9,859
   T18      tiv       release 1.0 build, paired M8 and P13    GDS      +21.0       0       +7.8      22 e   0       45,305, 85,194
   E1       tiv_pipe  ECO, gates to nearest spares, stopped   route    n/a         n/a     n/a       n/a    73      95 spares wired
   E2       tiv_pipe  E1, buffered copies of the registers    GDS      -380.4      -2,431  -11.8     n/a    0       95 spares wired
   E3       tiv_pipe  cone clusters of 70 within 40 um        glob.    -204.3      n/a     n/a       n/a    n/a     109 spares wired
   E4       tiv_pipe  E3 with join clusters within 20 um      GDS      -21.5       -166    +7.7      n/a    0       109 spares wired
   E5       tiv_pipe  E4, readers beside their registers      GDS      +4.2        0       +5.1      n/a    0       109 spares wired
   P16      tiv_pipe  spares, decap, minimum budgets          GDS      +6.6        0       +7.8      0 e    0       29,940
   T19      tiv       spares and decap, views of P16          GDS      +29.6       0       +8.0      0 e    0       48,042
   B2       tiv       revision B on T19                       GDS      +28.0       0       +7.7      n/a    0       344 resized
   E6       tiv_pipe  fixed-range ECO on P16                  GDS      -25.4       -64     +7.8      n/a    0       109 spares wired
   B1       tiv       revision-B ECO on T18                   GDS      +21.0       0       +7.6      0 e    0       45,305, 85,259
   T20      tiv       narrow M8 pairs, 5-row stacks, on P16   GDS      +48.9       0       +8.1      n/a    0       ir 1.73%
   B3       tiv       revision B on T20, lane guides moved    GDS      n/a         n/a     n/a       n/a    0       7 guides
   E7       tiv_pipe  ECO, inverter pairs, BUFx4 over 90 um   GDS      +6.7        0       +7.8      n/a    0       27 pairs, 7 buffers
   E8       tiv_pipe  E7, BUFx4 over 125 um                   GDS      +6.7        0       +7.4      n/a    0       27 pairs, 1 buffer
   E9       tiv_pipe  E7, BUFx4 over 250 ps of slew           GDS      +6.7        0       +7.4      n/a    0       27 pairs, 18 buffers
   E10      tiv_pipe  E9, second inverter midway, stopped     glob.    -253.6      n/a     n/a       n/a    n/a     27 pairs, 20 buffers
   E11      tiv_pipe  E9, lower targets, buffer reach caps    glob.    -47.7       n/a     n/a       n/a    n/a     10 to 14 buffers
   P17      tiv_pipe  BUFx4 in join clusters, not kept        GDS      +1.1        0       +7.8      n/a    0       rst_n unbuffered
   T21      tiv       T20's inputs built again                GDS      +28.1       0       +8.0      n/a    0       n/a
   B4       tiv       revision B on T21                       route    n/a         n/a     n/a       n/a    n/a     1,412 shorts at extraction
   B5       tiv       B4, revision repair margin 0 ps         GDS      n/a         n/a     n/a       n/a    0       0 nets resized
   E12      tiv_pipe  E9 on the working base of T21           GDS      +6.7        0       +7.4      n/a    0       27 pairs, 18 buffers
   P18      tiv_pipe  release 1.1 build, clean checkout       GDS      +6.6        0       +7.8      9 e    0       29,940, as P16
   T22      tiv       release 1.1 build, clean checkout       GDS      +48.9       0       +8.1      4 e    0       47,602
   B6       tiv       release 1.1 build, revision B on T22    GDS      +27.6       0       +6.8      n/a    0       344 resized, 7 guides
   E13      tiv_pipe  release 1.1 build, ECO on P18           GDS      +6.7        0       +7.4      n/a    0       181 spares wired
   E14      tiv_pipe  route capacity cut by clock wires       GDS      n/a         n/a     n/a       n/a    n/a     latency 16.55 ps
   E15      tiv_pipe  new nets on M2 and M3                   GDS      +6.5        0       +6.2      n/a    0       latency 1.89 ps
   E16      tiv_pipe  spacing rule on new nets, stopped       route    n/a         n/a     n/a       n/a    n/a     -2.7 ps at glob.
   E17      tiv_pipe  blocked tracks and reroutes, stopped    route    n/a         n/a     n/a       n/a    n/a     70 nets left
   E18      tiv_pipe  reroute rounds on M2 and M3, stopped    route    n/a         n/a     n/a       n/a    n/a     104 nets left
   E19      tiv_pipe  tracks beside clock wires blocked       GDS      n/a         n/a     n/a       n/a    n/a     latency 51.40 ps
   E20      tiv_pipe  E19, line ends kept clear               GDS      n/a         n/a     n/a       n/a    n/a     latency 36.00 ps
   E21      tiv_pipe  E20, clock wires fixed while routing    GDS      +7.1        0       +7.8      n/a    0       latency 0.22 ps
   P19      tiv_pipe  release 1.1 build of 9c3c69d            GDS      +6.6        0       +7.8      9 e    0       29,940, as P18
   T23      tiv       release 1.1 build of 9c3c69d            GDS      +48.9       0       +8.1      4 e    0       47,602, as T22
   B7       tiv       release 1.1 build, revision B on T23    GDS      +27.6       0       +6.8      n/a    0       as B6
   E22      tiv_pipe  release 1.1 build, ECO on P19           GDS      +7.1        0       +7.8      n/a    0       as E21, latency 0.22 ps
   D1       both      P19 and T23 again from scratch          glob.    +44.8       0       n/a       n/a    n/a     as T23, byte for byte
   D2       both      D1 again, side by side with it          glob.    +44.8       0       n/a       n/a    n/a     as D1
   D3       both      D1 again, side by side with it          glob.    +44.8       0       n/a       n/a    n/a     as D1
   P20      tiv_pipe  shift constraints on the scan flops     GDS      +6.6        0       +7.8      9 e    0       as P19
   T24      tiv       shift constraints, views of P20         GDS      +48.9       0       +8.1      4 e    0       as T23
   B8       tiv       revision B on T24                       GDS      +27.6       0       +6.8      n/a    0       as B7
   E23      tiv_pipe  ECO on P20                              GDS      +7.1        0       +7.8      n/a    0       as E22
   P21      tiv_pipe  release 1.2 build of 6459c21            GDS      +6.6        0       +7.8      9 e    0       as P20
   T25      tiv       release 1.2 build of 6459c21            GDS      +48.9       0       +8.1      4 e    0       as T24
   B9       tiv       release 1.2 build, revision B on T25    GDS      +27.6       0       +6.8      n/a    0       as B8
   E24      tiv_pipe  release 1.2 build, ECO on P21           GDS      +7.1        0       +7.8      n/a    0       as E23
   P22      tiv_pipe  crosstalk cures on                      GDS      +6.6        0       +7.8      9 e    0       29,940, as P23
   P23      tiv_pipe  P22 with the cures off, on 3b1156f      GDS      +6.6        0       +7.8      9 e    0       29,940
   T26      tiv       views of P22                            GDS      +48.9       0       +8.1      4 e    0       as T25
   B10      tiv       revision B on T26                       GDS      +27.6       0       +6.8      n/a    0       as B9
   E25      tiv_pipe  ECO on P22, cures on                    GDS      +7.1        0       +7.8      n/a    0       as E26
   E26      tiv_pipe  ECO on P23, cures off                   GDS      +7.1        0       +7.8      n/a    0       latency 0.22 ps
   P24      tiv_pipe  release 1.3 build of edabbd0            GDS      +6.6        0       +7.8      9 e    0       as P22
   T27      tiv       release 1.3 build of edabbd0            GDS      +48.9       0       +8.1      4 e    0       as T26
   B11      tiv       release 1.3 build, revision B on T27    GDS      +27.6       0       +6.8      n/a    0       as B10
   E27      tiv_pipe  release 1.3 build, ECO on P24           GDS      +7.1        0       +7.8      n/a    0       as E25
   P25      tiv_pipe  build of aa0f321, stopped in the ECO    GDS      n/a         n/a     n/a       n/a    n/a     reports not read
   T28      tiv       ring crossing mended, aa0f321           GDS      +23.1       0       +8.1      n/a    n/a     105,200 instances
   B12      tiv       revision B on T28                       GDS      +22.1       0       +7.8      n/a    n/a     344 resized, 2 guides
   P26      tiv_pipe  clean build of d9bd9ba, stopped         GDS      +6.6        0       +7.8      9 e    0       as P24, byte for byte
   T29      tiv       clean build of d9bd9ba, stopped         GDS      +23.1       0       +8.1      2 e    0       47,123
   B13      tiv       revision B on T29                       GDS      +22.1       0       +7.8      n/a    0       as B12
   E28      tiv_pipe  ECO on P26                              GDS      +7.1        0       +7.8      n/a    0       as E27, byte for byte
   P27      tiv_pipe  release 1.4 build of d200036            GDS      +6.6        0       +7.8      9 e    0       as P24, byte for byte
   T30      tiv       release 1.4 build of d200036            GDS      +23.1       0       +8.1      2 e    0       as T29, byte for byte
   B14      tiv       release 1.4 build, revision B on T30    GDS      +22.1       0       +7.8      n/a    0       as B13, byte for byte
   E29      tiv_pipe  release 1.4 build, ECO on P27           GDS      +7.1        0       +7.8      n/a    0       as E27, byte for byte
   =======  ========  ======================================  =======  ==========  ======  ========  =====  ======  ========================

2. Records
==========

The records are ``flow-power-grid.rst`` (the partition's grid),
``flow-scan-enable.rst`` (timing of the scan enable),
``flow-partition-place.rst`` (run P1), ``flow-top-place.rst`` (run T1),
``flow-partition-route.rst`` (run P4), ``flow-top-route.rst`` (run T4),
``flow-closure.rst`` (runs P5 and T5 to T8, with sign-off's figures
beside the flow's), ``flow-ir-margin.rst`` (run T9), ``flow-cell-sources.rst`` (runs P6 to
P14 and T10 to T17, on the grid of T8) and
``own-checks-routed.rst`` (the project's own checks).
``signoff-tiv_pipe.txt``, ``signoff-tiv.txt``, ``signoff-tiv_pipe_revb.txt``
and ``signoff-tiv_revb.txt`` hold the console output of the whole sign-off
run of each configuration on the release build (P15, T18 and B1, commit
d43193e), ``signoff-release.txt`` the verdicts of ``signoff run --release``
on the same build, and ``own-checks-release.rst`` the project's own checks
on it. ``release-1-1.rst`` records the clean build of release 1.1 (runs
P19, T23, B7 and E22, commit 9c3c69d), its sign-off, its release bars
at all seven configurations and its further drc seeds, the build of
7d7b3ee (P18, T22, B6 and E13), and the earlier
build of 52c0b91 (P16, T19, B2 and E6), with the verdict lines of each
configuration in ``release-1-1-signoff.txt``, and
``eco-fixed-ranges.rst`` the runs of the fixed-range ECO (E1 to E5, on
working builds of the new base before P16) that led to E6, E7 to E12
after it, and E14 to E21 on the views' clock latency. ``flow-ir-margin.rst`` also records T20, and ``revision-b.rst``
B2 to B5. ``shift-timing.rst`` records the scan shift constraints of
release 1.2 on runs P20, T24, B8 and E23, whose layouts equal those of
P19, T23, B7 and E22 byte for byte, and the cause of the difference
between T20 and T21, with the repeat builds D1 to D3 (section 4; each
level's WNS here is the top's at global route). ``release-1-2.rst`` records the clean build of
release 1.2 (runs P21, T25, B9 and E24, commit 6459c21) and its sign-off,
with the verdict lines in ``release-1-2-signoff.txt``.
``release-1-3.rst`` records the partition with and without the router's
crosstalk cures (P22, P23, E25, E26), the hand-off of the ECO's levels
on T26 and B10, and the clean build of release 1.3 (runs P24, T27, B11
and E27, commit edabbd0) and its sign-off, with the verdict lines in
``release-1-3-signoff.txt``.
``release-1-4.rst`` records the top laid out again with the ring
crossing's mend (P25 to P27, T28 to T30, B12 to B14, E28 and E29), the
sign-off figures written again from the build of d9bd9ba, and the clean
build of release 1.4 (runs P27, T30, B14 and E29, commit d200036) and
its sign-off, with the verdict lines in ``release-1-4-signoff.txt``.
Runs P2, P3, T2 and T3 are described in their commit messages and below.

P2 and P3. With 16 IPv4 and 4 IPv6 prefixes the partition placed 25,403
cells, nearest to the planned 26,000 within the allowed range. Its worst
path then ran from ``mnt_data`` (700 ps of input delay) through the
select of the slot data register (-17.6 ps). The maintenance bus now goes
straight into plain registers, which gave +18.5 ps and TNS 0.

T2 and T3. The top's worst path ran from the capture registers through the
reason decode, the pass lookup, the arbiter and the winner's take into the
24-bit select of each bucket (-46.6 ps). Both next bucket values are now
registered, and the registered take selects one of them in the next cycle.
The worst path is then the 24-bit add of a loss counter (-14.8 ps).
