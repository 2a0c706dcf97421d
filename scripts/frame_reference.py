#!/usr/bin/env python3
# ============================================================================
# frame_reference.py  Outline, pins and macros against a release
# ============================================================================

import argparse
import hashlib
import json
import os
import sys

from check_floorplan import Def, read_lef_sizes

FRAME_SECTIONS = ("COMPONENTS", "PINS")
ROUND_DIGITS = 6

# Exit codes of check
EQUAL = 0
DIFFERENT = 1
UNREADABLE = 2

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def rounded(values):
    return [round(value, ROUND_DIGITS) for value in values]


def read_classes(lefs):
    sizes, classes = read_lef_sizes(lefs)
    return set(sizes) | set(classes), classes


def is_frame_macro(master, known, classes):
    """A master that no LEF describes is taken as a macro, because the
    partitions' abstracts are not among the kit LEFs."""
    return master not in known or classes.get(master, "").startswith("BLOCK")


def read_frame(path, lefs):
    """The frame of a DEF and the problems that keep it from being trusted"""
    layout = Def(path, sections=FRAME_SECTIONS)
    problems = list(layout.unread)

    if not layout.complete:
        problems.append("no END DESIGN, the file is cut short")
    for section, found in (("PINS", layout.pins), ("COMPONENTS", layout.components)):
        declared = layout.counts.get(section)
        if declared is None:
            problems.append(f"no {section} section")
        elif declared != len(found):
            problems.append(f"{section} declares {declared} entries, {len(found)} read")
    if not layout.die or len(layout.die) < 4 or len(layout.die) % 2:
        problems.append(f"DIEAREA not read: {layout.die}")

    pins = []
    for name, pin in sorted(layout.pins.items()):
        if not pin["shapes"]:
            problems.append(f"pin {name} has no shape")
        pins.append({
            "name": name,
            "direction": pin["direction"],
            "use": pin["use"],
            "shapes": [{"layer": layer, "box": rounded(box)} for layer, *box in pin["shapes"]],
        })

    known, classes = read_classes(lefs)
    macros = []
    for name, component in sorted(layout.components.items()):
        if not is_frame_macro(component["master"], known, classes):
            continue
        if component["x"] is None:
            problems.append(f"macro {name} is not placed")
        macros.append({
            "name": name,
            "master": component["master"],
            "origin": None if component["x"] is None else rounded((component["x"], component["y"])),
            "orient": component["orient"],
        })

    die = rounded(layout.die or [])
    outline = [die[i:i + 2] for i in range(0, len(die), 2)]
    return {"outline": outline, "pins": pins, "macros": macros}, problems


def dump(frame):
    """One pin or macro a line, so that a change shows as a short diff"""
    parts = []
    for key in sorted(frame):
        value = frame[key]
        if key in ("pins", "macros") and value:
            items = ",\n".join(f"    {json.dumps(item, sort_keys=True)}" for item in value)
            parts.append(f'  "{key}": [\n{items}\n  ]')
        else:
            parts.append(f'  "{key}": {json.dumps(value, sort_keys=True)}')
    return "{\n" + ",\n".join(parts) + "\n}\n"


# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------


def load_reference(path):
    with open(path) as text:
        frame = json.load(text)
    header = frame["header"]
    for key in ("level", "source_def", "source_sha256", "units"):
        if not header.get(key):
            raise ValueError(f"header has no {key}")
    if header["units"] != "um":
        raise ValueError(f"units {header['units']}, um expected")
    if len(frame["outline"]) < 2:
        raise ValueError("no outline")
    if not frame["pins"]:
        raise ValueError("no pins")
    for pin in frame["pins"]:
        if not pin["name"] or not pin["shapes"] or "direction" not in pin or "use" not in pin:
            raise ValueError(f"pin {pin.get('name')} not complete")
        for shape in pin["shapes"]:
            if not shape["layer"] or len(shape["box"]) != 4:
                raise ValueError(f"pin {pin['name']}: shape {shape} not read")
    for macro in frame["macros"]:
        if not macro["name"] or not macro["master"] or not macro["origin"] or not macro["orient"]:
            raise ValueError(f"macro {macro} not complete")
    return frame


def write(args):
    try:
        frame, problems = read_frame(args.def_path, args.lef)
    except (OSError, ValueError, AttributeError, IndexError, KeyError) as error:
        print(f"{args.def_path}: cannot read: {error}")
        return UNREADABLE
    if not frame["pins"]:
        problems.append("no pins")
    if problems:
        for problem in problems:
            print(f"{args.def_path}: {problem}")
        print(f"{args.level}: no reference written, {plural(len(problems), 'problem')} in the DEF")
        return UNREADABLE

    source = os.path.relpath(args.def_path, args.build) if args.build else args.def_path
    frame["header"] = {
        "generated_by": "scripts/frame_reference.py write",
        "notice": "Generated file, write it again with make frame-reference",
        "level": args.level,
        "source_def": source,
        "source_sha256": sha256(args.def_path),
        "units": "um",
    }
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out + ".new", "w") as text:
        text.write(dump(frame))
    os.replace(args.out + ".new", args.out)
    print(f"{args.level}: {args.out} from {source}, {len(frame['pins'])} pins, "
          f"{len(frame['macros'])} macros")
    return EQUAL


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------


def plural(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def shape_text(shapes):
    """Supply pins can have hundreds of shapes, of which only the count and layers are shown."""
    if len(shapes) > 2:
        layers = " ".join(sorted({s["layer"] for s in shapes}))
        return f"{len(shapes)} shapes on {layers}"
    return "; ".join(f"{s['layer']} ({' '.join(f'{v:.3f}' for v in s['box'])})" for s in shapes)


def compare_pins(before, after):
    old = {pin["name"]: pin for pin in before}
    new = {pin["name"]: pin for pin in after}
    lines = []
    for name in sorted(set(old) - set(new)):
        lines.append(f"pin {name} missing, reference {shape_text(old[name]['shapes'])}")
    for name in sorted(set(new) - set(old)):
        lines.append(f"pin {name} extra, {shape_text(new[name]['shapes'])}")

    for name in sorted(set(old) & set(new)):
        first, second = old[name], new[name]
        for key in ("direction", "use"):
            if first[key] != second[key]:
                lines.append(f"pin {name} {key} {first[key]} -> {second[key]}")
        if first["shapes"] == second["shapes"]:
            continue
        if len(first["shapes"]) == len(second["shapes"]) == 1:
            lines.append(f"pin {name} moved: {shape_text(first['shapes'])} -> {shape_text(second['shapes'])}")
            continue
        gone = [s for s in first["shapes"] if s not in second["shapes"]]
        added = [s for s in second["shapes"] if s not in first["shapes"]]
        lines.append(f"pin {name} moved: {len(gone)} of {len(first['shapes'])} shapes gone, "
                     f"{len(added)} new")
        lines += [f"  gone {shape_text([s])}" for s in gone] + [f"  new  {shape_text([s])}" for s in added]
    return lines


def outline_text(points):
    return " ".join(f"({x:.3f} {y:.3f})" for x, y in points)


def macro_text(macro):
    origin = "unplaced" if macro["origin"] is None else f"({macro['origin'][0]:.3f} {macro['origin'][1]:.3f})"
    return f"{macro['master']} at {origin} {macro['orient']}"


def compare_macros(before, after):
    old = {macro["name"]: macro for macro in before}
    new = {macro["name"]: macro for macro in after}
    lines = [f"macro {name} missing, reference {macro_text(old[name])}" for name in sorted(set(old) - set(new))]
    lines += [f"macro {name} extra, {macro_text(new[name])}" for name in sorted(set(new) - set(old))]
    for name in sorted(set(old) & set(new)):
        first, second = old[name], new[name]
        changes = [what for what, key in (("replaced", "master"), ("moved", "origin"), ("turned", "orient"))
                   if first[key] != second[key]]
        if changes:
            lines.append(f"macro {name} {' and '.join(changes)}: {macro_text(first)} -> {macro_text(second)}")
    return lines


def check(args):
    try:
        reference = load_reference(args.reference)
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        print(f"{args.reference}: not a usable reference: {error}")
        print("frame: FAIL, no reference")
        return UNREADABLE
    level = reference["header"]["level"]

    try:
        current, problems = read_frame(args.def_path, args.lef)
    except (OSError, ValueError, AttributeError, IndexError, KeyError) as error:
        print(f"{args.def_path}: cannot read: {error}")
        print(f"{level} frame: FAIL, DEF not read")
        return UNREADABLE

    print(f"{level}: {args.def_path} against {args.reference}, made from {reference['header']['source_def']}")
    if sha256(args.def_path) == reference["header"]["source_sha256"]:
        print("same file as the reference's source")
    for problem in problems:
        print(f"cannot read: {problem}")

    differences = []
    if current["outline"] != reference["outline"]:
        differences.append(f"outline {outline_text(current['outline'])}, "
                           f"reference {outline_text(reference['outline'])}")
    differences += compare_pins(reference["pins"], current["pins"])
    differences += compare_macros(reference["macros"], current["macros"])
    for line in differences:
        print(line)

    counted = sum(1 for line in differences if not line.startswith("  "))
    if problems:
        print(f"{level} frame: FAIL, {plural(len(problems), 'problem')} reading the DEF, "
              f"{plural(counted, 'difference')}")
        return UNREADABLE
    if counted:
        print(f"{level} frame: FAIL, {plural(counted, 'difference')} from the reference")
        return DIFFERENT
    print(f"{level} frame: pass, outline, {len(current['pins'])} pins and "
          f"{len(current['macros'])} macros as in the reference")
    return EQUAL


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    writer = commands.add_parser("write", help="write the reference frame of a routed DEF")
    writer.add_argument("--level", required=True)
    writer.add_argument("--def", dest="def_path", required=True)
    writer.add_argument("--lef", action="append", required=True,
                        help="cell and macro LEFs, to tell cells from macros")
    writer.add_argument("--build", help="folder that the DEF's recorded path is relative to")
    writer.add_argument("--out", required=True)

    checker = commands.add_parser("check", help="compare a DEF with a reference frame")
    checker.add_argument("--reference", required=True)
    checker.add_argument("--def", dest="def_path", required=True)
    checker.add_argument("--lef", action="append", required=True,
                         help="cell and macro LEFs, to tell cells from macros")

    args = parser.parse_args()
    return write(args) if args.command == "write" else check(args)


if __name__ == "__main__":
    sys.exit(main())
