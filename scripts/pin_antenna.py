import json
import os
import sys

from openroad import Design, Tech


def fail(message):
    sys.exit(f"pin_antenna: {message}")


# openroad -python passes no arguments to the script, so the paths come from the environment.
for variable in ("CHECK_DB", "OUT_FILE"):
    if not os.environ.get(variable):
        fail(f"{variable} is not set")
database = os.environ["CHECK_DB"]
if not os.path.isfile(database):
    fail(f"no database {database}")

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
if block is None:
    fail(f"{database} holds no block")

# AREAS BY PORT
# Every layer entry counts, because the abstract gives one figure a pin for all layers.
ports = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None:
        fail(f"port {bterm.getName()} has no net")
    gate_area = 0.0
    diff_area = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        model = mterm.getDefaultAntennaModel()
        if model is not None:
            gate_area += sum(area for area, layer in model.getGateArea())
        diff_area += sum(area for area, layer in mterm.getDiffArea())
    ports[bterm.getName()] = {"gate_area": gate_area, "diff_area": diff_area}
if not ports:
    fail(f"{database} has no ports")

with open(os.environ["OUT_FILE"], "w") as out:
    json.dump({"design": block.getName(), "database": database, "ports": ports}, out, indent=1, sort_keys=True)
    out.write("\n")
gated = sum(1 for areas in ports.values() if areas["gate_area"] > 0)
diffused = sum(1 for areas in ports.values() if areas["diff_area"] > 0)
print(f"pin_antenna: {len(ports)} ports of {block.getName()}, {gated} with gate area, {diffused} with diffusion area")
