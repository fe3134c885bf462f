BIRR-PBM floorplan
==================

The buffer is eight hardened bank partitions (``pbm_bank``) around a spine
that holds the top level's own logic. Every bank is the same abstract, placed
upright below the spine and mirrored above it, so one floorplan, one grid and
one set of port budgets serve all eight positions. The flow that builds both
levels is ``flow/flow.mk`` (``make bank-place``, ``make top-floorplan``).

Bank partition
--------------

A bank holds six SRAMs and about 15,000 cells. The SRAMs stand in one row
along the south edge of the core, and the logic fills the band between them
and the pin edge on the north. All signal pins are on that one edge, on M5, so
the bank faces the spine in rows 0 and 1 and the 12 um channel in row 2.

The fakeram macros have every signal pin on their long left edge, on M4. We
therefore stand them upright (84 um side vertical) and pair them so that the
pins of two macros face one shared channel:

.. list-table:: SRAM row, west to east
   :header-rows: 1

   * - Item
     - Width (um)
     - Orientation
   * - logic column
     - 16.32
     -
   * - data SRAM 0
     - 16.72
     - MY (pins east)
   * - pin channel
     - 18.00
     -
   * - data SRAM 1
     - 16.72
     - R0 (pins west)
   * - data SRAM 2
     - 16.72
     - MY
   * - pin channel
     - 18.00
     -
   * - data SRAM 3
     - 16.72
     - R0
   * - pin channel
     - 7.00
     -
   * - descriptor SRAM, link SRAM above it
     - 16.72
     - R0

Each 18 um channel carries the 267 pins of two SRAMs out to the logic. At the
0.288 um pin pitch they span 77 um of the 84 um edge, and the channel's M3 and
M5 tracks (about 875 in all) take the 534 signals at about 60%. The descriptor
and link SRAMs are stacked, 42 um each, so the pair matches the height of a data
SRAM. The link SRAM sits flush with the east edge of the core, because rows
narrower than 14 um beside a macro get no tap. For the same reason the 7 um
channel and the pocket west of the link SRAM carry no rows, only wires.

Width
~~~~~

The SRAM row needs 5 x 16.72 + 2 x 18 + 7 = 126.6 um. The pin edge needs
more. The bank has 1,286 signal pins, placed on every second M5 track
(0.096 um), in groups with a 0.48 um gap, and clear of the M5 supply straps
(0.312 um pairs every 5.4 um, plus 0.12 um clearance each side). That makes
141.9 um of edge, so the pin edge sets the width. The extra 16.32 um becomes a
logic column at the west end of the SRAM row, which is wide enough to hold
tapped rows. With 1.08 um margins the die is 145.10 um wide.

Height
~~~~~~

The core height follows from 53% starting utilization, counted as cells and
macros over the core. The SRAMs cover 6,671 um2. Synthesis gives 1,966 um2 of
cells, and the scan swap adds 0.073 um2 to each of the 3,477 flops (254 um2),
which we count before the swap because the core is sized first. The core is
then (6,671 + 1,966 + 254) / (0.53 x 142.94) = 117.4 um tall, rounded up to
the 0.27 um row. The die adds a 1.08 um margin at the south and 2.16 um at the
north for the pins, so the bank is 145.10 x 120.69 um, a little wider than it
is tall.

Pins
~~~~

The pins run west to east in the order in which the top's buses arrive along
the spine:

1. read, write, link and free commands (``rd_*``, ``wr_valid``, ``wr_index``,
   ``lk_valid``, ``lk_index``, ``free_*``);
2. the write bus (``wr_data``, ``wr_desc``);
3. link data (``lk_data``);
4. read data (``rd_data``, ``rd_link``, ``rd_desc``);
5. offers (``offer_*``);
6. the ring (``ring_*``);
7. scan (``scan_en``, ``scan_in``, ``scan_out``).

``core_clk``, ``ring_clk`` and ``core_reset`` sit together at the middle of
the edge, inside the write bus group, so the H-tree tap is at the bank's centre
line in every position.

Keep-outs
~~~~~~~~~

Every SRAM has a 1 um hard placement halo. A soft blockage covers each pin
channel over the full height of its SRAMs, so the placer leaves the channels
to the SRAM wires while repair may still put buffers there. The staging FIFOs
and read registers then settle just north of the channel mouths.

Power grid
~~~~~~~~~~

The rails are M1 and M2 at the 0.54 um row pitch. M5 straps of 0.12 um, in
VDD and VSS pairs every 5.4 um, run over the whole core, SRAMs included, and
are the bank's supply pins. The rails reach them through stacked vias, and the
SRAMs' M4 supply bars through V4 where the straps cross them. M3 straps were
tried and left out, because pdngen could not repair their channels between
the SRAMs. The top joins the M5 straps from its M8 and M9 mesh.

Scan
~~~~

Every core flop is swapped to its scan twin (``SDFHx1`` to ``SDFHx3`` for
``DFFHQNx1`` to ``DFFHQNx3``) before placement. The twins have the same D and
QN, so the function is unchanged and the chain simply inverts at every stage.
Ring-domain flops and the two-flop synchronizers stay plain. After global
placement one chain is stitched by location, down the west half of the bank in
5.4 um bands and back up the east half, from ``scan_in`` to the lockup latch
``scan_lockup`` (``DLLx1``, transparent while the clock is low), which drives
``scan_out``. The latch gives the next bank, on another H-tree tap, half a
cycle of hold margin.

Port budgets
------------

The bank's budgets count from the mean clock arrival at its own registers, as
sign-off measures them. They are derived once, from the worst of the eight
positions, and hold in all of them.

The hub's registers sit at the centre of the spine. The farthest bank pin from
them is about 330 um of wire on M6 and M7 (bank 6). With the kit's RC for M6
(11.9 ohm/um and 0.18 fF/um) and a repeater every 65 um we estimate 36 ps a
segment at SS, so 180 ps for 330 um. This is an estimate from the RC values
and has not been measured on a routed top yet. The H-tree's tap-to-tap spread
adds 20 ps.

.. list-table:: Worst position, SS, with 5% derate (ps)
   :header-rows: 1

   * - Item
     - Hub to bank
     - Bank to hub
   * - hub register clock to output, or setup
     - 55
     - 20
   * - 330 um of repeated wire
     - 180
     - 180
   * - column OR of the read returns
     -
     - 30
   * - write bus fan-out to eight banks
     - 50
     -
   * - tap spread
     - 20
     - 20
   * - total outside the bank
     - 305
     - 250

We give the top 500 ps for every hub port group, which leaves it about 200 ps
of margin in the worst position. The bank keeps 1,024 - 30 - 500 = 494 ps. For
an input that is enough for the SRAM's setup (55 ps with the 10% derate) and
about 120 um of route through the staging multiplexers. For an output it covers
clock to output and the route to the pin edge.

The minimum input delay is 20 ps. The nearest hub register (banks 1 and 4) is
about 20 um away, and its clock to output at FF (15 ps) plus one repeater
(15 ps) is less than the tap spread later. The top must therefore pad any hub
output that would reach a bank earlier than 20 ps after the bank's mean
arrival. The SRAMs' 50 ps hold is repaired inside the bank.

.. list-table:: Bank port budgets (ps, against the mean arrival of the clock named)
   :header-rows: 1

   * - Ports
     - Clock
     - Input max, min
     - Output max, min
   * - ``rd_*`` (inputs), ``wr_*``, ``lk_*``, ``free_*``, ``core_reset``
     - ``core_clk``
     - 500, 20
     -
   * - ``rd_data``, ``rd_link``, ``rd_desc``, ``offer_*``
     - ``core_clk``
     -
     - 500, 0
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - 300, 20
     - 300, 0
   * - ``ring_*``, ``ring_reset``
     - ``ring_clk``
     - 4,000, 0
     - 4,000, 0

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with
5 fF. ``scan_out`` leaves the lockup latch half a cycle after the edge, so in
``func`` its 300 ps still fits (512 + 50 + 300 ps). Crossings between
``core_clk`` and ``ring_clk`` are bounded at 1 ns with
``set_max_delay -ignore_clock_latency``.

Top level
---------

The die is an L. Three columns of banks sit in three rows, with the
north-east corner cut away above row 1 for the NIC's inline crypto engine, so
row 2 holds only banks 6 and 7. Between rows 0 and 1 runs the spine, 40 um
tall, from the ingress pins on the west edge to the egress pins on the east
edge. Channels between banks are 12 um, and a 10 um strip round the die holds
port buffers and the clock root.

.. list-table:: Bank positions
   :header-rows: 1

   * - Row
     - Banks
     - Orientation
     - Pin edge faces
   * - 0
     - 0, 1, 2
     - R0
     - the spine
   * - 1
     - 3, 4, 5
     - MX
     - the spine
   * - 2
     - 6, 7
     - MX
     - the channel above row 1

With the 145.10 x 120.69 um bank the die is 10 + 3 x 145.10 + 2 x 12 + 10 =
479.3 um wide and 10 + 3 x 120.69 + 40 + 12 + 10 = 434.1 um tall. The notch
starts 12 um east of bank 7 and 12 um above row 1. The spine height is the
plan's 40 um until the top's cell count is known.

Pins are grouped by edge: ``in_*`` and ``xoff`` on the west and ``eg_*`` and
``credit_*`` on the east, both centred on the spine, and the ring, scan,
clocks and resets on the south, with ``core_clk`` under bank 1. The top routes
its buses on M6 and M7 over the banks, and M8 and M9 carry the power mesh. The
H-tree's route on M6 and M7 (a trunk from the root to the spine's centre,
branches along the spine and the row 2 channel, and one riser to each bank's
clock pin) and a 3 um keep-out at each tap are reserved in the floorplan, and
the tap positions are written to ``reports/2_1_taps.rpt``.
