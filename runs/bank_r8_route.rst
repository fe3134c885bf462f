bank_r8_route: port buffers by net, timing-driven placement and a swap-first ECO
================================================================================

bank_r6_route left the bank open at sign-off on setup (-37.3 ps at SS), hold
(-3.3 ps at FF) and slew (20 pins, worst 471.4 ps), and bank_r7_route traced
all three to BUFx2 input port buffers and to an ECO that timed its own new nets
without wires. Its changes could not go into the flow, because its ECO stopped
in detailed routing with DRT-1231. This run finds the cause of that stop, puts
the changes into the flow scripts, and rebuilds the bank from the RTL at commit
fde16c7 with ``make bank-views THREADS=4`` in a build folder of its own. Every
stage ran, since the thread count is part of the stage hashes.

The ECO's router stop
---------------------

The stop came from a wire of an untouched net, not from the ECO's edits. In
bank_r7_route's routed database the scan net ``_02682_`` reaches the SI pin of
``u_cell_fifo.entry_data[750]`` on M2, where the cell has an M2 pin shape from
x = 52.901 to 53.024 um. The router had stitched the wire at x = 53.010 um,
which is a line of the 570 nm gcell grid (``write_def`` of the routed
database)::

    - _02682_ ( u_cell_fifo.entry_data\[750\]$_DFF_P_ SI ) ...
      NEW M2 ( 53010 107577 0 ) ( 53289 * )
      NEW M2 ( 53001 107577 0 ) ( 53010 * )

The pin's M1 shapes, where its via access lands, end at x = 52.956 um, west of
the line. A router window whose west edge is that line finds the wire's end on
the pin, so it adds the pin to the net, but none of the pin's access points lie
inside the window, and the router stops with ``[ERROR DRT-1231] Pin u_cell_fifo.entry_data\[750\]$_DFF_P_/SI does
not have access point``. The windows sit on the gcell grid with an offset that
changes from one iteration to the next, so the fault waits in the database
until an incremental route reaches the iteration whose windows have an edge on
that line. That is why it followed the routed database, with the old ECO script
as with the new, and why the route stage itself finished clean.

The ECO now reads every wire before it routes. A net with a wire end on a gcell
line inside one of its own pins loses its wires with the edited nets and is
joined again from its guides. On bank_r7_route's database the check lists 25
such nets, ``_02682_`` among them (23 once the ECO's edits have moved two of
their pins to new nets). The ECO of this run, applied to bank_r7_route's routed
database in a folder of its own, rerouted 2,646 nets and went through
iteration 2, where every earlier try had stopped (6,716, then 795 and 689
violations after iterations 0 to 2). It finished with one M3 spacing marker at
``g_data[0]``'s pin corner (net3042) after its 32 iterations. On this run's own
database it listed 28
nets, and the ECO's detailed route ended clean::

    eco: _01167_ is stitched on the grid inside u_cell_fifo.entry_data\[2260\]$_DFF_P_/SI
    eco: 1624 nets routed again (1596 changed, 28 stitched on the grid inside a pin)
    eco: 0 routing violations left

Changes
-------

.. list-table::
   :header-rows: 1

   * - Script
     - Change
     - Reason
   * - ``place.tcl``
     - global placement without ``-skip_io``
     - with ``-skip_io`` the timing-driven mode never ran (no GPL-0100 line in
       bank_r6_route's log); without it, the trial placement K read -36.2 ps
       against -59.8 ps on the route estimate
   * - ``place.tcl``
     - input port buffers sized for their nets: BUFx6f where the net carries
       more than 12 fF at placement, BUFx2 elsewhere (40 of 654 inputs)
     - the index and valid inputs carry 12 to 34 fF and their BUFx2 buffers
       failed slew after the ECO; the data inputs carry 4 to 10 fF, and a BUFx6f
       on every input left 3,013 endpoints under the tree stage's hold margin,
       against 1,900 with the split (same placement)
   * - ``cts.tcl``
     - each clock gate gets the delay buffer, if any, that brings the mean
       arrival of its registers closest to the free registers' (SS, placement
       estimate)
     - the gated branches had come out 2 to 16 ps ahead of the free tree at SS
       on bank_r6_route's layout
   * - ``eco.tcl``
     - placement estimate, then the SPEF for each corner
     - new nets are timed on estimated wires; a single ``read_spef`` read FF
       hold 2 ps away from sign-off on bank_r6_route's final layout (-5.35
       against -3.29 ps), while one read for each corner matched it
   * - ``eco.tcl``
     - threshold swaps first (after the top's ECO): cells on paths under the
       setup margin step to a faster threshold, cells on paths under the hold
       margin step back where their own setup slack keeps 30 ps
     - a swap keeps footprint, pins and wires
   * - ``eco.tcl``
     - then slew repair, setup repair without buffer removal, hold buffers;
       unchanged cells held while new and resized cells are legalized
     - as trialled in bank_r7_route
   * - ``eco.tcl``
     - nets routed again are those whose connections changed or whose cells
       moved or changed footprint, plus the stitched nets above; the reroute
       rounds at the markers are gone
     - the old list missed pin swaps and counted threshold swaps; the rounds
       made bank_r5_route worse
   * - ``tree_report.tcl``, ``flow.mk``
     - a report of the bank's own tree on the final database and SPEF at SS
       and FF, built by ``make bank-tree`` and by ``make bank-views``
     - insertion, register skew, gated against free registers, SRAM clock pins

The ECO's margins stay at 15 ps for setup and 12 ps for hold. In a trial of
this ECO on bank_r6_route's routed database a hold margin of 15 ps took 2,463
hold buffers, where bank_r7_route's ECO took 1,721 at 12 ps, so the hold margin
was not raised.

Stage figures
-------------

The bank_r6_route column comes from the flow's own build of those scripts, the
one that gave the last full sign-off with bank_r6_route's figures.

.. list-table:: Flow's own figures, setup at SS and hold at FF
   :header-rows: 1

   * - Stage
     - bank_r6_route
     - this run
   * - placement
     - +1.1 / +11.7 ps
     - +1.0 / +9.1 ps
   * - tree stage, after repair
     - -3.2 / +4.7 ps
     - +0.4 / +5.0 ps (710 hold buffers)
   * - global route after repair
     - -40.1 ps (TNS -0.32 ns) / -8.3 ps
     - -14.0 ps (TNS -0.03 ns) / -3.0 ps (388 hold buffers)
   * - detailed route
     - 1,302 s at 8 threads, 0 violations
     - 1,624 s at 4 threads, 0 violations
   * - extracted route before the ECO
     - -30.1 ps / -8.9 ps, 28 slew pins
     - +14.9 ps / -7.2 ps (52 endpoints), 3 slew pins
   * - ECO
     - 1,655 hold buffers, 6,489 nets rerouted, 2,232 s
     - 2 + 329 threshold swaps, 804 hold buffers, 1,624 nets rerouted, 1,173 s

The worst setup path at global route ran from ``wr_valid`` to ``free_count``
(three endpoints). The detailed route gained 29 ps on it, within the 20 to
45 ps that sign-off's closing notes for asap7 give for blocks of this size.

Clock tree
----------

``make bank-tree`` reads the final database with its SPEF, one corner a
session. The arrivals are late rise arrivals from the ``core_clk`` pin.

.. list-table:: core_clk tree (ps)
   :header-rows: 1

   * - Figure
     - bank_r6_route, SS
     - this run, SS
     - bank_r6_route, FF
     - this run, FF
   * - insertion to registers
     - 240.9 to 283.0
     - 237.2 to 283.8
     - 135.2 to 176.2
     - 131.4 to 177.4
   * - register skew
     - 42.2
     - 46.6
     - 41.0
     - 46.0
   * - gated against free registers, mean
     - -6.2
     - +0.6
     - -7.1
     - -5.7
   * - SRAM clock pins
     - 253.1 to 279.5
     - 244.6 to 291.3
     - 151.1 to 179.2
     - 144.1 to 192.7
   * - SRAM clock pins against the register mean
     - -3.6 to +22.8
     - -14.3 to +32.4
     - +0.4 to +28.4
     - -7.1 to +41.5

The tree stage added a delay buffer ahead of three cell-slot gates and one
link-slot gate (for example ``u_cell_fifo.g_slot[2]`` from -12.1 to +4.3 ps on
the estimate). The gated registers as a whole now meet the free mean at SS, but
single slots still stand 10 ps either side, because the smallest buffer adds
about 16 ps. The late SRAM pin is ``u_desc_sram``'s (+41.5 ps at FF, 15.3 ps
after the latest register).

The report stops with an error when it misses free registers, gated registers
or the clock arrival of any SRAM. On a copy of bank_r6_route's final database
with ``g_data[0]``'s clock pin disconnected it stopped as it should::

    Error: tree_report.tcl, 96 tree: free registers 934, gated 2496, SRAM clock pins 5 of 6 SRAMs on core_clk

The hold buffers take 5.32% of the cell area, against 7.10% before
(``checks/cell_share.py --level bank`` on each final netlist)::

    before  | hold buffers | 2524 | 184.00 | 7.10% of area |
    after   | hold buffers | 1902 | 138.66 | 5.32% of area |

A tally of bank_r6_route's final netlist (a short Tcl walk of the hold buffer
chains, not kept) did not bear out that the hold buffers sit on scan hops
between gated and free branches: 8 of its 3,425 hops cross branches, and none
of those has a hold buffer. Of its 2,524 hold buffers, 781 sit between a data
input and its port buffer, and 689 on scan hops inside one branch. The one
data input we traced (``wr_data[5]``) reaches ``g_data[0]``'s ``wd_in[5]``
through the bypass mux, against the SRAM's 50 ps hold time. The tree stage and
the global route placed 1,098 hold buffers here against 869, and the ECO found
648 endpoints under its hold margin after its swaps, against 1,307, and added
804.

Sign-off
--------

The full run on this build (``signoff run`` on a copy of
``signoff/pbm_bank.toml`` whose files name this build, ``-j 4``, 19.5 minutes)
passed every timing, electrical, layout and function item. Its three failures
are records that still describe bank_r6_route::

    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row pbm_bank:electrical: remove the row
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row pbm_bank:slack: remove the row
    FAIL  record       17 of 19 items passed
            fail setup_slack_ns: 0.014235, recorded as -0.037267 (within 0.0205)
            fail synth_cells: 15385, recorded as 14753 (within 295)
    SIGNOFF FAIL pbm_bank (not signed off): 26 passed; failed: slack, electrical, record

The worst setup path runs from ``free_index[5]`` to
``u_free_list.free_map[192]`` (+14.2 ps at SS, func), the worst hold path from
``core_reset`` to ``free_count[3]`` (+10.0 ps at FF, both modes), and the worst
slew is 293.6 ps at ``rd_data[26]``'s SE pin at SS. The synthesis count changed
with the ring node's RTL at fde16c7.

With the two rows removed from ``signoff/pending``, ``signoff run
signoff/pbm_bank.toml --record -j 4`` ran again on the same build, from a
worktree of commit 4980425 whose ``build`` is this build folder (the stage
hashes there matched, so no stage was due)::

    PASS  slack        36 of 36 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pbm_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check reads the locked limits from outside the project and had none
in that worktree, so it was not applicable there. The same limits file passed
the lock check in the project's own checkout this session. The flow's own
build folder still holds the bank of bank_r6_route, on which the top of
top_r13_route was built.

.. list-table:: Sign-off, before and after
   :header-rows: 1

   * - Figure
     - bank_r6_route
     - bank_r8_route
   * - setup at SS
     - -37.3 ps, 52 endpoints
     - +14.2 ps
   * - hold at FF
     - -3.3 ps, 7 endpoints
     - +10.0 ps
   * - pins over the 320 ps slew limit at SS
     - 20, worst 471.4 ps
     - none, worst 293.6 ps
   * - hold buffers (share of cell area)
     - 2,524 (7.10%)
     - 1,902 (5.32%)
   * - cell area
     - 2,591.3 um2
     - 2,605.2 um2
   * - verdict
     - OPEN, 26 passed
     - FAIL, 26 passed (two stale pending rows, two recorded figures)

The hold slack leaves the 4 to 6 ps that flat timing reads worse inside a bank.

What failed or went unchecked
-----------------------------

- A first rebuild with a BUFx6f on every input was stopped in its detailed
  route after the tree stage's hold count (3,013 endpoints). A second, with
  the split, finished its detailed route, but the RTL changed underneath it
  (commit fde16c7 in the ring node), so its netlist no longer matched; its ECO
  ran only as far as the edits (setup +17.1 ps, hold +12.0 ps, 838 hold
  buffers), and the figures above come from the rebuild at fde16c7.
- Freeing the kit's HB delay cells for hold repair was tried in the ECO on
  bank_r6_route's routed database and rejected. At a 15 ps margin hold repair
  chose HB4xp67 (2,293 cells in the end) for +2.6% of area against +2.0% with
  BUFx2, stopped at +8.3 ps, short of the margin, and left setup at +2.7 ps.
- The final report of ``finish.tcl`` still reads the SPEF once for both
  corners, so its FF hold (+8.3 ps here) reads about 2 ps worse than sign-off.
  The fix (``read_spef -corner`` for each) belongs in that script, which this
  run did not change.
- The balance of the gated branches is set on the placement estimate and comes
  out within 10 ps of the free tree on the routed layout, not closer. The SRAM
  clock taps were not balanced; ``u_desc_sram`` stands 41.5 ps after the
  register mean at FF.
- During the threshold swap rounds the swapped cells' nets are marked for a new
  estimate, and one round on bank_r7_route's database printed a worst setup
  slack of -826.1 ps with no failing endpoint. The rounds decide on endpoint
  lists, and the summary after them, on a fresh estimate and SPEF, read
  +12.7 ps, but the numbers printed inside the rounds are not reliable.
- Cells whose names hold brackets (most registers) are not found again from
  the timing paths, so the swap rounds leave them at their threshold.
- On bank_r7_route's database the ECO left 10 pins over the slew limit in its
  own view after sizing and hold buffers; on this run's database it left none.
- The flow times scan_en free at the functional period, so its setup view
  includes the scan-enable tree, which sign-off leaves out in both modes.
- The detailed route peaked at 8.8 GB at four threads, and the ECO's at 9.2 GB.
- Neither ``make checks`` (flat timing, scan shift) nor the top was run on this
  bank.
