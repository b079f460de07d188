========================
Kampenwand-WDR interface
========================

The block has an input AXI4-Stream on the bus clock ``s_axis_aclk`` and an
output AXI4-Stream on the core clock ``clk``, each with its own asynchronous
reset, and static test controls with eight scan chains. The input stream
carries tile packets and configuration packets, and the output stream carries
one gain packet for every tile packet. Neither stream has ``tkeep``,
``tstrb``, ``tid`` or ``tdest``, so every byte of a beat is valid. The
arithmetic from samples to gains is given in the Kampenwand-WDR
specification, section Arithmetic.


Ports
=====

=================== ==== ===== ================== ===== ============================================
port                dir  width clock              edge  meaning
=================== ==== ===== ================== ===== ============================================
``clk``             in   1                        west  core clock, 8.474 ns
``rst_n``           in   1     asynchronous       west  core reset, active low
``s_axis_aclk``     in   1                        west  bus clock, 10 ns, asynchronous to ``clk``
``s_axis_aresetn``  in   1     asynchronous       west  bus reset, active low
``s_axis_tvalid``   in   1     ``s_axis_aclk``    west  input beat valid
``s_axis_tready``   out  1     ``s_axis_aclk``    west  input beat taken, driven from a register
``s_axis_tdata``    in   64    ``s_axis_aclk``    west  four samples, or one configuration write
``s_axis_tuser``    in   1     ``s_axis_aclk``    west  1 on a configuration beat, 0 on a tile beat
``s_axis_tlast``    in   1     ``s_axis_aclk``    west  last beat of a packet
``m_axis_tvalid``   out  1     ``clk``            south output beat valid, AND of two registers
``m_axis_tready``   in   1     ``clk``            south output beat taken
``m_axis_tdata``    out  32    ``clk``            south gains of two pixels, even column in [15:0]
``m_axis_tlast``    out  1     ``clk``            south last beat of an output packet
``test_mode``       in   1     static             west  1 in scan
``scan_en``         in   1     static             west  1 while shifting
``scan_in``         in   8     per chain          west  chain 0 on ``s_axis_aclk``, 1 to 7 on ``clk``
``scan_out``        out  8     per chain          west  chain outputs
=================== ==== ===== ================== ===== ============================================

The inputs on a stream clock are budgeted at 4.5 ns of external delay and the
outputs at 3.4 ns. In functional use ``test_mode`` and ``scan_en`` are 0.
Function holds for any two clock periods at or above the nominal ones.
Throughput, latencies and the bus-reset window are given at the nominal clocks.
``m_axis_tvalid`` is the output queue's valid register ANDed with the core's
output-enable register (section Resets).


Input stream
============

A packet ends with the beat that has ``s_axis_tlast``, and the next beat starts
a new packet. The first beat's ``s_axis_tuser`` decides the kind: 0 starts a
tile packet, 1 a configuration packet.

Tile packet
-----------

A tile packet is exactly 1,024 beats with ``s_axis_tuser`` 0, in raster order,
four 16-bit samples a beat, with ``s_axis_tlast`` on beat 1,023 only.

============== ==================================================
item           value
============== ==================================================
beat n         row n div 16, columns 4*(n mod 16) to 4*(n mod 16)+3
sample         column 4m+j in ``s_axis_tdata[16j+15:16j]``
tile           64x64, the 48x48 interior is rows and columns 8 to 55
============== ==================================================

Configuration packet
--------------------

A configuration packet is one or more beats with ``s_axis_tuser`` 1 and
``s_axis_tlast`` on its last beat. Each beat writes one register: the address
is ``s_axis_tdata[63:48]`` and the data ``s_axis_tdata[31:0]``. Bits [47:32]
are ignored.


Output stream
=============

Every tile packet produces exactly one output packet, in the order of the
input stream. The exceptions are a tile cut by a reset (section Resets) and a
tile discarded as the rest of an earlier broken packet (section Framing
errors). A configuration packet produces none. An output
packet is 1,152 beats over the interior in raster order, with
``m_axis_tlast`` on beat 1,151.

============== ==================================================
item           value
============== ==================================================
beat k         row 8 + k div 24
[15:0]         gain of column 8 + 2*(k mod 24)
[31:16]        gain of column 9 + 2*(k mod 24)
gain           16 bits unsigned, 4.12, 16'h1000 is unity
============== ==================================================

While ``m_axis_tready`` is high the block sends one beat a cycle without gaps
inside a packet.


Register map
============

The registers are written only by configuration beats and cannot be read.
Unlisted addresses are ignored, and so are data bits above a field's width.
Beats are applied in stream order, so the last write to an address wins.

================ ============= ================================ ===== ===========================================
address          register      field                            width reset value
================ ============= ================================ ===== ===========================================
0x0000 + 16p + i ``W_p[i]``    weight of pass p+1 (p = 0        10    1000, 900, 800, 700, 600, 500, 400, 300,
                               rightward, 1 leftward, 2 down, 3       220, 160, 110, 70, 40, 20, 10, 0 for
                               up), index i (0..15)                   i = 0..15, the same for every pass
0x0040 + p       ``shift_p``   step shift of pass p+1 (p = 0    4     3
                               rightward, 1 leftward, 2 down, 3
                               up)
0x0080 + k       ``K[k]``      curve knot k (0..32), 4.11       15    8192 + 640k
0x00C0 + j       ``N[j]``      noise threshold j (0..15), 4.11  12    64
0x00D0           ``gain_low``  detail gain below the            10    128
                               threshold, 2.8
0x00D1           ``gain_high`` detail gain at or above the      10    320
                               threshold, 2.8
================ ============= ================================ ===== ===========================================

A full rewrite is 119 beats (64 weights, 4 shifts, 33 knots, 16 thresholds, 2
gains). The reset curve maps base B to about 4.0 + 0.625 B in log2 units, and
the reset gains are 0.5 and 1.25.


Configuration timing
--------------------

A configuration packet takes effect from the tile packet that follows it in
the stream. Its first beat waits at the head of the FIFO until every earlier
tile has left the drain, that is until the last beat of the last earlier
output packet has been taken on ``m_axis``. The beats are then applied as they
are taken, one register a beat.

While the packet waits, the FIFO fills and ``s_axis_tready`` falls, and the
tile behind the packet can only load after it. A packet between two tiles
therefore delays the later tile's output by the drain of the earlier tile
(about 1,152 cycles) plus the load of the later tile (1,208 cycles for 1,024
beats at 100 MHz), plus about 1.2 cycles for each configuration beat: about
2,400 ``clk`` cycles for a short packet and 2,500 for a full one. Sent once a
frame of 1,280 tiles, a packet costs under 0.1% of the frame time.


Latencies
=========

Cycle counts are ``clk`` cycles unless marked. The bench column names the
testbench run that measures or checks a bound. The other bounds hold by
design and are not measured.

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - what
     - bound
     - bench
   * - tile interval, back-to-back tile packets at the full bus rate,
       ``m_axis_tready`` high
     - at most 2,176 cycles a tile
     - ``test=workload``, printed as ``FIGURE cycles_per_tile``
   * - output packet with ``m_axis_tready`` high
     - 1,152 beats in 1,152 cycles
     - not measured
   * - last input beat of a tile taken to its first output beat, idle
       block, ``m_axis_tready`` high
     - at most 2,400 cycles
     - not measured
   * - output stall that costs no throughput
     - about 500 cycles a tile
     - not measured
   * - configuration packet between two tiles
     - about 2,400 cycles for a short packet, 2,500 for a full one (section
       Configuration timing)
     - not measured
   * - ``s_axis_tready`` low after ``s_axis_aresetn`` falls
     - at once (asynchronous)
     - ``test=bus_reset``
   * - ``s_axis_tready`` low after ``rst_n`` falls
     - low after the 3rd ``s_axis_aclk`` edge, the 4th if a synchronizer
       resolves late. Beats can be taken up to that edge.
     - ``test=core_reset`` checks the 3rd edge
   * - ``m_axis_tvalid`` low after ``rst_n`` falls
     - at once (asynchronous), and low until one ``clk`` edge after the core
       logic has left reset
     - ``test=core_reset``
   * - core logic leaves reset after ``rst_n`` rises, core in reset by then
     - at the 4th ``clk`` edge (5th late), ``m_axis_tvalid`` enabled from
       the 5th (6th late)
     - not measured
   * - ``s_axis_tready`` high after ``s_axis_aresetn`` rises, bus reset
       alone
     - sampled high at the 13th to 20th ``s_axis_aclk`` edge, 13th to 15th
       in RTL simulation
     - ``test=bus_reset`` checks 13 to 16
   * - ``s_axis_tready`` high after a core reset alone
     - by the later of the 16th ``s_axis_aclk`` edge after ``rst_n`` rises
       and the 20th after it falls (12th and 15th in RTL simulation)
     - ``test=core_reset`` checks 16 and 20
   * - ``s_axis_tready`` high after both resets overlapped
     - by the later of the 26th ``s_axis_aclk`` edge after
       ``s_axis_aresetn`` rises and the 16th after ``rst_n`` rises (20th
       and 12th in RTL simulation)
     - ``test=core_reset`` checks 26 and 16
   * - ``s_axis_tready`` high after a reset that falls before
       ``s_axis_tready`` has risen after an earlier one
     - a core reset as alone. A bus reset by the 26th ``s_axis_aclk`` edge
       after ``s_axis_aresetn`` rises (20th in RTL simulation)
     - not measured
   * - configuration packets of any length, core idle
     - taken at the full bus rate, ``s_axis_tready`` stays high
     - ``test=config`` (119 one-beat packets)

A tile rejected for framing takes the same time as an accepted one.

The reset bounds follow from the handshake in the specification, section
Resets, at the nominal clocks. Each crossing takes two edges of the receiving
clock in RTL simulation and can take three in silicon, which gives the upper
figures. The edge that samples ``s_axis_tready`` high is counted.


Ordering and shared resources
=============================

Where two requests can meet on one address or resource, the outcome is fixed
as follows. Assertions check the rules on the memories in every bench run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - where requests meet
     - outcome
   * - tile bank, read port and write port
     - Never one address in one cycle, by schedule. Within a pass all lanes
       stand on one column or row and a sample is read before it is
       written. Across passes a sample is read at least one cycle after the
       pass before wrote it. Pass 1 of a tile starts only after pass 4 of
       the tile before has issued its last bank read.
   * - input buffers, writer and pass 1
     - Handed over by ownership, never by a time window. The writer writes
       only while the buffers are free. The filter takes them when the tile
       is loaded (section Framing errors), accepted or rejected, and frees
       them after pass 1 has issued its last read.
   * - output buffers, pass 4 and drain
     - Handed over by ownership. Pass 4 starts only while the buffers are
       free. The drain takes them when pass 4 has written its last word and
       frees them after both drain paths have issued their last read.
   * - output buffers, drain path 0 and drain path 1
     - Never meet. Path 0 reads only buffers 0 and 1, path 1 only buffers 2
       and 3.
   * - configuration registers, configuration writes and tiles in flight
     - A configuration packet waits until every earlier tile has left the
       drain, so a tile never sees a change and a packet acts from the next
       tile on.
   * - one register, two writes
     - Stream order, the later write wins.
   * - FIFO entry, bus-side write and core-side read
     - The core reads only entries whose write has crossed to it, and never
       while the bus side is flushing.
   * - output backpressure and the pipeline
     - The stall runs back through the drain, pass 4, pass 1 and the writer
       to the FIFO and ``s_axis_tready``. No beat is lost or reordered.
   * - the two resets
     - Order free. Either can be asserted or released first, and the block
       orders its own entry and exit (section Resets).


Framing errors
==============

The core checks every packet as it is taken from the FIFO. A beat with
``s_axis_tuser`` 1 is never written as a sample. A tile packet that is
rejected still takes its place in the order: it produces one normal 1,152-beat
output packet whose every beat is ``32'h1000_1000`` (unity gains), so later
gains stay with their tiles.

A tile is loaded when the core takes the beat that decides it: beat 1,023,
the beat with ``s_axis_tlast`` if that comes first, or the first beat with
``s_axis_tuser`` 1. From then on the tile owns the filter and gets its output
packet, accepted or rejected, even while the rest of its packet is still
being discarded. "Loaded" has this meaning throughout.

.. list-table::
   :header-rows: 1
   :widths: 30 34 14 22

   * - case
     - beats
     - loaded at
     - outcome
   * - tile packet with ``s_axis_tlast`` on beat 1,023
     - all written
     - beat 1,023
     - accepted, normal output packet
   * - short tile, ``s_axis_tlast`` on beat n < 1,023
     - beats 0 to n written
     - beat n
     - rejected, unity packet
   * - long tile, no ``s_axis_tlast`` on beat 1,023
     - beats 0 to 1,023 written, the rest up to and including the next
       ``s_axis_tlast`` discarded
     - beat 1,023
     - rejected, unity packet
   * - ``s_axis_tuser`` 1 on beat n of a tile packet
     - beats before n written, beat n and the rest up to and including the
       next ``s_axis_tlast`` discarded
     - beat n
     - rejected, unity packet
   * - ``s_axis_tuser`` 0 on a beat of a configuration packet before its
       ``s_axis_tlast``
     - beats before it applied and kept, that beat and the rest up to and
       including the next ``s_axis_tlast`` discarded
     -
     - no output, the packet ends at its last good beat
   * - ``s_axis_tuser`` 0 on the last beat of a configuration packet, with
       ``s_axis_tlast``
     - beats before it applied, that beat dropped, the next beat starts a
       new packet
     -
     - no output

The discard cannot tell a stray beat from the start of a real packet, so a
lost ``s_axis_tlast`` also costs the packet behind it:

* A tile sent without ``s_axis_tlast`` and followed by a second tile is
  rejected at beat 1,023, and the second tile is discarded up to its own
  ``s_axis_tlast``. The two give one unity packet.
* A short tile without ``s_axis_tlast`` followed by a configuration packet is
  rejected at the first configuration beat, and the configuration packet is
  discarded. The tile gives one unity packet and no register changes.
* A short tile without ``s_axis_tlast`` followed by a tile is counted on as
  one packet across the boundary. The pair gives one output packet, a unity
  packet unless the combined count happens to end with ``s_axis_tlast`` on
  beat 1,023.
* A configuration packet without ``s_axis_tlast`` followed by a tile is
  broken by the tile's first beat, and the tile is discarded up to its
  ``s_axis_tlast`` with no output packet.


Resets
======

Both resets are active low. ``s_axis_aresetn`` resets the bus side
asynchronously. ``rst_n`` asynchronously stops the core's FIFO reads and
gates ``m_axis_tvalid``, and the core logic then enters reset in order
behind the bus side. At power-up both are asserted together. Either can be
asserted or released first, and the block orders its own entry and exit.

The pins must meet two requirements:

* Each reset must stay low for at least 1 ns. The slow-corner Liberty of the
  PDK gives the ``RESET_B`` minimum pulse width of the ``sg13g2_dfrbp`` and
  ``sg13g2_sdfrbp`` cells as 0.17 to 0.20 ns at the fastest input transition
  and 0.85 ns at a transition of 0.52 ns. Each pin loads only the two flops
  of its reset synchronizer, so 1 ns covers a transition of up to about
  0.6 ns. A shorter pulse can leave a synchronizer half set.
* Both clocks must run from the fall of either reset until ``s_axis_tready``
  has risen again. The ordered core reset and the FIFO flush are handshakes
  between the two domains, and the core logic does not enter reset until
  ``s_axis_aclk`` has carried the request across.

Outside a reset either clock may stop at any time. The block resumes where it
stopped and loses nothing.

No port takes a transfer while the logic behind it is in reset:

* ``s_axis_tready`` is 0 while ``s_axis_aresetn`` is low. After ``rst_n``
  falls it goes low at the 3rd ``s_axis_aclk`` edge (4th if a synchronizer
  resolves late), and the core logic enters reset only after that. Beats
  taken in those edges are discarded with the FIFO. ``s_axis_tready`` stays
  low until the flush that follows either reset is done.
* ``m_axis_tvalid`` is 0 from the fall of ``rst_n`` until one ``clk`` edge
  after the core logic has left reset. The core logic stays in reset until
  ``rst_n`` is released, however short the pulse. The bus side acknowledges
  a core reset while it is in its own reset too, so an overlapping bus reset
  does not hold up the core's entry.

The latencies are in section Latencies, and the handshake is in the
specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - bus reset alone (``s_axis_aresetn``)
     - core reset alone (``rst_n``)
   * - ``s_axis_tready``
     - low at once, high again after release and the flush
     - low at the 3rd ``s_axis_aclk`` edge, high again after the core has
       left reset and the flush is done
   * - beats in the FIFO
     - up to 3 beats that the core takes before it sees the halt are used,
       the rest are discarded
     - discarded, including beats taken before ``s_axis_tready`` fell
   * - tile packet partly written
     - dropped, no output packet
     - dropped, no output packet
   * - tiles already loaded, or in the filter or drain
     - complete, their output packets follow
     - lost, no output packets
   * - output stream
     - not affected
     - ``m_axis_tvalid`` low at once. Beats that the drain produces before
       the core logic enters reset are not presented and are lost, so a
       packet in flight ends without ``m_axis_tlast``.
   * - configuration
     - kept, beats already applied stay applied
     - back to the reset values
   * - core-side packet and discard state
     - cleared, the first beat after the reset starts a new packet
     - cleared
   * - bus-side in-packet bit
     - cleared
     - kept. If the reset cut a packet, the bus side takes and discards the
       beats after it up to and including the next ``s_axis_tlast``.

A tile rejected at beat 1,023 or at a beat with ``s_axis_tuser`` 1 is
already loaded while the rest of its packet is discarded, so a bus reset
during the discard keeps its unity packet and ends the discard.

A bus reset races the beats already in the FIFO, so the outcome for a tile
whose last beat was taken just before it depends on the phase of ``clk``.
Let edge T be the ``s_axis_aclk`` edge that takes the tile's last beat, with
no other beat of the tile left in the FIFO:

* If ``s_axis_aresetn`` falls before edge T+2, the tile is not loaded and
  gives no output packet.
* If it falls after edge T+6, the tile is loaded and its output packet
  follows.
* In between, either outcome is allowed.

A configuration beat taken at edge T while no tile is in the core follows the
same window: it is applied if ``s_axis_aresetn`` falls after T+6, and not
applied if it falls before T+2.

The window moves one ``clk`` cycle later for each beat of the tile that is
still in the FIFO at edge T. The DMA may present a beat in the first cycle
after either reset ends. It is taken once ``s_axis_tready`` rises.

After a core reset the color stage receives a packet cut short, followed by
the packet of the first tile taken after the reset. It must drop the cut
packet, for example by being reset with the core.


Revisions
=========

The block ships in two revisions, base and ECO, with the same ports, packet
formats, register map, latencies and reset behaviour. They differ only in the
gains of some pixels. The ECO revision adds dark-halo suppression: where the
detail D is negative and the base lies in the curve's top 8 of 32 segments
(s >= 24), the detail gain is halved with truncation (specification, section
ECO revision).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - base revision
     - ECO revision
   * - detail gain where D < 0 and s >= 24
     - ``gain_low`` or ``gain_high`` by the noise threshold
     - the same gain shifted right by one bit
   * - detail gain elsewhere
     - ``gain_low`` or ``gain_high`` by the noise threshold
     - the same
   * - tile rejected for framing
     - unity gains
     - unity gains
   * - ports, registers, configuration timing, latencies
     - as in this document
     - the same

No configuration field switches the change, and neither revision has an
identification or revision register. The registers cannot be read and the
requirements define no ID value, so nothing at the ports tells the revisions
apart. The chip top chooses a revision by the views it instantiates. Both
are handed over as complete sets of views under the one module name ``kwdr``,
with the same outline, pins and abstract (integration notes, section Views),
and the GDS, netlist, Liberty and SPEF of the set that the chip reads fix the
revision. A chip-level test that must confirm the revision can compare gains:
under the reset configuration the dark-halo tile of the test cases (tile h0)
gives 271 of its 1,152 output beats differently in the two revisions, while a
flat tile gives none.
