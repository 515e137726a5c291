EM at the east taps and at the clock hub
========================================

``make ir-em`` on the sign-off of the top at ``049782f`` and of the
partition at ``e079645`` failed EM at 1.25 times the peak-workload current
with three misses. IR drop passed (1.47% VDD, 1.40% VSS summed).

.. code-block:: text

   rawenc_top     VDD   Metal1    wire     0.1086         0.260 um    0.0910  1.194  (2877.425, 1875.048)
   rawenc_top     VDD   TopMetal1 wire    15.6625         2.200 um   11.5500  1.356  (5440.840, 938.850)
   rawenc_top     VSS   TopMetal1 wire    14.6250         2.200 um   11.5500  1.266  (5478.640, 2865.010)

We traced each miss in the solver's own output (``ir/RAIL.current.csv``
and ``ir/RAIL.voltage.csv`` of the sign-off folders) and found that all
three come from the way the solver attaches an instance to the grid, and
not from a wire of the layout. ``scripts/ir_em.py`` now judges both kinds
closer to the layout. That leaves one miss, a Metal1 rail at the clock hub
at 1.02.

Partition supply pins at the east taps
--------------------------------------

At the top each partition is one instance whose supply pins are its
TopMetal1 straps (2.2 um wide, one VDD strap every 75.6 um). The solver
gives every pin shape one node at its centre, which is the partition's
middle height (y = 941.46 um for ``u_plane3``, placed MX, and 2,861.70 um
for ``u_plane2``), and joins those nodes to the instance's node. The
partition's 32.2 mA (38.6 mW) is therefore drawn from that one row. Both
rows lie next to an east tap. The VDD TopMetal2 strap of the tap at
y = 935.26 um ends at 941.26 um, and the VSS strap of the tap at
2,871.26 um starts at 2,865.26 um. The current of the east taps flows west
along these straps and drops straight into the easternmost partition
straps, a few microns from the row:

.. code-block:: text

   TopMetal1,5440.8400,936.2400,TopMetal1,5440.8400,941.4600,1.253e-02
   TopMetal1,5365.2400,936.2400,TopMetal1,5365.2400,941.4600,8.563e-03
   TopMetal1,5289.6400,936.2400,TopMetal1,5289.6400,941.4600,5.612e-03
   TopMetal1,5478.6400,2861.7000,TopMetal1,5478.6400,2868.3200,1.170e-02

In the layout the partition's cells draw their current over its whole
area, through 690 TopVia2 drops (for ``u_plane3`` VDD) where the top's
TopMetal2 straps cross its straps every 60 um. To show the difference we
solved one partition flat (``openroad`` with ``analyze_power_grid``):

* the partition's own grid from its final database, with each cell's power
  from its sign-off power table (``power/instances.tsv``, 38.6 mW),
* the top's TopMetal2 straps over it, the east TopMetal1 leg and every
  TopVia2 between them, copied from the top's database into the partition's
  coordinates,
* the east tap as the only source, so that the partition's whole current
  enters on the tap's side.

The last point overstates the current near the tap, because at the top the
other taps feed the leg and the western straps as well. A second run with a
source on every drop gives the other bound. Both were made with a scratch
script on the sign-off folders above, output in
``/var/cache/rawenc-build/emD/study/`` (2 threads, under 2 minutes each).

.. list-table::
   :header-rows: 1

   * - easternmost partition strap, at 1.25 times
     - top solve
     - flat, east tap only
     - flat, every drop a source
   * - ``u_plane3`` VDD, x = 5,440.84 um
     - 15.66 mA, 1.356
     - 1.73 mA, 0.149 (``plane3_vdd_tap``)
     - 0.14 mA, 0.012 (``plane3_vdd_drops``)
   * - ``u_plane2`` VSS, x = 5,478.64 um
     - 14.63 mA, 1.266
     - 1.83 mA, 0.158 (``plane2_vss_tap``)
     - 0.12 mA, 0.010 (``plane2_vss_drops``)

The strap current near the tap is set by how the top's TopMetal2 straps
share the tap's current, and the partition's straps carry only a small
part of it north and south. The TopMetal1 misses are a fault of the
solver's model, and no grid change is needed. The TopVia2 figure of the old
report (0.656 on a drop into ``u_plane2`` at y = 2,855.26 um) has the same
cause.

Metal1 beside the clock hub
---------------------------

The miss at (2,877.43, 1,875.05) um is a 0.03 by 0.335 um segment from the
VDD rail at y = 1,874.88 um to a node in the upright branch (0.26 um wide)
of the VDD pin of ``u_pbuf/g_rx[2].u_rx/fanout2162``, a ``sg13g2_buf_1``.
That cell draws 0.37 uA, yet the segment carries 86.9 uA. The rail beside it
carries 0.37 uA, so the rail's current passes through the cell's attach
node, which the solver joins to the branch and to another rail node at
near zero resistance (``/var/cache/rawenc-build/emD/stub/trace.out``):

.. code-block:: text

   u_pbuf/g_rx[2].u_rx/fanout2162 sg13g2_buf_1 0.444 uW = 0.370 uA
   Metal1,2876.8000,1874.8800,Metal1,2877.4100,1874.8800,8.692e-05
   Metal1,2877.4100,1874.8800,Metal1,2877.4400,1875.2150,8.692e-05
   Metal1,2877.7000,1874.8800,Metal1,2878.4600,1874.8800,3.715e-07
   Metal1,2878.4600,1874.8800,Metal1,2878.7200,1874.8800,8.734e-05

In the layout the branch is a dead end that carries only its cell's
current, and the 87 uA flows in the 0.44 um rail, which gives 0.705 at
1.25 times. This miss is also the solver's, and the cell is a fan-out
buffer next to the hub, not a clock buffer.

Change to the check
-------------------

``scripts/ir_em.py`` now does two things differently. Every other rule and
the report's rows are as before.

* A segment that leaves a rail sideways for a node that lies only in a
  standard cell's pin is judged twice: the smaller of its current and the
  cell's own current (from the level's ``power/instances.tsv``) at the
  branch's width, and its whole current at the rail's width. The worse one
  is reported. 21,899 such segments at the top and 49,000 in the partition.
* A partition's supply pins and the vias onto them are taken out of the
  top's solve. For each partition and rail the check solves the partition
  flat with the top's TopMetal1, TopMetal2 and TopVia2 within 100 um of it,
  fed only from the taps of ``signoff/rawenc_top.toml`` in that window, and
  judges the pin segments and the vias onto them from that run. Eight runs,
  two at a time with 2 threads each.

The flat model is the conservative bound of the table above, since it
leaves out the taps and grid beyond the window. The dropped alternative,
every drop a source, would hide the current that the TopMetal2 straps pass
through the partition's straps.

Results
-------

Before is the script as last changed at ``35797af``, after is the changed
script, each run as
``python3 scripts/ir_em.py rawenc_top=/var/cache/rawenc-build/signoff/rawenc_top_049782f
rawenc_plane=/var/cache/rawenc-build/signoff/rawenc_plane_e079645 --out FOLDER``
with ``FLOW_HOME=/opt/orfs/flow``, into ``/var/cache/rawenc-build/emD/ir_em_before``
and ``/var/cache/rawenc-build/emD/ir_em_after``. The second took 11
minutes with at most 4 threads.

.. list-table::
   :header-rows: 1

   * - level, rail, layer
     - before
     - after
   * - top VDD Metal1
     - 1.194, 0.26 um branch at (2,877.43, 1,875.05)
     - 1.016, 0.44 um rail at (2,825.01, 1,874.88)
   * - top VSS Metal1
     - 0.791, 0.26 um branch
     - 0.724, 0.44 um rail
   * - top VDD TopMetal1
     - 1.356, partition strap
     - 0.416, east leg (partition straps 0.163 at worst)
   * - top VSS TopMetal1
     - 1.266, partition strap
     - 0.415, east leg (partition straps 0.153 at worst)
   * - top VDD TopVia2
     - 0.656, drop into a partition
     - 0.399, 36-cut via at the east tap (drops 0.144 at worst)
   * - top VSS TopVia2
     - 0.722, drop into a partition
     - 0.386, 36-cut via at the east tap (drops 0.198 at worst)
   * - partition VDD Metal1
     - 0.562, 0.26 um branch
     - 0.500, 0.44 um rail
   * - partition VSS Metal1
     - 0.666, 0.26 um branch
     - 0.455, 0.44 um rail
   * - misses
     - 3
     - 1

Every other row and the IR drop are unchanged. The flat runs report, for
the two partitions at the east taps:

.. code-block:: text

   rawenc_top     note: flat run of u_plane3 VDD from 1 taps: 4505 pin segments, worst TopMetal1 0.135 at (5440.840, 942.700); 690 of 690 vias onto the pins and 25 resistors in no via (one cut), worst TopVia2 0.143 at (5440.840, 935.260)
   rawenc_top     note: flat run of u_plane2 VSS from 2 taps: 4590 pin segments, worst TopMetal1 0.141 at (5478.640, 2857.920); 720 of 720 vias onto the pins and 21 resistors in no via (one cut), worst TopVia2 0.198 at (5481.100, 2866.480)

With a VDD tap moved onto the VSS strap (y = 951.26 um, in a copy of the
configuration given with ``--config``), the check failed as it should, in
``/var/cache/rawenc-build/emD/ir_em_bad``:

.. code-block:: text

   FAIL ir_em cannot run: rawenc_top: the VDD tap at (5530.0, 951.26) lies on no TopMetal2 wire of the net

Remaining miss
--------------

The VDD rail at y = 1,874.88 um now shows 1.016 at x = 2,825.01 um, in the
span between the via stacks at x = 2,774.5 and 2,834.2 um. Each of the two
spans from 2,715.3 to 2,834.2 um feeds 156 uA of cells, chiefly the
``sg13g2_buf_16`` roots of the clock regions. The same attach nodes bridge
most of this rail as well. Pieces of rail under the cells' pin branches
carry up to 125 uA, and the pieces between them under 1 uA. A hand model of the rail alone
(``/var/cache/rawenc-build/emD/stub/ladder.out``: 0.307 ohm per um, each
cell's current at its centre, the stacks as ideal sources) gives 96 uA on
the western span and 82 uA on this one, 0.78 and 0.66 at 1.25 times. That
model leaves out the neighbouring spans and the stacks' own resistance, so
the check keeps the solver's figure and the miss stands.

Two fixes are open and neither was run:

* In the layout, halve the spans of the hub rows. The stacks follow the
  top's TopMetal1 straps (``TOP_TM1_PITCH``, 59.3 um in effect), so a pitch
  of 30 um in ``flow/top/config.mk`` would about halve the rail current, to
  near 0.5 by the solver's figure. Note that it doubles the straps'
  share of TopMetal1 in the spine, where about 330 wires cross.
* In the check, judge a rail span between two stacks by the rail's own
  resistance and the currents of the cells on it, with the stacks' voltages
  from the solve.

Not run
-------

* No layout change was made or rebuilt, and sign-off's own IR check was not
  run again. Its figures above are those of the runs at ``049782f`` and
  ``e079645``.
* The flat runs leave out the top's cells and Metal1 to TopVia1 within the
  window, and the taps beyond it. Their IR drop (up to 2.6% for
  ``u_plane0``, all from one tap) is not an IR figure of the design and is
  not reported.
* The partition's own TopMetal1 rows still read 0.000, because its sign-off
  solve feeds every strap at its full length. Its strap currents are judged
  only in the top's flat runs.
