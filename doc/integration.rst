==================================
Kampenwand-WDR integration notes
==================================

The ``kwdr`` block is one flat hard macro with 16 SRAMs, an L-shaped
outline and one supply pair. It is handed to the chip top in two revisions,
the base revision and the ECO revision, with the same footprint and pins.
These notes give what the chip needs to place, feed, time and swap it. The
ports and their behaviour are in the Kampenwand-WDR interface document, and
the floorplan and budgets in the Kampenwand-WDR specification.

The figures below name the run that produced them. The current final
database of the base revision is R38's, built by make with the RTL of
release 1.3 (the clock gates for power, specification section Power) and
the flow of this commit, in the outline that 46% starting utilization of
the free area gives, the free area being measured on the floorplan itself
(specification, sections Outline and Outline from the first synthesis). The
final database of the ECO revision is E11's, the ECO on R38's database. The
pin table and the views in views/ and views/eco/ are generated from them,
and the sign-off runs of both revisions were made on them (``make
signoff-base`` at 3693d3c and ``make eco-signoff`` at d31240c, runs/,
R38's and E11's records).

Against release 1.4 this outline keeps the function, the pins' edges and
order, the port budgets, the constraints and the limits. What the chip sees
change is the outline and its notch, the pin positions, the number of
supply straps, the clock insertion delays, the power and the IR drop, the
pins' antenna areas, the views themselves, and hand-off SDCs that propagate
both clocks (section Revisions and views).


Outline
=======

The die area is a rectangle of 2,908.80 x 1,942.92 um, and its north-east
corner is a notch of 1,163.52 x 873.18 um that the statistics engine
occupies. With the origin at the block's south-west corner, the notch spans
x = 1,745.28 to 2,908.80 um and y = 1,069.74 to 1,942.92 um. The long
(south) leg is therefore 1,069.74 um tall and the west leg 1,745.28 um
wide, and the L covers 4.636 mm2 of the rectangle's 5.652 mm2. Release 1.4
had 2,969.28 x 1,980.72 um with a 1,187.52 x 892.08 um notch; this outline
gives the chip 229,746 um2 of the rectangle back (specification, section
Outline from the first synthesis). The pins keep their edges, layers
and order, and move with the smaller outline (pin table below).

The flow keeps the block's cells, wires and pins out of the notch:

* a hard placement blockage, so no cell, filler or tap is placed there,
* routing obstructions on Metal1 to TopMetal1, so no signal wire or strap
  enters it,
* no pin on either notch edge.

TopMetal2 is not used anywhere in the block and is left to the chip.

The core stands 1.44 um inside the west and east edges and 3.78 um (one
row) inside the south and north edges (flow/settings.tcl), and the macros
stand on the core's edges. The edge rows' rails, the cells' wells and
implants, the TopMetal1 straps with their vias, the supply pins and the
macro grid's Metal5 straps therefore end inside the die, and no shape of the
block reaches past its rectangle. Only the signal pins touch the die's
edges, from the inside. Abutting blocks, such as the color stage on the
south edge, meet no shape of this block on their side of the line.

The LEF abstract carries the L. Its ``SIZE`` is the rectangle, an
``OVERLAP`` polygon gives the L, and each routing layer that the block uses
is obstructed over the extent of its own shapes in the GDS
(scripts/layer_extents.py), cut into two rectangles that leave the notch
out, so the statistics engine can be placed and routed in the notch. From
the abstract that ``make handoff`` wrote from R38's database
(views/kwdr.lef; the ECO revision's is compared with it below its first
line, section Swapping revisions):

::

   OBS
     LAYER OVERLAP ;
      POLYGON  0 0 2908.8 0 2908.8 1069.74 1745.28 1069.74 1745.28 1942.92 0 1942.92 ;
     LAYER Metal1 ;
      RECT  1.44 3.56 2908.04 1069.74 ;
      RECT  1.44 1069.74 1745.28 1939.36 ;
     LAYER Metal3 ;
      RECT  0 0.735 2908.03 1069.74 ;
      RECT  0 1069.74 1745.28 1939.24 ;

Metal3 starts at x = 0 and Metal4 at y = 0 because the west and south pins
do. The supply pins are the TopMetal1 straps. In R38's abstract the straps
of the west leg run up to y = 1,939.36 um (eleven ``VSS`` straps to
1,939.77 um), and those east of x = 1,745.28 um end at y = 1,068.10 um,
below the notch. Every strap starts at y = 3.56 um, except ten ``VSS``
straps that start at 3.15 um. The easternmost ``VDD`` strap and the
Metal1 under it reach x = 2,908.04 um, 0.76 um inside the east edge.

Pin antenna areas
-----------------

Every signal pin of the abstract carries the antenna areas of the block's
own cells on its port net, so the chip's router and antenna repair count them
when they check the chip's wires to that pin. ``ANTENNAGATEAREA`` is the sum
of the gate areas of the cell inputs on the net, and ``ANTENNADIFFAREA`` the
sum of the diffusion areas of the net's driver and of any antenna diode on
it, both in um2 as the cell LEF gives them. A pin without gate or diffusion
area has no line for it. The abstract gives no area of the block's own wires
on these nets. The chip's own metal on them is the chip's to repair.

``make handoff`` reads the areas from the final database
(scripts/pin_antenna.py). R38's abstract (views/kwdr.lef) gives:

.. list-table::
   :header-rows: 1

   * - pins
     - ANTENNAGATEAREA
     - ANTENNADIFFAREA
   * - ``clk``, ``s_axis_aclk``
     - 1.4508
     -
   * - ``scan_en``
     - 0.5278
     - 12.0924
   * - ``scan_in[0]``, ``scan_in[3]``, ``scan_in[4]``
     - 0.3146
     -
   * - ``s_axis_aresetn``, ``s_axis_tdata`` bits 39, 40, 44, 46 and 47
     - 0.1807
     - 2.0154
   * - ``scan_in`` bits 1, 2, 5, 6 and 7, ``s_axis_tdata`` bits 27, 28, 31
       and 56, ``s_axis_tlast``
     - 0.1092
     -
   * - other inputs, 60 of them (``rst_n``, ``test_mode``,
       ``s_axis_tvalid``, ``s_axis_tuser`` and ``m_axis_tready`` among them)
     - 0.1807
     -
   * - ``scan_out[7:0]``
     -
     - 1.4136
   * - ``m_axis_tdata`` and the other outputs (35 pins)
     -
     - 0.7086

The diffusion area on inputs is that of the ``sg13g2_antennanp`` diodes
that the block's antenna stage placed on the port nets: one of 2.0154 um2
on ``s_axis_aresetn`` and on each of five ``s_axis_tdata`` bits, and six on
``scan_en``. The diodes that R38 adds at the SRAM pins sit on internal
nets. In R38's final database none of them is on a port net and no port
net reaches an SRAM pin directly, so they add nothing to the pins' areas.
Against R37's abstract these groups changed:

* ``scan_en`` has six diodes (12.0924 um2) instead of four (8.0616 um2),
  with the same gate area,
* ``s_axis_tdata[39]`` got a diode (2.0154 um2),
* ``s_axis_tdata`` bits 0, 16, 17, 19, 21, 23 and 30 rose from 0.1092 to
  0.1807 um2 and joined the other inputs.

The clocks, the outputs and the other groups keep R37's areas. The values
follow the build, so the abstract of each build carries its own.

Shapes at the notch lines and edges
-----------------------------------

``make outline-check`` reads the hand-off GDS and lists every layer that has
area inside the notch or outside the die's rectangle, and every label there
(scripts/check_outline.py). On R18's GDS, whose rows ran up to the notch lines,
Metal1 rails, Activ, Cont, pSD and NWell reached up to 0.24 um into the
notch, and the boundary marker covered all of it. Since d5c2c1f the rows of
the west leg end one site short of the notch line, and the GDS stage draws
the boundary marker as the L. R24's GDS still had one shape in the notch, a
0.07 um sliver of pSD at the notch's corner from the filler at the end of
the row just below it; that row also ends one site short since c4152d0.

Up to R30 the core was the die, and the edge check, run on R30's GDS,
lists 18 layers past the die: Metal1 from y = -0.22 to 1,992.28 um (the
rails of the first and last rows), Activ, Cont and pSD by 0.07 to 0.18 um,
NWell from x = -0.24 to 2,986.80 um, Metal2 to Metal5 by 0.10 to 0.31 um,
TopMetal1 from y = -0.63 to 1,992.69 um, the vias between them and the
Metal1 labels of the rails. On R31's hand-off GDS, and again on R33's and
E8's, on R34's and E9's (the own checks of ``make signoff`` at 682f5e8),
and on R37's and E10's (``make signoff-base`` at d940c72, ``make
eco-signoff`` at b205cda), and on R38's and E11's (``make signoff-base`` at
3693d3c, ``make eco-signoff`` at d31240c), the check finds no shape on
any of 35 layers outside the die or in the notch.

``make outline-check-fault`` draws a Metal2 square in the notch and a Metal1
square across the west edge, each in a copy of the GDS, and passes only if
the check reports each of them. ``make abstract-extent-fault`` moves
Metal1's extent 0.22 um past the south edge and passes only if the abstract
script stops on it.

Pins
====

Every signal pin is on the west or the south edge of the L. The north edge,
the east edge and the two notch edges have none.

============ ===== ======== =============================================================
edge         pins  layer    ports
============ ===== ======== =============================================================
west         90    Metal3   ``clk``, ``rst_n``, ``s_axis_aclk``, ``s_axis_aresetn``,
                            ``s_axis_*`` (68), ``test_mode``, ``scan_en``,
                            ``scan_in[7:0]``, ``scan_out[7:0]``, at y = 1,408.3 to
                            1,894.2 um
south        35    Metal4   ``m_axis_*``, below the drain logic column, at x = 1,805.3 to
                            2,082.7 um
============ ===== ======== =============================================================

The table below is generated from the final database by
``make pin-table RUN=R38`` (scripts/pin_table.tcl) and must not be edited by
hand. After a new final database is built, it is regenerated with that run's
name and committed.

.. include:: integration_pins.rst


Power
=====

The block has one supply pair, ``VDD`` and ``VSS``. The SRAM array supply
(``VDDARRAY!``) is joined to ``VDD`` inside. The grid uses Metal1 rails,
Metal5 straps over the SRAMs, and TopMetal1 straps that run north-south over
the L in ``VDD`` and ``VSS`` pairs at a pitch of 75.6 um. The TopMetal1
straps are the supply pins (supply table above). R38's outline has 39
``VDD`` and 38 ``VSS`` straps, as R37's had, against release 1.4's 39 of
each.

Feed points
-----------

We assume that the chip's TopMetal2 grid runs east-west over the block, with
a ``VDD`` strap every 200 um from y = 50 um and a ``VSS`` strap 100 um above
each ``VDD`` strap, and that the chip drops vias onto every block strap of the
same net that it crosses. The block's IR-drop analysis feeds the grid only at
those crossings: 326 points on ``VDD`` and 282 on ``VSS``
(signoff/kwdr_power.toml, generated from R37's floorplan database, which is
R36's, by scripts/power_sources.tcl), against 330 and 310 on release 1.4's
outline. R38's floorplan database gives the same points (``make
power-sources`` in R38's ``make signoff-base`` found the committed copy up
to date), and R38's abstract has the same TopMetal1 straps as R37's. A chip
grid with a coarser pitch, or with straps that miss the block, needs the
block's drop checked again.

IR drop
-------

The static drops of the chip and the block add, and together they must stay
within the specification's 3% per rail. We split it in halves: the block
takes 1.5% (18 mV of the 1.2 V typical supply) from the TopMetal2 crossings
down to its cells, and the chip's drop from its supply pads to those
crossings must stay within the other 1.5%. The block's sign-off
configuration holds its share by a goal on ``ir_drop_pct``.

======== ============ ========================== ==========================
rail     block share  measured, R38 (128.1 mW)   release 1.4, R34 (129.4 mW)
======== ============ ========================== ==========================
``VDD``  1.5%         0.10% (1.23 mV)            0.17% (2.04 mV)
``VSS``  1.5%         0.73% (8.81 mV)            0.55% (6.65 mV)
======== ============ ========================== ==========================

The R38 column is sign-off's ``ir`` check on R38's final database
(``make signoff-base`` at 3693d3c), fed at the 326 ``VDD`` and 282 ``VSS``
points above. It puts the worst ``VSS`` point at a repair buffer on the
west edge of the core (``fanout17997`` at 5.7, 1,167.8 um), where R37's
(``fanout16589`` at 7.2, 1,167.8 um) and R34's (``fanout16645`` at 3.3,
1,198.1 um) also lay, and the worst ``VDD`` point at a delay buffer of the
``clk`` root beside the west pins (``delaybuf_58_clk`` at 244.1,
1,429.4 um), as on R37 and R34. R37 measured 0.64% (7.66 mV) on ``VSS``
and 0.14% (1.67 mV) on ``VDD``. We did not analyse why the ``VSS`` drop is
highest at the west edge, nor why it rose from R37's. It takes 8.81 mV of
the block's 18 mV.

Release 1.2's worst point (R31, 0.95% on ``VDD``) was at output buffer 0's
capture registers, on a Metal1 rail along output buffer 0's halo edge that
had via stacks to TopMetal1 only up to x = 2,150 um, so that its 800 um
east of there were fed along the rail alone (runs/, R34's record, section
IR drop of R31 and R33). Release 1.3's gated capture registers draw less
there, which hides the weakness: a rail without vias under an SRAM halo
edge. It is in the grid script, is not fixed and is an open item.

The ECO revision (E11) adds its cells in the drain region and was not
analysed apart from its own sign-off, whose figures are in E11's record.

Power at the sustained workload
-------------------------------

The block's power at the sustained workload (sign-off's ``power`` check:
the bench's workload run for activity, the typical corner, functional mode,
both clocks at their sign-off periods) is the figure for the chip's power
budget:

======================================== ============== =====================
group                                    R37 (base)     release 1.4, R34
======================================== ============== =====================
SRAMs (16)                               61.3 mW        61.3 mW
flip-flops                               30.4 mW        30.4 mW
clock tree and clock gates               22.4 mW        24.2 mW
buffers of the repair stages             6.0 mW         6.0 mW
other logic and hold delay cells         7.6 mW         7.5 mW
total                                    127.7 mW       129.4 mW
======================================== ============== =====================

The split is ``make power-breakdown`` (scripts/power_breakdown.py) on
sign-off's per-instance table, and the total is sign-off's ``power_mw``.
R37's figures come from sign-off's ``power`` check on R37's final database
(``make signoff-base`` at d940c72), R34's from release 1.4's. The same
check on R38's final database (``make signoff-base`` at 3693d3c) gives
128.1 mW in total. ``make power-breakdown`` has not been run on it, so the
table still gives R37's split. The ECO revision's total is in E11's
record. The activity comes from a run without cell delays, so glitch power
is left out, and the SRAMs' power rests on the kit's Liberty models of
them. In scan shift every clock gate is open (``test_mode``), so shift
power is higher than this figure; it was not measured.


Clocks and port budgets
=======================

The block's constraints are flow/kwdr_func.sdc (functional mode) and
flow/kwdr_shift.sdc (scan shift). The hand-off copies (``kwdr_func.sdc``,
``kwdr_shift.sdc``) are the same constraints with both clocks propagated
without a condition, since the block is handed off with its clock trees
built. The flow's own files propagate them only once its clock-tree stage
has run. Release 1.4's hand-off copies were the flow's files unchanged, so
a chip that read them alone timed both clocks ideal.

============= =============== ========= ============= ============
mode          clock           period    setup uncert. hold uncert.
============= =============== ========= ============= ============
functional    ``clk``         8.474 ns  0.255 ns      0.05 ns
functional    ``s_axis_aclk`` 10 ns     0.30 ns       0.05 ns
shift         both            20 ns     0.60 ns       0.05 ns
============= =============== ========= ============= ============

The two clocks are asynchronous to each other, and the block synchronizes
every crossing itself. In functional mode ``test_mode`` and ``scan_en`` are
held at 0, and in shift mode at 1.

The port budgets are the same in both modes:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``
     - ``s_axis_aclk``
     - 4.5 ns, min 0
     -
   * - ``s_axis_tready``
     - ``s_axis_aclk``
     -
     - 3.4 ns, min 0
   * - ``m_axis_tready``
     - ``clk``
     - 4.5 ns, min 0
     -
   * - ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast``
     - ``clk``
     -
     - 3.4 ns, min 0
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``s_axis_aclk``
     - 4.5 ns, min 0
     - 3.4 ns, min 0
   * - ``scan_in[7:1]``, ``scan_out[7:1]``
     - ``clk``
     - 4.5 ns, min 0
     - 3.4 ns, min 0

Each delay counts from the mean arrival of its clock at the block's
registers. The chip must deliver every input within 4.5 ns of that arrival,
and its path from an output pin to its capturing register, setup included,
must fit in 3.4 ns. The SDC drives every input with an ``sg13g2_buf_4``, loads
every output with 20 fF, and applies 5% early and late derates. ``rst_n``
and ``s_axis_aresetn`` have no input delay. They are bounded to 8.474 ns from
the pin with clock latency ignored, and have no hold check.

The Liberty models of R38's database (views/) give the clock insertion delay
as a minimum and a maximum clock-tree path, the smaller and the larger of
the rising and falling values. The ``clk`` tree's spread comes from its
branch round the west bank column to banks 0 and 1 (R26 to R29's records).
No port register lies on the west branch. The tree stage delays every
early gated tree until its registers lie within 0.1 ns of the ungated mean
(section GATED TREES of flow/cts.tcl), and the repair stage gives a branch
of port registers that the extracted routes put more than 350 ps after the
mean of all registers an earlier input (five branches in R38's repair
stage, among them the output skid's registers). The port registers of
``clk`` lie within 0.360 ns of the mean arrival of all ``clk`` registers
(the limit is 0.5 ns; sign-off's ``clocks`` check on R38):

=============== ============================== ==============================
clock           slow corner                    fast corner
=============== ============================== ==============================
``clk``         2.94 to 4.46 ns                1.31 to 2.11 ns
``s_axis_aclk`` 1.32 to 1.66 ns                0.58 to 0.72 ns
=============== ============================== ==============================

Release 1.4's models (R34) gave 2.91 to 4.30 ns and 1.27 to 1.63 ns at the
slow corner (1.31 to 2.05 ns and 0.56 to 0.72 ns fast), and R37's models
gave 2.78 to 4.40 ns and 1.31 to 1.67 ns (1.24 to 2.03 ns and 0.57 to
0.73 ns fast). At the slow corner R38's ``clk`` range starts 0.16 ns later
than R37's and ends 0.06 ns later, and against release 1.4's it starts
0.03 ns later and ends 0.16 ns later. We did not analyse which of R38's
changes moved it. A chip top balanced to release 1.4's or R37's views must
be balanced again to these.


Resets
======

``rst_n`` and ``s_axis_aresetn`` are asynchronous and active low, and the chip
need not synchronize them. Both clocks must run while either reset is
asserted, because the FIFO is flushed by a handshake between the two
domains. At power-up both resets are asserted together and can be released
in any order. The outcome of each reset alone and the least pulse width are
given in the interface document, section Resets.


Scan
====

The block has full scan with eight chains, stitched by location.

========= ================ =========================================
chain     clock            ports
========= ================ =========================================
0         ``s_axis_aclk``  ``scan_in[0]``, ``scan_out[0]``
1 to 7    ``clk``          ``scan_in[7:1]``, ``scan_out[7:1]``
========= ================ =========================================

Each chain on ``clk`` ends on a flop of the input side next to the scan
pins, because its last flop drives ``scan_out`` and is held to the port skew
like every port register; chain lengths are in ``build/stitch/chains.rpt``.

During shift ``test_mode`` and ``scan_en`` are 1 and both clocks run at
20 ns. ``test_mode`` opens every clock gate and bypasses the reset
synchronizers, so the reset pins control the resets directly. The SRAMs are
not on the chains and their BIST ports are tied off inside the block, so the
chip cannot reach them for memory test.


Revisions and views
===================

The base revision is the frozen design. The ECO revision adds dark-halo
suppression (specification, section ECO revision). It changes the logic of
two drain-path stages, the group stage and the gain-select stage, in both
drain paths, and adds one flop a path on an existing clock leaf and scan
chain. Its ports, pins, outline, SRAM placement and clock tree are those of
the base revision.

Each revision's views are written from its own routed database by one make
target into its own folder:

.. list-table::
   :header-rows: 1

   * - view
     - files
     - base revision (``make handoff``, build/handoff/)
     - ECO revision (``make handoff-eco``, build/handoff_eco/)
   * - GDS
     - ``kwdr.gds``
     - the final GDS, with the SRAM layouts merged
     - differs
   * - LEF
     - ``kwdr.lef``
     - abstract of the L
     - the same below its first line (compared before a swap, below)
   * - Liberty
     - ``kwdr_slow.lib``, ``kwdr_fast.lib``
     - timing model of each corner
     - written from the ECO database
   * - netlist
     - ``kwdr.v``
     - routed netlist, SRAMs as kit macros, without filler and diode cells
     - differs
   * - SPEF
     - ``kwdr_slow.spef``, ``kwdr_fast.spef``
     - parasitics of the routed block at each corner
     - differs
   * - SDC
     - ``kwdr_func.sdc``, ``kwdr_shift.sdc``
     - the block's constraints by mode, both clocks propagated
     - the same

Each generated view names its make target and generator in its first line.
The LEF and Liberty models of both revisions are also committed, the base
revision's in views/ and the ECO revision's in views/eco/, and each sign-off
configuration's rebuilt check compares them with the ones just built. The
base revision's were written from R38's database and the ECO revision's
from E11's, the ECO on R38. E11's LEF must be the same as R38's below its
first line, and is.

The Liberty models are written from the functional SDC without its driving
cells, one corner in each session, with that corner's SPEF and propagated
clocks. A session with both corners loaded would give the fast model the
slow corner's clock-to-output and hide hold misses at the chip. The models
hold the port arcs and the clock insertion only, so the chip's flat timing
with the netlist, the SPEF and the two SDCs is the check of paths through the
block and of shift mode. The chip reads each SDC as delivered, with the
netlist and the SPEF of the same corner: ``clk`` and ``s_axis_aclk`` are
then propagated through the block's trees, and the insertion delays, the
SRAM read lead and the skews that the hold delay cells were placed for are
part of the analysis. ``make handoff-sdc-check`` reads each copy alone with
the netlist in OpenSTA and fails on an ideal clock. Note that both SDCs
source the sign-off tool's ``sdc.tcl`` for the mean clock arrival.

Swapping revisions
------------------

The two revisions have the same footprint, pins and obstructions, so the
chip's floorplan, pin access and routing over the block stay as they are
when one replaces the other. To swap, the chip top exchanges the Liberty
models of both corners, the netlist, the GDS and the SPEF files, and keeps
the LEF and the SDCs. It then repeats its timing run and its GDS merge, DRC
and LVS. Before a swap, the two abstracts can be compared below their first
line:

::

   diff <(tail -n +2 build/handoff/kwdr.lef) <(tail -n +2 build/handoff_eco/kwdr.lef)
