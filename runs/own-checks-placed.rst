..
   ==========================================================================
   own-checks-placed.rst : the project's own checks on the placed levels
   ==========================================================================

====================================================
Run record: the project's own checks after placement
====================================================

1. What was run
===============

``make own-checks`` ran every check of ``scripts/signoff.mk`` on the placed
databases of runs P3 and T3 (``FINAL_STAGE=3_place``, the default), and
``make own-checks-fails`` ran each check on its bad cases from
``tests/cases``. No clock tree or routing existed yet, so timing read
parasitics estimated from the placement, with ideal clocks, and every
timing figure below is an estimate of that kind. The memories have a
typical view only, under the wider derate of the constraints.

2. Results
==========

The table below gives each check with its figure on the placed design.

.. table:: Own checks on the placed levels

   =====================  ============  ================================================  =======
   Check                  Level         Figure                                            Verdict
   =====================  ============  ================================================  =======
   Scan shift             ``tiv_pipe``  4 chains of 1,492 flops, 513 bits each, 0 wrong   pass
   Scan shift             ``tiv``       4 chains of 7,992 to 7,993 flops and one of 164,  pass
                                        0 wrong
   Flat timing, SS, func  ``tiv``       setup WNS -14.8 ps, TNS -43.8 ps                  fail
   Flat timing, FF, func  ``tiv``       hold WNS -7.0 ps, TNS -123.6 ps                   fail
   Flat timing, shift     ``tiv``       setup +421.9 ps (SS), hold +20.0 ps (SS),         fail
                                        hold -7.0 ps (FF)
   Clock insertion, skew  both          no tree: ``clk`` drives 795 (pipe) and 2,304      fail
                                        (top) register clock pins
   SLVT share             ``tiv_pipe``  6.0% of 25,403 cells                              pass
   SLVT share             ``tiv``       10.5% of 42,934 cells (7.3% of 144,546 flat)      pass
   Partition utilization  ``tiv_pipe``  0.539 (band 0.50 to 0.57)                         pass
   Channels               ``tiv``       11.952 um each                                    pass
   M6 tracks over pipe 3  ``tiv``       1,310 signals on 1,767 free tracks, 74.1%         pass
   =====================  ============  ================================================  =======

The traced chains agree with the stitching report (2,024 or 2,025 top
flops behind the four partitions' 5,968). The flat setup miss at the slow
corner is the top's own path into the loss counters, which the top's
placement report also gives (-14.78 ps). The hold miss at the fast corner
is on the write data of a capture memory, before any hold repair:

.. code-block:: text

   FAIL  SS   func  setup  WNS     -14.8 ps  TNS       -43.8 ps  at u_drop_capture.u_loss_counters.gen_count_reason[18].gen_count_cause[0].counter[23]$_SDFF_PP0_/D
   FAIL  FF   func  hold   WNS      -7.0 ps  TNS      -123.6 ps  at u_drop_capture.u_capture2.u_macro/wd_in[106]

The track budget counts the signals from the netlist: 1,083 capture pins
of pipes 0 to 2, 143 maintenance signals (140 shared and three valids) and
84 register-bus outputs (a 50-bit request and a 34-bit response). Of the
1,845 M6 tracks below the revision-B band, the via stacks block 78. In
this placement only 816 signals have pins on both sides of pipe 3, because
the placer put some capture registers and loss counters west of it. The
check judges the netlist's count, which no placement can lower.

3. Bad cases
============

Each check failed on its bad cases, as the table below shows.

.. table:: Bad cases

   ==================================  =============================================================
   Case                                Failure seen
   ==================================  =============================================================
   ``scan_cut_chain.txt``              trace: no scan input behind the cut net after 99 (pipe) or
                                       6,067 (top) flops; shift of the cut copy with the intact
                                       chains: 267 (pipe) and 268 (top) of 513 bits wrong on chain 2
   ``flat_timing_hold.sdc``            hold WNS -299.0 ps at FF
   ``flat_timing_partition_path.sdc``  setup fails at ``u_pipe2/u_checks...``, inside the partition
   no partition netlist                the run stops: 4 cells of ``tiv_pipe`` have no netlist
   ``clock_placed_netlist.txt``        no clock tree, at both levels
   ``clock_late_register.txt``         not shown on the placed design, which has no tree
   ``vt_all_slvt.sed``                 SLVT share 100% at both levels
   ``tracks_full_via_stacks.sed``      1,310 signals on 1,232 free tracks, 106.3%
   ``tracks_no_band.sed``              the run stops: no revision-B band on M6
   ==================================  =============================================================

The full-height via stacks are the failing case of row 13 of the design
review, reproduced from the built grid. The late-register case needs a
clock tree and was shown on trial trees (the clock trial record).

4. Found on the way
===================

The top's placed netlist holds 12 undriven nets, each feeding a chain of
``rebuffer`` cells that drives nothing (``_07778_`` into ``rebuffer5469``,
and so on), and the port buffers of ``scan_in[0]`` to ``scan_in[3]``
drive nothing, while ``u_pipe0`` takes those ports directly. The flat
timing warns of both. Eight nets have no estimated parasitics.

5. Not checked
==============

The clock check cannot measure until the tree is built, and fails until
then. Flat timing ran with ideal clocks and estimated parasitics, and one
set of wire values serves both corners. Clock-pin slew is not checked,
because no constraint file of the project sets ``set_max_transition
-clock_path``. The ring clock's insertion and skew are not measured.
