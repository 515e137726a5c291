Region high-water marks at the peak workload
============================================

The reference model's region run (``python3 model/throughput.py``) codes a
4,096-pixel-wide frame with ESCAPE set, at the minimum line blanking of 32
cycles, with the link always ready, and varies the link phase, the fill of
each plane's open packet (0 to 61 words) and the round-robin start.

With the flush as first written, each plane flushed the tail of its frame
right after its own last line, at one column every two cycles. Planes 0 and
1 then flushed while planes 2 and 3 still received the last row, at six to
seven coefficients a cycle against the 4.3 that the link carries::

    region high-water 128 128 128 128, plane queues up to 497 of 32 words
    FAIL output regions at the peak workload

The fix adds a partition input ``px_eof``, which the top pulses to all four
planes after the frame's last row, and the level 1 flush reads one column
every three cycles. All four planes then flush together at about four
coefficients a cycle::

    region high-water 99 114 96 113 (62 packet phases, 64 rows)
    region high-water 115 at worst (256 rows)
    link utilization 88.1% in rows 6 to 61, 83.4% over the frame and its tail
    PASS output regions at the peak workload, proposed flush pacing

.. list-table::
   :header-rows: 1

   * - flush
     - worst high-water mark (words of 128)
     - margin
   * - right after each plane's last line, 1 column / 2 cycles
     - 128 (overflow)
     - none
   * - all planes on ``px_eof``, 1 column / 3 cycles
     - 115
     - 13 words

The model leaves out idle link cycles between packets, status packets, the
hold-then-drop rule and gaps inside rows, and it takes the clock crossings as
fixed delays of four cycles. The bench's ``workload`` run measures the same
frame on the RTL and finds no overflow.
