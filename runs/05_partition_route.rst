Partition to GDS and its first whole sign-off run
=================================================

The partition went through the clock tree, global and detailed routing,
fill and GDS in its own flow variant (``FLOW_VARIANT=full``) at the RTL of
commit ``7e7d417``, with the settings of ``flow/plane/config.mk`` and the
stage scripts ``flow/plane/cts.tcl`` and ``post_cts.tcl``. The views came from
``flow/scripts/plane_views.sh``, one corner a session. Then ``signoff run``
ran whole on it.

The SRAM clock pins hang on a branch of their own. After the tree they led
the registers that drive them by 0.84 to 0.91 ns at the slow corner, and
hold at the SRAM pins was +0.17 ns at slow and at fast (review R10), with
164 hold buffers.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock tree
     - 7 min
     - register latency 2.22 ns (2.10 to 2.43) slow, 1.13 ns fast; setup
       +0.032 ns slow, hold +0.050 ns fast
   * - global route
     - 9 min
     - overflow 0 (Metal2 44.9%, Metal3 36.4%, Metal4 15.1%, Metal5 6.4%);
       setup -0.066 ns on 16 endpoints; antennas 0 after 118 diodes
   * - detailed route
     - 64 min
     - 0 violations after 12 iterations, 2.43 m of wire, 321,744 vias
   * - fill and GDS
     - 7 min
     - 42,384 cells without fill, 57% utilization

Sign-off (``build/plane/signoff_full``, a copy of ``signoff/rawenc_plane.toml``
with ``[files]`` on this variant) passed lock, design, size, structure,
equiv, rtl, antenna, crossings, placement, grid, routing, bench, macros,
lvs, coverage, parasitics, corners, power, exceptions, constrained, clocks,
sdc and ir. The static drop at the workload's power is 0.07% on VDD and on
VSS, against the partition's 0.2%. It failed two checks::

    fail setup/func/slow_1p08V_125C: -0.21373 ns, u_coder/u_lane1/u_code/out_select[2]
         to u_coder/u_lane1/u_packer/g_slot[7].acc_value[42]; 163 of 15299 endpoints miss
    fail recovery/func/slow_1p08V_125C: -0.085729 ns, core_rst_n to u_coder/u_queue/...;
         7 of 7291 endpoints miss
    fail hold/func/slow_1p08V_125C: -0.005363 ns, u_level2_vertical/u_column/out_b[7]
         to u_l2_rowbuf/g_1024.u_macro/A_DIN[23]; 2 endpoints
    fail fanout/func/*: clkbuf_0_u_coder/stream_clk/X 16 (at most 8), and two more
         clock gate roots

The setup miss is the packer loop, one of the two loops fixed at one cycle,
after routing took about 0.15 ns from its placed slack. The fanout misses are
the roots of three gated clock trees, which the tree builder gave 16 sinks.
The hold miss is at the level 2 buffer, whose clock lead routing shortened.
A second run leads the SRAM clocks by 1.0 ns as placement estimates them;
it had reached global route with overflow 0 and setup -0.060 ns when this
record was written. The checks drc, gatesim and mutants of the whole run had
not finished either.
