=========================================================
E7a The ECO revision's rtl check with its inputs swapped
=========================================================

The ECO revision (E6 on R30, in a copy of the release build) fails
sign-off's ``rtl`` check on logic that the ECO does not touch. We wanted to
know which input the failure follows: the final netlist, the RTL, or the
synthesized netlist that ``files.synth`` names. Each run below is
``signoff run CONFIG --only rtl -j 3 -v`` with its own output folder,
signoff 1.6d, at a5f023a. ``-D`` sets the entry of ``[vars]`` shown.

Runs
====

========== =================== ================================ ================================ ====== ==========================================
run        configuration       final netlist (``database``)     ``files.synth`` (``netlist``)    time   result
========== =================== ================================ ================================ ====== ==========================================
as is      ``kwdr_eco.toml``   ``build/eco/final.odb``          ``build/eco/synth/kwdr.v``       136 s  4 of 6; 525 registers, 316 macro inputs
(a)        ``kwdr_eco.toml``   ``build/eco/final.odb``          ``build/synth/kwdr.v`` (base)    143 s  4 of 6; 525 registers, 316 macro inputs
(b)        ``kwdr.toml``       ``build/kwdr/final.odb``         ``build/eco/synth/kwdr.v``       121 s  6 of 6
(c)        ``kwdr_eco.toml``   ``build/eco/synth/kwdr.odb``     ``build/eco/synth/kwdr.v``       107 s  6 of 6
(d)        ``kwdr_eco.toml``   ``build/kwdr/final.odb``         ``build/eco/synth/kwdr.v``       131 s  4 of 6; 521 registers, 316 macro inputs
========== =================== ================================ ================================ ====== ==========================================

(a) and (b) are the swaps: the ECO netlist against the patched RTL with
the base synthesis, and the base netlist against the base RTL with the
patched synthesis. (c) is the patched synthesis itself against the patched
RTL, as in R29's record. (d) is the base netlist against the patched RTL,
a pair that really differs (no ``group_halve``, the old gain select).
E2's record ran the pairs of (c) and (d) on R24 and E2 with the same
counts; (a) and (b) are new.

The check's own lines, (a)::

   OPEN  rtl          4 of 6 items passed, 138 s
           fail registers: 525 of 9178 registers' next states differ from the RTL: u_input.control_word[0], u_drain.g_path[0].u_path.product_detail_high[0], ... and 520 more
           pass clocks: 9114 of 9114 registers' clocks and edges proved equal to the RTL
           pass resets: 9114 of 9114 registers' resets and sets proved equal to the RTL
           fail macros: 316 of 4256 macro inputs differ from the RTL: u_filter.u_ibuf.g_buffer[3].u_sram.u_macro/A_ADDR[8], ... and 311 more
           note: 393 registers of the RTL have no partner: u_drain.g_path[0].u_path.select_detail[0], u_drain.g_path[0].u_path.group_magnitude[0], u_drain.g_path[0].u_path.group_detail[0], ... and 388 more
           note: 48 registers of the final netlist have no partner: u_input.g_log2[0].u_log2.table_base[0], ... and 43 more

(b)::

   PASS  rtl          6 of 6 items passed, 118 s
           pass registers: 9247 of 9247 registers' next states proved equal to the RTL
           pass macros: 4256 of 4256 macro inputs proved equal to the RTL

(c)::

   PASS  rtl          6 of 6 items passed, 104 s
           pass registers: 9249 of 9249 registers' next states proved equal to the RTL
           pass macros: 4256 of 4256 macro inputs proved equal to the RTL

(d)::

   OPEN  rtl          4 of 6 items passed, 127 s
           fail registers: 521 of 9176 registers' next states differ from the RTL: u_input.control_word[0], u_drain.g_path[0].u_path.product_detail_high[0], ... and 516 more
           note: 395 registers of the RTL have no partner: ...
           note: 48 registers of the final netlist have no partner: u_input.g_log2[0].u_log2.table_base[0], ...

Points lists
============

``points.txt`` of (a) is byte for byte that of the run as is. Its lines by
kind, with those of (d); (b) and (c) list nothing:

=============================================== ======== ========
kind                                            (a)      (d)
=============================================== ======== ========
``differs registers``                           1        1
``undecided registers``                         13       17
``unmatched registers``                         524      520
``unmatched macros``                            316      316
``only in the RTL``                             393      395
``only in the final netlist``                   48       48
ABC's conflict limit (``abc.log.cmd``)          100      100
=============================================== ======== ========

The head of (a)'s list, and its only ``differs`` line::

   unmatched macros u_filter.u_ibuf.g_buffer[3].u_sram.u_macro/A_ADDR[8]
   unmatched macros u_filter.u_ibuf.g_buffer[3].u_sram.u_macro/A_BM[0]
   ...
   unmatched registers u_drain.g_path[0].u_path.product_detail_high[0]
   ...
   undecided registers u_drain.g_path[1].u_path.select_gain[0]
   differs registers u_input.control_word[0]
   only in the final netlist: u_input.g_log2[0].u_log2.table_base[0]

Of the "525 registers that differ", one is a ``differs`` point and 524 are
``unmatched``. The one that differs, ``u_input.control_word[0]``, is paired
wrongly: in both final netlists the flops named ``control_word[0][4]`` to
``[7]`` take their D from ``control_word[0][0]`` to ``[3]``, so they hold
the RTL's ``control_word[1]``. Runs (b) and (c) conflict at 3,000 and list
nothing.

Verdict
=======

The failure follows the final netlist together with the RTL, not
``files.synth``. With the base synthesis in ``files.synth``, the ECO run's
points list is unchanged, and the base revision passes with the patched
synthesis in it. The same register set passes in (c), because the patched
synthesis holds exactly the ECO netlist's registers (E7b). The signature
of the failure, ``control_word[0]`` first with 393 or 395 unpartnered RTL
registers and the 48 ``table_base`` and ``table_step`` flops, also appears
in (d), whose real difference lies only in the drain paths. That signature
therefore tells nothing about ``u_input``.

``signoff run signoff/kwdr_eco.toml --only equiv -j 3`` on the same ECO
netlist (38 s) passed: ``8914 of 8914 registers' next states proved equal
to the synthesised netlist``, and 4,256 of 4,256 macro inputs. So equiv
proves ECO = patched synthesis, (c) proves patched synthesis = patched RTL,
and the rtl check still rejects ECO = patched RTL.

Not run: the check's log of which RTL reading it pairs with is not in its
output folder, so why the ECO netlist takes the path of (d) could not be
read from the output.
