..
   ==========================================================================
   release-1-1.rst : the clean builds of release 1.1 and their sign-off
   ==========================================================================

==========================
Release 1.1 build
==========================

One ``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of
commit 9c3c69d, with an empty build folder, in 2 h 25 min. It built the
partition (run P19, whose layout equals P16's and P18's byte for byte),
the top (T23), revision B on the top (B7) and the fixed-range ECO on the
partition (E22, whose figures equal run E21's), and ran the sign-off of all seven
configurations and the own checks of every level. Sections 1 to 4 give
that build. Sections 5 to 8 keep the record of the build of 7d7b3ee (P18,
T22, B6, E13), whose ECO moved the views' clock latency by 2.36 ps, and
sections 9 to 12 that of the earlier build of 52c0b91 (P16, T19, B2, E6).

1. Sign-off
===========

The verdict lines of each console are in ``release-1-1-signoff.txt``.
The lock check is not applicable in the clean checkout, which has no lock
beside it.

.. table:: Sign-off of the release 1.1 build of 9c3c69d

   ==================  ======================  =========================================
   Configuration       Verdict                 Worst setup (SS) and hold (FF)
   ==================  ======================  =========================================
   ``tiv_pipe``        SIGNOFF PASS, 27        +6.2 ps, +3.9 ps
   ``tiv_pipe_revb``   SIGNOFF PASS, 27        +6.2 ps, +3.9 ps
   ``tiv_pipe_eco1``   SIGNOFF PASS, 28        +6.4 ps, +4.2 ps
   ``tiv``             SIGNOFF PASS, 28        +53.9 ps, +3.1 ps
   ``tiv_eco1``        SIGNOFF PASS, 28        +53.9 ps, +3.1 ps
   ``tiv_revb``        SIGNOFF PASS, 29        +23.4 ps, +3.1 ps
   ``tiv_revb_eco1``   SIGNOFF PASS, 29        +23.0 ps, +3.1 ps
   ==================  ======================  =========================================

The tops' static drop is 1.73% on VDD (1.74% with the ECO's partition),
and the partition's 0.37%.

2. Fixed-range ECO
==================

The patch and its spares are E13's: 109 gates, 27 register copies read
through pairs of spare inverters, and 18 new nets buffered by the spare
BUFx4 nearest their drivers; 181 of the partition's 1,188 spares used
(48 each in c5 and c11) and 1,007 left. New in this build, every clock
net's wire (668 nets) is fixed while the ECO routes, and 9,482 free
stretches of the tracks within 2 tracks of the tree's upper wires on M4
and M5 (10,426 um) are blocked for the detailed route and taken out after
it (run E21). The router routed 332 nets and left no violation; 2,632
nets were wired differently with their pins unchanged, and no clock net.
The longest new wire is 182.5 um, to the loads of ``eco1_read20`` behind
its buffer. The partition's LEF equals the base's, byte for byte.

The views' clock latency moves by 0.22 ps at SS, 0.19 ps at TT and
0.18 ps at FF, within the plan's 0.8 ps; ``make eco1`` passes.

.. table:: Changed paths of the build of 9c3c69d, base before and ECO after (ps, the flow's timing)

   ===============================  ===========  ===========  ==========  ==========
   Endpoint                         Setup SS,    Setup SS,    Hold FF,    Hold FF,
                                    base         ECO          base        ECO
   ===============================  ===========  ===========  ==========  ==========
   ``source_hits_r3[20]``           +97.6        +51.0        +94.1       +102.2
   ``destination_hits_r3[20]``      +91.6        +45.6        +91.3       +100.0
   ``data[16]``                     +129.8       +85.6        +129.4      +94.1
   ===============================  ===========  ===========  ==========  ==========

The flow gives the partition +7.1 ps of setup at SS and +7.8 ps of hold
at FF after the ECO; sign-off gives +6.4 ps and +4.2 ps.

3. Own checks
=============

Every own check passes: 12 at ``tiv``, 4 at ``tiv_pipe_eco1``, 8 at
``tiv_eco1``, 9 at ``tiv_revb`` and 9 at ``tiv_revb_eco1``, 42 in all. The
base's figures are those of the build of 7d7b3ee (section 7), whose
layouts this build repeats; with the ECO's partition, flat timing gives
+17.4 ps of setup at SS and +7.7 ps of hold at FF (+15.1 ps and +7.4 ps
with E13's). ``make eco1`` passes, with the views' clock latency within
0.22 ps of the base's.

4. Release bars
===============

``signoff run --release`` ran on this build, each with its own
``--out``, while the build's own reports stayed in place for the tops'
levels check. All seven configurations give SIGNOFF PASS at the release
bars: ``tiv_pipe`` (28 checks), ``tiv_pipe_revb`` (28), ``tiv_pipe_eco1``
(29), ``tiv`` (29), ``tiv_eco1`` (29), ``tiv_revb`` (30) and
``tiv_revb_eco1`` (30). The partitions' runs took about half an hour
each. The four tops ran side by side at three jobs each and took 102 to
104 minutes each; their worst setup at SS and hold at FF are those of
the build's own runs (``tiv`` +53.9 ps, ``tiv_revb`` +23.4 ps,
``tiv_revb_eco1`` +23.0 ps, and +3.1 ps of hold). In that batch the run
of ``tiv_eco1`` lost its routing check: the kernel's out-of-memory killer
stopped one of the check's router processes (exit -9), with the four
tops' checks holding about 35 GB of the machine's 47 GB. That run is not
counted. ``tiv_eco1`` ran again with four jobs and the machine to itself,
apart from the drc seeds below, and gave SIGNOFF PASS in 80 minutes (29 checks, +53.9 ps of setup at SS
and +3.1 ps of hold at FF).

The drc check samples windows. On the ECO's partition each draw runs 42
of its 208 windows: seeds 2 and 3 found no violation (14,772 and 15,089
markers in rules that stock blocks break too, which the check does not
judge). On the top (``tiv``) each draw runs 205 of its 1,024 windows:
seeds 2 and 3 found no violation (91,542 and 91,617 such markers). The
draws overlap. Read from the window files that the check writes
(``scripts/drc_windows.py 13 16`` on the partition's three drc folders,
``64 16`` on the top's), the default draw and seeds 2 and 3 together
covered 94 of the partition's 208 windows (the seeds had 14 and 8 windows
in common with the default draw and 12 with each other) and 345 of the
top's 1,024 (123, 114 and 119 in common). The rest of each die has not been
through the deck. The script stops with exit 1 on a grid that leaves a
window without a vote (12 x 16 on the partition) and on a folder without
window files.

5. Build of 7d7b3ee: sign-off
=============================

The verdict lines of each console are in ``release-1-1-signoff.txt``.

.. table:: Sign-off of the release 1.1 build of 7d7b3ee

   ==================  ======================  =========================================
   Configuration       Verdict                 Worst setup (SS) and hold (FF)
   ==================  ======================  =========================================
   ``tiv_pipe``        SIGNOFF PASS, 27        +6.2 ps, +3.9 ps
   ``tiv_pipe_revb``   SIGNOFF PASS, 27        +6.2 ps, +3.9 ps
   ``tiv_pipe_eco1``   SIGNOFF PASS, 28        +6.0 ps, +4.1 ps
   ``tiv``             SIGNOFF PASS, 28        +53.9 ps, +3.1 ps
   ``tiv_eco1``        SIGNOFF PASS, 28        +53.9 ps, +3.1 ps
   ``tiv_revb``        SIGNOFF PASS, 29        +23.4 ps, +3.1 ps
   ``tiv_revb_eco1``   SIGNOFF PASS, 29        +23.3 ps, +3.1 ps
   ==================  ======================  =========================================

The lock check is not applicable in the clean checkout, which has no lock
beside it. The tops' static drop is 1.73% on VDD and 1.68% on VSS (1.74%
and 1.69% with the ECO's partition), and the partition's 0.37%.
``make signoff`` itself ends with a failure, because ``make eco1`` fails
its own check of the views (section 6).

6. Build of 7d7b3ee: fixed-range ECO
====================================

The patch is E6's, 109 gates. The script read 27 register copies through
pairs of spare inverters, where the patch's readers would have taken more
than the copy's slack less 35 ps, and buffered 18 new nets whose loads saw
more than 250 ps of slew at SS on their global routes with the spare
BUFx4 nearest their drivers. It used 181 of the partition's 1,188 spares
(136 from ten cone clusters, 48 each in c5 and c11, and 45 from fourteen
join clusters) and left 1,007. The longest new wire is 180.1 um, to the
loads of ``eco1_read20`` behind its buffer; the router routed 332 nets and
left no violation. Sign-off's frozen check found 0 changes of placement,
base layers, clock tree, ports, pins or outline, and equivalence holds
the layout to the changed RTL's netlist.

.. table:: Changed paths, base before and ECO after (ps, the flow's timing)

   ===============================  ===========  ===========  ==========  ==========
   Endpoint                         Setup SS,    Setup SS,    Hold FF,    Hold FF,
                                    base         ECO          base        ECO
   ===============================  ===========  ===========  ==========  ==========
   ``source_hits_r3[20]``           +97.6        +59.7        +94.1       +102.3
   ``destination_hits_r3[20]``      +91.6        +43.4        +91.3       +99.6
   ``data[16]``                     +129.8       +87.8        +129.4      +94.7
   ===============================  ===========  ===========  ==========  ==========

The views' check fails: the clock pin's tree latency moved by 2.36 ps at
SS, 2.05 ps at TT and 1.69 ps at FF against the plan's 0.8 ps. The latest
sinks are the stage-4 registers under ``clknet_0__06512_``, whose
extracted capacitance gains 2.9 fF of coupling to the ECO's new nets,
most of it to the far sides of the buffered ``eco1_read25`` to ``eco1_read27``. 7 of the
668 clock nets were wired differently by the router, with their pins
unchanged. Both tops pass sign-off with these views.

7. Build of 7d7b3ee: own checks
===============================

Every own check passes at every level. At the base: flat timing +24.0 ps
setup at SS and +7.7 ps hold at FF; with the ECO's partition +15.1 ps and
+7.4 ps; clock insertion and skew 469.3 ps and 44.1 ps flat at SS, 205.4 ps
and 29.6 ps inside a partition; the partition's minimum input budgets with
least margins of 9.0 ps on the header lanes and 19.1 ps on the
maintenance bus at FF; revision B's track check with 78.4% of the free M6
tracks over pipe 3 used and no lane wire below the band.
The summaries list 42 own checks over the five levels, and every one
passes.

8. Build of 7d7b3ee: release bars and drc seeds
===============================================

``signoff run --release`` ran on the same build, each with its own
``--out``, while the build's own reports stayed in place for the tops'
levels check. All seven configurations give SIGNOFF PASS at the release
bars: ``tiv_pipe`` (28 checks), ``tiv_pipe_revb`` (28), ``tiv_pipe_eco1``
(29), ``tiv`` (29), ``tiv_eco1`` (29), ``tiv_revb`` (30) and
``tiv_revb_eco1`` (30). The partitions' runs took about half an hour each;
the tops' took 75 to 98 minutes each, three or four side by side at three
or four jobs. Their worst setup at SS and hold at FF are those of the
build's own runs (``tiv`` and ``tiv_eco1`` +53.9 ps and +3.1 ps,
``tiv_revb`` +23.4 ps, ``tiv_revb_eco1`` +23.3 ps, and +3.1 ps of hold).
An earlier pair of runs at ``tiv`` and ``tiv_eco1``, stopped unfinished
after 20 passed checks, is not counted.

The drc check samples windows. On the ECO's partition the default draw
runs 42 of its 208 windows; seeds 2 and 3 ran 42 others each and found no
violation (14,715 and 15,057 markers in rules that stock blocks break
too, which the check does not judge). On the top (``tiv``) the default
draw runs 205 of its 1,024 windows; seeds 2 and 3 ran 205 others each and
found no violation (91,542 and 91,617 such markers).

9. Build of 52c0b91: sign-off
=============================

One ``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of
commit 52c0b91, with an empty build folder. It built the partition (run
P16), the top (T19), revision B on the top (B2) and the fixed-range ECO
on the partition (E6), and ran the sign-off of all seven configurations
and the own checks of every level.

The verdict of each configuration is given below; the consoles' verdict
lines are in ``release-1-1-signoff.txt``.

.. table:: Sign-off of the release 1.1 build

   ==================  ======================  =====================================================
   Configuration       Verdict                 Failed checks
   ==================  ======================  =====================================================
   ``tiv_pipe``        SIGNOFF PASS, 27        none
   ``tiv_pipe_revb``   SIGNOFF PASS, 27        none
   ``tiv_pipe_eco1``   SIGNOFF FAIL, 26        slack (-7.0 ps at SS), electrical (one slew)
   ``tiv``             SIGNOFF FAIL, 27        ir (2.18% VDD, 2.11% VSS)
   ``tiv_eco1``        SIGNOFF FAIL, 23        ir, slack (view's minimum period), levels, lvs, drc
   ``tiv_revb``        SIGNOFF FAIL, 28        ir (as ``tiv``)
   ``tiv_revb_eco1``   SIGNOFF FAIL, 24        ir, slack, levels, lvs, drc (as ``tiv_eco1``)
   ==================  ======================  =====================================================

The lock check is not applicable in the clean checkout, which has no lock
beside it; ``signoff lock`` passes in the working tree. ``--release`` was
not run on this build.

10. Build of 52c0b91: fixed-range ECO
=====================================

The patch has 109 gates, all on spares of the base: 32 INVx1, 24 AND4x1,
17 NAND2x1, 9 NOR2x1, 6 each of OAI22x1, NAND3x1 and NOR3x1, 5 OR4x1 and 4
AOI22x1. Of the partition's 1,135 spare gates, 109 were used and 1,026
are left: 84 from cone clusters (38 in c5, 39 in c11, 7 in four others,
732 left) and 25 from nine join clusters (294 left). The longest new wire
is 134.1 um, 251 nets were routed by the ECO, and sign-off counts 996
nets rerouted, with no cell added, removed, resized or moved and the
abstract equal to the base's. The router left no violation.

.. table:: Changed paths, base before and ECO after (ps, the flow's timing)

   ===============================  ===========  ===========  ==========  ==========
   Endpoint                         Setup SS,    Setup SS,    Hold FF,    Hold FF,
                                    base         ECO          base        ECO
   ===============================  ===========  ===========  ==========  ==========
   ``source_hits_r3[20]``           +97.6        +22.9        +94.1       +105.8
   ``destination_hits_r3[20]``      +91.6        +41.5        +91.3       +101.1
   ``data[16]``                     +129.8       +83.3        +129.4      +92.5
   ===============================  ===========  ===========  ==========  ==========

Sign-off of ``tiv_pipe_eco1`` finds setup at -7.0 ps at SS on one path of
the base, ``u_aligner.header_r2[293]`` to ``u_checks.rows_r3[0][5]``,
because a reader of the patch (``spare_c5_OR4x1_0``) hangs on that
register's QN net; the flow's timing gives -25.4 ps there. Its electrical
check finds a slew of 0.355 ns at SS on ``spare_c11_INVx1_0/A`` (limit
0.32 ns), at the end of the 134 um net from a reader in cluster c6 to the
cone in c11. IR drop is 0.38% as in the base, and the frozen, equivalence,
lvs, drc, bench, coverage, mutants and gate-level checks pass. The clock
pin's tree latency in the three views moved by at most 0.77 ps, and 6 of
the 668 clock nets were wired differently by the router, with their pins
unchanged.

11. Build of 52c0b91: top IR drop
=================================

The partition's own testbench drives a header every cycle through most of
its workload run, where the top's bench, which served the partition in
release 1.0, spends much of its run in set-up. The partition's power is
therefore 40.4 mW at TT (28.4 mW of cells and 12 mW for the four memories
at 3 mW each) against 28.2 mW in release 1.0, and the top counts each
copy at that figure. The top's grid is as in release 1.0, so its drop rose
from 1.52% to 2.18%. The drop inside a partition is 0.38%, so the block's
total of 2.56% is within the specification's 3%, but the top's 2% share is
not met.

12. Build of 52c0b91: other figures
===================================

The own checks pass at the base: scan shift, flat timing (+24.0 ps setup
at SS, +7.8 ps hold at FF), clock insertion and skew (481.4 ps and 49.8 ps
flat at SS, 205.9 ps and 29.6 ps inside a partition), Vt mix, floorplan
(54.6% placed), M6 tracks (77.0%) and the four-state check, and the new
minimum-budget check (least margin 7.5 ps on the header lanes at FF).
With the ECO's partition, flat timing gives -25.4 ps at SS on the same
checksum path in every copy (TNS -257.3 ps), and the other own checks of
``tiv_pipe_eco1``, ``tiv_eco1`` and ``tiv_revb_eco1`` pass, but revision
B's track check: the router left 2 M6 shapes of the moved lane below the
band over pipe 3, in revision B on this top (B2) as in ``tiv_revb_eco1``.

The tops' ECO configurations read a top GDS merged with the base
partition in this run, so their lvs and drc found the partition's layout
unlike its ECO abstract. Commit d38a241 merges the tops' GDS again with
the ECO's partition. On the same build at that commit (56cb125), the
top's GDS merged again and ``signoff run signoff/tiv_eco1.toml --only
lvs`` passes 7 of 7; drc and the rest of those two configurations were
not rerun.

The drc check samples windows. On the ECO's partition the default draw
ran 42 of 208 windows; seeds 2 and 3 ran 42 others each, and none found a
violation (14,671 and 15,005 markers in rules that stock blocks break
too). On the top (``tiv``) the default draw ran 205 of 1,024 windows;
seeds 2 and 3 ran 205 others each, and neither found a violation (89,832
and 89,954 markers in rules that stock blocks break too).
