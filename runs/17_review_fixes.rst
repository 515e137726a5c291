Fixes of the Release 1.0 review
===============================

Release 1.0 was read again as a hand-off, and seven faults came out of it
(rows U1 to U7 of the review table). This record gives the runs that found
and checked the fixes. None of them is a whole ``make signoff``: the
partition was rebuilt and signed off once in a fresh clone, and the top was
tried only up to global routing.

Partition rebuild at ``84575fa``
--------------------------------

``make plane-final THREADS=8`` in a fresh clone at ``84575fa`` (pulled to
``9769249`` before the views stage, which changed only the view scripts),
then ``make signoff-plane SIGNOFF_JOBS=5``. It carries the grid built with
narrower halos, the 0.8 um ``core_clk`` pin, level 3 without its row-edge
flags and the transition limits.

Synthesis gives 34,161 cells and 7,291 flip-flops. The grid puts every rail
within 71.60 um of a via stack (``runs/16_rail_vias.tcl`` on
``2_floorplan.odb``):

.. code-block:: text

   VDD: 236 rails, the farthest points from a via (distance um, rail y um, vias):
        69.56    419.58  14
   VSS: 237 rails, the farthest points from a via (distance um, rail y um, vias):
        71.60   1791.72   4

After the tree, setup was +0.342 ns slow and hold +0.051 ns fast. The ECO
buffered 52 nets near the new 1.0 ns data limit or the SRAMs' 0.595 ns pin
limit (``FLW-0986`` in ``6_0_eco.log``). Sign-off:

.. code-block:: text

   FAIL  sdc          26 of 29 items passed, 2087 s
           fail driver/func: core_clk: driven by sg13g2_buf_16, and the specification has sg13g2_buf_4
   SIGNOFF FAIL rawenc_plane (not signed off): 29 passed; failed: sdc; not applicable: lock, rebuilt, levels, faults

Every other check passed: setup +0.447 ns, hold +0.048 ns fast and
+0.153 ns slow, 38.85 mW, IR drop 0.099% (1.18 mV, against 0.192% in
Release 1.0), DRC 0 (main rules), LVS passed, mutants 86.7% (control 85%).
The clone sits outside the folder of the locked limits, so lock was not
applicable there.

The failure is ours. ``84575fa`` drove the partition's ``core_clk`` from a
``sg13g2_buf_16``, as the top's trunk does, but the specification's port
driver is ``sg13g2_buf_4``. With ``buf_4``, the three tree roots on the
pin's net give it 0.30 ns at the slow corner (0.301 ns at
``clkbuf_0_core_clk/A`` on the Release 1.0 partition), over the 0.25 ns
clock-path limit. ``99c4026`` keeps ``buf_4`` and puts one entry buffer at
the pin in front of every load. A trial of the tree stage on this run's
placement gave the port net one load, setup +0.350 ns and hold +0.050 ns.
The partition's rebuild from synthesis with it was started at ``99c4026``
and had not ended when this record was written.

Clock slew and the views on Release 1.0
---------------------------------------

``scripts/flat_timing.sh top`` on the Release 1.0 sign-off folders, with
the new clock slew measurement, passed flat timing at the typical corner
too (setup +2.072 ns, hold +0.088 ns, func). With the clock-path limit set
to 0.20 ns in a copy of the SDC, ``scripts/clock_slew.sh`` failed as it
should:

.. code-block:: text

   func   slow_1p08V_125C  top         6950    0.1650      0  u_pbuf/a_dout_q[109]$_DFF_PN0_/CLK
   func   slow_1p08V_125C  u_plane0   13863    0.2252      2  u_plane0/clkbuf_0_u_coder/u_queue/g_entry[18].entry_clk/A
   FAIL clock_slew 24 clock pins over the limit

Release 1.0's worst clock pin is 0.225 ns (slow), at the root of a gated
sub-tree, so it is within the 0.25 ns limit.

``flow/scripts/view_clocks.tcl`` on the Release 1.0 hand-off views fails on
six clock pins (the top's ``core_clk`` at every corner, the partition's at
every corner), and passes on views written again from the same databases
with the new ``views.tcl``, within -0.051 to +0.020 ns of sign-off's
register arrivals.

Status packets
--------------

The region model at ``8c73eea`` gives the figures in the interface
(*Status packets*): at the peak workload, no plane packet is lost and no
plane waits longer than without READs, at the new bound of four READs in
any 1,024 cycles and at twice that rate. The bench passes 12 of 12 runs
with ``status_peak`` and the stalled-status sweep in ``reset_core``
(``signoff run --only lock,design,bench`` at ``40fac09``, 16 of 16 items).
``status_peak`` failed with READs at four in 128 cycles (answers dropped),
and the sweep failed on 11 of 23 steps with the link reader's zeroing put
back as it was before ``8c73eea``.

Top trial at ``40fac09``
------------------------

``make top-final THREADS=4`` in another clone, on the partition of the
rebuild above, with the buffered trunk of Release 1.0. Synthesis gives
23,847 cells and 3,661 flip-flops. After the tree:

.. code-block:: text

   [INFO FLW-0966] Worst setup slack at the slow corner after the tree: -1.131 ns.
   [INFO FLW-0966] Worst hold slack at the fast corner after the tree: 0.050 ns.
   [INFO FLW-0964] Partition ports: hold in 0.261, out 0.238 ns fast; setup in 0.305, out 4.900 ns slow; register mean 4.327 ns slow.

Release 1.0 had +0.125 ns there. The worst path is the link reset's
recovery into ``u_pbuf/u_reader/dout_q[21]``, through a chain of
``sg13g2_buf_1`` and ``buf_2`` fan-out buffers of 4.9 ns, since the link
reader's status words added registers on that reset. The global route was
still in its congestion rounds when this record was written (29 rounds, the
rule dropped on one ``link_clk`` region net, as in Release 1.0).

Clock trunk, the fourth approach
--------------------------------

``runs/17_trunk_wires_trial.tcl`` ran the flow's tree stage with the drawn
trunk (``a3cfcf3``) on Release 1.0's placement, with the partition master's
clock pin widened to 0.8 um. On ``4_cts.odb`` the trunk check passed with
no taper (narrowest 0.400 um, Metal4 stubs 0.800 um), the trunk's worst
slew was 0.177 ns slow and the four partition pins arrived within 0.006 ns.
The kit's KLayout main rules on a band 6 um around every trunk shape found
no marker at the trunk (``runs/17_trunk_band.py``); a Metal5 piece put
0.1 um from the trunk was flagged (M5.b).

The global route stopped in ``repair_design`` with GRT-0232 at the hub,
where the Release 1.0 placement, repaired under no transition limit, met
the new 1.0 ns limit with 400 slew misses. Moving that repair ahead of the
route gave overflow 0, but this reordering was not taken into the flow, as
a rebuilt placement repairs those nets itself. Detailed routing then
stopped with DRT-1231 on 14 pins of cells that the repair had moved under
supply via stacks. The routed trunk, its DRC after routing and the finish
stage on it are not checked yet.

Not run
-------

The top's whole flow with the drawn trunk, both sign-offs of the new
design, the own checks on it, and a CI run after ``99c4026`` beyond the
one that lands it.
