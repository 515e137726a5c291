Interface
=========

liathach-rawenc takes a raw Bayer frame on a 48-bit pixel bus, four 12-bit
pixels a core cycle, and returns the losslessly coded frame as packets on a
64-bit valid/ready output stream in the ``link_clk`` domain. Configuration
words share the pixel bus, and status packets share the output stream. The
coded stream itself is given in the note *Coded stream*.

Top-level ports
---------------

==================  =====  ==========  ==============================================
port                dir    clock       use
==================  =====  ==========  ==============================================
``core_clk``        in                 100 MHz core clock
``link_clk``        in                 133.33 MHz link clock, asynchronous to core_clk
``core_rst_n``      in     async       core reset, active low
``link_rst_n``      in     async       link reset, active low
``scan_en``         in                 scan shift enable
``test_mode``       in                 test mode (reset bypass, scan)
``scan_in[18:0]``   in                 scan chain inputs
``scan_out[18:0]``  out                scan chain outputs
``pix_data[47:0]``  in     core_clk    four pixels (pixel 0 in bits 11:0) or a
                                       configuration word
``pix_valid``       in     core_clk    word valid
``pix_type``        in     core_clk    1 for a configuration word
``pix_sof``         in     core_clk    first pixel word of a frame
``pix_sol``         in     core_clk    first pixel word of a row
``out_data[63:0]``  out    link_clk    packet word
``out_valid``       out    link_clk    word valid
``out_last``        out    link_clk    last word of a packet (the CRC word)
``out_ready``       in     link_clk    the serializer takes the word
==================  =====  ==========  ==============================================

Scan chains 0 to 15 are the partition chains (chain ``4p + c`` is chain
``c`` of ``u_plane<p>``). Chains 16 and 17 hold the top's ``core_clk``
flip-flops and chain 18 its ``link_clk`` flip-flops. Every ``scan_out`` bit
is low while ``scan_en`` is low, and follows its chain while ``scan_en`` is
high.

Every data and control port is registered next to its pin, with one
exception at the output stream. There ``out_data``, ``out_valid`` and
``out_last`` come from a 2:1 mux of two word registers, whose select is a
register too, and ``out_ready`` drives only three flip-flops (see *Output
stream*). The pixel bus has no back-pressure: a word presented with
``pix_valid`` is taken in that cycle or, where this note says so, dropped.

Pixel bus
---------

A frame is ``H`` rows of ``W/4`` pixel words. The first word of a frame
carries ``pix_sof`` and ``pix_sol``, and the first word of every other row
carries ``pix_sol``. Word ``i`` of a row holds columns ``4i`` to ``4i+3``,
column ``4i`` in bits 11:0. Words of a row may have gaps. Between the last
word of a row and the first word of the next there must be at least 32
cycles (the minimum line blanking), and between the last word of a frame
and the next ``pix_sof`` at least 8,192 cycles (the minimum frame
blanking), in which the planes code the tail of the frame.

The top counts words and rows from the WIDTH and HEIGHT registers. A
``pix_sol`` that is missing or out of place, or a pixel word outside a
frame, sets FORMAT_ERROR and the count decides. A ``pix_sof`` that arrives
while the previous frame is still being coded, or while MBIST runs, sets
FRAME_DROP, and the words up to the next accepted ``pix_sof`` are dropped
without FORMAT_ERROR.

Configuration words
-------------------

A word with ``pix_valid`` and ``pix_type`` is a configuration word. It may
arrive in any cycle, also inside a row. While a frame is coded, at most
four READ words may arrive in any 1,024 consecutive cycles. Within this
bound every READ is answered, and with ``out_ready`` high within the delay
given in *Status packets*.
Status packets take no buffer room, and link time only while no plane
packet waits, so READs that come faster cost no image data, but some of
their answers are dropped with CMD_ERROR.

=========  ===========================================
bits       field
=========  ===========================================
47:44      opcode
43:40      0
39:32      register address
31:0       data
=========  ===========================================

=======  ==========  ===================================================
opcode   name        action
=======  ==========  ===================================================
1        WRITE       write ``data`` to the register
2        READ        return the register in a status packet (kind 1)
3        MBIST       run MBIST on all 20 SRAMs, result in a status packet
other                ignored, sets CMD_ERROR
=======  ==========  ===================================================

Registers
---------

=======  ============  ======  ============  ====================================
address  name          access  reset         fields
=======  ============  ======  ============  ====================================
0x00     ID            RO      0x52415701    design identifier
0x01     WIDTH         RW      4096          12:0 sensor columns ``W``
0x02     HEIGHT        RW      3072          12:0 sensor rows ``H``
0x03     CONTROL       RW      0             0 ESCAPE, 1 SUMMARY
0x04     STATUS        RW1C    0             sticky flags, below
0x05     FRAME_COUNT   RO      0             frames completed
0x06     MBIST_RESULT  RO      0             19:0 fail per SRAM, 31 done
=======  ============  ======  ============  ====================================

A write to WIDTH, HEIGHT or CONTROL is held as pending and takes effect
when no frame is being coded: at once between frames, or when the frame
in progress ends. A read returns the pending value. A WIDTH that is not a
multiple of 64 in 64 to 4096, or a HEIGHT that is not a multiple of 16 in
16 to 4096, is not written and sets CMD_ERROR. A write to an unknown or
read-only address sets CMD_ERROR. A read of an unknown address returns 0
and sets CMD_ERROR. Writing ones to STATUS clears those bits.

STATUS bits: 3:0 region overflow of planes 0 to 3, 4 FRAME_DROP, 5
FORMAT_ERROR, 6 CMD_ERROR, 7 MBIST_TIMEOUT. A drop for want of room (see
*Output buffer and link*) sets the plane's overflow bit, also while the
link is in reset or the writers wait after a core reset. The drops that a
link reset starts set none.

ESCAPE codes every coefficient as an escape (the peak workload). SUMMARY
sends a frame summary status packet after each frame that was coded with
SUMMARY set.

MBIST_RESULT bit ``4p + i`` is plane ``p``'s SRAM ``i`` (0 ``u_l1_rowbuf0``,
1 ``u_l1_rowbuf1``, 2 ``u_l2_rowbuf``, 3 ``u_l3_rowbuf``), and bits 16 to
19 are ``u_obuf0`` to ``u_obuf3``. Bit 31 is set when a result is present.

Output stream
-------------

A word moves when ``out_valid`` and ``out_ready`` are both high in a
``link_clk`` cycle. Once ``out_valid`` is high it stays high, with the same
word, until the word moves. Packets are sent whole and back to back, and
``out_last`` marks the CRC word. From a packet's header to its CRC word
``out_valid`` does not fall, so the next word of the packet is on the pins
in the cycle after the previous one moved. Between packets ``out_valid`` is
low while no committed packet waits.

While ``out_valid`` is low, ``out_data`` and ``out_last`` show an earlier
word (zero after a link reset) and carry no meaning.

The pins are driven by a pin stage of two word registers, each with a full
flag. A read pointer selects the register on the pins, so ``out_data``,
``out_valid`` and ``out_last`` are the outputs of a 2:1 mux. ``out_ready``
does nothing but move that pointer and clear the full flag of the word that
moved, at the edge that ends the cycle. Every other decision of the stage
is taken from registers. Behind the stage sits a link queue of four words.
A word read from the buffer is on the pins one ``link_clk`` cycle after the
buffer's output register, four cycles after its read was issued, when the
stage has room, and waits in the queue otherwise. The reader issues a read
only while the queue and the reads in flight hold at most three words, so
with ``out_ready`` low the stage and the queue fill and the reads stop, and
no word is lost or sent twice. With ``out_ready`` held high a packet
leaves at one word a ``link_clk`` cycle.

======  ================================================================
word    content
======  ================================================================
0       header
1..n    payload (``n`` from 1 to 62)
n+1     CRC word: bits 31:0 the CRC-32, bits 63:32 zero
======  ================================================================

Header:

=======  ==========================================================
bits     field
=======  ==========================================================
63:48    0xA5C3
47:44    type: 0 plane data, 1 status
43:42    plane (0 for status)
41:40    0
39:32    sequence number of the region, 0 for the first packet after
         reset, one more for each packet (status packets have their own)
31:16    frame number, low 16 bits
15:8     0
7:0      ``n``, the number of payload words
=======  ==========================================================

The CRC is the CRC-32 of IEEE 802.3 (reflected, initial value and final
XOR 0xFFFFFFFF) over the header and the payload, each word taken as eight
bytes, bits 7:0 first. This is ``zlib.crc32`` of the words in
little-endian byte order.

A data packet's payload is a run of one plane's stream words, in the
order the plane sent them. A packet is closed when it holds 62 words or
when it ends with the plane's end-of-frame word. The frame number of a data
packet is the number of end-of-frame words that the plane had sent before
the packet's first word.

A status packet has two payload words:

=====  ================================================  ==================
kind   payload word 0                                    payload word 1
=====  ================================================  ==================
1      ``{8'h01, 16'h0, address, register value}``       ``{32'h0, STATUS}``
2      ``{8'h02, 24'h0, FRAME_COUNT}``                    ``{32'h0, STATUS}``
3      ``{8'h03, 24'h0, MBIST_RESULT}``                   ``{32'h0, STATUS}``
=====  ================================================  ==================

Kind 1 answers a READ, kind 2 is the frame summary and kind 3 the MBIST
result. A frame ends when all four planes' end-of-frame words have been
written to the buffer or dropped, and FRAME_COUNT then counts it.

Output buffer and link
----------------------

The buffer holds four regions of 128 words, one for each plane. Region
``p`` lies in half ``p & 1`` (``u_obuf0`` and ``u_obuf1`` for half 0,
``u_obuf2`` and ``u_obuf3`` for half 1, low word first) at addresses
``128 (p >> 1)`` to ``128 (p >> 1) + 127``. There is one packet writer
for each half. Each writer keeps an open packet for each of its two
planes, and the two share the writer's CRC network. A writer reserves the
header word, writes the payload, and then writes the CRC word and the
header. Only then does it add one to the region's committed packet count,
which crosses to ``link_clk`` in Gray code. The link reads the length
from the header. It reads one word a
``link_clk`` cycle, faster than ``core_clk`` can sample a pointer that
moves a word at a time, so its read pointer crosses back in Gray code in
units of two words, one step at most every other ``link_clk`` cycle. Every
packet therefore starts at an even address, and a packet of odd length
leaves one unused word behind it.

The link serves the region with the most committed packets waiting. Among
equals it takes the next one after the region it served last, in plane
order.

A writer takes a plane's next word only while the region has room for it
and for the packet's CRC word, after the word that the writer writes in
that cycle. A region therefore holds two full packets. Otherwise the
writer refuses the word. Refusals count against the plane until its
stream receiver sees the plane's queue empty, that is until no word
arrives two cycles after ``st_ready`` was high. The cycle after a commit,
in which the writer does not test the room, does not count. At the 16th
refusal the
writer drops the open packet whole, sets the plane's overflow bit, and
drops that plane's words up to and including its next end-of-frame word.
A slow link can therefore hold a plane's words back for at most 16 cycles
between two times that its queue is empty, whatever the pattern of
``out_ready``. This keeps the queue within its 32 words at the rate at
which a plane codes, at most 0.62 words a cycle in its rows. The dropped packet still takes its sequence number, so the
receiver sees the gap.

Status packets
~~~~~~~~~~~~~~

Status packets do not use the buffer. Requests wait in a status queue of
five, and one packet at a time waits in a store of registers beside the
buffer. Writer 0 passes the three words of the queue's head (header,
payload words 0 and 1) through its CRC network in cycles in which it takes
a word from neither of its planes, and the head moves into the store once
the link has read the store's previous packet. The store's packet count
crosses to ``link_clk`` as a one-bit Gray count, and the link's count of
status packets read crosses back in the same way, both through the
synchronizer and the two stages of the Gray counts. The link reads the
words straight from the store's registers, which do not change until the
link's count has come back.

The link starts a status packet only when its arbiter sees no committed
plane packet waiting, and then sends it whole, so a plane packet committed
meanwhile waits for at most its four words. Status packets leave in the
order of their requests and have their own sequence numbers.

With ``out_ready`` high and READs within the bound in *Configuration
words*, the header of a READ's answer is on ``out_data`` at most 1,024
core cycles after the edge that takes the READ word at the pins. When
writer 0 has free cycles and no plane packet waits, the header follows the
READ by 7 core cycles (request and queue registers, three CRC words, the
last CRC and the load) and then 8 ``link_clk`` edges (four through the
synchronizer and its two stages, three read stages and the pin stage),
12.3 to 13 core cycles in all.

At the peak workload the region model's cycle model of the writers gives
the figures below. Each run codes a 16-line frame with READs every so many
cycles from cycle 1,000, at 32 evenly spaced offsets (one for a READ in
every cycle), at each of the link clock phases named. The burst sweep is
the one in *Partition ports*. Words refused are the most refusals for room
that counted against one plane (a drop comes at 16), and delays are in
core cycles.

=============================  =======  =======  =======  ============  =======
READs                          link     plane    words    answers       longest
                               phases   packets  refused  dropped       delay
                                        lost
=============================  =======  =======  =======  ============  =======
none                           0, 1, 2  0        0        (no request)
four every 1,024 cycles        0, 1, 2  0        0        0 of 14,316   618
one every 256 cycles           0, 1, 2  0        0        0 of 14,310   335.5
one burst of four (sweep)      0, 1, 2  0        0        0             619.5
four every 512 cycles          0        0        0        0 of 9,540    644.2
four every 128 cycles          0        0        0        17,939 of     922.2
                                                          38,160
one in every cycle             0        0        0        1,195,968 of  922.2
                                                          1,221,024
=============================  =======  =======  =======  ============  =======

No plane word is refused for room at the peak, with or without READs.
READs add at most 2 words to a region's high-water mark (113 of 128 words
in region 3, 74 in region 0). The runs are ``python3 model/throughput.py --burst-period P
--burst-size S --offsets 32 --link-phase L`` (without READs
``--burst-period 1000000 --burst-size 0 --offsets 1``) and ``python3
model/throughput.py --status-burst``, at ``7d38043``. Each exits with 1 if
a plane packet or an answer that was not dropped is lost, or if a plane
has more refusals than in the same run without READs. Bursts every 512 cycles
lose no answer either, so the bound has a margin of two in rate.

Partition ports
---------------

The four partitions are ``u_plane0`` to ``u_plane3``. Every data and control
port is registered next to its pin.

===================  =====  ================================================
port                 dir    use
===================  =====  ================================================
``core_clk``         in     core clock
``core_rst_n``       in     reset, active low, from a ``core_clk`` register,
                            clears every flip-flop at once
``scan_en``          in     scan shift enable
``test_mode``        in     test mode
``scan_in[3:0]``     in     scan chain inputs
``scan_out[3:0]``    out    scan chain outputs
``px_data[23:0]``    in     two samples of the plane line, the earlier one
                            in bits 11:0
``px_valid``         in     sample pair valid
``px_sof``           in     first pair of a frame
``px_sol``           in     first pair of a plane line
``px_eof``           in     the frame's last sensor row has ended (one
                            cycle, to all four planes together)
``cfg_cols``         in     11 bits, ``W/4``
``cfg_lines``        in     12 bits, ``H/2``
``cfg_escape``       in     code every coefficient as an escape
``st_data[63:0]``    out    stream word (tag in bits 63:60)
``st_valid``         out    stream word valid
``st_ready``         in     the top takes the word
``bist_start``       in     start MBIST, held high until ``bist_done``. A
                            run goes on to its end and stops early only at
                            reset
``bist_done``        out    MBIST finished (until ``bist_start`` falls)
``bist_fail[3:0]``   out    fail per SRAM, valid with ``bist_done``
===================  =====  ================================================

The ``st_`` stream has a delayed ready. The partition registers
``st_ready`` at its pin and ``st_valid`` at its own pin, so a word that it
sends in cycle ``n`` was allowed by ``st_ready`` in cycle ``n - 2``. The top
takes every word that ``st_valid`` marks, and it lowers ``st_ready`` while
it still has room for the words already in flight. Its receiver holds four
words and lowers ``st_ready`` once it holds two, so ``st_ready`` is low
whenever the plane's writer stops taking the plane's words.

A writer serves its two planes in turn when both have work, and it takes
no word from a plane while it closes that plane's packet and opens the
next, or while the plane's region is full. Status packets use only writer
cycles that neither plane takes (see *Status packets*), so READs cause no
hold. The holds that follow are:

==============================================  ======  ===============
cause                                           planes  longest hold
==============================================  ======  ===============
packet closed and opened, the writer's other    all     9 cycles
plane served in turn
refusals for room, then at the 16th since the   all     21 cycles
plane queue was empty the open packet dropped
==============================================  ======  ===============

There is no minimum time high between holds, and short holds follow each
other after as little as 3 cycles high. The partition's 32-word queue is
therefore sized for the rate at which the writer takes words, not for one
hold. At the peak workload, with the minimum line blanking and
``out_ready`` high, a plane queue holds at most 7 of its 32 words and
``st_ready`` stays low for at most 9 cycles, with or without READs. No
region fills at the peak (the highest mark is 113 of 128 words), and no
word is refused for room.
These figures come from the region model's cycle model of the writers
(``python3 model/throughput.py --status-burst``). Its receivers, writers,
status queue and store and link reader follow the RTL cycle for cycle,
and the planes' words are timed by the model's coefficient schedule. It
tried a burst of four READs at 7,152 starts over a 16-line frame, at every
cycle of one of plane 0's high rows, every second cycle of the flush and
every 11th cycle elsewhere, and repeated the worst 24 at the two other
link clock phases.

A slow link adds refusals for room, at most 16 between two times that a
plane queue is empty, and then the open packet is dropped. The same model
with the link queue and pin stage of the link side
(``python3 model/throughput.py --ready-sweep`` at ``40841e0``) codes the
peak workload
under 214 ``out_ready`` patterns: high in the first ``k`` of every ``n``
link cycles for every ``n`` from 2 to 20, and 45 of 50, 90 of 100 and 360
of 400, high at random in 10% to 90% of cycles, and held low. A plane
queue then holds at most 14 of its 32 words (high in 2 of every 3
cycles), and ``st_ready`` stays low for at most 21 cycles. With the link
held low, every region commits two full packets before its first drop.

The ``cfg_*`` inputs are static while a frame is coded. The top sends
``px_sof`` only to an idle plane, that is one that has sent its
end-of-frame word. It pulses ``px_eof`` to all four planes in the cycle
after the frame's last pixel word has been sent to planes 2 and 3, and the
planes then start their flush passes together. The row buffers belong to
MBIST from the rise of ``bist_start`` until ``bist_done`` falls, so a fall
of ``bist_start`` before ``bist_done`` and a ``px_sof`` in that time are
forbidden.

Port budgets of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top registers every partition port next to its own logic and the
partition registers it next to its pins, so each crossing is a register to
register path of one ``core_clk`` period. Of the 10 ns we give 4.0 ns to
the top's side (clock to output, the wire through the channel or spine and
its buffers), 4.0 ns to the partition's side, and keep 2 ns for skew
between the levels, uncertainty and OCV. The partition is therefore
constrained with input and output delays of 4.0 ns (minimum 0) from the
mean clock arrival.

Resets
------

``core_rst_n`` and ``link_rst_n`` are asynchronous. In functional mode
each passes, on both edges, through a two-flop synchronizer in its own
clock. The core reset then passes two more register stages, which feed
the top's ``core_clk`` logic and every partition, so that all planes leave
reset in one cycle. The link reset passes one more stage. In test mode each
reset comes straight from its pin.

A core reset takes effect 4 ``core_clk`` cycles after ``core_rst_n`` falls
and ends 4 cycles after it rises. The pixel bus drops every word presented
before the fifth rising edge after ``core_rst_n`` rises. A link reset takes
effect 3 ``link_clk`` cycles after ``link_rst_n`` falls and ends 3 cycles
after it rises. ``out_valid`` is low from the time the link reset takes
effect until a whole packet is ready. At power-up ``out_valid``,
``out_data`` and ``out_last`` are undefined until a link reset has taken
effect, and the serializer must ignore them until then.

Each side sees the other's reset as a flag through a two-flop synchronizer
in its own clock, on both edges. The Gray counts and pointers pass two
more stages than the flag, so that the flag always arrives first, and a
side ignores the other's counts while the flag is up.

* A core reset alone: the writers, the status queue and store and the
  partitions are reset and all uncommitted data is lost. The link
  finishes each packet whose read it has started. These are at most
  three, because the pin stage and the link queue hold six words (for
  example the CRC word of one packet, a whole status packet and the
  header of the next). The packet that it is still reading is whole in
  the buffer or in the status store (whose packet registers have no
  reset). The link discards the committed packets not yet started, sets
  its pointers and status count to zero and reports idle. The writers
  and the status store start again, at zero, once the link reports idle.
  The planes start with the next accepted ``pix_sof``.
* A link reset alone: ``out_valid`` falls within the reset's 3 cycles and
  the link's pointers are zero. The core side drops the open and
  committed packets and the packet in the status store, sets its pointers
  to zero, and drops each plane's words up to and including the plane's
  next end-of-frame word, unless the plane was between frames. It writes
  again once the link has left reset. Status requests still queued are
  answered then.
* Both resets: each side as above.

The minimum reset length is 16 cycles of the reset's own clock and at
least 16 cycles of the other clock, so at least 160 ns for ``core_rst_n``
and 160 ns for ``link_rst_n``. This covers the synchronizers, the stages
and the flag on the other side.

MBIST
-----

A MBIST word is taken between frames. If it arrives during a frame it
waits for the frame to end. Then:

1. New frames are refused (FRAME_DROP) until MBIST ends.
2. The sequencer waits until every region's read pointer has reached its
   write pointer and the link has read the packet in the status store. If
   that takes more than 65,536 cycles (for example with ``out_ready`` held
   low), MBIST stops without testing, MBIST_TIMEOUT is set, MBIST_RESULT
   reads ``0x800FFFFF`` and a kind 3 status packet is queued.
3. Each partition runs March C- on its four SRAMs, through their BIST pins,
   first on port A and then on port B. The top's engine then runs March C-
   on port A of the four output buffer macros in ``core_clk``, and a second
   engine on their port B in ``link_clk``, started and ended through
   synchronized level handshakes.
4. The result goes to MBIST_RESULT and a kind 3 status packet is queued.

``MEN`` and ``BIST_MEN`` of a port are low at the clock edge where its
``BIST_EN`` changes, at the edge before and at the edge after it. The counts and pointers of the
buffer are not changed by MBIST. The buffer was empty before the test, so
both sides still agree that it is empty, and the next packet is written at
the current write pointer. The buffer's contents after MBIST are the March
data, which nothing reads.

A link reset while MBIST waits or runs does not end it. The drain wait
goes on with its time-out, and the port B test of the output buffer runs
from its start once the link has left reset, also where the reset cut it
short. The result is then given as usual.

Requests that meet
------------------

* Both ports of a two-port SRAM on one address in one cycle: the macros
  have no conflict handling, and the design never does this. A row buffer
  reads column ``c`` of a line and writes it back a few cycles later, and
  the minimum line blanking of 32 cycles covers the pipeline between the
  last write of a line and the first read of the next. In the output buffer
  the link reads only committed words and the writer writes only free
  words. The testbench asserts this at every SRAM.
* Two planes on one packet writer: each plane has its own open packet and
  region, and the writer takes one word a cycle, alternating between the
  planes when both have a word. The order of words within a plane is kept.
  The order between planes is free.
* Status and plane packets on the link: a status packet starts only when
  no committed plane packet waits and is sent whole, so it never splits a
  plane packet. Status packets keep the order of their requests, and the
  order between status and plane packets is free. Up to five requests wait
  in the status queue, one packet in the store and one more in the link's
  pin stage and queue, which the link has read whole. With ``out_ready``
  low and only status packets in the link, seven requests that come far
  enough apart to move on are taken, and the eighth is the first dropped.
  A dropped request sets CMD_ERROR.
* A configuration word during a frame: writes are pending until the frame
  ends, reads are answered as given in *Status packets*, and MBIST waits
  for the frame's end.
* A MBIST request with packets pending and ``out_ready`` low: the
  sequencer waits for the buffer to drain, and times out as above. No
  packet is overwritten.
* ``out_ready`` low with a region full: the writer holds and then drops as
  given above. Committed packets are never overwritten.
* READ and WRITE of one register in one cycle cannot happen, since one
  configuration word comes in a cycle.

Further rules
-------------

* Bits 43:40 of a configuration word are ignored.
* WIDTH and HEIGHT check all 32 data bits, so a value with any bit above
  bit 12 is refused with CMD_ERROR. CONTROL keeps bits 1:0 and ignores the
  rest.
* A second MBIST word while one waits or runs is dropped and sets
  CMD_ERROR.
* A STATUS flag that is set in the same cycle as a write of one to it stays
  set.
* A status packet's STATUS word and frame number (the low 16 bits of
  FRAME_COUNT) are taken when its request enters the queue, so they
  include the request's own effect (a READ of an unknown address already
  shows CMD_ERROR). The register value of a READ is the one at the decode
  of the READ.
* A frame summary or MBIST result that meets a READ in one cycle is queued
  first. The queue holds four READs and a summary, so within the READ
  bound neither is dropped. A request that finds the queue full is dropped
  and sets CMD_ERROR.
* A ``pix_sof`` inside a frame's word count counts as a word of that frame
  and sets FRAME_DROP. The words left over when the count ends are dropped
  without FORMAT_ERROR.
* Status requests wait in the queue while MBIST runs, from the drain wait
  until every MBIST done flag has fallen, and frames are refused for as
  long. A packet already in the status store leaves in the drain wait. A
  READ that waits in the queue then, or arrives while MBIST runs, is
  answered after MBIST, later than the delay in *Status packets*.
* Sequence numbers restart at 0 only on a core reset. A link reset leaves a
  gap where it dropped committed packets or the stored status packet. Frame numbers count every
  end-of-frame word, written or dropped.
* After a core reset the writers start again only when the link has
  answered the reset and every read pointer reads zero on the core side. If
  ``out_ready`` stays low the link cannot finish its packet, so the writers
  stay stopped and the planes' packets are dropped as above.
