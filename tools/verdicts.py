#!/usr/bin/env python3
"""Verdicts of one block's routed runs, and the bars of the README judged from their figures."""

# A variant's row in the expected table waives failing items, never whole sign-off checks. Every
# sign-off check reports items, so its waivers are written CHECK:ITEM with the item named exactly
# as in report.json (slack:hold/shift/FF). The shift checker and the replay report no items and are
# written by name alone (shift, replay). Any failing item that its row does not name is a miss.

import argparse
import json
import re
import sys
from decimal import ROUND_HALF_UP, Decimal, InvalidOperation
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# block: title, prefix of its sign-off folders
BLOCKS = {
    "link_ctrl": ("link controller", ""),
    "aes_gcm": ("AES-GCM engine", "aes-"),
}
TIMING_CHECKS = ("corners", "parasitics", "slack", "clocks", "electrical", "sdc", "constrained", "exceptions")
OTHER_CHECKS = ("placement", "routing", "equiv", "structure", "crossings")
WHOLE_CHECKS = ("shift", "replay")
CHECKS = TIMING_CHECKS + OTHER_CHECKS + WHOLE_CHECKS
# An item name is matched exactly, so a * in it is no wildcard (crossing entries may hold one).
ITEM_NAME = re.compile(r"[^\s,/]+(/[^\s,/]+)*")
FAILED = ("fail", "open")
ROLES = ("baseline", "noise", "tool")
BAR_STATES = ("met", "missed")
BALANCE_LIMIT = Decimal("1.01")
AREA_LIMIT = Decimal("2")
METRICS_FIGURES = ("scan_wire_um", "scan_area_um2", "scan_area_percent", "tool_area_um2", "flow_area_um2")


class Unreadable(Exception):
    pass


class FollowOn(Unreadable):
    """A figure that depends on an input that was already found unreadable."""


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise Unreadable(f"{where}: '{text}' is not a number") from None


# Figures are kept as read and rounded half up only where they are shown.
def shown(value, places=1, sign=True):
    rounded = value.quantize(Decimal(1).scaleb(-places), ROUND_HALF_UP)
    return format(rounded, ("+" if sign else "") + f",.{places}f")


def slacks(values, unit=" ps"):
    return " / ".join(shown(value) for value in values) + unit


# expectations

def read_waivers(text, role, where):
    """{check: items waived} from a row's list; a check without items maps to an empty set."""
    if text == "-":
        return {}
    waivers = {}
    for entry in text.split(","):
        check, colon, item = entry.partition(":")
        if not entry:
            raise Unreadable(f"{where}: an empty entry in '{text}'")
        if check not in CHECKS:
            raise Unreadable(f"{where}: no check named {check}")
        if check in WHOLE_CHECKS:
            if colon:
                raise Unreadable(f"{where}: {check} has no items, so it is listed as '{check}', not '{entry}'")
            if check == "replay" and role != "tool":
                raise Unreadable(f"{where}: replay is judged on tool runs only")
            if check in waivers:
                raise Unreadable(f"{where}: {check} is listed twice")
            waivers[check] = set()
            continue
        if not colon:
            raise Unreadable(f"{where}: '{entry}' names no item; a sign-off check is listed by its failing items, "
                             f"as {check}:ITEM")
        if not ITEM_NAME.fullmatch(item):
            raise Unreadable(f"{where}: '{entry}' does not name an item (named as in report.json, "
                             "such as hold/shift/FF)")
        if item in waivers.get(check, ()):
            raise Unreadable(f"{where}: {entry} is listed twice")
        waivers.setdefault(check, set()).add(item)
    return waivers


def read_expected(path):
    """Variants with their role and the failures waived as results, and the bars with the README's state."""
    variants, bars = {}, {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None
    for line_number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        where = f"{path} line {line_number}"
        if fields[0] == "variant" and len(fields) == 5:
            _, name, role, fails, reason = fields
            if role not in ROLES:
                raise Unreadable(f"{where}: role '{role}' is none of {', '.join(ROLES)}")
            waivers = read_waivers(fails, role, where)
            if waivers and not reason.strip():
                raise Unreadable(f"{where}: variant {name} lists failures without a reason")
            if name in variants:
                raise Unreadable(f"{where}: variant {name} is listed twice")
            variants[name] = {"role": role, "fails": waivers, "reason": reason.strip()}
        elif fields[0] == "bar" and len(fields) in (3, 4):
            name, state = fields[1:3]
            if name not in BARS:
                raise Unreadable(f"{where}: no bar named {name}")
            if state not in BAR_STATES:
                raise Unreadable(f"{where}: the README's state of a bar is met or missed, not '{state}'")
            bars[name] = {"state": state, "reason": fields[3].strip() if len(fields) == 4 else ""}
        else:
            raise Unreadable(f"{where}: expected 'variant NAME ROLE WAIVERS REASON' or 'bar NAME STATE [REASON]', "
                             "tab-separated")
    roles = [entry["role"] for entry in variants.values()]
    if roles.count("baseline") != 1:
        raise Unreadable(f"{path}: {roles.count('baseline')} variants have the role baseline, not one")
    if bars and "tool" not in roles:
        raise Unreadable(f"{path}: bars are listed, but no variant has the role tool")
    return variants, bars


# results of one run

class Run:
    def __init__(self, name, role, block, build, problems):
        self.name, self.role, self.block = name, role, block
        self.problems = problems
        folder = build / block / name
        self.final = folder / "results" / "asap7" / block / "base" / "6_final.odb"
        prefix = BLOCKS[block][1]
        self.signoff = build / "signoff" / f"{prefix}{name}-timing"
        self.paths = {
            "timing": self.signoff / "report.json",
            "other": build / "signoff" / f"{prefix}{name}-other" / "report.json",
            "shift": folder / "shiftcheck_6_final" / "shiftcheck.txt",
            "metrics": folder / "metrics" / "metrics.txt",
        }
        if role == "tool":
            self.paths["replay"] = folder / "replay" / "summary.txt"
        self.checks, self.items, self.outputs = {}, {}, {}
        self.shift = self.metrics = self.replay = None
        self.unread = False
        try:
            self.final_time = self.final.stat().st_mtime
        except OSError:
            self.final_time = None
            self.unread = True
            self.problem(f"no routed database {self.final}")
        readers = {"timing": self.read_report, "other": self.read_report, "shift": self.read_shift,
                   "metrics": self.read_metrics, "replay": self.read_replay}
        for part, path in self.paths.items():
            try:
                self.fresh(path)
                readers[part](part, path)
            except Unreadable as error:
                self.unread = True
                self.problem(str(error))

    def problem(self, text):
        self.problems.append(f"{self.name}: {text}")

    def fresh(self, path):
        """A result older than the routed database is an earlier run's, and is never read as this one's."""
        if not path.is_file():
            raise Unreadable(f"no file {path}")
        if self.final_time is not None and path.stat().st_mtime < self.final_time:
            raise Unreadable(f"{path} is older than {self.final}, so it is not this run's result")

    def read_report(self, part, path):
        try:
            report = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            raise Unreadable(f"{path}: {error}") from None
        if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
            raise Unreadable(f"{path}: no checks")
        if report.get("name") != f"{self.block}-{self.name}":
            raise Unreadable(f"{path}: the report is of {report.get('name')!r}, not {self.block}-{self.name}")
        for check in TIMING_CHECKS if part == "timing" else OTHER_CHECKS:
            result = report["checks"].get(check)
            if not isinstance(result, dict) or not isinstance(result.get("items"), list):
                raise Unreadable(f"{path}: no check {check}")
            status = result.get("status")
            if status not in ("pass", "fail", "open", "n/a"):
                broke = [str(item.get("text", "")) for item in result["items"]
                         if isinstance(item, dict) and item.get("status") == "error"]
                raise Unreadable(f"{path}: check {check} could not run ({'; '.join(broke) or status})")
            for item in result["items"]:
                if not isinstance(item, dict) or not {"name", "status", "text"} <= item.keys():
                    raise Unreadable(f"{path}: an item of {check} without name, status or text")
                if item["status"] not in ("pass", "fail"):
                    raise Unreadable(f"{path}: item {check}:{item['name']} could not be judged "
                                     f"({item['status']}: {item['text']})")
                # A name that comes twice keeps its failing entry, so no later pass can hide it.
                key = (check, item["name"])
                if key not in self.items or item["status"] != "pass":
                    self.items[key] = item
            if status in FAILED and not failed_items(self, check):
                raise Unreadable(f"{path}: check {check} is {status}, but none of its items fails")
            self.checks[check] = status

    def read_shift(self, part, path):
        text = path.read_text(errors="replace")
        stopped = re.search(r"^(shiftcheck: (internal )?error|error): .*", text, re.M)
        if stopped:
            raise Unreadable(f"{path}: the checker could not run ({stopped.group(0)})")
        header = re.search(r"^shiftcheck: design (\S+),", text, re.M)
        if not header or header.group(1) != self.block:
            raise Unreadable(f"{path}: no shift checker output for design {self.block}")
        totals = re.search(r"^chains (\d+), scan flops (\d+), longest (\d+), mean \S+, longest over mean (\S+)$",
                           text, re.M)
        tally = re.search(r"^(\d+) passed, (\d+) failed$", text, re.M)
        verdict = re.search(r"^verdict: (PASS|FAIL)$", text, re.M)
        count = re.search(r"^chain count: (\d+), expected (\d+): (met|NOT MET)$", text, re.M)
        stops = re.findall(r"^\S+\s+\S+ -> (\S+)\s+\d+\s+\d+\s", text, re.M)
        if not (totals and tally and verdict):
            raise Unreadable(f"{path}: the chains, verdict or pass count line is missing")
        if len(stops) != int(totals.group(1)):
            raise Unreadable(f"{path}: {len(stops)} rows in the chain table for {totals.group(1)} chains")
        self.shift = {
            "chains": int(totals.group(1)),
            "balance": number(totals.group(4), path),
            "passed": int(tally.group(1)),
            "failed": int(tally.group(2)),
            "expected": int(count.group(2)) if count else None,
            "scan_outputs": set(stops),
        }
        self.checks["shift"] = "pass" if verdict.group(1) == "PASS" else "fail"

    def read_metrics(self, part, path):
        values = {}
        for line in path.read_text(errors="replace").splitlines():
            key, colon, value = line.partition(":")
            if colon:
                values[key.strip()] = value.strip()
        missing = [key for key in ("final_db", "scan_wire_basis", *METRICS_FIGURES) if key not in values]
        if missing:
            raise Unreadable(f"{path}: no {', '.join(missing)}")
        if not values["final_db"].endswith(f"/{self.name}/results/asap7/{self.block}/base/6_final.odb"):
            raise Unreadable(f"{path}: measures {values['final_db']}, not this run")
        if values["scan_wire_basis"] != "detailed routing":
            raise Unreadable(f"{path}: the scan wire is a {values['scan_wire_basis']}, not the routed length")
        self.metrics = {key: number(values[key], f"{path} {key}") for key in METRICS_FIGURES}

    def read_replay(self, part, path):
        passes = {}
        for line in path.read_text(errors="replace").splitlines():
            found = re.match(r"^(pass[12])\s+(.*)$", line)
            if found:
                passes[found.group(1)] = found.group(2)
        for name in ("pass1", "pass2"):
            result = passes.get(name)
            if result is None:
                raise Unreadable(f"{path}: no line for {name}")
            if not (result.startswith("equal:") or re.match(r"\d+ differences?:", result)):
                raise Unreadable(f"{path}: {name} was not replayed and compared ({result})")
        self.replay = {name: passes[name].split(":")[0] for name in ("pass1", "pass2")}
        self.checks["replay"] = "pass" if all(result == "equal" for result in self.replay.values()) else "fail"

    # figures, in ps unless named otherwise

    def slack(self, kinds, mode, corner):
        """Worst slack of the given kinds of sign-off item (setup, output_setup and so on)."""
        values = []
        for kind in kinds:
            item = self.items.get(("slack", f"{kind}/{mode}/{corner}"))
            if item is None:
                continue
            found = re.match(r"^(\S+) ns \(at least", item["text"])
            if not found:
                raise Unreadable(f"{self.paths['timing']}: slack item {item['name']} reads '{item['text']}'")
            values.append(number(found.group(1), self.paths["timing"]) * 1000)
        if not values:
            raise Unreadable(f"{self.paths['timing']}: no slack item {' or '.join(kinds)}/{mode}/{corner}")
        return min(values)

    def corners(self, mode):
        return [name.split("/")[2] for check, name in self.items
                if check == "slack" and re.fullmatch(rf"setup/{mode}/\w+", name)]

    def output_slack(self, corner, scan):
        """Worst functional setup at the scan-out ports (scan) or at the other outputs, from sign-off's
        per-endpoint table, since the report's items give only the worst output of all."""
        if corner not in self.outputs:
            path = self.signoff / "timing" / "func" / corner / "sta.tsv"
            self.fresh(path)
            outputs, worst = set(), {}
            for line in path.read_text(errors="replace").splitlines():
                fields = line.split("\t")
                if fields[0] == "port" and len(fields) > 2 and fields[2] == "output":
                    outputs.add(fields[1])
                elif fields[0] == "slack" and len(fields) == 7 and fields[1] == "max":
                    value = number(fields[4], path) * 1000
                    worst[fields[5]] = min(worst.get(fields[5], value), value)
            untimed = sorted(port for port in outputs if port not in worst)
            if not outputs or untimed:
                raise Unreadable(f"{path}: {'no output ports' if not outputs else 'no setup slack for ' + untimed[0]}")
            self.outputs[corner] = (outputs, worst)
        outputs, worst = self.outputs[corner]
        if self.shift is None:
            raise FollowOn(f"no shift checker output to tell the scan-out ports of {self.name}")
        chosen = [port for port in outputs if (port in self.shift["scan_outputs"]) == scan]
        if not chosen:
            raise Unreadable(f"{self.name} has no {'scan-out' if scan else 'data'} output at {corner}")
        return min(worst[port] for port in chosen)

    def clock_slew(self):
        """Clock-pin slew by corner: pins over, pins, worst ps."""
        slews = {}
        for (check, name), item in self.items.items():
            if check != "clocks" or not name.startswith("slew/"):
                continue
            found = re.match(r"^(\S+) ps \(at most \S+\), \S+; (\d+) of (\d+) pins over", item["text"])
            if not found:
                raise Unreadable(f"{self.paths['timing']}: clocks item {name} reads '{item['text']}'")
            slews[name.split("/")[-1]] = (int(found.group(2)), int(found.group(3)),
                                         number(found.group(1), self.paths["timing"]))
        if not slews:
            raise Unreadable(f"{self.paths['timing']}: no clock-pin slew item in the clocks check")
        return slews

    def electrical(self):
        """Pins over each limit by item (slew/func/SS), and the ports without a buffer."""
        over = {}
        for (check, name), item in self.items.items():
            if check != "electrical":
                continue
            found = re.match(r"^(\d+) ports meet" if name == "port_buffers" else r"^(\d+) pins over", item["text"])
            if not found:
                raise Unreadable(f"{self.paths['timing']}: electrical item {name} reads '{item['text']}'")
            over[name] = int(found.group(1))
        if "port_buffers" not in over or len(over) < 2:
            raise Unreadable(f"{self.paths['timing']}: the electrical check has no limit or port items")
        return over


# figures of the bars

def corner_slacks(run, figure, mode="func"):
    return [figure(run, corner) for corner in run.corners(mode)]


def floor(stock, figure):
    """Per corner, the lowest of the stock runs less their spread."""
    floors = []
    for corner in stock[0].corners("func"):
        values = [figure(run, corner) for run in stock]
        floors.append(min(values) - (max(values) - min(values)))
    return floors


def items_figure(kinds, mode="func"):
    return lambda run, corner: run.slack(kinds, mode, corner)


def setup_data_outputs(run, corner):
    return run.output_slack(corner, scan=False)


def setup_scan_outputs(run, corner):
    return run.output_slack(corner, scan=True)


SETUP_WORST = items_figure(("setup", "output_setup"))
SETUP_FLOPS = items_figure(("setup",))
SHIFT_HOLD = items_figure(("hold", "output_hold"), "shift")
SHIFT_SETUP = items_figure(("setup", "output_setup"), "shift")


def against_floor(figure):
    def judge(run, stock):
        values = [figure(run, corner) for corner in stock[0].corners("func")]
        return slacks(values), all(value >= bottom for value, bottom in zip(values, floor(stock, figure)))
    return judge


def floor_target(figure):
    return lambda stock: "floor " + slacks(floor(stock, figure))


def not_negative(figure, mode):
    def judge(run, stock):
        values = corner_slacks(run, figure, mode)
        return slacks(values), all(value >= 0 for value in values)
    return judge


def electrical_figure(run):
    over = {}
    for name, count in run.electrical().items():
        if name != "port_buffers" and count:
            kind, _, place = name.partition("/")
            over.setdefault((kind, place.split("/")[-1]), count)
    if not over:
        return "no pin over a limit"
    return ", ".join(f"{count} {kind} {'pin' if count == 1 else 'pins'} over at {corner}"
                     for (kind, corner), count in over.items())


def electrical_bar(run, stock):
    baseline = stock[0].electrical()
    worse = [name for name, count in run.electrical().items()
             if name != "port_buffers" and count > baseline.get(name, 0)]
    return electrical_figure(run), not worse


def clock_slew_figure(run):
    return ", ".join(f"{corner} {over} of {pins:,} over, worst {shown(worst, sign=False)} ps"
                     for corner, (over, pins, worst) in run.clock_slew().items())


def clock_slew_bar(run, stock):
    """No pin over at a corner, or no more pins over and no worse a pin than the baseline."""
    baseline = stock[0].clock_slew()
    met = True
    for corner, (over, _, worst) in run.clock_slew().items():
        if over:
            base_over, _, base_worst = baseline.get(corner, (0, 0, Decimal(0)))
            met = met and over <= base_over and worst <= base_worst
    return clock_slew_figure(run), met


def area_figure(run):
    metrics = run.metrics
    parts = [f"tool {shown(metrics['tool_area_um2'], sign=False)}"] if metrics["tool_area_um2"] else []
    parts.append(f"flow {shown(metrics['flow_area_um2'], sign=False)}")
    return (f"{shown(metrics['scan_area_um2'], sign=False)} um2, {shown(metrics['scan_area_percent'], 2, False)}%"
            f" ({', '.join(parts)})")


def wire_figure(run):
    return f"{shown(run.metrics['scan_wire_um'], sign=False)} um"


def wire_bar(run, stock):
    wire, base = run.metrics["scan_wire_um"], stock[0].metrics["scan_wire_um"]
    return f"{wire_figure(run)} ({shown((wire - base) / base * 100)}%)", wire <= base


def chain_count(run):
    return f"{run.shift['chains']}"


def chains_shift(run):
    return f"{run.shift['passed']} of {run.shift['chains']}"


def balance(run):
    return f"{run.shift['balance']:.4f}"


def chain_count_bar(run, stock):
    if run.shift["expected"] is None:
        raise Unreadable(f"{run.paths['shift']}: the chain count was not checked (no -chains)")
    return chain_count(run), run.shift["chains"] == run.shift["expected"]


def chains_shift_bar(run, stock):
    return chains_shift(run), run.shift["passed"] == run.shift["chains"] and run.shift["failed"] == 0


def balance_bar(run, stock):
    return balance(run), run.shift["balance"] <= BALANCE_LIMIT


# name: title, target, figure of any run, judgement of a tool run against the stock runs
BARS = {
    "chain_count": ("chain count", lambda stock: f"{stock[0].shift['expected']}", chain_count, chain_count_bar),
    "chains_shift": ("chains shift (shift checker, routed netlist)", lambda stock: "every chain", chains_shift,
                     chains_shift_bar),
    "balance": ("balance (longest over mean)", lambda stock: f"at most {BALANCE_LIMIT}", balance, balance_bar),
    "shift_hold": ("shift hold SS / FF", lambda stock: "no violations",
                   lambda run: slacks(corner_slacks(run, SHIFT_HOLD, "shift")), not_negative(SHIFT_HOLD, "shift")),
    "shift_setup": ("shift setup SS / FF", lambda stock: "met",
                    lambda run: slacks(corner_slacks(run, SHIFT_SETUP, "shift")), not_negative(SHIFT_SETUP, "shift")),
    "setup_worst": ("functional setup, worst at SS / FF / TT", floor_target(SETUP_WORST),
                    lambda run: slacks(corner_slacks(run, SETUP_WORST)), against_floor(SETUP_WORST)),
    "setup_flops": ("functional setup SS / FF / TT, flop to flop and inputs", floor_target(SETUP_FLOPS),
                    lambda run: slacks(corner_slacks(run, SETUP_FLOPS)), against_floor(SETUP_FLOPS)),
    "setup_data_outputs": ("functional setup at the data outputs SS / FF / TT (scan-out ports apart)",
                           floor_target(setup_data_outputs), lambda run: slacks(corner_slacks(run, setup_data_outputs)),
                           against_floor(setup_data_outputs)),
    "setup_scan_outputs": ("functional setup at the scan-out ports SS / FF / TT", lambda stock: "met",
                           lambda run: slacks(corner_slacks(run, setup_scan_outputs)),
                           not_negative(setup_scan_outputs, "func")),
    "electrical": ("slew, capacitance, fanout (electrical check)", lambda stock: "no worse than baseline",
                   electrical_figure, electrical_bar),
    "clock_slew": ("clock-pin slew (clocks check)", lambda stock: "no worse than baseline", clock_slew_figure,
                   clock_slew_bar),
    "area": ("added area", lambda stock: f"under {AREA_LIMIT}%", area_figure,
             lambda run, stock: (area_figure(run), run.metrics["scan_area_percent"] < AREA_LIMIT)),
    "wire": ("routed scan wire", lambda stock: "not above stock", wire_figure, wire_bar),
}
UNREAD = (Unreadable, KeyError, TypeError, IndexError, ZeroDivisionError)


def follow_on(error, runs):
    """An error that only repeats an input already listed as unreadable is not listed again."""
    return any(run.unread for run in runs) and (isinstance(error, FollowOn) or not isinstance(error, Unreadable))


def cell(run, figure):
    """A figure for the tables. One that cannot be had is shown as such, with a problem recorded."""
    try:
        return figure(run)
    except UNREAD as error:
        if not follow_on(error, [run]):
            run.problem(str(error) if isinstance(error, Unreadable) else f"a figure could not be read ({error!r})")
    return "not read"


# table of verdicts

def failed_items(run, check):
    return {name for (owner, name), item in run.items.items() if owner == check and item["status"] != "pass"}


def verdict(run, check, expected):
    status = run.checks.get(check)
    waived = expected[run.name]["fails"].get(check)
    if status is None:
        return "no result"
    if status in FAILED:
        if waived is not None and (check in WHOLE_CHECKS or failed_items(run, check) <= waived):
            return f"{status} (expected)"
        return f"**{status.upper()}**"
    return f"{status} (listed to fail)" if waived is not None else status


def failing_items(run, check, waived):
    """The failing items by kind and mode, with the corners; where the row waives some, the others in bold."""
    def shown_name(name, text):
        return f"**{text}**" if waived and name not in waived else text

    grouped = {}
    for (owner, name), item in run.items.items():
        if owner == check and item["status"] != "pass":
            head, _, corner = name.rpartition("/")
            if head.count("/") == 1:
                grouped.setdefault(head, []).append(shown_name(name, corner))
            else:
                grouped.setdefault(shown_name(name, name), [])
    return "; ".join(f"{head} {' '.join(corners)}".strip() for head, corners in grouped.items())


def judge_failures(run, waivers):
    """Failures that the row does not waive (misses), and waivers with nothing failing under them."""
    misses, idle = [], []
    for check in CHECKS:
        status = run.checks.get(check)
        waived = waivers.get(check)
        if status is None:
            continue
        if check in WHOLE_CHECKS:
            if status in FAILED and waived is None:
                misses.append(f"{run.name}: {check} fails, and the variant's row does not list it")
            elif status not in FAILED and waived is not None:
                idle.append(f"{run.name}: {check} passes, though the variant's row lists it")
            continue
        failed = failed_items(run, check)
        for name in sorted(failed - (waived or set())):
            misses.append(f"{run.name}: {check}:{name} fails, and the variant's row does not list it")
        for name in sorted((waived or set()) - failed):
            idle.append(f"{run.name}: {check}:{name} " + ("passes, though the variant's row lists it"
                                                          if (check, name) in run.items else
                                                          "is listed, but sign-off's report has no such item"))
    return misses, idle


def check_cell(run, check, expected, figure=None):
    details = []
    if run.checks.get(check) in FAILED and check in TIMING_CHECKS + OTHER_CHECKS:
        details.append(failing_items(run, check, expected[run.name]["fails"].get(check)))
    if figure is not None and run.checks.get(check) is not None:
        details.append(cell(run, figure))
    details = [detail for detail in details if detail]
    text = verdict(run, check, expected)
    return f"{text}: {'; '.join(details)}" if details else text


def other_timing(run, expected):
    names = ("corners", "parasitics", "sdc", "constrained", "exceptions")
    if any(run.checks.get(name) is None for name in names):
        return "no result"
    failed = [name for name in names if run.checks[name] in FAILED]
    return "; ".join(f"{name} {verdict(run, name, expected)}" for name in failed) if failed else "pass"


def replay_cell(run, expected):
    if run.role != "tool":
        return "-"
    text = verdict(run, "replay", expected)
    return f"{text}: {run.replay['pass1']}, {run.replay['pass2']}" if run.replay else text


def table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    return "\n".join(lines + ["| " + " | ".join(cells) + " |" for cells in rows])


def checks_table(runs, expected, split_outputs):
    def figures(run, figure, mode="func"):
        return cell(run, lambda run: slacks(corner_slacks(run, figure, mode), ""))

    header = ["variant", "role", "slack", "setup SS / FF / TT, flop to flop and inputs (ps)"]
    header += ["setup at data outputs", "setup at scan-out ports"] if split_outputs else ["setup, worst"]
    header += ["hold SS / FF / TT", "shift setup SS / FF", "shift hold SS / FF", "clocks", "electrical",
               "corners, parasitics, sdc, constrained, exceptions", *OTHER_CHECKS, "shift checker", "scan area",
               "routed scan wire", "replay"]
    rows = []
    for run in runs:
        row = [run.name, run.role, check_cell(run, "slack", expected), figures(run, SETUP_FLOPS)]
        row += [figures(run, setup_data_outputs), figures(run, setup_scan_outputs)] if split_outputs \
            else [figures(run, SETUP_WORST)]
        row += [figures(run, items_figure(("hold", "output_hold"))), figures(run, SHIFT_SETUP, "shift"),
                figures(run, SHIFT_HOLD, "shift"), check_cell(run, "clocks", expected, clock_slew_figure),
                check_cell(run, "electrical", expected), other_timing(run, expected),
                *(check_cell(run, check, expected) for check in OTHER_CHECKS),
                check_cell(run, "shift", expected, lambda run: f"{chains_shift(run)} chains, balance {balance(run)}"),
                cell(run, area_figure), cell(run, wire_figure), replay_cell(run, expected)]
        rows.append(row)
    return table(header, rows)


def bars_table(bars, runs, problems):
    """The bars' table, and the tool runs' misses of bars that the README states as met."""
    stock = sorted((run for run in runs if run.role != "tool"), key=lambda run: run.role != "baseline")
    tools = [run for run in runs if run.role == "tool"]
    rows, missed = [], []
    for name, claim in bars.items():
        title, target, figure, judge = BARS[name]
        try:
            target_text = target(stock)
        except UNREAD as error:
            target_text = "not judged"
            if not follow_on(error, stock):
                problems.append(f"bar '{title}': {error}" if isinstance(error, Unreadable) else
                                f"bar '{title}': a stock figure it needs was not read")
        row = [title, target_text, "; ".join(cell(run, figure) for run in stock)]
        for run in tools:
            try:
                value, met = judge(run, stock)
            except UNREAD as error:
                row.append("not judged")
                if not follow_on(error, [run, *stock]):
                    problems.append(f"{run.name}, bar '{title}': "
                                    + (str(error) if isinstance(error, Unreadable) else "a figure it needs was not read"))
                continue
            state = "met" if met else "missed"
            if state != claim["state"]:
                state = "**missed**" if claim["state"] == "met" else "met, though the README says missed"
            elif not met:
                state = f"missed, as the README says ({claim['reason']})" if claim["reason"] else "missed, as the README says"
            row.append(f"{value}, {state}")
            if not met and claim["state"] == "met":
                missed.append(f"{run.name}: the bar '{title}' is missed")
        rows.append(row)
    header = ["bar", "target", "stock runs: " + "; ".join(run.name for run in stock), *(run.name for run in tools)]
    return table(header, rows), missed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("block", choices=sorted(BLOCKS))
    parser.add_argument("--build", type=Path, default=Path("build"), help="the build folder (default build)")
    parser.add_argument("--expected", type=Path,
                        help="the table of variants and bars (default tests/cases/BLOCK/flow/expected.tsv)")
    parser.add_argument("--out", type=Path, help="the table to write (default BUILD/BLOCK/verdicts.md)")
    args = parser.parse_args()
    expected_path = args.expected or ROOT / "tests" / "cases" / args.block / "flow" / "expected.tsv"
    out = args.out or args.build / args.block / "verdicts.md"

    try:
        expected, bars = read_expected(expected_path)
    except Unreadable as error:
        print(f"verdicts: {error}", file=sys.stderr)
        return 2

    problems = []
    runs = [Run(name, entry["role"], args.block, args.build, problems) for name, entry in expected.items()]
    split_outputs = any(name in bars for name in ("setup_data_outputs", "setup_scan_outputs"))
    checks = checks_table(runs, expected, split_outputs)
    bars_text, missed = bars_table(bars, runs, problems)

    surprises, listed = [], []
    for run in runs:
        run_misses, run_idle = judge_failures(run, expected[run.name]["fails"])
        surprises += run_misses
        listed += run_idle
    misses = surprises + missed
    problems = list(dict.fromkeys(problems))

    if problems:
        count = len(problems)
        state, status = f"{count} {'result' if count == 1 else 'results'} could not be read or judged", 2
    elif misses:
        state, status = f"{len(misses)} {'miss' if len(misses) == 1 else 'misses'}", 1
    else:
        state, status = "every bar that the README states as met is met, and every failure is listed for its run", 0
    try:
        shown_expected = expected_path.resolve().relative_to(ROOT)
    except ValueError:
        shown_expected = expected_path
    text = [f"# Verdicts of the {BLOCKS[args.block][0]}'s routed runs", "",
            f"Results in `{args.build}`, variants and bars in `{shown_expected}`. A failure marked expected "
            "is a result of its run, and one in capitals is a miss, with the items that its row does not "
            "list in bold. Slack is in ps.", "", checks, "",
            "## Bars", "", bars_text if bars else "No bar is listed for these runs.", ""]
    reasons = [f"* {name}: {entry['reason']}" for name, entry in expected.items() if entry["fails"] and entry["reason"]]
    for heading, lines in (("Expected failures", reasons), ("Listed failures not seen", listed),
                           ("Misses", misses), ("Not judged", problems)):
        if lines:
            text += [f"## {heading}", "", *(line if line.startswith("* ") else f"* {line}" for line in lines), ""]
    text += [f"Verdict: {state}.", ""]

    try:
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text("\n".join(text))
    except OSError as error:
        print(f"verdicts: cannot write {out}: {error.strerror}", file=sys.stderr)
        return 2
    for line in problems:
        print(f"verdicts: {line}", file=sys.stderr)
    for line in misses:
        print(f"verdicts: miss: {line}", file=sys.stderr)
    print(f"verdicts: {state} ({out})")
    return status


if __name__ == "__main__":
    sys.exit(main())
