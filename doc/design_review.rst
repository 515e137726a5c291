Design review
=============

The plan was reviewed against the requirements alone, by working concrete
cases through it. Each row gives the failing case, its severity, the fix
now in the plan, and the test or run that covers it. Rows R1 to R13 come
from the first review of the architecture, rows S1 to S7 from a second
review of the plan, rows T1 to T5 from the review of the corrections
after the first full pass, rows T6 to T8 from the release run's
sign-off, rows U1 to U7 from the review of Release 1.0 as a hand-off,
and rows V1 to V4 from the cases that a slow and a held link gave the
packet writer and from the review of its repair.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A committed pointer that jumped by a whole packet changed several Gray
       bits at once, so a ``link_clk`` sample between them decoded to a wrong
       count and the link sent unwritten words.
     - serious
     - A Gray packet count crosses, one step per commit, and the link reads
       the length from the header. The read pointer moves one word at a time.
     - RTL assertions that every synchronized count and pointer moves at most
       one Gray step; bench runs ``workload``, ``backpressure``, ``flat``;
       signoff crossings.
   * - R2
     - The SRAM signal pins are on the LEF's y = 0 edge, so the first
       orientation plan faced the level 1 pins at the boundary and the level 2
       and 3 pins away from their registers.
     - serious
     - Level 1 buffers R0 on the north edge, level 2 and 3 MX on the south
       corners, output buffer MX at the die edge with the inner pair R0.
     - Floorplan check script in CI (orientation, pin edge facing logic).
   * - R3
     - Level 2 and 3 buffers side by side took most of the pin edge, so the
       port registers could not sit at their pins.
     - serious
     - Level 2 and 3 in the two south corners, with a pin corridor of at
       least 150 um between them.
     - Floorplan check script (pins inside the corridor); partition global
       route.
   * - R4
     - Plain line lifting keeps three values a column, more than the row
       buffers hold, and the packed state exceeds 16 bits at level 3.
     - serious
     - Packed state (t, v), one word a column; the 17th bit of level 3 high
       columns in 256 flip-flops; the model derives every width.
     - Model width table; bench run ``worst`` with the worst-case patch of
       each level.
   * - R5
     - With ``scan_en``, ``test_mode`` and the resets registered and scanned,
       the first shift edges captured, and a zero shifted through the reset
       synchronizer cleared flip-flops in mid-shift.
     - serious
     - Clocks, resets, ``scan_en`` and ``test_mode`` are neither registered
       nor chained; in test mode the resets bypass their synchronizers.
     - Scan shift simulation through every chain (``scripts/scan_shift.sh``),
       passed on the final netlists of the ECO partition (four chains) and
       of the top after its ECO (19 chains, 54,091 shift edges); it fails when
       ``scan_en`` is registered or the reset bypass is removed.
   * - R6
     - A core reset alone in mid-packet dropped ``out_valid`` without
       ``out_last`` and zeroed a pointer across several Gray bits.
     - serious
     - Peer reset flags; the link finishes its packet; the writers wait for
       the link to report idle; after a link reset the core side drops data
       up to a frame boundary.
     - Bench runs ``reset_core``, ``reset_link``, ``reset_both``.
   * - R7
     - One open packet for each writer blocked one plane behind the other for
       thousands of cycles, or cost 11% of the link in short packets.
     - serious
     - Each writer keeps an open packet for both of its planes and shares one
       CRC network.
     - Bench ``workload`` with both planes of a half active; model high-water
       marks.
   * - R8
     - Coding levels 2 and 3 in the row that planes 0 and 1 share loaded that
       row to 139% of the link.
     - serious
     - Level 2 and 3 code in each plane's own even lines; every row codes
       four coefficients a cycle, 93% of the link.
     - Model high-water marks at the minimum line blanking; bench
       ``workload`` prints ``row_cycles``.
   * - R9
     - A MBIST start with packets pending overwrote them with March data, and
       the ``BIST_EN`` rule was checked nowhere.
     - moderate
     - MBIST waits for the buffer to drain, with a time-out; ``MEN`` and
       ``BIST_MEN`` low around every ``BIST_EN`` change.
     - Bench run ``mbist``; RTL assertion of the ``BIST_EN`` rule at every
       SRAM.
   * - R10
     - At a real tree's slew the SRAM input hold is 0.85 to 1.06 ns at the
       slow corner, and a 0.4 ns early SRAM clock left about 0.3 ns short.
     - moderate
     - SRAM clocks about 0.8 ns early at the slow corner and one hold delay
       cell per SRAM input budgeted.
     - Hold at the SRAM pins in the routed partition: run 1 missed by
       0.005 ns at one input; in run 3 the lead is 0.86 to 0.92 ns at the
       slow corner and the SRAM inputs hold by +0.162 to +0.252 ns at slow
       and +0.135 to +0.163 ns at fast (run record *Partition run 3*).
   * - R11
     - Four 256x32 in one row need 2,811 um, wider than the merge slot.
     - moderate
     - A 2 x 2 block, outer pair MX on the die edge, inner pair R0.
     - Top floorplan check script.
   * - R12
     - At 14 um2 a cell, 16,000 cells allowed only about 1,300 flip-flops,
       and a 1.5 mm partition was too small.
     - moderate
     - Side 1.68 mm from the first synthesis.
     - First synthesis counts in runs.
   * - R13
     - A partition fed over TopMetal1 drops well under 1%, while the top could
       exceed 1.1%.
     - moderate
     - IR split at the workload current: top 1.4%, partition 0.2%.
     - signoff ir of the partition (ECO run): 0.074% at the workload
       current; ``scripts/ir_em.py`` on run 3: 0.092% VDD and 0.090% VSS at
       1.25 times, worst EM ratio 0.666 of the limit (Metal1). signoff ir of
       the top after its ECO passes (1.10% VDD, 1.05% VSS at the workload
       current), and both levels add to 1.47% VDD and 1.40% VSS at 1.25
       times. EM at the top missed on the partitions' easternmost TopMetal1
       pins (1.36 of the limit, run record *Top ECO against sign-off's
       extraction*), a fault of the attach model (run record *EM at the
       east taps and at the clock hub*). In the run of Release 1.0 the
       partition drops 0.075% VDD and 0.192% VSS, the top 1.11% and 1.06%,
       together 1.48% and 1.57% at 1.25 times, and every supply wire and via
       is within its EM limit, at most 0.832 of it (run record *Release 1.0
       run*).
   * - S1
     - Nothing in a plane's stream marked the end of a frame, so a writer
       could not close the last packet, and after a link reset it could
       resume on the old frame's tail.
     - serious
     - Each plane ends its frame with the end-of-frame word (tag 15). Writers
       close packets on it and, after a link reset, resume only after it.
       MBIST and configuration changes wait for the frame's end.
     - Bench runs ``small``, ``reset_link``, ``mbist``.
   * - S2
     - A 128-word region can overflow at the peak under round-robin
       arbitration, because paired planes commit packets together.
     - serious
     - Fullest-region-first arbitration, a 16-cycle hold of ``st_ready`` and
       a 32-word output queue in each plane.
     - Model high-water marks over packet phases; bench ``workload`` checks
       no overflow.
   * - S3
     - A reset flag that asserts asynchronously in the receiving clock can be
       seen by one register and missed by another, so the link's arbiter and
       reader disagree.
     - serious
     - Both edges of each flag pass a two-flop synchronizer, and the counts
       pass two more stages than the flag.
     - Bench ``reset_both`` sweeps the reset over a transfer; signoff
       crossings.
   * - S4
     - An asynchronous core reset reaching an SRAM's address register before
       its write enable writes a wrong address during a packet that the link
       is sending.
     - serious
     - Both edges of each reset pass a two-flop synchronizer before they
       clear any other flip-flop.
     - Bench ``reset_core`` checks the packet in flight; signoff crossings
       (reset scheme).
   * - S5
     - Spreading level 3 over eight rows needs storage that the partition
       does not have.
     - serious
     - Level 3 is coded as it arrives, in the lane that level 2 leaves free.
     - Bench ``workload`` (no overflow of the lane queues, RTL assertion).
   * - S6
     - Restarting the buffer pointers after MBIST makes the link see phantom
       packets.
     - moderate
     - Counts and pointers are not changed by MBIST.
     - Bench ``mbist`` codes a frame after MBIST.
   * - S7
     - The reference model's region run showed that planes 0 and 1, flushing
       the tail of a frame right after their last line, overlapped the last
       row of planes 2 and 3 at six to seven coefficients a cycle, and all
       four regions overflowed at the peak. A flush at one column every two
       cycles also put 1.5 coefficients a cycle on lane 1.
     - serious
     - A new partition input ``px_eof`` starts all four flushes together
       after the frame's last row, and the flush reads one column every
       three cycles. Peak high-water mark 115 of 128 words.
     - Model region run over 62 packet phases; bench ``workload`` checks no
       overflow.
   * - T1
     - ``out_ready`` selected the next state of the 64-bit output register
       and so drove its enables through a buffer tree. At the top's sign-off
       at ``049782f`` this was the worst path, +0.093 ns setup at slow
       (``out_ready`` into ``out_data[52]``'s register).
     - moderate
     - A pin stage of two word registers. ``out_ready`` only moves its read
       pointer and clears the full flag of the word that moved (three
       flip-flops), and ``out_data``, ``out_valid`` and ``out_last`` come
       from a 2:1 mux of its registers.
     - Bench run ``backpressure`` (``out_ready`` toggling every cycle, held
       low at the peak load, and high in the first cycle after each reset,
       ahead of the random back-pressure of the earlier run); run record
       *Release run*: ``out_ready`` to a register +1.654 ns against +0.093 ns
       before, at the top's sign-off.
   * - T2
     - The interface let the top hold a plane's ``st_ready`` low for at most
       16 cycles, with at least 48 high between holds. A burst of four READs
       holds plane 0's for 33 cycles in its high rows and 46 in the flush,
       and short holds at packet boundaries come 3 cycles apart. READs
       that keep coming hold plane 0 until its queue overflows, which loses
       words without a flag.
     - serious
     - The RTL is kept, since it is frozen and the partition is signed off.
       The interface states the holds that the RTL gives (9 cycles at
       packet boundaries, 18 with a region full, 46 for plane 0 with four
       status packets, no minimum time high) and
       allows at most four READs in any 128 cycles during a frame.
     - Cycle model of the writers in the region model
       (``python3 model/throughput.py --status-burst``, 7,152 burst starts):
       plane queue high-water 22 of 32 words at the worst phase, a margin
       of 10; the self-test sweeps one packet period. The word queue's own
       assertion fails any bench run in which a plane queue overflows (every
       run on RTL, and the top's netlist runs, which keep the partitions as
       RTL); it fired with ``st_ready`` held low. Open: the same
       model shows READs during a frame at the peak workload filling regions
       2 and 3, which row U4 closes: status packets no longer share plane
       0's region, and the bound is four READs in any 1,024 cycles.
   * - T3
     - EM at 1.25 times the peak-workload current read 1.36 of the limit on
       the easternmost partition TopMetal1 pins at the east taps, and 1.19
       on a Metal1 branch, in ``make ir-em`` on the sign-off at ``049782f``.
     - serious
     - The solver draws a partition's whole current from one row of nodes
       at its middle height, beside the east taps, and a cell's from one
       node of its pin. ``scripts/ir_em.py`` judges partition pins from a
       flat solve of each partition with the top's drops and taps around it
       (0.149 against 1.356 for the same strap), and a rail-to-pin branch by
       the rail and the cell's own current. No grid change.
     - Run record *EM at the east taps and at the clock hub*; ``make ir-em``
       on each whole sign-off. The release run passes (worst 0.822), the
       hub rail at 0.812 on its placement.
   * - T4
     - The nets between the delay buffers that pad the partitions' clock
       branches kept the default rule, 55 trunk segments of 0.2 um against
       0.4 um in ``make clock-trunk`` at ``049782f``; 62 more where the
       router tapers a ruled net at a cell pin.
     - moderate
     - Every trunk net gets the rule in the clock tree stage, before any
       routing, and every trunk buffer keeps two sites clear on each side.
     - The trunk check on the release run (run record *Release run*): 35
       tapers (60 um) against 117 (329 um). Open: the tapers, and 4 Metal4
       shorts at two partition clock pins where the ruled wire now reaches
       the pin.
   * - T5
     - The requirements estimate 16,000 cells a partition and 9,000 at the
       top, but synthesis at the lowest accepted ``NUM_SEGMENTS`` gives
       34,043 and 23,220, and four chains of 7,299 flip-flops cannot be
       held to about 1,600.
     - moderate
     - The plan's sizes are 34,000 and 23,000 cells, with the cells and
       flip-flops of each unit, and the chain target follows from the flop
       count: at most ceil(F / 4), 1,825 at 7,299, the top's chains no
       longer.
     - ``scripts/size_table.py`` on both syntheses (the plan, *Size*); the
       placement check in CI holds the partition chains to ceil(F / 4) and
       a spread of one flip-flop.
   * - T6
     - In the four-state run on the release run's final top netlist,
       ``scan_out[18:16]`` were unknown from 190 ns after reset in functional
       mode, because the top's three chains end on the output buffers' read
       registers, which load unwritten SRAM words.
     - moderate
     - The top's ECO stage ends every chain in an AND gate with ``scan_en``
       (beside the top chains' last flip-flops and the partitions' scan
       output pins), so the scan outputs are low outside shift. The chain
       trace of the scan shift check passes the gate's ``A`` input.
     - ``make four-state-netlist`` and ``make scan-shift-top`` on the final
       netlist of each whole run; both pass in the run of Release 1.0 (run
       record *Release 1.0 run*).
   * - T7
     - The release run's top missed setup by 0.958 ns on the core reset into
       ``u_plane1`` (two ``sg13g2_buf_1`` that the ECO's fan-out repair put
       on a long reset branch) and by 0.196 ns on the link reader's header
       path, where an ``sg13g2_o21ai_1`` drives 127 fF at a 1.9 ns slew and
       ``repair_timing`` gave up (RSZ-0075).
     - serious
     - The ECO repairs again while any slack is negative, and on every path
       within its setup margin it resizes a buffer whose load sees over
       0.5 ns of slew, or puts an ``sg13g2_buf_8`` beside any other such
       driver.
     - Top sign-off slack in every mode: +0.437 ns in the run of Release
       1.0, with +0.714 ns on the core reset into ``u_plane1``. ``make
       flat-timing`` passes there at +0.396 ns (+0.411 ns on that reset),
       since the ECO judges checks at partition pins 11% longer (run record
       *Release 1.0 run*).
   * - T8
     - Sign-off's routing check found 4 Metal4 shorts where two trunks kept
       their 0.4 um width onto 0.2 um partition clock pins and overlapped the
       partitions' obstructions, which the router did not count.
     - moderate
     - The finish stage draws a ruled single-segment path that ends on a
       partition pin again at the layer's width, as the router already drew
       it at the other two partitions (``flow/top/narrow_pin_ends.tcl``).
     - Top sign-off routing check, 0 violations at ``73b55dd`` and in the
       run of Release 1.0; the four tapers count in ``make clock-trunk`` (59
       in all in that run, best 39, listed).
   * - U1
     - Two VSS Metal1 rails of the partition pass just outside an SRAM halo
       and had no via stack for 712 um and 189 um, because pdngen drops every
       stack whose TopVia1 would reach into a halo. The partition's VSS drop
       rose from 0.072% to 0.192% of its 0.2%.
     - serious
     - The partition's halos are 29 um while pdngen runs and 30 um again
       after it. No point of a rail may lie further from a stack than the
       strap pitch of its net (75.6 um in a partition, 60 um at the top).
     - The floorplan checks of both levels in CI measure every rail; on the
       Release 1.0 partition the check fails (712.16 um), on its tapcell
       database with the new grid every rail is within 71.60 um, and the
       Release 1.0 top passes (51.76 um).
   * - U2
     - The top's views gave ``core_clk`` a ``max_clock_tree_path`` below its
       ``min_clock_tree_path`` (1.096 against 1.349 ns fast), and the
       partition's views gave the reset pins 0.318 ns less recovery time than
       the flat path.
     - serious
     - The views take their insertion from the level's own registers, read
       their SPEF with sign-off's divider, and time every check arc again
       with the SDC's derates as a table over the pin's transition.
     - ``make handoff`` compares every view's insertion with sign-off's
       register arrivals within 0.06 ns; it fails on the Release 1.0 views
       and passes on views written again from the same databases.
   * - U3
     - Passes 2 and 3 of the release ECO timed 95 and 2 nets without
       parasitics: the router had dropped one segment of 95 ruled trunk nets
       while rewriting them, and the next pass's extraction left them open.
     - moderate
     - A pass routes the nets that its own extraction finds open again, up
       to five routes, and stops with an error on any net that its SPEF
       leaves out or covers in part.
     - Trial of pass 1 from the release's pre-ECO database: 95, 18, 1 and 0
       open nets over three routes; the error fires on that database and on
       a SPEF with one net removed. Not yet through a whole ECO.
   * - U4
     - At the peak workload, READs within the interface's bound of four in
       any 128 cycles dropped plane packets (bursts every 512 cycles: 2 in 32
       runs; every 128: 32 in 32), because each status packet took plane 0's
       region and sequence, closed plane 0's open packet, and made the
       arbiter serve region 0 first.
     - serious
     - Status packets wait in a store of their own beside the buffer and
       cross as two one-bit Gray counts; the link starts one only when no
       plane packet waits. The bound is four READs in any 1,024 cycles. A
       review of the change found a duplicate or mixed status packet after a
       core reset while the link was stalled (the link now zeroes only with
       its read stages empty), a summary and four READs overfilling the
       queue (five entries now), and answers held across MBIST (stated in
       the interface).
     - Region model at the peak (the interface, *Status packets*): no plane
       packet lost and no longer wait than without READs at the bound and
       at twice it; bench run ``status_peak`` with READs at the bound, which
       fails at four in 128; ``reset_core`` with a status packet stalled
       by ``out_ready`` across the reset.
   * - U5
     - Eight level 3 flip-flops (``access_last``, ``read_last`` and bits 8
       and 9 of three tag registers) drove nothing, and the flow removed
       them.
     - minor
     - ``lift_vertical`` keeps its row-edge flags only where they are used
       (``ROW_EDGES``). The partition has 7,291 flip-flops at synthesis.
     - Partition synthesis at ``84575fa``: 34,161 cells, 7,291 flip-flops;
       the placement check in CI counts the chains.
   * - U6
     - Neither SDC limited transitions, so the library's 2.5 ns stood, and
       two data pins in ``u_pbuf/u_writer0`` ended the release ECO at 2.37 ns.
     - moderate
     - ``set_max_transition`` 1.0 ns for data and 0.25 ns on clock paths in
       both SDCs (the plan, *Timing budgets*).
     - Sign-off's electrical check on the SDC's limits; ``make clock-slew``
       reads the slew at every clock network pin of the flat chip in every
       mode and corner. On Release 1.0 the worst pin is 0.225 ns (slow), and
       with the limit set to 0.20 ns the check fails on 24 pins.
   * - U7
     - The clock trunk missed twice minimum width at 59 places, because the
       router narrows a ruled net at every pin that it connects.
     - moderate
     - The trunk is drawn as fixed wires with its own via stacks into ten
       buffers and onto 0.8 um partition clock pins, so the router connects
       none of its pins.
     - ``make clock-trunk``; on a trial clock tree database 0 tapers and no
       DRC marker at the trunk. Open: not yet routed through.
   * - U8
     - After the tree, two link reader paths missed setup at the slow
       corner. From ``status2`` to ``word_pointer`` (0.63 ns short), the
       header's length came out of ``word_data``, whose selects fan out to 64
       bits, so it crossed the merge region twice before the issue logic.
       From ``received`` to the pin stage's ``pin_word`` (0.94 ns short),
       the status word was chosen by the DOUT stage's word count in the same
       cycle that the word travels to the east pins.
     - serious
     - The length field has selects of its own, registered copies of
       ``valid2 && header2``, ``status2 && header2`` and ``half2 &&
       header2`` beside the DOUT registers, and a status header's length is
       the constant 2. Each status word is chosen as it enters the DOUT
       stage and held in a register there, loaded only by a status word.
     - Yosys equivalence proof against the module before both changes, with
       the status store's data held (``runs/18_link_reader_equiv.sh``),
       which fails with a status word chosen a stage late or the length
       constant changed; the top's testbench and mutants; the top's slack
       after the tree in the next top run.
   * - V1
     - With ``out_ready`` high in 2 of every 10 ``link_clk`` cycles over an
       ESCAPE frame, the writer's hold restarted at every word it took, so
       it never dropped, yet took the plane's words at about 0.27 a cycle
       against 0.62 coded. The partition's 32-word queue overflowed and
       handed wrong words to the writer, which sent them under a good CRC.
     - serious
     - Refusals for room add up until the stream receiver sees the plane
       queue empty (no word two cycles after ``st_ready`` was high), and the
       16th drops the open packet. The cycle after a commit, in which the
       room is not tested, does not count (``7d38043``, made exact in
       ``40841e0``).
     - Bench run ``backpressure``, slow-link case (queue assertion and word
       check fail before); region model ``--ready-sweep``: 214 ``out_ready``
       patterns, plane queues at most 14 of 32 words (162 before); model
       self-test.
   * - V2
     - With the link held, a region that had committed one full packet
       dropped its second, because the room bound charged a one-word margin
       also in cycles in which the slot wrote nothing (64 + 61 = 125 against
       124).
     - moderate
     - The bound takes the length after the cycle's write, against 125, so
       a region holds two full packets (``7d38043``).
     - Bench run ``backpressure``, held-link case (planes 1 to 3 delivered
       one packet before); region model self-test.
   * - V3
     - The interface claimed a same-address assertion at every SRAM, but
       nothing checked the output buffer, whose kit model does not model a
       collision of port A and port B.
     - moderate
     - The 256x32 SRAM model holds every functional port A write outside
       the region's committed unread words and every port B read inside
       them (``ef902ef``).
     - Every bench run; fires at address 65 of ``u_obuf0`` to ``u_obuf3``
       with the room bound raised to 130, and on port B with the reader's
       pad word dropped.
   * - V4
     - The first form of the V1 repair cleared the refusals only when the
       receiver had been empty for four cycles in a row. A short hold leaves
       two words in the receiver and ``st_ready`` low, so the plane queue
       emptied unseen and unrelated holds added up: with ``out_ready`` high
       360 of every 400 cycles over a 4096 x 32 ESCAPE frame, plane 1 was
       dropped after 37 of 159 packets, which the writer before the repair
       delivered whole.
     - moderate
     - The receiver flags the queue empty when no word arrives two cycles
       after ``st_ready`` was high (``40841e0``).
     - Region model self-test, ``out_ready`` high 45 of 50 cycles: planes 0
       to 2 keep every packet (plane 1 dropped after 73 of 159 in the first
       form); ``--ready-sweep`` with the periods 50, 100 and 400 added.
