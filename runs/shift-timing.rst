..
   ==========================================================================
   shift-timing.rst : scan shift timing at every register, release 1.2
   ==========================================================================

=================================
Run record: scan shift timing
=================================

1. Cause
========

The clock gates (``ICGx*_ASAP7_75t_*``) have three timing groups from
``CLK`` to ``GCLK`` in the kit's Liberty. Two are falling arcs with a
condition, and the third has no condition and holds the rising edge:

.. code-block:: text

   timing () { related_pin : "CLK"; timing_type : combinational_fall;
               when : "(ENA) + (!ENA * SE)"; ... }
   timing () { related_pin : "CLK"; timing_type : combinational_fall;
               when : "(!ENA * !SE)"; ... }
   timing () { related_pin : "CLK"; timing_sense : positive_unate;
               cell_rise (delay_template_7x7) { ... } ... }

Release 1.1 held the ``scan_en`` port at 1 in shift. The value reaches
every gate's ``SE`` pin, so the first condition is true. The stock timer
(``openroad``) then disables the arc without a condition, as it does for
any cell whose conditional arc is known to be active, and the gate passes
only the falling edge. The layout tool's own timer keeps the arc, and
sign-off times with a copy of the Liberty in which that first condition
is taken out. The table below gives the register clock pins that receive
a rising edge, counted on the netlists of the release 1.1 build (P19,
T23) with ideal clocks.

.. table:: Register clock pins with a rising clock edge, release 1.1

   ===========================  ===============  ==============  ================
   Timer and constraints        Mode             ``tiv_pipe``    ``tiv`` (flat)
   ===========================  ===============  ==============  ================
   Stock timer                  func             5,984 of 5,984  32,225 of 32,225
   Stock timer                  shift (1.1)      807 of 5,984    5,719 of 32,225
   Layout tool's timer          shift (1.1)      5,984 of 5,984  32,225 of 32,225
   Stock timer                  shift (1.2)      5,984 of 5,984  32,225 of 32,225
   ===========================  ===============  ==============  ================

The stock timer's counts on the partition with the 1.1 shift constraints
read as below (``clock-edge-check``, its bad case of those constraints).

.. code-block:: text

   FAIL  SS   shift rising clock edge at 807 of 5984 register clock pins, none at length_r2[0]$_DFF_P_/CLK
   ok    SS   shift scan enable held at 1 at 5968 of 5968 scan flops
   FAIL  SS   shift setup timed at 658 of 5968 scan inputs, not at length_r2[0]$_DFF_P_/SI
   FAIL  SS   shift hold timed at 658 of 5968 scan inputs, not at length_r2[0]$_DFF_P_/SI

In the stock timer with the 1.1 shift constraints, 658 of the
partition's 5,968 scan inputs had a setup or hold check. Sign-off's own
reports of release 1.1 time every scan input in shift: 5,968 at the
partition and 8,263 at the top, whose worst shift hold at FF is +3.9 ps
and +3.1 ps, equal to the functional figures on the same ends. The flat
own check, in the layout tool's timer, timed them too. The fault was
therefore in the constraints as the stock timer reads them, which is how
an integrator's timer may read them.

2. Change
=========

The shift constraints of both levels (revision B takes the top's) now
hold the ``SE`` pins of the scan flops at 1, in place of the port. The
scan muxes are set as before, the gates' test enable is left free, and
the port is timed to the gates' ``SE`` pins at the shift clock. No
timing exception was added.

The own checks count, in each mode, the register clock pins with a
rising edge (and fail on any register that is not a scan flop, a memory
or an unused spare), the scan flops whose enable is held at the mode's
value, the clock gates' test enables that the ``scan_en`` port reaches
in shift, and the scan inputs with a setup and a hold check. The flat
timing check does this in the layout tool's timer with extracted
parasitics, and in shift it also times the scan enable to the clock gates
and, with the scan flops' case taken off, to the scan flops of ``clk``,
which is the change from shift to capture. A second check runs the counts
in the stock timer at each level. It rejects the 1.1 shift constraints
(``tests/cases/clock_edges_port_case.sed``) and a partition netlist with
one gate's test enable tied low (``tests/cases/clock_edges_gate_tied.sed``),
and the flat check rejects disabled clock gates
(``tests/cases/flat_timing_gate_disabled.sdc``). The test enable count
was added after the release build, and was run on its layouts.

Repair is unchanged, and runs under the functional constraints. The
scan flop's ``SI`` checks have an arc without a condition that stays when
``SE`` is 0, so every scan path is already repaired for hold at FF with
the clocks, uncertainty and derates of shift, at a tighter period for
setup. Hold repair puts its buffer at the failing load pin, so a scan
path's buffers lie on the scan-in wire. The chains are ordered by
placement, as since release 1.0. A report of the routed level under the
shift constraints alone is now a stage of the flow.

3. Results
==========

A working build of the change (runs P20, T24, B8 and E23) gave layouts
equal byte for byte to those of release 1.1 (P19, T23, B7, E22), since
the flow reads only the functional constraints; the shift figures below
therefore compare the two sets of constraints on one layout. Sign-off's
timing checks of ``tiv_pipe`` (``--only timing,crossings``) pass with the
new shift constraints; crossings still takes shift as a mode that only
shifts chains. The gates' test enables add 35 timed ends to the
partition (26,499 against 26,464).

.. table:: Shift mode of the partition, sign-off (P19 with the 1.1 constraints, P20)

   ======================================  =================  =================
   Figure                                  1.1 constraints    1.2 constraints
   ======================================  =================  =================
   Worst setup at SS                       +5,627.2 ps        +4,957.0 ps, a
                                                              gate's test enable
   Worst setup at SS on a scan input       +5,627.2 ps        +5,627.2 ps
   Worst hold at FF                        +3.9 ps            +3.9 ps
   Worst hold at FF on a gate's enable     not timed          +55.7 ps
   Scan inputs with a hold check           5,968 of 5,968     5,968 of 5,968
   ======================================  =================  =================

The flat check (T24, extracted parasitics, layout tool's timer) gives the
figures below in shift. Its functional figures are those of release 1.1.

.. table:: Flat timing in shift, T24 with the partitions of P20

   =============================================  ============  ============
   Ends                                           Setup (SS)    Hold (FF)
   =============================================  ============  ============
   All ends                                       +529.4 ps     +7.7 ps
   Clock gates' test enables, 188 gates           +2,673.5 ps   +84.8 ps
   Scan flops' enables of ``clk``, case off       +2,726.8 ps   +8.7 ps
   =============================================  ============  ============

The worst setup in shift is a crossing from the ring node under its
888 ps bound, and the worst hold a functional path from pipe 3 into a
capture register, which shift times as well. Every one of the 32,225
register clock pins (32,135 scan flops, 19 memories, 71 unused spares)
gets a rising edge in both modes and both timers, and all 32,135 scan
inputs have both checks.

The flow's new shift report gives, for the routed levels:

.. table:: The flow's shift report, P20 and T24

   ==============================  ====================  ====================
   Figure                          ``tiv_pipe``          ``tiv``
   ==============================  ====================  ====================
   Worst setup at SS               +4,939.5 ps           +529.4 ps
   Worst hold at FF                +6.8 ps               +8.1 ps
   Worst hold at FF, scan input    +7.8 ps               +8.1 ps
   Hold buffers on scan inputs     520, 31.3 um2,        550, 37.6 um2,
   only                            0.17% of the core     0.04% of the core
   Hold buffers on functional      2,210, 176.9 um2      326, 22.3 um2
   inputs only
   Hold buffers on both            0                     0
   ==============================  ====================  ====================

The scan inputs' hold buffers are those of release 1.1, since the layout
is unchanged, and the partition keeps its utilization of 54.6% at
placement, inside the plan's window. The ECO's partition and revision B
were made by their scripts on the new base and equal those of release
1.1. Their scripts did not change; the revision's picture now hides the
supply pins and straps and draws the moved lane's nets and its resized
drivers in colour, because the straps hid them.

4. Repeatable builds
====================

Runs T20 and T21 were said to build the top from the same netlist and
floorplan, and gave +48.9 and +28.1 ps. Three builds of both levels from
scratch (D1 to D3, from e0e3487), side by side at the pinned 4 threads,
and the clean build of
release 1.1 gave the same databases byte for byte through global route,
at both levels, and the partition's through its final stage. The flow
therefore repeats at its thread count.

The likely cause lay in the stage inputs. Every stage of the top reads
the partition's views, but only the floorplan, the tree's repair and the
routing stages listed them. The working folder kept from those runs
shows the effect: the partition was built again, the top's floorplan
ran again and came out the same, and the top's global placement,
placement and tree (files of 18:44) were kept beside a repair and
routing of 18:54 that read the new views. Its global placement differs
from T23's from the first timing-driven repair on (510.8 against
501.6 um2 added). Such a top mixes two builds of the partition, which a
clean build never does.
Every stage of the top now lists the partition's views among its inputs.
The working build of this change (T24) equals T23 byte for byte through
its final stage.

5. Not checked
==============

The change from shift to capture is timed at the scan flops of ``clk``
only; the 164 flops of ``ring_clk`` get the enable across the crossing
bound. The counts of
the stock timer run with ideal clocks and judge only whether an edge or a
check exists; the slacks come from the flat check and from sign-off.
