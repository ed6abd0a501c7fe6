#!/usr/bin/env python3
"""Table of the first-beat probe: answers and the longest first beat per kind of traffic and seed,
from the logs of make bench-first-beat. Fails on a missing or incomplete table, a kind with no
answers, a first beat over the bound or a pass over its cycles."""

import argparse
import sys

KINDS = ["random", "closed_runs", "pass_behind", "command_runs", "xor_backlog", "backlog_pairs", "both_ports"]


def parse(path, trials):
    """Seed and {kind: (answers, longest, pass)} of one log, or raises ValueError"""
    with open(path) as source:
        lines = [line.split() for line in source if line.startswith("FIRST_BEAT")]
    if len(lines) != 1 + len(KINDS):
        raise ValueError(f"{len(lines)} FIRST_BEAT lines, {1 + len(KINDS)} expected")
    if len(lines[0]) != 3 or lines[0][1] != "seed" or not lines[0][2].isdigit():
        raise ValueError(f"unexpected header '{' '.join(lines[0])}'")
    table = {}
    for kind, fields in zip(KINDS, lines[1:]):
        names = fields[2::2]
        values = fields[3::2]
        if len(fields) != 10 or fields[1] != kind or names != ["trials", "answers", "longest", "pass"]:
            raise ValueError(f"unexpected row '{' '.join(fields)}' where {kind} was due")
        if not all(value.isdigit() for value in values):
            raise ValueError(f"row '{' '.join(fields)}' holds a value that is not a count")
        count, answers, longest, cycles = (int(value) for value in values)
        if count != trials:
            raise ValueError(f"{kind}: {count} trials, {trials} expected")
        if answers == 0:
            raise ValueError(f"{kind}: no answer was measured")
        table[kind] = (answers, longest, cycles)
    return int(lines[0][2]), table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials", type=int, required=True, help="trials of each kind per seed")
    parser.add_argument("--bound", type=int, required=True, help="longest first beat allowed, in cycles")
    parser.add_argument("--pass-cycles", type=int, required=True, help="longest full pass allowed, in cycles")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    seeds = {}
    failed = False
    for path in args.logs:
        try:
            seed, table = parse(path, args.trials)
            seeds[seed] = table
        except (OSError, ValueError) as error:
            print(f"{path}: {error}", file=sys.stderr)
            failed = True
    if failed:
        return 1

    header = f"{'kind':<14}" + "".join(f" {'seed ' + str(seed):>14}" for seed in seeds) + f" {'all seeds':>16}"
    print(f"answers and longest first beat (cycles), {args.trials} trials of each kind per seed")
    print(header)
    for kind in KINDS:
        row = f"{kind:<14}"
        for table in seeds.values():
            row += f" {table[kind][0]:>8} {table[kind][1]:>5}"
        answers = sum(table[kind][0] for table in seeds.values())
        longest = max(table[kind][1] for table in seeds.values())
        row += f" {answers:>10} {longest:>5}"
        print(row)

    answers = sum(value[0] for table in seeds.values() for value in table.values())
    longest = max(value[1] for table in seeds.values() for value in table.values())
    passes = max(value[2] for table in seeds.values() for value in table.values())
    print(f"requests answered: {answers}, longest first beat {longest} cycles (bound {args.bound}), "
          f"longest full pass {passes} cycles (limit {args.pass_cycles})")
    status = 0
    if longest > args.bound:
        print(f"FAIL: a first beat came {longest} cycles after its request, the bound is {args.bound}")
        status = 1
    if passes > args.pass_cycles:
        print(f"FAIL: a full pass took {passes} cycles, the limit is {args.pass_cycles}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
