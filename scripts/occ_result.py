#!/usr/bin/env python3
import argparse
import os
import re
import sys
import textwrap

LIMIT_KEYS = ["period_ps", "high_ps", "low_ps", "tolerance_ps", "insertion_ps", "wait_min_ps"]
RECORD_KEYS = ["fall_ps", "edge_lead_ps", "pulses", "wait_ps", "high1_ps", "low1_ps", "high2_ps", "low2_ps",
               "entry_high_ps", "entry_low_ps", "exit_high_ps", "exit_low_ps", "exit_to"]
EXITS = {"shift": "shift", "func": "functional"}


def fail(message):
    sys.exit(f"occ result: {message}")


def fields(text, keys, where):
    pairs = dict(re.findall(r"(\w+)=(\S+)", text))
    missing = [key for key in keys if key not in pairs]
    unknown = [key for key in pairs if key not in keys]
    if missing or unknown:
        fail(f"{where}: unparsed, missing {' '.join(missing) or 'none'}, unknown {' '.join(unknown) or 'none'}")
    values = {}
    for key in keys:
        if key == "exit_to":
            if pairs[key] not in EXITS:
                fail(f"{where}: unparsed, exit_to={pairs[key]}")
            values[key] = pairs[key]
        elif re.fullmatch(r"-?\d+", pairs[key]):
            values[key] = int(pairs[key])
        else:
            fail(f"{where}: unparsed, {key}={pairs[key]}")
    return values


def read_log(path):
    if not os.path.isfile(path):
        fail(f"no simulation log {path}")
    with open(path, errors="replace") as source:
        lines = source.read().splitlines()

    # LINES
    limits = None
    records = []
    summary = None
    verdicts = []
    errors = []
    for line in lines:
        if line.startswith("occ: limits "):
            if limits is not None:
                fail("two lines of limits")
            limits = fields(line[len("occ: limits "):], LIMIT_KEYS, "limits")
        elif line.startswith("capture "):
            match = re.match(r"capture (\d+) (.*)$", line)
            if not match:
                fail(f"unparsed line: {line}")
            record = fields(match.group(2), RECORD_KEYS, f"capture {match.group(1)}")
            record["index"] = int(match.group(1))
            records.append(record)
        elif re.match(r"occ: \d+ captures", line):
            summary = int(line.split()[1])
        elif re.match(r"occ: (PASS|FAIL)", line):
            verdicts.append(line[len("occ: "):])
        elif line.startswith("ERROR"):
            errors.append(re.sub(r"^ERROR: \S+: ", "", line))

    # COMPLETENESS
    if limits is None:
        fail(f"no limits in {path}")
    if len(verdicts) != 1:
        fail(f"{len(verdicts)} verdicts in {path}, the run did not end")
    if summary is None:
        fail(f"no count of captures in {path}")
    if not records:
        fail(f"no capture records in {path}")
    if [record["index"] for record in records] != list(range(1, summary + 1)):
        fail(f"{len(records)} capture records for {summary} captures in {path}")
    return limits, records, verdicts[0], errors


def ns(value):
    return "n/a" if value < 0 else f"{value / 1000:.3f}"


def table(header, rows, widths):
    out = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    return out + [""]


def checks(limits, records):
    high, low, tolerance = limits["high_ps"], limits["low_ps"], limits["tolerance_ps"]
    pulse_highs = [r[k] for r in records for k in ("high1_ps", "high2_ps")]
    pulse_lows = [r[k] for r in records for k in ("low1_ps", "low2_ps")]
    spacing = [r["high1_ps"] + r["low1_ps"] for r in records]
    entry_highs = [r["entry_high_ps"] for r in records]
    entry_lows = [r["entry_low_ps"] for r in records]
    exit_highs = [r["exit_high_ps"] for r in records]
    exit_lows = [r["exit_low_ps"] for r in records]
    waits = [r["wait_ps"] for r in records]
    counts = sorted({r["pulses"] for r in records})

    def at_least(values, bound):
        return all(v >= bound for v in values)

    def span(values):
        return f"{ns(min(values))} to {ns(max(values))}" if min(values) != max(values) else ns(values[0])

    return [
        ("Pulses per capture", "exactly 2", " and ".join(str(c) for c in counts), counts == [2]),
        ("Pulse high phase (ns)", f"{ns(high)} within {tolerance} ps", span(pulse_highs),
         all(abs(v - high) <= tolerance for v in pulse_highs)),
        ("Pulse low phase (ns)", f"at least {ns(low - tolerance)}", f"{ns(min(pulse_lows))} shortest",
         at_least(pulse_lows, low - tolerance)),
        ("First to second rise (ns)", ns(limits["period_ps"]), span(spacing),
         all(v == limits["period_ps"] for v in spacing)),
        ("Entry, narrowest high and low (ns)", f"at least {ns(high - tolerance)} and {ns(low - tolerance)}",
         f"{ns(min(entry_highs))} and {ns(min(entry_lows))}",
         at_least(entry_highs, high - tolerance) and at_least(entry_lows, low - tolerance)),
        ("Exit, narrowest high and low (ns)", f"at least {ns(high - tolerance)} and {ns(low - tolerance)}",
         f"{ns(min(exit_highs))} and {ns(min(exit_lows))}",
         at_least(exit_highs, high - tolerance) and at_least(exit_lows, low - tolerance)),
        ("Wait from scan_en fall to first pulse (ns)", f"at least {ns(limits['wait_min_ps'])}",
         f"{ns(min(waits))} shortest", at_least(waits, limits["wait_min_ps"])),
    ]


def document(limits, records, verdict, errors, log, commit, command):
    rows = checks(limits, records)
    passed = verdict == "PASS" and all(row[3] for row in rows)
    period = ns(limits["period_ps"])
    waits = [r["wait_ps"] for r in records]
    shortest = records[waits.index(min(waits))]

    out = [".. Generated by scripts/occ_result.py from the simulation log. Edits by hand are lost.", ""]
    out += ["Clock-controller result", "=======================", ""]
    out += [
        "Each link clock has its own clock controller (``rpt_occ``). In capture the tester drops "
        "``scan_en``, the controller takes it through a two-flop synchronizer on the link clock, and "
        "then passes exactly two pulses of the link clock (launch and capture) to its domain. The "
        "simulation runs one controller with behavioral models of the kit's clock gate and mux, at the "
        f"functional period of {period} ns and a ``scan_clk`` period of 40 ns. Between captures "
        "the controller shifts four ``scan_clk`` cycles, and the last capture returns to functional "
        "operation. The ``scan_en`` fall lands at a different phase of the link clock in each "
        "capture, and one capture drops it just ahead of a link edge to give the shortest wait.",
        "",
    ]

    # RESULT
    out += ["Result", "------", ""]
    if passed:
        out += [f"All {len(records)} captures gave two full pulses at the {period} ns period, with no "
                f"runt phase at entry or exit. The shortest wait was {ns(shortest['wait_ps'])} ns "
                f"(capture {shortest['index']}), against a bound of {ns(limits['wait_min_ps'])} ns.", ""]
    else:
        out += [f"The simulation did **not** pass (verdict {verdict}). The failed checks are marked "
                "below and the bench's errors are listed under Misses.", ""]
    out += table(["Check", "Limit", "Measured", "Result"],
                 [[name, limit, measured, "pass" if ok else "**FAIL**"] for name, limit, measured, ok in rows],
                 [34, 26, 26, 14])

    # PULSES
    out += ["Pulses", "------", "",
            "The lead is the time from the ``scan_en`` fall to the next rising edge of the link clock at "
            "the controller's input. A pulse's low phase runs to the next rising edge at the "
            "controller's output, so that of the second pulse ends only when the controller passes "
            "``scan_clk`` or the functional clock again. All times are in ns.", ""]
    out += table(["Capture", "Lead", "Wait", "Pulses", "Pulse 1 high", "Pulse 1 low", "Pulse 2 high",
                  "Pulse 2 low"],
                 [[str(r["index"]), ns(r["edge_lead_ps"]), ns(r["wait_ps"]), str(r["pulses"]),
                   ns(r["high1_ps"]), ns(r["low1_ps"]), ns(r["high2_ps"]), ns(r["low2_ps"])] for r in records],
                 [10, 12, 12, 10, 14, 14, 14, 14])

    # ENTRY AND EXIT
    out += ["Entry and exit", "--------------", "",
            "Entry spans the switch from ``scan_clk`` to the pulses when ``scan_en`` falls, and exit the "
            "switch back when ``scan_en`` rises for the next shift, or when ``test_mode`` falls after "
            "the last capture. Each window runs from the last rising edge at the output before the "
            "switch to the end of the first high phase after it, and the table gives its narrowest "
            "high and low phase in ns. A glitch at the switch would show as a phase shorter than the "
            "functional one.", ""]
    out += table(["Capture", "Entry high", "Entry low", "Exit to", "Exit high", "Exit low"],
                 [[str(r["index"]), ns(r["entry_high_ps"]), ns(r["entry_low_ps"]), EXITS[r["exit_to"]],
                   ns(r["exit_high_ps"]), ns(r["exit_low_ps"])] for r in records],
                 [12, 16, 16, 16, 16, 16])

    # WAIT BOUND
    three = ns(3 * limits["period_ps"])
    out += ["Wait bound", "----------", "",
            "A bound of one link period on the fall of ``scan_en`` at every link-domain flop rests on "
            "this wait, since the first capture pulse comes well after it. In the simulation the "
            "first pulse leaves the controller three link edges after the edge that samples the fall, "
            f"so the wait is {three} ns plus the lead.", "",
            "In the layout the synchronizer's first stage is a leaf of the link clock tree, while the "
            "controller's output leaves ahead of the tree. A fall that reaches the port just after a "
            "link edge can therefore still be taken by that edge at the first stage, as late as the "
            "stage's insertion delay, and the first pulse then leaves the controller up to that delay "
            f"less than {three} ns after the fall. The insertion target bounds the delay at "
            f"{ns(limits['insertion_ps'])} ns. With the delay of ``scan_en`` to the synchronizer and "
            "the setup time taken as zero, the bench asserts a wait of at least "
            f"{three} - {ns(limits['insertion_ps'])} = {ns(limits['wait_min_ps'])} ns in every capture. "
            "That leaves more than one period for the fall to reach every flop ahead of the first pulse.",
            ""]

    # MISSES
    if errors:
        out += ["Misses", "------", "", f"The bench reported {len(errors)} errors. The first are:", ""]
        out += [f"- {error}" for error in errors[:20]] + [""]

    # RUN
    out += ["Run", "---", ""]
    out += table(["Item", "Value"],
                 [["Command", f"``{command}``"], ["Commit", f"``{commit}``"],
                  ["Simulation", "``tests/occ/run.sh``, Icarus Verilog, 1 ps resolution"],
                  ["Log", f"``{log}``"], ["Verdict of the bench", verdict]],
                 [30, 70])
    lines = []
    for line in out:
        lines.extend(textwrap.wrap(line, 100) if line[:1].isalpha() and len(line) > 100 else [line])
    return "\n".join(lines).rstrip() + "\n", passed


def main():
    parser = argparse.ArgumentParser(description="Write the clock-controller result from its simulation log.")
    parser.add_argument("--log", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--log-name", help="the log's path as the document gives it")
    args = parser.parse_args()

    limits, records, verdict, errors = read_log(args.log)
    text, passed = document(limits, records, verdict, errors, args.log_name or args.log, args.commit,
                            args.command)
    with open(args.out, "w") as target:
        target.write(text)
    print(f"occ result: {len(records)} captures, {'PASS' if passed else 'FAIL'}, written to {args.out}")
    if not passed:
        sys.exit(1)


if __name__ == "__main__":
    main()
