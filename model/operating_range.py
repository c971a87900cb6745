# Decoding at a few QBER values around the threshold, with and without reveal

import argparse
import os
import sys
import time

for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

from multiprocessing import Pool

import numpy as np

import decoder as model
import generate_cases
from decoder import Params

QBERS = (0.008, 0.010, 0.012, 0.014, 0.016)
BLOCKS = 32
LENGTH = 12
FIRST_SEED = 1000

# Register values: reset values except MAGNITUDE and PUNCTURED. M = 6 did best
# of 5, 6 and 8 at 1% in the position verdict study. P = R x ROUND_LIMIT, so
# that every round up to the limit has entries to reveal.
MAGNITUDE = 6
REVEAL_SIZE = 8
ROUND_LIMIT = 4
SETTINGS = {
    "no reveal": 0,
    "reveal": REVEAL_SIZE * ROUND_LIMIT,
}


def params(punctured):
    return Params(n=LENGTH, punctured=punctured, reveal_size=REVEAL_SIZE, magnitude=MAGNITUDE,
                  offset=1, iterations=10, reveal_iterations=10, round_limit=ROUND_LIMIT, session=1)


def revealed_bits(block_params, rounds):
    return sum(min(block_params.reveal_size, block_params.punctured - (k - 1) * block_params.reveal_size)
               for k in range(1, rounds + 1))


def decode_block(job):
    setting, qber, seed = job
    block_params = params(SETTINGS[setting])
    block = generate_cases.plain_block(seed, block_params, qber)
    output, requests, trace = block.run()

    passed = rounds = revealed = wrong = first_checks = 0
    for entry in trace:
        position = entry["position"]
        if entry["first_check"]:
            first_checks += 1
        rounds += entry["rounds"]
        revealed += revealed_bits(block_params, entry["rounds"])
        if entry["cause"] != model.CAUSE_NONE:
            continue
        passed += 1
        words = output[position * 65:position * 65 + 64]
        if words != model.bits_to_words(block.alice[position]):
            wrong += 1
    errors = int((block.alice != block.bob).sum())
    return setting, qber, passed, first_checks, rounds, revealed, wrong, passed == LENGTH, errors, len(requests)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    jobs = [(setting, qber, FIRST_SEED + index)
            for setting in SETTINGS for qber in QBERS for index in range(BLOCKS)]
    started = time.time()
    with Pool(arguments.jobs) as pool:
        results = pool.map(decode_block, jobs, chunksize=1)

    # Totals by setting and QBER
    totals = {}
    for setting, qber, *figures in results:
        row = totals.setdefault((setting, qber), [0] * 9)
        row[0] += 1
        for index, value in enumerate(figures):
            row[index + 1] += int(value)

    positions = BLOCKS * LENGTH
    print(f"{BLOCKS} blocks of {LENGTH} positions a QBER and setting, seeds {FIRST_SEED} to "
          f"{FIRST_SEED + BLOCKS - 1}, M {MAGNITUDE}, offset 1, 10 iterations, "
          f"R {REVEAL_SIZE}, round limit {ROUND_LIMIT}, 10 iterations after a round")
    print(f"{'setting':10} {'P':>3} {'QBER':>5} {'errors':>7} {'passed':>7} {'share':>6} {'first':>6} "
          f"{'blocks':>6} {'rounds':>6} {'bits':>5} {'wrong':>5}")
    for setting in SETTINGS:
        for qber in QBERS:
            blocks, passed, first_checks, rounds, revealed, wrong, whole, errors, _ = totals[(setting, qber)]
            print(f"{setting:10} {SETTINGS[setting]:3d} {qber * 100:4.1f}% {errors / (blocks * LENGTH):7.1f} "
                  f"{passed:7d} {passed / positions * 100:5.1f}% {first_checks:6d} {whole:6d} "
                  f"{rounds:6d} {revealed:5d} {wrong:5d}")
    print(f"{len(jobs)} blocks in {time.time() - started:.0f} s on {arguments.jobs} processes")

    if any(totals[key][5] for key in totals):
        print("error: a position passed with a wrong key word", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
