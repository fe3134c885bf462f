bank_r6_route: one ECO pass
===========================

The second ECO pass of bank_r5_route gained 12 ps of setup, but its detailed
route stopped at 24 markers and its reroute rounds left shorts that failed
routing, DRC and LVS. We compared the cells within 2.5 um of each marker in
the first and second pass databases (a short Tcl count, not kept). At every
marker the second pass had added wire buffers from ``repair_design``, for
example at the pin corner of data SRAM 0::

    5_3_eco 33.16 85.10: 56 cells
    5_4_eco 33.16 85.10: 57 cells
    > wire4270:BUFx3_ASAP7_75t_L
    > wire4272:BUFx3_ASAP7_75t_L
    > wire4288:BUFx3_ASAP7_75t_L

Those corners were already the densest part of the bank, and the router
could not reach the upper SRAM pins past the new cells. The flow therefore
keeps one ECO pass at the bank, and the final database, GDS and views come
from it again. The ECO script itself is unchanged, so the first pass is the
same database as bank_r4_route's.

Sign-off
--------

The full run on the one-pass layout (``signoff run signoff/pbm_bank.toml``)
passes 26 checks, with routing, DRC and LVS clean::

    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    OPEN  electrical   13 of 19 items passed
    OPEN  slack        33 of 36 items passed
    SIGNOFF OPEN pbm_bank (not signed off): 26 passed; open: slack, electrical

===========================  ==================  ==================
figure                       second pass (r5)    one pass (r6)
===========================  ==================  ==================
setup at SS                  -24.8 ps, 28 ends   -37.3 ps, 52 ends
hold at FF                   -4.1 ps, 6 ends     -3.3 ps, 7 ends
slew pins over 320 ps (SS)   21, worst 433.6     20, worst 471.4
routing, DRC, LVS            fail (3 shorts)     pass
===========================  ==================  ==================

The worst setup path now starts at the ``rd_index`` input, which arrives at
the port budget's 500 ps and feeds both the SRAM address pins and the staging
FIFO's match compare. The scan shift through the bank's chain of the final
netlist passed (``checks/scan_shift.py --level bank``)::

    PASS: scan bank: 1 chains shift intact (scan_in 3427)

Still open: setup and slew, which need a better placement at the SRAM pin
corners or a split of the ``rd_index`` load, and the ECO script's reroute
rounds, which are kept for the top.
