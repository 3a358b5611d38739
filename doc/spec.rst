.. ----------------------------------------------------------------------------
.. spec.rst: Apapane-MSTG specification
.. ----------------------------------------------------------------------------

==========================
Apapane-MSTG specification
==========================

Apapane-MSTG is the timing ASIC of a parallel-test pin card. One pattern stream is played from an
on-chip pattern buffer and broadcast, one vector per core cycle, to four identical site partitions.
Each site turns the vector and its timing set into 48 edge codes per cycle for its 16 channels,
checks the comparator returns against the expect codes, and reports matches and fails back to the
top level. At one vector per cycle the chip places 192 edges per cycle. The design is built in
sky130hd. Ports and registers are specified in the Apapane-MSTG interface specification.

1 Levels and parameters
=======================

The design has two levels. The site partition ``mstg_site`` is hardened once and placed four times
(``u_site0`` to ``u_site3``, west to east) with one netlist, one set of constraints and one
layout. The top level ``mstg_top`` holds the pattern buffer, loop sequencer, timing-set table,
broadcast, fail merge and register port.

The main sizes are listed below. ``TIMING_SETS`` is the planned 16. Synthesis gives 13,567 top
cells with 16 sets, above the planned 11,000 and within the top's limit of 22,000.

=========================  ========  ===========================================================
Parameter                  Value     Note
=========================  ========  ===========================================================
``TIMING_SETS``            16        top parameter, accepted 8 to 24; changes only the top level
Sites                      4
Channels per site          16
Edges per channel          3         A, B and C
Pattern buffer             1,024     64-bit vectors, four 512x32 SRAMs in two banks
Fail log                   256       64-bit records, two 256x32 SRAMs
Time unit                  93.75 ps  1/128 of the 12.0 ns core period, the vernier's fine step
Core clock                 12.0 ns   ``core_clk``, 83.3 MHz; 40.0 ns in scan shift
Register clock             40.0 ns   ``reg_clk``, asynchronous to ``core_clk``
=========================  ========  ===========================================================

2 Pattern vector
================

A pattern vector is 64 bits. The host writes vectors over the pattern link, and the sequencer plays
them from the pattern buffer.

==========  ========  ==========================================================================
Bits        Field     Meaning
==========  ========  ==========================================================================
[47:0]      codes     sixteen 3-bit drive/expect codes, channel c in bits [3c+2:3c]
[52:48]     select    timing-set select
[55:53]     opcode    loop opcode (section 2.2)
[63:56]     repeat    repeat count, or the pass count of a counted loop
==========  ========  ==========================================================================

2.1 Drive and expect codes
--------------------------

Edge A sets the driver high, edge B sets it low and edge C is the compare strobe. Each code enables
the edges listed below and, for a strobe, names the comparator state that passes. The comparator
return of channel c is two bits: ``cmp_ret[2c]`` is the high comparator (the pin is above VOH) and
``cmp_ret[2c+1]`` is the low comparator (the pin is below VOL).

======  ======  =========  ======================================================
Code    Name    Edges      Strobe passes when {low, high} is
======  ======  =========  ======================================================
0       D0      B          no strobe
1       D1      A          no strobe
2       L       C          10
3       H       C          01
4       X       none       no strobe
5       P       A and B    no strobe (a pulse from edge A to edge B)
6       Z       C          00 (mid-band)
7       V       C          01 or 10 (a valid level)
======  ======  =========  ======================================================

A channel whose strobe does not pass has failed on that vector. A vector fails at a site when any
of its channels fails.

2.2 Opcodes
-----------

Loops do not nest. A counted-loop body and a match-loop body opened with MLOOP hold at least two
vectors and at most 1,000.

======  ======  ==============================================================================
Code    Name    Action
======  ======  ==============================================================================
0       NOP     the vector is issued repeat + 1 times
1       LOOP    first vector of a counted-loop body; issued once per pass
2       ENDL    last vector of a counted-loop body; the body is issued repeat + 1 times
3       MLOOP   first vector of a match-loop body; issued once per pass
4       ENDM    last vector of a match-loop body; the body repeats until the loop exits
5       MONE    a one-vector match loop; the vector is issued until the loop exits
6       HALT    last vector of the pattern; issued once, then playback stops
7       --      reserved, played as NOP
======  ======  ==============================================================================

The repeat field of LOOP, MLOOP, ENDM and MONE vectors is ignored. The four vectors that follow an
ENDM or MONE vector must be NOP, reserved (7) or HALT vectors with a repeat count of 0, and a HALT
among them ends the rule. The pattern receiver flags a break of these rules as a pattern error
(section 5.1), and playback after a pattern error is undefined. A loop body must not hold a HALT.
The receiver does not check it, and playback is then undefined.

3 Timing sets and edge placement
================================

3.1 Timing set
--------------

A timing set is a 16-bit period and three 16-bit edge offsets (A, B and C), in time units. The
top level keeps ``TIMING_SETS`` sets in flip-flops. A select of ``TIMING_SETS`` or more reads set 0.
A set is written as two 32-bit words. The first word is staged, and the whole set loads when the
second word is written, so that a vector sees either the whole old set or the whole new one.

3.2 Period accumulator
----------------------

Each site keeps a 16-bit period accumulator ``acc``, which holds the start time of the vector in
its stage S2 and wraps modulo 65,536. For consecutive vectors n and n+1,
``acc(n+1) = acc(n) + period(n)``, and a vector with the restart bit starts at 0. A cycle with no
valid vector advances the accumulator by 128 units, exactly one core cycle, so that the time base
follows the code cycles. Reset clears the accumulator.

The slot of a vector is ``acc[15:7]``. Every vector occupies one code cycle, so the slot must
advance by exactly one from each vector to the next. A legal period sequence therefore keeps
``acc[6:0] + period`` within 128 to 255. The only legal constant period is 128; periods that
differ from 128 move the fine phase of later vectors and must return it before it leaves the
slot. A valid vector without restart whose slot is not exactly one above the slot of the cycle
before (its predecessor's, or that of a cycle with no vector) sets the sticky overrun flag.

3.3 Edge time and carry
-----------------------

For channel c and edge e of a vector that enables the edge, the site forms

``offset = edge[e] + deskew[c][e]`` and ``t = acc + offset``, both modulo 65,536.

Deskew offsets are unsigned. The edge code is 8 bits: a fire flag in bit 7 and the fine delay
``t[6:0]`` in bits [6:0]. The vernier fires a coded edge at ``128 x k + fine`` units after the start
of code cycle k, so the absolute time of an edge is ``128 x k(n) + acc(n)[6:0] + offset`` where
k(n) is the vector's own code cycle.

- If ``t[15:7]`` equals the vector's slot, the edge fires in the vector's own code cycle.
- If ``t[15:7]`` is one above the slot, the edge is held in the carry register of that channel and
  edge and fires in the next code cycle. Every enabled edge is placed exactly once.
- If ``t[15:7]`` is further away, the edge is dropped and the overrun flag is set.
- If a carried edge and an own edge of the same channel and edge meet in one code cycle, the
  carried edge fires, the own edge is dropped and the overrun flag is set.

An edge code that does not fire is all zero. The site does not form the whole sum ``t``: the
slot of ``t`` relative to the vector's slot is ``offset[15:7]`` plus the carry out of
``acc[6:0] + offset[6:0]``, modulo 512, so the second adder of each edge is 7 bits wide and the
slot compare tests ``offset[15:7]`` for 0, 1 and 511. The edge codes are those of the full sum.
A strobe that is dropped is still compared against the return of its cycle, and its result is
undefined; the overrun flag shows it. A cycle with no valid vector fires only the carried
edges. A strobe that is carried sends its slot bit down the expect delay line, so that the compare
uses the return of the cycle in which that strobe fired (section 4.3).

4 Pipelines and latency
=======================

Both latencies are fixed by the architecture, identical at the four sites, and checked by the
testbench. Cycle 0 is the cycle in which a vector is at a site's ``bcast`` port.

4.1 Edge pipeline (site)
------------------------

The edge pipeline is listed below. The edge codes of the vector are at the vernier pins in cycle 5,
against the architecture's limit of 6.

=====  ============================  ======================================================
Cycle  Stage                         Work
=====  ============================  ======================================================
1      S1, north edge                broadcast input register
2      S2, centre                    distribution register; accumulator add and wrap
3      S3, channel column            offset = edge + deskew, registered
4      S4, channel column            t = acc + offset, slot compare, fire and fine registered
5      S5, column at the south edge  merge with the carry of the previous vector; edge code
=====  ============================  ======================================================

4.2 Playback pipeline (top)
---------------------------

A vector is read on port 1 of its bank and reaches a site port five cycles after its read address
is registered.

=====  ============================  ======================================================
Cycle  Stage                         Work
=====  ============================  ======================================================
0      P0, sequencer                 read address register (port 1 of the vector's bank)
1      P1, next to the macros        read data register (data after the falling edge)
2      P2, sequencer                 issue register: repeat, opcode, window and log bits
3      M6, sequencer                 central broadcast register: timing-set lookup, live tag
4      M7, above each site           per-site repeater register, driving the site's port
=====  ============================  ======================================================

A prefetch FIFO of four vectors stands between P1 and P2. The issue register loads from the FIFO's
head, or from the read data register when the FIFO is empty.

4.3 Compare and match path
--------------------------

The compare latency L (1 to 16, a register of each site) is the round trip through the vernier,
driver, device and comparator: the return of a strobe that fires in code cycle k is sampled from
``cmp_ret`` in cycle k + L. The expect delay line carries, per channel, the expect code and the
strobe's slot bit, and beside them the vector's match-window bit, log-enable bit and tag. The
compare of a vector is made one cycle after its own-slot returns arrive. It uses the previous
return for own-slot strobes and the current return for carried strobes, so that every channel is
checked against the return of its own vector.

The match path from a comparator return at a site's input to the post-loop vector at every
site's port is listed below, with m the cycle of an own-slot return. The post-loop vector is at the
ports 8 cycles after the match, the architecture's limit.

======  ============================  ======================================================
Cycle   Stage                         Work
======  ============================  ======================================================
m+1     M1, south edge                comparator-return input register
m+2     M1, channel column            previous-return register
m+3     M2, channel column            compare with the delayed expect code; fail bit
m+4     M3, north edge                results: match, fail mask and the compared tag
m+5     M4, above each site           match and fail capture
m+6     M5, sequencer                 loop-exit decision register
m+7     M6, sequencer                 central broadcast register loads the post-loop queue's head
m+8     M7, above each site           repeater register, at the site's port
======  ============================  ======================================================

The expect code of a vector enters the delay line at S4 and is compared in cycle 7 + L, after a
delay of L + 3 cycles.

5 Top-level units
=================

5.1 Pattern receiver and pattern buffer
---------------------------------------

The pattern link is a 64-bit valid/ready interface. The receiver registers the link at the port
and holds a skid buffer behind it, so that ``pl_ready`` is a register output. Accepted vectors are
written in order into a ring of 1,024 vectors through port 0 of the two banks: even vector
addresses go to bank 0 and odd ones to bank 1, each bank being two 512x32 macros.

The receiver decodes each vector's opcode as it is written. For every loop it records a
descriptor: the start and end address, the kind and the pass count. A vector becomes readable
(committed) when it is outside any loop, when the end of its counted loop has been written, or,
for a match loop, when the loop's end and the four vectors after it (or a HALT) have been written.
The sequencer therefore knows where every loop ends before it starts the loop. The receiver holds
up to four descriptors and lowers ``pl_ready`` when they or the ring are full. While four loops are
held, the first vector of a further loop and at most one vector after it are transferred and wait
in the receiver, and ``pl_ready`` stays low until one of the four is freed. A vector is released,
and its place reused, once it has been read and cannot be read again. A counted loop's body is
released during its last pass, and a match loop's body when the loop exits.

A loop that opens inside another, an end without a start, a body outside 2 to 1,000 vectors, or
post-loop vectors that are not plain set the sticky pattern-error flag.

5.2 Sequencer
-------------

Playback starts when the sequencer takes a START. A START is taken once every result of the
previous pattern has been handled, that is no vector has been issued for 31 cycles and every
site's fail FIFO is empty. Those results are then counted, masked and restored against the previous
pattern's issued count. The first vector issued after START carries the restart bit, and the
issued count starts at 0. The tag of a vector is the low 20 bits of the count
of vectors issued before it since START. Every issue of a repeated vector or of a loop body counts.

The address generator reads one vector per cycle on port 1, following the descriptors: at a
counted loop's end it returns to the start until the passes are done, and at a match loop's end it
always returns to the start. When no committed vector is left, the sites receive cycles with no
valid vector and the sticky underrun flag is set (the four cycles after START, before the first
vector can arrive, do not count). After a HALT vector is issued, playback stops
and DONE is set.

Inside a match-loop body every issued vector has the match-window bit set and the log-enable bit
clear. Outside, the window bit is clear and the log-enable bit follows the LOG_ENABLE register
bit.

5.3 Match loops
---------------

When a match loop starts, the sequencer fills a post-loop queue with the four vectors after the
loop's end, on port-1 slots left free by the bank interleave. A one-vector body is held in the
issue register, so all port-1 slots are free. The queue holds vectors only: the timing-set lookup
and the tag are applied at M6 when a queued vector is issued.

A site's match counts when it comes from a window vector, the site is not masked, and, in the
first 64 cycles of the loop, its tag is not older than the loop's first vector (older means
``(tag - first_tag) mod 2^20`` is 2^19 or more). After 64 cycles every window match counts, since
no result from before the loop can still be in flight. A site that has matched stays matched
until the loop exits. Every tag that can be in flight in the first 64 cycles lies within 64
above or 30 below the first tag, so the filter compares the low 8 bits of the tags, which gives
the same answer there.

The loop exits when the post-loop queue is full and every unmasked site has matched, or when the
loop has run for MATCH_TIMEOUT cycles (0 disables the timeout). Both the 64 cycles and the timeout
count from the cycle in which the loop's first vector is issued. The queue is full within 12
cycles of the loop's start, before any match can return, so a timeout of 12 or more issues exactly
that many loop vectors. A shorter one, and an exit for no unmasked site, take effect by the 12th
loop vector. A MATCH_TIMEOUT at or below the cycles that a running loop has run ends it as a
timeout. When causes meet, the exit
cause is "no unmasked site" first, then match, then timeout. A timeout masks every unmasked
site that has not matched. The exit takes effect at M6 in the cycle after the decision, in mid-body
if need be. The post-loop vector P and the three after it come from the queue, the address
generator restarts at P + 4, and the stream keeps one vector per cycle. A loop record (section
5.6) is then written.

5.4 Site masks
--------------

A site is masked when its bit in SITE_ENABLE is clear, on a match-loop timeout, or when its fail
count reaches FAIL_LIMIT. A masked site's matches do not count and its fails are neither counted
nor logged. A START that the sequencer takes clears the timeout and fail-limit masks. Only
SITE_ENABLE drives a site's ``site_en``. A site masked by a timeout or the fail limit keeps its edge
codes and results, and its FAIL_MASK register collects its fails.

5.5 Timing-set table and broadcast
----------------------------------

The central broadcast register (M6) takes the issued vector's fields, the timing set that its
select names, and the live tag. Four repeater registers above the sites (M7), one per site, are
loaded from it. The repeaters are kept distinct in synthesis, so that each drives only its own
site. The broadcast word is given in the interface specification, section 3.

5.6 Fail merge and log
----------------------

Each site's fail results are captured at M4 and pushed into a FIFO of four records for that site.
A FIFO is full when it holds four records at the start of a cycle, so a record that arrives in
the cycle its FIFO gives one up is still dropped, and a record can be taken at the earliest in
the cycle after its capture.
A round-robin arbiter takes one record per cycle from the four FIFOs, and the formatter restores
the 32-bit issued count of the failing vector from its 20-bit tag:

``count = issued - ((issued[19:0] - tag) mod 2^20)``

where ``issued`` is the count of vectors issued so far. This is exact while a record is younger
than 2^19 cycles, and a START waits for every record of the previous pattern (section 5.2). Loop records from the sequencer take priority over fail records. A record that
finds its site's FIFO full is dropped and counted in that site's DROPPED register; one that finds
the log full is dropped and counted in LOG_DROPPED. FAIL_COUNT counts every fail result (``fail_valid``) of an
unmasked site, logged or not. The fail that brings the count to FAIL_LIMIT or beyond is counted and
logged, and masks the site for later ones. START clears the mask but not the count.

The log is a FIFO of 256 records of 64 bits, the low word in one 256x32 macro and the high word in
the other. The merge writes through port 0. A register read of the log takes port 0 ahead of a
merge write, which waits one cycle. Port 1 is tied off. A LOG_HIGH read that follows a LOG_LOW
read of an empty log finds the log empty, so that the host never takes a record whose low word it
did not read.

Log records are listed below.

==========  ==========================  ===========================================================
Bits        Fail record                 Loop record
==========  ==========================  ===========================================================
[63:62]     01                          10
[61:60]     site                        exit cause: 00 match, 01 timeout, 10 no unmasked site
[59:56]     0                           site mask after the exit
[55:48]     0                           iterations (passes begun), bits [23:16]
[47:32]     channel fail mask           iterations, bits [15:0]
[31:0]      issued count of the vector  issued count of the first post-loop vector
==========  ==========================  ===========================================================

Type 00 is an empty record, returned by a read of an empty log. With each loop record holding the
count of its first post-loop vector, the host maps every logged count to its source vector by
replaying the pattern's control flow.

5.7 Register port
-----------------

The register port is a four-phase request/acknowledge interface in the ``reg_clk`` domain. A
request is carried to the core domain by a level handshake through two-stage synchronizers, with
the address and data held stable in the ``reg_clk`` domain while it is outstanding. The core
domain performs the access once and answers with a level acknowledge. Site configuration registers
are reached through a configuration pipeline in each site interface.

In the core domain the register file takes the access's address and direction in IDLE and holds
them until the next IDLE. A SELECT cycle follows, in which each set of the timing-set table
registers whether the access's index names it, then a LOOKUP cycle, in which the table registers
its read-back word from those selects, and the response register loads in EXECUTE, or in
WAIT_READ for the fail log and the site configuration. A TSET_HIGH write loads its set from the
registered select, two cycles after EXECUTE. The paths from the address and direction registers
to the response register therefore have at least two core cycles (three through EXECUTE), and the
constraints give them a multicycle of two for setup (hold stays on the launch edge). Two assertions in the register file fail any run in which
the address or direction changes on the edge that begins a cycle in which the response register
loads, and ``make access-bad`` shows the bench stopping on them when the FSM skips LOOKUP.

6 Site units
============

The site holds the broadcast input and distribution registers, the period accumulator, 16 channel
columns, the match tracker and the configuration slave.

A channel column holds the channel's 48 deskew flip-flops, six 16-bit adders, the slot compare,
24 carry flip-flops and 24 edge-code flip-flops, the expect delay line and the compare. The deskew
registers of each column sit behind one clock gate, enabled by a write to that column or by reset.
The match tracker holds the window, log and tag delay line, the sticky channel fail mask and the
result registers. The configuration slave decodes 6-bit addresses and holds the compare latency
and the status.

With ``site_en`` low a site drives all-zero edge codes and no results, while its pipeline runs on.
``site_en`` is registered at the north edge and acts on the outputs two cycles after it changes at
the port.

7 Memories
==========

The six SRAMs are the kit's OpenRAM macros, each behind a wrapper module. Their read data appears
after the falling clock edge and is registered next to the macro. The macros have a typical
Liberty view only, so their timing is derated by 10% and every figure that rests on them is an
estimate.

=====================================  =====  ===============  =====================================
Macro                                  Count  Size (um)        Use
=====================================  =====  ===============  =====================================
``sky130_sram_2kbyte_1rw1r_32x512_8``  4      683.1 x 416.5    pattern buffer, two banks of 512x64
``sky130_sram_1kbyte_1rw1r_32x256_8``  2      479.8 x 397.5    fail log, 256x64
=====================================  =====  ===============  =====================================

8 Floorplan
===========

8.1 Site
--------

The site outline is 738.76 x 739.84 um (aspect 1.001), with a core of 733.24 x 734.40 um. The
core is sized for the placed cell area of the frozen site at 52% placement utilization: 280,000
um2 of standard cells (scan flip-flops, taps, diodes, repair, clock and hold buffers, with fillers
and decaps left out), against the 275,322 um2 that the routed site of run 09 held. Sized from the
synthesized area at 52%, the core was 73% full after the clock tree and global routing overflowed
(run 07). The final site is held to 52% within 2 points. At global placement the site of run 29
held 248,404 um2 of standard cells with its taps (46.1% of the core) and at the end 284,460 um2
(52.8%), so placement repair, the clock tree, routing repair and the closing rounds add 6.7 points.
CI therefore holds the placed site to 45.3% within the same 2 points, and the flow's
``core_utilization`` to 0.52. The die's width is a whole number of met4 pitches (0.92 um), so
that the top can place every copy with its pins on the top's own tracks. The 416 vernier pins sit
on the south edge in the vernier pin order, each on the met2 track nearest its even position at a
step of 1.747 um, so the gaps between them are 1.38 and 1.84 um and each channel has a 45.4 um
slice of the edge. The 136-bit broadcast, the clock tap (at the centre), control, configuration,
results and scan sit on the north edge. Routing uses met1 to met4, and met4 straps are the supply
pins.

Each channel's column (its deskew registers, adders, carry and code registers, expect line and
compare, with its own copies of the time base and the compare latency) is fenced above its slice
for global placement at 55% density, from 16 um above the south edge, with 3 um lanes between the
fences. The fences are released after global placement, so that repair and
clock buffers can be placed beside their loads. The broadcast registers, accumulator,
configuration and match logic take the band along the north edge and the strips at the sides.

8.2 Top
-------

The top is 3,456.76 x 2,010.08 um (6.95 mm2, against the goal of 7.0 mm2). Its width holds the site row (four 738.76 um sites at
x = 20.24 + 759.00 k, origins on the met4 pitch) and the receiver column of 380 um east of it, and
the pattern-buffer row (four 683.1 um macros with 60 um between them) starts 40 um east of the
core's west edge, so that the west macro's side pins face a channel. The boundary strip is 240 um
high rather than the plan's 80 um: the log macros block met1 to met4 over the west part of the
core band, and 600 to 830 nets cross there between the register file, the fail merge and the site
interfaces, more than the tracks of an 80 or 160 um strip hold (runs 04 and 05). The bands are
listed from south to north.

=====================  ===========  =================================================================
Band                   Height (um)  Content
=====================  ===========  =================================================================
South I/O strip        20           port buffers for the vernier and link pins
Site row               740          ``u_site0`` to ``u_site3`` at x = 20.24 + 759.00 k; receiver column east
Boundary strip         240          H-tree leaves, per-site interfaces above each site
Core band              500          fail-log macros at the west end, sequencer, timing sets, merge
Pattern-buffer row     417          four 512x32 macros, flipped (FS), 60 um apart
North strip            80           pattern-buffer write pipeline
=====================  ===========  =================================================================

Exclusive placement fences hold the pattern receiver in its column east of the site row, each
site interface and repeater bank in the boundary strip above its site, the fail log's port logic
(pointers, counts, port registers and read reply, with the register file's log read strobe and
read data) in a 50 um strip under the log macros' port 0 pins, and the pattern-buffer write
pipeline in the north strip; the sequencer, timing sets, central broadcast register, fail merge
and register file are placed freely in the core band. The core band is 500 um high, so that
92.5 um lie between the log macros and the pattern-buffer row's read pins. In run 19, with a
440 um band and no log fence, the log's port logic was split west and east of the strip below
the macros (the worst path, -1.047 ns, ran 2 mm from ``log_read_reg`` to the read pointer), 54 of
the 60 router markers lay at the east log macro, and a clock tree net detoured through the
32.5 um gap in a trial. Two other placements of the macros were tried to global route in run 20:
60 um lower, reaching into the boundary strip (24,874 gcells of overflow), and 280 um from the
core's west edge instead of 60 (1,155 gcells, against 264 as built; record 'Run 20: the fail
log's fence and a taller core band'). Channels between partitions are at
most 25 um. Every macro has a halo, and the channels between macros carry soft placement
blockages, which hold off global placement only: legalization still puts some of the log's port
logic between the log macros (26 cells in run 12). Hard blockages there left 1,830 cells out of
rows at legalization, since the taps are placed in the channels' rows (run 12). A soft blockage also keeps global placement out of the boundary strip below the log macros
but for the log's fence, so that the sequencer, timing sets, broadcast and fail merge settle east
of the log macros and only the register port and the register file stay at the west end (run 09). Routing uses met1 to met5, with met5
over the sites.

9 Clocking
==========

The core clock enters on the west edge at the boundary strip's height and is carried by an H-tree
of ``clkbuf_16`` cells, built and drawn by script (``flow/htree.tcl``, ``flow/htree_wires.tcl``):
one trunk buffer beside the port, the root at the centre of the site row, two level-1 nodes over
the centres of the site pairs and four leaves over the site centres. The root and each level-1
node hold one buffer for each of their two branches, side by side on the same input net, so that
no buffer of the tree drives more than one long span (run 21: with one buffer driving both
branches, the root carried 0.42 pF at 0.64 ns of slew in run 20). Every leaf ends in buffers
of the same type: one just north of its site's clock pin, and one tap buffer for each sink group
of its quarter, at the end of a drawn run. Every branch from the root to a tap therefore carries
the same cells in the same order, and the taps are matched by structure and wire, not by delay
cells, whose delay scales differently from a buffer's between the corners. A tap is a site's
clock pin or the output of a top tap buffer.

The H-tree's nets are drawn, not routed. Horizontal runs lie on met5 at its 1.6 um width, one
track for each net a gcell apart between the met5 straps of the boundary strip, and vertical runs
on met4 at 0.3 um, clear of the met4 straps. Each buffer pin is reached by a via stack from li1
with steps on met1 and met3 for their minimum areas. A met4 piece that reaches a gate is a short
stub, and the long met4 runs join the net on met5 only, so that no gate sees them alone when met4
is etched. Each net keeps its drawing twice: as regular wiring, which extraction reads, and as
special wiring of the same shapes, which both routers leave in place and route around. A check of
the project's own (``make check-htree``) holds every H-tree net to met4 and met5 apart from the pin
stacks.

Top sinks are grouped by quarter, in the boundary strip and above it. Sinks north of the core
band are reached through the gaps of the pattern-buffer row by the tree below the core band's tap,
since runs of their own would load one leaf far more than another, and a group that reaches
farther than 1,200 um is split. Below each tap the group's registers hang in clusters of at most
120 sinks and 250 um on part buffers, and its SRAM clock pins on the tap net itself. The tree
builder builds only below the part buffers (``clock_tree_synthesis -clk_nets``), and each part
buffer then drives its tree's first level directly. A clock gate's registers hang in clusters of
at most 120 um on part buffers of their own, and each part buffer drives clones of the gate, of
the strongest ``sdlclkp`` size, each driving up to eight of the gate's registers within 50 um
without a tree; each clone stands at its registers' centroid, in their fence. In each ECO round a
clone whose registers read over 0.225 ns of clock slew at ss on the extracted layout is split in
two along its registers' median (``flow/gate_split.tcl``), which kept the clock slew at tt within
150 ps in run 20. A gated register is so as deep as a part's register: part buffer, gate clone and
register against part buffer, leaf buffer and register. Each part and SRAM pin is then padded with
tap buffers in front of its part buffer or pin, the last one of a smaller size, until the middle of
its registers' insertion meets the middle of the site's, read from the site's timing view, less
0.25 ns for the lateness that routing adds to the top's subtrees over their placement estimate.
Every top core register, the pattern link's port registers included, is so clocked at the depth of
the site's registers. From the second ECO round on, the padding is set again on the round before's
extraction at ss (``flow/pad_trim.tcl``): a unit that ends more than 0.03 ns after the sites'
latest register gives up padding cells, at most two a round, and a unit that starts before a
0.50 ns window ending at that register (or at a later unit with no padding left, by at most 0.20
ns) gets tap buffers and a trim buffer in front. The closing rounds also split a buffer of a top
tap's own tree, its root aside, whose loads read over 0.40 ns of clock slew at ss
(``flow/gate_split.tcl``).

The leaf loads differ with the runs of each quarter. They are balanced with met5 stubs on the
leaf spines at placement, and the stubs are lengthened on the extracted layout in each ECO round,
into a lane of the leaf's track kept free of routing, until the four leaves' taps arrive together
at ss: at the taps' inputs in the first six rounds, and at their outputs, where the tap spread is
measured, in the last.

The site's own tree is built by the tree builder from the clock pin at the middle of its north
edge. Its first two buffers stand beside the pin, its leaves drive up to 40 sinks, and the 16
clock gates get a tree of their own. A flip-flop that the tree builder leaves on a branch net is
moved to the nearest buffer of the next level, since it would be clocked a whole stage (about
0.5 ns at ss) early.

The clock budget at the slow corner is listed below. It is derived from the kit's Liberty tables
and the site's measured tree: a ``clkbuf_16`` stage driving one drawn span takes 0.3 to 0.5 ns at
ss, and the site's tree is about 2.1 ns deep from its clock pin.

=====================================================  ==========  =========
Item                                                   Plan        Limit
=====================================================  ==========  =========
Port to taps (trunk, root, level 1, leaf, tap buffer)  3.0 ns
Tap to flip-flops, site tree and top subtrees          2.1 ns
Insertion to any flip-flop                             5.1 ns      6.0 ns
Tap-to-tap spread (all taps), extracted, ss and ff     50 ps       100 ps
Skew across the core domain, every core flip-flop      0.45 ns     0.6 ns
=====================================================  ==========  =========

The tree builder's root buffer below each top tap is moved beside the tap, so that a top tap,
like a site tap, drives one buffer input over a short wire. In the flat view of the run 20
sign-off extraction the fourteen taps spread by 0.066 ns at ss and 0.039 ns at ff, the latest
flip-flop (a register inside ``u_site3``) is clocked at 6.148 ns at ss (2.243 ns at ff), and the
core skew is 0.529 ns at ss and 0.240 ns at ff, so the port to taps and the insertion exceed the
plan. With one buffer a branch at the root and level 1 (run 21) the taps arrived at 2.63 to 2.67 ns
at ss on the flow's extraction, against 3.22 to 3.27 ns in run 20. On run 22's sign-off
extraction the taps spread by 0.095 ns at ss and 0.037 ns at ff, the latest flip-flop (the
pattern buffer's bank 0 write pipeline) is clocked at 5.622 ns at ss (2.061 ns at ff), and the
core skew is 0.743 ns at ss, over the plan's 0.6 ns, and 0.298 ns at ff. On run 23's, with the
padding set again in each round, slow tap tree buffers split and the leaves trimmed at the taps'
outputs in the last round, the thirteen taps spread by 0.067 ns at ss and 0.038 ns at ff, the
latest flip-flop is clocked at 5.679 ns at ss (2.089 ns at ff), and the core skew is 0.494 ns at
ss and 0.221 ns at ff. In run 19 (0.120 ns of spread, 6.374 ns of insertion, 0.771 ns of skew at ss) the latest
registers were the timing-set table's, behind its gates, and the earliest
``site_reset_n_reg``. In run 19 the gate clones of the receiver stood up to 147 um from their
registers and raised the clock slew at tt to 250 ps; in run 20, with the clones beside their
registers and split in the ECO rounds, the sign-off's clock slew at tt was 131.9 ps. The global
route takes 50 congestion rounds, since at 15 a tree net below a top tap detoured to 5.6 times its
pins' half perimeter in run 20 and made 571 registers late.

Boundary paths diverge at a leaf, so OCV acts on the site tree and the top subtree below it,
about 5% of 4.2 ns (0.21 ns) at ss, which hold buffers on the top side cover. Paths from the central broadcast to the four sites diverge at the root and
carry the OCV of the levels below it as well, about 0.45 ns at ss; they are long by construction.

The ``reg_clk`` tree is a small tree at the west end. Clock gates are instances of a wrapper around
``sky130_fd_sc_hd__sdlclkp`` with the test enable on ``scan_en``.

10 Power
========

Both levels use met1 rails. The site adds met4 straps, which are its supply pins. The top adds met4
straps in its own standard-cell areas and met5 straps over everything, joined to the sites' met4
straps and to the SRAMs' rings. The IR-drop limit of 3% per rail is shared as 2.0% for the top and
1.0% for the site, with each SRAM counted at 4 mW.

11 Scan
=======

Both levels have full scan. Each site has four chains, brought out as site ports; the top wires them
to top-level scan ports and adds four ``core_clk`` chains and one ``reg_clk`` chain, 21 in all.
The chain length is set by the tester's shift time: a chain holds at most 1,400 flip-flops,
which load in 56 us at the 25 MHz shift clock. The site's 5,334 flip-flops over its four fixed
chains give the longest chains of the design (1,333 and 1,334, 53.4 us), and the top's core
chains hold about 1,130. Chains are stitched by location, never mix clock domains and
never end on a synchronizer's first stage. In scan shift ``scan_en`` and ``test_mode`` are 1; with
``test_mode`` high the reset synchronizers pass the reset pins straight through, and the site
ignores ``rst_n``.
