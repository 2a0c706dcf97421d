#!/usr/bin/env python3
# ============================================================================
# workload_figures.py  Workload figures of both revisions and a macro power estimate
# ============================================================================
#
# Reads the bench logs of one workload run on the base and on the final
# revision, requires both to pass and to have taken the same operations
# (the programs' checksum), and prints the FIGURE lines side by side. The
# macro power is an estimate: the internal energies of the macro's Liberty
# view times the activity that the macro models and the clock probe counted
# in the run's window.

import argparse
import os
import re
import sys

FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$", re.MULTILINE)
ACTIVITY = re.compile(r"^ACTIVITY cycles (\d+) clock_edges (\d+) read_edges (\d+) write_edges (\d+)$", re.MULTILINE)
PROGRAMS = re.compile(r"programs: (\d+) operations, checksum ([0-9a-f]+)")
WINDOW = re.compile(r"window of (\d+) cycles: (\d+) operand sets")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)", re.MULTILINE)

# clock probe lines
PROBE_MACROS = re.compile(r"macros (\d+) unplaced (\d+)")
PROBE_RUN = re.compile(r"run (\d+) (\d+) (\d+) (\d+) (\d+) (\d+)")
PROBE_CYCLES = re.compile(r"cycles (\d+)")
PROBE_WINDOW = re.compile(r"window (\d+) cycles (\d+) rclk_edges (\d+) wclk_edges (\d+) read_edges (\d+) write_edges (\d+)")
PROBE_STRAY = re.compile(r"stray cycles (\d+) in_window (\d+) first_ps (\d+) repeats (\d+)")

# a write-back writes the two macros of its bank index in each of the four slices
MACROS_PER_WRITE_BACK = 8


def liberty_energy(path, pin):
    """Mean of the rise and fall internal energies of a pin or bus, pJ (pF x V^2)."""
    text = open(path).read()
    start = re.search(r"\b(?:pin|bus)\(\s*%s\s*\)" % re.escape(pin), text)
    if not start:
        sys.exit(f"{path}: no pin {pin}")
    block = text[start.end():]
    nxt = re.search(r"\n    (?:pin|bus)\(", block)
    block = block[:nxt.start()] if nxt else block
    values = []
    for kind in ("rise_power", "fall_power"):
        for table in re.finditer(kind + r"\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"", block):
            values += [float(v) for v in table.group(1).split(",")]
    if not values:
        sys.exit(f"{path}: no internal power on {pin}")
    return sum(values) / len(values)


def read_log(path):
    text = open(path, errors="replace").read()
    verdict = VERDICT.findall(text)
    figures = dict(FIGURE.findall(text))
    activity = ACTIVITY.search(text)
    programs = PROGRAMS.search(text)
    window = WINDOW.search(text)
    return {
        "window_ops": int(window.group(2)) if window else 0,
        "verdict": verdict[-1] if verdict else "none",
        "figures": figures,
        "activity": tuple(int(v) for v in activity.groups()) if activity else None,
        "programs": programs.groups() if programs else None,
    }


def read_probe(path, macros):
    """Runs, windows and totals of a clock probe file; any fault ends the script."""
    if not os.path.isfile(path):
        sys.exit(f"{path}: no clock probe file")
    lines = [(number, line.strip()) for number, line in enumerate(open(path, errors="replace"), 1)
             if line.strip() and not line.startswith("#")]
    if not lines:
        sys.exit(f"{path}: empty clock probe file")
    if lines[-1][1] != "end":
        sys.exit(f"{path}: no end line, the file is cut short")

    probe = {"macros": None, "cycles": None, "runs": [], "windows": {}, "strays": None}
    for number, line in lines[:-1]:
        if found := PROBE_RUN.fullmatch(line):
            probe["runs"].append(tuple(int(v) for v in found.groups()))
        elif found := PROBE_WINDOW.fullmatch(line):
            window, *counts = (int(v) for v in found.groups())
            probe["windows"][window] = dict(zip(("cycles", "rclk_edges", "wclk_edges", "read_edges", "write_edges"), counts))
        elif found := PROBE_MACROS.fullmatch(line):
            probe["macros"] = tuple(int(v) for v in found.groups())
        elif found := PROBE_CYCLES.fullmatch(line):
            probe["cycles"] = int(found.group(1))
        elif found := PROBE_STRAY.fullmatch(line):
            probe["strays"] = tuple(int(v) for v in found.groups())
        else:
            sys.exit(f"{path}: line {number} not understood: {line}")

    # ---- totals agree with the runs
    if None in (probe["macros"], probe["cycles"], probe["strays"]) or not probe["runs"]:
        sys.exit(f"{path}: macros, cycles, stray or run lines missing")
    if probe["macros"] != (macros, 0):
        sys.exit(f"{path}: {probe['macros'][0]} macros probed, {probe['macros'][1]} unplaced, expected {macros} all placed")
    if probe["strays"][0] or probe["strays"][3]:
        sys.exit(f"{path}: {probe['strays'][0]} cycles with a macro clock edge off the clk edge"
                 f" (first at {probe['strays'][2]} ps), {probe['strays'][3]} repeated edges")
    expected = 1
    sums = {}
    for first, length, rclk, wclk, window, unknown in probe["runs"]:
        if first != expected or length < 1 or rclk > macros or wclk > macros or unknown > rclk + wclk:
            sys.exit(f"{path}: run at cycle {first} does not follow on or exceeds {macros} pins")
        if window and unknown:
            sys.exit(f"{path}: {unknown} macro clock pins rise to X at cycle {first}, in window {window}")
        expected = first + length
        if window:
            total = sums.setdefault(window, [0, 0, 0])
            total[0] += length
            total[1] += length * rclk
            total[2] += length * wclk
    if expected != probe["cycles"] + 1:
        sys.exit(f"{path}: runs cover {expected - 1} cycles, expected {probe['cycles']}")
    for window, counts in probe["windows"].items():
        if sums.get(window) != [counts["cycles"], counts["rclk_edges"], counts["wclk_edges"]]:
            sys.exit(f"{path}: window {window} totals differ from its runs")
    if set(sums) != set(probe["windows"]):
        sys.exit(f"{path}: windows of the runs and the totals differ")
    return probe


def probe_window(probe, log, path):
    """The probe's first window, checked against the bench's ACTIVITY line."""
    window = probe["windows"].get(1)
    if window is None:
        sys.exit(f"{path}: no window")
    cycles, clocks, reads, writes = log["activity"]
    counted = (window["cycles"], window["rclk_edges"], window["read_edges"], window["write_edges"])
    if counted != (cycles, clocks, reads, writes):
        sys.exit(f"{path}: window 1 has cycles, rclk, read and write edges {counted},"
                 f" the ACTIVITY line {(cycles, clocks, reads, writes)}")
    return window


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--base-probe", required=True)
    parser.add_argument("--final-probe", required=True)
    parser.add_argument("--macros", type=int, default=48)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--period-ns", type=float, default=1.25)
    parser.add_argument("--run", default="workload_few")
    arguments = parser.parse_args()

    logs = {"base": read_log(arguments.base), "final": read_log(arguments.final)}
    bad = [f"{rev}: BENCH {log['verdict']}" for rev, log in logs.items() if log["verdict"] != "PASS"]
    bad += [f"{rev}: no ACTIVITY or programs line" for rev, log in logs.items()
            if log["activity"] is None or log["programs"] is None]
    if bad:
        print("\n".join(bad))
        return 1
    same = logs["base"]["programs"] == logs["final"]["programs"]
    probes = {"base": arguments.base_probe, "final": arguments.final_probe}
    windows = {rev: probe_window(read_probe(probes[rev], arguments.macros), logs[rev], probes[rev]) for rev in probes}

    # ---- energies from the Liberty view
    e_rclk, e_wclk = liberty_energy(arguments.lib, "rclk"), liberty_energy(arguments.lib, "wclk")
    e_ren, e_wen = liberty_energy(arguments.lib, "ren_in"), liberty_energy(arguments.lib, "wen_in")
    e_raddr, e_waddr = liberty_energy(arguments.lib, "raddr_in"), liberty_energy(arguments.lib, "waddr_in")
    e_wdata = liberty_energy(arguments.lib, "wdata_in")
    e_read = 2 * e_ren + 7 * 0.5 * e_raddr
    e_write = 2 * e_wen + 7 * 0.5 * e_waddr + 64 * 0.5 * e_wdata

    print(f"run {arguments.run}: base {arguments.base}, final {arguments.final}")
    print(f"operations: {logs['base']['programs'][0]} on the base, {logs['final']['programs'][0]} on the final revision, "
          f"checksums {logs['base']['programs'][1]} and {logs['final']['programs'][1]}: "
          + ("the same operations" if same else "NOT the same operations"))
    print()
    names = ["ops_per_cycle", "awake_banks", "macro_writes", "macro_reads", "releases", "wakes", "collectors", "cycles"]
    print(f"{'figure':<22}{'base':>12}{'final':>12}")
    for name in names:
        if name in logs["base"]["figures"] or name in logs["final"]["figures"]:
            print(f"{name:<22}{logs['base']['figures'].get(name, '-'):>12}{logs['final']['figures'].get(name, '-'):>12}")
    saved = int(logs["base"]["figures"]["macro_writes"]) - int(logs["final"]["figures"]["macro_writes"])
    print(f"{'writebacks_skipped':<22}{'-':>12}{saved / MACROS_PER_WRITE_BACK:>12.1f}"
          f"   (base less final macro writes, {saved}, over {MACROS_PER_WRITE_BACK} macros a write-back)")

    print()
    print("Macro power, an ESTIMATE from the Liberty view and counted activity, not a sign-off figure:")
    print(f"  Liberty {arguments.lib}, internal energies in pF x V^2 = pJ, leakage 0 in the view")
    print(f"  clock: rclk takes the gated bank clock and wclk its own write gate (rtl/orf_bank.sv), so each pin's")
    print(f"         edges are counted by the clock probe in the window, and each rise and fall")
    print(f"         E_rclk  = 2 x {e_rclk:.3f} = {2 * e_rclk:.3f} pJ per rclk pulse, E_wclk = 2 x {e_wclk:.3f}"
          f" = {2 * e_wclk:.3f} pJ per wclk pulse")
    print(f"  read:  ren_in rises and falls, each of 7 raddr_in bits toggles with probability 1/2")
    print(f"         E_read  = 2 x {e_ren:.3f} + 3.5 x {e_raddr:.3f} = {e_read:.4f} pJ per macro read")
    print(f"  write: wen_in rises and falls, 7 waddr_in and 64 wdata_in bits toggle with probability 1/2,"
          f" wmask_in steady")
    print(f"         E_write = 2 x {e_wen:.3f} + 3.5 x {e_waddr:.3f} + 32 x {e_wdata:.3f} = {e_write:.4f} pJ per macro write")
    print(f"  P = (rclk edges x E_rclk + wclk edges x E_wclk + reads x E_read + writes x E_write)"
          f" / (window cycles x {arguments.period_ns} ns)")
    results = {}
    for rev in ("base", "final"):
        cycles, clocks, reads, writes = logs[rev]["activity"]
        write_clocks = windows[rev]["wclk_edges"]
        energy = clocks * 2 * e_rclk + write_clocks * 2 * e_wclk + reads * e_read + writes * e_write
        power_mw = energy / (cycles * arguments.period_ns)
        results[rev] = power_mw
        ops = logs[rev]["window_ops"]
        print(f"  {rev:<6} window {cycles} cycles, {ops} operand sets: {clocks} x {2 * e_rclk:.3f} + {write_clocks} x {2 * e_wclk:.3f}"
              f" + {reads} x {e_read:.4f} + {writes} x {e_write:.4f} = {energy / 1000:.1f} nJ, {power_mw:.1f} mW,"
              f" {energy / max(ops, 1):.1f} pJ an operand set")
    print(f"{'power_estimate_mw':<22}{results['base']:>12.1f}{results['final']:>12.1f}   (macros only, estimate)")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
