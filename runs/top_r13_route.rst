top_r13_route: global-route repair, tap trim on the extracted route, and the causes of the open classes
=======================================================================================================

Placement N (run ``top_r11_eco``) went through the tree stage, global route
and detailed route again, by ``make THREADS=8`` one stage at a time in a
worktree of commit 91602e7 (later with the ECO of 292512f and the tree wiring
of fb60f06), on the bank of ``top_r12_route``. Both detailed routes reached 13
violations and then aborted before the database was saved (below), so this run
has no routed database, no ECO, no sign-off and no flat timing. The RTL is
that of ``top_r12_route``: the ring node's fix for review case R5 (fde16c7)
came in during the run. The other changes of this session (tree roots, the
tree model's capacitance, the grid over the banks, the views) are for the
next full run and were tried on scratch copies only.

Changes in the run
------------------

- H-tree drawing (``flow/scripts/htree.tcl``). In a row of pads the driver's Y
  drop and the next cell's A drop are 0.054 um apart in x and 0.13 um in y,
  so their separate M5 and M6 pads faced each other closer than the spacing
  and corner rules: the 24 Metal_Spacing markers on M6 and 24 Corner_Spacing
  on M5 of ``top_r12_route``. Each such link is now one M5 and one M6
  rectangle over both stacks (the deck allows no bent shape on M4 to M7). The
  three first-level buffers that the placer had put 0.108 um apart drove M7
  stubs to the trunk side by side (Metal_Spacing and M7.S.1); stubs of one
  net to one bus now keep 0.2 um apart. The line from the ``core_clk`` pin
  takes the pin's 0.064 um width, where the 0.096 um line and the pin formed
  a bent shape (Rect_Only and M7.AUX.3). A stack's pads also keep their
  spacing to shapes of their own net that they do not touch, and a block's
  drops stand a wide wire's spacing off the M5 supply straps.
- Global route (``flow/scripts/groute_top.tcl``): ``repair_design`` first,
  then setup and hold repair, the incremental route, and a second setup and
  hold round on the new route.
- ECO (``flow/scripts/eco_top.tcl``): the tap trim below, then the threshold
  swaps of ``top_r12_route``. It was tried on ``top_r12_route``'s route only.

Stages
------

::

    stage                     time       setup WNS / TNS         hold       notes
    tree (4_cts)              1,057 s    -21.4 ps / -0.16 ns     0.0 ps     taps 329.6-342.4 ps at SS on the model
    global route (5_1)        4,709 s    -42.0 ps / -0.42 ns     -4.5 ps    overflow 579; area 153,116 um2
    detailed route (5_2)      80 + 83 min                                   13 violations after iteration 12, then aborted twice

The tree stage is ``top_r12_route``'s, with the new drawing: taps at 329.6 to
342.4 ps at SS on the model, 12.8 ps of spread, and the check of the drawn
shapes clean.

At global route the overflow was 579 (``top_r12_route`` 520). Repair went
as on the trial of ``top_r12_route``::

    after the global route              -128.7 ps   hold -50.0 ps
    repair_design                       216 slew violations, 290 buffers
    first round, after the incremental  -64.2 ps    hold -15.8 ps
    second round, after the incremental -42.0 ps    hold  -4.5 ps

Layer usage at global route was 14.4% on M6 and 12.5% on M7, against 27 to
34% on M2 to M5.

The clock offset between the levels
-----------------------------------

The worst path at global route shows what costs the top-to-bank paths most::

    635.4  clock network delay (propagated)
           u_qm/free_index[4]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
    ...
    1107.1 v u_bank0/free_index[4] (pbm_bank)
    291.2 1315.2   clock network delay (propagated)
    -225.5 1065.2  library setup time
                   -42.0   slack (VIOLATED)

The queue manager's register sees the clock at 635.4 ps, and bank 0's
registers at its tap's 291.2 ps plus the bank's own 226.5 ps, about 518 ps.
The tree stage had set the top's registers to the banks' mean on its own
model of the H-tree, which put the taps at 330 to 342 ps; the routed taps
come out 13 to 40 ps earlier, and the top's registers later. Every path from
the top into a bank loses that offset, and the budget derivation below finds
the same 115 to 160 ps at the hub's launch registers.

What the tree model leaves out
------------------------------

We compared the tree stage's SPEF of the drawn nets with sign-off's
extraction of ``top_r12_route``. Resistance agrees within 3% on every long
net (``clock_branch1`` 2.80 against 2.88 kohm). Capacitance does not: the
model takes the kit's per-um figure, which counts neighbours at minimum
spacing, while the tree keeps double spacing to every wire through its
keep-outs, so the extractor gives it less::

    net                model fF  extracted fF  ratio
    clock_branch1        30.5        21.9       0.72
    clock_trunk          33.5        25.0       0.75
    clock_group0_82_feed 24.8        17.3       0.70
    clock_group1_82      27.9        17.0       0.61
    all drawn nets                              0.744

The longest branch (bank 6) has the most wire, so the model put it latest by
the most, the stage gave it the fewest pads, and on the extracted route it
came earliest: 289.7 ps against 329.7 ps at bank 4 (40.0 ps of spread). The
model now scales the drawn wires' capacitance by 0.744 (0bfa841). Coupling to
the buses beside the tree is what the ratio measures, with the keep-outs in
place, and the via stacks are in the model already (83 ohm a stack).

The detailed route
------------------

The violations fell as in ``top_r12_route`` (46,509 after iteration 0, 1,304
after 2, 82 after 6, 13 after 12; 49,481 and 5 there), and both times the
route then stopped in its own last step::

    [INFO DRT-0267] cpu time = 10:44:18, elapsed time = 01:23:11, memory = 17452.88 (MB), peak = 24358.62 (MB)
    double free or corruption (!prev)
    Signal 6 received

The second time the process hung in its crash handler, and its main thread
showed where the abort came from::

    #18 __GI___libc_free
    #19 odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
    #20 drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)
    #21 drt::io::Writer::updateDb(...)
    #22 drt::TritonRoute::endFR()

The router was writing the pins' access points back to the database. The
global route had taken access points with ``pin_access`` before its repairs,
and this run's repairs (slew repair and a second round) resized and added
more cells after that than ``top_r12_route``'s, whose route ended cleanly. The
global-route stage now takes the access points again after the repairs
(3c3c722); whether that cures the abort is not yet known. The first abort
had a second cause behind it as well: the tree's wiring step that follows the
route did not accept the new pad-row rectangles (``htree_wires: ...
clock_group0_238_pad3 has a M6 box ... of width 150``, found by running the
step alone on the global-route database). That step now draws such boxes as
patches, and the route is saved before it runs (fb60f06); on this run's
global-route database it moved all 35 tree nets to routed wiring and removed
99 keep-outs.

Tap trim on the extracted route
-------------------------------

The ECO now reads the taps on the extracted route and trims them by threshold
swaps of the tree's own cells (R, L and SL share a footprint, so no drawn wire
moves). On ``top_r12_route``'s routed database (scratch, ``eco_trim``)::

    tap trim: 8 tree cells swapped, tap spread at SS 40.0 to 4.6 ps on the extracted route

::

    u_bank0 322.0   u_bank1 324.1   u_bank2 321.2   u_bank3 322.1
    u_bank4 325.2   u_bank5 320.6   u_bank6 322.8   u_bank7 325.1   (ps at SS)

Setup and hold stayed as they were (-136.3 ps and -16.7 ps before the timing
swaps), and the timing swaps then gave the same -110.8 ps as in
``top_r12_route``. The trim moves the early taps later, towards the latest,
which helps the paths from the top into the banks and costs the paths out of
them.

Trials for the next run
-----------------------

Roots of the top's registers (scratch tree stage on placement N, ``cts_t2``).
The ninth branch feeds a root buffer in each third of the die for the free
registers and small gates, and every gate of over 64 registers is a root of
its own, each padded to the banks' mean. Late arrivals at SS, 10th to 90th
percentile, from ``arrivals.tcl`` on the two tree-stage databases::

    group          one tree (r12)     roots (trial)
    centre free    571 - 591          537 - 567
    centre gated   529 - 627          563 - 594
    centre tail    525 - 556          573 - 601
    east gated     555 - 665          546 - 580
    west free      576 - 592          549 - 562
    all, min-max   514 - 680          497 - 674

The egress output registers, whose gate broke sign-off's port window, came to
553 to 562 ps. The east third's 46 free registers still spread from 497 to
674 ps under their one root, and the first pad estimate of 15 ps put three of
the big gates 27 to 30 ps past the target; the estimate is now 20 ps. The
tail gates' new trees put their registers about 30 ps after the free ones.

Sub-list store density (scratch placement ``place_t1``). Padding every gate
of ``u_qm/u_lists`` by one site changed nothing: the global placer ignores
the detailed placer's padding, and the pin density in 5 um bins came out the
same (median 9.7, 99th percentile 12.9 pins/um2, 15 bins over 12). Around the
shorts of ``top_r12_route`` (x 290 to 310 um, y 205 to 215 um) the cells
fill 45 to 60% of the area at 11 to 13 pins/um2, below the band along the
spine's centre line (96 to 101%, 17 to 20 pins/um2). The shorts are not in
the densest part of the store, so the padding is not in the flow, and the
shorts' cause is still open.

Static IR
---------

Sign-off's analysis of ``top_r12_route`` loads each bank with its own run's
power, 52.22 mW (``build/signoff/pbm_bank/report.json``, ``power_mw``; the
analysis script gives ``"u_bank0" "0.052217581699468565"`` and the same for
every bank), 469.1 mW in all with the top's 51.37 mW. The drop map:

.. image:: top_r12_ir.png
   :width: 640

Each bank's pins joined the M8 mesh through 108 stacks (135 in row 1) of five
cuts per via layer, 5.64 ohm a stack, which is only 3 to 4 mV at 74.6 mA. The
analysis, however, draws each bank's current from the centre of each of its
27 M5 pins, and from there it runs along 0.12 um of M5 (3.86 ohm/um) to the
nearest stack, 10 to 15 um away. Worked per pin and per bank:

::

    row  rail  distance to stacks  per pin   per bank   drop
    0    VDD   11.2 / 13.8 um      26.7 ohm  989 mohm   73.8 mV
    2    VDD   12.6 / 12.4 um      26.9 ohm  998 mohm   74.4 mV
    0    VSS   14.4 / 10.6 um      26.5 ohm  980 mohm   73.1 mV

The rest of the 111 mV is the mesh (32 to 49 mV at the stacks on M8). The grid
now gives each bank M8 straps of its own, 0.6 um on a 3.2 um pitch with the
pair nearest the pins' centre line 0.8 um either side of it, an eight-row
stack at every crossing, and M9 four times as dense (5a1b569). Our own drop
analysis, with sign-off's resistances, bump points and loads, read the old
grid at 111.1 and 104.2 mV (sign-off: 111.13 and 106.15 mV) and the new one at
26.1 mV on VDD (3.73%) and 25.1 mV on VSS (3.58%), still over the top's 2%.
About 17 mV of that is the mesh at M8 over the banks, much of it because each
bump feeds one M9 strap at five points. The new grid puts about 999 stacks
per bank and rail over the banks, four times as many as before, and its
effect on the routes over the banks has not been measured.

Budgets
-------

``checks/flat_timing.tcl`` wrote each hold required time as arrival plus
slack, where OpenSTA's hold slack is arrival less required. That turned
output hold slacks of a few hundred ps into misses of the same size, and most
of ``top_r12_route``'s 21,190 budget misses came from it. On the same flat
runs with the sign fixed, the bank's present budgets miss 4,050 times: hub
input setup up to 242.6 ps over and output hold up to 42.5 ps. A set derived
from those runs (``make budgets-derive``) would give the hub inputs 643 to 783
ps of top-side delay and leave the bank 166 to 273 ps less than its unregistered
pin-to-SRAM paths take. The cause is at the top: the launch registers are
clocked 115 to 160 ps after the receiving banks (see the clock offset above),
and the route from the spine to row 2 adds 480 to 630 ps. The set is therefore
not adopted yet.

Known risks on top_r12_route's layout
-------------------------------------

``make check-risks`` (``checks/risks.tcl``, new) ran on copies of
``top_r12_route``'s final netlists and SPEF (before any tap trim), 12 minutes
for the four sessions. Figures in ps:

::

    hold, bank to top at FF     banks 1 and 4 miss (-11.4, -4.9): rd_data into u_egress/merge_data,
                                whose gated clock comes about 97 ps after the bank's output register
    ring hops, hold at FF       121.1 to 243.0; they fail only at a tap difference of 149.7 ps or more
    scan hops, hold in shift    5,055.9 at least (the lockup latches give half a 10 ns cycle)
    chase loop, setup at SS     pick -48.8 (hub_pointer[10] to pick_chase), read command into bank 6 -119.1,
                                link return 221.4 to 409.2, head load 42.6
    read command by position    bank 1 +177.6 with 24.4 of top-level wire, bank 6 -119.1 with 197.8;
                                the banks' SRAM clocks come 130 to 164 ps before the top's rd_index register
    ring_clk and core_clk       longest 152.6 against the 1,000 bound

The read command into bank 6 and the pick are the chase loop's limit on this
layout, and both carry the clock offset between the levels.

Still open
----------

- A routed top with this run's drawing: the detailed route's abort, and so
  whether the H-tree's routing and DRC markers of ``top_r12_route`` are gone.
- The clock offset between the top's registers and the banks' registers, the
  east third's free registers under the new roots, and the tail registers'
  30 ps lag; then the budgets, derived again from the next routed top.
- Setup on the hub's paths into the banks and hold at FF, which that offset
  drives.
- Slew on nets that cross a bank, not looked at again in this run.
- Static IR: the new grid reads 3.7% in our own analysis against 2%, and its
  cost to the routes over the banks is unmeasured.
- The shorts in the sub-list store: not where the store is densest.
- The bank of this run is ``top_r12_route``'s. The bank rebuilt with the new
  bank flow passes sign-off (run ``bank_r8_route``) but is not in the flow's
  build folder yet, and the RTL changed at fde16c7, so the next top run starts
  from synthesis at both levels.
