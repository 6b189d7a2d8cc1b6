#!/usr/bin/env python3
"""Plant known faults in the replay model and require the checker to catch each one."""

import pathlib
import subprocess
import sys

# name, text to replace, replacement, message the checker must report
FAULTS = [
    ("window_over_half",
     "  WINDOW: 2;\n  REPLAY: 2;",
     "  WINDOW: 3;\n  REPLAY: 3;",
     "window within half the sequence space"),
    ("window_three_unchecked",
     "  WINDOW: 2;\n  REPLAY: 2;\n",
     "  WINDOW: 3;\n  REPLAY: 3;\n",
     None),
    ("ack_without_space",
     "    if rx.held < RXBUF then\n      rx.held := rx.held + 1;\n",
     "    if true then\n      if rx.held < RXBUF then rx.held := rx.held + 1; end;\n",
     "every acknowledged frame is held or delivered"),
    ("resync_without_drain",
     "    lane[e].phase != OPEN & quiet(e)\n",
     "    lane[e].phase != OPEN & link[e].count < CAP & !lane[e].resync_ack_due\n",
     "Assertion failed"),
    ("open_end_ignores_resync",
     "      clear_half(e);\n      open_half(e);\n      lane[e].resync_ack_due := true;\n",
     "      lane[e].resync_ack_due := true;\n",
     "Assertion failed"),
    ("wait_opens_on_resync",
     "    case WAIT_ACK:\n      assert !lane[e].resync_ack_due \"second RESYNC before the answer to the first\";\n      lane[e].resync_ack_due := true;\n",
     "    case WAIT_ACK:\n      assert !lane[e].resync_ack_due \"second RESYNC before the answer to the first\";\n      open_half(e);\n      lane[e].resync_ack_due := true;\n",
     "RESYNC_ACK at an open end"),
    ("duplicate_not_acknowledged",
     "    if rx.control = NONE then\n      rx.control := SEND_ACK;\n    end;\n",
     "",
     "liveness"),
]


def run(model, workdir):
    c_file = workdir / "replay.c"
    binary = workdir / "replay"
    subprocess.run(["rumur", "--threads", "4", "--output", str(c_file), str(model)],
                   check=True, stdout=subprocess.DEVNULL)
    subprocess.run(["cc", "-O2", "-mcx16", "-pthread", "-o", str(binary), str(c_file)], check=True)
    result = subprocess.run([str(binary)], capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def main():
    source = pathlib.Path(sys.argv[1]).read_text()
    build = pathlib.Path(sys.argv[2])
    missed = []

    for name, old, new, message in FAULTS:
        if old not in source:
            print(f"{name}: fault site not found in the model")
            missed.append(name)
            continue
        workdir = build / name
        workdir.mkdir(parents=True, exist_ok=True)
        model = workdir / "replay.m"
        text = source.replace(old, new, 1)

        # the size check itself is taken out so that the trace shows what a wide window breaks
        if message is None:
            text = text.replace("  2 * WINDOW <= SEQ & WINDOW <= REPLAY;", "  WINDOW <= REPLAY;")
            message = "Assertion failed"
        model.write_text(text)

        code, output = run(model, workdir)
        (workdir / "run.log").write_text(output)
        caught = code != 0 and "No error found" not in output and message.lower() in output.lower()
        print(f"{name}: {'caught' if caught else 'MISSED'}")
        if not caught:
            missed.append(name)

    if missed:
        print("faults not caught: " + " ".join(missed))
        sys.exit(1)
    print(f"all {len(FAULTS)} planted faults caught")


if __name__ == "__main__":
    main()
