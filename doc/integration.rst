Integration notes
=================

``rawenc_top`` goes onto the companion chip as one hard block. It is an
L-shaped outline that holds four hardened ``rawenc_plane`` partitions, the
four output buffer SRAMs and the top logic, with its own power grid on
TopMetal1 and TopMetal2. Signal pins lie on Metal3 and Metal4 at the west
edge, on the notch's two inner edges and at the east edge. The ports,
registers and packets are specified in *Interface*, and the floorplan and
clocking in the plan.

The figures come from ``make signoff`` in a fresh clone, started at
``7c9336e`` and resumed at ``46a4574`` with the same stage inputs (run
record *Release 1.0 run*), unless a figure names another run. Every stage of
both levels was built from committed files in that run.

Status
------

Both levels give SIGNOFF PASS on the final databases, and every own check
passes but one, so the block is not signed off: the clock trunks taper to
the plain width at 59 places (85.9 um) near cell and partition clock pins.
It is listed in ``signoff/pending``. The views below are those of Release
1.0.

Views
-----

``make handoff`` collects the views of the final databases in
``build/handoff``. It needs the routed databases of both levels, the
report of ``make ir-em`` and the sign-off output of the same whole run
(``build/signoff``). The views now in ``build/handoff`` are those that it
wrote after Release 1.0, before the changes below.

=====================================  ==============================================
file                                   content
=====================================  ==============================================
``rawenc_top.gds``                     layout, partitions and SRAMs merged in
``rawenc_top.lef``                     abstract: outline, pins, obstructions
``rawenc_top.v``                       final netlist, scan inserted
``rawenc_top_{slow,typ,fast}.lib``     timing model, one corner a file
``rawenc_top_{slow,typ,fast}.spef``    parasitics of the top's own nets
``rawenc_top_{func,shift,mbist}.sdc``  constraints of each mode, resolved
``rawenc_plane/``                      the partition's GDS, LEF, netlist, Liberty
                                       and SPEF of each corner
``ir_em.txt``                          IR drop and EM at 1.25 times the peak
                                       current, worst wire per layer
=====================================  ==============================================

The Liberty views of both levels are written by ``flow/scripts/views.tcl``,
each in a session that holds its corner alone. The SPEF uses the kit's
nominal extraction rules with 12% more capacitance at slow and 12% less at
fast, and ``|`` as its hierarchy divider. The netlists are flat, but the
clock tree's nets are named after hierarchical nets
(``clknet_0_u_coder/stream_clk``), and with ``/`` the timer found no such
net when the SPEF was read back. The partition's views of Release 1.0 were
therefore timed with 2,185 loaded drivers, most of them in gated clock
trees, without parasitics. A view session now stops on any loaded driver
without them. The Liberty views take ``scan_en`` and ``test_mode`` as free
inputs, so they hold the functional and the shift arcs together. The SDC of
each mode is written out from ``flow/sdc/rawenc_top.sdc``, so it needs none
of the project's scripts.

Every arc of a view starts at a pin, without a driving cell, so the chip's
own drivers count once.

* Clock-to-output arcs are nominal, and the chip derates them with its
  other cell delays.
* Setup, hold, recovery and removal arcs carry our 5% OCV and are tables
  over the transition at the data pin, from 0 to 1.0 ns.
  ``write_timing_model`` times its model without the SDC's derates, and a
  timer derates cell and net delays but not the checks of a library cell,
  so ``views.tcl`` times each check arc again from its pin with the derates
  in, at five transitions. At an ideal edge and without the derates the
  same sums must give the model's own values to 2 ps, or no view is
  written. The chip must not derate these checks again.
* ``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin are
  the earliest and latest arrival at the level's own registers, each the
  mean of its early and late latency, as sign-off counts them, from an
  ideal edge at the pin. The SRAM clock pins, which lead on purpose, and
  the partitions' registers, whose insertion lies in their own views'
  arcs, are left out.

Release 1.0's views lacked all three. Its partition's check arcs had no
OCV and an ideal edge, so the recovery of ``core_rst_n`` was 2.918 ns at
slow, where the same database now gives 3.162 ns at an ideal edge and
3.378 ns at 0.57 ns, the edge that the top gives ``u_plane2``. The model's
own clock tree figures took the latest sink through a partition's tree but
wrote only the delay to that partition's pin, and the earliest sink was an
SRAM clock pin, which put the maximum below the minimum in the top's views.

Clock arcs against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` ends with ``flow/scripts/view_clocks.tcl``. It fails
unless the rising-edge ``min_clock_tree_path`` and ``max_clock_tree_path``
of every clock pin, in every view of both levels, lie within 0.06 ns of the
earliest and latest register arrival that sign-off gives at the same
corner in functional mode (the ``sink`` lines of its ``sta.tsv``). Sign-off
drives each clock pin from the SDC's driving cell, whose delay opens every
clock path in its setup and hold reports. The check takes the mean of that
delay in the first path of each report off sign-off's arrivals, because
the views start at the pin.

The tolerance covers the one difference that remains, the edge at the
clock pin:

* Timed once more with ``sg13g2_buf_4`` put back at its clock pins, the
  view session of each level gave sign-off's earliest, latest and mean
  register arrival of Release 1.0 to 0.1 ps at slow, and the partition's
  also at fast. Extraction and the way an arrival is counted add nothing.
* Without the cell, the first stage of the tree sees an ideal edge where
  sign-off has the cell's slew and its share of the pin's wire. On the
  Release 1.0 databases this moves every arrival by -0.051 ns at slow,
  -0.005 ns at typical and +0.020 ns at fast at the partition's clock pin
  (0.170 pF, a 0.28 ns edge at slow), and by -0.033 ns to -0.008 ns at the
  top's clock pins.

The tolerance is the largest of these, 0.051 ns, rounded up to 0.06 ns.
These figures are the check's own output for views that
``flow/scripts/handoff.sh`` and ``flow/scripts/plane_views.sh`` wrote from
the final databases of Release 1.0, with ``HANDOFF_BUILD`` and
``PLANE_VIEWS_WORK_HOME`` set to a folder that links that run's files. The views of
Release 1.0 themselves miss the tolerance at six of nine clock pins, by
0.35 to 1.73 ns.

Outline and pins
----------------

The outline's bounding box is 5,557.92 by 3,806.46 um (21.16 mm2), with its
origin at the southwest corner. The southwest notch, 1,839.36 by
1,523.34 um, is left for the sensor receiver, and the L covers 18.35 mm2
(FLW-0922 in the floorplan log of the run).

Every signal pin is a 0.2 by 1 um shape that reaches 1 um into the block. A
position is the centre of the shape along its edge and the coordinate of
the edge across it. A bus row gives its lowest bit first. The table is
printed by ``scripts/pin_table.tcl`` from the floorplan database of the
run::

    PIN_TABLE_ODB=build/top/results/ihp-sg13g2/rawenc_top/base/2_floorplan.odb \
      openroad -no_init -no_splash -exit scripts/pin_table.tcl

===================  =========  =================  ======  ====================  ====================  ==========
pins                 direction  side               layer   x (um)                y (um)                pitch (um)
===================  =========  =================  ======  ====================  ====================  ==========
``scan_in[18:0]``    input      west               Metal3  0.00                  1,543.50 to 1,709.82  9.24
``scan_en``          input      west               Metal3  0.00                  1,719.06
``test_mode``        input      west               Metal3  0.00                  1,728.30
``core_rst_n``       input      west               Metal3  0.00                  1,737.54
``core_clk``         input      west               Metal3  0.00                  1,746.78
``link_clk``         input      west               Metal3  0.00                  1,756.02
``link_rst_n``       input      west               Metal3  0.00                  1,765.26
``scan_out[18:0]``   output     west               Metal3  0.00                  1,774.50 to 1,940.82  9.24
``pix_data[25:0]``   input      notch, north edge  Metal4  1,819.20 to 1,747.20  1,523.34              2.88
``pix_valid``        input      notch, east edge   Metal3  1,839.36              1,429.68
``pix_type``         input      notch, east edge   Metal3  1,839.36              1,432.62
``pix_sol``          input      notch, east edge   Metal3  1,839.36              1,435.56
``pix_sof``          input      notch, east edge   Metal3  1,839.36              1,438.50
``pix_data[47:26]``  input      notch, east edge   Metal3  1,839.36              1,503.18 to 1,441.44  2.94
``out_data[63:0]``   output     east               Metal3  5,557.92              1,846.32 to 1,952.16  1.68
``out_last``         output     east               Metal3  5,557.92              1,953.84
``out_ready``        input      east               Metal3  5,557.92              1,955.52
``out_valid``        output     east               Metal3  5,557.92              1,957.20
===================  =========  =================  ======  ====================  ====================  ==========

We compared the 163 signal pin shapes of this database, layer and
rectangle, with the LEF abstract that ``make handoff`` wrote from the run's
final database, and none differs. The supply pins
``VDD`` and ``VSS`` are the block's TopMetal2 straps, fed at the taps given
under *Supply*. The block routes signals up to TopMetal1, and TopMetal2
carries power only.

Port budgets
------------

The block was closed with the budgets below, each taken from the mean
clock arrival at the block's registers. Every input was driven by
``sg13g2_buf_4`` and every output loaded with 20 fF, in every mode. A
minimum delay of 0 means that the block keeps its own hold margin with no
delay outside.

.. list-table::
   :header-rows: 1
   :widths: 34 10 28 28

   * - ports
     - clock
     - func and mbist
     - shift
   * - ``pix_data[47:0]``, ``pix_valid``, ``pix_type``, ``pix_sof``,
       ``pix_sol``
     - core_clk
     - input 3.5 ns max, 0 min
     - input 16 ns max, 0 min
   * - ``out_ready``
     - link_clk
     - input 3.4 ns max, 0 min
     - input 16 ns max, 0 min
   * - ``out_data[63:0]``, ``out_valid``, ``out_last``
     - link_clk
     - output 3.75 ns max, 0 min
     - output 16 ns max, 0 min
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - core_clk
     - no budget, 10 ns inside
     - input and output 16 ns max, 0 min
   * - ``scan_in[18]``, ``scan_out[18]``
     - link_clk
     - no budget, 7.5 ns inside
     - input and output 16 ns max, 0 min
   * - ``scan_en``, ``test_mode``
     - core_clk
     - held at 0
     - held at 1, input 16 ns max, 0 min
   * - ``core_rst_n``
     - core_clk
     - asynchronous, 10 ns inside
     - asynchronous, 40 ns inside
   * - ``link_rst_n``
     - link_clk
     - asynchronous, 7.5 ns inside
     - asynchronous, 40 ns inside

The shift budgets are 40% of the 40 ns shift period. "Inside" is a bound
on the path from the pin into the block, without clock latency and without
a hold check. The scan ports carry nothing in functional and MBIST
operation, because ``scan_en`` holds every flip-flop on its functional
input and an AND gate with ``scan_en`` at the end of each chain holds the
scan outputs low. The budgets and the limits are in ``signoff/rawenc_top.limits.toml``
and ``flow/sdc/rawenc_top.sdc``.

The pixel bus must be launched on ``core_clk`` and the output stream taken
on ``link_clk``. The external delays must include the chip's own wires to
the pins, because the block saw only an ideal driver cell and a lumped load.

Clocks
------

============  ====================  ======  =================  ====================
clock         func and mbist        shift   source             uncertainty
============  ====================  ======  =================  ====================
``core_clk``  10 ns (100 MHz)       40 ns   chip clock         setup 0.3 ns,
                                                               hold 0.05 ns
``link_clk``  7.5 ns (133.33 MHz)   40 ns   serializer         setup 0.22 ns,
                                                               hold 0.05 ns
============  ====================  ======  =================  ====================

``core_clk`` carries the sensor's pixel rate and ``link_clk`` comes from
the downstream serializer. The two are asynchronous and meet only in the
output buffer, through two-flop synchronizers, so the chip needs no
constraint between them. Both enter at their west-edge pins, where the
block's own trees start.

The partition clock pins are balanced to one another, and the top's
registers follow them by the partition's own tree. The figures below are
from the clock tree stage of the run, with parasitics
estimated from placement (``FLW-0962`` and ``FLW-0967`` in
``build/top/logs/ihp-sg13g2/rawenc_top/base/4_cts.log``, and the head of
``4_cts_timing.rpt``). The partition's own tree is the
``max_clock_tree_path`` of its clock pin (rising edge) in the partition's
Liberty views in ``build/plane/views``.

==================================================  ========  ========  ===========================================
point                                               slow      fast      after routing
==================================================  ========  ========  ===========================================
``core_clk`` pin to ``u_plane0`` clock pin          2.732 ns  1.511 ns  not given by the sign-off
``core_clk`` pin to ``u_plane1`` clock pin          2.818 ns  1.425 ns  not given by the sign-off
``core_clk`` pin to ``u_plane2`` clock pin          2.753 ns  1.528 ns  not given by the sign-off
``core_clk`` pin to ``u_plane3`` clock pin          2.744 ns  1.523 ns  not given by the sign-off
partition clock pin to its registers                1.815 ns  0.859 ns  same, from the routed partition
``core_clk`` pin to the top's registers, mean       4.418 ns  2.022 ns  4.285 ns slow, 1.831 ns fast
``link_clk`` pin to the top's registers, mean       3.848 ns  1.792 ns  3.689 ns slow, 1.587 ns fast
==================================================  ========  ========  ===========================================

The column after routing gives the arrival at the register nearest the
mean in sign-off's own timing run of the top (``reference`` in its
``sta.tsv``), which reports no arrival at the partition clock pins.

The SRAM clock pins are driven ahead of the registers around them, by
0.980 ns for the output buffer on ``core_clk`` and 0.979 ns on ``link_clk``
at the slow corner in the same log (FLW-0965). The chip's timing must take the block's
clock insertion from the Liberty views (``min_clock_tree_path`` and
``max_clock_tree_path`` of each clock pin), because the port budgets count
from the mean register arrival.

Resets
------

Both resets are active low, asynchronous at their pins and synchronized on
both edges inside the block in their own clock. *Interface*, *Resets*,
gives the full rules. In short:

==============  ================================  ==================================================
reset           minimum length                    what it does alone
==============  ================================  ==================================================
``core_rst_n``  160 ns (16 cycles of each clock)  Takes effect 4 ``core_clk`` cycles after it falls
                                                  and ends 4 cycles after it rises. The partitions
                                                  and writers are reset, uncommitted data is lost,
                                                  the link finishes each packet whose read it has
                                                  started (at most three) and drops the rest. Pixel
                                                  words before the fifth rising edge after the
                                                  release are dropped, and coding starts at the
                                                  next accepted ``pix_sof``.
``link_rst_n``  160 ns (16 cycles of each clock)  Takes effect 3 ``link_clk`` cycles after it falls
                                                  and ends 3 cycles after it rises. From the time it
                                                  takes effect ``out_valid`` is low until a whole
                                                  packet is ready. At power-up the output stream is
                                                  undefined until a link reset has taken effect, and
                                                  the serializer must ignore it until then. The core
                                                  side drops its open and committed packets, and
                                                  each plane's words up to its next end of frame.
==============  ================================  ==================================================

In test mode each reset reaches its flip-flops straight from the pin, so
both resets must stay high through scan shift.

Test
----

Scan shift
~~~~~~~~~~

Every flip-flop of both levels is on a scan chain. To enter shift:

#. Stop both clocks low, with both resets high.
#. Raise ``test_mode``, then ``scan_en``.
#. Shift at 25 MHz on both clocks. The scan bench runs them in phase,
   drives ``scan_in`` and samples ``scan_out`` while the clocks are low.
#. To leave, stop the clocks low and lower ``scan_en``, then ``test_mode``.

The scan shift simulation (``make scan-shift-top``) passed this sequence
through all 19 chains on the final netlist of the run (54,091 shift
edges). Every chain ends in an AND gate with ``scan_en``, so ``scan_out``
is low outside shift. In the table, ``p`` is the plane and ``c`` the
partition's own chain.

.. list-table::
   :header-rows: 1
   :widths: 26 18 10 8 38

   * - chains
     - ports
     - clock
     - flops
     - source
   * - 0, 4, 8 and 12 (chain 0 of ``u_plane0`` to ``u_plane3``)
     - ``scan_in[4p]``, ``scan_out[4p]``
     - core_clk
     - 1,822
     - FLW-0944 in the partition's placement log
       (``full/3_1_place_gp_skip_io.log``) of the run
   * - 1 to 3, 5 to 7, 9 to 11 and 13 to 15 (chains 1 to 3 of each
       partition)
     - ``scan_in[4p + c]``, ``scan_out[4p + c]``
     - core_clk
     - 1,823
     - same
   * - 16
     - ``scan_in[16]``, ``scan_out[16]``
     - core_clk
     - 1,308
     - FLW-0944 in the top's ``3_place.log`` of the run
   * - 17
     - ``scan_in[17]``, ``scan_out[17]``
     - core_clk
     - 1,309
     - same
   * - 18
     - ``scan_in[18]``, ``scan_out[18]``
     - link_clk
     - 851
     - same

The longest chain sets the load time, 1,823 x 40 ns = 72.9 us a pattern.
The chain lengths follow from the flip-flop count (the plan, *Scan chains*).

MBIST
~~~~~

MBIST runs in functional operation at full clock rate, with ``scan_en`` and
``test_mode`` low, and needs no test pin. *Interface*, *MBIST*, gives the
sequencer's rules.

#. Between frames, present one configuration word: ``pix_valid`` and
   ``pix_type`` high and ``pix_data`` = ``48'h3000_0000_0000`` (opcode 3).
   A word sent during a frame waits for the frame to end.
#. Keep ``out_ready`` high until the output buffer has drained. New frames
   are refused with FRAME_DROP until MBIST ends.
#. March C- runs on all 20 SRAMs. In ``make mbist-netlist`` of the run
   (the bench's MBIST run on the final netlists of both levels) the result
   came 249.6 us after the buffer drained, and 250.4 us after the MBIST
   word in a second request between frames.
#. The result leaves as a kind 3 status packet (*Interface*, *Output
   stream*), and MBIST_RESULT (address 0x06) holds it until the next MBIST
   result.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - MBIST_RESULT
     - meaning
   * - ``0x8000_0000``
     - every SRAM passed
   * - bit 31 and some of bits 19:0
     - each set bit is a failing SRAM: bit ``4p + i`` is SRAM ``i`` of plane
       ``p``, and bits 16 to 19 are ``u_obuf0`` to ``u_obuf3``
   * - ``0x800F_FFFF`` with MBIST_TIMEOUT in STATUS
     - the buffer did not drain within 65,536 cycles and nothing was tested

Supply
------

Each rail is fed at five taps on the block's TopMetal2 straps, where the
chip's rings cross them: three on the north edge (T1 to T3, west to east)
and two on the east edge (T4 and T5, south to north). The positions are
those of ``signoff/rawenc_top.toml`` and of ``power_taps.toml`` written by
the floorplan of the run. Each analysis takes the taps as
ideal sources at the nominal supply.

=====  ====  =======================  ============================================
tap    rail  position (um)            current at the workload (mA)
=====  ====  =======================  ============================================
T1     VDD   (939.60, 3,774.68)       12.1
T2     VDD   (2,778.96, 3,774.68)     10.0
T3     VDD   (4,618.32, 3,774.68)     9.3
T4     VDD   (5,530.00, 935.26)       71.7
T5     VDD   (5,530.00, 2,855.26)     70.8
T1     VSS   (939.60, 3,790.68)       11.7
T2     VSS   (2,778.96, 3,790.68)     9.6
T3     VSS   (4,618.32, 3,790.68)     8.9
T4     VSS   (5,546.00, 951.26)       72.1
T5     VSS   (5,546.00, 2,871.26)     71.6
=====  ====  =======================  ============================================

The currents are those that ``make ir-em`` reads from the solver's own
run on the top's sign-off. Each rail's
taps add up to 173.9 mA, against 174.2 mA from the total power at 1.2 V,
and the two east taps carry 82% of it. At 1.25 times the current each east
tap feeds about 89 to 90 mA.

The specification allows 2% of static drop per rail at 1.25 times the
peak-workload current, and the two levels share it (the plan, *Power grid,
IR drop and electromigration*). A partition's drop adds to the top's at its
TopMetal1 pins.

=========  ============  ==============  ===========================================
level      at workload   at 1.25 times   measured
=========  ============  ==============  ===========================================
top        1.4%          1.75%           1.11% VDD, 1.06% VSS
partition  0.2%          0.25%           0.075% VDD, 0.192% VSS
sum        1.6%          2.0%            1.48% VDD, 1.57% VSS at 1.25 times
=========  ============  ==============  ===========================================

The measured column comes from both levels' sign-offs, and its sum, at 1.25
times, from ``make ir-em`` on them. The workload power of the top was
208.7 mW, with each partition counted at 38.8 mW from its own run, so about
174 mA flows in each rail at 1.2 V. The partition's VSS figure comes from
two rails that lost their via stacks next to the SRAM halos (run record
*Release 1.0 run*). The drop of the chip's rings, bumps and
package up to the taps is outside this budget.

Electromigration
----------------

The specification holds every supply wire and via within 70% of its
technology LEF DC limit, halved for 15 years at 125 C, so within 0.35 of
``DCCURRENTDENSITY``, at 1.25 times the peak-workload current. The table
gives the worst wire or via of every supply layer at each level, from
``make ir-em`` of the run (copied from ``build/handoff/ir_em.txt``).
The current is at 1.25 times the workload, the limit is 0.35 of the LEF's
figure for that width or number of cuts, and the partition's places are in
its own coordinates. Every ratio is within 1.

=====  ====  =========  ============  =============  ==========  =====  ====================
level  rail  layer      current (mA)  width or cuts  limit (mA)  ratio  place (um)
=====  ====  =========  ============  =============  ==========  =====  ====================
top    VDD   Metal1     0.1281        0.440 um       0.1540      0.832  (2,828.11, 1,867.32)
top    VDD   Via1       0.1031        10 cuts        1.4000      0.074  (2,834.34, 1,890.00)
top    VDD   Metal2     0.0121        0.290 um       0.2030      0.060  (5,525.49, 1,905.12)
top    VDD   Via2       0.1031        10 cuts        1.4000      0.074  (2,834.34, 1,890.00)
top    VDD   Metal3     0.0022        0.200 um       0.1400      0.016  (5,530.41, 1,882.44)
top    VDD   Via3       0.1031        10 cuts        1.4000      0.074  (2,834.34, 1,890.00)
top    VDD   Metal4     0.1510        4.420 um       3.0940      0.049  (3,493.91, 341.65)
top    VDD   Via4       0.1031        10 cuts        1.4000      0.074  (2,834.34, 1,890.00)
top    VDD   Metal5     0.0830        2.000 um       1.4000      0.059  (3,489.51, 266.56)
top    VDD   TopVia1    0.1560        4 cuts         1.9600      0.080  (3,487.02, 346.92)
top    VDD   TopMetal1  26.5750       12.000 um      63.0000     0.422  (5,535.04, 941.22)
top    VDD   TopVia2    50.9013       36 cuts        126.0000    0.404  (5,530.00, 935.26)
top    VDD   TopMetal2  38.7000       12.000 um      67.2000     0.576  (5,441.36, 935.26)
top    VSS   Metal1     0.1124        0.440 um       0.1540      0.730  (2,840.64, 1,863.54)
top    VSS   Via1       0.0835        10 cuts        1.4000      0.060  (2,783.00, 1,871.10)
top    VSS   Metal2     0.0086        0.290 um       0.2030      0.043  (28.33, 3,768.66)
top    VSS   Via2       0.0835        10 cuts        1.4000      0.060  (2,783.00, 1,871.10)
top    VSS   Metal3     0.0021        0.200 um       0.1400      0.015  (28.33, 3,768.66)
top    VSS   Via3       0.0835        10 cuts        1.4000      0.060  (2,783.00, 1,871.10)
top    VSS   Metal4     0.2394        4.420 um       3.0940      0.077  (3,485.07, 313.30)
top    VSS   Via4       0.0835        10 cuts        1.4000      0.060  (2,783.00, 1,871.10)
top    VSS   Metal5     0.1254        2.000 um       1.4000      0.090  (3,490.29, 316.56)
top    VSS   TopVia1    0.1263        4 cuts         1.9600      0.064  (3,435.68, 316.92)
top    VSS   TopMetal1  26.3500       12.000 um      63.0000     0.418  (5,551.04, 2,819.88)
top    VSS   TopVia2    49.3325       36 cuts        126.0000    0.392  (5,546.00, 951.26)
top    VSS   TopMetal2  55.4625       12.000 um      67.2000     0.825  (5,542.42, 2,871.26)
plane  VDD   Metal1     0.0286        0.160 um       0.0560      0.511  (1,197.64, 313.74)
plane  VDD   Via1       0.0609        5 cuts         0.7000      0.087  (1,722.28, 427.14)
plane  VDD   Via2       0.0609        5 cuts         0.7000      0.087  (1,722.28, 427.14)
plane  VDD   Via3       0.0609        5 cuts         0.7000      0.087  (1,722.28, 427.14)
plane  VDD   Metal4     0.0244        2.810 um       1.9670      0.012  (1,415.19, 1,589.50)
plane  VDD   Via4       0.0609        5 cuts         0.7000      0.087  (1,722.28, 427.14)
plane  VDD   Metal5     0.0280        2.000 um       1.4000      0.020  (283.80, 1,439.80)
plane  VDD   TopVia1    0.0609        2 cuts         0.9800      0.062  (1,722.28, 427.14)
plane  VDD   TopMetal1  0.0000        2.200 um       11.5500     0.000  (1,495.48, 16.95)
plane  VSS   Metal1     0.0815        0.440 um       0.1540      0.529  (675.13, 423.36)
plane  VSS   Via1       0.0715        5 cuts         0.7000      0.102  (777.28, 52.92)
plane  VSS   Via2       0.0715        5 cuts         0.7000      0.102  (777.28, 52.92)
plane  VSS   Via3       0.0715        5 cuts         0.7000      0.102  (777.28, 52.92)
plane  VSS   Metal4     0.0330        4.420 um       3.0940      0.011  (24.88, 1,594.14)
plane  VSS   Via4       0.0715        5 cuts         0.7000      0.102  (777.28, 52.92)
plane  VSS   Metal5     0.0151        2.000 um       1.4000      0.011  (22.36, 1,589.80)
plane  VSS   TopVia1    0.0715        2 cuts         0.9800      0.073  (777.28, 52.92)
plane  VSS   TopMetal1  0.0000        2.200 um       11.5500     0.000  (701.68, 407.34)
=====  ====  =========  ============  =============  ==========  =====  ====================


The partition's TopMetal1 rows carry no current in its own run, which feeds
the partition from all its TopMetal1 pins at once. Its pins in the top, and
the vias onto them, are judged from a flat solve of each partition with the
top's drops and taps around it: at most 0.163 of the limit (TopMetal1 of
``u_plane1``, VDD).

Not checked
-----------

* The top's timing and power rest on the partition's abstracts, so its
  figures are estimates for the paths and currents inside a partition. The
  partition's Liberty views are timing abstracts written one corner a
  session, so no view carries more than its own corner. Flat timing
  across the hierarchy (``make flat-timing``), with every partition's own
  netlist and parasitics, passes at +0.396 ns setup (+0.411 ns on the core reset
  into ``u_plane1``) and +0.051 ns hold in the run of Release 1.0, whose ECO
  judged every check at a partition pin 11% longer because its views were
  0.318 ns more optimistic than the flat path on that reset. The views now
  carry the derates in their check arcs and agree with the flat path within
  about 0.02 ns, so the ECO applies no derate of its own.
* Power, and from it every IR and EM current, is computed at the typical
  corner only (1.2 V, 25 C), with the SRAMs' typical Liberty power. The IR
  and EM figures are estimates for the slow corner at 125 C.
* The top's IR analysis ties each partition's supply pins to one node at
  the partition's middle height. ``make ir-em`` therefore judges the
  partition pins and the vias onto them from a flat solve of each partition
  with the top's drops and taps around it, which bounds the current from
  above (run record *EM at the east taps and at the clock hub*). In the
  run every supply wire and via is within its limit, at most 0.832 of it
  (Metal1 of the top, VDD).
* The clock trunks from the root to each partition's clock pin are at
  twice minimum width except at 59 tapers, 85.9 um in all, near cell pins
  and at the four partition clock pins, on the final top of the run
  (``make clock-trunk``).
* The clock insertion figures above are from the clock tree stage, with
  placement parasitics.
* ``make handoff`` writes the LEF abstract with its obstructions drawn over
  the L only, so the notch is free (``flow/scripts/top_abstract.tcl``). The
  abstract carries no antenna data on the signal pins.
* The views handed off with Release 1.0 gave ``core_clk`` a fast
  ``max_clock_tree_path`` of 1.096 ns, below its ``min_clock_tree_path`` of
  1.349 ns. ``write_timing_model`` took the max at a partition's clock pin
  and the min at an SRAM clock pin. Views written now take both from the
  level's own registers, and ``make handoff`` holds them to sign-off's
  register arrivals (*Views*). The views of Release 1.0 fail that check and
  should not be used.
* Scan capture is neither simulated nor timed. The shift mode holds
  ``scan_en`` high, and no pattern or capture mode exists.
* MBIST was simulated with the kit's behavioural SRAM core inside the
  project's own wrappers, whose stuck-at cells the bench sets. No other
  fault model was run.
