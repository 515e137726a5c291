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
* output buffer, Gray packet counts to ``link_clk`` and read pointers back,
  and the status store beside it
* link side: region arbiter, buffer read, link queue and a two-word pin
  stage that drives the output pins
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
writer refuses the plane's words. At the 16th refusal since the plane's
32-word output queue was last seen empty it drops the open packet whole,
so a slow link cannot overflow the queue, whatever the pattern of
``out_ready``.

Status packets take no region. They wait one at a time in a store of
registers beside the buffer, writer 0 runs their CRC in cycles that it
gives to no plane, and the link sends one only when no plane packet waits
(*Interface*, status packets). At the peak the link has almost no time to
spare in the high rows, so a status packet in plane 0's region, which the
link had to send in turn with plane 0's packets, cost plane data. With
bursts of four READs every 512 cycles the region model dropped 2 plane
packets in 32 runs, and with bursts every 128 cycles 32 in 32
(``python3 model/throughput.py --burst-period 512`` and ``128`` at
``fca97f7``). With the store, READs at any rate cost no plane word. At the
interface's new bound of four READs in 1,024 cycles every READ was
answered, the latest after 619.5 core cycles, and the interface allows
1,024 (*Interface*, status packets, gives the runs).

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
there are the Gray packet counts and read pointers, the status store's
one-bit packet counts, the start and result of the port B MBIST as level
handshakes, and each side's reset flag, all through two-flop synchronizers.
The link reads the buffer's words and the stored status packet while the
counts hold them unchanged.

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

Transitions are limited in both SDCs. Data may take 1.0 ns to switch, a
tenth of the core period, against the library's own 2.5 ns, so that no
delay is read from the edge of a table and the ECO cannot leave a slow net
behind. Clock paths are limited to 0.25 ns at every corner. Sign-off holds
register clock pins to 150 ps at the typical corner, and slews at the slow
corner are 1.25 to 1.5 times the typical ones in this kit, so a tree that
passes sign-off is near 0.2 ns at its leaves. The gates' outputs that drive
a sub-tree reached 0.23 ns at the slow corner in Release 1.0, which sets
the limit just above. The trees are built to it at the slow corner, and
``make signoff`` reads the slew at every pin of the clock network, top and
partitions together, in every mode and corner (``make clock-slew``). The
partition's ``core_clk`` pin drives one entry buffer, so that its edge meets
the limit with the specification's ``sg13g2_buf_4`` as the driver (three
tree roots on the pin's net gave 0.30 ns at the slow corner).

The partition's views time their setup, hold, recovery and removal arcs
with the SDC's 5% derates and over the pin's transition, since
``write_timing_model`` drops the derates and the level above derates no
check. Release 1.0's views lacked this and read the reset pins 0.318 ns more
optimistic than the flat path, so its ECO judged every check at a partition
pin 11% longer. With the new views the flat path and the views agree within
about 0.02 ns on the reset of every partition, so the ECO applies no derate,
and ``make flat-timing`` still judges the chip flat.

Two loops are fixed at one cycle per coefficient a lane, because
back-to-back coefficients of a band depend on them: the coder's context
read, parameter choice and update, and each packer's read, shift and
write of its accumulator. The line-above segment mean is read a segment
ahead, since the segment index depends only on position, so the loop holds
one add, one priority encoder and the run count.

Size
----

The requirements estimate a partition at about 16,000 instances and the top
at about 9,000, 73,000 cells for the chip. Synthesis at the lowest accepted
``NUM_SEGMENTS`` (16) gives 34,043 cells a partition, 7,299 of them
flip-flops, and 23,220 cells at the top. We therefore plan for about 34,000
cells a partition and 23,000 at the top, about 159,000 for the chip. These
counts are standard cells only. The 20 SRAMs come on top of them.

The estimate allowed for about 6,000 flip-flops a partition, and three units
alone take 5,585 of the 7,291 that synthesis now gives. The context file
keeps 1,930, of which 1,288 are the line-above segment means. The 32-word
output queue keeps 2,064, and the column pipelines of the three levels keep
1,591, among them the 256 17th bits of the level 3 high columns. Each is set
by the function, so nothing was cut to meet the estimate and nothing was
added to reach a size. Level 3 keeps no row-edge flags, since its results
go only to the scheduler. The table is the partition's synthesis at
``84575fa``.

===========================  ======  ======
partition unit                cells   flops
===========================  ======  ======
level 1 column pipeline       4,055     560
level 2 column pipeline       2,827     391
level 3 column pipeline       4,723     640
coefficient scheduler         1,312     202
coder lanes                   2,185     348
context file                  7,678   1,930
packers                       3,124     788
plane (output word) queue     6,802   2,064
MBIST engine                    679     184
the rest                        776     184
total                        34,161   7,291
===========================  ======  ======

The rest of the partition is its port registers, the frame control, the
coder's drain and flush control and the SRAM wrappers.

=============================  ======  ======
top unit                        cells   flops
=============================  ======  ======
Bayer splitter                    667     130
configuration logic               364      44
stream receivers                5,180   1,056
packet writers                  5,011     592
CRC-32 networks                 4,262       0
status packet builder           2,296     311
clock crossings                   434     226
link reader and arbiter         1,361     311
output stage                    2,047     401
MBIST sequencer and engines     1,162     171
the rest                          436     226
total                          23,220   3,468
=============================  ======  ======

The rest of the top is the pixel input register, the output buffer's
pointers and Gray counts, the frame control, the reset synchronizers and the
SRAM wrappers. Of the top's flip-flops, 2,617 are clocked by ``core_clk`` and
851 by ``link_clk``.

Both tables count the hierarchical netlists (``SYNTH_HIERARCHICAL = 1`` at
both levels) with Yosys ``stat`` per module, and are printed by
``scripts/size_table.py``, for example
``python3 scripts/size_table.py rawenc_top build/top/results/ihp-sg13g2/rawenc_top/base/1_2_yosys.v``.
The partition's netlist is ``build/plane/results/ihp-sg13g2/rawenc_plane/base/1_2_yosys.v``
from the synthesis at ``384f09c``. The ``full`` variant's netlist, which
``make signoff`` at ``be89a06`` used, is byte for byte the same. The top's
netlist is ``build/top/results/ihp-sg13g2/rawenc_top/base/1_2_yosys.v``
from ``make signoff`` at ``be89a06``. Its two-word output stage added 282
cells to the 22,938 of the synthesis at ``c94e2f6``.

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

The four macros take 3 x 264,167 + 150,650 = 943,152 um2 by their LEF
outlines. The synthesis at 16 segments (see *Size*) gives 597,370 um2 of
cells. The flow removes the 1,794 synthesis buffers before the floorplan,
which leaves 578,041 um2, and each of the 7,299 flip-flops grows by
14.5 um2 when its scan twin replaces it, 105,946 um2 in all. So

    side = sqrt((943,152 + 578,041 + 105,946) / 0.52)
         = sqrt(1,627,139 / 0.52) = 1,768.93 um,

rounded up to a core of 1,784.16 um (59 steps of the 30.24 um grid of sites
and rows). Margins of 7.68 um give a die of 1,799.52 um, and the
utilization at the floorplan is 1,627,139 / 1,784.16^2 = 51.1%.
``flow/plane/floorplan_size.tcl`` makes this calculation and logs it
(FLW-0910 to FLW-0912). The side was fixed at RTL freeze from this
synthesis. The architecture had planned about 500,000 um2 of cells and a
side of 1.68 mm.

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

The channel of 40 um is taken down to whole sites, 39.84 um. Three columns
of partitions with a channel on either side of each give

    W = 3 x 1,799.52 + 4 x 39.84 = 5,557.92 um.

Two rows of partitions, the spine of 120.96 um (32 rows) and a south and a
north edge of 41.58 um (11 rows) each give 3,803.16 um, which is rounded up
to whole rows of 3.78 um:

    H = 1,007 x 3.78 = 3,806.46 um, and W / H = 1.46.

The notch is one partition and one channel wide, 1,839.36 um, and 0.4 H
tall in whole rows, 1,523.34 um. The bounding box is 21.16 mm2 and the L
covers 18.35 mm2. The flow draws the die as a polygon from the partition's
side, so these figures follow the partition, and they were frozen with the
RTL.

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
* Nets between that channel and the logic north of the block go round
  ``u_obuf2`` and ``u_obuf3``: through the 40 um gap between them or past
  their outer ends, where about 177 um is left on each side. Metal4 to
  TopMetal1 over these two macros are closed to signals, because their own
  supply stripes and the buffer grid's Metal5 straps leave a crossing net
  only TopMetal1, and the detailed route did not converge there.
* The spine, 120 um tall, joins both regions to the east edge, where the
  link side's pin stage sits next to the ``out_*`` pins.
* Between ``u_plane2`` and ``u_plane3`` the spine is a tunnel of 121 um,
  and every net between the merge region and their pin corridors crosses
  it, about 306 at x = 3,800 um. Its two horizontal layers give about 390
  tracks there (Metal3 at half and Metal5 at 85% of 288 tracks each after
  the global router's reserve), so global placement keeps logic out of the
  tunnel from the partitions' west edge to 50 um short of their pins, and
  only repair buffers on the crossing nets stand in it.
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

Each Metal1 rail is fed by a via stack wherever it crosses a TopMetal1
strap of its own net. The straps of one net are 75.6 um apart in a
partition and 60 um apart over the top's regions, so no point of a rail may
lie further than one pitch from a stack, which is a rail's end beyond its
last strap. pdngen drops every stack whose TopVia1 would reach into a macro
halo, and in Release 1.0 two VSS rails that pass just outside an SRAM halo
lost all of theirs (712 um and 189 um of rail from the nearest stack). The
partition's halos are therefore 1 um narrower while the grid is built and
back to 30 um after it. The rows are cut at the full halo first, so no
rail or cell moves. The floorplan checks of both levels measure every
rail.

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
  chains of their own, none ending on a synchronizer's first stage. The
  top's ``scan_in`` and ``scan_out`` join the partition chains one to one.
  The chain lengths follow from the flip-flop count (see *Scan chains*).
  Each chain ends in an AND gate with ``scan_en`` before its ``scan_out``
  pin, so the scan outputs stay low and known in functional and MBIST
  operation. The top's chains end on the output buffers' read registers,
  which load unwritten SRAM words after reset. The top's ECO stage inserts
  the gates beside the last flip-flop of each top chain and beside each
  partition's scan output pin.
* MBIST on all 20 SRAMs runs March C- through the BIST pins at full clock
  rate, started by a configuration word between frames (*Interface*,
  MBIST).

Scan chains
~~~~~~~~~~~

A partition has four scan inputs and four scan outputs, so it has exactly
four chains. They are balanced within one flip-flop, and the longest holds

    ceil(F / 4) flip-flops for F scan flip-flops.

Synthesis gives F = 7,291 (see *Size*), so a partition chain may hold at
most 1,823. Every synthesized flip-flop drives a load, so the placed
partition has the same 7,291 scan flip-flops.
``flow/scripts/check_floorplan.tcl`` holds the placed partition to
ceil(F / 4) and to a spread of one flip-flop.

The top's flip-flops take chains 16 and 17 (``core_clk``) and chain 18
(``link_clk``), and none of them may be longer than a partition chain. The
top synthesis has 2,617 ``core_clk`` and 851 ``link_clk`` flip-flops, so its
chains come to 1,309, 1,308 and 851.

========================  ===============  ======================================
chain                     flops            source
========================  ===============  ======================================
partition, chain 0        1,822            placed partition, ``check_floorplan.tcl``
partition, chains 1 to 3  1,823            same
top, chains 16 and 17     1,308 and 1,309  top synthesis, flip-flops by clock
top, chain 18             851              same
========================  ===============  ======================================

The partition's lengths were read from
``build/plane/results/ihp-sg13g2/rawenc_plane/full/3_place.odb``, the placed
partition that ``make signoff`` at ``be89a06`` used. The chain trace of
``make scan-shift-top`` on the final top netlist of ``e00582d`` found the
top's chains at 1,308, 1,309 and 851, and so did the run of Release 1.0 on
its own final netlists, with the partition's at 1,822 and three of 1,823.

Sizing parameter
----------------

``NUM_SEGMENTS`` (context segments per level 1 line) was planned at 32, to be
set between 16 and 64 after the first synthesis to bring the partition
nearest 16,000 cells. At 32 the partition synthesized to 36,992 cells and
8,577 flip-flops, and at 16 to 34,043 cells and 7,299 flip-flops (run record
*First synthesis and the sizing parameter*). We set it to 16, the lowest
accepted value, which comes nearest. The partition is still about twice the
estimate, for the reasons given in *Size*.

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

Three changes were made after the freeze. The first, for review finding
T1, is the output stream's pin stage in ``rtl/link_output.sv``
(``be89a06``, made to elaborate in Icarus at ``c5480a9``), so that
``out_ready`` reaches only three flip-flops. The second, for review finding
U4, moved the status packets out of plane 0's region into a store of their
own (``rtl/pbuf_status.sv``, with changes to the writers and the link
reader, ``f0df0ef`` and ``8c73eea``), because the region model showed READs
at the interface's bound dropping plane packets at the peak workload (see
*Region sizing*). The top's synthesis with it gives 23,847 cells and 3,661
flip-flops against 23,220 and 3,468 before (``make top-synth`` at
``f0df0ef``, its queue of four). The third, for finding U5, removed eight
level 3 flip-flops that drove nothing (``84575fa``), which leaves the
partition at 7,291 flip-flops. The fourth, for finding U8, shortens two link
reader paths (``rtl/link_reader.sv``). The header length has selects of its
own, taken from the DOUT registers and a copy of each pipeline flag, in
place of the ``word_data`` mux, and each status word is chosen as it
enters the DOUT stage and held in a register there. A Yosys equivalence
proof against the module before both changes passes with the status
store's data held, as the store holds it while the link reads
(``runs/18_link_reader_equiv.sh``).
