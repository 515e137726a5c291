Partition placement and the timing gate
=======================================

The partition flow ran through detailed placement on the designed floorplan
at 32 segments (``flow/scripts/check_plane_place.sh place``).

The core is sized from the synthesis: sqrt(1,724,251 / 0.52) = 1,820.95 um,
where 1,724,251 um2 holds the SRAMs (943,152), the cells (656,602) and the
growth from scan flip-flops (124,497). Rounded up to the placement grid of
30.24 um the core is 1,844.64 um and the die 1,860.00 um, against the plan's
1,680 um.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - utilization at the floorplan / placed
     - 50.8% / 52.4%
   * - cell density over the area free of macros and halos
     - 36.0%
   * - pin corridor
     - 723.17 to 1,136.40 um, 413.23 um clear
   * - placed cells
     - 42,739 (7,132 buffers), 8,569 scan flip-flops
   * - median pin to port register
     - 78 um (870 um before the port registers were fenced)

Setup at the slow corner with OCV and uncertainty was -2.38 ns before repair,
chiefly in chains of ``buf_1`` built to meet the kit's fanout limit of 8. With
``repair_timing`` right after placement it is +0.049 ns with TNS 0, inside the
0.5 ns gate. The worst paths are::

    core_rst_n recovery through a 1.8 mm reset tree of buf_1     +0.049 ns
    u_mbist/expect2 -> fail[1]                                    +0.268 ns
    u_coder packer out_select -> acc_value                        +0.364 ns

Hold at the fast corner with ideal clocks is -0.22 ns at the SRAMs' ``A_DIN``,
which the early SRAM clocks and hold repair of the clock tree stage address.

The floorplan check fails on the scan chains: four chains of 2,142 flip-flops
against about 1,600. At 16 segments the partition holds fewer flip-flops (see
the table in ``README.rst``), but still more than four chains of 1,600 can
take. The miss is listed in ``signoff/pending``.
