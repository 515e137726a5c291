liathach-rawenc plan
====================

liathach-rawenc codes a raw Bayer sensor stream losslessly. It sits beside
the sensor receiver in the companion chip of a sealed inspection camera
head, which is rated for 125 C junction over 15 years of continuous duty.
The sensor delivers 400 Mpixel/s with blanking, four 12-bit pixels a
``core_clk`` cycle at 100 MHz, and the encoder never stalls it. The coded
packets leave on a 64-bit stream to the downstream serializer at 133.33 MHz
(``link_clk``). The process is IHP SG13G2 and the flow is
OpenROAD-flow-scripts for synthesis, then our own Tcl stages.

The bit-exact transform and coder are in *Coded stream* and everything
seen at the ports in *Interface*. This note gives the structure, the
budgets and the floorplan.

Structure
---------

The top splits each row into its four colour planes and sends each plane
to its own copy of one hardened partition, ``rawenc_plane``. Each
partition runs a three-level 5/3 wavelet on four two-port SRAMs, two
Golomb-Rice coder lanes and ten subband packers. The top merges the four
coded streams into packets with a CRC-32 in an output buffer of four
two-port SRAMs, which is also where the stream crosses to ``link_clk``.

=========  ============  =========  =========================================
level      module        copies     SRAMs
=========  ============  =========  =========================================
top        rawenc_top    1          ``u_obuf0`` to ``u_obuf3``, 2P 256x32
partition  rawenc_plane  4          ``u_l1_rowbuf0``, ``u_l1_rowbuf1``,
                                    ``u_l2_rowbuf`` (2P 1024x32),
                                    ``u_l3_rowbuf`` (2P 512x32)
=========  ============  =========  =========================================

Top units in data order:

* pixel input register, configuration decoder and registers, Bayer splitter
* four stream receivers, two packet writers with one CRC-32 network each,
  status packet builder
* output buffer, Gray packet counts to ``link_clk`` and read pointers back
* link side: region arbiter, buffer read, output skid buffer and output
  registers
* MBIST sequencer and the output buffer's two March engines
* reset synchronizers with a test-mode bypass

Partition units in data order:

* input registers, level 1 horizontal lifting (two samples in, one low and
  one high column out a cycle)
* level 1 vertical lifting on ``u_l1_rowbuf0`` (low columns) and
  ``u_l1_rowbuf1`` (high columns)
* level 2 on ``u_l2_rowbuf`` and level 3 on ``u_l3_rowbuf``
* coefficient scheduler, two coder lanes with the band context file, ten
  packers, the output word queue and the ``st_`` stream
* MBIST engine for the four SRAMs

Every SRAM sits behind one wrapper (``sram_2p``), which ties ``A_DLY`` and
``B_DLY`` to 1, drives the BIST clock pins from the port's own clock net
and brings out the BIST pins. Clock gates (``sg13g2_slgcp_1``) and
synchronizers have wrappers too.

Throughput
----------

A plane receives two samples a cycle during its own rows and nothing
during the other pair's rows, one pixel a cycle on average. The planes
code four coefficients a core cycle in all.

We schedule each plane so that no row codes more than two coefficients a
cycle a plane:

* On a plane's even lines the level 1 low columns give LH1 to lane 0 and
  LL1 to level 2. Levels 2 and 3 code in lane 1, as their input arrives.
  Level 2 gives one coefficient every cycle on its odd lines and one every
  two cycles on its even lines, and level 3 fills the other half of the
  even lines.
* On a plane's odd lines the level 1 high columns, which run one line out
  of phase, give HH1 to lane 0 and HL1 to lane 1.

Every sensor row therefore codes four coefficients a cycle on the two
active planes, with no storage beyond the row buffers. In escape every
code is 18 bits. Word tags cost 64/60 and packets of 62 payload words cost
64/62, so the peak is

    4 x 18 x 64/60 x 64/62 = 79.3 bits a core cycle,

against the link's 64 x 133.33 / 100 = 85.3 bits a core cycle, or 93%.
The minimum line blanking of 32 cycles lowers the average to 90%. The
reference model gives each region's high-water mark for the peak workload
at the minimum blanking (see *Region sizing*).

Region sizing
~~~~~~~~~~~~~

Each plane has a region of 128 words. At the peak a plane writes
2 x 18 / 60 x 64/62 = 0.62 words a core cycle during its rows, and the
link serves the region with the most committed packets first. A packet of
64 words takes 48 core cycles on the link. When a region is full the
writer holds the plane's stream for up to 16 cycles, which the plane's
32-word output queue absorbs, and then drops the open packet whole.

Column state and widths
~~~~~~~~~~~~~~~~~~~~~~~

A column keeps one 32-bit word between lines (*Coded stream*, packed column
state). Level 1 holds 1,024 low and 1,024 high columns in its two 1024x32
buffers, level 2 holds 512 and 512 in one 1024x32, and level 3 holds 256
and 256 in the 512x32. The reference model derives the range of every
field from the worst-case input. Only ``b`` of the level 3 high columns
needs 17 bits, so its 17th bits are kept in 256 flip-flops.

Clocks, resets and modes
------------------------

=============  ========  ===================  ==================================
clock          period    source               domain
=============  ========  ===================  ==================================
``core_clk``   10 ns     west edge            everything but the link side
``link_clk``   7.5 ns    west edge            buffer port B, link side, out_*
=============  ========  ===================  ==================================

The clocks are asynchronous and meet only at the output buffer. Crossing
there are the Gray packet counts and read pointers, the start and result
of the port B MBIST as level handshakes, and each side's reset flag, all
through two-flop synchronizers.

======  ====================  =============================================
mode    clocks                held
======  ====================  =============================================
func    10 ns and 7.5 ns      ``scan_en`` = 0, ``test_mode`` = 0
shift   40 ns and 40 ns       ``scan_en`` = 1, ``test_mode`` = 1
mbist   10 ns and 7.5 ns      ``scan_en`` = 0, ``test_mode`` = 0
======  ====================  =============================================

Each reset is synchronized on both edges in its own clock, so that an
asynchronous assertion can never reach an SRAM's address or enable
registers at different times. The core reset then passes two register
stages to the top logic and to all four partitions, which therefore leave
reset in the same cycle. In test mode each reset comes straight from its
pin. The reset rules and lengths are in *Interface*.

Timing budgets
--------------

The limits are the specification's: setup uncertainty 0.3 ns on
``core_clk`` and 0.22 ns on ``link_clk``, hold uncertainty 50 ps, 5% OCV,
setup at the slow corner (1.08 V, 125 C) and hold at the slow and fast
corners.

The SRAM read binds. At the slow corner ``CLK`` to ``DOUT`` is 7.48 ns for
the 1024x32, 6.62 ns for the 512x32 and 5.32 ns for the 256x32. Every
``DOUT`` therefore goes straight into a register at the macro's pins. For
the 1024x32 the path is 7.48 x 1.05 = 7.85 ns with OCV, plus about 0.3 ns
of wire and setup, against 10 - 0.3 = 9.7 ns, so 1.5 ns is left before the
macro's clock is moved.

At a real tree's slew the macros' input hold at the slow corner is 0.85 to
1.06 ns. We take the macros' clock pins off the tree's balancing and drive
them about 0.8 ns ahead of the registers around them at the slow corner.
The read path gains the same 0.8 ns, and the remaining hold costs about
one delay cell per SRAM input.

The partition's ports are register to register paths through the channel.
Of the 10 ns we give 4.0 ns to each side and keep 2 ns for skew between
the levels, uncertainty and OCV (*Interface*, port budgets of the
partition). The top's pins have the specification's budgets: pixel inputs
3.5 ns, ``out_*`` 3.75 ns and ``out_ready`` 3.4 ns, all from the mean clock
arrival, driven by ``sg13g2_buf_4`` with 20 fF loads. In shift mode every
port has 40% of the 40 ns period.

Two loops are fixed at one cycle per coefficient a lane, because
back-to-back coefficients of a band depend on them: the coder's context
read, parameter choice and update, and each packer's read, shift and
write of its accumulator. The line-above segment mean is read a segment
ahead, since the segment index depends only on position, so the loop holds
one add, one priority encoder and the run count.

Floorplan
---------

The die is an L. Its bounding box is W by H with W about 1.5 H, and the
southwest notch, W/3 wide and 0.4 H tall, is left for the sensor receiver.
The partitions are square, since three columns and two rows of equal slots
give 1.5 to 1.

Partition size
~~~~~~~~~~~~~~

The side follows from the synthesis at 52% starting utilization, counted
as the flow counts it with the macros in:

    side = sqrt((macro area + cell area) / 0.52)

The four macros take 3 x 264,167 + 150,650 = 943,151 um2. The architecture
planned about 500,000 um2 of cells and a side of 1.68 mm. The first synthesis
at 16 segments gave 34,047 cells and 597,370 um2 of cells, which with the
growth of the scan flip-flops gives

    side = sqrt(1,627,139 / 0.52) = 1,768.93 um,

rounded up to a core of 1,784.16 um on the 30.24 um grid of sites and rows,
and a die of 1,799.52 um. The utilization at the floorplan is then 51.1%.
The side is fixed at RTL freeze from the synthesis then.

In the partition's own frame, as placed in R0:

* the two level 1 buffers lie along the north edge in R0, their pins down
  to the logic band;
* the level 2 buffer sits in the southwest corner and the level 3 buffer in
  the southeast corner, both in MX with their pins up;
* the pin corridor is the gap between them on the south edge. It is
  1,784 - 2 x 685.5 = 413 um wide, about 353 um clear after the 30 um halos,
  and holds the pins, the port registers and the clock entry.

Every SRAM signal pin lies on the macro's y = 0 edge, so R0 faces the pins
south and MX faces them north.

Die
~~~

Three columns of partitions with two channels of 40 um and the margins for
the rings give W = 3 x 1.80 + 0.08 + 0.16 = 5.64 mm, and two rows with the
spine of 120 um give H = 2 x 1.80 + 0.12 + 0.16 = 3.88 mm, a ratio of 1.45.
The notch is W/3 by 0.4 H. The flow draws the die as a polygon from the
partition's side, so these figures follow the partition.

* Planes 0, 1 and 2 fill the north row in R0. ``u_plane3`` sits in the
  southeast slot in MX, so every partition's pin corridor faces the top
  logic.
* The input region lies between the notch and ``u_plane0`` and takes the
  notch's north and east edges for the pixel bus.
* The merge region, the south slot of the middle column, holds the stream
  receivers, the packet writers and the output buffer as a 2 x 2 block on
  the die's south edge: ``u_obuf0`` and ``u_obuf1`` in MX against the edge,
  ``u_obuf2`` and ``u_obuf3`` in R0 above them, all pins facing a shared
  channel of about 100 um.
* The spine, 120 um tall, joins both regions to the east edge, where the
  link side's output registers sit next to the ``out_*`` pins.
* Plain channels between partitions are 40 um at most.

Routing layers
~~~~~~~~~~~~~~

A partition routes Metal1 to Metal5 and has its grid on Metal5 and
TopMetal1. The top routes to TopMetal1, and TopMetal2 carries power only.
The SRAM strips block Metal1 to Metal4, so the grid, the clock trunks and
the 64-bit streams meet on Metal5 and TopMetal1.

Power grid, IR drop and electromigration
-----------------------------------------

* Partition: Metal1 rails, Metal5 straps over the SRAMs crossing their
  Metal4 supply pins, and TopMetal1 straps over the whole partition as its
  supply pins. Metal5 in the logic band is left for signals.
* Top: rings and straps of TopMetal2 (at most 70% density), TopMetal1
  straps over the top's own regions, and TopMetal2 joined to every
  partition strap that it crosses. Each rail has five taps on TopMetal2
  where the chip rings cross, three on the north side and two on the east
  side. These are the only sources.

The static drop must stay within 2% at 1.25 times the peak-workload
current. Drop scales with current, and a partition fed over its TopMetal1
across its whole area drops far less than the top, whose north-south
current only crosses its own regions and channels. At the workload's own
current we give the top 1.4% and a partition 0.2%, which is
1.25 x (1.4 + 0.2) = 2.0% together.

At 1.25 times the workload current every supply wire and via must stay
within 0.35 of its technology LEF ``DCCURRENTDENSITY``, that is 70% of a
limit halved for 15 years at 125 C. Our own script reads each segment's
current from the IR run and reports the worst wire per layer.

Clock trunks from the root to each partition's clock pin use a rule of
twice the minimum width and spacing.

Test
----

* Full scan of every flip-flop, chains by clock domain: four chains in each
  partition, and the top's ``core_clk`` and ``link_clk`` flip-flops in
  chains of their own, none longer than about 1,600 flip-flops and none
  ending on a synchronizer's first stage. The top's ``scan_in`` and
  ``scan_out`` join the partition chains one to one.
* MBIST on all 20 SRAMs runs March C- through the BIST pins at full clock
  rate, started by a configuration word between frames (*Interface*,
  MBIST).

Sizing parameter
----------------

``NUM_SEGMENTS`` (context segments per level 1 line) is 32 as planned, and
is set between 16 and 64 after the first synthesis to bring the partition
nearest 16,000 cells.

RTL freeze
----------

The RTL is frozen from the commit that adds this section. A later change
to ``rtl/`` needs a reason from a report, a review finding or a failing
test, and its commit names that reason. Frozen with it are:

* the partition outline, a square die of 1,799.52 um (core 1,784.16 um),
  sized at 52% starting utilization from the synthesis at 16 segments and
  at 51.1% at the floorplan;
* the die, an L-shaped polygon in a bounding box of 5,557.92 by 3,806.46 um
  (21.16 mm2, a ratio of 1.46) with a southwest notch of 1,839.36 by
  1,523.34 um, so the polygon covers 18.35 mm2.

From the freeze on, CI also runs sign-off's coverage at both levels, which
needs 90% of lines and of branches.
