============================================
E3 The dark-halo ECO on R25's final database
============================================

The ECO stages (``flow/eco.tcl``, ``flow/eco_finish.tcl``, with the fanout
buffers of bfd12b8) on R25's final database, run by make in R25's
checkout beside the base revision's GDS and views, on four threads, from
01:13 to 02:33. No sign-off run was made on it. Its views are in
``views/eco/``.

From ``build/eco/eco.rpt``::

   added                                    80
   removed                                   3
   moved                                     0
   resized                                   0
   added and moved                          80  (limit 200)
   added gates                              60
   added antenna diodes                      1
   added hold delay cells                   15
   added flops                               2
   added tie cells                           2
   new nets                                 79
   existing nets rerouted                   89
   drain region density 38.4% before, 38.5% after

The base revision's one hold miss (-0.011 ns at the fast corner, see R25)
is inside what the ECO's hold step repairs, so 15 of the 80 cells are hold
delay cells, against none in E2. Setup and hold are met at both corners by
the stage's extraction after the ECO. The new flops joined clock leaves of
7 and 5 sinks (``clknet_leaf_6`` and ``clknet_leaf_16`` of the drain paths'
trees) and chain 7. The antenna step after the hold repair ran two rounds
(1 net, then 0).

Not run on E3: a full sign-off run, the scan shift test and the notch check.

The rtl check on E3
===================

On the next day, in R25's checkout, ``signoff run signoff/kwdr_eco.toml
--only rtl`` ran on E3 in its own output folder (226 s), and two more runs
with one ``[vars]`` entry changed by ``-D`` (about 4 minutes each):

===================================================== ============================
run                                                    result
===================================================== ============================
patched RTL, E3's final netlist                        fail: 525 of 9,178 registers,
                                                       316 of 4,256 macro inputs
patched RTL, R25's base final netlist (no ECO cell)    fail: 521 of 9,176 registers,
(``-D database=build/kwdr/final.odb``)                 316 macro inputs
base configuration with the resynthesized patched      pass, 6 of 6
netlist as ``files.synth`` (``-D netlist=...``)
===================================================== ============================

E3 fails as E1 and E2 did, with the same registers unpartnered (the log2
converters' ``table_base`` and ``table_step`` on the netlist side; on the
RTL side the log2 ``index`` registers, the input-buffer write registers and
the drain paths' ``group_detail``, ``group_magnitude`` and
``select_detail``). The base final netlist, which really lacks the ECO, is
reported in almost the same way; the third run shows that the rtl check
does not compare against ``files.synth``. The cause is still not found, and
the row ``kwdr_eco:rtl`` stays open.
