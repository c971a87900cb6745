# Search for blocks whose outputs depend on one bit of one lane's new c2v magnitude
#
# Search only: the case is written by generate_cases.py, whose lane_fault()
# this script uses, and which checks that its lane_magnitude case keeps its
# property.
#
# The fault that led to it is the one the sign-off mutation check left alive
# in g_lane[20]: bit 1 of the clamped magnitude min(7, max(0, other - offset))
# stuck at 0, so 2 -> 0, 3 -> 1, 6 -> 4 and 7 -> 5 (the clamped 7 too, because
# the stuck bit sits after the clamp to 7). Lane i serves row i of every row
# group, so a fault in one lane touches that row of all 60 row groups of the
# window and nothing else.
#
#   python3 model/find_lane_case.py --lane 20 --bit 1 --stuck 0 \
#       --magnitude 5 --reveal-size 8 --iterations 3 --reveal-iterations 3 \
#       --qber 0.02 0.025 0.03 --seeds 1-60 --all-lanes
#
# prints, for each block, the true and the faulty trace (position:first check,
# rounds and cause), how many key_out words, status words and reveal requests
# differ, and with --all-lanes the lanes whose same fault the block shows.

import argparse
import os
import sys

for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import decoder as model
import generate_cases
from decoder import Params
from generate_cases import lane_fault, output_differences


def parse_seeds(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            seeds += range(int(low), int(high) + 1)
        else:
            seeds.append(int(part))
    return seeds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", type=int, default=20)
    parser.add_argument("--bit", type=int, default=1, help="magnitude bit, 0 to 2")
    parser.add_argument("--stuck", type=int, default=0, help="value the bit is stuck at")
    parser.add_argument("--n", type=int, default=3)
    parser.add_argument("--punctured", type=int, default=64)
    parser.add_argument("--reveal-size", type=int, default=16)
    parser.add_argument("--magnitude", type=int, default=8)
    parser.add_argument("--offset", type=int, default=1)
    parser.add_argument("--iterations", type=int, default=10)
    parser.add_argument("--reveal-iterations", type=int, default=10)
    parser.add_argument("--round-limit", type=int, default=4)
    parser.add_argument("--qber", type=float, nargs="+", default=[0.02])
    parser.add_argument("--seeds", default="1-20")
    parser.add_argument("--all-lanes", action="store_true",
                        help="for a block that shows the fault, try it in every lane")
    arguments = parser.parse_args()

    params = Params(n=arguments.n, punctured=arguments.punctured,
                    reveal_size=arguments.reveal_size, magnitude=arguments.magnitude,
                    offset=arguments.offset, iterations=arguments.iterations,
                    reveal_iterations=arguments.reveal_iterations,
                    round_limit=arguments.round_limit, session=0x1B)
    print(params)
    blocks = found = 0
    for qber in arguments.qber:
        for seed in parse_seeds(arguments.seeds):
            block = generate_cases.plain_block(seed, params, qber)
            good = block.run()
            with lane_fault(arguments.lane, arguments.bit, arguments.stuck):
                bad = block.run()
            blocks += 1
            key, status, requests = output_differences(good, bad)
            errors = int((block.alice ^ block.bob).sum())
            line = (f"qber {qber:.4f} seed {seed:3d} errors {errors:4d}: "
                    f"{generate_cases.summary(good[2])} | fault: {generate_cases.summary(bad[2])}"
                    f" | differ: {key} key, {status} status, {requests} requests")
            if key or status or requests:
                found += 1
                if arguments.all_lanes:
                    shown = []
                    for lane in range(model.LANES):
                        with lane_fault(lane, arguments.bit, arguments.stuck):
                            other = block.run()
                        if any(output_differences(good, other)):
                            shown.append(lane)
                    line += f" | lanes shown: {len(shown)} {shown}"
            print(line, flush=True)
    print(f"{found} of {blocks} blocks tell bit {arguments.bit} stuck at {arguments.stuck} "
          f"in lane {arguments.lane} apart")
    return 0


if __name__ == "__main__":
    sys.exit(main())
