#!/usr/bin/env python3
# ============================================================================
# clock_step.py  Largest cycle-to-cycle step of clocked macro clock pins
# ============================================================================

import argparse
import collections
import os
import sys

from workload_figures import liberty_energy, probe_window, read_log, read_probe


def largest_step(runs, inside=None):
    """Largest rise of rclk plus wclk pins from one cycle to the next, with the cycles either side.

    A cycle with a pin rising to X takes part in no step.
    """
    best = None
    before = None
    for first, length, rclk, wclk, window, unknown in runs:
        taken = before is not None and not unknown and not before[5]
        if taken and (inside is None or (window == inside and before[4] == inside)):
            step = rclk + wclk - before[2] - before[3]
            if best is None or step > best["pins"]:
                best = {"pins": step, "cycle": first, "before": before,
                        "after": (first, length, rclk, wclk, window, unknown), "count": 1}
            elif step == best["pins"]:
                best["count"] += 1
        before = (first + length - 1, length, rclk, wclk, window, unknown)
    return best


def main():
    parser = argparse.ArgumentParser(description="Largest step of clocked macro clock pins from one clk cycle to the next")
    parser.add_argument("--probe", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--run", default="workload")
    parser.add_argument("--macros", type=int, default=48)
    parser.add_argument("--period-ns", type=float, default=1.25)
    parser.add_argument("--supply-v", type=float, default=0.7)
    parser.add_argument("--top", type=int, default=6)
    arguments = parser.parse_args()

    # ---- run verdict and probe
    if not os.path.isfile(arguments.log):
        sys.exit(f"{arguments.log}: no run log")
    log = read_log(arguments.log)
    if log["verdict"] != "PASS":
        sys.exit(f"{arguments.log}: BENCH {log['verdict']}, no step is taken from a run that did not pass")
    if log["activity"] is None:
        sys.exit(f"{arguments.log}: no ACTIVITY line")
    probe = read_probe(arguments.probe, arguments.macros)
    window = probe_window(probe, log, arguments.probe)
    runs = probe["runs"]

    step = largest_step(runs)
    if step is None:
        sys.exit(f"{arguments.probe}: a single run of cycles, no step")
    inside = largest_step(runs, inside=1)

    print(f"run {arguments.run}: {arguments.log} BENCH PASS, probe {arguments.probe}")
    print(f"{probe['macros'][0]} macros, {probe['cycles']} clk cycles, {len(runs)} runs of equal pin counts;"
          f" window 1 of {window['cycles']} cycles agrees with the ACTIVITY line"
          f" ({window['rclk_edges']} rclk edges, {window['wclk_edges']} wclk edges)")
    print()

    # ---- largest step
    def describe(title, found):
        _, _, rclk_0, wclk_0, _, _ = found["before"]
        first, _, rclk_1, wclk_1, window_1, _ = found["after"]
        print(f"{title}: +{found['pins']} pins at cycle {first}"
              f" ({'in window ' + str(window_1) if window_1 else 'outside the window'}),"
              f" {found['count']} time{'s' if found['count'] > 1 else ''} in the run")
        print(f"  cycle {first - 1:>6}: {rclk_0:>3} rclk + {wclk_0:>3} wclk = {rclk_0 + wclk_0:>3} pins")
        print(f"  cycle {first:>6}: {rclk_1:>3} rclk + {wclk_1:>3} wclk = {rclk_1 + wclk_1:>3} pins")
        print(f"  step          {rclk_1 - rclk_0:>+4} rclk {wclk_1 - wclk_0:>+4} wclk")

    describe("largest step", step)
    if inside is not None:
        describe("largest step inside window 1", inside)
    unknown = [run for run in runs if run[5]]
    if unknown:
        print(f"left out of the steps: {sum(run[1] for run in unknown)} cycles with pins rising to X, from cycle"
              f" {unknown[0][0]} to {unknown[-1][0] + unknown[-1][1] - 1}, while the clock gates hold X")
    peak = max((run for run in runs if not run[5]), key=lambda run: run[2] + run[3])
    print(f"most pins in a cycle: {peak[2] + peak[3]} at cycle {peak[0]} ({peak[2]} rclk + {peak[3]} wclk)")
    print()

    # ---- pin count histogram
    histogram = collections.Counter()
    in_window = collections.Counter()
    for first, length, rclk, wclk, window_number, unknown_pins in runs:
        if unknown_pins:
            continue
        histogram[rclk + wclk] += length
        if window_number == 1:
            in_window[rclk + wclk] += length
    known = sum(histogram.values())
    print(f"clocked pins a cycle, the {arguments.top} most frequent of {known} cycles without X:")
    print(f"  {'pins':>6}{'cycles':>10}{'share':>9}{'window 1':>10}")
    for pins, cycles in histogram.most_common(arguments.top):
        print(f"  {pins:>6}{cycles:>10}{100.0 * cycles / known:>8.1f}%{in_window[pins]:>10}")
    print()

    # ---- step as energy and current
    e_rclk = liberty_energy(arguments.lib, "rclk")
    e_wclk = liberty_energy(arguments.lib, "wclk")
    _, _, rclk_0, wclk_0, _, _ = step["before"]
    _, _, rclk_1, wclk_1, _, _ = step["after"]
    rclk_step, wclk_step = rclk_1 - rclk_0, wclk_1 - wclk_0
    # A clocked pin rises and falls within the cycle, and the view charges both
    energy = 2 * (rclk_step * e_rclk + wclk_step * e_wclk)
    current_ma = energy / (arguments.supply_v * arguments.period_ns)
    print(f"step as energy and current, from {arguments.lib}:")
    print(f"  E_rclk = {e_rclk:.3f} pJ, E_wclk = {e_wclk:.3f} pJ, each the mean of the pin's rise and fall internal energy")
    print(f"  E_step = 2 x (rclk pins x E_rclk + wclk pins x E_wclk) = 2 x ({rclk_step} x {e_rclk:.3f} + {wclk_step} x {e_wclk:.3f})"
          f" = {energy:.2f} pJ a cycle, rise and fall")
    print(f"  I_step = E_step / (V x T) = {energy:.2f} pJ / ({arguments.supply_v} V x {arguments.period_ns} ns)"
          f" = {current_ma:.1f} mA, averaged over one cycle")
    print()
    print(f"FIGURE clock_step_pins {step['pins']}")
    print(f"FIGURE clock_step_cycle {step['cycle']}")
    print(f"FIGURE clock_step_pj {energy:.2f}")
    print(f"FIGURE clock_step_ma {current_ma:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
