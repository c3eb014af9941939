..
   ==========================================================================
   release-1-1.rst : the clean build of release 1.1 and its sign-off
   ==========================================================================

==========================
Release 1.1 build
==========================

One ``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of
commit 52c0b91, with an empty build folder. It built the partition (run
P16), the top (T19), revision B on the top (B2) and the fixed-range ECO
on the partition (E6), and ran the sign-off of all seven configurations
and the own checks of every level. Release 1.1 is not signed off.

1. Sign-off
===========

The verdict of each configuration is given below; the consoles' verdict
lines are in ``release-1-1-signoff.txt``.

.. table:: Sign-off of the release 1.1 build

   ================  ======================  =====================================================
   Configuration     Verdict                 Failed checks
   ================  ======================  =====================================================
   ``tiv_pipe``      SIGNOFF PASS, 27        none
   ``tiv_pipe_revb`` SIGNOFF PASS, 27        none
   ``tiv_pipe_eco1`` SIGNOFF FAIL, 26        slack (-7.0 ps at SS), electrical (one slew)
   ``tiv``           SIGNOFF FAIL, 27        ir (2.18% VDD, 2.11% VSS)
   ``tiv_eco1``      SIGNOFF FAIL, 23        ir, slack (view's minimum period), levels, lvs, drc
   ``tiv_revb``      SIGNOFF FAIL, 28        ir (as ``tiv``)
   ``tiv_revb_eco1`` SIGNOFF FAIL, 24        ir, slack, levels, lvs, drc (as ``tiv_eco1``)
   ================  ======================  =====================================================

The lock check is not applicable in the clean checkout, which has no lock
beside it; ``signoff lock`` passes in the working tree. ``--release`` was
not run on this build.

2. Fixed-range ECO
==================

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

3. Top IR drop
==============

The partition's own testbench drives a header every cycle through most of
its workload run, where the top's bench, which served the partition in
release 1.0, spends much of its run in set-up. The partition's power is
therefore 40.4 mW at TT (28.4 mW of cells and 12 mW for the four memories
at 3 mW each) against 28.2 mW in release 1.0, and the top counts each
copy at that figure. The top's grid is as in release 1.0, so its drop rose
from 1.52% to 2.18%. The drop inside a partition is 0.38%, so the block's
total of 2.56% is within the specification's 3%, but the top's 2% share is
not met.

4. Other figures
================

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
