#!/usr/bin/env python3
"""Previous chains against new ones, from the two SCANDEFs alone.

usage: drop_compare.py PREVIOUS.def NEW.def

A chain is matched to the previous chain with the same START PIN. A hop is two flops next to each
other on a chain in shift order (latches, BITS 0, are skipped). A previous hop between two flops
that are both on the new chains is kept when the same two flops are next to each other, in the same
order, on the chain of the same START PIN; those next to each other on another chain are counted
apart. Exit status 2 on a file that does not parse.
"""
import re
import sys


def read(path):
    chains = {}
    start = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"drop_compare: {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if re.match(r"^\s*-\s+\S+", line):
            start = None
        found = re.search(r"\+\s*START\s+PIN\s+(\S+)", line)
        if found:
            start = found.group(1)
            chains[start] = []
            continue
        element = re.match(r"^\s*(\S+)\s+\(\s*IN\s+\S+\s*\)\s+\(\s*OUT\s+\S+\s*\)(.*)$", line)
        if element:
            if start is None:
                print(f"drop_compare: {path} line {number}: element outside a chain", file=sys.stderr)
                sys.exit(2)
            if not re.search(r"BITS\s+0\b", element.group(2)):
                chains[start].append(element.group(1))
    if not chains:
        print(f"drop_compare: {path}: no chains", file=sys.stderr)
        sys.exit(2)
    return chains


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    previous, new = read(sys.argv[1]), read(sys.argv[2])
    chain_of = {flop: start for start, flops in new.items() for flop in flops}
    following = {}
    for start, flops in new.items():
        for a, b in zip(flops, flops[1:]):
            following[a] = b

    flops = sum(len(f) for f in previous.values())
    on_chains = sum(1 for f in previous.values() for flop in f if flop in chain_of)
    same_chain = sum(1 for start, f in previous.items() for flop in f if chain_of.get(flop) == start)
    hops = survivors = kept = elsewhere = 0
    for start, f in previous.items():
        for a, b in zip(f, f[1:]):
            hops += 1
            if a in chain_of and b in chain_of:
                survivors += 1
                if following.get(a) == b:
                    kept += chain_of[a] == start
                    elsewhere += chain_of[a] != start
    before = {flop for f in previous.values() for flop in f}
    added = sum(1 for flop in chain_of if flop not in before)

    print(f"previous flops {flops} on the new chains {on_chains} on the same chain {same_chain}")
    print(f"new flops not on the previous chains {added}")
    share = kept / survivors if survivors else 0.0
    print(f"previous hops {hops} between flops still chained {survivors} kept {kept} share {share:.4f}")
    print(f"previous hops kept on another chain, both flops moved together {elsewhere}")


if __name__ == "__main__":
    main()
