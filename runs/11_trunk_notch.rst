Trunk notch at a taper
======================

The ECO in passes left the top with one miss in two checks, at one spot:
sign-off's routing check reported a Metal2 spacing violation on
``clock_trunk_core_clk_region_7_1`` at (2,329.92, 1,763.76) um, and drc
two M2.b (space or notch 0.21 um) at (2,330.07, 1,763.76) and
(2,329.77, 1,763.76) um. The router counted the spot clean in both ECO
runs.

Cause
-----

The trunk's routed wire at that spot, from the DEF of the final database:

.. code-block:: text

   NEW Metal2 ( 2329920 1764000 ) ( * 1765680 )
   NEW Metal2 TAPER ( 2329920 1763580 ) ( * 1764000 )
   NEW Metal2 TAPER ( 2329920 1763580 ) Via2_YX

The 0.4 um trunk wire ends at y = 1,763.80 um (half its width past its
last point). Below it, the router leaves the trunk rule for the last
0.42 um and reaches a ``Via2_YX`` at 1,763.58 um with a 0.2 um taper. The
via's Metal2 enclosure is 0.21 um wide and reaches up to 1,763.725 um, so
it sticks out 5 nm on each side of the taper, 0.075 um below the overhang
of the wide wire. The facing edges form two notches narrower than the
0.21 um Metal2 spacing, one on each side, which are the two M2.b markers.
In its own session, ``drt::check_drc`` on a 10 um box around the spot gave
no marker, with or without the net's rule, which matches the router's
report.

Fix
---

``flow/top/mend_tapers.tcl``, sourced by ``finish.tcl`` after the rail
cuts, decodes the wire of every net with a non-default rule. Where a taper
segment joins the end of a wide segment of that net on the same layer, a
via enclosure at its other end is wider than the taper, and the gap between
that enclosure and the wide wire's end is above zero but below the layer's
spacing, it adds a patch of the rule's width from the enclosure's far edge
to the wide wire. On the final database it found exactly this spot:

.. code-block:: text

   [INFO FLW-0981] Trunk notch on clock_trunk_core_clk_region_7_1, Metal2 at (2329.920, 1763.580): 0.075 um from the enclosure to the wide wire, patched.
   [INFO FLW-0982] 1 trunk notches patched.

The patch is ``RECT ( -200 -145 200 420 )`` at the via, so the trunk's
Metal2 is one 0.4 um bar from the via's enclosure up. No other Metal2 shape
lies within 0.6 um of it. The finish stage then ran again on
``5_4_eco.odb`` of the ECO at ``c31d937`` (fill, DEF, netlist, SDC,
extraction) and the GDS was merged again. The netlist and SDC came out
byte for byte as before, so the scan shift and four-state results of the
previous record stand for it.

Sign-off
--------

Whole top sign-off at ``049782f`` (``build/signoff/rawenc_top``,
``--record``, 12 cores, 75 minutes) gave **SIGNOFF PASS**: 30 checks
passed, and frozen, rebuilt, faults and record had nothing to judge.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 779 s
   PASS  lvs          11 of 11 items passed, 4177 s
   PASS  drc          3 of 3 items passed, 4447 s
   SIGNOFF PASS rawenc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - before (sign-off at ``c31d937``)
     - after (sign-off at ``049782f``)
   * - routing check
     - 1 Metal2 spacing
     - passed
   * - drc (main rules)
     - 2 M2.b
     - passed
   * - lvs
     - passed
     - passed
   * - setup, slow, every mode
     - +0.093 ns
     - +0.093 ns
   * - hold, fast, every mode
     - +0.027 ns
     - +0.027 ns
   * - IR drop at workload current
     - 1.10% VDD, 1.05% VSS
     - 1.10% VDD, 1.05% VSS
   * - mutants
     - passed
     - passed (26 of 30 over all modules, mutant 6 set aside)

The figures that ``--record`` wrote to ``runs/signoff.csv`` are the same as
before. The rows ``rawenc_top:routing`` and ``rawenc_top:drc`` are gone
from ``signoff/pending``, and with them every row of a sign-off check.

Own checks on this sign-off:

* ``make flat-timing`` passed: setup +0.099 ns at slow, hold +0.027 ns at
  fast in every mode, every path through the partitions' pins met.
* ``make ir-em``: IR 1.47% VDD and 1.40% VSS summed at 1.25 times the
  current (passes the 2%); EM fails as before, TopMetal1 1.36 (VDD) and
  1.27 (VSS) at the east taps and Metal1 1.19 at (2,877.43, 1,875.05) um.
* ``make clock-trunk`` fails as before, 117 segments at 0.2 um.

Trunk width, tried and not adopted
----------------------------------

The patch adds no path shape, so the trunk width check still counts the
same 117 segments at 0.2 um. Two causes lie behind them: the router's
tapers where a ruled net meets a cell pin, and the delay buffers that pad
the partitions' clock branches, whose short nets ``cts.tcl`` leaves at the
default rule (55 of the 117 segments, on 21 ``clock_trunk_u_plane*_clock_pad_*``
nets).

A scratch script on a copy of the final database gave those pad nets the
trunk rule and encoded the wire of every ruled net again with the rule on
each path that holds a wire segment (the RECT patches taken from a DEF of
the block). It drew 350 paths on 145 nets again, and ``make clock-trunk``
then passed on that copy. Sign-off's routing check on it
(``--only routing``, ``build/signoff/top-wide-routing``) failed:

.. code-block:: text

   fail rules/Metal_Spacing/Metal2: 117 ... VSS and clock_trunk_u_plane0_clock_pad_1 at 2724.960 1901.097 um ...
   fail rules/Metal_Spacing/Metal3: 31 ... clknet_5_29__leaf_clock_core_clk_region_10 and clock_trunk_u_plane3_clock_pad_2 ...
   fail rules/Short/Metal4: 8 ... clock_trunk_u_plane0_clock_5 and inst:u_plane0 at 939.210 1962.150 um ...

The widened tapers run into the neighbours that the router had placed at
the default spacing, the pad nets into the rails and leaves beside their
side-by-side buffers, and the last segment into each partition's clock pin
into the partition's obstruction. The change was not adopted. Meeting the
target needs the pad nets routed with the rule from the start and pin
access that keeps the rule, which is work for the clock tree and routing
stages.
