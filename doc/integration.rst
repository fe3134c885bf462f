BIRR-PBM integration notes
==========================

BIRR-PBM is delivered as one hard macro, ``pbm_top``, with its eight bank
partitions (``pbm_bank``, instances ``u_bank0`` to ``u_bank7``) already placed
inside it. The chip sees the ports of the interface document (BIRR-PBM
interface) and nothing else. These notes give what the chip team must provide
around the macro and what it can rely on.

The block is not signed off yet. Positions and measured figures below are
from run ``top_r12_route`` unless another run is named, and the open items
are listed in the project overview (BIRR-PBM), section Targets.

Outline and banks
-----------------

The macro is 476.496 x 517.32 um and L-shaped. Its north-east corner is cut
away for the NIC's inline crypto engine. Three columns of banks stand in three
rows, with the spine between rows 0 and 1 holding the top's own logic, so row
2 has banks 6 and 7 only. Every bank is the same 144.126 x 121.5 um abstract.
Row 0 is upright, and rows 1 and 2 are mirrored so that every bank's pin edge
faces the spine or the channel below row 2.

.. list-table:: Bank positions (origin at the placed bank's lower-left corner)
   :header-rows: 1

   * - Instance
     - Row, column
     - Origin (um)
     - Orientation
   * - ``u_bank0``
     - 0, 0
     - 10.368, 10.260
     - R0 (DEF N)
   * - ``u_bank1``
     - 0, 1
     - 166.320, 10.260
     - R0 (DEF N)
   * - ``u_bank2``
     - 0, 2
     - 322.272, 10.260
     - R0 (DEF N)
   * - ``u_bank3``
     - 1, 0
     - 10.368, 252.180
     - MX (DEF FS)
   * - ``u_bank4``
     - 1, 1
     - 166.320, 252.180
     - MX (DEF FS)
   * - ``u_bank5``
     - 1, 2
     - 322.272, 252.180
     - MX (DEF FS)
   * - ``u_bank6``
     - 2, 0
     - 10.368, 385.560
     - MX (DEF FS)
   * - ``u_bank7``
     - 2, 1
     - 166.320, 385.560
     - MX (DEF FS)

The notch is 154.224 x 131.76 um, from x = 322.272 um and y = 385.56 um to the
north-east corner. Inside the macro's own database it is a hard placement
blockage with routing obstructions on M1 to M9, which start 0.54 um above its
south edge because the rail along that edge feeds the row below. No cell, pin
or supply strap of the macro lies in the notch. The LEF abstract gives the
full rectangle as its size, because LEF has no other outline and the kit has
no overlap layer, and its obstructions cover the L on every layer and leave
the notch free. Abstracts written before that change (those of run
``top_r12_route``) cover the whole rectangle.

Inside the macro each bank has a 0.54 um hard placement halo and each H-tree
tap a 3 um placement keep-out. The chip sees neither.

Layers
~~~~~~

The macro owns M1 to M9 over its whole area. Signals use M2 to M7 (the banks
stop at M5), the H-tree runs on M6 and M7, and the supply uses M1, M2, M5, M8
and M9. The chip may route nothing across the macro. Above M9 the kit has only
V9 and the Pad layer.

Pins
----

.. list-table:: Signal pins (centres in run ``top_r12_route``)
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``in_*``, ``xoff``
     - west
     - M4 and M6, alternating
     - y = 132.876 to 251.052
   * - ``eg_*``, ``credit_valid``, ``credit_ready``
     - east
     - M4 and M6, alternating
     - y = 132.876 to 251.052
   * - ``core_clk``
     - south
     - M7
     - x = 237.648
   * - ``ring_clk``, ``core_rst_n``, ``ring_rst_n``
     - south
     - M7
     - x = 229.712 to 235.600
   * - ``ring_in_*``, ``ring_out_*``, ``scan_*``
     - south
     - M7
     - x = 243.664 to 277.584

The west and east pins are spread evenly over the spine's height in bus and
bit order, so the MAC faces the west edge and the hosts' side the east edge
below the notch. The supply pins are on M9 (see `Power`_).

Clocks
------

``core_clk`` enters on M7 at the south edge, directly under the clock pin of
``u_bank1``. A root buffer in the south strip drives an H-tree on M6 and M7 to
one tap beside each bank's clock pin, 2.5 um out from the pin edge, and each
bank builds its own tree from there. The top's registers hang on a ninth
branch that is padded to arrive with the banks' registers. The bank's clock
pin is on M5 at (71.340, 121.392) um in the bank's own frame, on its pin edge.

.. list-table:: Bank clock pins and H-tree taps (um)
   :header-rows: 1

   * - Instance
     - Clock pin
     - Tap
     - Branch
   * - ``u_bank0``
     - 81.708, 131.652
     - 81.708, 134.152
     - spine
   * - ``u_bank1``
     - 237.660, 131.652
     - 237.660, 134.152
     - spine
   * - ``u_bank2``
     - 393.612, 131.652
     - 393.612, 134.152
     - spine
   * - ``u_bank3``
     - 81.708, 252.288
     - 81.708, 249.788
     - spine
   * - ``u_bank4``
     - 237.660, 252.288
     - 237.660, 249.788
     - spine
   * - ``u_bank5``
     - 393.612, 252.288
     - 393.612, 249.788
     - spine
   * - ``u_bank6``
     - 81.708, 385.668
     - 81.708, 383.168
     - row 2 channel
   * - ``u_bank7``
     - 237.660, 385.668
     - 237.660, 383.168
     - row 2 channel

The chip delivers ``core_clk`` at 976.5625 MHz (1.024 ns) in functional mode
and at up to 100 MHz in scan shift. ``ring_clk`` is 100 MHz and asynchronous
to the core, so it may come from any source. Timing assumes 30 ps of setup
and 8 ps of hold uncertainty, and a ``BUFx4_ASAP7_75t_R`` driving each clock
and reset pin.

Every port budget counts from the mean clock arrival at the macro's own
registers, so the chip must time its side of each port against that arrival.
The views of run ``top_r12_route`` give it as 582.6 ps at SS, 443.8 ps at TT
and 366.9 ps at FF from the ``core_clk`` pin. The same run measured 727.6 ps
to the latest register and 223.8 ps of flop skew at SS across the hierarchy,
against limits of 600 ps and 100 ps, so these figures will move.

Power
-----

VDD and VSS are pins on M9 straps that cover the macro outside the notch. The
top's grid, as the top's power grid script builds it, is made of:

- M1 and M2 rails on the 0.54 um row pitch, and M5 straps of 0.12 um in VDD
  and VSS pairs every 5.4 um, as in the bank
- an M8 mesh of 1.6 um straps in VDD and VSS pairs every 25 um, with one
  extra pair inside each edge of the spine
- M9 straps 1.8 um wide, each net every 6.25 um, which keep every strap of
  the 25 um pattern
- stacked vias from M5 to M8 at a 0.114 um cut pitch with five rows of cuts,
  and from M8 to M9 at 0.114 um

A bank's supply pins are its own M5 straps, 0.12 um wide in VDD and VSS pairs
every 5.4 um over the whole bank, SRAMs included. The top joins them from M8
straps of its own over each bank, 0.6 um wide on a 3.2 um pitch, with the pair
nearest the pins' centre line 0.8 um either side of it. A stack stands at each
crossing of an M5 pin and an M8 strap (0.078 um cut pitch, up to eight rows),
and the bank's M8 straps join M9 at 0.114 um. The bank straps under the
H-tree trunk get no stacks.

The drop analysis feeds the grid from bump sites on a 50 um grid, VDD and VSS
alternating like a chessboard, 46 sites of VDD and 47 of VSS. Each site is a
16 um pad joined by vias to every M9 strap of its own net under it, two or
three of them, and each of those straps is fed at five points 4 um apart along
the pad. A site whose pad has no strap of its net under it, such as the one
over the notch's west edge, is left out. The sites are written by ``make
bumps`` from the placed grid, and the drop figures hold for this pattern only.

The static IR drop is split as 2% for the top, from the bumps to the banks'
supply pins, and 1% inside the bank. The bank passes its 1% (run
``bank_r9_route``). With each site feeding only the nearest strap of its net,
the top read 3.74% on VDD and 3.65% on VSS (run ``top_r15_route``). With the
sites as now written it reads 3.40% and 3.02%, on a final made outside
``make`` from the first ECO database of ``top_r17_route``.

Port timing
-----------

These are the specification's input and output delays, in ps against the
mean clock arrival at the macro's registers (see `Clocks`_). Inputs are
assumed driven by a ``BUFx4_ASAP7_75t_R`` and outputs loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input max, min
     - Output max, min
   * - ``in_tvalid``, ``in_tdata``, ``in_tlast``, ``in_tuser``
     - ``core_clk``
     - 410, 0
     -
   * - ``xoff``, ``in_tready``
     - ``core_clk``
     -
     - 460, 0
   * - ``credit_valid``
     - ``core_clk``
     - 560, 0
     -
   * - ``eg_*``, ``credit_ready``
     - ``core_clk``
     -
     - 510, 0
   * - ``scan_en``, ``scan_in``
     - ``core_clk``
     - 300, 20
     -
   * - ``scan_out`` (shift only)
     - ``core_clk``
     -
     - 300, 0
   * - ``ring_in_*``
     - ``ring_clk``
     - 4,000, 0
     -
   * - ``ring_out_*``
     - ``ring_clk``
     -
     - 4,000, 0

The resets have no input delay. They assert asynchronously and are released
through synchronizers inside the macro.

The MAC
-------

Ingress is AXI4-Stream, with the byte count in ``in_tuser`` in place of
TKEEP. A beat moves when ``in_tvalid`` and ``in_tready`` are both high at a
rising edge of ``core_clk``, and each beat is one 64-byte cell. A packet is
1 to 144 beats (9,216 bytes) and ends with ``in_tlast``. The MAC must never
send a longer packet. ``in_tuser`` carries three fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - ``bytes``
     - valid bytes in this beat, 1 to 64
   * - 8:7
     - ``class``
     - traffic class, read on the first beat only
   * - 11:9
     - ``host``
     - destination host, read on the first beat only

``in_tready`` is low only in a core reset and the recovery after it. The block
never pushes back on a packet in progress. When the buffer is full it drops
whole packets instead.

For lossless classes the MAC must honour ``xoff``. ``xoff[c]`` follows the
buffer's state within 4 cycles. The MAC must start no new packet of class c
later than 32 cycles after ``xoff[c]`` rises, and it finishes a packet already
begun. The lossless headroom of 192 cells is sized for exactly that: 144 cells
for the packet in progress, 32 for the MAC's reaction and 16 for the block's
own latency. A slower MAC is outside what the headroom covers. A lossy class
never raises XOFF.

The hosts
---------

Egress has no TREADY, so every beat on ``eg_tvalid`` must be taken.
``eg_tdest`` names the host, and the cells of one packet leave as one
unbroken run on their ``eg_tdest``. Each host grants credit on
``credit_valid``, one cell per set bit per cycle, and each beat spends one
credit. Credit is counted only while ``credit_ready`` is high, and credit
granted while it is low is void. A host must not hold more than 255 cells of
unused credit, because the count is 8 bits and credit beyond it is lost.

Control ring
------------

The ring is an 8-bit bus on ``ring_clk`` through nine nodes in this order:
node 0 in the top, then banks 0 to 7. It enters at ``ring_in_*`` and leaves
from bank 7's node at ``ring_out_*``. A frame is three bytes on three
consecutive cycles with ``ring_in_valid`` high, followed by at least one cycle
with it low. Each node adds one ring cycle, so a frame comes back nine ring
cycles after it entered, with ``done`` set by the node that executed it.
A setting written at node 0 takes effect in the core within 400 core cycles
of the frame leaving that node, or with the reload after a core reset if the
core is in reset, and status registers may lag the core by up to 400 core
cycles. The frame format and the registers are in the interface
document, section Control ring.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and assert asynchronously.
Each must be held low for at least 16 cycles of its own clock, with that clock
running.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
     - Recovery
   * - ``core_rst_n`` alone
     - clears the queues, free lists, staging, credits, meters, counters,
       the cycle counter and the core's copy of the ring settings.
       ``in_tready`` and ``credit_ready`` fall before the next ``core_clk``
       edge, ``eg_tvalid`` and ``xoff`` at the first edge
     - the core reloads the ring settings, with every write that node 0
       executed before the release, then ``in_tready`` and ``credit_ready``
       rise, within 400 cycles of the release
   * - ``ring_rst_n`` alone
     - clears the ring registers and frames in flight while the core keeps
       running. ``ring_out_valid`` is low from the first ``ring_clk`` edge
       and ``ring_in_*`` is ignored
     - the reset values reach the core within 400 core cycles of the
       release. The status registers read their reset values until a copy
       taken after the release arrives, within the same 400 cycles
   * - both
     - all of the above
     - as for the core reset, once both are released. ``in_tready`` and
       ``credit_ready`` stay low until the core has loaded a copy of the ring
       settings taken after both releases

The interface sets no order between the two resets. Note that a ring reset
returns every setting to its reset value, so a lossless class stays lossy
until ``LOSSLESS`` is written again. Software should therefore write the
settings after the ring reset ends.

On the core side ``in_tready`` and ``credit_ready`` signal the end of
recovery, and a beat offered in the first cycle with ``in_tready`` high is
taken. On the ring side the reset ends inside the block on the third ring
edge after ``ring_rst_n`` rises. A frame whose first byte is sampled on the
fourth ring edge after the rise or later is taken, and earlier bytes are
ignored.

Rules from the design review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three cases of the design review (BIRR-PBM design review) are settled by the
interface rather than inside the block, so the chip must keep them.

R4, host framing across a core reset
   A host that is receiving a packet when ``credit_ready`` falls must discard
   the partial packet, including the beat sampled at the reset's first
   ``core_clk`` edge, which arrives with ``credit_ready`` already low. It
   grants its receive space again once ``credit_ready`` is high (the
   interface document, section Resets).

R5, ring bytes during a ring reset
   The ring controller must start no frame before the fourth ring edge after
   ``ring_rst_n`` rises and must keep the idle cycle after every frame. A
   frame that was already arriving in reset is dropped whole and does not
   come back, so the controller must send it again (the interface document,
   section Resets).

S3, a good packet lost after a core reset
   After a core reset ingress discards beats up to and including the next
   beat with ``in_tlast``, because it cannot tell whether the MAC was in
   mid-packet. A whole good packet can be lost this way, and software reads
   the count of discarded beats from ``DISCARDS`` at node 0 (the interface
   document, sections Resets and Control ring).

Scan
----

Scan shifts four chains on ``core_clk`` at up to 100 MHz with ``scan_en``
high. In functional mode ``scan_en`` must be low, ``scan_in`` is ignored and
``scan_out`` must not be sampled. Chain k runs from ``scan_in[k]`` through a
quarter of the top's registers, chosen by x, to a lockup latch
``scan_lockup_k``, then through ``u_bank(2k)`` and ``u_bank(2k+1)`` to
``scan_out[k]``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Top quarter (by x)
     - Banks
     - Stages (``make checks``, run ``top_r12_route``)
   * - 0
     - westmost
     - ``u_bank0``, ``u_bank1``
     - 9,414
   * - 1
     - eastmost
     - ``u_bank2``, ``u_bank3``
     - 9,413
   * - 2
     - third from the west
     - ``u_bank4``, ``u_bank5``
     - 9,414
   * - 3
     - second from the west
     - ``u_bank6``, ``u_bank7``
     - 9,414

Each bank contributes 3,427 flops to its chain. The lockup latch (``DLLx1``,
transparent while the clock is low) gives the first bank, which sits on
another H-tree tap, half a cycle of hold margin. The kit's scan flop has only
an inverted output, so the chain inverts at every stage and the pattern
generator must account for it. The ring-domain registers, the two-flop
synchronizers and the reset synchronizers are not on any chain. The flat
check of run ``top_r12_route`` met setup in shift but missed hold by 14.3 ps
at FF.

Bank port budgets
-----------------

The budgets between the top and a bank live in the bank's SDC, in six port
groups. They count from the mean clock arrival at the bank's own registers,
and one set serves all eight positions. Their derivation is in the floorplan
document, section Port budgets. As they stand in the bank's SDC (ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Clock
     - -max
     - -min
   * - ``hub_inputs``
     - ``core_reset``, ``rd_valid``, ``rd_index``, ``wr_valid``,
       ``wr_index``, ``lk_valid``, ``lk_index``, ``free_valid``,
       ``free_index``, ``wr_data``, ``wr_desc``, ``lk_data``
     - ``core_clk``
     - 500 (input)
     - 20 (input)
   * - ``hub_outputs``
     - ``rd_data``, ``rd_link``, ``rd_desc``, ``offer_valid``,
       ``offer_index``
     - ``core_clk``
     - 500 (output)
     - 0 (output)
   * - ``scan_inputs``
     - ``scan_en``, ``scan_in``
     - ``core_clk``
     - 300 (input)
     - 20 (input)
   * - ``scan_outputs``
     - ``scan_out``
     - ``core_clk``
     - 300 (output)
     - 0 (output)
   * - ``ring_inputs``
     - ``ring_reset``, ``ring_in_data``, ``ring_in_valid``
     - ``ring_clk``
     - 6,000 (input)
     - 0 (input)
   * - ``ring_outputs``
     - ``ring_out_data``, ``ring_out_valid``
     - ``ring_clk``
     - 6,000 (output)
     - 0 (output)

The routed top does not meet them yet. On the flat runs of ``top_r12_route``,
with the hold figures corrected, the check counts 4,050 misses, most of them
hub inputs whose top-side delay exceeds 500 ps (up to 242.6 ps over). A set
derived from that run's measurement would leave the bank less of the period
than its own paths need, so the set will be derived again from the next
routed top (run ``top_r13_route``).

Hand-off views
--------------

``make views`` builds both levels to GDS and writes their views. Liberty is
written once per corner, each in a session with that corner alone loaded. The
other views are written once, with the slow corner.

.. list-table::
   :header-rows: 1

   * - View
     - ``pbm_bank``
     - ``pbm_top``
   * - GDS
     - ``build/bank/6_final.gds``
     - ``build/top/6_final.gds``
   * - LEF abstract
     - ``build/bank/views/pbm_bank.lef``
     - ``build/top/views/pbm_top.lef``
   * - Liberty at SS, TT, FF
     - ``build/bank/views/pbm_bank_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``build/top/views/pbm_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
   * - mean clock arrival at the registers, per corner (ps)
     - ``build/bank/views/pbm_bank_insertion_ss.txt``, ``_tt.txt``,
       ``_ff.txt``
     - ``build/top/views/pbm_top_insertion_ss.txt``, ``_tt.txt``, ``_ff.txt``
   * - netlist
     - ``build/bank/views/pbm_bank.v``
     - ``build/top/views/pbm_top.v``
   * - SPEF
     - ``build/bank/views/pbm_bank.spef``
     - ``build/top/views/pbm_top.spef``
   * - SDC, per mode
     - ``build/bank/views/pbm_bank_func.sdc``, ``_shift.sdc``
     - ``build/top/views/pbm_top_func.sdc``, ``_shift.sdc``
   * - DEF
     - ``build/bank/6_final.def``
     - ``build/top/6_final.def``
   * - bank port budgets
     - ``flow/sdc/pbm_bank.sdc``
     -

Each mode's SDC is written as sign-off reads the constraints, with
``scan_en`` held by case analysis and the port budgets resolved to a register
clock pin of the level, so it needs no file outside it. Three points differ
from what a chip team may expect:

- There is one SPEF per level, not one per corner. The kit has one set of RC
  rules, so one extraction serves SS, TT and FF.
- The kit's SRAMs have no layout, so their cells are empty in both GDS files.
  They also have a typical timing view only, which the constraints derate
  by 10% each way at every corner.
- The Liberty views leave out the input driver, so the chip's own driver
  adds to every input arc.
