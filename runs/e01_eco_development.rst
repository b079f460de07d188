==================================================
E1 The ECO stages on the development database
==================================================

The first run of the ECO stages end to end, before a clean build of the
base revision existed. The base was R17's final database (the one that R18
checked, ``build/kwdr/final.odb`` with its chain order file), and the ECO
netlist was the patched RTL of commit 157b4e5 synthesized by ``flow/synth.tcl``
and ``flow/scan.tcl``. The scripts ran directly with their inputs and output
folder given by ``ECO_BASE``, ``ECO_NETLIST``, ``ECO_CHAINS`` and ``ECO_OUT``,
on four threads, beside other routing runs on the same machine. The make
targets were checked in a scratch copy of the project, ``make eco-synth``
in full and the later stages with ``make -n`` only.

R17's RTL still had the two unused ``group_noise_index`` registers of each
drain path, which the ECO netlist lacks. The ECO therefore also removed those
four flops, their tie cells and the two chain links through them. A base from
the current RTL has none of them.

Edit
====

The new netlist differs from the base in 2 new registers
(``group_halve`` of each path) and 20 changed ones (``select_gain`` of each
path, found because they read a new register). Simulated signatures of the
cones (2,048 patterns) matched every other net to logic that the base already
had. The old ``select_gain`` data nets are the chosen gain of the new RTL, so
the new cone only adds the halving:

::

   signatures of 8505 nets in u_drain.g_path\[0\].u_path., u_drain.g_path\[1\].u_path.
   copied 42 gates of the ECO netlist, and added 16 inverters
   added 62 cells, removed 11

The new flops took these leaves and chain places:

=================== ============================================ ========== =========================================
flop                leaf                                         sinks      chain
=================== ============================================ ========== =========================================
path 0 group_halve  ``clknet_leaf_4_u_drain.g_path[0]...``       7, now 8   6, between select_gain[8] and [7]
path 1 group_halve  ``clknet_leaf_14_u_drain.g_path[1]...``      6, now 7   7, between select_step[5] and product_offset[2]
=================== ============================================ ========== =========================================

Path 0's cells were legalized within 10 um of their targets. Path 1's
``select_gain`` flops are spread over 320 um, and the mean of their drivers
lies over an output buffer, so its cells landed 35 to 92 um from their
targets.

Results
=======

``build/eco/eco.rpt`` compares the final database with the base, instance by
instance. Fillers are counted apart from the logic: the ECO takes all of them
out before placing, and ``filler_placement`` puts them back by location at the
end, so a filler whose sites the ECO did not touch returns with its old name
and place. Sign-off's ``cells_added`` leaves out fillers and antenna diodes too.

.. list-table::
   :header-rows: 1

   * - figure
     - base (R17's final database)
     - after the ECO
   * - cells added
     -
     - 140: 58 gates (16 of them inverters), 2 flops, 2 tie cells,
       26 hold delay cells, 52 antenna diodes
   * - cells removed, moved, resized
     -
     - 11 (the 4 unused flops, their 4 ties, 3 gates in front of
       ``select_gain[0]``), 0, 0
   * - fillers taken out, placed again
     - 120,534
     - 120,477; 277 removed and 272 placed differ from the base
   * - nets
     -
     - 113 routed by the edit, 50 by the hold repair; 88 new and 357
       existing nets differ from the base
   * - slow setup
     - -2.501 ns, 114 endpoints
     - -1.882 ns, 88 endpoints
   * - fast hold
     - -0.006 ns, 3 endpoints
     - met (-0.035 ns, 4 endpoints before the hold repair)
   * - slack at the 20 ``select_gain`` flops, slow setup
     - 2.593 ns worst
     - 2.593 ns worst; ``group_halve`` 2.789 and 3.341 ns
   * - router markers, antenna nets
     - 24 antenna nets
     - 0, 0
   * - chain lengths 6 and 7
     - 1,109 and 1,108
     - 1,106 and 1,109

The scan shift test (``tests/scan/kwdr_scan_tb.sv`` with the ECO's chain
lengths, the recipe of ``make eco-scan-test``) passed on the ECO netlist, and
failed as it should on a copy with chain 3 cut (the recipe of
``make eco-scan-fault``)::

   chain 6 length  1106 mismatches 0
   chain 7 length  1109 mismatches 0
   PASS every chain shifts its pattern through

``signoff run`` on a copy of ``signoff/kwdr_eco.toml`` pointed at the outputs,
``--only frozen,placement,equiv,rtl,goals,antenna,slack -j 4``:

=========== ====== ==========================================================
check       result what failed
=========== ====== ==========================================================
placement   pass
antenna     pass
equiv       pass   6 of 6, against the resynthesized patched netlist
slack       fail   setup/func/slow -1.882 ns, the base's own miss; hold and
                   every other item pass
frozen      fail   only the dev base's unused flops and ties (removed); the
                   2 new flops and 3 swept gates are covered by ``except``
goals      pass   ``eco_cells`` 88 of at most 200 (sign-off's
                   ``cells_added`` 88, ``cells_moved`` 0); the locked goals
                   that this run does not measure report an error
rtl         fail   525 of 9,178 registers and 316 of 4,256 macro inputs
                   differ, with 393 RTL registers unmatched, mostly outside
                   the drain paths (``u_input.control_word[0]``, input-buffer
                   masks)
=========== ====== ==========================================================

The rtl failure is not understood. equiv passes against the netlist that
synthesis makes from the same RTL, and R18's rtl check passed on this
database against its own RTL, which differs from this one only by the
``group_noise_index`` registers. The clean build's ECO run will show whether
it follows the development base.

Notes
=====

- The routed base had 24 antenna nets (R18), none of them the ECO's. The
  ECO's antenna rounds repaired them with 50 of its 51 diodes, so the ECO
  revision passes the antenna check where the base does not.
- Slow setup improved from -2.501 to -1.890 ns after the ECO, on nets that the
  ECO did not touch. We have not looked into it; the rerouted antenna nets are
  the likely cause.
- The finishing stage of commit 0d5241c stopped at its net comparison, after
  it had written the final database, netlist and SPEF copies: a wire's
  bounding box comes back as an optional that the Tcl binding can't read.
  783b3cf compares length and shape count instead, and the report above was
  written by that version from the final database.
- The hold repair placed 26 delay cells for 4 endpoints, 3 of them the base's
  own fast-corner misses, because it repairs to a margin of 30 ps.
- Not run: the DRC and LVS decks on the ECO's GDS (streamed without error),
  the bench and gate-level simulation of the ECO netlist, and the other
  sign-off checks. The GDS is not the clean build's, so the handoff views
  were not written from it.
- Detailed routing took most of the time: about 12 minutes a pass on a loaded
  machine, five passes in all (edit, two antenna rounds, hold cells, one more
  antenna round).
