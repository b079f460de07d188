====================================================
E7c The log2 registers as retimed registers (trial)
====================================================

Sign-off's rtl check lets a configuration list registers that synthesis
moved (``[[retimed]]``). What they feed is then judged on random runs
instead of by proof. This was to be the last resort for the ECO
revision, and only if the check paired registers through
``files.synth`` and the two syntheses could not be made to agree. Neither
holds. E7a shows that the failure does not follow ``files.synth``, and
E7b shows that the syntheses already agree. So ``signoff/kwdr_eco.toml``
was not changed. One trial still shows what such an entry would do.

Trial
=====

The trial used a configuration outside the repository that includes
``signoff/kwdr_eco.toml`` and adds the one set of registers that synthesis
is known to move (E7b)::

   [[retimed]]
   registers = ["u_input.g_log2[*].u_log2.index"]
   reason = "trial: memory_dff merges the log2 index register into the table ROM and memory_map puts it behind the ROM as table_base and table_step"

``signoff run TRIAL.toml --only rtl -j 3 -v``, own output folder, 126 s::

   FAIL  rtl          4 of 6 items passed, 122 s
           fail registers: 525 of 9178 registers' next states differ from the RTL: u_input.control_word[0], u_drain.g_path[0].u_path.product_detail_high[0], ... and 520 more
           fail macros: 316 of 4256 macro inputs differ from the RTL: u_filter.u_ibuf.g_buffer[3].u_sram.u_macro/A_ADDR[8], ... and 311 more
           note: no register of [[retimed]] reaches these, so they must be proved: u_filter.u_ibuf.g_buffer[3].u_sram.u_macro/A_ADDR[8], u_filter.u_ibuf.g_buffer[3].u_sram.u_macro/A_BM[0], ... and 803 more
           note: 393 registers of the RTL have no partner: ...
           note: 48 registers of the final netlist have no partner: u_input.g_log2[0].u_log2.table_base[0], ...

The points list is byte for byte that of the run without the entry (E7a).
E2's record had the same result for this entry on E2's netlist.

============================================ ============== ==============
figure                                       without entry  with entry
============================================ ============== ==============
registers' next states that differ           525 of 9,178   525 of 9,178
macro inputs that differ                     316 of 4,256   316 of 4,256
RTL registers without a partner              393            393
netlist registers without a partner          48             48
failing points no listed register reaches    --             808
============================================ ============== ==============

A second trial, the ECO's final database with the two changed
``select_gain[9]`` flops renamed from ``$_DFF_P_`` to the patched
synthesis's ``$_SDFF_PP0_`` (``-D database=``, 134 s), also gave exactly
the same points list. The cell type in a register's name does not steer
the check.

Verdict
=======

Not committed. The check itself says that 808 of its failing points lie
outside anything that the moved log2 registers reach, so no entry for
them can settle the check. The few failing points that they do reach,
such as the converters' ``luma`` outputs, are still listed as unmatched
with the entry. The other failing points are the SRAM wrappers' macro
inputs and capture registers (``u_sram.rdata``), the drain paths'
products, gain selects and exp2 gains, the input buffer's write address
and the input stage's control word. Synthesis moved none of these. It
merged some, and the check handles those merged registers on the base
revision. To list them would put logic that synthesis did not move on
random runs, and the base revision passes the same check with no entry at
all. With the trial's entry, the points that would rest on random runs
are those that the log2 ``index`` registers feed: the converters'
``table_base``, ``table_step`` and ``luma`` flops.
