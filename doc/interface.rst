.. ----------------------------------------------------------------------------
.. interface.rst: Apapane-MSTG ports, registers and protocols
.. ----------------------------------------------------------------------------

====================================
Apapane-MSTG interface specification
====================================

This document gives what is seen at the ports and registers of ``mstg_top`` and ``mstg_site``,
fully enough to verify the design from. Function, formats and latencies are given in the
Apapane-MSTG specification. All ``core_clk`` ports are sampled and driven on the rising edge.

1 Top-level ports
=================

The top level's ports are listed below.

====================================  =====  ========  ===================================================
Port                                  Dir    Clock     Function
====================================  =====  ========  ===================================================
``core_clk``                          in               core clock, 12.0 ns
``reg_clk``                           in               register port clock, 40.0 ns
``core_rst_n``                        in     async     core reset, active low
``reg_rst_n``                         in     async     register port reset, active low
``edge_code_s0[383:0]`` .. ``_s3``    out    core_clk  vernier edge codes of site 0 to 3
``cmp_ret_s0[31:0]`` .. ``_s3``       in     core_clk  comparator returns of site 0 to 3
``pl_valid``                          in     core_clk  pattern link: vector valid
``pl_data[63:0]``                     in     core_clk  pattern link: vector
``pl_ready``                          out    core_clk  pattern link: ready, a register output
``rp_req``                            in     reg_clk   register request
``rp_we``                             in     reg_clk   write (1) or read (0)
``rp_addr[15:0]``                     in     reg_clk   word address
``rp_wdata[31:0]``                    in     reg_clk   write data
``rp_ack``                            out    reg_clk   acknowledge
``rp_rdata[31:0]``                    out    reg_clk   read data, valid while ``rp_ack`` is high
``scan_en``                           in               scan enable, 0 in functional mode
``test_mode``                         in               test mode, 0 in functional mode
``scan_in[20:0]``                     in     core_clk  scan chain inputs (chain 20 on ``reg_clk``)
``scan_out[20:0]``                    out    core_clk  scan chain outputs (chain 20 on ``reg_clk``)
====================================  =====  ========  ===================================================

Scan chains 0 to 15 are the sites' chains (site k's chain j is chain 4k + j), chains 16 to 19 are
the top's ``core_clk`` chains and chain 20 is the top's ``reg_clk`` chain.

1.1 Pattern link
----------------

A vector is transferred on a rising edge of ``core_clk`` at which ``pl_valid`` and ``pl_ready``
are both high. The host may hold ``pl_valid`` high with new data every cycle. ``pl_ready`` is low
when the pattern buffer or the loop descriptors are full, while the core is in reset, and for at
least the first two cycles after the core reset ends. Vectors are stored in the order they are
transferred.

1.2 Register port
-----------------

The register port is a four-phase handshake in the ``reg_clk`` domain. All ``reg_clk`` ports are
sampled and driven on the rising edge of ``reg_clk``. The host raises ``rp_req`` with ``rp_we``,
``rp_addr`` and ``rp_wdata`` stable, and holds them until ``rp_ack`` is high. The port raises
``rp_ack`` when the access is complete, with ``rp_rdata`` valid for a read. The host then lowers
``rp_req``, and the port lowers ``rp_ack`` at the first edge that samples ``rp_req`` low. A new
request may be raised once ``rp_ack`` is low. An access takes about ten ``reg_clk`` cycles. The
port gives no acknowledge while the register reset is asserted, and none for an access that the
core performs after a core reset until that reset ends (section 6.1). ``rp_rdata`` holds the data
of the last acknowledged access, 0 for a write, until the next acknowledge.

2 Site ports
============

The site's ports are listed below. ``core_clk`` at the site is the clock tap of its quarter of the
H-tree.

===========================  =====  ===========================================================
Port                         Dir    Function
===========================  =====  ===========================================================
``core_clk``                 in     clock tap, at the centre of the north edge
``rst_n``                    in     synchronous reset, active low, from a top register
``site_en``                  in     1 enables edge codes and results
``bcast[135:0]``             in     broadcast word (section 3)
``cfg_valid``                in     configuration request, one cycle
``cfg_we``                   in     configuration write (1) or read (0)
``cfg_addr[5:0]``            in     configuration register address (section 4)
``cfg_wdata[15:0]``          in     configuration write data
``cfg_rdata[15:0]``          out    configuration read data
``res_valid``                out    a valid vector has been compared
``match``                    out    the compared vector is a window vector and passed
``fail_valid``               out    the compared vector has log enable and failed
``fail_mask[15:0]``          out    channels that failed on the compared vector
``res_tag[19:0]``            out    tag of the compared vector
``edge_code[383:0]``         out    edge codes, channel c edge e in bits [24c + 8e + 7 : 24c + 8e]
``cmp_ret[31:0]``            in     comparator returns, channel c in bits [2c+1:2c]
``scan_en``                  in     scan enable
``test_mode``                in     test mode; while high, ``rst_n`` is ignored
``scan_in[3:0]``             in     scan chain inputs
``scan_out[3:0]``            out    scan chain outputs
===========================  =====  ===========================================================

The result outputs are registers. ``res_valid``, ``match``, ``fail_valid``, ``fail_mask`` and
``res_tag`` describe one vector in one cycle, in cycle 9 + L after the vector was at ``bcast``,
where L is the site's compare latency. ``fail_mask`` is valid with ``res_valid`` and is zero
otherwise; ``match`` and ``fail_valid`` are low when ``res_valid`` is low. ``res_tag`` is
meaningful only with ``res_valid``.

The top level connects each site's ``edge_code`` and ``cmp_ret`` to its own vernier ports through
port buffers only, with no register between them.

3 Broadcast word
================

The broadcast word carries one vector and its timing set to every site. Its bits are listed below.

==========  ===========  ===============================================================
Bits        Field        Meaning
==========  ===========  ===============================================================
[0]         valid        the word holds a vector
[1]         restart      clear the accumulator before this vector
[2]         window       this vector's compares count for the match loop
[3]         log          this vector's fails are logged
[51:4]      codes        sixteen 3-bit drive/expect codes, channel c in bits [3c+6:3c+4]
[67:52]     period       period of the selected timing set
[83:68]     edge A       edge A offset
[99:84]     edge B       edge B offset
[115:100]   edge C       edge C offset
[135:116]   tag          low 20 bits of the vector's issued count
==========  ===========  ===============================================================

When valid is 0 the other bits are 0.

4 Site configuration registers
==============================

A configuration access is one cycle with ``cfg_valid`` high. A write takes effect in the second
cycle after it. The read data of a read is on ``cfg_rdata`` from the second cycle after the request
until the next read request. The registers are 16 bits wide and are listed below. Unlisted
addresses read 0 and ignore writes. Reset clears every register.

=========  ============  ====  ===============================================================
Address    Name          Type  Function
=========  ============  ====  ===============================================================
0 to 47    DESKEW        RW    deskew of channel c and edge e at address 3c + e, unsigned units
48         CMP_LATENCY   RW    bits [3:0]: compare latency L - 1 (L is 1 to 16)
49         STATUS        RW1C  bit 0: overrun, sticky; write 1 to clear
50         FAIL_MASK     WC    channels that failed on any reported log-enabled vector; a write
                               clears it, and a fail in the cycle of the write is kept
=========  ============  ====  ===============================================================

Type RW1C clears the bits written as 1. Type WC is read without effect and is cleared whole by
any write.

A DESKEW write during playback is seen whole: each edge uses the old or the new 16-bit value. The
new value is used by every vector that reaches S3 from the third cycle after the request, and the
host writes deskew with playback stopped when it needs exact edges. A CMP_LATENCY write during
playback leaves the results of vectors in flight undefined.

5 Top-level registers
=====================

Registers are 32-bit words at 16-bit word addresses, listed below. Unlisted addresses read 0 and
ignore writes. Core reset sets every register to its reset value; the pattern buffer and fail log
are emptied but their macros are not cleared.

===================  ================  ====  ========  ==========================================
Address              Name              Type  Reset     Function
===================  ================  ====  ========  ==========================================
0x0000               ID                R     4D530001  design identifier
0x0001               CONTROL           W     --        bit 0 START, bit 1 ABORT, bit 2 CLEAR_LOG,
                                                       bit 3 CLEAR_COUNTS; reads 0
0x0002               STATUS            R     0         section 5.1
0x0003               CONFIG            RW    1F        bits [3:0] SITE_ENABLE, bit 4 LOG_ENABLE
0x0004               MATCH_TIMEOUT     RW    0         bits [23:0], cycles; 0 disables the timeout
0x0005               FAIL_LIMIT        RW    0         bits [15:0]; 0 disables the limit
0x0006               BUFFER_LEVEL      R     0         bits [10:0]: vectors held in the buffer
0x0007               ISSUED            R     0         vectors issued since START
0x0008 + s           FAIL_COUNT        R     0         fail results of site s
0x000C + s           DROPPED           R     0         fail records of site s lost at its FIFO
0x0010               LOG_LEVEL         R     0         bits [8:0]: records in the log
0x0011               LOG_DROPPED       R     0         records lost at a full log
0x0012               LOG_LOW           R     0         low word of the oldest record
0x0013               LOG_HIGH          R     0         high word of the oldest record; the read
                                                       removes the record
0x0100 + 2t          TSET_LOW          RW    0         set t: bits [15:0] period, [31:16] edge A
0x0101 + 2t          TSET_HIGH         RW    0         set t: bits [15:0] edge B, [31:16] edge C
0x1000 + 64s + a     SITE_CFG          RW    0         site s configuration register a, bits [15:0]
===================  ================  ====  ========  ==========================================

5.1 STATUS
----------

The STATUS bits are listed below. Writing 1 to a sticky bit of STATUS clears it, with STATUS at
address 0x0002 writable for that purpose only.

=====  ==============  ==============================================================
Bit    Name            Function
=====  ==============  ==============================================================
0      RUNNING         playback is running
1      DONE            a HALT vector has been issued since START
2      UNDERRUN        sticky: a running cycle had no committed vector to issue
3      PATTERN_ERROR   sticky: the receiver found a break of the pattern rules
[7:4]  SITE_MASK       sites masked now
8      LOG_FULL        the log holds 256 records
9      IN_MATCH_LOOP   a match loop is running
=====  ==============  ==============================================================

5.2 Control
-----------

START begins playback at the oldest committed vector that has not been played, clears ISSUED, DONE
and the timeout and fail-limit masks, and is ignored while RUNNING is set. From the START's write,
STATUS reads RUNNING 1 and DONE 0 and ISSUED reads 0. Playback begins, and the masks are cleared,
once every result of the previous pattern has been handled (specification, section 5.2), at the
earliest 32 ``core_clk`` cycles after its last vector was issued, so that its last fail records
keep their counts. ABORT stops playback, empties the pattern buffer and its loop descriptors, and
must be written with the link idle. It keeps ISSUED, DONE, the sticky flags and the masks, writes
no loop record, and drops a START that has not yet begun playback. An ABORT that drops a START
leaves DONE and ISSUED as they were before that START. START written together with
ABORT is ignored. CLEAR_LOG empties the log and clears LOG_DROPPED. CLEAR_COUNTS clears FAIL_COUNT
and DROPPED. Both act at the write, so records and counts of a previous pattern that are still in
flight then land after the clear.

5.3 Timing sets
---------------

A TSET_LOW write is staged and does not change the set. A core reset clears the staged word. A TSET_HIGH write of set t loads set t
whole from its own data and the staged word, whichever set the staged word was written for. A
read returns the set's current contents. Addresses of sets at ``TIMING_SETS`` or above read 0 and
ignore writes.

5.4 Fail log
------------

LOG_LOW returns the low word of the oldest record, and LOG_HIGH returns its high word and removes
it. A read of an empty log returns 0. The host reads LOG_LOW, then LOG_HIGH. A LOG_HIGH read that
follows a LOG_LOW read of an empty log returns 0 and removes nothing, even when a record has been
written in between, so that a host polling the log this way takes whole records only. CLEAR_LOG
ends such a pair, and a LOG_HIGH read after it returns and removes the oldest record as usual.

6 Resets
========

Each reset is asserted asynchronously and released through a two-stage reset synchronizer in its
own domain. The minimum lengths are listed below. They cover the synchronizer, the site reset
register and the handshake between the domains, with the clock of the domain running.

==============  =========================  ============================================================
Reset           Minimum length             What it resets
==============  =========================  ============================================================
``core_rst_n``  8 ``core_clk`` cycles      every ``core_clk`` register of the top and the sites
``reg_rst_n``   4 ``reg_clk`` cycles       the ``reg_clk`` side of the register port
==============  =========================  ============================================================

The sites' ``rst_n`` is driven by one top register and held low from the assertion of
``core_rst_n`` until the third ``core_clk`` rising edge after its release. Each site registers it
once more at its north edge, so its logic is reset from the rising edge after ``rst_n`` falls
until the fourth rising edge after ``core_rst_n`` is released, and all four sites leave reset in
the same cycle.

6.1 Core reset alone
--------------------

A core reset stops playback, empties the buffer and the log, and clears the timing sets, the site
configuration and every counter. ``pl_ready`` is low during the reset. The core reset reaches the
``reg_clk`` side only as the core's acknowledge level, through its two-stage synchronizer, so the
port sees it at a ``reg_clk`` edge. An access that the core performed before the reset and that the
port acknowledges within two ``reg_clk`` cycles of the reset's assertion completes then, and the
reset clears its effect. Every other access that is outstanding when the core reset is asserted is
held and completes once, after the reset ends, so a write then lands in the freshly reset
registers. An access raised during a core reset is acknowledged only after it ends.

The port lowers its request level for an access that it acknowledges this way up to two
``reg_clk`` cycles (80 ns) after the assertion. The core's request synchronizer samples the
request level again from the third ``core_clk`` edge after ``core_rst_n`` rises, at the earliest
two cycles after it. With the minimum core reset of 8 cycles (96 ns), that first sample comes at
least 40 ns after the request level has fallen, so the core does not take the completed access
a second time. A shorter core reset can let the core perform such an access again after the
reset.

6.2 Register reset alone
------------------------

A register reset lowers ``rp_ack`` and drops any outstanding request. A write that was outstanding
has either taken effect or not, and the host repeats it. A LOG_HIGH read that was outstanding may
have removed its record. The core keeps playing. The port accepts
a new request in the first cycle after the reset ends, and holds it until the core side has
finished with the dropped one.

7 Requests that meet
====================

The outcome wherever two requests can meet on one address or resource is listed below.

=====================================  ======================================================================
Requests                               Outcome
=====================================  ======================================================================
Timing-set write against its use       a vector at M6 sees the whole old or the whole new set
Deskew write against its use           each edge uses the whole old or new value (section 4)
Log read against a merge write         the read takes port 0; the write waits one cycle and is not lost
Log read of a record being written     the record is readable from the cycle after its write
Link write against a full buffer       ``pl_ready`` is low; no vector is lost
Link write against a retained body     a body stays until its last pass or exit; ``pl_ready`` falls meanwhile
Register access during either reset    held, and acknowledged once both domains are out of reset (6.1)
Loop record against a fail record      the loop record is written first
Two sites' fail records                round robin, one record per cycle
ABORT against the HALT's issue         the HALT is issued and counted, and DONE is set
START against the last results         START waits for them, and they keep their counts and masks
START against ABORT in one write       START is ignored
LOG_HIGH after an empty LOG_LOW        returns 0 and removes nothing, even if a record was logged between
=====================================  ======================================================================

8 Channel map and vernier pin order
===================================

Each channel owns 26 consecutive pins on the south edge, channels 0 to 15 west to east. Within a
channel the pins run west to east as edge A bits 0 to 7, edge B bits 0 to 7, edge C bits 0 to 7,
then ``cmp_ret[2c]`` and ``cmp_ret[2c+1]``. The table below is the channel map of one site; the
vernier pin order of both levels is generated from it. At the top, site k's pins start at pin
416 k with the site's port names suffixed ``_sK``, and the pattern link follows east of site 3 as
``pl_valid``, ``pl_data[0]`` to ``pl_data[63]`` and ``pl_ready``.

=======  =========  ==================  ==================  ==================  ==============
Channel  First pin  Edge A              Edge B              Edge C              Returns
=======  =========  ==================  ==================  ==================  ==============
0        0          edge_code[7:0]      edge_code[15:8]     edge_code[23:16]    cmp_ret[1:0]
1        26         edge_code[31:24]    edge_code[39:32]    edge_code[47:40]    cmp_ret[3:2]
2        52         edge_code[55:48]    edge_code[63:56]    edge_code[71:64]    cmp_ret[5:4]
3        78         edge_code[79:72]    edge_code[87:80]    edge_code[95:88]    cmp_ret[7:6]
4        104        edge_code[103:96]   edge_code[111:104]  edge_code[119:112]  cmp_ret[9:8]
5        130        edge_code[127:120]  edge_code[135:128]  edge_code[143:136]  cmp_ret[11:10]
6        156        edge_code[151:144]  edge_code[159:152]  edge_code[167:160]  cmp_ret[13:12]
7        182        edge_code[175:168]  edge_code[183:176]  edge_code[191:184]  cmp_ret[15:14]
8        208        edge_code[199:192]  edge_code[207:200]  edge_code[215:208]  cmp_ret[17:16]
9        234        edge_code[223:216]  edge_code[231:224]  edge_code[239:232]  cmp_ret[19:18]
10       260        edge_code[247:240]  edge_code[255:248]  edge_code[263:256]  cmp_ret[21:20]
11       286        edge_code[271:264]  edge_code[279:272]  edge_code[287:280]  cmp_ret[23:22]
12       312        edge_code[295:288]  edge_code[303:296]  edge_code[311:304]  cmp_ret[25:24]
13       338        edge_code[319:312]  edge_code[327:320]  edge_code[335:328]  cmp_ret[27:26]
14       364        edge_code[343:336]  edge_code[351:344]  edge_code[359:352]  cmp_ret[29:28]
15       390        edge_code[367:360]  edge_code[375:368]  edge_code[383:376]  cmp_ret[31:30]
=======  =========  ==================  ==================  ==================  ==============
