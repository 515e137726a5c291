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
FRAME_DROP, and the words up to the next accepted ``pix_sof`` are dropped.

Configuration words
-------------------

A word with ``pix_valid`` and ``pix_type`` is a configuration word. It may
arrive in any cycle, also inside a row. While a frame is coded, at most
four READ words may arrive in any 128 consecutive cycles. Each READ puts a
status packet into plane 0's region, and the writer takes no plane 0 words
while status packets wait, so READs that come faster can hold plane 0's
``st_ready`` low until its output queue overflows (see *Partition ports*).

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
FORMAT_ERROR, 6 CMD_ERROR, 7 MBIST_TIMEOUT.

ESCAPE codes every coefficient as an escape (the peak workload). SUMMARY
sends a frame summary status packet after each frame.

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
         reset, one more for each packet (status packets share region 0's)
31:16    frame number, low 16 bits
15:8     0
7:0      ``n``, the number of payload words
=======  ==========================================================

The CRC is the CRC-32 of IEEE 802.3 (reflected, initial value and final
XOR 0xFFFFFFFF) over the header and the payload, each word taken as eight
bytes, bits 7:0 first. This is ``zlib.crc32`` of the words in
little-endian byte order.

A data packet's payload is a run of one plane's stream words, in the
order the plane sent them. A packet is closed when it holds 62 words, when
it ends with the plane's end-of-frame word, or early when a status packet
needs plane 0's region. The frame number of a data packet is the number
of end-of-frame words that the plane had sent before the packet's first
word.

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
``128 (p >> 1)`` to ``128 (p >> 1) + 127``. Two packet writers, one for
each half, keep an open packet for each of their planes and share one CRC
network. A writer reserves the header word, writes the payload, and then
writes the CRC word and the header. Only then does it add one to the
region's committed packet count, which crosses to ``link_clk`` in Gray
code. The link reads the length from the header. It reads one word a
``link_clk`` cycle, faster than ``core_clk`` can sample a pointer that
moves a word at a time, so its read pointer crosses back in Gray code in
units of two words, one step at most every other ``link_clk`` cycle. Every
packet therefore starts at an even address, and a packet of odd length
leaves one unused word behind it.

The link serves the region with the most committed packets waiting. Among
equals it takes the next one after the region it served last, in plane
order.

When a plane's region has no free word, the writer stops taking that
plane's words for up to 16 cycles. If the region is still full, the
writer drops the open packet whole, sets the plane's overflow bit, and
drops that plane's words up to and including its next end-of-frame word.
The dropped packet still takes its sequence number, so the receiver sees
the gap.

Partition ports
---------------

The four partitions are ``u_plane0`` to ``u_plane3``. Every data and control
port is registered next to its pin.

===================  =====  ================================================
port                 dir    use
===================  =====  ================================================
``core_clk``         in     core clock
``core_rst_n``       in     reset, active low, from a ``core_clk`` register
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
``bist_start``       in     run MBIST while high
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
next, while the plane's region is full, or, for plane 0, while status
packets wait. A status packet costs five writer cycles, and plane 0's open
packet is closed before the first and a new one opened after the last.
The holds that follow are:

==============================================  ======  ===============
cause                                           planes  longest hold
==============================================  ======  ===============
packet closed and opened, the writer's other    all     9 cycles
plane served in turn
region full for 16 cycles, then the open        all     18 cycles
packet dropped
four status packets in a row                    0       46 cycles
==============================================  ======  ===============

There is no minimum time high between holds. Short holds follow each other
after as little as 3 cycles high, and a short hold can follow a status hold
after 4. The partition's 32-word queue is therefore sized for the rate at
which the writer takes words, not for one hold. At the peak workload, with
the minimum line blanking and ``out_ready`` high, a plane queue holds at
most 7 words without status packets. With four status packets it holds at
most 22 words (plane 0 held 33 cycles in one of its high rows), a margin
of 10. The 46-cycle hold occurs in the flush, where plane 2 shares the
writer and plane 0 fills only 14 words. These figures come from the region
model's cycle model of the writers (``python3 model/throughput.py
--status-burst``). Its receivers, writers, status queue and link reader
follow the RTL at ``be89a06`` cycle for cycle, and the planes' words are
timed by the model's coefficient schedule. It tried
7,152 burst starts over a 16-line frame, at every cycle of one of plane 0's
high rows, every second cycle of the flush and every 11th cycle elsewhere,
and repeated the worst 24 at the two other link clock phases.

The bound holds only with READ words limited as in *Configuration words*.
Bursts of four READs every 128 cycles still leave plane 0's queue at 22
words, and single READs every 32 cycles at 15. Status packets that keep
coming faster hold plane 0 for as long as they come. A READ every 24
cycles overflows the queues of planes 0 and 2 at the peak, and the words
are lost without a flag (``--burst-period 24 --burst-size 1``).

Status packets also take link time from the planes, and the link serves
the region with the most packets waiting, which is then plane 0's. At the
peak workload a single burst of four READs can fill region 2 or 3 (128
words), whose plane then waits up to 11 of the 16 cycles before a drop.
Bursts of four every 512 cycles dropped 2 packets in 32 runs, bursts every
128 cycles 32 packets in 32 runs, and single READs every 32 cycles 8
packets in 8 runs (``python3 model/throughput.py --burst-period N``, with
``--burst-size 1 --offsets 8`` for single READs). With one burst every
1,056 cycles, about one a sensor row, nothing was dropped, but a plane
waited 15 of the 16 cycles, so READs during a frame at the peak workload
leave almost no margin in the regions.

The ``cfg_*`` inputs are static while a frame is coded. The top sends
``px_sof`` only to an idle plane, that is one that has sent its
end-of-frame word. It pulses ``px_eof`` to all four planes in the cycle
after the frame's last pixel word has been sent to planes 2 and 3, and the
planes then start their flush passes together.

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
after it rises. ``out_valid`` is low through the link reset and until a
whole packet is ready.

Each side sees the other's reset as a flag through a two-flop synchronizer
in its own clock, on both edges. The Gray counts and pointers pass two
more stages than the flag, so that the flag always arrives first, and a
side ignores the other's counts while the flag is up.

* A core reset alone: the writers and partitions are reset and all
  uncommitted data is lost. The link finishes the packet that it has
  started, which is whole in the buffer, discards the committed packets
  not yet started, sets its pointers to zero and reports idle. The writers
  start again, at zero, once the link reports idle. The planes start with
  the next accepted ``pix_sof``.
* A link reset alone: ``out_valid`` falls within the reset's 3 cycles and
  the link's pointers are zero. The core side drops the open and
  committed packets, sets its pointers to zero, and drops each plane's
  words up to and including the plane's next end-of-frame word, unless the
  plane was between frames. It writes again once the link has left reset.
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
   write pointer. If that takes more than 65,536 cycles (for example with
   ``out_ready`` held low), MBIST stops without testing, MBIST_TIMEOUT is
   set, MBIST_RESULT reads ``0x800FFFFF`` and a kind 3 status packet is
   queued.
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
* Status and plane packets in plane 0's region: a status packet is never
  written inside an open plane 0 packet. Plane 0's open packet is closed
  first if it holds a word, the status packet is written whole, and plane
  0 then opens a new packet. Up to four status packets can wait. A further
  request is dropped and sets CMD_ERROR.
* A configuration word during a frame: writes are pending until the frame
  ends, reads are answered at once, and MBIST waits for the frame's end.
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
* A status packet's STATUS word and frame number are taken when its request
  enters the queue, so they include the request's own effect (a READ of an
  unknown address already shows CMD_ERROR). The register value of a READ is
  the one at the decode of the READ.
* A frame summary or MBIST result that meets a READ in one cycle is queued
  first. With one entry free the READ is dropped with CMD_ERROR.
* A ``pix_sof`` inside a frame's word count counts as a word of that frame
  and sets FRAME_DROP. The words left over when the count ends are dropped.
* Status packets wait while MBIST runs, from the drain wait until every
  MBIST done flag has fallen, and frames are refused for as long.
* Sequence numbers restart at 0 only on a core reset. A link reset leaves a
  gap where it dropped committed packets. Frame numbers count every
  end-of-frame word, written or dropped.
* After a core reset the writers start again only when the link has
  answered the reset and every read pointer reads zero on the core side. If
  ``out_ready`` stays low the link cannot finish its packet, so the writers
  stay stopped and the planes' packets are dropped as above.
