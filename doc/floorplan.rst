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
channel and the pocket west of the link SRAM carry no rows, only wires. The
two 18 um channels have no rows either (see Keep-outs).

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
which we count before the swap because the core is sized first. These are the
synthesis figures of runs bank_r1_place and bank_r2_place, which agree. The core is
then (6,671 + 1,966 + 254) / (0.53 x 142.94) = 117.4 um tall, rounded up to
the 0.27 um row. The die adds a 1.08 um margin at the south and 2.16 um at the
north for the pins, so the bank is 145.10 x 120.69 um, a little wider than it
is tall. After placement and repair the cells, taps and macros fill 54% of
the core (run bank_r2_place).

Pins
~~~~

The pins run west to east in this order:

1. read, write, link and free commands (``rd_valid``, ``rd_index``,
   ``wr_valid``, ``wr_index``, ``lk_valid``, ``lk_index``, ``free_*``);
2. data slices 0 and 1, with ``wr_data[i]`` and ``rd_data[i]`` side by side
   for i = 0 to 255;
3. data slices 2 and 3 in the same way (bits 256 to 511);
4. descriptors and links, write and read bits side by side (``wr_desc`` with
   ``rd_desc``, ``lk_data`` with ``rd_link``);
5. offers (``offer_*``);
6. the ring (``ring_*``);
7. scan (``scan_en``, ``scan_in``, ``scan_out``).

Each SRAM pair's write and read bits therefore cross the logic band almost
straight to their channel. In the first layout the whole write bus sat west of
the whole read bus, so slices 2 and 3 of the write data and slices 0 and 1 of
the read data crossed each other in the band between the two channel mouths,
and the global-route estimate overflowed there (run bank_r3_route).

``core_clk``, ``ring_clk`` and ``core_reset`` sit together at the middle of
the edge, so the H-tree tap is at the bank's centre line in every position.

Keep-outs
~~~~~~~~~

Every SRAM has a 1 um hard placement halo. Each pin channel has a hard
blockage over the full height of its SRAMs, and its rows are removed, so the
channel tracks are left to the SRAM wires and no end cap sits inside a
blockage. The west logic column has the same blockage up to the SRAM tops.
The SRAMs obstruct M1 to M4, and M3 and M5 run vertically, so a cell placed
beside them could reach the channels only across an SRAM, and the global router
counted 8,561 horizontal overflows over the SRAM bodies in run bank_r2_place. Global placement ignores soft blockages, which is why the first
placement had 163 cells in the channels.

Global placement and repair still leave some cells inside a channel or a
halo, pulled there by SRAM pins at the channel floor. Before each
legalization the flow moves every such cell straight north to the top edge of
its blockage, so the staging FIFOs, read registers and their repeaters settle
at the channel mouths. Left to the legalizer alone, they failed to place or
moved as far as 75 um into the west column.

Rows are cut with the same 1 um halo and 14 um minimum width by ``cut_rows``
and again by ``tapcell``, whose own default halo is 2 um and which otherwise
leaves untapped 11.3 um rows above the east SRAMs.

Power grid
~~~~~~~~~~

The rails are M1 and M2 at the 0.54 um row pitch. M5 straps of 0.12 um, in
VDD and VSS pairs every 5.4 um, run over the whole core, SRAMs included, and
are the bank's supply pins. The rails reach them through stacked vias, and the
SRAMs' M4 supply bars through V4 where the straps cross them. The top joins
the M5 straps from its M8 and M9 mesh.

The grid has no M3 straps. M3 and M5 both run vertically in this kit, so M3
straps never cross the M5 straps and could only reach them through M4 straps.
M4 straps would block the SRAM pins' M4 escape into the channels, and the
SRAMs obstruct M1 to M4 over their whole area, so no strap can pass over them
below M5 either. With M3 straps added and no M4, pdngen stops with
``PDN-0179`` (run bank_r2_place).

Repair
~~~~~~

The SDC limits fanout to 24, so ``repair_design`` builds trees by location for
``scan_en`` (3,435 loads), ``core_reset`` and the staging FIFO's selects.
Without a fanout limit it repaired slew only, along each net's Steiner tree,
and chained about 60 buffers on ``scan_en``. The limit stays above the clock
tree builder's default cluster of 20 sinks, because sign-off holds clock nets
to it as well. ``repair_timing`` then repairs setup at placement.

Scan
~~~~

Every core flop is swapped to its scan twin (``SDFHx1`` to ``SDFHx3`` for
``DFFHQNx1`` to ``DFFHQNx3``) before placement. The twins have the same D and
QN, so the function is unchanged and the chain simply inverts at every stage.
Ring-domain flops and the two-flop synchronizers stay plain. After global
placement one chain is stitched by location from ``scan_in`` to the lockup
latch ``scan_lockup`` (``DLLx1``, transparent while the clock is low), which
drives ``scan_out``. The latch gives the next bank, on another H-tree tap,
half a cycle of hold margin.

The flops behind each clock gate stay together on the chain, and each group
runs down the west half of the bank in 5.4 um bands and back up the east half.
A gated branch and the free tree differ by about 30 ps at FF, so every hop
between them is a hold repair in shift mode. Stitched by location alone, the
chain gave 4,937 hold endpoints and ran the repair out of buffers after 3,434.
Grouped (nine groups), it gives 1,418 endpoints and 649 hold buffers
(run bank_r3_route).

Clock tree
~~~~~~~~~~

The tree is built from the bank's ``core_clk`` pin by ``clock_tree_synthesis``
with ``BUFx4f`` to ``BUFx12f`` buffers of the flops' Vt, clusters of up to 20
sinks within 50 um, and the clock wires estimated on M5. The eight clock gates
of the staging FIFOs get trees of their own below them.

The SRAM clock pins are taken off the net before the tree is built, so that
the tree builder does not give the SRAMs a macro tree of their own with a
latency unrelated to the flops'. Afterwards each SRAM gets a ``BUFx12f`` of
its own, driven from the parent of the nearest leaf net of the free tree, so
it stands where a leaf buffer would. An SRAM clock pin takes 25 fF, about
fifty flops' worth. Hung straight on a leaf net in the first attempt, the
descriptor SRAM was clocked at 319 ps at SS against 84 to 261 ps for the
registers.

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
     - 6,000, 0
     - 6,000, 0

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with
5 fF. The ring budgets are 6 ns each way, tighter than the top's 4 ns,
because the ring runs from one bank's output register straight into the next
bank's input register. Each bank keeps 4 ns of the 10 ns period and the wire
between them the other 2 ns. The first top placement (top_r1_place) showed
the hop failing by 2 ns with 4 ns budgets on both sides.

``scan_out`` leaves the lockup latch half a cycle after the edge, so in
``func`` its 300 ps still fits (512 + 50 + 300 ps). Crossings between
``core_clk`` and ``ring_clk`` are bounded at 1 ns with
``set_max_delay -ignore_clock_latency``.

Top level
---------

The die is an L. Three columns of banks sit in three rows, with the
north-east corner cut away beside row 2 for the NIC's inline crypto engine, so
row 2 holds only banks 6 and 7. Between rows 0 and 1 runs the spine, from the
ingress pins on the west edge to the egress pins on the east edge. Channels
between banks are 12 um, and a 10 um strip round the die holds port buffers
and the clock root.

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

Bank corners sit on a 0.432 um grid in x, where the 0.048 um M5 pitch meets
the 0.054 um site, so that the bank's M5 pins land on the top's tracks. In y
they keep to 0.54 um row pairs. The channels round down to these grids, so
that none is wider than 12 um, and come out at 11.83 um between columns and
11.88 um below row 2.

Spine
~~~~~

The spine is sized by the wires that run along it. Over a bank the top has
only M6 and M7, and the bank's pins all face the spine or the row 2 channel, so
the buses and the hub's own wiring stay in the spine. West of the hub a cut
across the spine meets the write bus to every bank (608 bits of data,
descriptor and link), the read return of column 0 (608 bits) and the ingress
cell on its way from the west pins (about 580 bits), some 1,800 wires. Inside
the hub the hub's own nets add far more. In the placement on an 84 um spine
(run ``top_r3_route``, placement C) the worst cut, at x = 270 um in the queue manager, was
crossed by 3,712 nets, of which 3,438 were the hub's own and 274 went to banks.

The horizontal layers give 25.6 (M2), 20.8 (M4) and 15.6 (M6) tracks per um.
We count M2 at half, because the cells' pins take much of it, and the router's
25% adjustment then leaves 0.75 x (12.8 + 20.8 + 15.6) = 36.9 tracks per um.
To keep the worst cut at 85% of its tracks the spine needs
3,712 / (0.85 x 36.9) = 118 um, and the row grid makes it 120.42 um. The 2 um
M6 branch of the H-tree and the tap keep-outs fit in that margin. A taller hub
is also a narrower one, so its nets get shorter, while the supply at a cut grows
with the height alone.

A first spine of 54 um had been sized from the hub's cells alone (6,261 um2
at 55% density, about half the die wide). The global router found every gcell
of that spine at 70 to 100% of its tracks while the M6 and M7 over the banks
stayed below 20%, and it did not converge (the run ``top_r2_route``). An 84 um
spine, sized from the buses alone, cut the router's overflow by 28% and still
did not converge (the run ``top_r3_route``).

The hub sits at 36% density across the spine's full height. At 40% its
gcells held 3,644 of the 9,800 overflow of the global route on placement E
(run ``top_r6_route``), nearly all horizontal and mostly the queue manager's
tail pointers and their gated clocks. With the routed
bank of 144.13 x 121.50 um the die is 476.50 um wide and
10.26 + 3 x 121.50 + 120.42 + 11.88 + 10.26 = 517.32 um tall on the row grid,
1.4% taller than the first estimate of 480 x 510 um. The notch is
154.22 x 131.76 um, from 11.83 um east of bank 7 and from the bottom of row 2.

OpenROAD keeps a rectangular die here, so the notch is a hard placement
blockage with routing obstructions on M1 to M9, and the rows beside it stop
0.54 um short of it. The obstructions start one row pair above the notch's
south edge, because the rail along that edge feeds the row below it.

Hub and merges
~~~~~~~~~~~~~~

The hub is an inclusive region of 144.3 x 119.3 um centred on the H-tree trunk,
found from the cells' names, which is why the top is synthesized with its
hierarchy kept. The merges of columns 0 and 2 have their own regions, across
the x span of the ``rd_data`` pins of banks 0 and 2 and the height of the
spine. Repair buffers join no region.

Ingress needs a place of its own. The launch register (``wr_data`` and
``wr_desc``) drives nets that reach all eight banks, so wire length gives it no
place of its own, and the placer once packed it, and the two 512-bit stages
before it, into the row 2 channel (run ``top_r4_route``). The decision and
launch registers and their clock gates therefore belong to the hub, which is
where the latency table puts edges 1 and 2, and the input register
(``port_*``) has a 3.46 um region at the west end of the spine beside the
``in_*`` pins.

Neither OpenROAD's global placer nor its legalizer holds a cell to a plain
region (a legalized hub once had 4,093 of its 32,807 cells outside it), so the
placement script puts these registers in place itself. Bit i of the write bus
has its pin at the same offset along the pin edge of every bank, so the
decision and launch registers of bit i stand under the middle column's pin of
bit i, x = 172.4 um for bit 0 to 291.0 um for the last descriptor bit. They
fill two bands of twelve rows each, just below and just above the spine's
centre line, at about half density and clear of the pin edges of both bank
rows. The inverter that turns each launch register's QN into its write-bus bit
stands beside it. When the same registers were pulled to the hub's nearest
edge instead, they stood in a line at the pins of bank 4 and overflowed there
(run ``top_r5_place``).

These registers are put in place before global placement and held there
while it runs, so that the placer spreads the rest of the hub around the
bands. Put in place after it, they landed on the sub-list store, and every one
of the 241 violations that ``top_r17_route``'s detailed route left lay where
the bands cross the store's middle, at up to 92% of cell area. The input
register moves after global placement, to the nearest point of its strip.

The merge register (``merge_data`` and ``merge_desc``, edge 6) is placed the
same way. The register of bit i stands under the middle column's ``rd_data``
or ``rd_desc`` pin of bit i, at one of eighteen heights 5.4 um apart over the
spine and clear of the launch bands, and the OR gates of the hub merge and of
the middle column's merge stand just west of it. Left to the global placer,
the whole register and its gates lay in one band along the spine's north
edge, where the column returns and the merged bus to the east edge then
shared 12 um of horizontal tracks. Spread over the spine, they halved the
global route's overflow (run ``top_r6_route``).

The OR gates of the two outer columns' merges (``u_column0_merge`` and
``u_column2_merge``) keep their place along the spine and take the height of
the merge register that their bit feeds. Both banks of a column are equally far
from any height in the spine, so this costs no wire, and each return then
runs into the hub at its own height. Left where the placer had put them, all
1,128 gates lay in 5 to 8 um along the spine's north edge, and column 2's
returns entered the hub there (run ``top_r9_route``).

The egress output register (``output_data``, ``output_user``, ``output_dest``
and ``output_last``, edge 7) stands at the east edge, each bit level with its
own ``eg_*`` pin and stacked west from the core's edge where two pins share a
row. Left to the global placer, which does not see the pins in this flow,
all 555 bits lay in a 10 um band along the hub's north edge, 180 to 310 um
from their pins (run ``top_r8_route``). The reset gate in front of each bit (an
OR of the synchronous reset and the inverted merge bit) stands beside its
register, and the registers' clock gate stands at the east edge at their
middle height. Left in the hub, the gates kept the whole bus in that band
until they turned east (run ``top_r9_route``).

Pins
~~~~

``in_*`` and ``xoff`` are on the west edge and ``eg_*`` and ``credit_*`` on
the east, spread evenly over the spine's height less 1 um at each end, in bus
and bit order, and alternating between M4 and M6. The 531 west pins then stand
0.22 um apart, and each layer carries one pin in every 0.45 um. The pin placer
had packed them on M6 alone at its minimum spacing, in 68 um at the north end
of the spine and above it, and the global route overflowed at that corner of
bank 3 (3,760 of the 9,800 overflow on placement E, run ``top_r6_route``).

On the south edge ``core_clk`` sits under the clock pin of bank 1 (x = 237.65
um, the middle of the die) on M7, the other clock and the resets just west of
it, and the ring and scan ports just east of it.

Clock reservation
~~~~~~~~~~~~~~~~~

The H-tree's route is held free of signal wires by 2 um obstructions until the
tree is built: an M7 trunk from the south strip over banks 1 and 4 to the
centre of the row 2 channel, M6 branches along the spine's centre and along
that channel, and an M7 riser from each branch to a tap beside each bank's
clock pin. Every tap has a 3 um placement keep-out, and the tap positions are
written to ``reports/2_1_taps.rpt``.

Power grid
~~~~~~~~~~

The top's rows have M1 and M2 rails and M5 straps like the bank's (0.12 um
pairs every 5.4 um), because M2 and M8 run the same way and cannot meet in a
stack. M8 carries 1.6 um straps in VDD and VSS pairs every 25 um over the
whole die, with one more pair inside each edge of the spine, and M9 carries
1.8 um straps four times as dense (each net every 6.25 um), which are the
top's supply pins. The M8 straps reach the top's own M5 straps through stacks
of five rows of cuts at a 0.114 um pitch, the larger of the kit's two known
limits (0.078 um for V6 and 0.114 um for V8).

Each bank has M8 straps of its own, 0.6 um wide on a 3.2 um pitch, with the
VDD and VSS pair nearest its pins' centre line 0.8 um either side of it, and
a stack of eight rows of cuts at 0.078 um (0.6 um pads, under the deck's
0.64 um maximum M6 width) at every crossing with the bank's M5 supply pins.
Sign-off's drop analysis draws a bank's current from the centre of each of its
27 M5 pins. With the mesh alone every 25 um, the current ran 10 to 15 um along
a 0.12 um pin to the nearest stack, which was about half of the 111 mV that
``top_r12_route`` read at every bank (run ``top_r13_route``). The H-tree's
obstructions are lifted while the grid is built and put back after it, except
over the banks, so the bank straps under the trunk get no stacks there.
Afterwards the script removes the M8 to M9 vias whose cut overhangs the end of
a bank strap and the stacks that the spine's edge straps put inside the tree's
risers, and closes the 0.997 um gaps that pdngen leaves between a core strap
and a bank strap of one net (the deck wants 1 um).

Scan
~~~~

Core flops outside the six synchronizer wrappers and the reset unit's two
asynchronous flops are swapped to their scan twins before placement. After
global placement they are split into four quarters by x, and each quarter is
stitched in 5.4 um bands from the south edge upward. Chain k runs from
``scan_in[k]`` through its quarter to the lockup latch ``scan_lockup_k``
(``DLLx1``), and from there into ``u_bank(2k)``, whose ``scan_out`` feeds
``u_bank(2k+1)`` and then ``scan_out[k]`` as the RTL connects them. The
quarters go to the chains in the order of their banks' x, so the chains to
banks 0 and 6 take the west half. Each latch is placed beside its bank's
``scan_in`` pin, and the route ECO moves it to the nearest top flop whose
clock comes from ``core_clk`` through no clock gate, on that flop's leaf
net, so that it is clocked with the top's registers.

Timing views of the bank
~~~~~~~~~~~~~~~~~~~~~~~~

Until the bank has a timing model of its own, the top is timed against a
Liberty view written from the bank's port budgets (``make top-abstract``).
Each hub input has a setup of 1,024 - 500 = 524 ps and a hold of 20 ps, and
each hub output a clock to output of 524 ps at the slow corner and 0 ps at the
fast corner, at the budgeted 5 fF load. Scan ports have 724 ps, and ring ports
4,000 ps against ``ring_clk``. Every figure at the top that crosses a bank is
therefore an estimate against the budgets, not against the placed bank.

Clock tree
----------

``core_clk`` reaches the eight banks through an H-tree on M6 and M7 that the
flow draws itself (``make top-cts``), and the top's own registers hang on a
ninth branch that the clock tree builder grows from the spine's centre. Every
bank builds its own tree from its tap.

Route
~~~~~

The tree follows the floorplan's clock reservation. The root buffer
(``BUFx24``) sits in the south strip above the ``core_clk`` pin, and an M7
trunk climbs over bank 1 to the spine's centre. There the trunk feeds one
first-level buffer for each riser of the spine (columns 0, 1 and 2), one for
the M7 line that continues over bank 4 to the row 2 channel, and one for the
top's registers. Second-level buffers drive the risers: on the spine they sit
beside the riser, and for row 2 at the foot of the line in the channel, from
where an M6 branch runs west to bank 6. A tap buffer in each 3 um keep-out
drives its bank's clock pin over about 2.5 um. All tree buffers except the
root are ``BUFx12f``, so every tap is four buffers from the pin, not counting
the pads described below.

The branches are far from equal, because the notch leaves row 2 with banks 6
and 7 only and the channel branch has to go the long way round:

.. list-table:: Wire from the spine's centre to each tap
   :header-rows: 1

   * - Taps
     - Route
     - Length (um)
   * - banks 1 and 4
     - riser
     - 25
   * - banks 0, 2, 3 and 5
     - spine branch, riser
     - 150 + 25
   * - bank 7
     - line over bank 4, riser
     - 154 + 4
   * - bank 6
     - line over bank 4, channel branch, riser
     - 154 + 156 + 4

The trunk from the root to the spine's centre adds about 153 um to every path.

Wires
~~~~~

The tree's nets are special nets with their shapes drawn by
``flow/scripts/htree.tcl``, down to stacked vias on the buffers' M1 pins. We
chose drawn wires because the routers leave special nets alone. OpenROAD 26Q2
has no layer range for a single net, only ``set_routing_layers -clock`` for
every clock net above the leaves, and its detailed router reroutes wires of
type FIXED. Each wire is triple width (0.096 um) on its own track, with a free
track on either side. The deck forbids an M6 or M7 width that is an even
multiple of the minimum, and the double width (0.064 um) of the first routed
top broke that rule 91 times (run ``top_r11_eco``). The supply stacks of the M8
straps occupy part of the 2 um reservation, so a line may leave it by up to 3
um. After the tree is drawn the reservation is replaced by obstructions one
wire width wider than each wire on each side, so signal wires keep at least
double spacing from it. These keep-outs are removed once the detailed route is
done, because a reader of the routed database takes a wire over an obstruction
as a short: sign-off's routing check counted 140 such shorts on the first
routed top (run ``top_r11_eco``). The script stops if any of its shapes touches
another net of the tree or a supply shape, or comes closer to one than the
layer's spacing table allows for the wider of the two shapes (0.072 um next to
a wire wider than 0.032 um on M4 to M7). The same spacing applies to the M6
links of one buffer: a buffer's A and Y drops are only 0.13 um apart in y, so
its two links must not run the same way. The root's input link therefore runs
west to the port's M7 line and its output link east to the trunk's south line,
which stands 2.5 um east of the trunk's centre for that.

The drawn nets are timed with their own RC trees, written as SPEF from the
shapes with the kit's M6 and M7 values per um. The resistance is the minimum
width's, not a third of it, because the kit's extraction rules know only the
minimum width of M6 and M7, so the extractor reads a wide wire at the minimum
width's resistance. The capacitance is 0.744 of the kit's per-um figure. The
kit's figure counts neighbours at minimum spacing, while the tree keeps double
spacing to every wire, and the extraction of the routed top (run
``top_r12_route``) gave the tree's long nets 0.70 to 0.77 of the model's
capacitance and resistance within 3% of it. With the full figure the model put
the long branches late by up to 40 ps, so the stage padded the short ones too
much, and bank 6 came out earliest on the extracted route. The estimator skips special nets, and
``read_spef`` drops every estimated net, so the tree stage and the global
route write the estimate out for each corner, add the tree's nets to it and
read the whole back (``flow/scripts/htree_parasitics.tcl``). Before this, the
tree stage had timed the top with no wires but the tree's (run
``top_r7_route``).

After the detailed route, ``flow/scripts/htree_wires.tcl`` turns each tree
net into ordinary FIXED wiring with the same shapes and a non-default rule
that keeps the 0.096 um width, so that extraction and sign-off see the tree.
It first checks that every net's shapes form one tree from its driver to all
of its pins, and stops otherwise. The rule names every routing layer, the
lower ones at their default width, because a net's rule covers all of its
wiring and a DEF reader rejects a rule without a layer that the net uses.
Sign-off's routing check stopped on exactly that on the first routed top.

Sign-off's DRC on the first routed top found 65 markers of V1.M2.EN.2 (M2's
enclosure of V1) at the tree's buffers, where VIA12's M2 pad passes the cut by
exactly 5 nm at each end, and its routing check found the stacks' inner layers
under the technology's minimum area (83 places on each of M2 to M5, 46 on M6),
since they held only two via pads each (run ``top_r11_eco``). Each inner layer
of a stack now gets a pad of the layer's width in its preferred direction,
long enough for the minimum area (0.039 um on M2 and M3, 0.086 um on M4 and
M5), on the side that keeps clear of the supplies and the tree's other nets;
on M6 the pad takes the tree's 0.096 um width, so that every M6 shape of the
tree has one width. The pads are left out of the tree's RC trees (under 0.01 fF
each). Whether they clear both rules is read at the next sign-off run of the
routed top.

Matching
~~~~~~~~

The short branches are matched to bank 6 by ``BUFx4f`` pads in series ahead of
their second-level buffer, in the same row. The script builds the tree, times
the taps at SS, adds pads in proportion to each group's lead, and builds again
until the taps' late arrivals lie within 20 ps, in at most four rounds. The
pad counts and every tap's arrival are written to ``reports/htree_taps.rpt``.

On the first placement of the top, the first round spread the taps over 64 ps
at SS, with banks 1 and 4 earliest. Three rounds gave the pads below and a
spread of 7.6 ps at both SS and FF, with the taps at 226 to 234 ps (SS) and
140 to 147 ps (FF) from the ``core_clk`` pin.

.. list-table:: Pads ahead of each second-level buffer
   :header-rows: 1

   * - Taps
     - Pads
   * - banks 1 and 4
     - 5
   * - banks 0 and 3, banks 2 and 5
     - 3 each
   * - bank 7
     - 3
   * - bank 6
     - 1

Bank 6, on the longest branch, still ends with one pad, because the second
round's pads put banks 1 and 4 slightly past it. The pads are set at SS, and
since every path is mostly cell delay, the taps stay matched at FF.

The pads are whole buffers of about 12 to 18 ps, and the model is not the
extractor, so the taps are trimmed once more on the routed top. The ECO
(``flow/scripts/eco_top.tcl``) reads the extracted route, times every tap at
SS, and swaps the threshold voltage of the tree's own cells: a cell above the
latest tap and not above the earliest goes one step faster, or one above the
earliest and not the latest one step slower, whichever narrows the spread
most, until the spread is under 6 ps or no swap helps. R, L and SL cells of
one size share their footprint and pins, so no drawn wire moves. On the route
of ``top_r12_route`` eight swaps took the extracted spread at SS from 40.0 to
4.6 ps, with setup and hold unchanged.

Top registers
~~~~~~~~~~~~~

The ninth branch carries the top's registers: the scan flops, the
synchronizers, the lockup latches and the clock gates. They should see the
clock when the banks' registers do, that is at the tap's arrival plus the
bank's own insertion delay, and every port register must lie within 51 ps of
the level's mean.

One tree from the spine's centre did not manage that. On placement N it put
the top's 10,251 registers at 514 to 680 ps (SS, late), with the free
registers at 564 to 592 ps, the gated ones at 529 to 627 ps and the tail
registers at 525 to 556 ps (10th to 90th percentile). The egress output
registers, behind one gate at the east edge, came at 662 ps, and that gate is
what broke sign-off's port window (run ``top_r12_route``). The branch now
feeds several roots, each with a tree of its own:

.. list-table:: Roots on the ninth branch
   :header-rows: 1

   * - Root
     - Registers
   * - ``htree_top_west``, ``htree_top_centre``, ``htree_top_east``
     - the free registers and the clock gates of 64 registers or fewer, by
       the third of the die that they stand in; each root stands at the
       middle of its registers, a gate weighing as many as it clocks
   * - each clock gate of more than 64 registers
     - its own registers (the ingress stage and launch gates, the merge gate
       and the egress output gate, about 550 each)

The stage first moves any clock gate that the placer left more than 20 um from
its registers to their middle. ``clock_tree_synthesis -clk_nets`` then gets the
roots' nets, every gate's output net and ``ring_clk``, because the builder
makes a tree only for listed nets and would buffer the H-tree again without
the list. Each root is then padded like the H-tree's groups, with ``BUFx4f``
pads ahead of it, until the mean of its registers lies within a pad of the
banks' mean (tap plus bank insertion). Pads are never taken out, so each round
adds only whole pads that stay under the target, starting from 20 ps a pad.

On placement N (a scratch tree stage, run ``top_r13_route``) the egress output
registers came to 553 to 562 ps and the bulk of the top's registers to 530 to
606 ps. Two weaknesses remain there. The 46 free registers of the east third
spread from 497 to 674 ps under their one root, and that trial's pad estimate
of 15 ps put the three gates of the ingress and merge 27 to 30 ps past the
target (now 20 ps a pad).

In run ``top_r14_route`` the tree stage put the top's 10,251 registers at 460.6
to 654.7 ps (mean 526.2 ps) against the banks' 523.7 ps, and the ingress,
merge and egress gates within 4 ps of that target. The late ones were the
queue manager's registers that stand in the channels beside far banks, such as
``free_index`` and ``read_pointer``. The builder had put their buffers over the
banks, legalizing moved them away, and nine of them hung on one 195 um net of
the east root at 315 ps of clock slew and 631 ps of arrival. That cost the
hub's paths into bank 0 85 ps of setup at the tree stage. The builder now runs
obstruction-aware and repairs its clock nets. On the same placement (a scratch
tree stage) this took setup at the tree stage from -85.2 to -10.2 ps and the
east root's registers to 458 to 573 ps. Twenty-four register clock pins still
see more than 60 ps of slew at SS, up to 223 ps, on nets of 150 to 180 um in
the channels.

The tail pointers of the queue manager's 160 sub-lists (``tail_store``, eleven
registers behind each ``u_tail_gate``) are placed by bit. The storage's bit
columns run across its whole width (about 52 x 58 um), so every sub-list's
registers span that width and all 160 group centres fall within a few um of
each other. A gate at its group's centre, with its tree's buffers beside it,
packed 106 gates and 225 ``BUFx12f`` buffers into a 10 x 30 um strip, where
the detailed route left 438 of its 506 violations (run ``top_r10_route``).
Gates held in a grid of slots, with local buffers on their nets, drove those
nets across the storage instead. On the extracted route of ``top_r17_route``
the tail registers then came up to 743 ps at SS, 144 ps after the banks'
latest register and 170 ps after the tree stage's estimate.

The tree stage therefore clones each tail gate, one ``ICGx3`` for every group
of its registers within 20 um, placed at the group's centre. On the placement
of ``top_r17_route`` the 160 gates became 654, each clocking two or three
registers over about 16 um, and every copy's clock pin is an ordinary sink of
the centre root's tree. Gathering each sub-list's registers instead (placement
M) did spread the centres, but it scattered the eleven write and read bit nets
over the storage and the global route's overflow rose from 1,111 to 2,730 (run
``top_r11_eco``).

The bank's insertion comes from the routed bank's views, which write the mean
arrival at its registers from its clock pin for each corner (226.5 ps at SS and
139.6 ps at FF for the bank of ``top_r12_route``). Before the bank is routed,
the stage takes 250 ps at SS and 150 ps at FF and reads copies of the budget
views shifted by that delay (setup earlier, hold and clock to output later),
since those views time a bank at its clock pin.

.. list-table:: Insertion budget at SS (ps, from the ``core_clk`` pin)
   :header-rows: 1

   * - Segment
     - Budget
     - Measured
   * - root to tap
     - 330
     - 320.6 to 325.2 after the tap trim (run ``top_r12_route``'s route)
   * - tap to bank register (bank's own tree)
     - 230
     - 226.5 mean (bank views of ``top_r12_route``)
   * - ninth branch to top register
     - matched to the banks' mean, within 40 either side
     - see above
   * - latest register
     - 600
     - 727.6 flat (run ``top_r12_route``)

The budget leaves 40 ps either side of the banks' mean of about 555 ps for
the spread of every level's own tree, which is also what the 100 ps flop skew
allows.
