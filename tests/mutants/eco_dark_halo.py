#!/usr/bin/env python3
import sys

from hand_bench import EVERY, NONE, Edit, main

DRAIN = "rtl/kwdr_drain_path.sv"
FLAG = "group_halve <= detail_up[15] & pick_base[14] & pick_base[13];"
SELECT = "select_gain <= group_halve ? {1'b0, chosen_gain[9:1]} : chosen_gain;"
DARK_HALO = ("test=dark_halo",)

# Every other run's gains end in two zero bits, and the one above 511 (packet B) meets no
# changed pixel, so the rounding and bit errors show only in test=dark_halo.
EDITS = [
    Edit("flag_stuck_at_0", "flag stuck at 0", DRAIN, FLAG,
         "group_halve <= 1'b0;", EVERY),
    Edit("flag_without_sign", "flag without the sign of D", DRAIN, FLAG,
         "group_halve <= pick_base[14] & pick_base[13];", EVERY),
    Edit("sign_inverted", "sign of D inverted", DRAIN, FLAG,
         "group_halve <= ~detail_up[15] & pick_base[14] & pick_base[13];", EVERY),
    Edit("previous_sign", "flag of the previous pixel's sign", DRAIN, FLAG,
         "group_halve <= group_detail[15] & pick_base[14] & pick_base[13];", EVERY),
    Edit("segment_from_16", "s >= 16 in place of s >= 24", DRAIN, FLAG,
         "group_halve <= detail_up[15] & pick_base[14];", EVERY),
    Edit("segment_from_28", "s >= 28 in place of s >= 24", DRAIN, FLAG,
         "group_halve <= detail_up[15] & pick_base[14] & pick_base[13] & pick_base[12];", EVERY),
    Edit("bit_12_for_13", "base bit 12 in place of bit 13", DRAIN, FLAG,
         "group_halve <= detail_up[15] & pick_base[14] & pick_base[12];", EVERY),
    Edit("only_gain_low", "only gain_low halved", DRAIN, SELECT,
         "select_gain <= (group_halve & below_noise) ? {1'b0, chosen_gain[9:1]} : chosen_gain;", EVERY),
    Edit("only_gain_high", "only gain_high halved", DRAIN, SELECT,
         "select_gain <= (group_halve & ~below_noise) ? {1'b0, chosen_gain[9:1]} : chosen_gain;", EVERY),
    Edit("rounded_up", "half gain rounded up", DRAIN, SELECT,
         "select_gain <= group_halve ? {1'b0, chosen_gain[9:1]} + {9'd0, chosen_gain[0]} : chosen_gain;", DARK_HALO),
    Edit("arithmetic_shift", "bit 9 kept (arithmetic shift)", DRAIN, SELECT,
         "select_gain <= group_halve ? {chosen_gain[9], chosen_gain[9:1]} : chosen_gain;", DARK_HALO),
    Edit("bit_1_dropped", "bit 1 dropped in place of bit 0", DRAIN, SELECT,
         "select_gain <= group_halve ? {1'b0, chosen_gain[9:2], chosen_gain[0]} : chosen_gain;", DARK_HALO),
    # S is 0 when D is 0, so the gain of such a pixel is never seen
    Edit("zero_detail_halved", "D <= 0 in place of D < 0", DRAIN, FLAG,
         "group_halve <= (detail_up[15] | (detail_up == 16'd0)) & pick_base[14] & pick_base[13];", NONE),
]

if __name__ == "__main__":
    sys.exit(main("eco", "tests/mutants/eco_dark_halo.py", "eco-hand-mutants", "signoff/kwdr_eco.toml", EDITS,
                  patches=("eco/rtl.patch", "eco/tb.patch")))
