============================
Kampenwand-WDR specification
============================

Kampenwand-WDR (block ``kwdr``) is the wide-dynamic-range local tone-mapping
engine of the camera ISP. It takes 64x64 tiles of 16-bit linear luma, a 48x48
interior with an 8-pixel apron, from the DMA on a 64-bit AXI4-Stream. It turns
the samples into log2 luma, smooths the log luma with an edge-aware recursive
filter in four passes, compresses the smoothed base by a 33-knot curve, puts
the detail back with a noise-dependent gain and sends one 16-bit linear gain
for every interior pixel to the color stage on a 32-bit AXI4-Stream.
Configuration packets ride the input stream and take effect between tiles.

The block is one flat level on IHP SG13G2, closed at 118 MHz at the slow
corner, with about 32,000 standard cells and 16 SRAM macros in an L-shaped
outline. We keep it flat because the crossbars join every lane to every tile
bank, and a hardened lane would cut exactly the wires that need flat
placement. The ports, packet formats, register map, framing errors and reset
behaviour are specified in the Kampenwand-WDR interface document.

RTL freeze
----------

The RTL is frozen at commit fcda638 (``rtl/`` and ``design.json``; the bench
in ``tb/`` is unchanged since). Placement, global routing and the clock trees
of R12 met the slow corner's setup with ideal and then propagated clocks and
called for no RTL change, and the bench, coverage and mutants passed on it.
From here on an RTL change needs a reason from a report, a review finding or
a failing test, written in its commit.

One change has been made since, for a review finding: the base revision kept
two registers in each drain path's group stage (``group_noise_index``, four
flops in all) that no logic of the revision read, held by a keep attribute
for the ECO. Every cell of the base revision now serves its function. The ECO
revision adds its own flops, which join existing clock leaves and scan chains
(section ECO revision); what the base revision keeps for the ECO is room:
free clock sinks, free loads and density near the gain-select stage.


Data flow
=========

A tile moves through the block in this order:

#. The input stage takes the beats from the bus clock domain through an
   asynchronous FIFO, converts the four samples of each beat to 12-bit log
   luma and writes them into four input buffers.
#. Pass 1 (rightward) reads the input buffers and writes the 64x64 tile into
   eight tile banks, one word per sample holding its log luma and its working
   base.
#. Passes 2 (leftward) and 3 (down) read the tile banks and write the base
   back in place.
#. Pass 4 (up) reads the tile banks and writes the interior's base and log
   luma into four output buffers.
#. Two drain paths read the output buffers, one pixel a cycle each, and emit
   one output beat (two pixel gains) a cycle.

Every buffer group holds exactly one tile and is handed from its writer to its
reader by ownership, never by a time window:

* The input stage writes the input buffers only after pass 1 has issued its
  last read of the tile before, and pass 1 starts only on a complete tile.
* Pass 1 of tile N+1 starts only after pass 4 of tile N has issued its last
  tile-bank read, because pass 1 overwrites those words.
* Pass 4 of tile N+1 starts only after both drain paths have issued their last
  output-buffer read of tile N, and the drain starts only on a complete tile.

Backpressure therefore runs back in order. The drain stalls on
``m_axis_tready``, pass 4 waits, pass 1 of the next tile waits, the writer
stops, the FIFO fills and ``s_axis_tready`` falls.


Tile schedule
-------------

Each pass has four rounds (k = 0..3) of 128 cycles. In round k of a horizontal
pass, lane l handles rows 16k+l and 16k+l+8 and alternates between them on
successive cycles, walking columns 0 to 63 (rightward) or 63 to 0 (leftward).
In a vertical pass lane l handles columns 16k+l and 16k+l+8 and walks rows 0
to 63 (down) or 63 to 0 (up). Each row or column therefore gets one new sample
every two cycles, which is the two-cycle budget of the recursion loop.

==== =========== ============== ================================= ======
pass direction   reads          writes                            cycles
==== =========== ============== ================================= ======
1    rightward   input buffers  tile banks                        512
2    leftward    tile banks     tile banks                        512
3    down        tile banks     tile banks                        512
4    up          tile banks     output buffers (interior only)    512
==== =========== ============== ================================= ======

The passes run back to back. A pass may start while the pass before is still
writing, because its first reads are of words written early in the pass
before (pass 2 starts on rows 0 to 15, which pass 1 wrote in its first round).
A pass change therefore costs only the lane pipeline, and we aim for about 20
cycles per change. The budget for pipeline fill, the three pass changes and
the tile change is 128 cycles, so a tile takes

   4 x 512 + 128 = 2,176 cycles

in steady state with eight lanes.

The lane count follows from the schedule. The 32 row pairs of a tile are
shared out in whole rounds, so fewer lanes add whole rounds:

===== ====== ================ ====================
lanes rounds cycles per tile  share of the frame time
===== ====== ================ ====================
8     4      2,176            71%
7     5      2,688            87%
6     6      3,200            104%
===== ====== ================ ====================

Only eight lanes meet the 2,176-cycle exit criterion, so ``LANES`` is 8. The
estimate of about 2,850 cycles for six lanes in the requirements assumes
fractional rounds, which this schedule does not have.


Throughput
----------

A 1920x1536 frame is 40 x 32 = 1,280 tiles of 48x48 interior pixels. At 30
frames a second the engine must take 38,400 tiles a second. The core clock of
8.474 ns (118.0 MHz) gives 3,073 cycles per tile, so 2,176 cycles use 71% of
the time and leave 897 cycles (29%) of margin.

The two streams have room of their own:

* Input. A tile is 1,024 beats, 10.24 us at 100 MHz, which is 1,208 core
  cycles. The writer owns the input buffers for about 1,660 of the 2,176
  cycles (all but pass 1). The frame needs 39.3 million beats a second, 39% of
  the bus.
* Output. A tile is 1,152 beats at one beat a cycle. The drain owns the output
  buffers for about 1,660 cycles (all but pass 4), so the color stage can stall
  the output for up to about 500 cycles a tile without costing throughput.

A configuration packet between tiles costs about 2,400 cycles (interface
document, section Configuration timing). Sent once a frame, it costs under
0.1% of the frame time, and the throughput figure is measured over tiles with
no packet between them.


Units
=====

================ ==================== ==================================================
unit             module               contents
================ ==================== ==================================================
reset control    ``kwdr_reset_ctrl``  reset synchronizers, cross-domain reset requests,
                                      FIFO flush handshake
input stage      ``kwdr_input``       bus-side port and in-packet bit, FIFO with entry
                                      clock gates, core-side
                                      parser, four log2 converters, input-buffer writer
configuration    ``kwdr_config``      configuration registers, single copies, two
                                      clock gates
filter           ``kwdr_filter``      input buffers and their read side, sequencer,
                                      eight lanes, read and write crossbars, eight tile
                                      banks, lane clock gates
drain            ``kwdr_drain``       output buffers, two drain paths with their exp2
                                      units, output queue, output port
================ ==================== ==================================================

The top module ``kwdr`` only wires these together. SRAMs, clock gates and
synchronizers are used only through the wrappers ``kwdr_sram_1p_512x32``, ``kwdr_sram_2p_512x32``, ``kwdr_sram_1p_512x64``,
``kwdr_clock_gate``, ``kwdr_sync`` and ``kwdr_reset_sync``. Every SRAM read
datum goes first into the wrapper's capture register. Every input port goes
first into a register of the unit that owns it, with no logic before it except
the stream handshake enables, and every output port is driven from a register.
The one exception is ``m_axis_tvalid``, the AND of the output queue's valid
register and the output-enable register of the reset control.


Input stage
-----------

The bus side keeps an in-packet bit and writes each accepted beat (64 data
bits, tuser, tlast) into a 16-entry FIFO of flops with Gray-coded pointers.
Each entry has its own clock gate, open only in the ``s_axis_aclk`` cycle
that writes the entry.
The core side pops the FIFO, checks the framing (interface document, section
Framing errors) and routes tile beats to the writer and configuration beats to
``kwdr_config``.

Four log2 converters turn the four samples of a beat into log luma in one
pipelined path. The writer stores one beat a cycle as four 12-bit values in
four different input buffers (section Memories). It writes a tile's beats as
they are popped, so the first beat of a tile waits at the FIFO head until the
input buffers are free. When a tile is loaded (interface document, section
Framing errors), accepted or rejected, the writer pulses ``tile_loaded`` with
``tile_reject``, five ``clk`` edges after the parser took the deciding beat.
It pulses nothing while the core is flushing.


Filter lanes
------------

Each of the eight lanes runs the recursion of section Arithmetic on the 15-bit
base. A lane computes the weight index from the log-luma step to the previous
sample along the pass, looks up the pass's weight table and closes the
recursion loop in two cycles (section Recursion loop). A lane is clock-gated
while no pass is running.

Pass 1 reads four input-buffer words a cycle. Each word holds the samples of
rows r and r+8 at one column, so it serves a lane for two cycles. Lanes 0 to 3
read one cycle ahead of lanes 4 to 7 and hold their word one cycle longer, so
all eight lanes stay aligned on one column and keep the bank rotation.


Crossbars
---------

Sample (r, c) lives in tile bank (r + c) mod 8. In every cycle all lanes stand
at the same column (horizontal passes) or row (vertical passes), so lane l
meets bank (l + c) mod 8 or (l + r) mod 8. The eight lanes always hit eight
different banks, and the select of both 8x8 crossbars is one rotation shared
by all lanes. Each lane slice of the read crossbar, each bank slice of the
write crossbar and each lane's input-buffer select registers its own one-hot
copy of that rotation a cycle ahead of the data, so no schedule register
drives the whole bank area. Bank addresses are formed at each bank from the sequencer's
counters and the bank's own index, so no address crosses a crossbar. Only the
27 used bits of a bank word (12-bit log luma, 15-bit base) cross.

Both crossbars are registered at both ends: the read crossbar at each bank's
read data (the wrapper's capture register) and at each lane's input, the write
crossbar at each lane's write data and at each bank's input.


Output writer and drain paths
-----------------------------

Pass 4 writes eight interior pixels a cycle as four 64-bit words into the four
output buffers. Each word holds pixels (r, c) and (r, c+2) of one column
parity, so drain path 0 (even columns) reads only buffers 0 and 1 and drain
path 1 (odd columns) only buffers 2 and 3. Each path reads one word every two
cycles, alternating between its two buffers, and handles one pixel a cycle:
detail, curve, noise threshold and detail gain, output log luma and exp2. The
two paths run in lockstep, and their pixels of one cycle form one output beat.
The drain paths are clock-gated while no tile is in them.

The paths have no stall. Their pipeline (issue, access, capture, pick, group,
gain select, product, scale, sum, exp2 lookup, interpolate, shift) runs
whenever its clock runs, and the beats enter a 16-entry output queue. Only the
read issue waits: it counts the beats in flight and in the queue and issues a
word only while the count is at most 14, so the queue never overflows, and a
full-rate stream needs no more than 13 beats in flight. Each queue entry has
its own clock gate, open only in the cycle that writes the entry. ``m_axis_tready``
drives only the queue's head and read side, and the head registers drive
``m_axis_tvalid``, ``m_axis_tdata`` and ``m_axis_tlast``. The first beat of a
tile leaves 14 cycles after ``tile_done``.

The knot and noise tables reach the drain once, in the shared lookup
``kwdr_drain_lookup``, which sits with the drain paths in the drain column
west of the output buffers. Each path's pick stage registers the segment s as a 32-bit one-hot
and the noise index j as an 8-bit one-hot of j[3] and j[1:0], and sends both
with j[2] to the lookup. The lookup selects K[s], K[s+1] and N[j] for both
paths and registers them as the paths' group stage, so the pipeline depth and
the results are those of a path that holds its own tables. Each path exchanges
83 wires with the lookup, where it used to take all 687 table bits:

======================= ====== ========== =====================================
signal                  bits   direction  contents
======================= ====== ========== =====================================
``lookup_segment``      32     to lookup  one-hot of s, pick stage
``lookup_noise_select`` 8      to lookup  one-hot of j[3] and j[1:0], pick stage
``lookup_noise_half``   1      to lookup  j[2], pick stage
``knot_low``            15     to path    K[s], group stage
``knot_high``           15     to path    K[s+1], group stage
``noise_threshold``     12     to path    N[j], group stage
======================= ====== ========== =====================================

The lookup's registers take the free clock ``clk`` and need no gate of their
own. While a pixel is in a path, the path's clock runs on every edge, so the
pixel enters and leaves the group stage on the same edges as it would with
the registers on the path clock. The extra loads while a path is gated fall
where its group stage holds no valid pixel.

After synthesis without wires at the slow corner, the group stage has about
1.6 ns of logic and the gain-select stage about 3.1 ns, in the subtraction
``K[s+1] - K[s]``. Each of the two stages may cross the drain column once, and the
rest of the 8.474 ns period is left for that wire.

The gain-select stage compares abs(D) with N[j] and registers the chosen
detail gain (``select_gain``) one stage before the detail multiply. The
detail's sign (``group_detail[15]``) is a register of the group stage. The
ECO revision adds one flag flop a path in the group stage (section ECO
revision). The base revision has none that only the ECO would read.


Sequencer and configuration
---------------------------

The sequencer runs the tile schedule, the pass and round counters, the
crossbar rotation, the bank addresses and the lane clock-gate enables. It
starts pass 1 when the input buffers hold a tile that is not yet read and the
previous tile's pass 4 has issued its last tile-bank read, and starts pass 4
only while the output buffers are free. It releases the input buffers
(``ibuf_free``) after pass 1's last input-buffer read and pulses
``tile_done`` after pass 4's last output-buffer write, carrying the tile's
reject flag to the drain.

The configuration registers (weight tables, shifts, knots, noise table, detail
gains) are single copies without shadows. They hold their value between
configuration packets, so they are clocked through two clock gates that open
only in the cycle of a configuration write (section Clock structure). A configuration packet's first beat
waits at the FIFO head until the whole core is idle, so every tile sees one
configuration from start to end. Shadow copies (about 1,500 flops) would save
the configuration cost but are not built.


Recursion loop
==============

The recursion ``y = x + ((y_prev - x) * w + 512) >>> 10`` has a 16-bit
subtract, a 16x10 multiply and a rounded add between one output and the next.
It cannot close in one 8.474 ns period, so each lane alternates two rows (or
columns) and the loop gets two cycles per sample. The lane computes the
equivalent form

``y = (x * (1024 - w) + 512 + y_prev * w) >>> 10``

which is exact, since ``x * 1024 + (y_prev - x) * w`` equals
``x * (1024 - w) + y_prev * w`` and ``x * 1024`` is a multiple of 1024. The
first term does not depend on ``y_prev``, so the subtract leaves the loop:

* Ahead of the loop, and outside it, the lane forms the step, the index, the
  weight ``w`` and the sum ``x * (1024 - w) + 512`` reduced to two
  carry-save rows. These depend only on the input samples.
* Stage A adds the ten partial products of ``y_prev * w`` to those two rows
  and reduces them to two rows in five carry-save levels.
* Stage B is one 25-bit carry-propagate adder that loads the ``y`` register
  with bits 24 to 10 of the sum.

The loop is cut by two registers, the carry-save register and the ``y``
register. In
any cycle one of the two rows is in stage A and the other in stage B, so
``y_prev`` of a row is the ``y`` register two cycles later. For the first
sample of a row the ``y`` register loads ``x``. The two loop registers and
their logic are placed together in each lane, because the loop has no slack
for a wire across a channel.


Memories
========

Every macro sits behind a wrapper that ties the BIST pins off, ``A_DLY`` and
``B_DLY`` to 1 and the unused masks to 1. A read presented in cycle t is
usable by logic in cycle t+2 and held in the capture register until the next
read. The capture register has its own clock gate, enabled by the
wrapper's registered read flag, so it is clocked only in the cycle that
captures a read. A 1P buffer does one access a cycle, and a 2P bank never
reads and writes one address in the same cycle (interface document, section
Ordering and shared resources).

============== ================================= ===== ============== ===============
group          macro                             count size (um)      use
============== ================================= ===== ============== ===============
input buffers  RM_IHPSG13_1P_512x32_c2_bm_bist   4     416.64x191.34  one tile, 512 words
tile banks     RM_IHPSG13_2P_512x32_c2_bm_bist   8     685.49x219.77  one tile, 512 words, A reads, B writes
output buffers RM_IHPSG13_1P_512x64_c2_bm_bist   4     784.48x191.34  one interior, 288 words
============== ================================= ===== ============== ===============

The 16 macros take 2.124 mm2.


Input buffers
-------------

Rows r and r+8 with (r mod 16) < 8 form row pair p = 8*(r div 16) + (r mod 8)
and share a word, row r in the lower half.

=============== ==================================================
item            rule
=============== ==================================================
buffer          (r + c) mod 4
address         16*p + (c div 4)
half            [15:0] when (r mod 16) < 8, else [31:16]
half contents   log luma in bits [11:0], upper bits 0
write mask      32'h0000FFFF for the lower half, 32'hFFFF0000 for the upper
=============== ==================================================

A beat (row r, columns 4m to 4m+3) writes its four samples to four different
buffers at one address in one cycle. Pass 1 reads four words a cycle, one from
each buffer, so it keeps all four buffers busy for its 512 cycles.


Tile banks
----------

=============== ==================================================
item            rule
=============== ==================================================
bank            (r + c) mod 8
address         8*r + (c div 8)
word            log luma in [27:16], base in [14:0], other bits 0
=============== ==================================================

Passes 1 to 3 write full words. The log luma is carried unchanged from pass 1
onward.


Output buffers
--------------

Interior pixels (r, c) with 8 <= r, c <= 55 are stored. Pixels (r, c) and
(r, c+2) with (c mod 4) in {0, 1} share a word.

=============== ==================================================
item            rule
=============== ==================================================
buffer          2*(c mod 2) + ((c div 4) mod 2)
address         6*(r - 8) + ((c div 4) - 2) div 2, 288 words a buffer
word            pixel (r, c) in [31:0], pixel (r, c+2) in [63:32]
pixel half      base in [14:0], log luma in [27:16], other bits 0
=============== ==================================================

Even columns are in buffers 0 and 1, odd columns in buffers 2 and 3. The
eight pixels that pass 4 produces in one cycle (columns 16k to 16k+7 or
16k+8 to 16k+15 of one row) form four words for four different buffers.


Arithmetic
==========

The Python model is the reference, and the RTL matches it bit for bit. All
shifts written ``>>>`` are arithmetic (floor), ``>>`` is a shift of a
non-negative value.

=============================== ====== ======== ===================================
quantity                        bits   signed   format
=============================== ====== ======== ===================================
sample                          16     no       integer
log luma L                      12     no       4.8
base x, y, B; knot K; curve C   15     no       4.11
difference d; detail D          16     yes      4.11
weight w                        10     no       1024 = 1.0, largest 1023
noise threshold N               12     no       4.11, compared with abs(D)
detail gain G                   10     no       2.8, 256 = 1.0
scaled detail S                 18     yes      4.11
output log O, gain_log          19     yes      4.11
gain                            16     no       4.12, 4096 = 1.0
=============================== ====== ======== ===================================


log2
----

::

   if x == 0: x = 1
   e    = index of the leading one of x                      (0..15)
   f    = (x << (15 - e)) & 0x7FFF                           (15 bits)
   i    = f >> 11                                            (0..15)
   t    = (f >> 3) & 0xFF                                    (8 bits)
   frac = LOG2T[i] + (((LOG2T[i+1] - LOG2T[i]) * t) >> 8)
   if frac > 255: frac = 255
   L    = (e << 8) | frac

   LOG2T[k] = round(256 * log2(1 + k/16)), k = 0..16
            = 0, 22, 44, 63, 82, 100, 118, 134, 150,
              165, 179, 193, 207, 220, 232, 244, 256


Recursion
---------

Pass 1 takes ``x = L << 3``. Passes 2 to 4 take as ``x`` the base written by
the pass before. Along the pass direction::

   first sample of a row (or column):  y = x
   otherwise:
     step  = abs(L - L_prev)          (12 bits, L_prev of the previous sample along this pass)
     index = min(15, step >> shift_p)
     w     = W_p[index]
     d     = y_prev - x               (16 bits, signed)
     y     = x + ((d * w + 512) >>> 10)

``y`` lies between ``x`` and ``y_prev``, so it fits 15 bits.


Drain path
----------

For each interior pixel with final base B and log luma L::

   D = (L << 3) - B                                  (16 bits, signed)
   s = B >> 10                                       (0..31)
   u = B & 1023
   C = K[s] + (((K[s+1] - K[s]) * u) >>> 10)         (difference 16 bits, signed)
   j = B >> 11                                       (0..15)
   G = gain_low if abs(D) < N[j] else gain_high
   S = (D * G) >>> 8                                 (18 bits, signed)
   O = C + S                                         (19 bits, signed)
   gain_log = O - (L << 3), clamped to [-24576, 8191]

``C`` lies between two knots, so it fits 15 bits. The clamp limits are -12.0
and just under 4.0 in 4.11.


exp2
----

::

   n = gain_log >>> 11                               (-12..3)
   f = gain_log & 2047
   i = f >> 7                                        (0..15)
   t = f & 127
   m = EXP2T[i] + (((EXP2T[i+1] - EXP2T[i]) * t) >> 7)     (4096..8191)
   gain = m << n if n >= 0 else m >> (-n)

   EXP2T[k] = round(4096 * 2^(k/16)), k = 0..16
            = 4096, 4277, 4467, 4664, 4871, 5087, 5312, 5547, 5793,
              6049, 6317, 6597, 6889, 7194, 7512, 7845, 8192

The largest gain is 8189 << 3 = 65512, so no saturation is needed. For a tile
rejected for framing every pixel's gain is 4096, whatever the buffers hold.


Clocks, resets and modes
========================

========================= ========= ================= =========================
clock                     period    setup uncertainty relation
========================= ========= ================= =========================
``clk`` (core)            8.474 ns  0.255 ns          functional
``s_axis_aclk`` (bus)     10 ns     0.30 ns           asynchronous to ``clk``
both, shift mode          20 ns     0.60 ns           scan shift
========================= ========= ================= =========================

Hold uncertainty is 50 ps. Setup is checked at the slow corner (1.08 V,
125 C) and hold at the slow and fast corners, with 5% OCV.

The crossings between the two clock domains are the FIFO's Gray pointers, the
FIFO words (read only after their write pointer has crossed) and the reset and
flush handshake signals, each through ``kwdr_sync``. Each crossing is bounded
by ``set_max_delay -ignore_clock_latency`` of 8.474 ns, the shorter period,
with ``set_false_path -hold``. We do not declare clock groups, so any path
between the domains that is not one of these crossings is timed and shows up.

Resets
------

Each domain has its own asynchronous, active-low reset pin and its own
``kwdr_reset_sync``, which asserts at once and releases at the second edge of
its clock (third if its first flop resolves late). ``s_axis_aresetn`` resets
the bus side asynchronously. ``rst_n`` asynchronously raises the core's reset
request, stops the core's FIFO reads and clears the output enable, but the
core logic itself (``core_rst_n``) enters reset only after the bus side has
acknowledged. Neither domain clears a register of the other asynchronously.

The FIFO pointers, binary and Gray, have no reset. They are cleared only
inside a flush handshake between the domains, and both clocks must run while
it goes on. Four level signals carry it, each through its own ``kwdr_sync``.
These four synchronizers have no reset, because a forced value during a reset
would look like a fresh handshake edge.

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - signal
     - domain
     - set
     - cleared
   * - ``reset_request``
     - core
     - at once when ``rst_n`` falls
     - at the first ``clk`` edge after the core's reset synchronizer
       releases at which the core logic is in reset
   * - ``core_stopped``
     - core
     - at once when ``rst_n`` falls, and at a ``clk`` edge when the core
       sees ``bus_flush`` high
     - at a ``clk`` edge when the core sees ``bus_flush`` and ``bus_halt``
       low, its request is clear, its logic is out of reset and the
       synchronized write pointer is 0
   * - ``bus_halt``
     - bus
     - at once by the bus reset, and at an ``s_axis_aclk`` edge when the bus
       side sees the request
     - at an ``s_axis_aclk`` edge when the bus side does not see the request
   * - ``bus_flush``
     - bus
     - on leaving pending, run or wait for stop (state table below)
     - on leaving clear for wait, and by the bus reset

The core side reads the FIFO only while ``core_stopped``, ``bus_flush`` and
``bus_halt`` are all low. ``core_stopped`` is also the core's flush: while it
is high the read pointer, the head register, the parser's packet and discard
state, the converter pipeline and the writer are cleared. A partly written
tile is therefore dropped with no ``tile_loaded``. ``core_rst_n`` is asserted
at the ``clk`` edge after the core sees ``bus_halt`` with its request raised
and released at the edge after the request has cleared. The output enable
returns one edge after that, and ``m_axis_tvalid`` is the drain's valid ANDed
with it.

The bus side has five states, held in the registers ``bus_run``,
``bus_pending``, ``bus_flush`` and ``bus_clear``. ``s_axis_tready`` is 0 in
every state but run.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - state
     - held
     - left
   * - pending
     - entered by the bus reset, ``bus_flush`` 0
     - to stop, once the reset is released, when the bus side sees the core
       running or sees the request
   * - stop
     - ``bus_flush`` 1
     - to clear when the bus side sees the core stopped
   * - clear
     - ``bus_flush`` 1, write pointer cleared
     - to wait when the bus side sees no request, and its write pointers and
       the synchronized read pointer are 0
   * - wait
     - ``bus_flush`` 0
     - to stop when the bus side sees the request, else to run when it sees
       the core running
   * - run
     - ``s_axis_tready`` 1 while the FIFO has room
     - to stop when the bus side sees the request

The write pointer is held at 0 whenever the bus side is not in run and sees
the core stopped. ``s_axis_tready`` is registered from the next state, so it
rises at the edge that enters run and falls at the edge that leaves it.

The rules that make the handshake safe:

* The bus raises ``bus_flush`` only when it sees the core running or held by
  its own request. A ``core_stopped`` that it sees afterwards therefore
  belongs to this round, and a core still finishing an older round cannot
  acknowledge it.
* The bus clears its write pointer only after it has seen the core stopped,
  and the core cleared its read pointer when it stopped. The core never
  compares a live read pointer with a write pointer that has gone back to 0,
  which was the fault of SR-1.
* The core resumes first, and only when it sees the write pointer at 0. The
  bus resumes only after it has seen the core running. The bus therefore
  never writes while the core is still stopped, and the core never reads an
  entry that was written before the flush.
* A core reset starts the handshake at its assertion: the bus, in run, sees
  the request and goes to stop. A bus reset starts it at its release: while
  the bus is in reset it holds ``bus_halt``, so the core only stops reading
  and keeps its state, and the flush round runs after the release.

Power-up (both pins low):

#. The core raises its request and its stopped flag, and the output enable
   is 0. The bus side is in pending with ``bus_halt`` high.
#. The core sees ``bus_halt`` and asserts ``core_rst_n``. The bus side sees
   the core stopped and clears its write pointer.
#. The pins are released in either order. The core leaves reset two ``clk``
   edges after its reset synchronizer releases and clears its request.
#. Once released, the bus side leaves pending and raises ``bus_flush``, the
   core acknowledges with ``core_stopped``, the bus side drops ``bus_flush``
   when the pointers read 0 and no request is seen, the core resumes, and the
   bus side sees it and raises ``s_axis_tready``.

A core reset alone:

#. ``rst_n`` falls. The request and the stopped flag rise and the output
   enable falls at once, so the core stops reading and ``m_axis_tvalid``
   falls.
#. The bus side sees the request at the 2nd ``s_axis_aclk`` edge, goes to
   stop at the 3rd with ``s_axis_tready`` low and raises ``bus_halt`` and
   ``bus_flush``. It sees the core stopped and clears its write pointer.
#. The core sees ``bus_halt`` and asserts ``core_rst_n`` at the following
   edge, within 9 ``clk`` cycles of the fall. Configuration, filter and drain
   are reset. Beats that the drain produced before this are lost.
#. ``rst_n`` rises. The core leaves reset at the 4th ``clk`` edge and
   enables the output at the 5th, and the flush ends as at power-up.
#. If the bus-side in-packet bit was set, the bus side accepts and drops the
   rest of the cut packet up to its ``s_axis_tlast``.

A bus reset alone:

#. ``s_axis_aresetn`` falls. ``s_axis_tready`` falls at once, the bus side
   goes to pending, clears its in-packet and discard bits and raises
   ``bus_halt``.
#. The core sees the halt after 2 or 3 ``clk`` edges and stops reading. Up to
   3 beats taken from the FIFO before that are applied or written as usual.
#. After the release a full flush round runs. The core stops, which clears
   its parser and discard state and drops a partly written tile, and the
   FIFO is emptied. Configuration and tiles already loaded are kept.

A tile whose last beat is taken at ``s_axis_aclk`` edge T is published to the
core by the Gray write pointer at edge T+2, so a bus reset that falls before
T+2 loses it. After that the core must take the beat before it sees the halt,
at most four ``clk`` edges after T+2 with a late synchronizer, and
``tile_loaded`` follows five ``clk`` edges after the take. The earliest flush
after a bus reset reaches the core more than 20 ns plus two ``clk`` periods
after the fall, so a reset that falls after T+6 (59.3 ns after T at the
nominal clocks) always keeps the tile. The interface document gives this
window as the rule.

What each reset does at the ports, and the latencies, are specified in
sections Resets and Latencies of the interface document. Assertions in the
FIFO check that the core never pops while it is stopped or sees
``bus_flush``, and that the bus side never writes while it clears its
pointer.


Modes
-----

====== ============= =========== ===================================
mode   ``test_mode`` ``scan_en`` clocks
====== ============= =========== ===================================
func   0             0           ``clk`` 8.474 ns, ``s_axis_aclk`` 10 ns
shift  1             1           both 20 ns (50 MHz)
====== ============= =========== ===================================

The design has full scan with eight chains, stitched by location after
placement. Chain 0 holds the flops on ``s_axis_aclk`` and chains 1 to 7 those
on ``clk``. No chain ends on the first stage of a synchronizer. The last flop
of each chain drives its ``scan_out`` pin and is timed as a port register, so
a chain whose own run ends far from the scan pins ends on a flop next to them
instead. The first flop takes ``scan_in`` and is a port register too. Both
ends are ungated flops that are no SRAM capture register, and a chain made
only of gated trees takes its first flop from another chain of its clock,
the one nearest its ``scan_in`` pin. ``test_mode`` drives the test enable of
every clock gate and bypasses the reset synchronizers, so scan controls both
resets from the pins.


Floorplan
=========

Outline
-------

The outline is a 1.5:1 rectangle less its north-east corner, 40% of its width
and 45% of its height, which the statistics engine occupies. The L is
1 - 0.40 x 0.45 = 0.82 of the rectangle. It is sized from the cell area A of
the first synthesis with scan flops:

* A is the area of the standard cells of the scan netlist without synthesis
  buffers. Tie cells are not counted: the floorplan's tie repair gives every
  tied pin a tie cell of its own (10,508 cells and 76,263 um2, most of them on
  SRAM pins), where synthesis has one.
* The free area is the core less the macros and their 20 um halos: the core
  is the L inside the core margins (1.44 um from the die's west and east
  edges, 3.78 um from its south and north edges), and each macro takes its
  box grown by the halo, clipped to the core. A halo beyond a core edge or in
  the notch takes nothing, and halos that overlap (macros one halo apart)
  count once.
* The starting utilization is A over the free area, 46%.
* The outline is the smallest whose free area, with the macros placed as the
  floorplan places them in it (section Placement), reaches A / 0.46, with the
  width on the 0.48 um site grid, the height on the 3.78 um row grid, and the
  notch at the nearest site and row to 40% and 45%. ``flow/outline.tcl``
  derives it and reports whether the outline in ``flow/settings.tcl`` still
  equals it, and the floorplan check measures the starting utilization on
  the floorplan database (section Outline from the first synthesis).

With the planning estimate A = 0.70 mm2 (about 32,000 cells) and a whole halo
ring counted for each macro, the rectangle was 5.140 mm2, which is 2.78 x
1.85 mm. The notch is 1.11 x 0.83 mm, the long (south) leg is 1.02 mm tall and
the west leg 1.67 mm wide. We use these figures below. The outline of the
first synthesis replaces them (section Outline from the first synthesis).


Placement
---------

The data flow runs from the west pins through the input region and the bank
complex to the output region and the south pins.

* Bank complex, lower west leg. Two columns of four tile banks, one against
  the core's west edge and one against the notch line, with a vertical spine
  between them. In each column the first two banks face channel A with their
  pin edges and the next two face channel B (orientations MX and R0), so a
  column reads bank, channel A, bank, bank, channel B, bank from south to
  north. Four lanes sit in each channel, with the crossbar registers along the
  channels and the spine. Channel A opens east into the output region.
* Input region, upper west leg. The input stage sits next to the west pins.
  The four input buffers stand in two columns of two whose pins face a
  channel between them: the west column ends at the spine's west side, and
  the east column stands against the notch line, so that the channel opens
  in the middle into the spine toward channel B and no rows are left
  between the east buffers and the notch. Rows there, above bank 7, open
  only to the input group; in R35 the placer put configuration cells in them
  whose nets crossed bank 7 and the east buffers, and the global route
  overflowed by 2,755 over those three macros.
* Output region, east end of the long leg. The four output buffers stand
  upright in one stack against the core's east edge, as two facing pairs around a
  horizontal drain channel each: from the south, buffer 3 (pins up) on the
  south edge, drain channel 1, buffer 2 (pins down), a 20 um halo, buffer 1
  (pins up), drain channel 0 and buffer 0 (pins down) against the notch
  line. The channels hold the buffers' pin wiring and capture registers.
  The drain logic (both drain paths, the shared lookup, the output queue and
  the port registers) has a column of its own between the east bank column
  and the stack, and the output pins sit on the south edge below it.

A stack of four output buffers needs 765 um of macro. The first plan
counted a 20 um halo on each side of each buffer (160 um) and drain logic
inside the channels, which left about 93 um of the 1,018 um long leg for two
channels that need about 100 um each (DR-8), so it turned the buffers R90
and R270 into two facing pairs side by side. Turned, the buffers' Metal4
supply pins run across Metal4's vertical tracks and the macro obstructs
Metal2 and Metal3, so nothing can cross a turned buffer vertically, and the
global router overflowed over the buffers and in their channels (R2 to R10,
design review FR-2). The stack replaces it (R11): facing buffers share the
halos inside their channel, buffers back to back share one halo, and the
drain logic moves out of the channels into the column. At the outline of the
first synthesis the long leg is 1,096 um tall, which leaves two channels of
155 um (115 um of rows each) and a column of 370 um. At the current outline
it is 1,069.74 um tall, with two channels of 140.30 um (100.30 um of rows
each) and a column of 337.60 um. Upright, the buffers'
Metal2 signal pins face the channels on their own vertical tracks, Metal5
crosses each buffer horizontally and the macro grid reaches the supply pins
as on every other SRAM.

The west leg's height is shared between the input group and the bank complex
(DR-12). The input group needs about 530 um (two buffer rows of 191 um, halos
and its channel), and a bank column 879 um of macros and 160 um of halos.
At a height of 1,851 um that leaves about 280 um for channels A and B
together. The sum is checked again when the outline is fixed. At the current
height of 1,942.92 um channel A is 223.26 um, channel B 282.11 um and the
input channel 128.23 um (``build/floorplan/fit.rpt``, at least 100, 100 and
70 um). Four banks in a
row need about 2.86 mm, more than the outline's width, so two rows of four
banks in the long leg is not an alternative.


Placement rules
---------------

The placement script places a few groups of cells by rule, where the placer
alone puts them too far from the pins they serve or where their wiring does
not fit.

* SRAM capture registers. After global placement, every cell between a macro
  output pin and the wrapper's ``rdata`` register (the register and its
  enable gate) is moved to that pin, just outside the 20 um halo, together
  with the tie on the register's reset. Legalization then gives them rows.
  The read paths have 0.6 ns of slack at placement with ideal clocks, so
  they do not depend on the early SRAM clock.
* Drain channels. Global placement sees a partial blockage of 40% over the
  rows of each drain channel between the output buffers, which leaves the
  channels partly free for the buffers' pin wiring. The blockages are removed
  before legalization, because the legalizer takes a partial blockage for a
  full one. The output-buffer write registers and the shared lookup, which
  the turned floorplan had to hold in a strip below the buffers (R9), are
  left to the placer.
* Test controls. Port buffering and electrical repair skip a net that is held
  by case analysis, so the case analysis on ``test_mode`` and ``scan_en`` is
  lifted until the first electrical repair has built their buffer trees. The
  clock gates' test enables and the scan enables then meet the slew and
  fanout limits.


Spine and track budget
----------------------

Only Metal5 crosses a macro, and Metal5 is horizontal, so every wire between
channel A and channel B runs vertically in the spine on Metal2 and Metal4
(DR-9). The spine carries:

=============================================== =====
wires                                           count
=============================================== =====
read crossbar, 4 banks x 27 bits each way       216
write crossbar, 4 lanes x 27 bits each way      216
pass-1 words to the lanes of channel A, 4 x 24   96
total                                           528
=============================================== =====

The spine is the west leg's width less two bank widths (1,371 um) and the
clearances at the die edge and the notch line, 255 to 295 um at the example
outline. With 2.5 usable tracks per um on Metal2 and Metal4 together after
the kit's routing adjustments (500 tracks in 200 um, DR-9), that is 640 to
740 tracks, and the 528 wires use 72% to 83% of them. A spine of 200 um with
full 32-bit words would have needed 640 wires on 500 tracks (128%). The
congestion map of the spine at global route is the judge and is recorded in
runs/.


Pins
----

All pins are on the west and south edges. The west group (clocks, resets,
input stream, ``test_mode``, ``scan_en`` and the scan chains) sits beside the
input stage on Metal3. The south group (output stream) sits below the output
region, next to the output queue. The pin table is in the integration notes.

The pins are spread evenly over a window on each edge, on the routing tracks
of their layer. The west window runs from 20 um below the input group
(inside its halo) to 40 um short of the north-west corner, and the south
window from 60 um east of the notch line (a halo and a 40 um keep-out) to the
output stack's halo. At the current outline (``build/floorplan/floorplan.tcl``):

======= ===== ========================= ====== ==========
edge    pins  window, um                length step, um
======= ===== ========================= ====== ==========
west    90    y = 1,408.23 to 1,902.92  494.69 5.46
south   35    x = 1,805.28 to 2,102.88  297.60 8.16
======= ===== ========================= ====== ==========


Power grid
==========

The grid uses Metal1, Metal5 and TopMetal1. TopMetal2 is left to the chip.

* Metal1 rails follow the standard-cell rows and rise to TopMetal1 through
  stacked vias wherever a strap crosses them.
* Metal5 straps (2 um wide, 20 um pitch) run over each SRAM and its
  halo to its Metal4 supply pins, and join TopMetal1. ``VDDARRAY!`` joins
  ``VDD``. The rows have no Metal5 straps, which leaves Metal5 to the signals
  that cross the banks.
* TopMetal1 straps run north-south over the whole L in ``VDD`` and ``VSS``
  pairs (4 um wide, 4 um apart, 75.6 um pitch, one pair centred in each
  pitch) and are the block's supply pins. The rows run unbroken from the
  west leg into the output region, so the grid is one piece inside the
  block.
* The notch has no strap on any layer.

Every SRAM stands upright, so the one macro grid serves all 16. A turned
macro would find no grid, and the floorplan's power-grid check would fail
on it.

The first pitch is 75.6 um for the TopMetal1 pairs. IR drop is analysed once
the design is routed, and the pitch then changes if the drop exceeds the limit
below.

The strap pitches are set for a static drop of at most 3% per rail, the
specification's limit, with the grid fed at the crossings of the TopMetal1
straps with the chip's TopMetal2 grid at the pitch that the integration notes
assume. The drop and the pitches are recorded in runs/.


Clock structure
===============

``clk`` enters on the west edge, and a trunk runs to the bank complex, where
most of its sinks are. A ``sg13g2_buf_16`` stands at each clock pin and drives
the trunk, whose buffers are 250 um apart. From the trunk:

* Each lane has its own ``kwdr_clock_gate``, placed next to its tree's root
  buffer, enabled while a pass is running. The sequencer, the crossbars and the SRAM wrappers run on
  the ungated clock, except each wrapper's capture register, which has a
  gate of its own (section Memories).
* Each drain path has its own ``kwdr_clock_gate``, enabled while the path
  holds a tile. The output queue's head and pointers and the output port
  registers run on the ungated clock.
* The configuration registers have two ``kwdr_clock_gate``\ s on ``clk``. The
  first clocks the weight tables and shifts (addresses below 0x080) and is
  enabled by ``cfg_wr_en`` with ``cfg_wr_addr[7]`` low, the second clocks the
  knots, the noise table and the detail gains and is enabled by ``cfg_wr_en``
  with ``cfg_wr_addr[7]`` high. Each register keeps its own write enable
  behind the gate.
* Each of the 16 FIFO entries has a ``kwdr_clock_gate`` on ``s_axis_aclk``,
  enabled by the entry's write condition (the write strobe and the write
  pointer's low four bits). Each of the 16 output-queue entries has one on
  ``clk``, enabled in the same way by the queue's input valid and write
  pointer.
* The SRAM clock pins are taken from the tree about 0.3 to 0.5 ns ahead of the
  capture registers. This buys read time (section Timing budgets) and covers
  about half of the SRAM input hold at the slow corner. The lead is built
  after the tree in front of each capture gate's clock pin, where a cell
  drives nothing but that pin: a ``sg13g2_dlygate4sd3_1`` for a step of
  more than 0.7 ns, a ``sg13g2_buf_4`` otherwise. Capture registers that
  are not behind one gate get ``sg13g2_buf_2`` steps on their leaves.
* The leaves of the drain paths' gated clocks are built with at most 7 sinks.
  IHP's fanout limit of 8 binds clock nets too, so a full leaf could not take
  an ECO flop without a new buffer (DR-6). A script after clock tree synthesis
  checks that a free sink is left on the leaf nearest each gain-select
  register.
* Leaf buffers are ``sg13g2_buf_4`` and the builder's dummy loads
  ``sg13g2_inv_4`` (section Power). Any clock driver that leaves more than
  150 ps of slew at a load is then sized up a step at a time.

Every clock-gate enable is formed from registers on the gate's own clock
through at most a small decode, and none depends on an input port or on the
other clock domain. The ``s_axis_aclk``
tree stays in the input region. Port budgets count from the mean clock
arrival of all registers of the clock (clock gates and SRAMs aside), and a
port register more than 350 ps from that mean is moved to a leaf near it
when the tree is built. On the extracted routes a leaf whose port registers
come more than 350 ps after the mean takes its input from higher up its own
branch, and a register still more than 350 ps off is moved to a leaf or a
trunk net near the mean.

In scan shift every clock gate is open, so a shift from one gate's tree into
another holds only by the two trees' latencies. The chains keep the flops of
each tree together and cross from one tree to the next only where a tree
ends.


Power
=====

The block must draw at most 131 mW in both revisions at the sustained
workload. The figure is sign-off's power check: the final netlist with
extracted parasitics at the typical corner, with the activity of the bench's
workload run (``+test=workload``). That run takes eight tiles from reset to
the last output beat in 21,011 ``clk`` cycles (178.05 us), fill and drain
included, and reaches 2,048 cycles a tile in steady state. Release 1.2 (R31)
drew 154.8 mW, which its per-instance table splits as follows
(``make power-breakdown``):

============================ ======= ======== ======
group                        cells   mW       share
============================ ======= ======== ======
SRAMs                        16      61.3     40%
flip-flops                   8,912   43.1     28%
clock tree and clock gates   3,230   36.0     23%
other logic                  49,121  6.9      4%
repair buffers               10,446  6.7      4%
hold delay cells             965     0.8      1%
fill, antenna and tie cells  130,657 0.0      0%
============================ ======= ======== ======

* The SRAMs are enabled only in cycles with an access. Each port's ``MEN``
  is high exactly in the cycles that read or write it (58.5% of the run for
  the tile banks and input buffers, 21.9% for the output buffers), and
  ``REN`` and ``WEN`` are constants or follow the access. The macros' energy
  is charged per access, so this share follows from the data flow and stays.
* A flop's power is almost all internal power of its clock pin, whether its
  value changes or not. None of the 1,363 configuration registers changes
  during the run (7.0 mW), and the FIFO entries (1,056 of the input FIFO's
  1,233 flops) and the output-queue entries (528 of 589) are written once in
  16 cycles at most. The SRAM capture registers (528) load only after a
  read, which over the run the input buffers do in 19.5% of the cycles, the
  tile banks in 58.5% and the output buffers in 11.0%.
* The leaf buffers below those registers draw 7.3 mW (242 leaves of the
  configuration registers, 193 of the FIFO, 90 of the output queue).
* The tree builder makes every leaf buffer a ``sg13g2_buf_8`` (1,474 of
  1,492, 18.3 mW). A leaf drives at most 7 registers within 60 um, about
  35 fF, which a ``sg13g2_buf_4`` drives with about 50 ps of slew at the
  typical corner for half the internal energy.
* The builder's 149 dummy loads of ``sg13g2_buf_8`` only add input load, yet
  each draws 7 uW. A ``sg13g2_inv_4`` adds 11.2 fF against 8.6 fF for about
  1 uW.
* The SRAM read lead was built from chains of four to five ``sg13g2_buf_2``
  a capture leaf (585 cells, 2.25 mW). With the capture registers behind
  their gates it is built in front of each gate's clock pin, a few cells a
  read port.

The changes and what we expect of each, without counting a saving twice:

================================================= ==========
change                                            saving mW
================================================= ==========
gates on configuration, FIFO and queue entries    13.0
their leaf buffers and part of the trunk above    7.5
gates on the SRAM capture registers, with the     4.3
capture leaves and read-lead buffers below them
``sg13g2_buf_4`` leaves on the clocks that run    3.3
``sg13g2_inv_4`` dummy loads                      0.8
the 50 new gates' own clock pins                  -0.2
total                                             28.7
================================================= ==========

The capture row takes the read shares of the run (32% of the 528 capture
registers' cycles, weighted by their count). This gives about 126 mW, 5 mW
under the goal. Not counted are the slower clock slew of the
``sg13g2_buf_4`` leaves, which raises each flop's internal power a little,
and any hold cells on paths between gated and ungated trees.

The lanes (2,568 flops, 13.6 mW) run in every cycle of the steady state,
and their gates already stop them between tiles.

The tree builder builds each gated tree below its gate and balances it only
coarsely against the ungated tree, so the small gated trees arrive early
(R33: the configuration trees 0.61 and 0.90 ns, the lanes 0.28 to 0.45 ns
before the ungated registers' mean at the slow corner). Every path from an
early tree into an ungated register or an SRAM then needs hold delay, and
every path from an ungated register into an early tree loses that much
setup. Since release 1.4 the tree stage delays each early gate in front of
its clock pin until its registers lie within 0.1 ns of the ungated mean of
their clock (R34: 37 cells on 12 gates, hold delay cells 1,688 to 956).


Timing budgets
==============

At the slow corner a register-to-register stage on ``clk`` has 8.474 ns less
0.255 ns of uncertainty, 8.219 ns, and 7.83 ns of that after the 5% derate. A
16x10 multiply with its adder takes two stages, and a 32:1 mux of 15 bits
with a multiply does not fit one.

=============================== =================================================== ==========
path                            budget                                              available
=============================== =================================================== ==========
stage on ``clk``                8.474 - 0.255, derated 5%                            7.83 ns
SRAM read to capture register   8.219 - 7.0 access (derated), plus early clock      1.2 ns
                                                                                    + 0.3..0.5
input ports on ``s_axis_aclk``  10 - 0.30 - 4.5                                     5.2 ns
``s_axis_tready``               10 - 0.30 - 3.4                                     6.3 ns
``m_axis_tready``               8.474 - 0.255 - 4.5                                 3.72 ns
outputs on ``clk``              8.474 - 0.255 - 3.4                                 4.82 ns
clock-domain crossings          max delay, clock latency ignored                    8.474 ns
shift mode stage                20 - 0.60                                           19.4 ns
=============================== =================================================== ==========

* SRAM read access at the slow corner is 6.4 to 6.7 ns, 7.0 ns with the
  derate. The capture register sits next to the macro's pins with no logic in
  between. The early SRAM clock costs 0.3 to 0.5 ns on the paths into the
  macros, whose setup times at the slow corner are negative.
* SRAM input hold is 0.3 to 1.0 ns at the slow corner and up to 0.4 ns at the
  fast corner. The early clock covers about half at the slow corner and hold
  repair the rest, with a budget of about 1,500 delay cells.
* The input delay of 4.5 ns comes from the DMA read buffer across the die, the
  output delay of 3.4 ns from the abutting color stage. The port budgets above
  hold for a pin-to-register or register-to-pin path of about 100 um.
* The recursion loop has one stage budget each for stage A and stage B.
* The port and SRAM figures in the table are before the 5% derate, which the
  timing run applies to every path.


Outline from the first synthesis
================================

The first synthesis with scan flops at eight lanes (run R1 in runs/) gave a
cell area A of 815,852 um2 in 49,110 cells, without synthesis buffers and
ties. The timing fixes of R4 (a second multiplier per lane that takes the
subtract out of the recursion loop, per-lane control registers, the drain's
output queue and two-stage selects) raised this to 1,022,823 um2 in 58,309
cells (R7). The count is well over the plan's estimate of 32,000 cells,
because the area-mapped netlist builds adders and selects from many small
cells, and the area is over the plan's 0.70 mm2 because of those fixes. The
planned size is therefore about 58,000 cells. Nothing was cut or added to meet
the estimate, and the locked limit of 64,000 cells holds. The outline follows
the current synthesis (R36's floorplan stage, ``build/floorplan/outline.rpt``
and the floorplan check):

.. list-table::
   :header-rows: 1

   * - quantity
     - R36
   * - cell area A (scan flops, no synthesis buffers, no ties)
     - 968,813 um2 in 53,754 cells
   * - free area needed, A / 0.46
     - 2,106,116 um2
   * - rectangle
     - 2,908.80 x 1,942.92 um
   * - notch (north-east)
     - 1,163.52 x 873.18 um
   * - die (the L)
     - 5,651,566 um2 (4,635,603 um2)
   * - core, inside the margins
     - 4,613,689 um2
   * - macros (2,124,490 um2) and their halos in the core
     - 2,498,205 um2
   * - free area
     - 2,115,484 um2
   * - starting utilization
     - 45.8%
   * - long leg height, west leg width
     - 1,069.74 um, 1,745.28 um

The west leg's height holds the input group and the bank complex with both
channels above their minimum, so the DR-12 check passes.

The core stands inside the die by 1.44 um (three sites) at the west and east
edges and by one row, 3.78 um, at the south and north edges, and the macros
stand on the core's edges. Without the margins the edge rows' rails, the
cells' wells and implants and the TopMetal1 straps' vias reach up to 0.63 um
past the die (R30). The margins cost two rows, which channel A gives up, so
every macro of the west leg keeps its offset to the rows.

The die is within the goal of 5,900,000 um2. The floorplan check
(``scripts/check_utilization.tcl``) measures the core, the notch, the macros'
boxes and halos and the standard cells on the floorplan database itself,
reads nothing of the outline script's figures, and passes 46% +- 1 point and
fails anything else.


ECO revision
============

After netlist freeze one functional ECO adds dark-halo suppression. Both
revisions ship, because the change awaits the customer's image-quality
approval. In both drain paths the detail gain of section Drain path becomes

::

   G = gain_low if abs(D) < N[j] else gain_high
   if D < 0 and s >= 24:  G = G >> 1

Where the detail is negative and the base lies in the curve's top 8 of 32
segments, the gain that the noise threshold chose is halved with truncation,
so an odd gain loses its lowest bit (333 becomes 166). Zero detail is not
negative and keeps its gain, which makes no difference because S is then 0.
No configuration field is added. A rejected tile still gets unity gains,
because its log gain is forced to 0 in the sum stage, after the detail gain.
Throughput, latencies, ports and registers are those of the base revision.
The model takes the change as its ``dark_halo`` option, which is off for the
base revision.


Changed stages
--------------

Both paths are instances of ``kwdr_drain_path``, so one change serves both.
The segment s >= 24 is base bits 14 and 13 both set, and the sign of D is the
borrow of the group stage's subtraction ``detail_up``.

=========== ================ ======================================================
stage       register         ECO revision
=========== ================ ======================================================
group       ``group_halve``  new flop, loads ``detail_up[15] & pick_base[14] &
                             pick_base[13]``
gain select ``select_gain``  loads the chosen gain shifted right by one (bit 9
                             cleared) while ``group_halve`` is set, else the chosen
                             gain as in the base revision
=========== ================ ======================================================

The flag is formed in the group stage, where the base and the sign are both
at hand, because the base revision keeps no segment bits past that stage.
It adds an AND3 behind the sign bit in the group stage (about 1.6 ns of logic)
and one mux level behind the noise compare in the gain-select stage, whose
longest path is the knot subtraction (about 3.1 ns), so both stages stay well
inside their 7.83 ns.

=================================== ======== =====
cells                               per path both
=================================== ======== =====
flag flop ``group_halve``           1        2
flag gate (AND3)                    1        2
shift (9 mux2, an AND2 for bit 9)   10       20
buffer on the flag                  1        2
total                               13       26
=================================== ======== =====

The flag drives 10 mux selects and the kit's fanout limit is 8, so it needs a
buffer. We expect about 26 cells, 2 of them flops (scan flops once stitched),
against the limit of 200 added or moved cells, which leaves room for hold and
electrical repair. The requirements estimated about 50 gates and two flops.
Note that a resynthesis of the whole ``kwdr_drain_path`` with Yosys and ABC
differs from the base by 57 cells a path, because ABC restructures the
multipliers around the changed gain bits. That is not the ECO's size, since
the physical ECO inserts the gates into the frozen netlist.

The new flops have no reset, like the other data registers of the path, since
a pixel's flag is written on the edge on which the pixel enters the group
stage. They take the gated clock of their drain path on the free sink left for
them and join the scan chain that runs through that path. The drain region is
placed below 60% density so that the new gates fit without moving others.


Constraints and files
---------------------

SRAM placement and the clock tree stay frozen, at most 200 cells are added or
moved, and the ECO revision is proved equivalent to the changed RTL and signed
off with the same limits as the base revision. The frozen design's RTL, bench
and scripts stay as they are, so that make rebuilds the base database. The ECO
is a script on the routed database. The RTL change is ``eco/rtl.patch`` and
the bench change ``eco/tb.patch``. ``make eco-tree`` copies the sources to
``build/eco/tree``, applies both patches without fuzz and points the copy's
``design.json`` at the copy, and ``signoff/kwdr_eco.toml`` judges that tree.


Verification
============

The Python model (``model/kwdr_model.py``) is bit-exact to section
Arithmetic and generates the vectors in tests/cases/. The self-checking
testbench is written from this specification and the interface document and
checks every output beat against the model. Its runs are named by their
plusargs:

============================== ===============================================
run                            case
============================== ===============================================
``test=workload``              back-to-back tiles at the full bus rate, prints the
                               cycles per tile
``test=config``                configuration between tiles
``test=backpressure``          ``m_axis_tready`` low for 600 or more cycles in
                               mid-drain
``test=bus_reset``             bus reset alone in mid-traffic and as a short pulse,
                               access in the first cycle after, resets 0 to 7
                               edges after a tile's last beat
``test=core_reset``            core reset alone in mid-traffic, access in the first
                               cycle after
``test=core_reset_in_config``  core reset inside a configuration packet
``test=broken_config``         configuration packet broken by a beat with tuser 0,
                               also on its last beat
``test=framing``               short, long and tuser-rising tiles, lost tlast
``test=bus_reset_in_config``   bus reset inside a configuration packet, inside a
                               discard and inside a long tile's discard
``test=dark_halo``             ECO revision only: the dark-halo tile under the
                               reset values and under odd gains, and a short
                               tile that must give unity gains
============================== ===============================================

A further run stalls both streams at random. Assertions check in every run
that a tile bank never reads and writes one address in one cycle, that a pass never reads
a sample before the pass before wrote it, that no input or output buffer is
read and written in one cycle and that no buffer word is overwritten before it
is read. Own scripts cover scan shift through all eight chains, a four-state
Icarus run with no unknown control output after reset, the floorplan and scan
check in CI, and the figures that sign-off does not measure (utilization,
clock skew and insertion delay, the ECO's cell count).
