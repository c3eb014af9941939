..
   ==========================================================================
   flow-partition-clock-tree.rst : clock tree of the pipe partition
   ==========================================================================

==========================================
Run record: clock tree of tiv_pipe
==========================================

1. What was run
===============

The clock tree stage of ``tiv_pipe`` on its placed database, from the
``clk`` pin at the middle of the south edge, with the clock wires
estimated on M5 and a skew bound of 30 ps. The tree has 5,968 register
clock pins, 35 clock gates and the clock pins of the four SRAMs. Latency
figures are the tree builder's own, without derates, at the slow corner.

2. Cause and fix
================

The first tree used LVT buffers and reached 229 to 254 ps, over the
partition's 250 ps. The gated stage registers set the depth: the clock
passes a gate and two more buffer levels before them, and the free
registers are balanced to that. SLVT buffers brought the tree to 201 to
218 ps. They add about 480 cells to the SLVT count, which stays far below
its limit.

The SRAM clock pins were first taken off the clock net before the tree
and hung afterwards on a copy of the nearest ungated leaf buffer. The
nearest such leaf stood 38 to 58 um from the west SRAMs, because the
registers around them are gated, and the SRAMs were then clocked up to
57 ps after the latest register. Left on the clock net, the SRAM pins are
sinks of the register tree here and land inside the registers' spread,
so they stay on it. A first attempt that searched the leaves through the
clock gates hung two SRAMs behind stage gates, which would have stopped
their clock. The search now stops at every gate.

3. Results
==========

The table below gives the slow corner's late arrivals with the 5%
derate, as the timer reports them after the tree.

.. table:: SRAM clock pins against the registers (slow, late, ps)

   =========================================  ===========  ===========
   Tree                                       Registers    SRAM pins
   =========================================  ===========  ===========
   LVT, SRAMs hung on a copied leaf buffer    210 to 267   up to 324
   LVT, SRAMs left on the clock net           206 to 267   249 to 254
   SLVT, SRAMs left on the clock net          178 to 229   211 to 219
   =========================================  ===========  ===========

The routed partition's final tree has 481 clock buffers. Its latency is
221 to 240 ps as built (18.5 ps of skew), and 190 to 269 ps at the slow
corner with derates and extracted wires.

4. Not checked
==============

The figures are the partition's own. Flat insertion and skew over both
levels are left to the flat timing script.
