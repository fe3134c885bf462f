top_r14_route: the top rebuilt from synthesis on the signed-off bank, and the router's abort
=============================================================================================

The top went through the whole flow again, from synthesis to GDS and views,
by ``make top-groute`` and then ``make top-views`` with ``THREADS=8`` in a
worktree of commit 15edbf1, on the bank of ``bank_r8_route`` (copied into the
build and found current by its stage hashes, since the bank keeps four threads
in them). It is the first top with the ring node's fix for review case R5,
the new grid over the banks, the tree model's scaled capacitance, the roots of
the top's registers, the global route's repair rounds and the ECO's tap trim.
The bank's sign-off was run again in place on the same files and read SIGNOFF
PASS with 29 checks (setup +14.2 ps, hold +10.0 ps), as in ``bank_r8_route``.

The router's abort
------------------

Both detailed routes of ``top_r13_route`` had aborted in their last step. We
took that run's global-route database and ran ``pin_access`` alone on it, as
the global-route stage had started to do after its repairs. It aborted the
same way after 8 minutes, so the fix of 3c3c722 would have ended this run's
global route too::

    [INFO DRT-0166] Complete pin access.
    free(): invalid size
    Signal 6 received
     8# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
     9# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)
    11# drt::TritonRoute::pinAccess(...)

No instance pin held a preferred access point of another master, so resized
cells are not the whole story. With every instance pin's preferred access
points cleared first (``dbITerm::clearPrefAccessPoints``), ``pin_access``
completed in 4 minutes on the same database, and a detailed route of one
iteration after it returned normally through its write-back (57 minutes with
the pin access, at four threads). Both the global route, before its second ``pin_access``, and
the detailed route now clear them (15edbf1).

Stages
------

::

    stage                     time       setup WNS / TNS         hold       notes
    placement (3_place)       about 35 min  -14.1 ps             -0.1 ps    area 151,768 um2 (62%)
    tree (4_cts)              1,045 s    -85.2 ps / -0.17 ns     0.0 ps     taps 288.8-300.6 ps at SS on the model
    global route (5_1)        3,827 s    +1.3 ps / 0             +1.1 ps    overflow 1,230 after the first route; area 153,914 um2
    detailed route (5_2)      7,615 s                                       149 violations after iteration 12
    ECO (5_3, extracted)      about 10 min  -123.9 to -70.9 ps      -38.0 ps   tap spread 15.2 to 2.9 ps at SS

The placement ran partly outside ``make`` (its ``make`` was stopped to take
the access-point fix, and the placement process finished on its own), so its
log has no elapsed line.

At global route, repair went further than in ``top_r13_route``::

    after the global route              -115.9 ps   hold -63.5 ps
    repair_design                       380 nets, 502 buffers
    first round, after the incremental  -2.2 ps     hold -5.0 ps
    second round, after the incremental +1.3 ps     hold +1.1 ps

Seventeen pins stayed over the slew limit on the estimate, two of them on the
top's clock: ``u_egress/u_output_gate/u_cell/CLK`` at 515.9 ps and
``htree_top_east/A`` at 506.7 ps. The first route's overflow (1,230) sat
mostly on M6 (832), where the new grid's stacks to the banks' M5 pins cross
it.

The tree stage
--------------

The taps came to 288.8 to 300.6 ps at SS on the model (11.8 ps of spread) and
196.1 to 216.8 ps at FF (20.7 ps), about 40 ps earlier than in
``top_r12_route`` now that the model takes 0.744 of the kit's capacitance. The
top's 10,251 registers came to 460.6 to 654.7 ps (mean 526.2 ps) against the
banks' mean of 523.7 ps (tap plus the bank's 229.1 ps), and the gates of the
ingress, merge and egress within 4 ps of it::

    cts: u_egress/u_merge_gate/u_cell round 4, 555 registers 523.4 to 531.4 ps, mean 527.5, target 523.7, 11 pads
    cts: htree_top_centre round 1, 7017 registers 460.5 to 584.0 ps, mean 524.4, target 523.7, 0 pads
    cts: htree_top_east round 1, 239 registers 520.1 to 654.7 ps, mean 583.4, target 523.7, 0 pads

The worst path at the tree stage (-85.2 ps) ran from ``u_qm/free_index[5]``
into bank 0. Its register saw the clock at 631.2 ps with 315 ps of slew: nine
of the queue manager's registers in the channels beside far banks hung on one
195 um net of the east root (``clknet_3_5_0_clock_top_east_regs``), whose
buffers the builder had put over the banks. A scratch tree stage on the same
placement with ``-obstruction_aware -repair_clock_nets`` read -10.2 ps
(TNS -0.01 ns), with the east root's registers at 458 to 573 ps; 24 register
clock pins there still see over 60 ps of slew at SS, up to 223 ps, on nets of
150 to 180 um. Those options are in the flow from 18219ed, after this run.

The H-tree over the floorplan, from this run's tree stage
(``make top-htree-map``):

.. image:: top_r14_htree.png
   :width: 480

The detailed route
------------------

The route ran to its end and saved its database: the access-point fix
holds. It converged more slowly than ``top_r13_route``'s (52,539 violations
after iteration 0, 5,111 after 3, 1,022 after 7, 149 after 12, against 46,509,
1,304, 82 and 13 there) and took 2 h 3 min at twelve threads. Every violation
left but one lies in the queue manager's sub-list store, at x 280 to 320 um
and y 180 to 240 um, on M2 to M4 (39 shorts, 45 end-of-line keep-outs, 27
metal spacing and others). That is where ``top_r12_route`` left its four
shorts, now with a new placement and more buffers from the global route's
repairs. The store's local density is the open cause.

The ECO
-------

On the extracted route the ECO read setup -123.9 ps (794 endpoints) and hold
-38.0 ps (28 endpoints). The tap trim took the taps' spread at SS from 15.2
to 2.9 ps with two swaps (295.8 to 298.6 ps at SS, 193.0 to 212.7 ps at FF),
and six rounds of threshold swaps (2,173 cells) took setup to -70.9 ps with 33
endpoints left. No hold swap was found: the worst hold misses are scan hops between
tail pointer registers of different tail gates, with no cell on the path to
slow down.

Sign-off
--------

Sign-off ran without routing and DRC (``--only``, 20 checks, out
``build/signoff/top_r14``), since the route had violations left and those two
checks take 40 minutes each here::

    SIGNOFF FAIL pbm_top (not signed off): 9 passed; failed: structure, crossings, power, parasitics, levels; open: ir, lvs, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - top_r12_route
     - top_r14_route
   * - setup at SS (func)
     - -160.6 ps (-110.8 ps on the hub)
     - -70.9 ps, 33 endpoints, the chase loop inside the queue manager
   * - hold
     - -14.3 ps at FF
     - -38.0 ps at SS, -25.5 ps at FF, scan hops between tail registers
   * - slew pins at SS
     - 1,279, worst 698.2 ps
     - 469, worst 464.7 ps
   * - clock-pin slew at TT
     - 1,761 pins, up to 280.5 ps
     - 29 pins, up to 117.1 ps
   * - port skew at SS
     - 108.6 ps
     - 57.0 ps (limit 51.2 ps)
   * - LVS
     - 4 shorts
     - 26 shorts, in and around the sub-list store
   * - levels
     - open (bank of bank_r6_route)
     - the bank's run passes; only the stale pending row failed it

The worst setup path runs inside the queue manager, from
``u_qm/u_lists/hub_pointer[8]`` (clocked at 470.2 ps) to ``u_qm/pick_chase``
(403.1 ps): the capture register sees the clock 67 ps before the launch
register, and the path has 1,015 ps of logic and wire. The paths from the hub
into the banks, which lost 115 to 160 ps to the clock offset in
``top_r12_route``, no longer lead.

Three faults of the flow showed up here, each fixed in the scripts after this
run and not yet rebuilt:

- The tree stage named each balance pad and its output net alike
  (``clock_pad_htree_top_west_0``). Yosys and Verilator refuse such a netlist,
  so structure, crossings and power stopped, the IR analysis had no power,
  and our scan shift check stopped too; STA dropped those nets' parasitics
  with STA-1652. The names differ from 1149b09.
- The H-tree's pad-row nets (56, such as ``clock_group0_238_pad2``) have no
  or partial parasitics: the tree wiring draws the links between neighbouring
  stacks as rectangles, which the extractor does not read. Our flat timing
  check stops on them too, so this run has no flat timing, clock-tree or
  budget figures. The tree stage's model does time them.
- The register trees of the east root (above).

Our own checks (``make checks`` on the final netlists)::

    PASS: cells bank: hold 5.32% of area, SLVT 0.24% of 19564 cells
    PASS: cells top: hold 2.31% of area, SLVT 4.96% of 75483 cells
    PASS: scan bank: 1 chains shift intact (scan_in 3427)
    PASS: scan entry: with scan_en low every bank's first scan flop takes D, never scan_in
    FAIL: flat timing: unparsed annotation line:   htree_top_west/A
    FAIL: scan top: verilator failed (1): ... Found definition of 'clock_pad_u_egress_u_merge_gate_u_cell_2' as a CELL but expected a variable

With the 36 pad nets renamed on a copy of the final database and extracted
again (scratch), flat timing stopped on the next fault, the pad-row nets
without parasitics (``unparsed annotation line: htree_group0_238_pad1/A``).
The scan shift check passed on that copy::

    PASS: scan top: 4 chains shift intact (scan_in[0] 9414, scan_in[1] 9413, scan_in[2] 9414, scan_in[3] 9414)

The route ECO on a copy of top_r12_route
----------------------------------------

The new second ECO (``flow/scripts/eco_route_top.tcl``, from b12073f) was
tried on ``top_r12_route``'s routed database, with sign-off's extraction of
that layout. It reproduced sign-off's figures before any change, and its
repairs gave::

    before: setup -110.8 ps (TNS -2.02 ns, 60 endpoints), hold -14.3 ps (42 endpoints), 1279 pins over the slew limit
    after sizing and buffers: setup -63.1 ps (TNS -0.15 ns, 6 endpoints), hold 8.0 ps (0 endpoints), 346 pins over the slew limit
    eco: 1949 nets routed again (1816 changed, 133 stitched on the grid inside a pin)

The repairs stopped at first with EST-0104 (inconsistent parasitics state)
after the fillers were removed and the incremental route started; reading
the estimate and the SPEF again at that point cleared it. The detailed route
of the 1,949 nets did not run to its end: the first attempt was killed by the
kernel for memory while another route ran beside it, and the second was
stopped to leave the machine to this run's detailed route, at 20% of its first
iteration (24.8 GB). Its time and its result on the tree's wires are open.
The 346 slew pins left are on nets that cross a bank, where no buffer stands.
