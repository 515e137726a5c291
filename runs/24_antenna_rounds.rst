Antenna rounds of the ECOs
==========================

The top's ECO at ``85b8997`` stopped in its third pass on FLW 998 (run
record *Top route round the inner output buffer SRAMs*)::

    Net: net7681
      Pin:   fanout7046/A (sg13g2_buf_2)
        Layer: Metal2
          Cumulative area ratio:  222.92
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

Three rounds of ``repair_antennas -iterations 1`` each inserted one diode
on that net, and after each route the gate was over again at the same
ratio. The databases of that run went with the machine, so the cause was
traced on the partition.

Cause
-----

``runs/24_antenna_rounds.tcl`` loads the routed partition of ``make
signoff`` at ``2b2eb9c`` (``5_2_route.odb``, before the ECO) and, in the
session's memory only, cuts the cumulative area limit of Metal2 and Metal3
from 200 to 100. 74 nets are then over. One round of ``repair_antennas``
inserted 113 diodes and left 3 nets over, all on Metal3::

    net1893  u_coder/u_lane1/g_band[5].u_context/_485_/A   Metal3  128.88
    net1893  u_coder/u_lane1/g_band[5].u_context/_487_/A   Metal3  124.15
    net3194  wire3200/A                                    Metal3  134.97
    net6794  fanout6797/A                                  Metal3  139.87

``check_antennas`` states for each gate and layer the limit it applied,
and the limit rises from the plain 100 to the diffusion limit on the first
layer through which a diode or a driver joins the gate. For
``fanout6797/A`` the required ratio stays 100 on Metal2 and Metal3 and
becomes 54,480 on Metal4, so its diode joins it only through Metal4. The
diodes that ``repair_antennas`` had put on these nets lay far from the
gates: on ``net3194`` 513 um east of ``wire3200``, beside the register
that drives the net, and on ``net6794`` 171 um west and 170 um north of
``fanout6797``, beside another load. A diode protects a gate only when
the two are joined through the layer being etched or those below it, so
a diode whose route to the gate climbs above that layer leaves the gate's
ratio as it was. The top's ECO showed that on ``net7681``: three rounds,
one diode each, and the same ratio after each.

Fix
---

``flow/scripts/gate_diodes.tcl`` takes the gates from the report of
``check_antennas`` and puts a diode in the nearest free site of a row
above or below the gate whose pin lies in the gate pin's column, within
two sites, so that the router can join the two on Metal2, the vertical
layer. Only where no such site exists within four rows does detailed
placement place the diode, next to the gate. Every other cell stays
locked, and the nets are routed again from new global routes. Both
levels' ECOs run ``repair_antennas`` in the first round and this in the
up to three rounds after it (``2b2eb9c``).

Trial
-----

The same script, later rounds by each method from the database after the
first round. Nets over after each round:

.. list-table::
   :header-rows: 1

   * - round
     - limit 100, ``repair_antennas`` only
     - limit 100, ``gate_diodes.tcl`` after the first round
     - limit 60, ``repair_antennas`` only
     - limit 60, ``gate_diodes.tcl`` after the first round
   * - start
     - 74
     - 74
     - 296
     - 296
   * - 1 (``repair_antennas``)
     - 3 (113 diodes)
     - 3 (113 diodes)
     - 36 (497 diodes)
     - 36 (497 diodes)
   * - 2
     - 1 (6 diodes)
     - 1 (4 diodes)
     - 5 (57 diodes)
     - 4 (41 diodes)
   * - 3
     - 0 (1 diode)
     - 0 (1 diode)
     - 1 (8 diodes)
     - 0 (5 diodes)
   * - 4
     - 
     - 
     - 0 (1 diode)
     - 

At limit 100, the second round's four diodes from ``gate_diodes.tcl`` lay
4.1 to 11.5 um from their gate pins. ``net1893`` stayed over at another of
its gates (``context_magnitude[5]`` register, ``D``), since the net was
routed again, and the third round's diode, 12.0 um from that pin, brought
it under. ``repair_antennas`` also brought the three nets under in two
more rounds there. At limit 60 the new rounds ended one round sooner,
with fewer diodes. Neither limit shows the stall of the top's ECO, where
one net stayed at the same ratio through three rounds. The
stall was reproduced only on a small routed test layout outside the
project (commit message of ``2b2eb9c``), where the three diodes that
``repair_antennas`` gave one gate, one to four rows away, joined it
through a Metal3 and a Metal4 hop.

The parser stops the ECO on a report that names a violation without its
net or pin, or no violated gate (FLW 925); both were seen on hand-written
reports.

Rebuild
-------

In ``make signoff RECORD=1 THREADS=12 SIGNOFF_JOBS=4`` at ``2b2eb9c`` the
partition's ECO needed only the first round (2 nets, 4 diodes, then 0),
and the strict antenna check on its GDS passed. Sign-off read the
partition's figures of the run at ``0e48182`` again (setup +0.527 ns,
hold +0.044 ns, 38.904 mW, cell area 882,091 um2) and passed 29 checks,
but ``mutants`` failed at 83.3% (25 of 30), with survivor 24 not set
aside. It ran beside the top's 12-thread detailed route and the trials
above. ``75898b8`` makes the top's flow wait for the partition's
sign-off. The top's global route repeated that of ``85b8997`` exactly
(3.876 m, setup -1.643 ns, hold -0.214 ns slow and -0.160 ns fast), and
its detailed route gave the same violation counts after each iteration
(13,892, 2,293, 1,711, 365, 215, 175, 168, 107 after iteration 7, and 0
after iteration 16). ``check_antennas`` then found 8 nets over, and
``repair_antennas`` inserted 10 diodes (8 at ``85b8997``). The route after
them read 257, 59, 50, 32, 32 and 0 violations, and then 0 antenna
violations, so the top's route stage is recorded. The ECO had started when
this record was last changed.

Not run
-------

When this record was last changed the top's ECO had not reached an
antenna round, and the fix has not been seen
on ``net7681`` or on any other net of the top. The top's finish, GDS,
sign-off and strict antenna check, and the own checks that read the
final databases of both levels, have not run at ``2b2eb9c``.
