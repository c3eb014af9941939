..
   ==========================================================================
   interface.rst : ports, registers and behaviour seen from outside
   ==========================================================================

=============================================
Tunnel inner-header validator: interface
=============================================

1. Function
===========

The block validates the inner IPv4 or IPv6 header of tunnelled packets for
four ingress pipes. Each pipe accepts one header a cycle on its header lane
and returns a verdict, a reason code and a 336-bit inner flow key on its
verdict lane exactly 9 cycles later, with no stall. Headers that are dropped
with a capture action also leave a record in a 256-entry capture buffer.
Software reaches every register over a register ring in its own clock
domain.

Everything below is stated at the ports of the top level ``tiv``. The pipe
partition ``tiv_pipe`` is described in section 9, because chip integration
sees it only through the top.

2. Clocks and resets
====================

The block has two clocks and two resets. Both resets are active low and
taken asynchronously at the ports; each is synchronized inside its own
domain, and every register is reset synchronously.

.. table:: Clocks and resets

   ==============  =========  ==========================================
   Port            Domain     Description
   ==============  =========  ==========================================
   ``clk``         main       1.125 GHz (0.888 ns)
   ``rst_n``       main       main reset, low for at least 64 ``clk``
                              cycles
   ``ring_clk``    ring       200 MHz (5.0 ns), asynchronous to ``clk``
   ``ring_rst_n``  ring       ring reset, low for at least 8 ``ring_clk``
                              cycles
   ==============  =========  ==========================================

Either clock may run slower than its rated frequency. Each reset must then
also be low for at least four cycles of the other clock.

2.1 Main reset
--------------

The main reset is sampled by a two-register synchronizer, registered once
more for distribution, and once more where it is used, so every register of
the main domain is in reset from the fourth ``clk`` edge after ``rst_n``
falls to the fourth edge after it rises. When ``rst_n`` changes just after a
``clk`` edge, and cycle *f* is the first cycle with ``rst_n`` low:

* a header presented in cycle *t* gets its verdict only if *t* <= *f* - 5;
* no verdict and no capture-bus transfer appears from cycle *f* + 5 until
  the reset has ended.

When cycle *r* is the first cycle with ``rst_n`` high again:

* headers presented in cycles before *r* + 4 are discarded without a verdict;
* every header presented in cycle *r* + 4 or later is accepted.

A main reset alone clears the whole main domain: the header pipelines, the
configuration registers of every pipe (to the values of section 6), the
binding engine, the capture buffer pointers, the rate limiters and every
counter. After the reset, each pipe writes zeros into all 256 words of its
four anti-spoof ways, and the capture unit writes zeros into its three
memories, in cycles *r* + 4 to *r* + 259 (the clearing). A main reset
therefore removes every binding. Maintenance operations wait for the
clearing to end, and capture records that reach the capture unit during the
clearing are counted as lost to clearing (section 7.3).

The ring domain is not reset by ``rst_n``. While the main domain is in
reset, or has just left it, the ring node answers requests for the block
with the status RETRY (section 8.3). No request that reaches the node more
than two ``ring_clk`` cycles after the start of cycle *r* + 4 is answered
RETRY for the main reset. The register that holds a completed access's
response data and status is not cleared by the main reset, so a response
that the ring side has already begun to take is never replaced by zeros.
The 64-cycle minimum is longer than the ring side's acknowledge
latency (three ``ring_clk`` cycles), so a handshake that was in progress is
settled before the main domain leaves reset.

2.2 Ring reset
--------------

The ring reset is sampled by a two-register synchronizer in the ring domain
and used directly. When cycle *r* is the first ``ring_clk`` cycle with
``ring_rst_n`` high, flits presented in cycles before *r* + 2 are discarded,
and from cycle *r* + 2 every flit is taken. When cycle *f* is the first cycle
with ``ring_rst_n`` low, ``ring_out_valid`` is low from cycle *f* + 3.

A ring reset alone clears the ring side of the ring node. Flits inside the
node are lost. An access that the main side has already started completes
there (a write takes effect), and its response is discarded. After the
reset, the ring side starts no new access until the main side has ended the
old handshake. A request that arrives meanwhile is answered with RETRY.
With no old handshake open, a request from cycle *r* + 2 on is performed as
usual.

2.3 Both resets
---------------

Both resets together clear both domains. They may overlap in any way, and
each must meet its own minimum length. The main domain works without
``ring_clk``, and the ring side works once ``ring_clk`` runs and
``ring_rst_n`` has been applied.

3. Ports
========

The top-level ports are listed below. ``P`` stands for the pipe number, 0 to
3. Every output is driven from a register. When a valid bit is low, every
other field of its lane or bus is zero.

.. table:: Top-level ports

   ====================  ===  =====  ============================================
   Port                  Dir  Width  Description
   ====================  ===  =====  ============================================
   ``clk``               in   1      main clock
   ``rst_n``             in   1      main reset, active low
   ``hdrP_valid``        in   1      header present in this cycle
   ``hdrP_window``       in   512    first 64 bytes of the tunnel payload
   ``hdrP_meta``         in   96     metadata from the outer-header checks
   ``vdtP_valid``        out  1      verdict present in this cycle
   ``vdtP_verdict``      out  2      verdict code (section 5.2)
   ``vdtP_reason``       out  5      reason code (section 5.1)
   ``vdtP_key``          out  336    inner flow key (section 4.5)
   ``ring_clk``          in   1      ring clock
   ``ring_rst_n``        in   1      ring reset, active low
   ``ring_in_valid``     in   1      flit present on ``ring_in_flit``
   ``ring_in_flit``      in   64     incoming flit (section 8.1)
   ``ring_out_valid``    out  1      flit present on ``ring_out_flit``
   ``ring_out_flit``     out  64     outgoing flit
   ``scan_en``           in   1      scan shift enable, 0 in functional mode
   ``scan_in``           in   5      scan chain inputs
   ``scan_out``          out  5      scan chain outputs
   ====================  ===  =====  ============================================

Scan chains 0 to 3 hold the main domain and chain 4 the ring domain. Scan is
described in the plan.

4. Header lane
==============

4.1 Window
----------

``hdrP_window`` holds 64 bytes in network order. Byte 0 is
``hdrP_window[511:504]``, and byte *i* is ``hdrP_window[511-8i -: 8]``.

4.2 Metadata
------------

The metadata word is laid out as follows. Bits 95 to 75 are reserved and
ignored.

.. table:: Metadata fields

   =========  =============  ===================================================
   Bits       Field          Description
   =========  =============  ===================================================
   2:0        ``offset``     offset select (section 4.3)
   4:3        ``kind``       tunnel kind: 0 VXLAN, 1 NVGRE, 2 IPv4 in IP,
                             3 IPv6 in IP
   20:5       ``length``     inner length derived from the outer header, in
                             bytes from the first byte of the inner header
   44:21      ``vni``        tenant VNI (for IP in IP, the tenant of the
                             outer tunnel)
   50:45      ``port``       ingress port
   58:51      ``outer``      outer reason flags; bit *k* raises reason *k* + 1
   74:59      ``tag``        packet tag, returned in capture records
   95:75      reserved
   =========  =============  ===================================================

4.3 Offsets
-----------

The inner header starts at one of eight byte offsets in the window. Bytes
past the end of the window read as zero wherever the header or the key is
taken from them.

.. table:: Offset select

   ========  ===  ===  ===  ===  ===  ===  ===  ===
   Select    0    1    2    3    4    5    6    7
   ========  ===  ===  ===  ===  ===  ===  ===  ===
   Offset    0    4    8    12   14   18   22   26
   ========  ===  ===  ===  ===  ===  ===  ===  ===

4.4 Header fields
-----------------

Let *H[i]* be byte *i* of the inner header (window byte offset + *i*, or zero
past the window). The version *V* is *H[0]* bits 7 to 4. The header is read
as IPv6 when *V* = 6 and as IPv4 otherwise.

.. table:: Header fields used

   ====================  ===========================  ============================
   Field                 IPv4                         IPv6
   ====================  ===========================  ============================
   header length *L*     4 x IHL (IHL = *H[0]* 3:0)   40
   traffic class         *H[1]*                       *H[0]* 3:0, *H[1]* 7:4
   length check          total length *H[2..3]*       40 + payload *H[4..5]*
   protocol              *H[9]*                       next header *H[6]*
   TTL or hop limit      *H[8]*                       *H[7]*
   source                *H[12..15]*                  *H[8..23]*
   destination           *H[16..19]*                  *H[24..39]*
   ====================  ===========================  ============================

Multi-byte fields are big-endian. IPv6 extension headers are not parsed. The
L4 ports are the four bytes *H[L..L+3]* (source port first).

4.5 Inner flow key
------------------

The 336-bit key leaves on ``vdtP_key`` and is stored in capture records.

.. table:: Key fields

   =========  =================  ==============================================
   Bits       Field              Description
   =========  =================  ==============================================
   127:0      source             IPv6 source, or the IPv4 source in 31:0 with
                                 127:32 zero
   255:128    destination        likewise, IPv4 in 159:128
   263:256    protocol           protocol or next header
   279:264    source port        zero unless ports are valid
   295:280    destination port   zero unless ports are valid
   319:296    VNI                from the metadata
   325:320    ingress port       from the metadata
   326        family             1 when *V* = 6
   327        ports valid        see below
   335:328    traffic class
   =========  =================  ==============================================

Ports are valid when the protocol is 6, 17 or 132, the header is IPv6 or
has IHL >= 5, and offset + *L* + 4 <= 64. The key is filled whatever reason
is raised.

5. Checks and resolution
========================

5.1 Reasons
-----------

Each header raises any number of the reasons below. A lower code has the
higher priority. The outer reasons are taken from the metadata. *ok* means
that reason 9 is not raised, and every inner reason but 9 needs *ok*.

.. table:: Reason codes

   ====  ==================  =====================================================
   Code  Name                Raised when
   ====  ==================  =====================================================
   0     none                no reason is raised (or every raised reason is
                             ignored)
   1-8   OUTER_0 to OUTER_7  metadata ``outer`` bit 0 to 7 is set
   9     VERSION             *V* is neither 4 nor 6, or kind 2 with *V* != 4,
                             or kind 3 with *V* != 6
   10    TRUNCATED           offset + *L* > 64
   11    IHL_SHORT           IPv4 with IHL < 5
   12    LENGTH              IPv4: total length != ``length``, or total length
                             < *L*; IPv6: 40 + payload length != ``length``
                             (compared in 17 bits)
   13    CHECKSUM            IPv4, neither 10 nor 11 raised, and the header
                             checksum fails (section 5.3)
   14    TTL                 TTL or hop limit is zero
   15    MARTIAN_SRC         the source is a martian (section 5.4)
   16    MARTIAN_DST         the destination is a martian
   17    SPOOF_UNKNOWN       anti-spoof enabled and no binding matches
                             (section 5.5)
   18    SPOOF_PORT          anti-spoof enabled, a binding matches, and none of
                             the matching bindings has the ingress port
   ====  ==================  =====================================================

Note that TRUNCATED is raised for IPv6 at offset 26 and for IPv4 whose
options run past the window. Ports that lie past the window raise no reason.
They only clear the key's ports-valid bit.

5.2 Resolution and verdict
--------------------------

Each reason 1 to 18 has a 2-bit action in the ``ACTIONS`` register of its
pipe. The reported reason is the lowest code among the raised reasons whose
action is not 0, and the verdict is that reason's action. With no such
reason, reason and verdict are 0.

.. table:: Actions and verdict codes

   ====  =====================  =============================================
   Code  Action                 Verdict
   ====  =====================  =============================================
   0     ignore the reason      forward, no reason
   1     forward                forward, reason reported
   2     drop                   drop
   3     drop and capture       drop, and a record goes to the capture buffer
   ====  =====================  =============================================

5.3 IPv4 checksum
-----------------

The checksum covers the *L* = 4 x IHL header bytes as 16-bit big-endian
words. Their sum is folded (the carries above bit 15 are added back) until it
fits in 16 bits. The checksum is good when the folded sum is 0xFFFF.

5.4 Martian addresses
---------------------

An address is a martian when it lies in a fixed range that its pipe applies,
or in a programmable prefix of its family whose source or destination enable
is set for that address. A prefix of length *n* matches when the top *n* bits
of the address equal those of the prefix value. Length 0 matches every
address, and a length above 32 (IPv4) or 128 (IPv6) counts as 32 or 128.

The fixed ranges are listed below with the revision that adds each of them.
A pipe applies the ranges of its own revision and of every earlier one, and
reports that revision in ``INFO`` (section 6.2). Revision 1 adds the
documentation prefixes, which raise MARTIAN_SRC and MARTIAN_DST like the
ranges of revision 0.

.. table:: Fixed martian ranges

   ======  ========  ==========================================  ==============================
   Family  Revision  Source                                      Destination
   ======  ========  ==========================================  ==============================
   IPv4    0         0.0.0.0/8, 127.0.0.0/8, 169.254.0.0/16,     0.0.0.0/8, 127.0.0.0/8,
                     224.0.0.0/4, 240.0.0.0/4                    240.0.0.0/4
   IPv4    1         192.0.2.0/24, 198.51.100.0/24,              192.0.2.0/24, 198.51.100.0/24,
                     203.0.113.0/24                              203.0.113.0/24
   IPv6    0         ::/128, ::1/128, ff00::/8, ::ffff:0:0/96    ::/128, ::1/128,
                                                                 ::ffff:0:0/96
   IPv6    1         2001:db8::/32                               2001:db8::/32
   ======  ========  ==========================================  ==============================

5.5 Anti-spoof lookup
---------------------

Each pipe holds four ways of 256 words. A word holds two 64-bit bindings,
binding 0 in bits 63:0 and binding 1 in bits 127:64, for 2,048 bindings a
pipe.

.. table:: Binding fields

   =======  ============  ===================================================
   Bits     Field         Description
   =======  ============  ===================================================
   63       valid
   62       family        1 for IPv6
   61:56    port          ingress port allowed for this source
   55:32    VNI           tenant
   31:0     source        IPv4 source, or the digest of the IPv6 source
   =======  ============  ===================================================

The digest of an IPv6 source *S* is S[127:96] ^ S[95:64] ^ S[63:32] ^
S[31:0]. Let *x* be the 57-bit word {family, VNI, source or digest}, with the
family in bit 56. Way *w* is read at the index *h_w(x)*: *x* is rotated left
by *R_w* bits within its 57 bits, and bit *b* of the index is the XOR of bits
*b*, *b* + 8, *b* + 16 and so on of the rotated word, for *R* = 0, 11, 29 and
46 in ways 0 to 3.

A binding matches when it is valid and its family, VNI and source equal the
header's. The header's anti-spoof result is taken from the eight bindings of
the four words read. Software chooses the way of each binding and computes
the index itself.

5.6 Ordering against maintenance
--------------------------------

Maintenance operations (section 6) travel in the pipeline in an idle slot,
and every operation is ordered against the headers by that slot. A header
presented before the slot's idle cycle is resolved entirely with the tables
and configuration as they were before the operation, and every header after
it entirely with the new ones. This covers a binding write against a lookup
of the same word in the next or previous cycle, and a configuration write
while headers are in flight.

6. Pipe maintenance and configuration
=====================================

6.1 Operations
--------------

The binding engine (section 7.1) sends operations to the pipes. A pipe holds
one operation until the first cycle, at or after its arrival, in which its
header lane carries no header and its clearing has ended. That cycle is the
operation's slot. Its response reaches the binding engine 9 cycles later.
With headers in every cycle, an operation waits. Operations to different
pipes run independently.

.. table:: Operations

   ====  ===================  ==================================================
   Op    Name                 Effect
   ====  ===================  ==================================================
   0     binding write        the 128-bit data replaces the word at (way,
                              index)
   1     binding read         returns the word at (way, index)
   2     configuration write  the data is written to the configuration
                              register at index (way ignored)
   3     configuration read   returns the configuration register at index
   ====  ===================  ==================================================

A binding write replaces both bindings of the word, so software keeps the
other binding by reading the word back first. Reads of an unmapped
configuration index return zero, and writes to it are ignored.

6.2 Pipe configuration registers
--------------------------------

Every pipe has the same configuration registers, each up to 128 bits. Bits
not listed read as zero. ``N4`` is the number of IPv4 prefixes and ``N6``
the number of IPv6 prefixes (16 and 4 in this release).

.. table:: Pipe configuration registers

   ============  ===============  ===============================  ================
   Index         Name             Fields                           Reset
   ============  ===============  ===============================  ================
   0x00          ``CONTROL``      0 anti-spoof enable              0
   0x01          ``ACTIONS``      2r+1:2r action of reason r       every action 3
                                  (r = 1 to 18)                    (0x3F_FFFF_FFFC)
   0x02          ``INFO``         7:0 ``N4``, 15:8 ``N6``,         read only
                                  23:16 revision of the fixed
                                  martian ranges
   0x10 + i      ``PREFIX4_i``    31:0 value, 37:32 length,        0
                                  38 source enable, 39
                                  destination enable (i < ``N4``)
   0x20 + j      ``PREFIX6V_j``   127:0 value (j < ``N6``)         0
   0x28 + j      ``PREFIX6C_j``   7:0 length, 8 source enable,     0
                                  9 destination enable
                                  (j < ``N6``)
   ============  ===============  ===============================  ================

Anti-spoof is off after a main reset, so no lookup affects a verdict until
software has loaded the ways and set the enable.

``INFO`` bits 23:16 read 0 in a pipe that applies the fixed ranges of
revision 0 only, and 1 in a pipe that also applies those of revision 1
(section 5.4). Software reads them to know which table a pipe applies.

7. Top-level units
==================

7.1 Binding engine
------------------

Software starts an operation by writing ``BE_CMD`` with bit 31 set. The
engine then sends the operation, with the data of ``BE_WDATA0`` to
``BE_WDATA3``, to every pipe selected by the pipe mask, and is busy until
every selected pipe has responded. The read data of the lowest-numbered
selected pipe is kept in ``BE_RDATA0`` to ``BE_RDATA3``. While the engine
is busy, a write to ``BE_CMD`` changes no field, and one with bit 31 set
also sets the overrun flag. ``BE_WDATA0`` to ``BE_WDATA3`` can be written
while the engine is busy, and the operation in flight keeps the data that it
started with. A command with an empty pipe mask starts no operation: its
fields are stored, and the engine stays idle with ``BE_RDATA0`` to
``BE_RDATA3`` unchanged. ``BE_RDATA0`` to ``BE_RDATA3`` are loaded by every
operation, so a write leaves them zero.

An operation reaches its pipes within 1 ``clk`` cycle of the ``BE_CMD``
write, and busy falls within 2 ``clk`` cycles of the last pipe's response.

7.2 Capture buffer
------------------

A header whose verdict is 3 offers a record to the capture unit. A record is
384 bits.

.. table:: Capture record

   =========  ============  =================================================
   Bits       Field         Description
   =========  ============  =================================================
   335:0      key           inner flow key
   351:336    tag           packet tag from the metadata
   356:352    reason        reason code
   358:357    verdict       always 3
   360:359    pipe          pipe number
   383:361    timestamp     ``clk`` cycle count, modulo 2^23
   =========  ============  =================================================

The timestamp of a record is the number of cycles from cycle *r* + 4 after
the last main reset (section 2.1) to the cycle in which its header was
presented, modulo 2^23.

The buffer holds at most 256 records, stored in order and read in order.
Software reads the oldest record by writing ``CAP_POP``. The read takes the
cycle after the request reaches the capture unit, and no record is stored in
that cycle. The record is then in ``CAP_RECORD0`` (bits 31:0) to
``CAP_RECORD11`` (bits 383:352), and ``CAP_STATUS`` says whether a record was
read. A read of an empty buffer leaves ``CAP_RECORD0`` to ``CAP_RECORD11``
unchanged. The buffer does not overwrite, so a full buffer loses new
records.

7.3 Arbitration, rate limits and losses
---------------------------------------

The record of a header presented in cycle *t* reaches the capture unit and is
decided in cycle *t* + 10, together with the records of the other pipes'
headers of the same cycle. Each record is decided as the first case that
applies below, and counted under that case for its reason.

.. table:: Record decision order

   ====  =================  ====================================================
   Step  Outcome            Condition
   ====  =================  ====================================================
   1     lost to clearing   the clearing after a main reset is running (records
                            of headers presented before cycle *r* + 250)
   2     lost to rate       the reason's limit is enabled and its bucket holds
                            less than one record
   3     lost to            another record of this cycle won the round-robin
         arbitration        arbitration
   4     lost to read       a software read takes this cycle
   5     lost to full       the buffer holds 256 records
   6     stored
   ====  =================  ====================================================

The arbiter grants one record a cycle among those left after step 2. Its
pointer starts at pipe 0, the first pipe at or after the pointer wins, and
after a grant the pointer moves to the pipe after the winner. Records of one
header cycle are counted in the same cycle, so the counters and the stored
records always add up to the records offered.

Each reason has a token bucket, counted in units of 1/256 record. A record
passes when its reason's limit is disabled, or when the bucket holds at least
256 units at the start of the cycle. At the end of every cycle the bucket
loses the 256 units that a winner of the arbitration takes when its reason's
limit is enabled, gains ``rate`` units, and is then limited to ``burst`` x
256. The buckets are empty after a main reset.

8. Register ring
================

8.1 Flits
---------

The ring node forwards one flit a cycle. A flit presented in ``ring_clk``
cycle *n* leaves on ``ring_out_*`` in cycle *n* + 1.

.. table:: Flit fields

   =======  ==========  ========================================================
   Bits     Field       Description
   =======  ==========  ========================================================
   63:60    hop         hops left before the flit reaches its node
   59:58    kind        0 read request, 1 write request, 2 response, 3 other
   57:56    status      response status: 0 OK, 1 RETRY, 2 ERROR; 0 in requests
   55:48    tag         chosen by the requester, returned in the response
   47:32    address     register address (section 8.4)
   31:0     data        write data, or read data in a response; ignored in a
                        read request
   =======  ==========  ========================================================

A request with hop = 0 is for this block, and the node takes it. A request
with another hop count is forwarded with the hop count less one. Responses
and flits of kind 3 are forwarded unchanged.

8.2 Responses
-------------

Every request taken gets exactly one response flit, with hop 0, kind 2, and
the tag and address of the request. Its data is the read data of a read with
status OK, and zero otherwise. Forwarded flits have priority on the output. A
RETRY answered at once leaves in the cycle that the request's own forwarding
would have used. A completed access is answered only once its handshake with
the main side has returned to idle, so the node takes a new access from the
cycle in which the response leaves. That response then waits for the first
output cycle that no forwarded flit or RETRY uses. At the rated clocks and
with a free output, a taken request's response leaves within 9 ``ring_clk``
cycles, unless a main reset meets the access. A request that is still
pending on the main side when the main reset ends is answered within 7
``ring_clk`` cycles of the start of cycle *r* + 4 (section 2.1).

8.3 Access and RETRY
--------------------

The node performs one access at a time, and is busy from the cycle in which
it takes a request until the cycle in which that request's response leaves.
The ring side passes the access to the main
domain by a request and acknowledge handshake with held data, and the main
side performs it on the register bus. A request is answered with RETRY when:

* the node is busy with another access;
* the main domain is in reset, as the ring side sees it through its own
  synchronizer;
* the request was already pending on the main side when the main reset ended
  (the access is then not performed);
* the ring side was reset and the main side has not yet ended the old
  handshake.

A write that is answered with RETRY because of a main reset may already have
taken effect. Any other RETRY means that nothing was done. An unmapped
address gives status ERROR, and a write to a read-only register is ignored
with status OK.

8.4 Register map
----------------

Registers are 32 bits wide and addressed by word. Reset values are zero
unless stated. Bits not listed read as zero, and writes to them are ignored.

.. table:: Registers

   ================  ========================  ====  =================================
   Address           Name                      Type  Fields
   ================  ========================  ====  =================================
   0x000             ``ID``                    RO    0x5449_5601
   0x001             ``SCRATCH``               RW    31:0
   0x010             ``BE_CMD``                RW    1:0 op, 5:2 pipe mask, 7:6 way,
                                                     15:8 index, 31 start (write) or
                                                     busy (read)
   0x011             ``BE_STATUS``             RW    0 busy (RO), 1 overrun (write 1
                                                     to clear)
   0x014 to 0x017    ``BE_WDATA0..3``          RW    operation data, bits 31:0 first
   0x018 to 0x01B    ``BE_RDATA0..3``          RO    read data, bits 31:0 first
   0x100             ``CAP_STATUS``            RO    8:0 records held, 16 clearing,
                                                     17 last read returned a record
   0x101             ``CAP_POP``               WO    any write reads the oldest record;
                                                     reads return 0
   0x102             ``CAP_WRPTR``             RO    7:0
   0x103             ``CAP_RDPTR``             RO    7:0
   0x110 to 0x11B    ``CAP_RECORD0..11``       RO    last record read, bits 31:0 first
   0x120             ``CAP_STORED``            RO    records stored, modulo 2^32
   0x124 to 0x127    ``CAP_OFFERED0..3``       RO    records offered by pipe 0 to 3,
                                                     modulo 2^32
   0x140             ``RATE_ENABLE``           RW    bit r: limit reason r (r = 1..18)
   0x140 + r         ``RATE_r``                RW    15:0 rate, 31:16 burst
   0x200 + 8r + c    ``LOSS_r_c``              RO    23:0 records of reason r lost to
                                                     cause c, modulo 2^24
   ================  ========================  ====  =================================

The loss causes *c* are 0 arbitration, 1 rate, 2 read, 3 full and 4
clearing. ``LOSS_r_c`` is mapped for r = 1 to 18 and c = 0 to 4 only, and
every other address is unmapped.

8.5 Order of accesses
---------------------

Because the node performs one access at a time, ring accesses are ordered by
their responses. An access that completes is ordered against pipe traffic
only through the operations that it starts, whose order is given in section
5.6. The order of a capture read against records arriving in the same cycles
is free. Either way, each record is stored or counted exactly once.

9. Pipe partition
=================

``tiv_pipe`` is placed four times. The top connects pipe *P*'s header and
verdict lanes straight to ``hdrP_*`` and ``vdtP_*`` through one buffer each.
The capture bus carries records and maintenance responses to the top, and the
maintenance bus carries operations from the binding engine. Each pipe has its
own ``mnt_valid``, and the other maintenance wires are shared. The binding
engine holds ``mnt_op``, ``mnt_way``, ``mnt_index`` and ``mnt_data`` from an
operation's ``mnt_valid`` until every pipe that it selected has responded,
so a pipe may take them in any cycle in between.

.. table:: Partition ports

   ===============  ===  =====  ===================================================
   Port             Dir  Width  Description
   ===============  ===  =====  ===================================================
   ``clk``          in   1      main clock
   ``rst_n``        in   1      main reset, active low, already synchronous to
                                ``clk``; registered once inside
   ``hdr_*``        in   609    header lane (section 4)
   ``vdt_*``        out  344    verdict lane (section 5)
   ``cap_valid``    out  1      capture transfer present
   ``cap_kind``     out  1      0 record, 1 maintenance response
   ``cap_reason``   out  5      record reason; 0 in a response
   ``cap_verdict``  out  2      record verdict; 0 in a response
   ``cap_tag``      out  16     record tag; in a response {4'b0, op, way, index}
   ``cap_data``     out  336    record key; in a response, read data in 127:0
   ``mnt_valid``    in   1      operation present (one cycle)
   ``mnt_op``       in   2      operation (section 6.1)
   ``mnt_way``      in   2      way
   ``mnt_index``    in   8      word or configuration index
   ``mnt_data``     in   128    write data
   ``scan_en``      in   1      scan shift enable
   ``scan_in``      in   4      scan chain inputs
   ``scan_out``     out  4      scan chain outputs
   ===============  ===  =====  ===================================================

A record leaves on the capture bus in the same cycle as its verdict. A
response leaves 9 cycles after its slot. Both are zero in every field when
``cap_valid`` is low. The response of a write carries zero data.
