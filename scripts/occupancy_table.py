#!/usr/bin/env python3
"""Tables of the deepest bank queue occupancy, one per run and the maximum over runs, from the
logs of the occupancy probe"""

import argparse
import sys

QUEUES = ["write", "read0", "read1", "return0", "return1"]
BANKS = 4


def parse(path, depth):
    """The table of one log as {queue: [deepest per bank]}, or raises ValueError"""
    with open(path) as source:
        lines = [line.rstrip("\n") for line in source if line.startswith("OCCUPANCY")]
    if len(lines) != 2 + len(QUEUES):
        raise ValueError(f"{len(lines)} OCCUPANCY lines, {2 + len(QUEUES)} expected")
    fields = lines[0].split()
    if len(fields) != 3 or fields[1] != "samples" or not fields[2].isdigit() or int(fields[2]) == 0:
        raise ValueError(f"no samples: '{lines[0]}'")
    if lines[1].split() != ["OCCUPANCY", "queue"] + [f"bank{b}" for b in range(BANKS)]:
        raise ValueError(f"unexpected header '{lines[1]}'")
    table = {}
    for queue, line in zip(QUEUES, lines[2:]):
        fields = line.split()
        if len(fields) != 2 + BANKS or fields[1] != queue:
            raise ValueError(f"unexpected row '{line}' where {queue} was due")
        if not all(field.isdigit() and int(field) <= depth for field in fields[2:]):
            raise ValueError(f"row '{line}' holds a value that is not 0 to {depth}")
        table[queue] = [int(field) for field in fields[2:]]
    return table


def format_table(title, table):
    rows = [title, f"  {'queue':<8}" + "".join(f" bank{b}" for b in range(BANKS))]
    for queue in QUEUES:
        rows.append(f"  {queue:<8}" + "".join(f" {value:5d}" for value in table[queue]))
    return "\n".join(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--depth", type=int, required=True, help="entries of each queue")
    parser.add_argument("runs", nargs="+", metavar="RUN=LOG")
    args = parser.parse_args()

    tables = {}
    failed = False
    for item in args.runs:
        run, _, path = item.partition("=")
        try:
            tables[run] = parse(path, args.depth)
        except (OSError, ValueError) as error:
            print(f"{run}: {path}: {error}", file=sys.stderr)
            failed = True
    if failed:
        return 1

    for run, table in tables.items():
        print(format_table(f"{run}:", table))
    deepest = {queue: [max(table[queue][b] for table in tables.values()) for b in range(BANKS)] for queue in QUEUES}
    print(format_table("maximum over the runs:", deepest))

    # Deepest per queue kind, over banks and runs, and the runs that reach it
    print("deepest per queue kind:")
    kinds = {"write queue": ["write"], "read queue": ["read0", "read1"], "return FIFO": ["return0", "return1"]}
    for kind, queues in kinds.items():
        value = max(max(deepest[queue]) for queue in queues)
        reached = [run for run, table in tables.items() if max(max(table[queue]) for queue in queues) == value]
        print(f"  {kind:<12} {value}  in {' '.join(reached)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
