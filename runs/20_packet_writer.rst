Packet writer under a slow and a held link
==========================================

Two faults of the packet writer (``rtl/pbuf_writer.sv``) showed at the
top's ports. Both were repaired in ``7d38043`` (review rows V1 and V2),
and the repair's test for an empty plane queue was made exact in
``40841e0`` after its review (row V4). The output buffer's SRAM model
gained the same-address check that the interface claims (``ef902ef``, row
V3). The figures below come from the region model at ``40841e0`` and from
the top's bench (``signoff run signoff/rawenc_top.toml --only
design,bench``) before and after the repair.

Slow link
---------

With ``out_ready`` high in 2 of every 10 ``link_clk`` cycles over a 1024 x
16 ESCAPE frame, the writer takes a plane's words only as fast as the link
frees room, about 0.27 words a core cycle against the 0.62 that a plane
codes in its rows. Its hold counted only consecutive refusals and restarted
at every word that it took, so it never reached the 16 cycles of a drop.
``st_ready`` stayed low most of the time, the partition's 32-word queue
filled, and since the queue has no guard against a push when full, it
overwrote unread entries. The writer then sent wrong words under a good
CRC::

    %Error: word_queue.sv:93: Assertion failed in rawenc_tb.dut.u_plane0.u_coder.u_queue: word queue overflow
    ERROR at 716292.6 ns: case slow plane 0 tag 1 word 39: expected 1026780733031641, got 102b080919017841, packet 3 of region 0, word 45

The second line is from a build without assertions. The refusals now add
up until the stream receiver sees the plane's queue empty. The partition
pops its queue in every cycle after one in which ``st_ready`` was high,
unless the queue is empty, so no word two cycles after ``st_ready`` was
high shows the queue empty (``source_empty`` of ``pbuf_stream_rx``). The
cycle after a commit, in which the writer does not test the room, does not
count, so the peak workload with the link at full rate refuses no word.
The 16th refusal drops the open packet as before.

The first form of the repair (``7d38043``) cleared the refusals only when
the receiver had been empty for four cycles in a row. A short hold leaves
two words in the receiver and ``st_ready`` low, so the plane's queue could
empty unseen, and refusals of unrelated holds added up. With ``out_ready``
high 360 of every 400 cycles over a 4096 x 32 ESCAPE frame, plane 1 was
dropped after 37 of its 159 packets, which the writer before the repair
delivered whole. In the region model, with ``out_ready`` high 45 of every
50 cycles, the first form dropped plane 1 after 73 of 159 packets; the
writer before the repair and the exact test drop only plane 3, which the
link at 90% cannot keep up with at the peak.

Held link
---------

The room bound added the open packet's length before the cycle's write to
the committed words and compared with 124, so the margin of one word for a
write in that cycle was charged also when the slot wrote nothing. Behind
one committed full packet the second stopped at 61 payload words
(64 + 61 = 125) and was dropped after 16 cycles::

    ERROR at 664230.0 ns: held link: region 1 delivered 1 packets with 62 words, the last numbered 0, expected packets 0 and 1 whole

The bound now takes the length after the cycle's write against 125, and a
region holds two full packets.

Region model
------------

The model's writers take both changes, and its link side now has the link
queue and pin stage of ``link_output`` under an ``out_ready`` pattern.
``python3 model/throughput.py --ready-sweep`` codes the peak workload (16
plane lines) under 214 patterns: high in the first ``k`` of every ``n``
link cycles for ``n`` from 2 to 20, 45 of 50, 90 of 100 and 360 of 400,
random at 10% to 90% with four seeds, and held low. The same sweep on a copy of the model with the old writer
logic, outside the repository, gave the first column::

    before: out_ready patterns: 214, plane queue peak [162, 5, 5, 5] of 32 words at ('random', 30, 1), margin -130
            ... st_ready longest low [31, 23, 33, 29]
            link held: packets committed [2, 1, 1, 1], region high-water [126, 126, 126, 126] of 128
    after:  out_ready patterns: 214, plane queue peak [14, 13, 14, 13] of 32 words at ('periodic', 2, 3), margin 18
            patterns with packets dropped: 206, most refusals for room counted [16, 16, 16, 16] of 16,
            ... st_ready longest low [21, 20, 20, 21]
            link held: packets committed [2, 2, 2, 2], region high-water [127, 128, 128, 128] of 128

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (``7d38043``)
   * - highest plane queue, 214 ``out_ready`` patterns
     - 162 of 32 words
     - 14 of 32 words
   * - longest ``st_ready`` low, same patterns
     - 33 cycles (the interface gave 18)
     - 21 cycles
   * - full packets committed per region, link held
     - 2, 1, 1, 1
     - 2, 2, 2, 2
   * - refusals for room at the peak, link at full rate
     - 1 (the cycle after a commit)
     - 0
   * - READ table of the interface (13 runs)
     - as before
     - unchanged but for the refusal column
   * - bench ``backpressure``, slow-link case
     - queue assertion; a wrong word with assertions off
     - pass, overflow bits 1111, 186 words of each plane delivered
   * - bench ``backpressure``, held-link case
     - planes 1 to 3 deliver one packet
     - pass, sequence numbers 0 and 1 in every region

Most patterns drop packets, since the peak workload needs 99% of the link
in its high rows. The model self-test gained a slow-link and a held-link
test, which fail on the old writer logic.

Same-address check
------------------

The kit's behavioural SRAM core does not model a collision of its two
ports, so the 256x32 model holds every functional port A write outside the
region's committed words that the link has not read, and every port B read
inside them. The high-word macro of each half recognizes the header write
(``16'hA5C3`` in its top bits), which commits the words from the header up
to the region's last write. A link reset releases every committed word, and
a core reset releases them at the first write after it. With the room bound
raised from 124 to 130 in a scratch copy, only the ``backpressure`` run
failed::

    %Error: RM_IHPSG13_2P_256x32_c2_bm_bist.v:108: Assertion failed in rawenc_tb.dut.u_pbuf.u_obuf2.g_256.u_macro: u_obuf2 port A (core_clk) writes address 65, a committed word of region 1 that the link has not read

With the link reader's pad word dropped (``pad`` held at 0), the ``small``
run failed on a port B read of address 13 of region 0. On ``40841e0`` every
run passes with the check, and the bench fails a run in which data moved
but the models checked no write or no read.

Not checked
-----------

The claim that no ``out_ready`` pattern can overflow a plane queue rests on
the reasoning above and on the model's 214 patterns, not on a proof. The
bench runs one slow pattern. The layout of the repaired writer has not yet
been built or signed off.
