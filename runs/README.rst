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
ps. Hold is not timed before the clock tree. Overflow is the share of global
routing edges over capacity, where a global route was run. Cells exclude
taps and macros. A record of each run that decided something is beside
this file.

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
   =======  ========  ======================================  =======  ==========  ======  ========  =====  ======  ========================

2. Records
==========

The records are ``flow-power-grid.rst`` (the partition's grid),
``flow-scan-enable.rst`` (timing of the scan enable),
``flow-partition-place.rst`` (run P1) and ``flow-top-place.rst`` (run T1).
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
