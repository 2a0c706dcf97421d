#!/usr/bin/env python3
# ============================================================================
# case_faults.py  Testbench runs against the faults in tests/faults
# ============================================================================

import argparse
import concurrent.futures
import json
import pathlib
import re
import shlex
import shutil
import subprocess
import sys

COPIED = ("rtl", "tb", "macros")
RUN_LINE = re.compile(r"^Run:\s+(\+\S+(?:\s+\+\S+)*)\s*$", re.MULTILINE)
FAULT_LINE = re.compile(r"^Fault:\s+(.+)$", re.MULTILINE)
REVISION_LINE = re.compile(r"^Revision:\s+(\S+)\s*$", re.MULTILINE)
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b", re.MULTILINE)
FIRST_ERROR = re.compile(r"^(ERROR .*|BENCH FAIL.*)$", re.MULTILINE)
ASSERTION = re.compile(r"^ERROR: \S+\.sv:\d+: (.*)$", re.MULTILINE)


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

def write_run_file(path, tree, arguments, plusargs):
    """Design files in the order of design.json, then the macro models, the bench and the plusargs."""
    with open(arguments.root / "design.json") as handle:
        design = json.load(handle)["files"]
    sources = [tree / f for f in design + arguments.macros + arguments.bench]
    path.write_text("".join(f"{s}\n" for s in sources) + "".join(f"{p}\n" for p in plusargs))


# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------

def simulate(command, run_file, log, timeout, cwd):
    """Runs the simulator. Returns the exit code, or None after a time-out."""
    words = [w.replace("{list}", str(run_file)) for w in shlex.split(command)]
    with open(log, "w") as out:
        try:
            result = subprocess.run(words, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def judge(log, code, expected):
    """Outcome text and whether it is the expected verdict."""
    if code is None:
        return "time-out", False
    text = log.read_text(errors="replace")
    verdicts = VERDICT.findall(text)
    if len(verdicts) != 1:
        return f"no verdict line (exit {code}, {len(verdicts)} BENCH lines)", False
    verdict = verdicts[0]
    if expected == "PASS" and code != 0:
        return f"BENCH PASS but the simulator exited {code}", False
    first = FIRST_ERROR.search(text)
    detail = first.group(1) if verdict == "FAIL" and first else ""
    outcome = f"BENCH {verdict}" + (f": {detail}" if detail else "")

    # An assertion of the design fails the run too, whatever the bench says
    assertions = ASSERTION.findall(text)
    if assertions:
        outcome += f"; {len(assertions)} design assertion errors, first: {assertions[0]}"
    caught = verdict == "FAIL" or (code != 0 and bool(assertions))
    if expected == "PASS":
        return outcome, verdict == "PASS" and not assertions
    return outcome, caught


def apply_patch(patch, folder, log):
    """Applies a patch for -p1 in folder, with its output appended to log. True if it applies."""
    applied = subprocess.run(["patch", "-p1", "--batch", "--forward", "--quiet", "-i", str(patch.resolve())],
                             cwd=folder, capture_output=True, text=True)
    with open(log, "a") as out:
        out.write(applied.stdout + applied.stderr)
    return applied.returncode == 0


def run_fault(patch, arguments):
    """Name, fault, plusargs, and the outcome of the faulted and the unchanged run."""
    name = patch.stem
    header = patch.read_text()
    run = RUN_LINE.search(header)
    fault = FAULT_LINE.search(header)
    if not run or not fault:
        return name, "", "", "patch has no Fault or Run line", False, "not run", False
    # A fault of the final revision says "Revision: final" and is put into
    # the final sources, the patches of eco/ applied to the copy first. One
    # of the release_disable change goes onto the final sources with the
    # change's patches applied after them.
    revision = REVISION_LINE.search(header)
    stacks = {"final": arguments.eco, "release_disable": arguments.eco + arguments.change}
    if revision and revision.group(1) not in stacks:
        return name, fault.group(1), "", f"unknown revision {revision.group(1)}", False, "not run", False
    patched = revision is not None

    plusargs = run.group(1).split()
    folder = arguments.out / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for part in COPIED:
        shutil.copytree(arguments.root / part, folder / part)

    # the unchanged run takes the tree as it stands, or its final sources
    clean_tree = arguments.root
    if patched:
        for eco in stacks[revision.group(1)]:
            if not apply_patch(eco, folder, folder / "patch.log"):
                return name, fault.group(1), " ".join(plusargs), f"{eco} does not apply", False, "not run", False
        clean_tree = folder / revision.group(1)
        for part in COPIED:
            shutil.copytree(folder / part, clean_tree / part)

    if not apply_patch(patch, folder, folder / "patch.log"):
        return name, fault.group(1), " ".join(plusargs), "patch does not apply", False, "not run", False

    # faulted copy, then the same run on the unchanged tree
    write_run_file(folder / "fault.f", folder, arguments, plusargs)
    code = simulate(arguments.command, folder / "fault.f", folder / "fault.log", arguments.timeout, arguments.root)
    faulted, faulted_ok = judge(folder / "fault.log", code, "FAIL")

    write_run_file(folder / "clean.f", clean_tree, arguments, plusargs)
    code = simulate(arguments.command, folder / "clean.f", folder / "clean.log", arguments.timeout, arguments.root)
    clean, clean_ok = judge(folder / "clean.log", code, "PASS")
    label = f" ({revision.group(1)})" if patched else ""
    return name, fault.group(1), " ".join(plusargs) + label, faulted, faulted_ok, clean, clean_ok


# ----------------------------------------------------------------------------
# All faults
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Each patch's run must fail on a patched copy and pass as is.")
    parser.add_argument("--command", required=True,
                        help="simulator command that compiles and runs, with {list} for the file list")
    parser.add_argument("--faults", type=pathlib.Path, default=pathlib.Path("tests/faults"))
    parser.add_argument("--eco", type=pathlib.Path, nargs="*", default=[],
                        help="patches of the final revision in order, for a fault whose header says Revision: final")
    parser.add_argument("--change", type=pathlib.Path, nargs="*", default=[],
                        help="patches of the release_disable change in order, applied after --eco, for a fault whose header says Revision: release_disable")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--only", nargs="*", default=[])
    arguments = parser.parse_args()
    arguments.root = pathlib.Path.cwd()
    arguments.out = arguments.out.resolve()

    patches = sorted(arguments.faults.glob("*.patch"))
    if arguments.only:
        patches = [p for p in patches if p.stem in arguments.only]
    if not patches:
        print(f"no patches in {arguments.faults}")
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda p: run_fault(p, arguments), patches))

    failures = 0
    for name, fault, plusargs, faulted, faulted_ok, clean, clean_ok in results:
        good = faulted_ok and clean_ok
        failures += not good
        print(f"{'ok  ' if good else 'FAIL'} {name:<28} {plusargs}")
        print(f"     {fault}")
        print(f"     with the fault:  {faulted}")
        print(f"     as is:           {clean}")
    print(f"{len(results) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
