Top trials from synthesis and the partition's clock entry
=========================================================

The fixes of the Release 1.0 review had reached the top only as trials on
Release 1.0's placement. We ran the top from synthesis with them, against
the partition's views of ``84575fa`` (build ``/var/cache/rawenc-build4``,
``make -o plane-final top-final THREADS=6``), while the partition was
rebuilt for Release 1.1 in a clone beside the locked limits. Each trial
stopped at a fault that no earlier run had shown, and each fault was fixed
in the flow or the RTL before the next.

Link reader paths
-----------------

At ``113b207`` the tree stage ended at -0.626 ns setup (slow), on
``u_pbuf/u_reader/status2`` to ``word_pointer[15]``::

    0.58 6.16 v u_pbuf/u_reader/_1067_/Y (sg13g2_nand3_1)
    0.42 6.58 v u_pbuf/u_reader/wire3090/X (sg13g2_buf_8)
    0.52 7.09 v u_pbuf/u_reader/wire3085/X (sg13g2_buf_16)
    ...
    -0.63 slack (VIOLATED)

The header's length came out of ``word_data``, whose selects ``status2``
and ``half2`` fan out to 64 bits. ``status2`` sat at y = 1,266 um beside the
status store, the length bits were selected at the DOUT registers at
y = 211 um, and the issue logic sat at y = 990 to 1,380 um, so the path
crossed the merge region twice. The length now has selects of its own,
registered copies of the pipeline flags taken only by the header
(``b2e852f``). With it, the next trial (``bd45fbe``) ended the tree stage
at -0.940 ns on ``received[4]`` to ``u_pbuf/u_output/pin_word[9]``: the
status word was chosen by the DOUT stage's word count in the cycle that
the word travels 2.6 mm to the east pins. Each status word is now chosen
as it enters the DOUT stage and held in a register there (``aaa28e8``).

Both changes keep the module's function. ``runs/18_link_reader_equiv.sh``
proves the module equivalent to the one before both changes (Yosys
``equiv_induct``), with the status store's data held in registers, as the
store holds its packet while the link reads it. The proof fails with the
status word chosen a stage late, and with the status header's length
constant changed to 3. The top's testbench and mutants pass at
``aaa28e8`` (``signoff run --only lock,design,bench,mutants``).

With both changes and the tunnel below, the tree stage of the trial at
``c5abfc3`` ends at +0.191 ns setup and +0.163 ns hold at the slow corner,
and +0.050 ns hold at the fast one (Release 1.0: +0.125, +0.170 and
+0.053 ns).

Spine tunnel
------------

At ``113b207`` global routing did not converge. Each round of 30 rip-up
iterations fell to about 230 overflows and then rose to about 1,900, most
of them in GCells of no capacity inside ``u_plane2`` and ``u_plane3``,
and the router dropped the rule of one clock net per round (GRT-0273).
Between the two partitions the spine is a tunnel of 121 um, and every net
between the merge region and their pin corridors crosses it:

.. list-table::
   :header-rows: 1

   * - placement
     - nets across x = 3,800 um
     - cells in the spine, x 3,600 to 4,400 um
   * - Release 1.0, tree stage
     - 307
     - 317 (7% of its area)
   * - ``113b207``, tree stage
     - 342
     - 1,448 (30%), 709 of them ``u_pbuf/g_rx[3]``
   * - ``bd45fbe``, placement
     - 306
     - 463 (10%), repair buffers only

Plane 3's stream receiver had been placed in the tunnel. Global placement
now keeps logic out of it (``bd45fbe``), from the partitions' west edge to
50 um short of their pins, and the blockage goes after global placement,
since the legalizer could not move a repair buffer out of a tunnel 786 um
long. The global route of ``bd45fbe`` then converged in 19 iterations with
no overflow.

Repair after the route
----------------------

The same route then stopped in ``repair_design``::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_core_clk_east
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The drawn-trunk trial on Release 1.0's placement had stopped here too. The
repair's incremental route of the nets it changes meets the clock hub,
which the route fills only after its rip-up rounds. The electrical repair
now runs on the placement's parasitics ahead of the route (``c5abfc3``),
as in that trial's second attempt, and timing is left to the tree stage
before and the ECO after.

Partition clock entry
---------------------

The partition's rebuild at ``99c4026`` routed to 0 violations, but its
ECO stopped at sign-off's parasitics check::

    fail slow_1p08V_125C: 1 of 42534 loaded nets have no or partial parasitics (unrouted or open?): clock_entry

The entry buffer and its net were both named ``clock_entry``. The SPEF
name map gave both one index (``*42351``), and the extraction wrote the
net's parasitics under the instance's index. The buffer is now
``clock_entry_buffer`` (``78a69c7``), and the partition was built again
from its tree stage.

Pins without access point
-------------------------

With the route of ``c5abfc3`` at no overflow, detailed routing stopped in
its first iteration::

    [INFO DRT-0166] Complete pin access.
    [INFO DRT-0195] Start 0th optimization iteration.
    [ERROR DRT-1231] Pin u_pbuf/g_rx\[0\].u_rx/entry\[4\]$_DFFE_PN0P_/SCD does not have access point
    ...
    Error: detail_route.tcl, 23 DRT-1231

Its pin access step had found access for every pin (``#stdCellPinNoAp =
0``). The 26 pins lie 0.3 to 0.8 um west of the router's worker boundaries,
which fall every 50.4 um (seven GCells), at x = 2,368.8, 2,419.2, 2,469.6,
2,520.0, 2,570.4 and 2,620.8 um, for example. Nine of the cells sit under
a supply via stack, four of them clock buffers. The drawn trunk is not the
cause: with its 523 wires destroyed, 25 pins failed. Moving the 26 cells two
sites west left 13 failing, five sites east left 5. Detailed routing now
moves the cells of such pins east and legalizes them before routing again,
five sites more in each round (``4ccc57a``). A trial of the first version,
five sites in every round, left 25, 5 and 1 pins over three rounds, the
last on a ``sg13g2_buf_16`` under a supply via stack.
