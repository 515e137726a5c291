Partition ECO on run 3: reset recovery and fast hold
====================================================

Run 3 met timing at sign-off, but on two thin margins. Recovery of
``core_rst_n`` at the word queue was +0.046 ns at the slow corner, because
the flow never times recovery and had built the reset tree of ``buf_1``
chains for slew alone. Hold at the fast corner was +0.035 ns on the scan
paths between the context file's segment means, under the flow's own hold
margin of 0.05 ns. Both were repaired on the routed database of run 3 by an
ECO stage, ``flow/plane/eco.sh``, which runs ``flow/plane/eco.tcl`` and then
the flow's final report and GDS in their own variant (``FLOW_VARIANT=eco``).

The ECO works as follows:

- It reads run 3's ``6_final.odb`` and sign-off's SPEF of that database for
  the slow and the fast corner, so that the repairs see the slack that
  sign-off reports. The tree builder had escaped the slashes in the names of
  1,865 clock buffers and nets, which sign-off writes with plain slashes.
  These are renamed first, and the stage stops if any driver with a load is
  left unannotated.
- It reads the SDC in the flow's implement mode, enables recovery checks and
  runs ``repair_timing`` for setup to a margin of 0.1 ns, then for hold to
  0.05 ns. Buffer removal, pin swaps and cloning are off, so every change is
  a new or resized cell.
- Unchanged cells are locked around ``detailed_placement``. The wires of
  every net whose pins, cells or places changed are destroyed, and the nets
  are routed again incrementally, followed by antenna checks, fill and
  ``global_connect``.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - setup and recovery repair
     - 6 recovery endpoints under the margin, ``fanout6369`` resized from
       ``buf_1`` to ``buf_2``
   * - hold repair
     - 19 endpoints, 19 ``sg13g2_dlygate4sd3_1``
   * - placement
     - 20 cells placed, at most 34 um from their first place
   * - routing
     - 40 nets rerouted; detailed route 813 violations after the first
       pass, 0 after the fourth; antennas 0
   * - time
     - 42 min (pin access 12, detailed route 21, final report and GDS 5)

The detailed router rebuilds its pin access and guides for the whole design,
so most of the time does not depend on the size of the change. The stage was
run a second time with the scripts as committed, which added the router and
argument checks, and gave the same DEF and netlist in 35 minutes.

Sign-off
--------

Sign-off's ``[files]`` now name the ``eco`` variant, and the whole run was
repeated on it (``build/signoff/rawenc_plane``, with ``--record``). The worst
slacks::

    func  slow_1p08V_125C  setup     +0.2965  u_coder/u_lane1/u_packer/g_slot[7].acc_value[12]/D
    func  slow_1p08V_125C  recovery  +0.4362  u_coder/u_queue/g_entry[23].entry_value[50]/RESET_B
    func  slow_1p08V_125C  hold      +0.1642  u_l1_rowbuf0/g_1024.u_macro/A_DIN[14]
    func  fast_1p32V_m40C  hold      +0.0491  u_coder/u_lane1/g_band[1].u_context/g_mean[2].mean_value[3]/SCD

.. list-table:: Run 3 against the ECO, sign-off figures
   :header-rows: 1

   * - figure
     - run 3
     - ECO
   * - recovery, slow
     - +0.046 ns
     - +0.436 ns
   * - setup, slow
     - +0.294 ns
     - +0.297 ns
   * - hold, slow
     - +0.162 ns
     - +0.164 ns
   * - hold, fast
     - +0.035 ns
     - +0.049 ns
   * - placed cells without fill
     - 42,417
     - 42,436
   * - wire, vias
     - 2.436 m, 322,174
     - 2.437 m, 322,489

The views were written again from the ``eco`` variant, and the abstract is
the same as run 3's. In the slow Liberty view ``core_rst_n`` now needs
3.08 ns of setup before the clock, against 3.47 ns in run 1's view.

A ``[frozen]`` table with the start at run 3's ``6_final.odb`` and ports,
logic, clock_tree, placement, pins, pin_order and outline kept passes
sign-off's frozen check (``--only frozen`` on a copy of the configuration),
once ``fanout6369`` is excepted from placement. Detailed placement moved that
cell by 30 um after it was resized.

Besides slack, the run passed electrical, antenna, routing, drc (main
rules), lvs, ir, equiv, rtl, power and the other layout and timing
checks. It failed bench, coverage, mutants and gatesim, all on ``test=mbist``
alone::

    fail run/test=mbist: BENCH FAIL, after: ERROR at 395.0 ns: the bench needs
         the SRAM models of tests/models on all 20 macros, 0 found

The testbench in the checkout at the time required the SRAM fault models of
``tests/models``, which the sign-off configuration did not yet name as the
macros' models, so the failure does not concern the layout. Every other test
passed on the RTL and on both netlists.

Whole sign-off with the SRAM models named
-----------------------------------------

With the models named under each macro, the ``[frozen]`` table in the
configuration and the ``[files]`` on the ``eco`` variant, the whole run was
repeated at commit ``c57780f`` (``build/signoff/rawenc_plane``,
``--record``)::

    PASS  frozen       8 of 8 items passed
    PASS  slack        63 of 63 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS rawenc_plane: 29 passed; not applicable: rebuilt, levels, goals, faults, record

Mutants were 26 of 30 (86.7%) and control mutants 17 of 20, coverage 99.7%
of lines and 96.7% of branches, power 38.6 mW and static IR drop 0.074% at
the workload current.

What is still open
------------------

- ``make plane-final`` now runs the ECO after sign-off's parasitics of the
  ``full`` variant, but that sequence has not been run from a clean build.
- The antenna branch of the stage (repair and route again) was not exercised,
  since the first route after the ECO had no antenna violation.
