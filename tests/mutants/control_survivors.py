#!/usr/bin/env python3
import sys

from hand_bench import NONE, Edit, main

# Each edit acts in every instance of its module, where sign-off's mutant sits in one.
EDITS = [
    Edit("bank_write_enable_unreset", "write_enable of the tile banks never reset (sign-off's 96 is bank 7's)",
         "rtl/kwdr_filter_bank.sv",
         """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable  <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      read_enable  <= read_slot.valid & (read_slot.pass != 2'd0);
      write_enable <= write_slot.valid & (write_slot.pass != 2'd3);
    end
  end
""",
         """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable  <= 1'b0;
    end else begin
      read_enable  <= read_slot.valid & (read_slot.pass != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    write_enable <= write_slot.valid & (write_slot.pass != 2'd3);
  end
""", NONE),
    Edit("control_write_flush_low", "core_flush stuck at 0 in the clear of control_write (sign-off's 99)",
         "rtl/kwdr_input.sv",
         """    end else if (core_flush) begin
      control_write  <= '0;""",
         """    end else if (core_flush) begin
      control_write  <= {control_write[0], parsed_write};""", NONE),
    Edit("bank_read_issued_high", "read_issued stuck at 1 in the tile-bank wrappers (sign-off's 108 is bank 6's)",
         "rtl/kwdr_sram_2p_512x32.sv",
         """    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= rd_en;
    end""",
         """    if (!rst_n) begin
      read_issued <= 1'b1;
    end else begin
      read_issued <= 1'b1;
    end""", NONE),
    Edit("capture_upper_unreset", "capture_upper never reset (sign-off's 98, set aside by rule)",
         "rtl/kwdr_sequencer.sv",
         """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed <= '0;
    end else begin
      delayed <= slot[SLOT_DEPTH-1:0];
    end
  end

  assign slot = {delayed, current};
""",
         """  slot_t [SLOT_DEPTH:1] delayed_reset;
  logic                 capture_upper_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_reset <= '0;
    end else begin
      delayed_reset <= slot[SLOT_DEPTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    capture_upper_free <= slot[IBUF_CAPTURE-1].upper;
  end

  always_comb begin
    delayed = delayed_reset;
    delayed[IBUF_CAPTURE].upper = capture_upper_free;
  end

  assign slot = {delayed, current};
""", NONE),
]

if __name__ == "__main__":
    sys.exit(main("control", "tests/mutants/control_survivors.py", "control-hand-mutants", "signoff/kwdr.toml", EDITS))
