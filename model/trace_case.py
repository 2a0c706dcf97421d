#!/usr/bin/env python3
# ============================================================================
# trace_case.py  Rumur counterexample to a directed test case
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# model register index to (warp, register) of the block
PIPELINE_REGISTERS = {0: (0, 0), 1: (0, 1), 2: (0, 2), 3: (1, 4)}
MESSAGE_REGISTERS = {0: (0, 0), 1: (0, 1)}
LANE_MASKS = {1: "0x00ff", 2: "0xff00", 3: "0xffff"}

HEADER = """\
# Directed case {name}
# Found by model/{model}.m with {variant}. The default rules and checks pass it.
# Model failure: {failure}
# Case: {purpose}
#
# Registers are named by warp and register number. A lane mask of 0x00ff
# covers slices 0 and 1, 0xff00 slices 2 and 3. A result carries the value
# of its number in every lane it writes. Every operation must be delivered
# exactly once, in warp order, with the results visible to it.
"""

PIPELINE_NOTE = """\
# Cycle 0 is the first cycle after the core reset ends, with every bank
# asleep and sleep enabled. A result is sent in its cycle if a credit is
# held, else as soon as one is. opd_ready is high unless a line drops it.
# "drain N" holds every input idle with opd_ready high for N cycles.
"""

FINAL_NOTE = """\
# Final revision only. last= lists the sources whose last-use bit is set.
# "write-back held" marks a cycle in which another cache entry takes the
# write-back, which a test arranges with dirty entries of lower number.
"""

MESSAGE_NOTE = """\
# The message model has no clock. Arrivals are listed in order with the
# protocol steps between them, which a test reproduces by spacing the
# arrivals and by holding opd_ready low.
"""


# ----------------------------------------------------------------------------
# Trace reading
# ----------------------------------------------------------------------------

def read_trace(path):
    text = Path(path).read_text()
    if "The following is the error trace for the error:" not in text:
        raise ValueError(f"{path}: no error trace")
    failure = None
    steps = []
    state = {}
    for line in text.splitlines():
        if failure is None:
            found = re.match(r"\s+(Assertion failed: \S+ (.*)|invariant \"(.*)\" failed|(deadlock))", line)
            if found:
                failure = found.group(2) or found.group(3) or found.group(4)
            continue
        fired = re.match(r'(Startstate|Rule) "([^"]*)"(.*) fired\.', line)
        if fired:
            parameters = dict(re.findall(r"(\w+): (\w+)", fired.group(3)))
            steps.append({"rule": fired.group(2), "parameters": parameters, "state": None})
            continue
        if line.startswith("End of the error trace"):
            break
        pair = re.match(r"([\w\[\]\.]+):(\S+)$", line)
        if pair and steps:
            state[pair.group(1)] = pair.group(2)
            steps[-1]["state"] = dict(state)
    if failure is None or not steps:
        raise ValueError(f"{path}: error trace not understood")
    return failure, steps


def register(table, state, key):
    warp, number = table[int(state[key])]
    return f"w{warp}.r{number}"


# ----------------------------------------------------------------------------
# Case writing
# ----------------------------------------------------------------------------

def last_use(state, prefix, count):
    sources = [f"s{s}" for s in range(count) if state.get(f"{prefix}.last[{s}]") == "true"]
    return f" last={','.join(sources)}" if sources else ""


def pipeline_lines(steps):
    lines = ["# cycle  event"]
    cycle = 0
    sender_reset = steps[0]["state"]["sender_reset"] == "true"
    if sender_reset:
        lines.append(f"{cycle:<8} sender in reset, holding no credit")
    for step in steps[1:]:
        state = step["state"]
        parameters = step["parameters"]
        released = sender_reset and state["sender_reset"] == "false"
        sender_reset = sender_reset and not released
        if released and step["rule"] != "cycle":
            lines.append(f"{cycle:<8} sender out of reset during the drain")
        if step["rule"] == "cycle":
            kind = int(parameters["kind"])
            result = int(parameters["rkind"])
            if kind:
                index = int(state["arrived"]) - 1
                sources = []
                for source in range(3):
                    if state[f"op[{index}].valid[{source}]"] == "true":
                        sources.append(register(PIPELINE_REGISTERS, state, f"op[{index}].addr[{source}]"))
                    else:
                        sources.append("-")
                exit_flag = 1 if state[f"op[{index}].exit"] == "true" else 0
                lines.append(f"{cycle:<8} op id={index} warp={state[f'op[{index}].warp']} "
                             f"src={','.join(sources)} exit={exit_flag}"
                             f"{last_use(state, f'op[{index}]', 3)}")
            if result:
                number = int(state["accepted"])
                name = register(PIPELINE_REGISTERS, state, f"res[{number}].addr")
                lanes = LANE_MASKS[int(state[f"res[{number}].lanes"])]
                lines.append(f"{cycle:<8} result {name} lanes={lanes} value={number}")
            if parameters["ready"] == "false":
                lines.append(f"{cycle:<8} opd_ready 0")
            if parameters.get("hold") == "true":
                lines.append(f"{cycle:<8} write-back held")
            cycle += 1
            if released:
                lines.append(f"{cycle:<8} sender out of reset")
        elif step["rule"] == "drain":
            drained = int(state.get("drained", "0"))
            if step is steps[-1]:
                lines.append(f"{cycle:<8} drain until every operation is delivered")
            else:
                lines.append(f"{cycle:<8} drain {drained}")
                cycle += drained
        else:
            raise ValueError(f"unknown rule {step['rule']}")
    if steps[-1]["rule"] == "cycle":
        lines.append(f"{cycle:<8} end")
    return lines


def message_lines(steps):
    lines = ["# step   event"]
    for number, step in enumerate(steps[1:], start=1):
        state = step["state"]
        rule = step["rule"]
        if rule == "operation arrives":
            index = int(state["arrived"]) - 1
            sources = []
            for source in range(2):
                if state[f"op[{index}].valid[{source}]"] == "true":
                    sources.append(register(MESSAGE_REGISTERS, state, f"op[{index}].reg[{source}]"))
                else:
                    sources.append("-")
            exit_flag = 1 if state[f"op[{index}].exit"] == "true" else 0
            lines.append(f"{number:<8} op id={index} warp=0 src={','.join(sources)} exit={exit_flag}"
                         f"{last_use(state, f'op[{index}]', 2)}")
        elif rule == "result arrives":
            index = int(state["accepted"])
            name = register(MESSAGE_REGISTERS, state, f"res[{index}].reg")
            lanes = LANE_MASKS[int(state[f"res[{index}].lanes"])]
            lines.append(f"{number:<8} result {name} lanes={lanes} value={index}")
        else:
            detail = " ".join(f"{key}={value}" for key, value in step["parameters"].items())
            lines.append(f"# {number:<6} {rule} {detail}".rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", choices=["orf_pipeline", "orf_messages"], required=True)
    parser.add_argument("--variant", required=True)
    parser.add_argument("--final", action="store_true")
    parser.add_argument("--purpose", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        failure, steps = read_trace(arguments.log)
        if arguments.model == "orf_pipeline":
            body = pipeline_lines(steps)
            note = PIPELINE_NOTE
        else:
            body = message_lines(steps)
            note = MESSAGE_NOTE
    except (OSError, ValueError, KeyError) as error:
        print(f"ERROR {arguments.log}: {error}")
        return 1

    name = Path(arguments.out).stem
    text = HEADER.format(name=name, model=arguments.model, variant=arguments.variant,
                         failure=failure, purpose=arguments.purpose)
    if arguments.final:
        text += FINAL_NOTE
    Path(arguments.out).write_text(text + note + "\n" + "\n".join(body) + "\n")
    print(f"wrote {arguments.out}: {failure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
