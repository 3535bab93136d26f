#!/usr/bin/env python3
import argparse
import re
import sys

NS_PER_UNIT = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
WINDOW = re.compile(r"^POWER WINDOW (\w+) start_ns ([\d.]+) end_ns ([\d.]+) cycles (\d+) non_idle_words (\d+)")


def read_window(run, log):
    with open(log, errors="replace") as source:
        lines = source.read().splitlines()
    verdicts = [line for line in lines if re.match(r"^BENCH (PASS|FAIL)", line)]
    if "BENCH FAIL" in lines or not verdicts or verdicts[-1] != "BENCH PASS":
        sys.exit(f"power: run {run} did not pass on the netlist, see {log}")
    windows = [WINDOW.match(line) for line in lines if WINDOW.match(line)]
    if len(windows) != 1 or windows[0].group(1) != run:
        sys.exit(f"power: run {run} printed no window, see {log}")
    start_ns, end_ns = float(windows[0].group(2)), float(windows[0].group(3))
    cycles, words = int(windows[0].group(4)), int(windows[0].group(5))

    # Full load carries a word in every tx_clk cycle, and idle carries none.
    if run == "workload" and words != cycles:
        sys.exit(f"power: workload window carried {words} words in {cycles} cycles, not full load")
    if run == "idle" and words != 0:
        sys.exit(f"power: idle window carried {words} words")
    print(f"power: {run} window {start_ns:.1f} to {end_ns:.1f} ns, {cycles} tx_clk cycles, {words} words")
    return start_ns, end_ns


def cut(source_name, target_name, start_ns, end_ns):
    with open(source_name) as source, open(target_name, "w") as target:
        # HEADER
        header = []
        for line in source:
            header.append(line)
            if "$enddefinitions" in line:
                break
        else:
            sys.exit(f"power: {source_name} has no end of definitions")
        match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", "".join(header))
        if not match:
            sys.exit(f"power: {source_name} has no timescale")
        tick_ns = int(match.group(1)) * NS_PER_UNIT[match.group(2)]
        start = round(start_ns / tick_ns)
        end = round(end_ns / tick_ns)

        # IDENTIFIERS
        # A code that starts with '#' is legal, but the power tool's reader takes it for a time after
        # a vector or real value, so such codes get a new one that no variable uses.
        codes = set()
        for line in header:
            words = line.split()
            if len(words) >= 5 and words[0] == "$var":
                codes.add(words[3])
        renamed = {}
        for code in sorted(code for code in codes if code.startswith("#")):
            new_code = "!" + code[1:]
            while new_code in codes or new_code in renamed.values():
                new_code = "!" + new_code
            renamed[code] = new_code
        if renamed:
            for index, line in enumerate(header):
                words = line.split()
                if len(words) >= 5 and words[0] == "$var" and words[3] in renamed:
                    words[3] = renamed[words[3]]
                    header[index] = " ".join(words) + "\n"
        target.writelines(header)

        # CHANGES
        # Times are moved to start at zero, so that the window alone sets the activity's duration.
        first = None
        closed = False
        for line in source:
            if line.startswith("#"):
                time = int(line[1:])
                if first is None:
                    first = time
                    if abs(first - start) > 1:
                        sys.exit(f"power: {source_name} opens at {first}, the window at {start}")
                if time >= end:
                    closed = True
                    break
                target.write(f"#{time - first}\n")
            elif first is not None:
                if renamed:
                    line = rename_change(line, renamed)
                target.write(line)
        if not closed:
            sys.exit(f"power: {source_name} ends before its window")
        target.write(f"#{end - first}\n")


def rename_change(line, renamed):
    """Gives a value change the new code of its variable."""
    if line[:1] in "brBR":
        value, _, code = line.rstrip("\n").partition(" ")
        code = code.strip()
        if code in renamed:
            return f"{value} {renamed[code]}\n"
        return line
    code = line[1:].rstrip("\n")
    if line[:1] in "01xzXZ" and code in renamed:
        return f"{line[0]}{renamed[code]}\n"
    return line


def main():
    parser = argparse.ArgumentParser(description="Check a power run and cut its dump to its window.")
    parser.add_argument("run", choices=["idle", "workload"])
    parser.add_argument("log")
    parser.add_argument("dump")
    parser.add_argument("activity")
    args = parser.parse_args()
    start_ns, end_ns = read_window(args.run, args.log)
    cut(args.dump, args.activity, start_ns, end_ns)


if __name__ == "__main__":
    main()
