#!/usr/bin/env python3
import dataclasses
import sys

import eco_dark_halo
import gate_enables
from hand_bench import NONE, ROOT, run_set

# MISSING TEXT
# The flag line with the sign taken from bit 14, which the drain path does not have.
edit = dataclasses.replace(eco_dark_halo.EDITS[0], original=eco_dark_halo.FLAG.replace("[15]", "[14]"))
status = run_set("fault_missing_text", "tests/mutants/fault_set.py", "hand-mutants-fault", "signoff/kwdr_eco.toml",
                 [edit], patches=("eco/rtl.patch", "eco/tb.patch"))
summary = (ROOT / "build/mutants/fault_missing_text/summary.txt").read_text()
missing_caught = status != 0 and "NOT RUN" in summary and "occurs 0 times" in summary
print(f"{'caught' if missing_caught else 'MISSED'}: edit whose original text is not in its file")

# WRONG EXPECTATION
# A FIFO entry gate held closed loses every beat, so expecting it to survive must fail.
edit = dataclasses.replace(gate_enables.EDITS[0], caught_by=NONE)
status = run_set("fault_expectation", "tests/mutants/fault_set.py", "hand-mutants-fault", "signoff/kwdr.toml",
                 [edit], jobs=2)
rows = (ROOT / "build/mutants/fault_expectation/summary.txt").read_text().splitlines()
expectation_caught = (status != 0
                      and any(row.startswith(edit.name) and row.endswith("DIFFERS") for row in rows)
                      and any(row.startswith("unmutated") and row.endswith("as expected") for row in rows))
print(f"{'caught' if expectation_caught else 'MISSED'}: mutant expected to survive that every run catches")

sys.exit(0 if missing_caught and expectation_caught else 1)
