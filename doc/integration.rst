==================================
Kampenwand-WDR integration notes
==================================

These notes give what the chip top needs to place, feed and time the
``kwdr`` block. The block's ports and their behaviour are in the
Kampenwand-WDR interface document, and its floorplan and budgets in the
specification.


Outline
=======

The block is an L inside a 1.5:1 rectangle. The north-east corner of the
rectangle, 40% of its width and 45% of its height, is a notch that the
statistics engine occupies. The rectangle's size comes from the first
synthesis (specification, section Outline from the first synthesis). At the
planning estimate it is 2.78 x 1.85 mm with a 1.11 x 0.83 mm notch.

The rectangle is the block's die area, and the notch is kept empty inside it:

* no cells (a placement blockage),
* no signal or supply wires on Metal1 to TopMetal1 (routing blockages),
* no pins, and no power grid.

The abstract carries the shape. Its ``SIZE`` is the rectangle, an
``OVERLAP`` polygon gives the L, and its obstructions on Metal1 to TopMetal1
cover the L only. Nothing of the block is in the notch, so the statistics
engine can be placed and routed there. TopMetal2 is not obstructed anywhere
over the block.


Pins
====

All pins are on the west and south edges of the L. The north edge, the east
edge and the two edges of the notch have none. The LEF gives each pin's layer
and position.

============ ======= =================================================================
edge         pins    ports
============ ======= =================================================================
west         90      ``clk``, ``rst_n``, ``s_axis_aclk``, ``s_axis_aresetn``,
                     ``s_axis_*`` (68), ``test_mode``, ``scan_en``, ``scan_in[7:0]``,
                     ``scan_out[7:0]``, on Metal3
south        35      ``m_axis_*``, on Metal4, below the drain logic column of the output
                     region, x = 1,852 to 2,182 um at the outline of R12
============ ======= =================================================================

The input stream comes from the DMA read buffer across the die and is budgeted
at 4.5 ns of external input delay. The output stream goes to the abutting color
stage at 3.4 ns of external output delay. Each port is timed with an
``sg13g2_buf_4`` driver and a 20 fF load. The output buffers stand in a stack
against the east edge, so the south edge east of x = 2,182 um has no pin.


Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, with the SRAM array supply
joined to ``VDD`` inside. Its grid uses Metal1, Metal5 and TopMetal1. The
north-south TopMetal1 straps over the L are the block's supply pins. TopMetal2
is left to the chip.

We assume that the chip's TopMetal2 grid runs east-west over the block, with a
``VDD`` strap and a ``VSS`` strap each every 200 um, and that the chip drops
vias onto every block TopMetal1 strap of the same net that it crosses. The
block's IR-drop analysis feeds the grid only at those crossings. A chip grid
with a coarser pitch, or with straps that miss the block, needs the block's
drop checked again.

The static drops of the two levels add, and together they must stay within
the specification's 3% per rail. We split it in halves: the block takes 1.5%
(18 mV of the 1.2 V typical supply) from the TopMetal2 crossings down to its
cells, and the chip's drop from its supply pads to those crossings must stay
within the other 1.5%. The block's sign-off configuration holds its drop to 1.5% by a goal on the
figure ``ir_drop_pct``.


Clocks and resets
=================

=============== ========= ===============================================
clock           period    note
=============== ========= ===============================================
``clk``         8.474 ns  core clock, 118 MHz
``s_axis_aclk`` 10 ns     bus clock, 100 MHz, asynchronous to ``clk``
shift mode      20 ns     both clocks, 50 MHz
=============== ========= ===============================================

No phase relation between the two clocks is needed, and the block has its own
synchronizers for every crossing.

``rst_n`` and ``s_axis_aresetn`` are asynchronous and active low, and the chip
need not synchronize them. Both clocks must run while either reset is
asserted, because the FIFO is flushed by a handshake between the two domains.
In particular a core reset enters the core logic only after the bus side has
acknowledged it, so it does not complete while ``s_axis_aclk`` is stopped.

At power-up both resets are asserted together. They can be released in any
order. The block orders its own exit: the core leaves reset first, and the
bus side raises ``s_axis_tready`` once both sides have flushed. A reset pulse
of any length takes full effect. The outcome of each reset alone is given in
the interface document, section Resets.


Scan
====

The block has full scan with eight chains, stitched by location.

========= ================ =========================================
chain     clock            ports
========= ================ =========================================
0         ``s_axis_aclk``  ``scan_in[0]``, ``scan_out[0]``
1 to 7    ``clk``          ``scan_in[7:1]``, ``scan_out[7:1]``
========= ================ =========================================

During shift ``test_mode`` and ``scan_en`` are 1 and both clocks run at 20 ns.
``test_mode`` opens every clock gate and bypasses the reset synchronizers, so
the reset pins control the resets directly. The chain lengths are in the scan
run record in runs/. The SRAM macros are not on the chains and their BIST
ports are tied off inside the block, so the chip cannot reach them for memory
test.


Views
=====

Both revisions, base and ECO, are handed over with the same outline, pins and
abstract, so the chip can take either one.

========== ===================================================================
view       contents
========== ===================================================================
GDS        the whole layout, with the SRAM macros' layout merged in
LEF        abstract: rectangle, ``OVERLAP`` polygon of the L, pins,
           obstructions on Metal1 to TopMetal1 over the L
Liberty    timing model at the slow (1.08 V, 125 C) and fast corners, one
           file a corner, written from the block's own constraints
netlist    routed Verilog netlist, SRAMs as kit macro instances
SPEF       parasitics of the routed block, one file a corner
SDC        the block's constraints in functional and shift mode
========== ===================================================================

The Liberty views time the paths from the ports to the port registers and back
with the block's clock insertion delay included. Paths inside the block are
not in them, so a flat timing run with the netlist and SPEF is the check of
the whole chip path.
