============================
Kampenwand-WDR design review
============================

The plan was reviewed four times, each time by reviewers who had not written
it and had only the requirements and the plan. The first review came before
any design work. The third covered the parts changed after the first review
(the flush handshake, the ordered core reset and the unity-gain packet), with
the current specification and interface document as the plan. The reviewers
worked concrete cases through it step by step and reported only faults that
they could show with a failing case. The plan was fixed after each review,
and the specification carries the fixes. The fourth covered the
output region as redesigned after its first global route (R2, R6), with the
specification's floorplan and power sections, the integration notes and the
run records as the plan. The fifth covered the power change of release 1.3
(clock gates on the configuration registers, the FIFO and output-queue
entries and the SRAM capture registers, the leaf buffers, dummy loads and
read-lead cells of the clock tree, and the Power section), with the
specification as changed for it as the plan, in two rounds: the first on
the gates, leaves, dummy loads and savings, the second on the capture gates
and read-lead cells added after PR-1. The findings are DR-1 to DR-12, SR-1
to SR-4, RR-1 to RR-10, FR-1 to FR-9 and PR-1 to PR-7.

A finding is closed when the run that covers it has passed. Until then its
state is open. The RR rows were checked against the RTL of commit b8c3899
with the testbench of the same change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 27 23 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - DR-1
     - With 6 lanes the 32 row pairs need 6 rounds, so a tile takes 3,200
       cycles, more than the 3,073 that 30 fps allows. Lane 0 would also
       look for rows 6 and 14 in a buffer the writer never put them in.
     - serious
     - ``LANES`` = 8, the only count that meets 2,176 cycles (7 lanes take
       2,688). The input-buffer rule is (r + c) mod 4.
     - ``test=workload``, cell count of the first synthesis against 32,000
     - closed: 2,048 cycles a tile (bench at 51296d8), 49,110 cells (R1)
   * - DR-2
     - With ``m_axis_tready`` low for 600 cycles in mid-drain, a timed
       schedule starts pass 4 of the next tile while about 90 words are
       unread, and its first writes hit row 55, the last row drained. One
       stage back, the writer overwrites a whole tile waiting in the input
       buffers.
     - serious
     - Every buffer group is handed over by ownership, and backpressure runs
       back to ``s_axis_tready``.
     - ``test=backpressure``, buffer assertions in every run
     - closed: passes (bench at 51296d8)
   * - DR-3
     - A 20-beat configuration packet goes bad at beat 12, when beats 0 to
       11 are already in the tables, so it cannot be dropped whole without
       about 1,100 to 1,500 shadow flops.
     - serious
     - Beats apply as taken. A broken packet ends at its last good beat and
       the rest up to ``s_axis_tlast`` is discarded.
     - ``test=broken_config``
     - closed: passes (bench at 51296d8)
   * - DR-4
     - A bus reset that clears the core side asynchronously just before a
       configuration write leaves a weight with mixed bits. A plain
       two-flop copy of the pin instead misses a pulse shorter than a core
       period.
     - serious
     - Each domain takes the other's reset from the source synchronizer's
       output, synchronizes it and uses it as a synchronous clear.
     - ``test=bus_reset``, ``test=core_reset`` (short pulse, access in the
       first cycle after), sign-off clock-domain crossing check
     - closed: bench runs pass (51296d8); sign-off crossings check passes on R2's netlist (d822879)
   * - DR-5
     - A core reset cuts a 40-beat configuration packet. Beats 28 to 39,
       sent after the reset, look like a clean 12-beat packet and are
       applied over the reset values.
     - serious
     - A bus-side in-packet bit, cleared only by the bus reset, makes the
       bus side discard up to the next ``s_axis_tlast``.
     - ``test=core_reset_in_config``
     - closed: passes (bench at 51296d8)
   * - DR-6
     - The kit's fanout limit of 8 binds clock nets, so the drain's gated
       clock leaves are built full and the ECO flag flop would be a ninth
       sink on a frozen tree.
     - serious
     - Drain leaves have at most 7 sinks, checked after clock tree
       synthesis.
     - free-sink script after clock tree synthesis, frozen check of the
       ECO revision
     - closed: the clock-leaf check passes on the first trees (R5), on R13,
       on R17's final database, on R24's (the clean build) and on R27's,
       after the tree stage moved registers off trunk nets onto leaves of
       at most 7 sinks; the ECO
       stages joined each new flop to a drain leaf with a free sink (7 to 8
       and 6 to 7 sinks, E1, on R17's database; 3 to 4 and 4 to 5, E2, on
       R24's; 7 to 8 and 5 to 6, E5 on R29's and E6 on R30's; 7 to 8 and
       4 to 5, E7 on R31's), and sign-off's frozen check passes on E2, E5,
       E6 and E7 with the clock tree unchanged but for the two new sinks;
       the clock-leaf check passes on R29, R30 and R31 (the sign-off runs of
       their records)
   * - DR-7
     - The outline was sized without macro halos, which leaves 1.29 mm2 free
       for 0.70 mm2 of cells, 54% utilization instead of 46%.
     - serious
     - The derivation counts the macros' 20 um halos. The example
       outline is 2.78 x 1.85 mm with a 1.11 x 0.83 mm notch.
     - outline script and floorplan check
     - closed: the outline script measures the free area on the macro
       plan that the floorplan builds (halos clipped to the core, overlaps
       counted once), and the floorplan check measures it on the floorplan
       database: 45.8% (R36). Whole halo rings per macro, as counted up to
       R34, overstated the halos by 0.19 mm2 (R35's record)
   * - DR-8
     - Four output buffers stacked take 925 um of the 1.02 mm long leg with
       halos, and no room is left for two drain channels. Side by side they
       need 1,648 um of 1,110 um.
     - serious
     - First fix: the buffers turned R90 and R270 as two facing pairs with
       vertical drain channels. It failed global routing (R2 to R10, FR-2),
       so the floorplan was redesigned (R11): the buffers stand upright in
       one stack against the east edge, facing buffers share the halos of
       their channel, back-to-back buffers share one halo, and the drain
       logic has a 370 um column beside the stack instead of the channels.
     - first floorplan run: power grid check, pin access at global route,
       DRC on a trial GDS; for the stack: grid check, global route and the
       routed design's sign-off
     - closed: the stack passes the grid check and has no overflow in the
       output region (R11, R12); the block routes in detail with no router
       marker (R17), and the routed GDS passes sign-off's DRC and LVS (R18).
       The current outline (R36) leaves two drain channels of 140.30 um
       and a 337.60 um column (``build/floorplan/fit.rpt``), and the route
       stage's global routes overflow nowhere
   * - DR-9
     - All traffic between channels A and B crosses the spine on Metal2 and
       Metal4. With 32-bit words that is 640 wires on the 500 tracks of a
       200 um spine (128%).
     - serious
     - The bank columns sit against the die edge and the notch line for a
       wider spine, and only used bits cross (528 wires).
     - global-route congestion map of the spine
     - closed: spine 8 overflow in 9,203 gcells (R2); 0 in 11,782 (R12);
       the block routes in detail with no router marker (R17, and R24 from
       a clean build, whose global route left 7 gcells one track over
       capacity in a column at x = 1,159 um; R25's and R27's global routes
       overflowed nowhere, as did R29's) and passes
       sign-off's routing check (R18; R29: overflow 0, 0 router markers,
       routing 6 of 6)
   * - DR-10
     - A configuration packet waits for the drain of the tile before it and
       the next tile loads behind it, so that tile starts about 2,400 cycles
       late.
     - minor
     - None. Once a frame the cost is under 0.1%. The interface states it,
       and the throughput is measured without packets between tiles.
     - ``test=config`` (function only)
     - closed: stated in the interface; passes (bench at 51296d8)
   * - DR-11
     - With two adjacent pixels in a word, every word feeds both drain
       paths, so a path wired to two buffers cannot reach half its pixels.
     - minor
     - A word holds pixels (r, c) and (r, c+2) of one column parity, even
       columns in buffers 0 and 1, odd in 2 and 3.
     - output comparison and buffer assertions in every run
     - closed: passes (bench at 51296d8)
   * - DR-12
     - The input group (about 530 um) and a bank column with halos (about
       1,020 um) leave about 250 um for channels A and B in a 1.80 mm west
       leg.
     - minor
     - None beyond the taller outline of DR-7. The height sum is checked
       again when the outline is fixed.
     - outline script and floorplan check
     - closed: channels A and B 242.9 um high (R1); at the current
       outline (R36) channel A 223.26 um, channel B 282.11 um and the input
       channel 128.23 um, each above its least figure in the fit report
   * - SR-1
     - With a 16-entry FIFO both pointers stand at 16 after two 8-beat
       configuration packets. A bus reset clears the write pointer to 0, the
       core sees that pointer a cycle before the reset, takes 0 against 16
       as full and writes the old value A over the newer B.
     - serious
     - The FIFO pointers have no asynchronous reset and are cleared in a
       flush handshake. Each side resumes only when the synchronized other
       pointer reads 0.
     - ``test=bus_reset_in_config`` (the SR-1 sequence), FIFO assertion that
       the core never pops during a flush
     - closed: sequence passes (bench at 493eb46); the race itself rests on the handshake and the assertion, since RTL simulation has equal synchronizer delays
   * - SR-2
     - A bus reset inside a configuration packet left the core-side parser
       in the packet. The next tile's first beat looked like a broken
       configuration beat, and the whole tile was discarded.
     - serious
     - A bus reset also clears the core-side packet and discard state.
     - ``test=bus_reset_in_config``
     - closed: passes (bench at 51296d8)
   * - SR-3
     - A tile dropped for framing gave no output, and the color stage pairs
       packets with tiles in order, so every later gain packet went to the
       wrong tile.
     - serious
     - A tile packet rejected for framing yields a normal 1,152-beat packet
       of unity gains in its place.
     - ``test=framing``
     - closed: passes (bench at 51296d8)
   * - SR-4
     - The bus side learned of a core reset only through a synchronizer and
       kept ``s_axis_tready`` high for up to three edges, taking beats while
       the core was already in reset.
     - serious
     - The core's internal reset is asserted only after the bus side has
       acknowledged.
     - ``test=core_reset``
     - closed: passes (bench at 51296d8)
   * - RR-1
     - The flush handshake was given only by necessary conditions. Read one
       way, after a long bus reset the bus side resumes and writes before
       the core has resumed and the core never sees its write pointer at 0.
       Read another, a core that is still stopped answers a new flush with
       an old flag and SR-1 comes back.
     - serious
     - The specification names the four level signals with their set and
       clear conditions and the five bus-side states. The core resumes
       first, the bus only after it sees the core running, and the bus
       raises the flush only when it sees the core running or held by its
       request. A core reset starts the round at assertion, a bus reset at
       release.
     - ``test=bus_reset`` (a 200 ns reset with a beat offered in the first
       cycle after it), ``test=bus_reset_in_config``
     - closed: passes
   * - RR-2
     - After a 3.1 ns ``rst_n`` pulse the documents did not say how long
       ``m_axis_tvalid`` stays low, so drain beats made before the core
       logic entered reset could have been presented after ``rst_n`` rose.
     - serious
     - ``m_axis_tvalid`` is 0 from the fall of ``rst_n`` until one ``clk``
       edge after the core logic has left reset. Beats made in the gap are
       lost and the packet ends without ``m_axis_tlast``.
     - ``test=core_reset`` (3.1 ns pulse at output beat 301; any beat before
       the next due packet fails)
     - closed: passes
   * - RR-3
     - A tile whose last beat was taken two to five bus edges before a bus
       reset gets its output packet or not depending on the ``clk`` phase,
       and the documents promised neither.
     - serious
     - The interface gives the window. Before edge T+2 there is no packet,
       after T+6 there is one, in between either, later by a ``clk`` cycle
       per beat still queued.
     - ``test=bus_reset`` (resets 0 to 7 edges after a last beat, outcome
       optional at 2 to 5; the RTL dropped the tile at 2 and kept it at 3 to
       5)
     - closed: passes
   * - RR-4
     - A long tile's discard is cut by a bus reset. One section counted the
       tile as loaded at its end of packet, so its unity packet would be
       lost, and another counted it as loaded once rejected.
     - serious
     - A tile is loaded when the core takes the beat that decides it (beat
       1,023, an earlier ``s_axis_tlast`` or the first ``s_axis_tuser`` 1),
       as the parser does. Both documents use this definition.
     - ``test=bus_reset_in_config`` (1,300-beat tile, bus reset at beat
       1,150, unity packet required)
     - closed: passes
   * - RR-5
     - The reset latencies were not derived, and a late synchronizer breaks
       them. A bus reset alone can take 20 bus edges against the stated 16,
       both resets 26 against 24, and the core reset alone had no bound.
     - minor
     - Every bound is derived from the handshake with two edges per
       crossing in RTL and three in silicon. The latency table gives both
       and the bound that the testbench checks.
     - ``test=bus_reset`` (13 to 16), ``test=core_reset`` (3rd edge, 16 and
       20, 26)
     - closed: passes
   * - RR-6
     - A tile sent without ``s_axis_tlast`` swallows the tile behind it, and
       a short one swallows a following configuration packet, but the
       output-stream exceptions did not list either.
     - minor
     - Listed under framing errors, and the output stream refers to them.
     - ``test=framing`` (both cases)
     - closed: passes
   * - RR-7
     - A configuration packet whose last beat has ``s_axis_tuser`` 0 and
       ``s_axis_tlast`` was not covered by the framing table.
     - minor
     - The beat is dropped, the beats before it stay applied and the next
       beat starts a new packet, as the parser does.
     - ``test=broken_config`` (13 beats of packet A, the last flipped)
     - closed: passes
   * - RR-8
     - With ``s_axis_aclk`` stopped the core logic never enters reset,
       because the request cannot cross. The documents also did not say
       that the bus acknowledges during its own reset or how long the core
       stays in reset.
     - minor
     - Both clocks must run until ``s_axis_tready`` has risen again. The
       bus side acknowledges while in reset, and the core logic stays in
       reset until ``rst_n`` is released.
     - ``test=core_reset`` (resets overlapping in both orders)
     - closed: passes
   * - RR-9
     - A reset pulse of any length cannot take effect, because the
       synchronizer flops have a minimum pulse width.
     - minor
     - At least 1 ns, from the slow-corner Liberty (``RESET_B`` 0.17 to
       0.20 ns at the fastest transition, 0.85 ns at 0.52 ns).
     - none, a pin requirement
     - closed: stated in the interface
   * - RR-10
     - ``s_axis_tready`` was said to be 0 while either domain is in reset
       but stays high for three edges after ``rst_n`` falls, and each reset
       was said to be asserted asynchronously although the core logic's
       reset is ordered.
     - minor
     - The interface and specification state the port behaviour and the
       ordered entry as the RTL does them.
     - ``test=core_reset`` (3rd edge)
     - closed: passes
   * - FR-1
     - Both drain paths need all 687 bits of the knot and noise tables.
       Held in the strip below the turned buffers they need about 90% of
       its usable horizontal tracks (R6b and R6c overflowed by about
       18,000); left to the placer they cross the notch corner and channel
       B (R6d: 718 and 782).
     - serious
     - Proposed: one shared knot and noise lookup with two read ports in
       the strip, so that each path sends its segment and receives two
       knots and a threshold (about 46 wires). Built (fcda638), with the
       lookup held in the strip between the channels until R10 and left to
       the placer in the drain column since R11.
     - global route of the output region
     - closed: 0 overflow in the output region (R12), from 10,392 (R7)
   * - FR-2
     - The specification counted 15.9 of 17 free Metal5 tracks per gcell
       over a turned buffer, but the global router sees about a quarter of
       them, because the turned macro's Metal4 obstruction runs across it
       (R6).
     - serious
     - Budget Metal5 over the turned buffers at zero and take every drain-
       channel wire through the strip, or judge DR-8 by a detailed-route
       trial of the region. Superseded: the buffers no longer turn (DR-8).
     - global route
     - closed by the redesign: no turned macro; 0 overflow over the output
       buffers (R11, R12)
   * - FR-3
     - The integration notes gave the block the whole 3% of static drop,
       with the chip's drop on top, so any chip drop broke the
       specification's limit.
     - serious
     - The 3% is split in halves. The block holds 1.5% by a sign-off goal
       on ``ir_drop_pct``.
     - sign-off ``ir`` and goal
     - closed: worst static drop 0.75% (VSS) and 0.14% (VDD) in sign-off's
       ``ir`` check on the final database (R18)
   * - FR-4
     - The drain channel width had no track budget. About 147 pin wires per
       output buffer, 294 per channel, need 118 um of channel at the
       derated track density, more than the 100 um of DR-8.
     - minor
     - The channel is 140 um at the current outline. The width is to be
       derived from the pin count whenever the outline changes. Since R11
       the channels are horizontal, 155 um tall, between upright buffers,
       and Metal5 over the buffers adds horizontal tracks beside them.
     - floorplan check, global route
     - closed: 0 overflow in both drain channels (R11, R12; R36 at 140.30 um);
       the floorplan checks the channel height against 100 um, not the pin
       count
   * - FR-5
     - A 40 um band under a drain channel cannot hold the 108 or more write
       registers of two buffers with the half-width spacing of placement.
     - minor
     - Widen the band to span the buffer pair.
     - placement density report
     - closed by the redesign: the write registers are no longer held in a
       band (R11); a band under the whole pair had raised the overflow (R10)
   * - FR-6
     - The ECO's new flop also loads the scan enable, reset and the sign
       and segment nets, all of which electrical repair fills up to the
       fanout limit of 8, so the ECO may need new buffers.
     - minor
     - Reserve one free load on those nets near each gain-select stage and
       check it with the clock-leaf script.
     - clock-leaf script after the tree, ECO run
     - closed: on R24's database (E2) the nets that the new flops read took
       them without a new buffer, but each new ``group_halve`` flop drove 13
       loads of the copied cones against the limit of 8, which sign-off's
       electrical check failed; the ECO stage now puts the farthest loads
       of such a net behind a buffer. On R29's database (E5) it placed two
       such buffers, no existing net needed one, and sign-off's electrical
       check of the ECO revision passes (19 of 19, R29's record); the same
       on R30's database (E6, R30's record) and on R31's (E7, whose
       electrical stage after its antenna rounds found nothing to repair)
   * - FR-7
     - The drain region's 60% density for the ECO is not set or measured,
       and whether refilled fillers count toward the ECO's 200-cell limit
       is not stated.
     - minor
     - Measure the strip's density at placement and state the filler rule
       with the ECO.
     - ECO run
     - closed: refilled fillers do not count toward the 200 cells and are
       reported apart (E2: 62 cells added and 0 moved by sign-off's count,
       121,496 fillers out and 121,455 back; E5: 64 added and 0 moved,
       ``eco_cells`` = 64, 121,291 fillers out and 121,252 back; E6: 64
       added and 0 moved, 121,532 out and 121,497 back; E7: 68 added, four
       of them antenna diodes, and 0 moved, 119,545 out and 119,495 back);
       the drain region's density is 38.5% before the ECO and 38.6% after
       it (E2), 38.4% and 38.5% (E5 and E6), 39.2% and 39.3% (E7, with the
       core margins of R31), under the specification's 60%
   * - FR-8
     - The east bank column stands on the notch line, so its top bank's
       halo and the Metal5 straps over it reach into the notch, which the
       notes keep free of straps.
     - minor
     - Stop those straps at the notch line or leave 20 um of clearance. The
       grid script obstructs Metal1 to TopMetal1 over the notch before the
       grid is built, so pdngen ends every strap at the notch line; output
       buffer 0 also stands on the notch line since R11. The halos are
       placement keep-outs only and hold no shape.
     - floorplan check (no grid shape in the notch), notch check of the
       hand-off GDS
     - closed: no grid shape in the notch (R12); the notch check of R18's
       GDS found cell wells, implants and Metal1 rails up to 0.24 um inside
       it and the boundary marker over it; with the west leg's rows one site
       short and the boundary drawn as the L, R24's GDS had one pSD polygon
       0.07 um inside the notch's corner, from the row just below the notch;
       with that row also one site short (c4152d0), R25's, R27's, R29's,
       E5's, R30's, E6's, R31's and E7's GDS have no shape on any of 35
       layers in the notch; since R31 the same check also finds none outside
       the die's rectangle
   * - FR-9
     - ``check_power_grid`` passed while ``VDD!`` of three turned buffers
       had no connection, so nothing would catch a lost connection of the
       eight per pin.
     - minor
     - Count the connections of every macro supply pin from the database in
       the floorplan check: the grid's Metal4-Metal5 vias on the pin's
       shapes, at least 8 per pin.
     - floorplan check and its fault (``make check-fault``: output buffer 0
       with its vias removed fails, and only that)
     - closed: fewest vias on one pin 100 (input buffer ``VDD!``), R12
   * - PR-1
     - The expected savings (13 + 5 + 5 + 1 mW) reach 130.8 mW, 0.2 mW
       under the goal on estimates. The leaf resize counts again the leaves
       that the new gates already stop (about 1.65 mW), the dummy loads
       save 0.83 mW net, and the new gates' own clock pins cost about
       0.15 mW, which gives about 132.8 mW.
     - serious
     - Savings restated per change without overlap, and gates on the SRAM
       capture registers added before any RTL (a delay cell a capture leaf
       was proposed too and dropped, PR-6). The Power section's table now
       expects about 126 mW.
     - sign-off's ``power`` figure on both revisions, against the
       ``power_mw`` goal of 131
     - closed: 128.82 mW (base, R33) and 128.83 mW (ECO, E8), both
       SIGNOFF PASS with the goal, in the fresh-clone ``make signoff`` at
       fef2d74; 128.81 mW on R32
   * - PR-2
     - ``test_mode`` drives every gate's test enable, so every gate is open
       in scan capture, and a stuck-at fault on a gate's enable decode (a
       FIFO entry's, say) is not observed by scan. The second round showed
       the same for the 16 capture gates, whose enables decide every SRAM
       read, and whose capture registers take the SRAMs' unknown outputs
       in test.
     - moderate
     - None in this release. The new gates follow the existing lane and
       drain gates, whose enables scan does not observe either. Driving the
       test enables from ``scan_en`` would let capture see the enables, but
       changes the scan scheme of every gate and is left to a later
       release. The block has no ATPG run of its own. The integration
       notes list the 50 new enable nets, with the 10 older ones, as not
       observed by scan.
     - none (listed as a known test limitation)
     - open
   * - PR-3
     - A gate's enable can be mutated without any output changing (the
       configuration gate's ``&`` made ``|``), because each register still
       loads only when written.
     - minor
     - None in the design. Sign-off's mutants check replaces a mutant that
       a proof shows to change no output, which covers a power-saving
       enable. The testbench is locked and counts no clock pulses.
     - ``mutants``
     - open
   * - PR-4
     - The Power section named the workload three ways (2,048 cycles a
       tile, the 2,176 schedule, and about 2,626 a tile implied by the
       SRAM duties).
     - minor
     - The section names the run (``+test=workload``), its length (eight
       tiles in 21,011 cycles, fill and drain included) and its steady
       state (2,048 cycles a tile).
     - specification, section Power
     - closed
   * - PR-5
     - The power table's cells add up to 203,347, against about 58,000 in
       the netlist.
     - minor
     - Fill, antenna and tie cells form a row of their own, as
       ``make power-breakdown`` prints them.
     - specification, section Power
     - closed
   * - PR-6
     - One ``sg13g2_dlygate4sd2_1`` driving a capture leaf of seven
       registers (about 35 fF) gives them about 200 ps of clock slew at the
       typical corner, over the 150 ps limit, and the kit has no larger
       drive of that cell to size up to.
     - moderate
     - No delay cell drives a leaf. The first build (R32a) kept
       ``sg13g2_buf_2`` steps on the capture leaves, which could not make
       up bank 7's capture gate hanging 1.41 ns high in the tree. From
       R32 the lead is built in front of each capture gate's clock pin,
       where a cell drives that one pin, so a ``sg13g2_dlygate4sd3_1``
       serves for steps over 0.7 ns.
     - ``clocks`` (clock-pin slew) on the build
     - closed: 87.0 ps of clock-pin slew at most (R33 and E8, fresh-clone
       sign-off at fef2d74), with 18 ``sg13g2_dlygate4sd3_1`` in front
       of capture gates
   * - PR-7
     - The table's rows for the capture gates (2.0 mW) and the delay cells
       (1.3 mW) depend on each other, and the capture row used steady-state
       read shares and left out the tile banks.
     - minor
     - One row for the capture gates with everything below them (flops,
       leaves, read-lead buffers), 4.3 mW at the run's read shares (19.5%,
       58.5% and 11.0%, 32% weighted).
     - specification, section Power; the breakdown after the build
     - closed
