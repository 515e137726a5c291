Top to GDS and its first whole sign-off run
===========================================

The top went from synthesis to GDS on the partition's routed views of run 3
(``build/plane/views``, abstract, Liberty of each corner, GDS), with the
stages ``flow/top/floorplan.tcl``, ``pdn.tcl``, ``place.tcl``, ``cts.tcl``,
``global_route.tcl``, ``detail_route.tcl`` and ``finish.tcl`` and ORFS's
GDS merge. The whole sign-off then ran on it.

Scan
----

The top's flip-flops are stitched after placement by
``flow/scripts/scan_stitch.tcl``, which now takes a clock port, a first chain
and a number of chains for each clock domain (``SCAN_GROUPS``). The
partition keeps its four chains as before.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
   * - 0 to 15
     - ``core_clk``, one a partition chain
     - 1,822 or 1,823
   * - 16, 17
     - ``core_clk``
     - 1,308 and 1,309
   * - 18
     - ``link_clk``
     - 783

Clock tree
----------

The partitions' views carry their internal clock latency in every arc, so
the top's registers must follow the partition clock pins by about that
latency. A single tree from the tree builder could not give that, and over
the top's scattered registers it left leaf nets of up to 2.5 mm (one
``link_clk`` leaf took 1.5 ns at the fast corner). The tree is therefore
built in ``cts.tcl`` as follows:

* Both clocks run from the west pins along the spine to a hub midway
  between the outer partition clock pins, on ``sg13g2_buf_16`` every 400 um.
* From the hub, a branch runs to each partition's clock pin, one to each
  clock's four output buffer macros, and one to each register region.
* The registers of each clock are split into regions of at most 800 um
  (18 for ``core_clk``, 9 for ``link_clk``), cut at the widest gap, and the
  tree builder builds one tree in each region (cluster size 8, buffers every
  200 um).
* Branches are padded with ``sg13g2_buf_2`` at their start: the partitions
  to one arrival, the regions to one mean arrival, then the regions or the
  partitions until the hold slack into the partitions equals the hold slack
  out of them at the fast corner, and the macro branches until they lead the
  registers by 1.0 ns at the slow corner.
* Every trunk and branch net has a rule of twice the minimum width and
  spacing, except the short nets between pads.

.. list-table::
   :header-rows: 1

   * - item
     - slow
     - fast
   * - partition clock pins
     - 2.739 to 2.811 ns
     - 1.413 to 1.542 ns
   * - top registers after the partition pins
     - 1.683 ns
     - 0.669 ns
   * - ``core_clk`` register mean
     - 4.351 ns
     - 1.997 ns
   * - ``link_clk`` register mean
     - 3.470 ns
     - 1.660 ns
   * - output buffer lead, ``core_clk`` and ``link_clk``
     - 1.006 and 1.016 ns
     -

Results
-------

RESULTS_TABLE

Failed or not checked
---------------------

FAILED_LIST
