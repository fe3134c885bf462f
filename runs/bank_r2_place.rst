bank_r2_place: placement closed at SS with estimated parasitics
===============================================================

This is ``make bank-place`` from an empty ``build/bank`` with THREADS=6,
followed by ``make bank-groute``, ``make bank-abstract``, the early sign-off
and the floorplan check.
Setup now meets at SS (+0.7 ps) and hold at FF (+11.9 ps) on placement
estimates, and the SRAM pin channels are empty. The congestion estimate after
it does not hold up, with 8,656 gcells of overflow and -610 ps of setup slack
on global-route parasitics, most of it over the SRAMs.

.. image:: bank_place.png

The picture shows cell pins on M1 in blue and the hard placement blockages in
red. The SRAMs and their pin channels are the white columns along the south
edge.

Fanout trees
------------

In bank_r1_place ``repair_design`` had no fanout limit, so it only fixed slew.
It walked the Steiner tree of ``scan_en`` (3,435 loads) and put a
``BUFx16f`` wherever the slew ran out, which gave a chain of about 60 buffers
named ``load_slew*``. The SDC now sets ``set_max_fanout 24``, so
``repair_design`` first splits such nets into trees by location. It found four
fanout violations and 273 slew violations::

    [INFO RSZ-0034] Found 273 slew violations.
    [INFO RSZ-0035] Found 4 fanout violations.
    [INFO RSZ-0038] Inserted 673 buffers in 274 nets.

The value of 24 stays above the default sink cluster of the clock tree
builder (20), because sign-off holds clock nets to the SDC's fanout limit too.
Sign-off's ``[timing] max_fanout`` can name 24.

Setup
-----

``repair_timing -setup`` now runs after ``repair_design``. It started at
-417 ps (``u_desc_sram.u_macro/wd_in[58]``) and ended at +0.8 ps with 154
resized cells, three new buffers and two removed::

       0* | ... | -417.158 |    -2269.1 |  -123613.1 |   1323 | u_desc_sram.u_macro/wd_in[58]
    final | ... |    0.769 |        0.0 |        0.0 |      0 | rd_desc\[13\]$_DFF_P_/D

The worst path is still the one bank_r1_place found, from the staging FIFO's
age register to the descriptor read register. It has 18 stages and arrives at
969 ps against 970 ps required, and nine of the stages are repeaters for the
long run from the FIFO to the read register::

     65.1   65.1 ^ u_cell_fifo.age[2]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     52.7  148.6 ^ fanout1747/Y (BUFx3_ASAP7_75t_SL)
     59.8  208.5 ^ fanout1745/Y (BUFx4_ASAP7_75t_SL)
     ...
     36.7  521.1 v wire1425/Y (BUFx16f_ASAP7_75t_R)
     75.7  596.8 v load_slew1424/Y (BUFx16f_ASAP7_75t_R)
     ...
     47.5  969.1 v _19180_/Y (OR3x1_ASAP7_75t_R)
      0.7   slack (MET)

It meets with no margin on estimated parasitics and ideal clocks, so it is
the first candidate for an RTL change (a registered forwarding select, or
one-hot age bits) if routing or the clock tree take more than a picosecond.

Channels and rows
-----------------

Global placement ignores soft blockages, which is why bank_r1_place had 163
cells in the two 18 um channels. The channels now have hard blockages, and
their rows are removed, because end caps left inside a hard blockage fail
``check_placement`` (``DPL-0004 Placed in rows check failed (1260)``).

Some cells still land deep in a channel after global placement, pulled there
by SRAM pins at its floor. With the default search the legalizer failed on 50
to 88 of them (``DPL-0036``). With a 100 um search it placed them, but it
moved ``_19007_`` 75 um west into the logic column, which left 20 pins at
389 ps slew against the 320 ps limit. The flow now moves every cell inside a
hard blockage straight north to the blockage's top edge before each
legalization (81 cells after global placement, 329 after ``repair_design``,
none after ``repair_timing``). No slew, capacitance or fanout violation is
left.

``tapcell`` cut the rows a second time with its own 2 um default halo, which
left four 11.3 um rows above the east SRAMs without taps. It now gets the
same halo and minimum width as ``cut_rows``.

SRAM views at the fast corner
-----------------------------

Both corners read the same SRAM Liberty, and STA keeps one library per name,
so the fast corner reported ``STA-1140`` and used the slow corner's SRAM
views. ``load.tcl`` now writes a renamed copy of each SRAM file for every
corner (for example ``build/bank/lib/fakeram_256x128_fast.lib`` with
``library(fakeram_256x128_fast)``). The warning is gone, and the worst hold
path now ends at an SRAM write-data pin at FF with +11.9 ps against the SRAM's
50 ps hold.

M3 straps
---------

M3 straps were tried again at 0.09 and 0.234 um (0.09 um is not a legal M3
width, ``PDN-0114``, and the kit generates M2 to M3 power vias only for
0.234 um). Every variant stopped with unconnected M3 everywhere, even in the
open logic column::

    [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (144.0180, 118.5390) on M3 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The same straps with no M5 layer built without error. M3 and M5 are both
vertical in this kit, so M3 straps never cross the M5 straps and can reach them
only through M4 straps. M4 straps would block the SRAM pins' M4 escape into the
channels, and the SRAMs obstruct M1 to M4 over their whole area. The grid
therefore stays at M1 and M2 rails and M5 straps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - bank_r1_place
     - bank_r2_place
   * - setup WNS at SS (ps)
     - -1,267 (``scan_en``), -274 (register to register)
     - +0.7
   * - setup TNS (ns)
     - -1,246
     - 0.0
   * - hold WNS, worst corner (ps)
     - +8.4 (SRAM views of the slow corner)
     - +11.9 (FF, own SRAM views)
   * - slew, capacitance, fanout violations
     - not reported
     - 0
   * - cells in the 18 um channels
     - 163
     - 0
   * - design area (um2) and utilization
     - 9,052 (54%)
     - 9,140 (54%)
   * - global route overflow
     - not measured
     - 8,656 (8,561 horizontal, 95 vertical)
   * - ``make bank-place`` from empty, THREADS=6
     - about 6 min (from its stage times)
     - 3 min 13 s

Stage times in this run were 24 s for synthesis, 26 s for the floorplan,
37 s for the grid, 22 s for the scan swap and 83 s for placement.
``check_floorplan.py`` passes (54.4% utilization, 0 cells in channels or
halos, a chain of 3,427 flops). On the bank_r1_place database it fails, as it
should::

    FAIL no hard blockage over the channel between g_data[0].u_sram.u_macro and g_data[1].u_sram.u_macro
    FAIL 163 cells inside the SRAM pin channels
    check_floorplan: FAIL

Congestion estimate
-------------------

``make bank-groute`` runs ``global_route -allow_congestion`` with 10
congestion rounds on the placed database, under a 900 s time limit, and took
3 min 54 s. It finished with congestion::

    [WARNING GRT-0115] Global routing finished with congestion.
    worst slack max -609.6
    tns max -74505.8
    worst slack min 14.9

We summed the overflow in ``reports/3_2_congestion.rpt`` (4,388 gcells) by
region:

.. list-table::
   :header-rows: 1

   * - Region
     - Overflow
   * - over the SRAMs (south of 86 um)
     - 7,823
   * - logic band north of the SRAMs
     - 790
   * - pin channels
     - 22
   * - west logic column
     - 21

Almost all of it is horizontal, over the SRAM bodies. The SRAMs obstruct M1
to M4, and M3 and M5 are vertical, so the SRAM row has no horizontal track
between the west column, the two channels and the stacked pair. The nets
named in the markers are SRAM read data and ``cell_write_word`` bits that
cross the data SRAMs, so some of their cells sit on the other side of an SRAM
from their pins. We did not trace where each one's cells sit. The global
router kept such nets straight across with overflow rather than detour through
the logic band, and we take the -610 ps to come from those routes, without
having read the failing paths. So the placement result above does not yet stand. The next step
is to keep SRAM logic out of the west column below the SRAM tops (a blockage
there, or a narrower column), and to judge the result at global route rather
than at placement.

Early sign-off
--------------

``signoff run signoff/pbm_bank.toml --early build/bank/3_place.odb`` passes
lock, placement (taps), constrained and exceptions, and fails ``sdc``::

    fail driver/func: core_clk: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
    fail uncertainty/shift: ring_clk: no [[timing.clock]] gives uncertainty_ns
    fail input_delay/shift: core_reset, free_index[0], ... no [[timing.port]] gives input_ns
    fail output_delay/shift: offer_index[0], ... no [[timing.port]] gives output_ns
    fail driver/shift: core_clk, core_reset, ... no [[timing.port]] gives its driver
    fail load/shift: offer_index[0], ... no [[timing.port]] gives load_ff

Every item is a port or clock of the SDC that the sign-off configuration does
not list for that mode. The hub and ring port entries carry
``modes = ["func"]``, ``ring_clk`` has a clock entry for ``func`` only, and no
entry names a driver for the clock ports. Taking the driving cell off the
clocks was tried and fails in turn (``no set_driving_cell for both edges, min
and max``), so the SDC keeps it. These need entries in the sign-off
configuration, not SDC changes.

What was not checked
--------------------

- THREADS=8, as CI runs it, was not run here (the budget for this work was six
  threads). The run took 3 min 13 s with six.
- Slack is on placement and global-route estimates with ideal clocks. No clock
  tree, detailed routing or extraction was run.
- The overflow split by region comes from our own count of the congestion
  report's markers, not from a report of the router.
- ``make bank-abstract`` ran on this database and wrote ``pbm_bank.lef`` and the
  two budget views in 34 s. The top was not built on them here.
