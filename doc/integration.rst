.. ======================================================================
.. integration.rst: notes for the chip integration team
.. ======================================================================

============================================
Packet-Filter Stage Array: Integration Notes
============================================

1 Block
=======

``bpf_array`` is one hard block with two clocks, two resets, the ingress and
egress ports of one 400GbE port's packet buffer, an APB slave and the scan
ports. The NIC carries two arrays, one for each port. The ports are given in
the interface specification (Packet-Filter Stage Array: Interface), section 5.

2 Clocks and resets
===================

``clk`` (1.0625 GHz) and ``pclk`` (100 MHz) come from unrelated sources, and
no timing between them is needed outside the block. Both resets are active
low and asynchronous to their clocks. Each is synchronized inside the block,
so the integration needs no reset synchronizer of its own, but both clocks
must run while either reset is low. The minimum reset lengths are 50 ns for
each reset at the nominal clocks (interface specification, section 7).

3 Packet buffer
===============

The packet buffer presents at most one header a ``clk`` cycle and finds it
at the egress exactly 67 cycles later, with ``out_valid`` high for one cycle.
There is no back-pressure in either direction. After ``rst_n`` rises the
buffer must hold ``in_valid`` low for 9 edges (``RESET_OPEN``), and may send
from then on.

The ingress inputs are timed with 425 ps of input delay and the egress
outputs with 375 ps of output delay, both against ``clk`` at the block's pins,
so the packet buffer's launching and capturing registers must sit close to
the block's left edge.

4 Host software
===============

A program is written while the array is drained. Each stage's 64-bit word is
written as two APB writes, low word then high word, and the high word's
PSLVERR tells the host that the commit was refused (not drained, a packet in
the commit cycle, or the main domain in reset); the host then writes both
halves again. ``STATUS.RESET_SEEN`` set means that the program may have been
lost, and the host must reload it before it trusts any verdict. Counters are
read low word first, which freezes the high word, and may be written or
cleared in live traffic.

5 Test
======

Scan uses ``scan_en`` with both clocks at 10 ns. Each tile's chains end at
die pins on the die's outer edge beside that tile; the top's own chains and
the one ``pclk`` chain end at the left edge. The chain lists come with the
hand-off.

6 Physical
==========

The block is 779.49 x 203.04 um and uses M1 to M7 for signals; M8 and M9
carry power. Supply enters from VDD and VSS bumps in a 50 um checkerboard
of 16 columns by 4 rows, centred on the block, with VDD at the lower left
bump (14.745, 26.52 um) and 16 um pads. The block's M9 mesh has two or more
straps of each bump's rail under its footprint. The feed points that
sign-off uses are listed in ``signoff/bpf_array.power.toml``. The block
draws 295 mW in the workload at TT.
