Partition run 3: routed timing met at sign-off
==============================================

Run 3 is the partition's third pass through the clock tree, routing, fill and
GDS (``FLOW_VARIANT=full``), at the RTL of run 1. It was started from the
placed database of run 1 with these changes to the flow:

- Timing repair after the tree and at global routing works to a setup margin
  of 0.3 ns (``SETUP_SLACK_MARGIN``). Sign-off times the slow corner with 12%
  more capacitance than the flow's extraction, which cost run 1 about 0.44 ns
  on the packer loop.
- ``post_cts.tcl`` splits every clock net with more than 8 sinks onto new
  buffers of the same size. The tree builder had given the roots of three
  gated trees 16 sinks each (``u_coder/stream_clk`` and two context state
  clocks), against the kit's fanout limit of 8.
- The SRAM clock lead is measured against the registers that drive each SRAM,
  with a target of 1.0 ns at the placement estimate (run 2), since routing
  took about 0.2 ns off the lead in run 1.
- Fill uses ``sg13g2_fill_8`` down to ``fill_1``, widest first, and sign-off
  runs the kit's main DRC rules only, as at a release of over 10,000 cells.
  Run 1's extra rules had not finished in 180 minutes.

The routed database was taken through ``do-5_3_fillcell`` to ``do-gds`` in
288 s. The views came from ``flow/scripts/plane_views.sh full`` in 250 s. The
abstract's 138 pins have the same shapes as run 1's.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock tree
     - 7 min
     - three clock nets of 16 sinks split; flow estimate setup +0.309 ns slow,
       hold +0.050 ns fast, 163 hold buffers
   * - global route
     - 11 min
     - overflow 0 (Metal2 44.8%, Metal3 36.4%, Metal4 15.1%, Metal5 6.4%);
       180 setup endpoints repaired to the margin; antennas 0 after repair
   * - detailed route
     - 66 min
     - 0 violations, 2.44 m of wire, 322,174 vias, antennas 0
   * - fill and final report
     - 5 min
     - 42,417 cells and 4 SRAMs without fill, 108,635 fill cells, 57%
       utilization

Sign-off
--------

The whole run (``signoff run signoff/rawenc_plane.toml -j 6 --record``, in
``build/signoff/rawenc_plane``) passed lock, design, size, structure, antenna,
equiv, placement, crossings, grid, bench, parasitics, electrical, slack,
corners, routing, drc, coverage, rtl, power, exceptions, constrained, clocks,
sdc, macros, ir and lvs. The worst slacks by mode and corner, as sign-off
reports them::

    func  slow_1p08V_125C  setup     +0.2944  u_coder/u_lane1/u_packer/g_slot[7].acc_value[12]/D
    func  slow_1p08V_125C  recovery  +0.0456  u_coder/u_queue/g_entry[23].entry_value[50]/RESET_B
    func  slow_1p08V_125C  hold      +0.1624  u_l1_rowbuf0/g_1024.u_macro/A_DIN[14]
    func  fast_1p32V_m40C  hold      +0.0348  u_coder/u_lane1/g_band[1].u_context/g_mean[6].mean_value[9]/SCD
    shift fast_1p32V_m40C  hold      +0.0348  (the same scan path)

The mbist mode gives the func figures, and TNS is 0 in every mode. The
verdict was ``SIGNOFF FAIL``, on gatesim alone, with mutants open (see the
last section).

.. list-table:: Run 1 against run 3, sign-off figures
   :header-rows: 1

   * - figure
     - run 1
     - run 3
   * - setup, slow (packer loop)
     - -0.214 ns, 163 endpoints, TNS -11.59 ns
     - +0.294 ns, TNS 0
   * - recovery, slow (``core_rst_n``)
     - -0.086 ns, 7 endpoints
     - +0.046 ns
   * - hold, slow
     - -0.005 ns at ``u_l2_rowbuf`` ``A_DIN``
     - +0.162 ns at ``u_l1_rowbuf0`` ``A_DIN``
   * - hold, fast
     - +0.034 ns
     - +0.035 ns
   * - clock nets over fanout 8
     - 3 (16 sinks)
     - 0
   * - fill cells
     - 348,638
     - 108,635
   * - drc
     - extra rules over 180 min, no verdict
     - main rules passed in 27 min
   * - wire, vias
     - 2.43 m, 321,744
     - 2.44 m, 322,174

SRAM hold and clock lead
------------------------

The lead is the mean clock arrival at the registers that drive an SRAM's
inputs minus the arrival at the SRAM's clock pins, each taken midway between
early and late. It was measured in our own OpenSTA session on the routed
database, with the kit's extraction rules scaled as sign-off scales them.
Hold is the worst over the SRAM's inputs, and it agrees with sign-off's to the
picosecond at the slow corner.

.. list-table::
   :header-rows: 1

   * - SRAM
     - lead, slow (ns)
     - hold, slow (ns)
     - lead, fast (ns)
     - hold, fast (ns)
   * - ``u_l1_rowbuf0``
     - 0.863
     - +0.162
     - 0.433
     - +0.135
   * - ``u_l1_rowbuf1``
     - 0.881
     - +0.186
     - 0.441
     - +0.141
   * - ``u_l2_rowbuf``
     - 0.915
     - +0.197
     - 0.461
     - +0.147
   * - ``u_l3_rowbuf``
     - 0.905
     - +0.252
     - 0.450
     - +0.163

The lead at the slow corner is 0.86 to 0.92 ns after routing, against about
0.8 ns in the plan, and no SRAM input misses hold at either corner.

What is still open
------------------

- The recovery slack of +0.046 ns rests on a reset tree that the flow never
  timed, since its sessions do not enable recovery checks. The reset reaches
  the word queue through eight ``buf_1`` and ``buf_2`` stages of 0.5 to 1.0 ns
  each. The ECO of the next record repairs it.
- Fast-corner hold is +0.035 ns on scan paths between the context file's
  segment means, under the flow's own hold margin of 0.05 ns.
- gatesim failed on the final netlist from the all-ones start only, with the
  top's ``gray_sync`` assertion in ``u_pbuf`` at 9 ns. The synthesized netlist
  passed every test. The assertion was being changed in the checkout during
  this run, and the ECO's run no longer shows the failure.
- mutants stay open at 80% (24 of 30), as listed in ``signoff/pending``.
