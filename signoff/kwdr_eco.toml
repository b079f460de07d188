include = ["signoff/kwdr_eco.limits.toml", "signoff/kwdr_power.toml"]
design = "build/eco/tree/design.json"

[vars]
netlist = "build/eco/synth/kwdr.v"
database = "build/eco/final.odb"
layout = "build/eco/final.gds"
handoff = "build/handoff_eco"

[files]
synth = "$netlist"
odb = "$database"
gds = "$layout"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/kwdr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/kwdr_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and the chains are stitched by location after it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axis_aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axis_aresetn"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers so that scan controls the resets from the pins"

[[crossing]]
scheme = "synchroniser"
from = ["u_input.u_fifo.read_gray", "u_input.u_fifo.write_gray"]
reason = "FIFO pointers in Gray code, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.reset_request", "u_reset.bus_halt", "u_reset.bus_flush", "u_reset.core_flush"]
reason = "level handshake of the reset ordering and the FIFO flush, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_input.u_fifo.entry"]
to = ["u_input.u_fifo.head_word"]
reason = "FIFO words, read only at slots that the synchronized write pointer has passed"

# The committed copies in views/eco/ against those that make handoff-eco has just written
[[rebuilt]]
committed = "views/eco/kwdr.lef"
built = "$handoff/kwdr.lef"

[[rebuilt]]
committed = "views/eco/kwdr_slow.lib"
built = "$handoff/kwdr_slow.lib"

[[rebuilt]]
committed = "views/eco/kwdr_fast.lib"
built = "$handoff/kwdr_fast.lib"

# The block's share of the 3% static drop; the chip's grid takes the other half
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# The chip's power budget for the block at the sustained workload
[[goal]]
figure = "power_mw"
max = 131

# ECO ON THE BASE REVISION'S DATABASE
# Flow/eco.tcl edits the base revision's final database. The two group_halve flops are new sinks
# of existing drain-path leaves. The three gates are the base revision's logic in front of
# select_gain[0] in each path, which the new cone doesn't read, so the ECO removes them.
[frozen]
start = "build/kwdr/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_drain.g_path[0].u_path.group_halve$_DFF_P_",
  "u_drain.g_path[1].u_path.group_halve$_DFF_P_",
  "_113885_",
  "_113889_",
  "_121604_",
]
reason = "the ECO adds one flag flop per drain path on a free leaf sink and removes the gates that its new cone leaves without a load; no cell of the base revision moves"

# At most 200 cells added or moved by the ECO, fillers and antenna diodes aside
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 200
