#!/usr/bin/env python3
# ============================================================================
# throughput.py  Cycle model of collector and output FIFO throughput
# ============================================================================

import argparse
import random
import re
import sys
import time
from collections import deque
from pathlib import Path

BANKS            = 6
REGISTERS        = 768
SOURCES          = 3
GRANT_TO_OPERAND = 3
GRANT_TO_FREE    = 3
DONE_TO_TRANSFER = 2
TRANSFER_TO_SEEN = 2
TARGETS          = {3: 0.70, 4: 0.80, 5: 0.80, 6: 0.80}

SEED             = 20261
WARMUP           = 2000
CYCLES           = 600000
SWEEP_CYCLES     = 100000
BATCHES          = 20


# ----------------------------------------------------------------------------
# Package values
# ----------------------------------------------------------------------------

def read_package(path):
    text = Path(path).read_text()
    collectors = re.search(r"localparam\s+int\s+NUM_COLLECTORS\s*=\s*(\d+)\s*;", text)
    depth = re.search(r"localparam\s+int\s+OUT_DEPTH\s*=\s*NUM_COLLECTORS\s*([+-])\s*(\d+)\s*;", text)
    if not collectors or not depth:
        raise ValueError(f"{path}: NUM_COLLECTORS or OUT_DEPTH not found in the expected form")
    offset = int(depth.group(2)) * (1 if depth.group(1) == "+" else -1)
    return int(collectors.group(1)), offset


# ----------------------------------------------------------------------------
# Cycle model
# ----------------------------------------------------------------------------

def simulate(collectors, out_depth, cycles, seed, batches=BATCHES):
    rng = random.Random(seed)
    randrange = rng.randrange

    free_at = [0] * collectors
    active = []
    fifo = deque()
    horizon = 16
    pops = [0] * horizon
    count = 0
    last_transfer = -1
    sequence = 0

    total = WARMUP + cycles
    batch_length = cycles // batches
    batch_ops = [0] * batches
    lives = 0
    life_sum = 0
    same_bank_two = 0
    same_bank_three = 0
    allocated = 0

    for cycle in range(total):
        measuring = cycle >= WARMUP

        # delivered count seen two cycles after the transfer edge
        slot = cycle % horizon
        seen = pops[slot]
        pops[slot] = 0
        visible = count - seen

        # allocation, youngest in this cycle's arbitration
        granted_alloc = 0
        if visible < out_depth:
            for index in range(collectors):
                if free_at[index] <= cycle:
                    banks = [randrange(REGISTERS) % BANKS for _ in range(SOURCES)]
                    entry = [None]
                    free_at[index] = 1 << 62
                    active.append([index, banks, cycle, entry])
                    fifo.append(entry)
                    granted_alloc = 1
                    sequence += 1
                    if measuring:
                        allocated += 1
                        distinct = len(set(banks))
                        if distinct == 2:
                            same_bank_two += 1
                        elif distinct == 1:
                            same_bank_three += 1
                    break
        count = count + granted_alloc - seen

        # oldest request per bank
        taken = 0
        finished = []
        for record in active:
            requests = record[1]
            remaining = []
            for bank in requests:
                bit = 1 << bank
                if taken & bit:
                    remaining.append(bank)
                else:
                    taken |= bit
            record[1] = remaining
            if not remaining:
                finished.append(record)
        for record in finished:
            active.remove(record)
            index, _, start, entry = record
            free_at[index] = cycle + GRANT_TO_FREE
            entry[0] = cycle + GRANT_TO_OPERAND
            if measuring:
                lives += 1
                life_sum += cycle + GRANT_TO_FREE - start

        # output FIFO in allocation order, opd_ready high
        while fifo and fifo[0][0] is not None:
            done_edge = fifo.popleft()[0]
            transfer = max(done_edge + DONE_TO_TRANSFER, last_transfer + 1)
            last_transfer = transfer
            pops[(transfer + TRANSFER_TO_SEEN) % horizon] += 1
            if measuring:
                batch = (transfer - WARMUP) // batch_length
                if 0 <= batch < batches:
                    batch_ops[batch] += 1

    rates = [ops / batch_length for ops in batch_ops]
    mean = sum(rates) / batches
    variance = sum((rate - mean) ** 2 for rate in rates) / (batches - 1)
    return {
        "rate": mean,
        "error": (variance / batches) ** 0.5,
        "life": life_sum / lives,
        "two": same_bank_two / allocated,
        "three": same_bank_three / allocated,
    }


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    root = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", default=str(root / "rtl" / "orf_pkg.sv"))
    parser.add_argument("--cycles", type=int, default=CYCLES)
    parser.add_argument("--seed", type=int, default=SEED)
    arguments = parser.parse_args()

    started = time.time()
    try:
        package_collectors, offset = read_package(arguments.package)
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 1

    print(f"seed {arguments.seed}, {arguments.cycles} cycles after {WARMUP} warm-up, "
          f"OUT_DEPTH = NUM_COLLECTORS {offset:+d}")
    print()
    print(f"{'collectors':>10} {'out_depth':>9} {'ops/cycle':>9} {'+-':>7} {'target':>6} "
          f"{'life':>6} {'two/bank':>8} {'three':>6} {'allowed':>7}")

    allowed = {}
    for collectors in sorted(TARGETS):
        depth = collectors + offset
        if depth < 1:
            print(f"ERROR OUT_DEPTH {depth} at {collectors} collectors")
            return 1
        result = simulate(collectors, depth, arguments.cycles, arguments.seed)
        allowed[collectors] = result["rate"] >= TARGETS[collectors]
        print(f"{collectors:>10} {depth:>9} {result['rate']:>9.3f} {result['error']:>7.4f} "
              f"{TARGETS[collectors]:>6.2f} {result['life']:>6.3f} {result['two']:>8.3f} "
              f"{result['three']:>6.3f} {'yes' if allowed[collectors] else 'no':>7}")

    # smallest output FIFO per collector count
    print()
    print(f"{'collectors':>10} {'unlimited':>9} {'min depth':>9} {'ops/cycle':>9} {'one less':>9}")
    for collectors in sorted(TARGETS):
        unlimited = simulate(collectors, 64, SWEEP_CYCLES, arguments.seed)["rate"]
        below = 0.0
        for depth in range(1, 16):
            rate = simulate(collectors, depth, SWEEP_CYCLES, arguments.seed)["rate"]
            if rate >= TARGETS[collectors]:
                break
            below = rate
        else:
            print(f"ERROR no OUT_DEPTH below 16 reaches {TARGETS[collectors]} at {collectors} collectors")
            return 1
        print(f"{collectors:>10} {unlimited:>9.3f} {depth:>9} {rate:>9.3f} {below:>9.3f}")

    print()
    elapsed = time.time() - started
    print(f"run time {elapsed:.1f} s")
    if not allowed.get(package_collectors, False):
        print(f"FAIL NUM_COLLECTORS = {package_collectors} in {arguments.package} "
              f"is below its target {TARGETS.get(package_collectors, 'none')}")
        return 1
    print(f"PASS NUM_COLLECTORS = {package_collectors} meets {TARGETS[package_collectors]:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
