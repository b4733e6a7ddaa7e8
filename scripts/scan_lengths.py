#!/usr/bin/env python3
"""Prints the flop count of each top-level scan chain as a plusarg, from the chain files of both levels."""
import re
import sys

TOP_CHAINS = 8
PARTITIONS = 4
PARTITION_CHAINS = 8


def flop_counts(path):
    counts = {}
    with open(path) as chain_file:
        for line in chain_file:
            match = re.match(r"chain (\d+) \S+ \S+ flops (\d+)$", line.strip())
            if match:
                counts[int(match.group(1))] = int(match.group(2))
    return counts


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_lengths.py TOP_CHAINS PARTITION_CHAINS")
    top = flop_counts(sys.argv[1])
    partition = flop_counts(sys.argv[2])
    if sorted(top) != list(range(TOP_CHAINS)) or sorted(partition) != list(range(PARTITION_CHAINS)):
        sys.exit(f"expected chains 0 to {TOP_CHAINS - 1} and 0 to {PARTITION_CHAINS - 1}, "
                 f"found {sorted(top)} and {sorted(partition)}")

    # Chain 8p+k of the top is chain k of u_part{p}.
    for chain in range(TOP_CHAINS):
        print(f"+length_{chain}={top[chain]}")
    for index in range(PARTITIONS):
        for chain in range(PARTITION_CHAINS):
            print(f"+length_{TOP_CHAINS + PARTITION_CHAINS * index + chain}={partition[chain]}")


if __name__ == "__main__":
    main()
