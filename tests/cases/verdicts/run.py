#!/usr/bin/env python3
"""Tests of tools/verdicts.py on fabricated result folders."""

import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CASES = ROOT / "tests" / "cases" / "verdicts"
WORK = Path(os.environ.get("VERDICTS_WORK", ROOT / "build" / "verdicts"))
SCRIPT = ROOT / "tools" / "verdicts.py"
EXPECTED = CASES / "expected.tsv"
FINAL = "results/asap7/{block}/base/6_final.odb"


def edit_json(path, change):
    report = json.loads(path.read_text())
    change(report)
    path.write_text(json.dumps(report, indent=1) + "\n")


def edit_text(path, old, new):
    text = path.read_text()
    assert old in text, f"{path} holds no '{old}'"
    path.write_text(text.replace(old, new))


def check_status(part, check, status):
    def change(report):
        report["checks"][check]["status"] = status
        report["checks"][check]["items"][0]["status"] = status
        report["checks"][check]["items"][0]["text"] = "tool stopped: no route guide" if status == "error" else "2 opens"
    return lambda folder: edit_json(folder / "signoff" / f"aes-scan-{part}" / "report.json", change)


def slack_text(name, text):
    def change(report):
        for item in report["checks"]["slack"]["items"]:
            if item["name"] == name:
                item["text"] = text
    return lambda folder: edit_json(folder / "signoff" / "aes-scan-timing" / "report.json", change)


def stale(folder):
    metrics = folder / "aes_gcm" / "scan" / "metrics" / "metrics.txt"
    os.utime(metrics, (1_400_000_000, 1_400_000_000))


def truncated_shift(folder):
    path = folder / "aes_gcm" / "scan" / "shiftcheck_6_final" / "shiftcheck.txt"
    path.write_text(path.read_text().split("\nchains ")[0] + "\n")


def replay_differs(folder):
    edit_text(folder / "aes_gcm" / "scan" / "replay" / "summary.txt", "pass2  equal: 388 edits",
              "pass2  3 differences: 388 edits")


def other_variant(folder):
    edit_json(folder / "signoff" / "aes-noise1-timing" / "report.json",
              lambda report: report.update(name="aes_gcm-noise2"))


def link_layout(folder):
    """The same runs as the link controller lays them out: sign-off folders without the block prefix."""
    for report in (folder / "signoff").glob("aes-*/report.json"):
        edit_json(report, lambda data: data.update(name=data["name"].replace("aes_gcm-", "link_ctrl-")))
        report.parent.rename(report.parent.with_name(report.parent.name.removeprefix("aes-")))
    (folder / "aes_gcm").rename(folder / "link_ctrl")
    for run in (folder / "link_ctrl").iterdir():
        (run / "results" / "asap7" / "aes_gcm").rename(run / "results" / "asap7" / "link_ctrl")
        edit_text(run / "metrics" / "metrics.txt", "/aes_gcm/", "/link_ctrl/")
        edit_text(run / "shiftcheck_6_final" / "shiftcheck.txt", "design aes_gcm", "design link_ctrl")


def row_change(old, new):
    """A copy of the expected table with one row's text changed."""
    def change(folder):
        text = EXPECTED.read_text()
        assert old in text, f"{EXPECTED} holds no '{old}'"
        (folder / "expected.tsv").write_text(text.replace(old, new, 1))
    return change


def item_error(folder):
    def change(report):
        report["checks"]["slack"]["items"].append({"name": "hold/func/SS", "status": "error",
                                                  "text": "no value was measured (got None)"})
    edit_json(folder / "signoff" / "aes-baseline-timing" / "report.json", change)


def data_output_state(state):
    def change(folder):
        text = EXPECTED.read_text().replace("bar\tsetup_data_outputs\tmet", f"bar\tsetup_data_outputs\t{state}\tissue 9")
        (folder / "expected.tsv").write_text(text)
    return change


def slow_data_output(folder):
    edit_text(folder / "signoff" / "aes-scan-timing" / "timing" / "func" / "SS" / "sta.tsv",
              "output setup\t1\t0.190000\tout_data[0]", "output setup\t1\t0.180000\tout_data[0]")


def known_miss(folder):
    data_output_state("missed")(folder)
    slow_data_output(folder)


def clock_slew(baseline_text, baseline_ok):
    """The tool run's clocks check fails on one pin, which its row lists, against a baseline given here."""
    def change(folder):
        text = EXPECTED.read_text().replace("variant\tscan\ttool\t-\t",
                                            "variant\tscan\ttool\tclocks:slew/func/TT\tone clock pin over at TT")
        (folder / "expected.tsv").write_text(text)
        for run, slew, ok in (("scan", "64.013 ps (at most 60), u_c/CLK; 1 of 412 pins over", False),
                              ("baseline", baseline_text, baseline_ok)):
            def set_slew(report):
                report["checks"]["clocks"]["status"] = "pass" if ok else "fail"
                for item in report["checks"]["clocks"]["items"]:
                    if item["name"] == "slew/func/TT":
                        item.update(status="pass" if ok else "fail", text=slew)
            edit_json(folder / "signoff" / f"aes-{run}-timing" / "report.json", set_slew)
        if not baseline_ok:
            edit_text(folder / "expected.tsv", "baseline\tbaseline\tslack:",
                      "baseline\tbaseline\tclocks:slew/func/TT,slack:")
    return change


class OnlyMiss:
    """Exactly one miss on stderr, of this run and naming this item. A table that the script
    rejects exits 2 and names no miss, so a rejection never passes for an item judged."""

    def __init__(self, run, item):
        self.run, self.item = run, item

    def __str__(self):
        return f"exactly one 'verdicts: miss: {self.run}: ...' line, naming {self.item}"

    def found(self, output):
        misses = [line for line in output.splitlines() if line.startswith("verdicts: miss: ")]
        return len(misses) == 1 and misses[0].startswith(f"verdicts: miss: {self.run}: ") and self.item in misses[0]


def untimed_output(folder):
    path = folder / "signoff" / "aes-noise1-timing" / "timing" / "func" / "FF" / "sta.tsv"
    path.write_text("".join(line for line in path.read_text().splitlines(True) if not line.startswith("slack") or "\tout_data[1]\t" not in line))


# name, overlay folder, files removed, change, block, exit status, texts in the table or on stderr
# (or an OnlyMiss)
TESTS = [
    ("pass", None, [], None, "aes_gcm", 0,
     ["floor +195.0 / +396.0 / +296.0 ps", "900.2 um (-10.0%), met", "Verdict: every bar that the README states as met is met"]),
    ("bar_missed", "bar_missed", [], None, "aes_gcm", 1,
     ["9.4 um2, 2.35% (tool 3.2, flow 1.6), **missed**", "1,012.4 um (+1.2%), **missed**"]),
    ("missing_report", None, ["signoff/aes-scan-other/report.json"], None, "aes_gcm", 2,
     ["no file", "signoff/aes-scan-other/report.json"]),
    ("stale_metrics", None, [], stale, "aes_gcm", 2, ["metrics.txt is older than"]),
    ("unexpected_failure", None, [], check_status("other", "routing", "fail"), "aes_gcm", 1,
     ["**FAIL**", "scan: routing:opens fails, and the variant's row does not list it"]),
    ("check_error", None, [], check_status("timing", "sdc", "error"), "aes_gcm", 2,
     ["check sdc could not run (tool stopped: no route guide)"]),
    ("floor_missed", None, [], slack_text("setup/func/SS", "0.194 ns (at least 0), u_a/QN to u_b/D"), "aes_gcm", 1,
     ["+194.0 / +399.0 / +299.0 ps, **missed**"]),
    ("unread_slack", None, [], slack_text("hold/shift/FF", "no value was measured"), "aes_gcm", 2,
     ["slack item hold/shift/FF reads 'no value was measured'"]),
    ("truncated_shift", None, [], truncated_shift, "aes_gcm", 2, ["the chains, verdict or pass count line is missing"]),
    ("replay_differs", None, [], replay_differs, "aes_gcm", 1, ["**FAIL**: equal, 3 differences"]),
    ("other_variant", None, [], other_variant, "aes_gcm", 2, ["the report is of 'aes_gcm-noise2'"]),
    ("link_layout", None, [], link_layout, "link_ctrl", 0, ["Verdicts of the link controller"]),
    ("unknown_check", None, [], row_change("port_buffers,shift\tas", "port_buffers,timing:read/func,shift\tas"),
     "aes_gcm", 2, ["no check named timing"]),
    ("whole_signoff_check", None, [], row_change("baseline\tslack:output_setup/func/SS,", "baseline\tslack,"),
     "aes_gcm", 2, ["'slack' names no item; a sign-off check is listed by its failing items, as slack:ITEM"]),
    ("malformed_item", None, [],
     row_change("baseline\tslack:output_setup/func/SS,", "baseline\tslack:output_setup//SS,"), "aes_gcm", 2,
     ["'slack:output_setup//SS' does not name an item"]),
    ("item_of_shift", None, [], row_change("port_buffers,shift\tas", "port_buffers,shift:0\tas"),
     "aes_gcm", 2, ["shift has no items, so it is listed as 'shift', not 'shift:0'"]),
    ("unused_waivers", None, [],
     row_change("variant\tscan\ttool\t-\t",
                "variant\tscan\ttool\tslack:hold/func/FF,clocks:slew/func/SS\ttwo waivers with nothing under them"),
     "aes_gcm", 0, ["pass (listed to fail)", "scan: slack:hold/func/FF passes, though the variant's row lists it",
                    "scan: clocks:slew/func/SS is listed, but sign-off's report has no such item"]),
    ("item_error", None, [], item_error, "aes_gcm", 2, ["item slack:hold/func/SS could not be judged"]),
    ("data_output_missed", None, [], slow_data_output, "aes_gcm", 1,
     ["floor +187.0 / +336.0 / +278.0 ps", "+180.0 / +350.0 / +290.0 ps, **missed**"]),
    ("known_miss", None, [], known_miss, "aes_gcm", 0, ["missed, as the README says (issue 9)"]),
    ("miss_now_met", None, [], data_output_state("missed"), "aes_gcm", 0, ["met, though the README says missed"]),
    ("untimed_output", None, [], untimed_output, "aes_gcm", 2, ["no setup slack for out_data[1]"]),
    ("clock_slew_within", None, [], clock_slew("66.04 ps (at most 60), u_d/CLK; 8 of 412 pins over", False),
     "aes_gcm", 0, ["TT 1 of 412 over, worst 64.0 ps, met", "fail (expected): slew/func TT"]),
    ("clock_slew_worse", None, [], clock_slew("38.2 ps (at most 60), u_c/CLK; 0 of 412 pins over", True),
     "aes_gcm", 1, ["TT 1 of 412 over, worst 64.0 ps, **missed**"]),
    ("unlisted_item", "unlisted_item", [], None, "aes_gcm", 1, [OnlyMiss("scan", "hold/func/TT")]),
]


def prepare(name, overlay, removed, change, block):
    folder = WORK / name
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(CASES / "pass", folder)
    if overlay:
        shutil.copytree(CASES / overlay, folder, dirs_exist_ok=True)
    for path in removed:
        (folder / path).unlink()
    # Results must be newer than the routed database they judge, and git keeps no times.
    for final in folder.glob("aes_gcm/*/" + FINAL.format(block="aes_gcm")):
        os.utime(final, (1_500_000_000, 1_500_000_000))
    if change:
        change(folder)
    return folder


def main():
    passed = failed = 0
    for name, overlay, removed, change, block, status, texts in TESTS:
        folder = prepare(name, overlay, removed, change, block)
        expected = folder / "expected.tsv" if (folder / "expected.tsv").exists() else EXPECTED
        result = subprocess.run([sys.executable, str(SCRIPT), block, "--build", str(folder), "--expected", str(expected)],
                                capture_output=True, text=True)
        table = folder / block / "verdicts.md"
        output = result.stdout + result.stderr + (table.read_text() if table.exists() else "")
        missing = [text for text in texts if not (text.found(output) if isinstance(text, OnlyMiss) else text in output)]
        if result.returncode == status and not missing:
            passed += 1
            print(f"pass  {name}: exit {status}")
        else:
            failed += 1
            print(f"FAIL  {name}: exit {result.returncode}, expected {status}"
                  + "".join(f"\n      not found: {text}" for text in missing))
            print("      " + (result.stdout + result.stderr).strip().replace("\n", "\n      "))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
