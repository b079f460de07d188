================================================
E7b Registers of the base and patched syntheses
================================================

The ECO revision's failing rtl check leaves 48 flops of the final netlist
without a partner, all ``u_input.g_log2[*].u_log2.table_base`` and
``table_step``, and we had read R29's record as saying that the patched
synthesis keeps ``index`` there where the base synthesis keeps
``table_base``. If so, the patched RTL would move synthesis's choices in
modules that the ECO leaves alone, and an ECO-only synthesis option could
bring them back. We compared the two syntheses in the release build:
``build/synth/kwdr.v`` (base, ``make synth``) and
``build/eco/synth/kwdr.v`` (patched, ``make eco-synth``), both from
``flow/synth.tcl`` at a5f023a.

Registers
=========

``scripts/synth_registers.py build/synth/kwdr.v build/eco/synth/kwdr.v``
(new) keys every flop, latch and clock gate as ``flow/eco.tcl`` does: by
instance name without Yosys's cell type, or by output net for the four
numbered FIFO flops::

   registers in build/synth/kwdr.v: 8922
   registers in build/eco/synth/kwdr.v: 8924
   in both: 8922
   in both, with another output net: 0
   in both, with another instance name: 6
   only in the second: u_drain.g_path[0].u_path.group_halve (...)
   only in the second: u_drain.g_path[1].u_path.group_halve (...)
   renamed: u_drain.g_path[0].u_path.select_gain[9]: ...$_DFF_P_ -> ...$_SDFF_PP0_, output unchanged
   renamed: u_drain.g_path[1].u_path.select_gain[9]: ...$_DFF_P_ -> ...$_SDFF_PP0_, output unchanged
   renamed: u_input.u_fifo.write_gray[1]: _224337_ -> _223611_, output u_input.u_fifo.write_gray[1] -> u_input.u_fifo.write_gray[1]
   (write_gray[2] to [4] the same)

Outside the two drain paths, the syntheses hold the same registers under
the same names with the same output nets. The only other differences are
the numbers Yosys gives the FIFO's ``write_gray[1]`` to ``[4]`` flops,
which ``flow/eco.tcl`` already matches by output net. Both keep
``table_base`` and ``table_step`` (12 flops in each converter), and
neither keeps ``index``. The script's ``--names`` option looks up the
rtl check's unpartnered registers (E7a, run (a)) in both netlists:

================================================ ===== ============ ============= =======
names from ``points.txt``                        both  first only   second only   neither
================================================ ===== ============ ============= =======
393 "only in the RTL"                            61    0            0             332
48 "only in the final netlist"                   48    0            0             0
================================================ ===== ============ ============= =======

``scripts/synth_registers.py build/kwdr/final.v build/eco/final.v`` finds
the same for the final netlists: 8,922 in both, none renamed, and the two
``group_halve`` flops added.

Where table_base comes from
===========================

The move is made in both syntheses, by the same passes and in the same
order (``yosys.log`` of each)::

   Executing MEMORY_DFF pass (merging $dff cells to $memrd).
   Checking read port address `$auto$proc_rom.cc:155:do_switch$14'[0] in module `\kwdr_log2$kwdr.u_input.g_log2[0].u_log2': merged address FF to cell.
   Executing MEMORY_MAP pass (converting memories to logic and flip-flops).
   Extracted data FF from read port 0 of kwdr_log2$kwdr.u_input.g_log2[0].u_log2.$auto$proc_rom.cc:155:do_switch$14: $$auto$proc_rom.cc:155:do_switch$14$rdreg[0]

``proc_rom`` turns the converter's ``case (index)`` into a ROM,
``memory_dff`` takes the 4-bit ``index`` register in as the read port's
address register, and ``memory_map`` puts the register back on the data
side. The flops then drive the ROM's outputs ``table_base`` and
``table_step`` and take their names, and ``opt_dff`` gives two bits of
each converter a synchronous set. Each log has 4 "merged address FF" and
9 "Extracted data FF" lines (the four converters, the two ``u_exp2``
tables of each drain path and the FIFO's entry array). The converters are
still modules of their own at that point, because ``flatten`` comes later
in ``flow/synth.tcl``, so the drain-path change cannot reach them.
``index`` is the RTL's name: 12 of its 16 bits are among the rtl check's
393 unpartnered RTL registers, and this is the ``index`` that R29's record
sets against ``table_base``.

Verdict
=======

No change was made. The patched synthesis already has the base
synthesis's registers in every module that the ECO does not change, so an
ECO-only synthesis option has nothing to bring back. No change to the
base synthesis would help either: the ECO netlist takes its registers
from the base revision's final database whatever the patched synthesis
holds, and the base revision passes the rtl check with the same
``table_base`` flops (E7a, run (b)). ``make eco`` was not rerun, since its
inputs did not change. The moved log2 registers are shared by a passing
run and a failing one, so they are not the cause. Why the rtl check takes
the failing path on the ECO netlist stays open (E7a, E7c).
