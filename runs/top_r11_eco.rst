top_r11_eco: the tail gates spread, the ECO's reroute, and a first sign-off run of the routed top
==================================================================================================

Tail clock gates
----------------

Placement L's detailed route left 438 of its 506 violations in a strip at the
hub's east edge, where the tree builder had put 106 of the 160 tail clock
gates and 225 of their ``BUFx12f`` tree buffers (run ``top_r10_route``). Three
scratch trials started from L's placement or tree and went as far as the
global route. None of them was routed in detail.

Placement M gathers each sub-list's eleven tail registers into one slot of a
16 x 10 grid. It spread the groups' centres, but it also scattered the eleven
write and read bit nets of the tail storage over all 160 slots. The global
route's overflow rose from 1,111 to 2,730, most of the increase in the
storage itself::

    20 um bin (x, y)   overflow, L   overflow, M
    280, 200                  112           574
    280, 220                  143           468
    280, 180                   19           186
    300, 220                   37           183

L2 keeps L's placement and holds the tail gates in a 16 x 10 grid of slots
over the storage while the tree is built. The gates left the strip (18 of
160 against 106), but the builder still put each gated tree's buffers at its
registers' centre, and 200 ``BUFx12f`` stayed there.

L3 does the same and gives the tail gates no tree of their own. An ``ICGx1``
then drove its eleven registers at up to 483 ps of slew (1,687 pins over the
320 ps limit), so the gates are ``ICGx3``, after which the tree stage reported
two slew misses on the whole top::

    tree stage                 L          L3
    strip cells (um2)          1,011 (220.4)   731 (148.4)
    tail gates in the strip    106        18
    BUFx12f in the strip       225        35
    top registers (ps, SS)     534.2 to 701.9   528.8 to 702.0
    setup WNS, TNS             -26.3 ps, -101.1 ps   -27.0 ps, -102.7 ps
    global-route overflow      1,111      707
    WNS at global route        -146.8 ps  -104.2 ps

L3's global-route stage then ran its repairs and incremental route to the
end (scratch, 1 h 43 min). It finished at setup -16.6 ps (TNS -27.4 ps) and
hold -21.6 ps, against L's -15.4 ps and +2.8 ps. Its hold repair needed 763
buffers against L's 438, because the tail registers now see the clock without
a tree's two buffers, and the worst hold before repair was a scan input of a
tail register (-46.2 ps). The -21.6 ps after the incremental route is a scan
hop between two head registers. L3 is now the flow's tree stage
(``flow/scripts/cts_top.tcl``). Its detailed route has not been run.

The ECO's incremental route
---------------------------

The ECO (``make THREADS=8 top-eco`` on L's detailed route) repeated its
repairs exactly: 1,018 slew buffers, setup from -151.9 to -129.9 ps, hold
from -19.7 to +10.0 ps with 813 hold buffers, and 11,001 nets to reroute. The
incremental global route then took those nets (7,466 after merging) into
FastRoute's maze route, single-threaded, with every other net's detailed
wires counted as obstructions (``grt::FastRouteCore::mazeRouteMSMD`` under
``updateDirtyRoutes``, seen in gdb). It had not ended after 3 h 19 min, and
the stage was stopped at 14,522 s. A scratch copy of the stage with the
layer adjustment at 0 for that route (the detailed wires already hold their
tracks) was in the same maze route after 55 minutes and was stopped too. The
same incremental route after the global-route stage's repairs, with no
detailed wires in the database, took under a minute for 3,754 nets.

So the top's ECO cannot reroute thousands of nets on its detailed route in
this way. One way out is an ECO that keeps every footprint (threshold-voltage
swaps) and needs no route at all. A first try of ``repair_timing -setup
-sequence vt_swap`` on the extracted route crashed in its first move (signal
11 in ``grt::GlobalRouter::addDirtyNet`` under ``dbInst::swapMaster``), with
no global route loaded. The other is to repair slew in the global-route stage
again, so that the detailed route starts with fewer misses for the ECO.
Neither is in the flow yet.

Sign-off on the routed top before its ECO
-----------------------------------------

Because the ECO had not finished, ``signoff run signoff/pbm_top.toml`` was run
in a scratch checkout on the detailed route of L, finished there with
``flow/scripts/finish.tcl`` and streamed with ``flow/scripts/stream.py``. That
database has no ECO, so it has no fill and no hold or slew repair. The run
was meant to find what the flow's own sign-off run will meet.

The run took 77 minutes with four jobs (DRC alone 4,628 s). Its verdict was
SIGNOFF FAIL, with 16 checks passed::

    PASS  placement size design structure crossings power bench coverage
          parasitics corners gatesim exceptions constrained sdc mutants goals
    FAIL  grid         104 supply pins of tree-stage cells on no net
    ERROR ir           52 cells' currents cannot be counted (same cause)
    FAIL  macros       lef/pbm_bank: 11 differences from the LEF the layout was made with
    OPEN  routing      98 shorts; the DEF read stopped on RULE (HTREE_WIRE) for M1 to M5
    FAIL  lvs          17,196 n-wells reach no tap (no fill); 53 shorts
    FAIL  drc          11 of 14 rule groups
    FAIL  electrical   3,518 pins over the slew limit at SS, worst 907.4 ps
    OPEN  slack        setup -151.9 ps at SS, hold -18.9 ps at FF
    FAIL  clocks       port skew 69.7 ps at SS (555 of 1,099 port registers)
    FAIL  equiv        u_bank0, 2, 4 and 6 scan_in differ from the synthesized netlist
    FAIL  rtl          627 of 9,852 registers' next states differ from the RTL
    OPEN  levels       the bank's run is OPEN
    ERROR record       runs/signoff.csv has no row for pbm_top

Some of these belong to the missing ECO: fill (the n-well taps) and the slew
repair. The rest are faults of the flow or of the design that the flow's own
run would meet as well:

- grid and ir: the 52 cells of the H-tree and its balance pads had no supply
  net. global_connect skips dont_touch cells, and the tree stage marks them
  dont_touch as soon as it builds them. On the routed database, global_connect
  left exactly those 52 VDD pins open, and none once dont_touch was cleared.
  The tree stage now connects the supplies before it marks the cells.

- DRC M6.W.2 (743 markers): the power grid's M5 to M8 stacks put 0.054 x
  1.54 um pads on M6, and the deck's maximum M6 width is 0.64 um. With five
  rows of cuts the pads are 0.51 um (checked on a scratch power grid stage,
  0.488 and 0.510 um against 1.514 and 1.536 um). The grid script now does
  this.
- DRC M6.W.3 and M7.W.3 (49 and 42): the H-tree's 0.064 um wires are an even
  multiple of the minimum width. The tree is now drawn at 0.096 um; a scratch
  tree stage with it built 46 buffers with no shorts and matched the taps to
  342.8 to 356.6 ps at SS.
- DRC V1.M2.EN.2 (65): at the H-tree's buffers, where its drawn stacks reach
  the M1 pins (22 around x = 220 um, y = 180 um, 12 at the north tap, 11 and
  6 at the outer groups' pads). The kit's VIA12 and VIA23 give M2 pads that
  pass V1 by exactly 5 nm on each side in x, and the deck's end-cap test
  (M2 within 5 nm of V1, opened by 2.5 nm) removes a strip that narrow, so a
  stack with no M2 wire running on past the cut fails. The stacks need an M2
  patch beyond the via. Not fixed yet.
- The other 56 DRC markers and the 98 shorts lie in the strip at the hub's
  east edge.
- routing: the H-tree nets carry the rule HTREE_WIRE, which named only M6 and
  M7, and the checker's DEF read rejects the nets' lower via stacks. The rule
  now names every routing layer. With that rule completed on the same
  database, ``signoff run --only routing`` read every tile and found what the
  stop had hidden. Besides the strip's markers, the H-tree breaks the minimum
  area at 83 of its stacks on each of M2 to M5 (46 on M6), its M6 and M7
  wires overlap the keep-out obstructions that the tree stage leaves around
  them (69 and 71 shorts against obstructions), and two of its nets come too
  close on M6 near the north tap (x = 239.9 um, y = 379.5 um). None of these
  is fixed yet. The stacks need patches of the minimum area on every layer,
  and the keep-outs must end where the wires begin, or go once the route is
  done.
- macros: the top is floorplanned with the bank's abstract written from its
  placed database, and sign-off compares it with the view LEF of the routed
  bank. The obstructions differ (the routed bank's shapes reach 0.139 um from
  its south edge, the placed bank's 1.071 um). Both files now have every
  obstruction over the bank's whole outline. Written that way from the placed
  bank's database and from the routed bank's view, the two LEFs are
  identical.
- equiv: the flow's scan stitching moves the scan_in pin of banks 0, 2, 4
  and 6 from the port to the lockup latch. The configuration's [[inserted]]
  entry now holds those four pins at 0 with scan_en, since the banks ignore
  scan_in while scan_en is low. A run of equiv alone on the same database then
  passed all six items (listing them under ports instead is refused, because
  they are not ports of the top).
- rtl: in_tready, 627 registers (for example u_egress.merge_host and
  u_qm.u_choice.free_cells) and 99 bank inputs differ from the RTL, while
  equiv proves the final netlist equal to the synthesized one and gatesim
  passes on both. The check's list of points shows 782 registers found only
  in the RTL and 721 only in the netlist, nearly all of them bits of unpacked
  arrays. For example, ``free_cells [BANKS]`` (eight 9-bit counters) is
  ``free_cells[b][0..8]`` in the RTL, but synthesis mapped it as a memory
  whose words it had merged, and the netlist's registers are
  ``free_cells[0][0..35]`` and ``free_cells[1][0..26]``. The same holds for
  ``single`` and ``chase [QUEUES][SUBLISTS]`` in the sub-lists and
  ``credit_count`` in the scheduler. Registers that the check cannot pair
  leave the logic behind them unproved, and the random runs then tell the
  two apart. Synthesis now maps register arrays to registers word by word
  before its memory passes. A scratch synthesis of the top with that change
  (10,467 registers, as before) was floorplanned and given to ``signoff run
  --only rtl``, which passed all six items in 138 s, with 20 constant bits of
  ``u_admit.partial_sum`` left unpaired. The bank's synthesis with the change
  keeps its 3,477 registers (14,759 cells against 14,753).
- clocks: the egress output registers at the east edge see the clock 69.7 ps
  after the mean at SS, and the lockup latches' clock pins have 101.3 ps of
  slew at TT. The flat check (run ``top_r10_route``) had shown the same late
  registers.
- slack in func: besides the hub's paths, scan_out[3] missed by 414.2 ps
  under its 300 ps budget. In func nothing samples scan_out, so its budget now
  applies in shift only, with a false setup path to it in func (the hold
  check stays). An early sign-off run on the placed top passes sdc,
  exceptions and constrained with that constraint. The scan hop from bank 2
  to bank 3 missed by 3.9 ps at TT in func, where the scan paths are timed at
  the functional period.

Rebuild
-------

After these changes the flow was started again from synthesis for both
levels (``make -j2 THREADS=8 bank-views top-place``). The top's new synthesis
and placement (placement N) reached -19.8 ps, TNS -2.56 ns and hold +0.1 ps at
placement, with 151,157 um2 of area (L: -20.3 ps, -2.53 ns, -0.2 ps). The
bank's detailed route took 1,302 s and left no violations, its ECO took
2,232 s and left none, and its views were written. ``signoff run
signoff/pbm_bank.toml --only timing`` on the new bank read exactly what
bank_r6_route's full run had read: setup -37.3 ps at SS on 52 endpoints, hold
-3.3 ps at FF on 7, and 20 slew pins over the limit, worst 471.4 ps. The top
stopped after placement; its tree stage and later stages have not run on N.

Not run or not checked
----------------------

Each fix above was tried on one scratch stage only: the power grid stage for
the stack pads, the tree stage for the wire width and the tail gates, the
global-route stage for L3, a floorplanned netlist for the RTL comparison,
and the routed database with its rule completed for the routing check. None
of them has been through the flow's own detailed route, ECO or sign-off. The
0.096 um tree wires have not been through DRC. The stacks' V1 enclosure,
the late egress output registers, the lockup latches' clock slew and the
scan hop in func are open. The top has no GDS, views or flat timing after an
ECO, and runs/signoff.csv has no row for it.
