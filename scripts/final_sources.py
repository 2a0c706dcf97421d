#!/usr/bin/env python3
# ============================================================================
# final_sources.py  Final revision's sources from the base and patches
# ============================================================================

import argparse
import filecmp
import json
import os
import re
import shutil
import subprocess
import sys

# ----------------------------------------------------------------------------
# Copy and patches
# ----------------------------------------------------------------------------


def patched_paths(patch):
    """Files that a patch for -p1 writes, as paths from the root."""
    paths = []
    with open(patch) as text:
        for line in text:
            found = re.match(r"^\+\+\+ (\S+)", line)
            if found and found.group(1) != "/dev/null":
                paths.append(found.group(1).split("/", 1)[1])
    return paths


def copy_sources(out, copied, patches):
    if os.path.exists(out):
        shutil.rmtree(out)
    os.makedirs(out)
    for path in copied:
        if os.path.isdir(path):
            shutil.copytree(path, os.path.join(out, path))
        else:
            shutil.copy2(path, os.path.join(out, path))

    # A file outside the copied folders that a patch changes is copied too
    for patch in patches:
        for path in patched_paths(patch):
            target = os.path.join(out, path)
            if os.path.isfile(path) and not os.path.exists(target):
                os.makedirs(os.path.dirname(target) or out, exist_ok=True)
                shutil.copy2(path, target)

    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                                 "-d", out, "-i", os.path.abspath(patch)],
                                capture_output=True, text=True)
        print(result.stdout.rstrip())
        if result.returncode != 0:
            print(result.stderr.rstrip())
            sys.exit(f"{patch} does not apply")
    rejects = [os.path.join(root, name) for root, _, names in os.walk(out)
               for name in names if name.endswith((".rej", ".orig"))]
    if rejects:
        sys.exit(f"rejected hunks: {rejects}")


# ----------------------------------------------------------------------------
# Design descriptions
# ----------------------------------------------------------------------------


def relocate(value, out):
    """Every path in a description that the copy holds now names the copy."""
    if isinstance(value, str):
        return os.path.join(out, value) if os.path.isfile(os.path.join(out, value)) else value
    if isinstance(value, list):
        return [relocate(item, out) for item in value]
    if isinstance(value, dict):
        return {key: relocate(item, out) for key, item in value.items()}
    return value


def descriptions(out):
    paths = [os.path.join(out, "design.json")]
    folder = os.path.join(out, "designs")
    if os.path.isdir(folder):
        paths += sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".json"))
    return paths


def level_files(top, partitions):
    """Each partition synthesizes its own files, the top those that no
    partition holds and the packages that every partition shares."""
    files = {name: design["files"] for name, design in partitions.items()}
    shared = set.intersection(*(set(names) for names in files.values())) if files else set()
    held = set().union(*files.values()) if files else set()
    files[top["top"]] = [name for name in top["files"] if name in shared or name not in held]
    return files


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


def check_modules(out):
    faults = []
    folder = os.path.join(out, "rtl")
    for name in sorted(os.listdir(folder)):
        if not name.endswith((".sv", ".v")):
            continue
        with open(os.path.join(folder, name)) as text:
            modules = re.findall(r"^\s*module\s+(\w+)", text.read(), re.MULTILINE)
        if len(modules) > 1:
            faults.append(f"{name} holds {len(modules)} modules: {' '.join(modules)}")
        elif modules and f"{modules[0]}.sv" != name:
            faults.append(f"{name} holds module {modules[0]}")
    return faults


def unplaced(path, folder):
    """A description with the paths into its copy's folder made relative again."""
    prefix = os.path.join(folder, "")

    def strip(value):
        if isinstance(value, str):
            return value[len(prefix):] if value.startswith(prefix) else value
        if isinstance(value, list):
            return [strip(item) for item in value]
        if isinstance(value, dict):
            return {key: strip(item) for key, item in value.items()}
        return value

    with open(path) as text:
        return strip(json.load(text))


# A partition that the final revision takes from the base as it is must
# build from exactly the base's files: its RTL, constraints and description.
def check_same_as_base(out, base, level, names):
    paths = list(names) + [os.path.join("designs", f"{level}.json")]
    folder = os.path.join(out, "constraints")
    paths += sorted(os.path.join("constraints", name) for name in os.listdir(folder)
                    if name.startswith(f"{level}."))
    faults = []
    for path in paths:
        copy = os.path.join(out, path)
        original = os.path.join(base, path)
        if not os.path.isfile(original) or not os.path.isfile(copy):
            faults.append(f"{level}: {path} is missing in the base or the final sources")
        elif path.endswith(".json"):
            if unplaced(original, base) != unplaced(copy, out):
                faults.append(f"{level}: {path} differs from the base's, but the final revision takes the base's {level}")
        elif not filecmp.cmp(original, copy, shallow=False):
            faults.append(f"{level}: {path} differs from the base's, but the final revision takes the base's {level}")
    return faults, len(paths)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--copy", required=True, help="folders and files copied from the base")
    parser.add_argument("--same-as-base", action="append", default=[], metavar="LEVEL[=FOLDER]",
                        help="a partition whose sources must equal the base's, or those in FOLDER")
    parser.add_argument("patches", nargs="*")
    args = parser.parse_args()

    copy_sources(args.out, args.copy.split(), args.patches)

    faults = check_modules(args.out)
    designs = {}
    for path in descriptions(args.out):
        with open(path) as text:
            design = json.load(text)
        missing = [name for name in design["files"] if not os.path.isfile(os.path.join(args.out, name))]
        faults += [f"{path}: no file {name}" for name in missing]
        designs[path] = design

    top = designs.pop(os.path.join(args.out, "design.json"))
    partitions = {design["top"]: design for design in designs.values()}
    same = dict((entry.split("=", 1) + ["."])[:2] for entry in args.same_as_base)
    for level, names in level_files(top, partitions).items():
        if level in same:
            level_faults, count = check_same_as_base(args.out, same[level], level, names)
            faults += level_faults
            reference = "the base's" if same[level] == "." else f"those in {same[level]}"
            print(f"{level}: {count - len(level_faults)} of {count} files equal {reference}")
        with open(os.path.join(args.out, f"{level}.files"), "w") as listing:
            listing.write("\n".join(os.path.join(args.out, name) for name in names) + "\n")
        print(f"{level}: {len(names)} files")

    for path in descriptions(args.out):
        with open(path) as text:
            design = json.load(text)
        with open(path, "w") as text:
            json.dump(relocate(design, args.out), text, indent=2)
            text.write("\n")

    if faults:
        print("\n".join(faults))
        return 1
    print(f"sources of the final revision in {args.out}, {len(args.patches)} patches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
