#!/usr/bin/env python3
# ============================================================================
# check_frozen.py  Final revision's layout against the base floorplan
# ============================================================================

import argparse
import os
import sys

from check_floorplan import (Def, Report, check_keepouts, check_scan, check_thresholds,
                             check_top_keepouts, check_top_scan, is_macro, is_tap, read_lef_sizes,
                             read_settings, utilization)

ON_GRID = 0.0005

# ----------------------------------------------------------------------------
# Comparisons
# ----------------------------------------------------------------------------


def check_outline(report, base, final):
    report.check(base.die == final.die, f"die {final.die}, base {base.die}")
    report.check(sorted(base.rows) == sorted(final.rows),
                 f"rows: {len(final.rows)}, {len(base.rows)} in the base, "
                 f"{len(set(base.rows) ^ set(final.rows))} differ")


def check_blocks(report, base, final, classes, expected):
    """Every macro and partition of the base, by name, master, place and orientation."""
    before = {n: c for n, c in base.components.items() if is_macro(c["master"], classes)}
    after = {n: c for n, c in final.components.items() if is_macro(c["master"], classes)}
    report.check(bool(before) == expected,
                 f"macros and partitions in the base: {len(before)}, {'some' if expected else 'none'} expected")
    for name, old in sorted(before.items()):
        new = after.get(name)
        if new is None:
            report.check(False, f"{name} missing")
            continue
        moved = abs(new["x"] - old["x"]) > ON_GRID or abs(new["y"] - old["y"]) > ON_GRID
        report.check(new["master"] == old["master"] and not moved and new["orient"] == old["orient"],
                     f"{name} {new['master']} at ({new['x']:.3f}, {new['y']:.3f}) {new['orient']}, "
                     f"base {old['master']} at ({old['x']:.3f}, {old['y']:.3f}) {old['orient']}")
        report.check(new["status"] in ("FIXED", "FIRM", "LOCKED", "COVER"), f"{name} is fixed ({new['status']})")
    extra = sorted(set(after) - set(before))
    report.check(not extra, f"macros the base lacks: {len(extra)} {extra[:3]}")


def check_pins(report, base, final):
    names = set(base.pins)
    report.check(names == set(final.pins), f"ports: {len(final.pins)}, {len(base.pins)} in the base, "
                                           f"{len(names ^ set(final.pins))} differ")
    moved = sorted(n for n in names & set(final.pins)
                   if (base.pins[n]["layer"], base.pins[n]["x"], base.pins[n]["y"])
                   != (final.pins[n]["layer"], final.pins[n]["x"], final.pins[n]["y"]))
    report.check(not moved, f"pins on another layer or place: {len(moved)} {moved[:3]}")


def check_taps(report, base, final):
    def taps(layout):
        return {(n, c["x"], c["y"], c["orient"]) for n, c in layout.components.items() if is_tap(c["master"])}
    before, after = taps(base), taps(final)
    report.check(before == after, f"taps and end caps: {len(after)}, {len(before)} in the base, "
                                  f"{len(before ^ after)} differ")


def check_supplies(report, base, final):
    before = getattr(base, "special_layers", set())
    after = getattr(final, "special_layers", set())
    report.check(before == after, f"supply wires on {' '.join(sorted(after))}, base {' '.join(sorted(before))}")


def cell_area(layout, sizes, classes):
    return sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in layout.components.values()
               if not is_macro(c["master"], classes) and not is_tap(c["master"]))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--base", required=True, help="build folder of the base revision's level")
    parser.add_argument("--final", required=True, help="build folder of the final revision's level")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("stages", nargs="+",
                        help="stages whose DEF is compared, such as 3_pdn, or FINAL=BASE for two stages")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    expected = bool(settings["floorplan"].get("macro_columns", "").strip()) or "slices" in settings["floorplan"]
    sizes, classes = read_lef_sizes(args.lef)
    report = Report()
    figures = []

    for pair in args.stages:
        stage, _, base_stage = pair.partition("=")
        print(f"== {args.level}: {stage}")
        paths = [os.path.join(args.base, f"{base_stage or stage}.def"), os.path.join(args.final, f"{stage}.def")]
        for path in paths:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                print(f"missing or empty: {path}")
                return 1
        base, final = (Def(path) for path in paths)

        check_outline(report, base, final)
        check_blocks(report, base, final, classes, expected)
        check_pins(report, base, final)
        check_taps(report, base, final)
        check_supplies(report, base, final)

        if stage == "5_place":
            if "slices" in settings["floorplan"]:
                check_top_keepouts(report, final, settings, sizes, classes)
                check_top_scan(report, final, settings, classes)
            else:
                check_keepouts(report, final, settings, sizes, classes)
                check_scan(report, final, settings)
            check_thresholds(report, final, classes)

        # Fill counts as cells after routing, so the figures stop at placement
        for name, layout in (("base", base), ("final", final)) if stage in ("3_pdn", "5_place") else ():
            figures.append(f"{stage} {name} cell_area_um2 {cell_area(layout, sizes, classes):.1f} "
                           f"utilization_pct {100 * utilization(layout, sizes, classes):.1f}")

    print("== figures")
    print("\n".join(figures))
    if report.failures:
        print(f"{len(report.failures)} checks failed")
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
