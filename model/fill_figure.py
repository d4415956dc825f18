#!/usr/bin/env python3
"""Table fill at the first drop, for each victim rule of the reference model.

Each seed fills an empty pool with learns of distinct random keys until the first drop, and the figure is the
percent of the 4 x WAYS x 256 slots in use once that chain has ended. Both rules see the same keys for a seed.
"""

import argparse
import multiprocessing
import random
import statistics

import gf2
import reference


def fill_at_first_drop(rule, ways, seed):
    pool = reference.Pool(ways, rule=rule)
    generator = random.Random(seed)
    learned = set()
    while not pool.drop_seen:
        key = generator.getrandbits(gf2.KEY_BITS)
        if key in learned:
            continue
        learned.add(key)
        pool.learn(key, len(learned) % (1 << reference.POINTER_BITS))
    used = sum(reference.unpack_slot(word)[1] for rows in pool.table for row in rows for word in row)
    return 100.0 * used / (reference.SLOTS * ways * reference.BUCKETS)


def run(job):
    return job, fill_at_first_drop(*job)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ways", type=int, default=6)
    parser.add_argument("--seeds", type=int, default=200)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    rules = list(reference.RULES)
    jobs = [(rule, arguments.ways, seed) for rule in rules for seed in range(arguments.seeds)]
    figures = {rule: [] for rule in rules}
    with multiprocessing.Pool(arguments.jobs) as workers:
        for (rule, _, _), figure in workers.imap_unordered(run, jobs):
            figures[rule].append(figure)

    print(f"fill_at_first_drop, percent of {reference.SLOTS * arguments.ways * reference.BUCKETS} slots, "
          f"{arguments.ways} ways, seeds 0 to {arguments.seeds - 1}")
    print(f"{'rule':6} {'mean':>7} {'min':>7} {'max':>7}")
    for rule in rules:
        values = figures[rule]
        print(f"{rule:6} {statistics.mean(values):7.2f} {min(values):7.2f} {max(values):7.2f}")


if __name__ == "__main__":
    main()
