import argparse
import concurrent.futures
import dataclasses
import json
import os
import pathlib
import re
import shutil
import signal
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[2]
TREE_ITEMS = ["rtl", "tb", "tests", "model", "design.json"]
EVERY = "every run"
NONE = "none"
RUN_SECONDS = 1800


@dataclasses.dataclass
class Edit:
    name: str
    what: str
    file: str
    original: str
    replacement: str
    caught_by: object                   # EVERY, NONE or a tuple of run names


class SetError(Exception):
    pass


def short_run(name):
    return ",".join(word for word in name.removeprefix("run/").split(",") if not word.startswith("cases="))


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    changed = subprocess.run(["git", "status", "--porcelain", "--", *TREE_ITEMS, "eco"], cwd=ROOT,
                             capture_output=True, text=True)
    if head.returncode or changed.returncode:
        raise SetError("git cannot name the commit of the tree")
    text = head.stdout.strip()
    if changed.stdout.strip():
        text += " with uncommitted changes in " + ", ".join(sorted({line[3:] for line in changed.stdout.splitlines()}))
    return text


# TREE
def build_tree(folder, patches, edit, config):
    tree = folder / "tree"
    tree.mkdir(parents=True)
    for item in TREE_ITEMS:
        source = ROOT / item
        if source.is_dir():
            shutil.copytree(source, tree / item, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(source, tree / item)

    for patch in patches:
        with open(ROOT / patch) as stream:
            result = subprocess.run(["patch", "-p1", "--fuzz=0", "--batch", "-d", str(tree)], stdin=stream,
                                    capture_output=True, text=True)
        if result.returncode:
            raise SetError(f"{patch} does not apply to {tree}: {result.stdout}{result.stderr}")

    relative = tree.relative_to(ROOT)
    result = subprocess.run([str(ROOT / "scripts/tree_design"), str(relative)], cwd=ROOT, capture_output=True, text=True)
    if result.returncode:
        raise SetError(f"scripts/tree_design failed on {relative}: {result.stderr}")

    if edit is not None:
        path = tree / edit.file
        if not path.is_file():
            raise SetError(f"{edit.name}: {edit.file} is not in the tree")
        text = path.read_text()
        count = text.count(edit.original)
        if count != 1:
            raise SetError(f"{edit.name}: the original text occurs {count} times in {edit.file}, not once")
        if edit.replacement == edit.original:
            raise SetError(f"{edit.name}: the replacement equals the original text")
        path.write_text(text.replace(edit.original, edit.replacement))

    # Sign-off names a run after its configuration's file, so the copy keeps the file name.
    text = (ROOT / config).read_text()
    text, count = re.subn(r'^design = ".*"$', f'design = "{relative}/design.json"', text, flags=re.MULTILINE)
    if count != 1:
        raise SetError(f"{config} has {count} design lines, not one")
    copy = folder / pathlib.Path(config).name
    copy.write_text(text)
    return copy


# BENCH
def run_bench(folder, copy):
    out = folder / "signoff"
    command = ["signoff", "run", str(copy.relative_to(ROOT)), "--only", "design,bench", "-j", "1",
               "--out", str(out.relative_to(ROOT))]
    process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True)
    try:
        console, _ = process.communicate(timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        console, _ = process.communicate()
        console += f"stopped after {RUN_SECONDS} s\n"
    (folder / "signoff.console").write_text(" ".join(command) + "\n" + console)

    report_path = out / "report.json"
    if not report_path.is_file():
        return None, f"no report.json (see {(folder / 'signoff.console').relative_to(ROOT)})"
    checks = json.loads(report_path.read_text()).get("checks", {})
    design = checks.get("design", {})
    bench = checks.get("bench", {})
    if design.get("status") != "pass":
        return None, "the design check did not pass"
    runs = {short_run(item["name"]): item["status"] for item in bench.get("items", []) if item["name"].startswith("run/")}
    if not runs:
        return None, "the bench check has no runs"

    # The bench's other items (dut, clocks, reset) judge the runs as a whole and are reported, not counted.
    others = [item["name"] for item in bench["items"] if not item["name"].startswith("run/") and item["status"] != "pass"]
    return runs, f"bench items failing besides the runs: {', '.join(others)}" if others else ""


def failing_runs(runs):
    return [name for name, status in runs.items() if status != "pass"]


def observed_text(runs):
    failing = failing_runs(runs)
    if len(failing) == len(runs):
        return f"every run ({len(runs)} of {len(runs)})"
    if not failing:
        return f"survives (0 of {len(runs)})"
    return f"{len(failing)} of {len(runs)} runs"


def expected_text(caught_by):
    if caught_by == EVERY:
        return "every run"
    if caught_by == NONE:
        return "survives"
    return f"{len(caught_by)} named run" + ("s" if len(caught_by) > 1 else "")


def matches(caught_by, runs):
    failing = {name for name, status in runs.items() if status != "pass"}
    if caught_by == EVERY:
        return failing == set(runs)
    if caught_by == NONE:
        return not failing
    unknown = set(caught_by) - set(runs)
    if unknown:
        raise SetError(f"expected runs that the bench does not have: {', '.join(sorted(unknown))}")
    return failing == set(caught_by)


# SET
def run_set(set_name, script, target, config, edits, patches=(), jobs=3, limit_names=None):
    unknown = set(limit_names or ()) - {edit.name for edit in edits}
    if unknown:
        print(f"FAIL  {set_name}: no edit is named {', '.join(sorted(unknown))}")
        return 1

    folder = ROOT / "build/mutants" / set_name
    summary = folder / "summary.txt"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    header = [f"Generated by {script} (make {target}); rewritten on every run, do not edit.",
              f"Bench: signoff run {config} --only design,bench on a copy of the tree with one edit each."]
    if limit_names:
        header.append(f"Only: {' '.join(limit_names)}")

    reference = Edit("unmutated", "no edit", "", "", "", NONE)
    chosen = [edit for edit in edits if limit_names is None or edit.name in limit_names]
    entries = [reference] + chosen
    try:
        if len({edit.name for edit in entries}) != len(entries):
            raise SetError("two edits share a name")
        for tool in ("signoff", "patch", "git"):
            if shutil.which(tool) is None:
                raise SetError(f"{tool} is not installed")
        header.append(f"Tree: commit {commit()}" + (f", patches {' '.join(patches)}" if patches else ""))
        copies = {edit.name: build_tree(folder / edit.name, patches, None if edit is reference else edit, config)
                  for edit in entries}
    except SetError as error:
        summary.write_text("\n".join(header + ["", f"NOT RUN  {error}", ""]))
        print(f"FAIL  {set_name}: {error}")
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(jobs, 3))) as pool:
        futures = {edit.name: pool.submit(run_bench, folder / edit.name, copies[edit.name]) for edit in entries}
        results = {name: future.result() for name, future in futures.items()}

    rows = []
    notes = []
    failed = 0
    for edit in entries:
        runs, problem = results[edit.name]
        if runs is None:
            observed, verdict = f"not judged: {problem}", "FAIL"
        else:
            observed = observed_text(runs)
            try:
                verdict = "as expected" if matches(edit.caught_by, runs) else "DIFFERS"
            except SetError as error:
                observed, verdict = f"not judged: {error}", "FAIL"
            failing = failing_runs(runs)
            if 0 < len(failing) < len(runs) or edit.caught_by not in (EVERY, NONE):
                notes.append(f"  {edit.name} fails in: {', '.join(failing) or 'no run'}")
                if verdict == "DIFFERS" and edit.caught_by not in (EVERY, NONE):
                    notes.append(f"  {edit.name} should fail in: {', '.join(edit.caught_by)}")
            if problem:
                notes.append(f"  {edit.name}: {problem}")

            # The unmutated tree must pass the whole bench check, or no mutant's result means anything.
            if edit is reference and problem:
                verdict = "FAIL"
        if verdict != "as expected":
            failed += 1
        if edit is reference:
            rows.append((edit.name, "-", "no run fails", observed.replace("survives", "no run fails"), verdict))
        else:
            rows.append((edit.name, edit.file, expected_text(edit.caught_by), observed, verdict))

    widths = [max(len(row[column]) for row in rows + [("mutant", "file", "expected", "observed", "verdict")])
              for column in range(5)]
    lines = header + [""]
    for row in [("mutant", "file", "expected", "observed", "verdict")] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("")
    lines.append(f"{len(rows) - failed} of {len(rows)} as expected" + ("" if not failed else f", {failed} not"))
    if notes:
        lines += ["", "runs and notes:"] + notes
    lines += ["", "edits:"] + [f"  {edit.name}: {edit.what}" for edit in chosen]
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"{'PASS' if not failed else 'FAIL'}  {set_name}: summary in {summary.relative_to(ROOT)}")
    return 1 if failed else 0


def main(set_name, script, target, config, edits, patches=()):
    parser = argparse.ArgumentParser(description=f"Hand-built mutants of the set {set_name}, each run through the bench.")
    parser.add_argument("--jobs", type=int, default=3, help="sign-off runs at a time, at most 3")
    parser.add_argument("--only", nargs="+", help="names of the edits to run")
    args = parser.parse_args()
    return run_set(set_name, script, target, config, edits, patches, args.jobs, args.only)
