top_r12_route: the flow's own top to GDS, views and a full sign-off run
========================================================================

Placement N (run ``top_r11_eco``) went through the rest of the flow for the
first time: tree stage, global route, detailed route, ECO, GDS and views, all
by ``make`` in ``build/`` at the commit that adds this record's scripts
(``make THREADS=8 top-cts``, ``top-groute``, ``top-route``, ``top-views``).
Then ``signoff run signoff/pbm_top.toml --record -j 4`` and ``make checks``
ran on the result.

.. image:: top_r12_route.png
   :width: 480

The routed top (``flow/image.py`` with ``routed=1`` on ``6_final.def``): the
spine across the middle, the eight banks around it with the notch at the
north-east, the M7 wiring over the two north-west banks on its way to the
north row.

Changes before the run
----------------------

- H-tree stacks (``flow/scripts/htree.tcl``): every inner layer of a drawn via
  stack gets a pad of the minimum area, on the side clear of the supplies and
  the tree's other nets (M2 and M3 0.039 um, M4 and M5 0.086 um, M6 at the
  tree's 0.096 um width). This is for the 83 minimum-area places on each of M2
  to M5 and the 65 V1.M2.EN.2 markers of ``top_r11_eco``.
- The tree's own check now uses the layers' spacing tables (0.072 um next to
  a wire wider than 0.032 um), and so does each block of buffers for its own
  links. That check stopped the first build of this run at the root, where
  the input link to the port ran 0.13 um from the output link for 1 um. The
  root now stands between the port's line and a south line 2.5 um east of the
  trunk's centre, so its links run apart.
- ``flow/scripts/htree_wires.tcl`` removes the tree stage's keep-outs once the
  detailed route is done (147 removed here).
- The tree stage's ``repair_design`` has 20% slew and capacitance margins and
  a 100 um wire limit. It inserted 5,964 buffers in 5,109 nets, 4,906 of them
  long wires.
- ``flow/scripts/eco_top.tcl`` swaps threshold voltages only (below).

Stages
------

::

    stage                     time     setup WNS / TNS           hold       notes
    tree (4_cts)              887 s    -21.4 ps / -0.14 ns       0.0 ps     3,460 hold buffers; taps 330.5-343.2 ps at SS
    global route (5_1)        3,383 s  -78.8 ps / -0.50 ns       -6.8 ps    overflow 520; 469 slew pins; 1,127 hold buffers
    detailed route (5_2)      4,671 s  -                         -          5 violations left after iteration 12
    extraction and ECO (5_3)  80+143 s -136.3 to -110.8 ps       -16.7 to -15.6 ps
    final, GDS (6_final)      172+18 s
    views (ss, tt, ff)        about 1 min each

Global route: the overflow was 520 after eight iterations (L 1,111, L3 707).
Setup repair took the worst slack from -150.4 ps to +0.03 ps, but after the
hold repair (1,127 buffers), legalisation and the incremental route it read
-78.8 ps, on the hub's long nets to bank 0 (``u_qm/free_index`` to
``u_bank0/free_index``, where a repair buffer drives 35.9 fF through about
150 ps of wire).

Detailed route: the violations fell from 49,481 after iteration 0 to 593
after iteration 4, 6 after iteration 10 and 5 after iteration 12 (4 shorts
and one spacing in ``u_qm/u_lists``), in 78 min on 12 threads. Placement L
had left 506 after the same iterations, 438 of them in the strip of tail
clock gates.

The ECO on the extracted route
------------------------------

The ECO no longer adds or moves cells. The kit's R, L and SL cells of one
function and size share one footprint and pin layout, so a threshold swap
leaves every wire as it is, and the ECO needs no routing. Each round takes
the cells on every path that misses setup at SS one threshold faster (R to L
to SL), and undoes the swaps on paths that then miss hold; SL cells stay
under 24% of the cells (the specification allows 25%). Then cells on paths
that miss hold at FF go one threshold slower where their own setup slack
keeps 30 ps. From ``reports/5_3_eco.rpt``::

    before: setup -136.3 ps (TNS -33.01 ns, 958 endpoints), hold -16.7 ps (46 endpoints)
    setup round 1: 2144 cells to a faster threshold, 3 undone for new hold misses: setup -110.6 ps (TNS -3.40 ns, 135 endpoints)
    setup round 6: 29 cells to a faster threshold, 0 undone for new hold misses: setup -110.8 ps (TNS -2.02 ns, 60 endpoints)
    hold round 1: 15 cells to a slower threshold, 0 undone for new setup misses: setup -1135.6 ps (TNS -4.23 ns, 60 endpoints), hold -15.6 ps (41 endpoints)
    eco: 2532 threshold swaps for setup, 15 for hold, SL cells 3913 of 74645 (limit 17914), no cell added or moved, no wire changed

The -1135.6 ps in the last round is what ``sta::worst_slack`` returned right
after the swaps. The same session's ``report_checks`` at the end of the stage
reads -110.8 ps on core_clk, and sign-off reads -110.8 ps on the same path
(``u_admit/dec_queue[3]`` to ``u_qm/lk_valid[5]``). That figure has not been
traced further; the script's summaries are not used for any decision but the
round's undo list.

The same script on placement L's route (scratch, 4 threads, 14 min) took TNS
from -47.98 to -7.36 ns and 1,184 endpoints to 193, with the worst path
unchanged at -151.9 ps. On the bank's final database (scratch, not in the
flow) it took setup from -47.4 to -28.1 ps at the flow's own reading, 54
endpoints to 4, with 185 swaps; the bank's remaining misses are its input
ports' paths.

Sign-off
--------

``signoff run signoff/pbm_top.toml --record`` on the flow's own ``6_final``.
A first run with ``-j 4`` was stopped after 78 minutes with 164 of its 500 DRC
windows done; its finished checks read as below. The full run was then made
again with ``-j 12`` (45 min) after the pending rows of grid, macros and rtl
were removed::

    SIGNOFF FAIL pbm_top (not signed off): 21 passed; failed: record; open: routing, ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults
    figures: synth_cells=48952 die_area_um2=2.465e+05 core_area_um2=2.4436e+05 cell_area_um2=12760 wire_length_um=2.2456e+06 power_mw=469.11 period_ns=1.024 setup_slack_ns=-0.16062 hold_slack_ns=-0.014267 timed_endpoints=53136 exceptions=8 excepted_endpoints=592

record failed only on its pending row ("nothing fails under the pending row
pbm_top:record: remove the row"); the run wrote the top's 17 figures to
``runs/signoff.csv``, and the row is removed. levels is open because the
bank's own run is open. The bank's full run on the rebuilt bank
(``signoff run signoff/pbm_bank.toml -j 4``) read exactly bank_r6_route's
verdict: SIGNOFF OPEN, 26 passed, open on slack (-37.3 ps at SS, -3.3 ps at
FF) and electrical (20 slew pins, worst 471.4 ps).

- drc: 7 markers in 3 rules on the deck's 500 drawn windows of 2,496, all at
  the H-tree: M3.S.6 (1) in the pad row of ``clock_group0_238`` at (206.49,
  184.24), M7.AUX.3 (2) where ``core_clk``'s M7 meets its port at (237.62,
  0.08), M7.S.1 (4) on ``clock_trunk`` near the spine at (237.25, 190.44).
  The 743 M6.W.2 grid pads, the 91 H-tree width markers, the 65 V1.M2.EN.2
  and the strip's 56 of ``top_r11_eco`` are gone.

Against the run on L's route before its ECO (``top_r11_eco``):

- rtl passes (627 registers had differed before synthesis mapped register
  arrays word by word), grid passes (104 open supply pins before), and macros
  passes. Their pending rows no longer fail anything, which the check reports
  as a fault of the row, so the rows are removed.
- slack at SS in func: -160.6 ps, on the scan hop from ``u_bank2/scan_out``
  to ``u_bank3/scan_in``. The bank's chain ends on a lockup latch, so the hop
  launches on the falling edge and has half a period. In func scan_en is low
  and the first scan register ignores scan_in, but the bank's timing view has
  an unconditional setup arc on scan_in, so sign-off times the hop. The next
  path is -110.8 ps (``u_admit/dec_queue[3]`` to ``u_qm/lk_valid[5]``), then
  -87.1 ps to bank 6. 64 of 25,988 endpoints miss, 2.24 ns in all (before:
  -151.9 ps, 1,185 endpoints, 48.11 ns). Hold at FF -14.3 ps on 38 endpoints
  (before -18.9 ps, 58).
- electrical: 1,279 pins over the 320 ps slew limit at SS (before 3,518),
  worst 698.2 ps at ``wire18003/A``, a buffer near the north edge that drives
  ``u_bank7/wr_data[473]``; its input net crosses the bank between the spine
  and the north row, where no buffer can stand. 160 of the tail gates' SE pins
  reach up to 625 ps.
- clocks: the tail clock gates now drive their eleven registers each without
  a tree (the tree stage chosen in ``top_r11_eco``), and 1,761 of 10,471 clock
  pins have more than the 60 ps slew allowed at TT, worst 280.5 ps at a tail
  storage register. That choice therefore fails the clock slew rule and has to
  be undone or given a small tree. The port skew is 108.6 ps at SS (555 of
  1,099 port registers, the egress output registers at the east edge, worst
  ``u_egress/output_data[407]`` at 661.5 ps against a mean of 552.8 ps); the
  limit is 51.2 ps.
- routing: 65 items in 10 rule groups. The H-tree's minimum-area and V1
  enclosure faults and its keep-out shorts are gone. New: the stack pads meet
  their own net's shapes too closely in the rows of pad buffers (24
  Metal_Spacing on M6 and 24 Corner_Spacing on M5, e.g.
  ``clock_group0_238_pad1`` to ``pad7``), where a link's M6 wire at the
  driver's Y height passes 0.13 um from the M6 pad at the load's A pin; 5
  Metal_Spacing on M5 between pads and VSS; 2 Metal_Spacing on M7 on
  ``clock_trunk`` near the spine; 4 Rect_Only on M7 where ``core_clk`` meets
  its port. The detailed route's own 4 shorts and 2 spacing markers in
  ``u_qm/u_lists`` remain. The same 4 shorts are LVS's 3 short groups.
- ir: the first drop figure of the top: 15.9% on VDD and 15.2% on VSS, 111 mV
  at ``u_bank2`` and within 6 mV of that at the other banks, against 2%. The
  drop sits at the banks' supply connections, not in the top's own cells. The
  power grid's M5 to M8 stacks were cut to five rows of vias before this run
  (for the M6 width rule); whether that, the banks' pin connections or the
  way the check loads each bank (52.22 mW at its pins) makes the drop has not
  been found yet.

The project's checks
--------------------

``make checks THREADS=4`` on the same build (``build/checks``):

::

    FAIL: flat timing slow func: negative slack (setup wns -188.4 ps tns -13113.7 ps, hold wns 4.3 ps tns 0.0 ps)
    FAIL: flat timing fast func: negative slack (setup wns 52.1 ps tns 0.0 ps, hold wns -14.3 ps tns -211.6 ps)
    PASS: flat timing slow shift: setup wns 783.9 ps tns 0.0 ps, hold wns 4.3 ps tns 0.0 ps
    FAIL: flat timing fast shift: negative slack (setup wns 857.8 ps tns 0.0 ps, hold wns -14.3 ps tns -211.6 ps)
    FAIL: clock tree: slow func: insertion delay 727.6 ps above 600 ps; slow func: flop skew 223.8 ps above 100 ps; slow func: tap spread 40.0 ps above 20 ps; fast func: flop skew 170.0 ps above 100 ps
    FAIL: budgets: 21190 misses, first: slow func u_bank0/offer_valid: min -217.7 ps against 0.0
    PASS: cells bank: hold 7.10% of area, SLVT 1.22% of 19267 cells
    PASS: cells top: hold 2.62% of area, SLVT 5.24% of 74645 cells
    PASS: scan bank: 1 chains shift intact (scan_in 3427)
    PASS: scan top: 4 chains shift intact (scan_in[0] 9414, scan_in[1] 9413, scan_in[2] 9414, scan_in[3] 9414)

The tap spread on the extracted route is 40.0 ps, while the tree stage
matched the taps to 12.7 ps on its own RC trees of the drawn wires. The gap
was 33.7 ps on L (``top_r10_route``); the tree's SPEF is still not the
extractor's view of the same wires.

A global-route trial
--------------------

A scratch copy of the global-route stage on this run's tree database
(``repair_design -slew_margin 10`` first, then the stage's repairs, then a
second round of setup and hold repair after the incremental route; 6
threads) measured what each step costs::

    after global route (9 min)                 setup -150.4 ps, TNS -7.16 ns, hold -92.1 ps, 423 slew pins
    after repair_design (10 min)               setup -150.4 ps, TNS -5.66 ns, hold -92.1 ps, 0 slew pins
    after setup repair (19 min)                setup 0.0 ps, hold -92.1 ps, 57 slew pins
    after hold repair (33 min)                 setup 0.0 ps, hold +5.0 ps
    after legalisation and incremental route   setup -86.4 ps, TNS -0.90 ns, hold -9.7 ps, 64 slew pins
    after a second setup repair (9 min)        setup -19.8 ps, TNS -0.03 ns
    after a second hold repair (3 min)         hold +5.0 ps
    after a second incremental route           setup -20.0 ps, TNS -0.11 ns, hold +4.5 ps, 64 slew pins

So the stage's legalisation and incremental route, not its repairs, lose
the slack (-86.4 ps here, -78.8 ps in the flow's own stage), and a second
round of repair wins most of it back for about 15 minutes. ``repair_design``
at global route now takes 10 minutes (45 minutes on placement F) and clears
the slew pins that the global route shows. Neither is in the flow yet: the
trial's database was not routed in detail.

What is open
------------

- The scan hop in func (a false path by the scan multiplexers, but it needs
  its exception and a proof or assertion), the hub's long paths, hold at FF.
- Slew on nets that cross a bank, and on the tail gates' SE nets.
- The tail gates' clock slew (1,761 pins) and the egress registers' port
  skew: both in the tree stage.
- The H-tree's pads against their own net (about 50 routing items) and the
  root's port connection.
- The top's IR drop of 15.9%.
- The tap spread on extracted wires (40.0 ps), insertion 727.6 ps and flop
  skew 223.8 ps across the hierarchy.
- The bank port budgets against flat timing (21,190 misses).
