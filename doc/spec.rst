BIRR-PBM specification
======================

BIRR-PBM is the shared receive packet buffer of an eight-host 400 Gb/s NIC.
The MAC writes 64-byte cells into it and eight PCIe hosts drain them, at up to
one cell per core cycle each way. The buffer holds 2,048 cells in eight bank
partitions (``pbm_bank``, instances ``u_bank0`` to ``u_bank7``) under the top
level ``pbm_top``, which holds ingress, admission, the queue manager, the
egress scheduler and the read merge.

The core clock ``core_clk`` runs at 976.5625 MHz (1.024 ns). That is 1.25
times the 781.25 MHz cell rate of 400 Gb/s on a 512-bit bus, so the block has a
quarter of its cycles to spare over the line. What is seen at the ports and in
the registers is in the interface document (BIRR-PBM interface). This page
covers how the block meets it.

Cells, queues and sub-lists
---------------------------

A cell pointer is 11 bits: a 3-bit bank and an 8-bit index. A queue is a pair
of host and class, 32 in all. The cells of one queue are kept in five
interleaved linked sub-lists. Enqueue number n of a queue goes to sub-list
n mod 5, and dequeues take the sub-lists in the same order, so the queue stays
first in, first out while each sub-list is chased at most once every five
cycles.

Five sub-lists, not four, are needed because of the staging stall. The
scheduler must know the bank of the head it picks, and a head that was just
chased is registered at edge 6 of the previous pick of its sub-list. With four
sub-lists that pick falls at edge 6 too, so the stall check would see the old
head's bank. With five, the head has been in its register for a cycle when it
is picked. The chase loop (edges 3 to 7 below) is still four cycles, so one
queue alone sustains one cell per cycle.

The queue manager keeps for each of the 32 x 5 sub-lists a head (pointer and
last flag), a tail pointer, a cell count and a flag for a chase in flight, and
for each queue an enqueue and a dequeue sub-list counter (0 to 4). All of it
is in flops.

The link of a cell is written when the next cell of its sub-list is enqueued,
into the link SRAM of the bank that holds the older cell. The link word holds
the next pointer in bits 10:0 and the next cell's last flag in bit 11. Every
cell write also writes the cell's descriptor slot, because indices are reused
and a stale slot would give a wrong TLAST.

.. list-table:: Descriptor word (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - bytes of this cell
   * - 7
     - last cell of its packet
   * - 21:8
     - packet length in bytes (last cell only, else 0)
   * - 23:22
     - class (last cell only, else 0)
   * - 39:24
     - timestamp (last cell only, else 0)
   * - 63:40
     - 0

Pipelines
---------

Edges count rising edges of ``core_clk`` from the first register that sees the
event. A read and a write that meet in one SRAM cycle are decided on the same
edge: the pick of a read is registered at edge 2 of egress and the decision of
a write at edge 1 of ingress, and both reach the SRAM two edges later.

.. list-table:: Egress and the chase loop
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - ``credit_valid`` sampled at the east edge
   * - 1
     - credit counters at the hub
   * - 2
     - pick: host, class, sub-list and the sub-list's head, with the staging
       stall and the packet hold applied
   * - 3
     - read command register at the hub
   * - 4
     - the bank's SRAMs sample the address, driven from the bank's input pins
   * - 5
     - bank output register: data, link and descriptor, zero when not read
   * - 6
     - merge register at the hub; the sub-list's head takes the returned link;
       the old index is freed
   * - 7
     - egress output register at the east edge

.. list-table:: Ingress
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - input register at the west edge
   * - 1
     - decision at the hub: admit or drop, queue, sub-list
   * - 2
     - launch register: bank choice and index, write data and descriptor,
       link write for the old tail
   * - 3
     - the bank's SRAMs write, or the write enters the staging FIFO

The bank choice is made between edges 1 and 2, when the pick for the same SRAM
cycle is already in the pick register, so the chosen bank avoids the bank that
is read in the write's cycle.

Queue manager rules
-------------------

These settle the hazards between enqueue, dequeue, links and reuse of indices.
Each is checked by the pipeline model (see `Protocol models`_) and has a
testbench case.

1. Sub-list counts change at the decision (+1) and at the pick (-1). Pointers
   change at the launch (tail, and head when the sub-list was empty) and at
   edge 6 (head from the returned link).
2. A sub-list is eligible for a pick only when its head is valid and no chase
   is in flight on it.
3. A pick that takes a sub-list's only cell marks the head invalid and sets no
   chase, so the link that returns for that cell is ignored.
4. When the pick registered at edge 2 took the only cell of the sub-list that
   the decision registered at the same edge enqueues into, the launch stage
   sets the head to the new cell and writes no link.
5. The old index is freed when the head takes the returned link (edge 6).
6. A read of an index whose cell or link write is still staged returns the
   staged value, the newest entry winning.
7. While a staging FIFO holds an entry, every new write to that SRAM enters
   the FIFO behind it, so writes to one index reach the SRAM in order.
8. The staging FIFOs drain one entry in each cycle in which their SRAM is not
   read. The top mirrors each FIFO's occupancy from the commands it sends.
9. The scheduler does not pick a sub-list whose head is in a bank where the
   mirrored cell or link FIFO may be full when a write to it is due in the
   read's SRAM cycle. The stall is decided at the pick, before any credit or
   count is spent. A staging FIFO never overflows.
10. Free indices are offered by each bank, up to eight outstanding, and each
    cell write to the bank returns one credit, so the top never takes an index
    twice.

Bank partition
--------------

Each bank holds four 256x128 SRAMs of cell data (one 128-bit slice each), one
256x32 SRAM of links and one 256x64 SRAM of descriptors, all single-port, a
256-bit free bitmap, a cell staging FIFO (data and descriptor) and a link
staging FIFO of ``STAGE_DEPTH`` entries each, the read output register and
its ring node.

.. list-table:: Bank ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``ring_clk``
     - in
     - 1
     - clocks
   * - ``core_reset``, ``ring_reset``
     - in
     - 1
     - registered synchronous resets from the top, active high
   * - ``wr_valid``, ``wr_index``
     - in
     - 1, 8
     - cell write to this bank
   * - ``wr_data``, ``wr_desc``
     - in
     - 512, 64
     - write data and descriptor, shared by all banks
   * - ``lk_valid``, ``lk_index``, ``lk_data``
     - in
     - 1, 8, 32
     - link write
   * - ``rd_valid``, ``rd_index``
     - in
     - 1, 8
     - read of data, link and descriptor
   * - ``free_valid``, ``free_index``
     - in
     - 1, 8
     - index freed
   * - ``offer_valid``, ``offer_index``
     - out
     - 1, 8
     - free index offered to the top
   * - ``rd_data``, ``rd_link``, ``rd_desc``
     - out
     - 512, 32, 64
     - read result one cycle after the SRAM cycle, zero when not read
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ring from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ring to the next node
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 1
     - scan
   * - ``scan_out``
     - out
     - 1
     - scan

``rd_index``, ``wr_*`` and ``lk_*`` go from the pins to the SRAMs and the
staging FIFOs with no register, because the chase loop has no cycle to spare.
Every output comes from a register.

Protocol models
---------------

Two Murphi models check the ordering rules between the queue manager and the
banks (``make model``). The message model follows one index through offer,
take, write, link write, read and free. The pipeline model steps the queue
manager cycle by cycle with its sub-lists and staging FIFOs. What they found
is listed under the design review (BIRR-PBM design review).

Clocks and resets
-----------------

``core_clk`` is 1.024 ns in mode ``func`` and 10 ns in mode ``shift``.
``ring_clk`` is 10 ns and asynchronous. Setup uncertainty is 30 ps and hold
uncertainty 8 ps. Timing is closed at SS (0.63 V, 100 C) and FF, and power is
taken at TT.

Each reset is synchronized in its own domain at the top and reaches the banks
as a registered synchronous reset (``core_reset``, ``ring_reset``). Registers
use synchronous reset, except the reset synchronizers, because the kit's scan
flops have no asynchronous reset. Ring settings cross into the core, and core
status into the ring, by request and acknowledge handshakes with two-flop
synchronizers.
