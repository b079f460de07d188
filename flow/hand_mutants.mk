# HAND-BUILT MUTANTS
# Each set copies the tree once per edit into build/mutants/SET/ and runs the bench on the copy
# with sign-off. The script fails when a mutant is caught by other runs than its table expects.
MUTANT_JOBS := 3

.PHONY: eco-hand-mutants gate-hand-mutants control-hand-mutants hand-mutants hand-mutants-fault

eco-hand-mutants:
	python3 tests/mutants/eco_dark_halo.py --jobs $(MUTANT_JOBS)

gate-hand-mutants:
	python3 tests/mutants/gate_enables.py --jobs $(MUTANT_JOBS)

control-hand-mutants:
	python3 tests/mutants/control_survivors.py --jobs $(MUTANT_JOBS)

hand-mutants: eco-hand-mutants gate-hand-mutants control-hand-mutants

# A set with an edit whose text is not in its file, and one with a wrong expectation. The target
# passes only if the script fails on each, for that reason and before any bench run of the first.
hand-mutants-fault:
	python3 tests/mutants/fault_set.py
