BIRR-PBM integration notes
==========================

BIRR-PBM is delivered as one hard macro, ``pbm_top``, with its eight bank
partitions already placed inside it. The chip sees the ports of the interface
document (BIRR-PBM interface) and nothing else. These notes cover what the
chip team must provide around the macro and what it can rely on.

Outline and neighbours
----------------------

The macro is L-shaped. Its north-east corner is cut away for the NIC's inline
crypto engine, which the chip places there. The ingress port and ``xoff`` are
on the west edge, facing the MAC. Egress, ``credit_valid`` and
``credit_ready`` are on the east edge below the notch, facing the PCIe hosts'
side. The ring, scan, clocks and resets are on the south edge. The outline,
pin positions and layers are in the macro's LEF abstract.

The macro routes signals on M1 to M7 and owns M8 and M9 over its area for
power. Chip routing may cross it only on layers above M9.

Clocks
------

``core_clk`` enters at the middle of the south edge and drives a matched
H-tree inside the macro. The chip delivers it as a clean clock at 976.5625 MHz
in functional mode and at up to 100 MHz in scan shift. ``ring_clk`` is
100 MHz and may come from any source, because it is asynchronous to the core.
Port budgets count from the mean arrival of the macro's own registers, so the
chip's clock tree must balance its ends to that arrival, which the macro's
Liberty views give at each corner.

Resets
------

Both resets are active low and may assert asynchronously. Hold each low for at
least 16 cycles of its own clock, with that clock running. ``in_tready`` and
``credit_ready`` tell the MAC and the hosts when the core is back.

Power
-----

VDD and VSS arrive on M9 at flip-chip bump sites on a 50 um pitch, alternating
between the two nets. The static IR drop limit of 3% is shared as 2% from the
bump to a bank's supply pin and 1% inside the bank.

Hand-off views
--------------

``make views`` writes, for the bank and the top: GDS, a LEF abstract, Liberty
at SS, TT and FF (each written with one corner loaded), the netlist, SPEF and
the SDC of each mode.

Scan
----

Four chains, one per ``scan_in`` and ``scan_out`` bit, run through a quarter
of the top's registers and two banks each. Shift at up to 100 MHz with
``scan_en`` high. The chains invert, because the kit's scan flop has only an
inverted output. The ring-domain registers and the reset synchronizers are not
scanned.
