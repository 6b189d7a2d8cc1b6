#!/usr/bin/env python3
"""Change figures of a netlist drop against its targets, from the chain reports of both passes.

usage: drop_check.py PASS1_REPORT PASS2_REPORT [--share1 MIN] [--share2 MIN]

Pass 2's report gives its own moves and breaks against the chains that pass 1 built, so the broken
hops of the whole drop are pass 1's and pass 2's together, and its kept hops are those that pass 2
leaves. Exit status 0 when every target is met, 1 when one is missed, 2 when a report is missing or
lacks a figure.
"""
import argparse
import sys

PASS1_REASONS = ("gone", "class", "balance", "added", "limit", "slack", "wire")
PASS2_REASONS = ("added", "limit", "slack", "wire", "hold")
MOVE_REASONS = {1: {"balance", "wire"}, 2: {"wire", "hold"}}
NEEDED = {
    1: ("survivors", "kept", "balance_moves", "balance_minimum", "hops_previous", "hops_survivors",
        "hops_kept", "share"),
    2: ("survivors", "kept", "moves", "hops_previous", "hops_survivors", "hops_kept_before",
        "hops_kept", "share"),
}


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        return float(text) if "." in text else int(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")


def read_report(path, which):
    """Totals, broken reason counts, and the broken and moved lines' reasons of one report"""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    totals = {}
    counts = {}
    broken = []
    moved = []
    for index, line in enumerate(lines, 1):
        fields = line.split()
        where = f"{path} line {index}"
        if fields[:2] == ["total", "change"]:
            if len(fields) < 4:
                raise Unreadable(f"{where}: short total line")
            if fields[2] in ("gone", "broken"):
                if len(fields) != 5:
                    raise Unreadable(f"{where}: a total {fields[2]} line has five fields")
                if fields[2] == "broken":
                    counts[fields[3]] = number(fields[4], where)
                continue
            pairs = fields[2:]
            if len(pairs) % 2:
                raise Unreadable(f"{where}: odd number of fields")
            for key, value in zip(pairs[0::2], pairs[1::2]):
                totals[key] = None if value == "-" else number(value, where)
        elif fields[:1] == ["broken"]:
            if len(fields) != 5:
                raise Unreadable(f"{where}: a broken line has five fields")
            broken.append(fields[4])
        elif fields[:1] == ["moved"]:
            if len(fields) != 5:
                raise Unreadable(f"{where}: a moved line has five fields")
            moved.append(fields[4])
    for key in NEEDED[which]:
        if key not in totals:
            raise Unreadable(f"{path}: no '{key}' in the total change lines")
    reasons = PASS1_REASONS if which == 1 else PASS2_REASONS
    missing = [reason for reason in reasons if reason not in counts]
    if missing:
        raise Unreadable(f"{path}: no 'total change broken' line for {', '.join(missing)}")
    return totals, counts, broken, moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pass1")
    parser.add_argument("pass2")
    parser.add_argument("--share1", type=float)
    parser.add_argument("--share2", type=float)
    options = parser.parse_args()
    try:
        first, counts1, broken1, moved1 = read_report(options.pass1, 1)
        second, counts2, broken2, moved2 = read_report(options.pass2, 2)
    except Unreadable as error:
        print(f"drop_check: {error}", file=sys.stderr)
        return 2

    misses = []

    def check(what, ok, figure):
        print(f"{'met   ' if ok else 'MISSED'} {what}: {figure}")
        if not ok:
            misses.append(what)

    def reasons(lines):
        return sorted(set(lines))

    def by_reason(lines):
        result = {}
        for reason in lines:
            result[reason] = result.get(reason, 0) + 1
        return result

    def nonzero(counts):
        return {reason: count for reason, count in counts.items() if count}

    # pass 1
    check("balance moves at the minimum", first["balance_moves"] == first["balance_minimum"],
          f"{first['balance_moves']} moves, minimum {first['balance_minimum']}")
    check("pass 1: a moved line for every balance and wire move",
          moved1.count("balance") == first["balance_moves"]
          and moved1.count("wire") == first.get("moves", 0) and set(moved1) <= MOVE_REASONS[1],
          f"{len(moved1)} moved lines, reasons {reasons(moved1)}")
    broken_after1 = first["hops_previous"] - first["hops_kept"]
    check("pass 1: one reason of pass 1 for every broken previous hop",
          len(broken1) == broken_after1 and set(broken1) | set(nonzero(counts1)) <= set(PASS1_REASONS),
          f"{len(broken1)} broken lines for {broken_after1} broken hops, reasons {reasons(broken1)}")
    check("pass 1: reason totals count the broken lines", nonzero(counts1) == by_reason(broken1),
          f"totals {nonzero(counts1)}, lines {by_reason(broken1)}")

    # pass 2, every round together
    check("pass 2: no balance moves (the balance rule is pass 1's)", second.get("balance_moves") == 0,
          f"{second.get('balance_moves', 'no')} balance moves")
    check("pass 2: a moved line of pass 2 for every move",
          len(moved2) == second["moves"] and set(moved2) <= MOVE_REASONS[2],
          f"{len(moved2)} moved lines for {second['moves']} moves, reasons {reasons(moved2)}")
    check("pass 2: a reason of pass 2 on every hop it broke",
          set(broken2) | set(nonzero(counts2)) <= set(PASS2_REASONS),
          f"{len(broken2)} broken lines, reasons {reasons(broken2)}")
    check("pass 2: reason totals count the broken lines", nonzero(counts2) == by_reason(broken2),
          f"totals {nonzero(counts2)}, lines {by_reason(broken2)}")
    check("pass 2 starts from the chains of pass 1", second["hops_kept_before"] == first["hops_kept"],
          f"{second['hops_kept_before']} kept hops as built, {first['hops_kept']} after pass 1")
    check("both passes count the same previous hops",
          (second["hops_previous"], second["hops_survivors"]) == (first["hops_previous"], first["hops_survivors"]),
          f"{first['hops_previous']} and {second['hops_previous']} previous hops")

    # whole drop: kept after pass 2, or broken once in one of the passes
    whole = {}
    for counts in (counts1, counts2):
        for reason, count in counts.items():
            whole[reason] = whole.get(reason, 0) + count
    # a hop that pass 1 broke and pass 2 joined again is kept, and loses its pass-1 reason
    rejoined = second.get("hops_rejoined", 0)
    broken_whole = len(broken1) - rejoined + len(broken2)
    check("drop: every previous hop kept or broken once, with one reason",
          second["hops_kept"] + broken_whole == second["hops_previous"]
          and second["hops_kept"] == second["hops_kept_before"] - len(broken2) + rejoined,
          f"{second['hops_kept']} kept + {len(broken1)} broken in pass 1 - {rejoined} joined again "
          f"+ {len(broken2)} broken in pass 2, of {second['hops_previous']} previous hops; by reason "
          + " ".join(f"{reason} {whole[reason]}" for reason in sorted(whole) if whole[reason]))

    if options.share1 is not None:
        check(f"share kept after pass 1 at least {options.share1}",
              first["share"] is not None and first["share"] >= options.share1,
              f"{first['share']} ({first['hops_kept']} of {first['hops_survivors']})")
    if options.share2 is not None:
        check(f"share kept after pass 2 at least {options.share2}",
              second["share"] is not None and second["share"] >= options.share2,
              f"{second['share']} ({second['hops_kept']} of {second['hops_survivors']})")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
