..
   ==========================================================================
   integration.rst : notes for chip integration
   ==========================================================================

=================================================
Tunnel inner-header validator: integration notes
=================================================

1. Placement in the chip
========================

The chip carries two copies of the block. Each sits behind four ingress pipes
whose outer headers are already checked, with the header lanes entering on
the south edge under the partition of their pipe and the verdict lanes
leaving on the north edge above it. The register ring enters and leaves on
the west edge, and the clock and main reset at the southwest corner.

2. Clocks and resets
====================

The main clock must reach the ``clk`` port at the southwest corner. The
block's own tree takes it to every register and memory within 595 ps of
insertion and 100 ps of skew, and the port budgets count from the mean clock
arrival at the registers, so the chip's tree must balance the block's ``clk``
port as a single sink with that insertion allowed for.

The ring clock is asynchronous to the main clock. The two resets are
asynchronous at the ports and synchronized inside. Their minimum lengths
(64 ``clk`` cycles and 8 ``ring_clk`` cycles) and the effect of each alone
are given in the interface specification.

3. Port timing
==============

The header and verdict lanes have 356 ps of outside delay in the base
revision and 445 ps in revision B, against the mean clock arrival at the
block's lane registers. Every lane bit passes through one buffer at the edge
and then straight to or from a register. The ring ports have 2.0 ns against
``ring_clk``. Every other port has 40% of its clock's period outside.

Drivers are taken as ``BUFx4_ASAP7_75t_R`` and loads as 5 fF on every port.

4. Power
========

The block is fed on M9 from the chip's bumps. M8 carries the block's own
straps, and M1 to M7 are the block's. Static IR drop is at most 3% per rail
within the block, counting 3 mW for each of its 19 memories.

5. Test
=======

Every flop is a scan flop. The main domain has four chains and the ring
domain one, on ``scan_in[4:0]`` and ``scan_out[4:0]`` on the west edge,
shifted at 100 MHz with ``scan_en`` high. The main domain's chains pass
through the four partitions in order, pipe 0 first.

6. Software
===========

Software must wait for the clearing after a main reset (``CAP_STATUS`` bit 16
low, and the binding engine no longer busy) before it loads bindings, and
must load the four ways of every pipe before it sets the anti-spoof enable.
A binding write replaces both bindings of a word, so software keeps the
other binding by reading the word back first.
