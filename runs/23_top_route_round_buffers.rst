Top route round the inner output buffer SRAMs
=============================================

The top's detailed route stalled over ``u_obuf2`` in the rebuilds at
``c78d96e`` and ``743b9a7`` (run records *Release 1.1 run* and *Antennas
through the SRAMs' own wiring*). This run traces the stall to the nets
that crossed the inner pair of output buffer SRAMs, routes them round the
pair instead, and rebuilds both levels with the packet writer's repair,
the trunk repeaters and the diodes.

Cause
-----

The report of iteration 15 of the route at ``743b9a7`` put 246 of its 299
violations within x 2,550 to 2,700 um and y 250 to 400 um, over
``u_obuf2`` (x 2,056 to 2,759 um, y 242 to 379 um)::

    118 Metal Spacing TopMetal1     48 Short Metal4     37 Short TopMetal1
     19 Short Metal5                12 Metal Spacing Metal5  7 Cut Spacing Via4

The nets in them were few and long: ``net7167`` (49 markers), the link
reader's selects ``net4534``, ``net4531`` and ``net4528``, the port B
march controller's ``state[2]`` and ``port_b_start_sync``, and the write
data of ``u_obuf0`` and ``u_obuf2`` driven by repair buffers at y 530 to
1,040 um. A listing of the grid-stage database found 128 nets with pins
both in the channel between the SRAM rows (y 141 to 242 um) and within
400 um north of the inner pair: the link reader's ``word_data`` on its
way to the output stage, 8 of the port B march controller, 3 of the
port A one, the writers' SRAM side and the repair buffers on those nets.
Over the macro, Metal4 holds its own supply stripes and obstructions and
Metal5 the buffer grid's straps, so a net that crosses from north to
south has only TopMetal1 and the gaps between the stripes. The global
router gave the crossings guides on TopMetal1 without overflow, and the
detailed router could not fit them in 150 um of the macro's width.

Fix
---

``flow/top/global_route.tcl`` closes Metal4, Metal5 and TopMetal1 over
the two SRAMs in R0 (``u_obuf2``, ``u_obuf3``) to signals, so nets
between the channel and the logic north of it go round the pair: through
the 40 um gap between them or past their outer ends, with about 177 um
on each side. The south pair stands against the die's edge and is
crossed by nothing. The earlier trial that closed only Metal4
(``runs/21_sram_metal4_obstruction.patch``) moved the crossings up to
TopMetal1.

``flow/top/eco.tcl`` also runs ``block_diodes.tcl`` in every pass after
its repairs, as the partition's ECO does, so that a net that the ECO
gives to a block input gets its diode.

Global route
------------

The same placement and tree stage, global route at ``85b8997`` against
the partition's views of ``0c6443c`` (identical to those of the clean
partition rebuild below)::

    [INFO GRT-0018] Total wirelength: 3875716 um
    Total          3668313        443655           12.09%             0 /  0 /  0
    [INFO FLW-0971] Worst setup slack at the slow corner at global route: -1.643 ns.
    [INFO FLW-0971] Worst hold slack at the slow corner at global route: -0.214 ns.
    [INFO FLW-0971] Worst hold slack at the fast corner at global route: -0.160 ns.

No guide of any net lies over the interior of ``u_obuf2`` or
``u_obuf3``. The worst setup path is the one of ``743b9a7`` (-1.447 ns
there), a reader status word through ``u_pbuf/u_reader/_1995_``, an
``sg13g2_a22oi_1`` that drives ``word_data[12]`` towards the output
stage; that net now goes round the macro.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - iteration
     - ``743b9a7``
     - ``85b8997``
   * - 0
     - 13,245
     - 13,892
   * - 3
     - 914
     - 365
   * - 5
     - 711
     - 175
   * - 10
     - 444 (309 over ``u_obuf2``)
     - 54
   * - 15
     - 299 (246 over ``u_obuf2``)
     - 4
   * - 16
     - 289
     - 0
   * - 17
     - 882
     - 

After iteration 5 no marker lay over the output buffer. 164 of the 175
were Metal2 spacing and shorts, and 174 lay within x 2,600 to 3,000 um and
y 1,600 to 2,000 um, at the stream receiver of plane 2 and the clock
trunk's region feeds in the spine, where the earlier routes also spent
their last iterations. ``repair_antennas`` then added 8 diodes, and the route
after it ended with 0 violations and 0 antenna violations. The detailed
route stage took 2 h 8 min on 7 threads.

ECO
---

``make top-final THREADS=7`` at ``85b8997`` went on into the ECO, which
reads sign-off's extraction of the routed top::

    [INFO FLW-0993] Pass 1: 608 pins near their limits, 7 clock nets over the slew target, setup -3.482 ns, hold -0.215 ns.
    [INFO FLW-0917] Pass 1: 70 antenna diodes beside block inputs and the gates they drive.
    [INFO FLW-0994] Pass 1: 747 cells added or resized.
    [INFO FLW-0993] Pass 2: 127 pins near their limits, 5 clock nets over the slew target, setup -0.675 ns, hold -0.004 ns.
    [INFO FLW-0917] Pass 2: 6 antenna diodes beside block inputs and the gates they drive.
    [INFO FLW-0993] Pass 3: 15 pins near their limits, 2 clock nets over the slew target, setup -0.012 ns, hold -0.032 ns.
    [INFO FLW-0917] Pass 3: 5 antenna diodes beside block inputs and the gates they drive.
    [ERROR FLW-0998] Antenna violations remain after the ECO.

The reader's ``a22oi`` and ``a21oi`` gates that drive ``word_data`` to
the output stage had slews of 1.0 to 4.2 ns on the longer routes round
the macro, since the repair ahead of the route sees the placement's
straight estimate; the ECO's slow-stage step gave 28 of them a buffer in
pass 1. Pass 2 still found slews up to 1.99 ns on fanout buffers of the
march controllers and the reader near the macro. Each pass's route
ended with 0 violations. In pass 3 the route's antenna step found one
net over the limit three times, inserted one diode each time, and the
net was over again after each route, so the ECO stopped on FLW 998::

    Net: net7681
      Pin:   fanout7046/A (sg13g2_buf_2)
        Layer: Metal2
          Cumulative area ratio:  222.92
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

``net7681`` is a net that pass 3's repairs made, so it is not in the
database of pass 2. Why the diodes did not cover it was not found. The
ECO's output of pass 2 (``5_4_eco.odb``) stands, but with the stop no
finish, GDS or sign-off of the top followed.

Clean rebuild
-------------

``make signoff RECORD=1 THREADS=8 SIGNOFF_JOBS=4`` ran in a clean clone
of ``0e48182``, whose stage inputs equal those of ``85b8997``, from 03:55,
with the partition built in the same build folder from a clean checkout
of ``4563b8d`` (the same partition inputs) by ``make plane-final
THREADS=8`` from 02:50:

* Partition: its views are byte for byte those of the partition used
  above, and its ``6_final.odb`` files too.
  ``SIGNOFF PASS rawenc_plane: 30 passed``; setup +0.527 ns, hold
  +0.044 ns, 38.904 mW, cell area 882,091 um2. ``make
  antenna-gds-plane`` passed (699 s).
* Top: the global route and every iteration of the detailed route gave
  the same figures as above, and the ECO's first pass read the same 608
  pins and -3.482 ns. It was still in the ECO when its runs were
  stopped. Every figure so far equalled the run above, so the same
  antenna stop is expected there; that was not seen.

Not run
-------

The top's finish, GDS, sign-off, the strict antenna check on its GDS,
and the own checks that read the top (flat timing, clock slew, IR drop
and EM, clock trunk width, scan shift, MBIST and four-state simulation on
the final netlist, utilization) did not run, nor did ``make handoff``.
The slow-link and held-link cases of the bench run ``backpressure`` run
in the top's sign-off, on RTL and netlists, so they did not run here.
