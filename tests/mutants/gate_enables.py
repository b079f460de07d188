#!/usr/bin/env python3
import sys

from hand_bench import EVERY, NONE, Edit, main

ENTRY = ".enable      (entry_write),"
CAPTURE = ".enable      (read_issued),"
TABLE = ".enable      (cfg_wr_en & ~cfg_wr_addr[7]),"
CURVE = ".enable      (cfg_wr_en & cfg_wr_addr[7]),"
LOW = ".enable      (1'b0),"
HIGH = ".enable      (1'b1),"

# The weights gate and the tile-bank capture gate survive when held open. A configuration
# register keeps its own write enable behind the gate, and the macro's output changes only
# on a read, so a capture in every cycle stores the same word.
EDITS = [
    Edit("fifo_entry_low", "FIFO entry gate enable tied to 0", "rtl/kwdr_fifo.sv", ENTRY, LOW, EVERY),
    Edit("fifo_entry_high", "FIFO entry gate enable tied to 1", "rtl/kwdr_fifo.sv", ENTRY, HIGH, EVERY),
    Edit("queue_entry_low", "queue entry gate enable tied to 0", "rtl/kwdr_skid.sv", ENTRY, LOW, EVERY),
    Edit("queue_entry_high", "queue entry gate enable tied to 1", "rtl/kwdr_skid.sv", ENTRY, HIGH,
         ("test=backpressure", "test=bus_reset", "test=stalls,seed=1", "test=stalls,seed=2")),
    Edit("weights_low", "weights gate enable tied to 0", "rtl/kwdr_config.sv", TABLE, LOW,
         ("test=config", "test=core_reset", "test=core_reset_in_config", "test=broken_config",
          "test=bus_reset_in_config", "test=stalls,seed=2")),
    Edit("curve_low", "curve gate enable tied to 0", "rtl/kwdr_config.sv", CURVE, LOW,
         ("test=config", "test=core_reset", "test=core_reset_in_config", "test=bus_reset_in_config",
          "test=stalls,seed=2")),
    Edit("input_capture_low", "input-buffer capture gate enable tied to 0", "rtl/kwdr_sram_1p_512x32.sv",
         CAPTURE, LOW, EVERY),
    Edit("output_capture_low", "output-buffer capture gate enable tied to 0", "rtl/kwdr_sram_1p_512x64.sv",
         CAPTURE, LOW, EVERY),
    Edit("bank_capture_low", "tile-bank capture gate enable tied to 0", "rtl/kwdr_sram_2p_512x32.sv",
         CAPTURE, LOW, EVERY),
    Edit("weights_high", "weights gate enable tied to 1", "rtl/kwdr_config.sv", TABLE, HIGH, NONE),
    Edit("bank_capture_high", "tile-bank capture gate enable tied to 1", "rtl/kwdr_sram_2p_512x32.sv",
         CAPTURE, HIGH, NONE),
]

if __name__ == "__main__":
    sys.exit(main("gates", "tests/mutants/gate_enables.py", "gate-hand-mutants", "signoff/kwdr.toml", EDITS))
