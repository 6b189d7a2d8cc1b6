#!/usr/bin/env python3
"""Change figures of a netlist drop against its targets, from the chain reports of both passes.

usage: drop_check.py PASS1_REPORT PASS2_REPORT [--share1 MIN] [--share2 MIN]

Exit status 0 when every target is met, 1 when one is missed, 2 when a report is missing or
lacks a figure.
"""
import argparse
import sys

PASS1_REASONS = {"gone", "class", "balance", "added", "limit", "slack", "wire"}
PASS2_REASONS = {"limit", "slack", "wire", "hold"}


class Unreadable(Exception):
    pass


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    totals = {}
    broken = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if fields[:2] == ["total", "change"]:
            if len(fields) < 4:
                raise Unreadable(f"{path} line {number}: short total line")
            if fields[2] in ("gone", "broken", "moved"):
                totals[(fields[2], fields[3])] = int(fields[4])
            else:
                pairs = fields[2:]
                if len(pairs) % 2:
                    raise Unreadable(f"{path} line {number}: odd number of fields")
                for key, value in zip(pairs[0::2], pairs[1::2]):
                    totals[key] = float(value) if "." in value else int(value)
        elif fields[:1] == ["broken"]:
            if len(fields) != 5:
                raise Unreadable(f"{path} line {number}: a broken line has five fields")
            broken.append(fields[4])
    for key in ("hops_previous", "hops_survivors", "hops_kept", "share"):
        if key not in totals:
            raise Unreadable(f"{path}: no '{key}' in the total change lines")
    return totals, broken


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pass1")
    parser.add_argument("pass2")
    parser.add_argument("--share1", type=float)
    parser.add_argument("--share2", type=float)
    options = parser.parse_args()
    try:
        first, broken1 = read_report(options.pass1)
        second, broken2 = read_report(options.pass2)
        for key in ("balance_moves", "balance_minimum"):
            if key not in first:
                raise Unreadable(f"{options.pass1}: no '{key}' in the total change lines")
    except (Unreadable, ValueError) as error:
        print(f"drop_check: {error}", file=sys.stderr)
        return 2

    misses = []

    def check(what, ok, figure):
        print(f"{'met   ' if ok else 'MISSED'} {what}: {figure}")
        if not ok:
            misses.append(what)

    check("balance moves at the minimum", first["balance_moves"] == first["balance_minimum"],
          f"{first['balance_moves']} moves, minimum {first['balance_minimum']}")
    check("pass 1: one reason for every broken previous hop",
          len(broken1) == first["hops_previous"] - first["hops_kept"] and set(broken1) <= PASS1_REASONS,
          f"{len(broken1)} broken lines for {first['hops_previous'] - first['hops_kept']} broken hops, "
          f"reasons {sorted(set(broken1))}")
    counted = sum(value for key, value in first.items() if isinstance(key, tuple) and key[0] == "broken")
    check("pass 1: reason totals add up", counted == len(broken1), f"{counted} in totals")
    check("pass 2: a pass-2 reason for every hop it broke", set(broken2) <= PASS2_REASONS,
          f"{len(broken2)} broken lines, reasons {sorted(set(broken2))}")
    if options.share1 is not None:
        check(f"share kept after pass 1 at least {options.share1}", first["share"] >= options.share1,
              f"{first['share']:.4f} ({first['hops_kept']} of {first['hops_survivors']})")
    if options.share2 is not None:
        check(f"share kept after pass 2 at least {options.share2}", second["share"] >= options.share2,
              f"{second['share']:.4f} ({second['hops_kept']} of {second['hops_survivors']})")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
