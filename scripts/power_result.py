#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
import textwrap

RUNS = ["workload", "idle"]
INPUT_KEYS = ["commit", "netlist", "netlist_sha256", "spef", "spef_sha256", "sdc", "limit", "workload_activity",
              "workload_activity_sha256", "idle_activity", "idle_activity_sha256"]
WINDOW = re.compile(r"^POWER WINDOW (\w+) start_ns ([\d.]+) end_ns ([\d.]+) cycles (\d+) non_idle_words (\d+)$")
RATIO = re.compile(r"^power: idle ([\d.]+) mW, workload ([\d.]+) mW of standard-cell power, "
                   r"ratio ([\d.]+)% \(limit (\d+)%\)$")


def fail(message):
    sys.exit(f"power result: {message}")


def read_lines(path, what):
    if not os.path.isfile(path):
        fail(f"no {what} {path}")
    with open(path, errors="replace") as source:
        return source.read().splitlines()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_inputs(reports):
    values = {}
    for line in read_lines(os.path.join(reports, "inputs"), "list of inputs"):
        key, _, value = line.partition("=")
        values[key] = value
    missing = [key for key in INPUT_KEYS if key not in values]
    if missing:
        fail(f"list of inputs lacks {' '.join(missing)}")
    return values


def read_power_log(reports):
    lines = read_lines(os.path.join(reports, "power.log"), "power-ratio log")
    found = {"annotation": {}, "messages": []}
    for line in lines:
        corner = re.match(r"^power: (\w+) corner, (.+), parasitics: (.+)$", line)
        annotation = re.match(r"^power: (\w+) activity annotates (\d+) of (\d+) pins", line)
        ratio = RATIO.match(line)
        unannotated = re.match(r"^power: unannotated ([A-Za-z ]+): (\d+) \((.*)\)$", line)
        if unannotated:
            buses = [bus.rsplit(" ", 1) for bus in unannotated.group(3).split(", ") if bus]
            found.setdefault("unannotated", {})[unannotated.group(1)] = (int(unannotated.group(2)), buses)
        elif corner:
            found["corner"] = corner.group(1)
            found["conditions"] = corner.group(2)
            found["parasitics"] = corner.group(3)
        elif annotation:
            found["annotation"][annotation.group(1)] = (int(annotation.group(2)), int(annotation.group(3)))
        elif ratio:
            found["ratio"] = [float(value) for value in ratio.groups()]
        elif line in ("POWER PASS", "POWER FAIL"):
            found.setdefault("verdicts", []).append(line)
        elif line.startswith("power: "):
            found["messages"].append(line[len("power: "):])
    if "corner" not in found:
        fail("no corner in the power-ratio log")
    if "ratio" not in found:
        reason = found["messages"][-1] if found.get("verdicts") and found["messages"] else "the run did not end"
        fail(f"no ratio in the power-ratio log: {reason}")
    if len(found.get("verdicts", [])) != 1:
        fail("no single verdict in the power-ratio log")
    for run in RUNS:
        if run not in found["annotation"]:
            fail(f"no annotation of the {run} activity in the power-ratio log")
    missing = re.search(r", (\d+) of \d+ drivers unannotated$", found["parasitics"])
    if missing:
        classes = found.get("unannotated", {})
        if sorted(classes) != sorted(DRIVER_CLASSES):
            fail("the power-ratio log does not sort the unannotated drivers into their classes")
        if sum(count for count, _ in classes.values()) != int(missing.group(1)):
            fail(f"the classes of unannotated drivers do not add up to {missing.group(1)}")
    return found


DRIVER_CLASSES = {
    "open SRAM outputs": "SRAM outputs whose nets reach no pin or port. Such a net has no wire, so the "
                         "SPEF holds nothing for it, its net power is nil and the pin's own power is "
                         "macro power, outside the ratio.",
    "open cell outputs": "standard-cell outputs whose nets reach no pin or port. Their net power is nil, "
                         "and the cell's internal power is counted.",
    "loaded drivers": "drivers with loads but no parasitics. Their net power is counted from pin "
                      "capacitances alone, so it is not bounded by this run.",
}


def read_groups(reports, run):
    groups = {}
    for line in read_lines(os.path.join(reports, f"{run}.txt"), f"{run} power report"):
        fields = line.split()
        if len(fields) == 6 and fields[0] in ("Clock", "Macro", "Total"):
            try:
                groups[fields[0]] = float(fields[4])
            except ValueError:
                fail(f"unparsed line in the {run} power report: {line}")
    if sorted(groups) != ["Clock", "Macro", "Total"]:
        fail(f"the {run} power report lacks a group total")
    return groups


def read_units(reports):
    units = {}
    for line in read_lines(os.path.join(reports, "summary.txt"), "power summary"):
        match = re.match(r"^  (\S+(?: \S+)?)\s+idle\s+([\d.]+)\s+workload\s+([\d.]+)$", line)
        if match:
            units[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not units:
        fail("no standard-cell power by unit in the power summary")
    return units


def read_activity(build, inputs, run):
    path = inputs[f"{run}_activity"]
    if not os.path.isabs(path):
        path = os.path.join(build, path)
    if not os.path.isfile(path):
        fail(f"the {run} activity {path} is gone")
    if sha256(path) != inputs[f"{run}_activity_sha256"]:
        fail(f"the {run} activity {path} has changed since the power-ratio run")
    folder = os.path.dirname(path)
    lines = read_lines(os.path.join(folder, "simulation.log"), f"{run} simulation log")
    verdicts = [line for line in lines if re.match(r"^BENCH (PASS|FAIL)", line)]
    if not verdicts or verdicts[-1] != "BENCH PASS" or "BENCH FAIL" in lines:
        fail(f"the {run} run did not pass on the netlist")
    windows = [WINDOW.match(line) for line in lines if WINDOW.match(line)]
    if len(windows) != 1 or windows[0].group(1) != run:
        fail(f"no single window in the {run} simulation log")
    plusargs = read_lines(os.path.join(folder, "plusargs"), f"{run} plusargs")
    start, end, cycles, words = windows[0].groups()[1:]
    return {"path": path, "start": float(start), "end": float(end), "cycles": int(cycles), "words": int(words),
            "plusargs": " ".join(plusargs).strip()}


def shown(path, project):
    path = os.path.abspath(path)
    return os.path.relpath(path, project) if path.startswith(project + os.sep) else path


def table(header, rows, widths):
    out = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    return out + [""]


def mw(watts):
    return f"{1e3 * watts:.3f}"


def document(build, project, make_args=""):
    reports = os.path.join(build, "reports")
    if not os.path.isfile(os.path.join(reports, "inputs")):
        fail(f"no power-ratio run in {build}")

    # RUN OUTPUTS
    inputs = read_inputs(reports)
    log = read_power_log(reports)
    status = read_lines(os.path.join(reports, "status"), "exit status")
    groups = {run: read_groups(reports, run) for run in RUNS}
    units = read_units(reports)
    activity = {run: read_activity(build, inputs, run) for run in RUNS}
    activity_netlist = read_lines(os.path.join(build, "sim", "netlist.sha256"), "netlist checksum of the activity")
    activity_commit = read_lines(os.path.join(build, "sim", "commit"), "commit of the activity")
    if activity_netlist != [inputs["netlist_sha256"]]:
        fail("the activity was dumped from another netlist than the power-ratio run read")
    verdict = log["verdicts"][0]
    if (status == ["0"]) != (verdict == "POWER PASS"):
        fail(f"exit status {' '.join(status)} of the power-ratio run disagrees with {verdict}")

    # FIGURES
    cells = {run: groups[run]["Total"] - groups[run]["Macro"] for run in RUNS}
    if cells["workload"] <= 0:
        fail("no standard-cell power in the workload run")
    ratio = cells["idle"] / cells["workload"]
    limit = float(inputs["limit"])
    if abs(100 * ratio - log["ratio"][2]) > 0.15:
        fail(f"ratio {100 * ratio:.2f}% from the reports, {log['ratio'][2]}% in the log")
    passed = verdict == "POWER PASS" and ratio <= limit

    netlist = shown(inputs["netlist"], project)
    spef = shown(inputs["spef"], project) if inputs["spef"] else ""
    out = [".. Generated by scripts/power_result.py from the power-ratio run. Edits by hand are lost.", ""]
    out += ["Idle-power result", "=================", ""]
    out += [
        "With the links up and only idle words at the ports, standard-cell power must stay at or below "
        f"{100 * limit:.0f}% of standard-cell power at full load, where every ``tx_clk`` cycle carries a "
        "forwarded word. Macro power is left out of the ratio. Both figures come from the same netlist and "
        "parasitics at one corner, with switching activity from the testbench run on that netlist.",
        "",
    ]

    # RESULT
    out += ["Result", "------", ""]
    sentence = (f"Idle standard-cell power is {mw(cells['idle'])} mW, {100 * ratio:.2f}% of the "
                f"{mw(cells['workload'])} mW at full load, against a limit of {100 * limit:.0f}%.")
    if passed:
        out += [sentence + " The limit is met.", ""]
    else:
        out += [sentence + f" The limit is **not** met (verdict {verdict}).", ""]
    out += table(["Run", "Standard cells (mW)", "Clock network (mW)", "Macros (mW)", "Total (mW)"],
                 [[run, mw(cells[run]), mw(groups[run]["Clock"]), mw(groups[run]["Macro"]),
                   mw(groups[run]["Total"])] for run in RUNS],
                 [16, 21, 21, 21, 21])
    out += ["The clock network (tree buffers, gates and muxes) is part of the standard-cell figure. The "
            "figures are taken from the power reports to five significant digits. The check itself works "
            f"from figures rounded to three and reports idle {log['ratio'][0]:.3f} mW against "
            f"{log['ratio'][1]:.3f} mW, a ratio of {log['ratio'][2]:.1f}% ({verdict}).", ""]

    # UNITS
    out += ["By unit", "-------", "",
            "Standard-cell power of each instance is summed by its top-level unit. Cells at the top "
            "level, such as tree and repair buffers, are listed as unnamed logic.", ""]
    out += table(["Unit", "Idle (mW)", "Workload (mW)"],
                 [[f"``{unit}``" if unit.startswith("u_") else unit, f"{idle:.3f}", f"{workload:.3f}"]
                  for unit, (idle, workload) in sorted(units.items())],
                 [40, 30, 30])

    # INPUTS
    out += ["Inputs", "------", ""]
    annotation = log["annotation"]
    spef_annotation = log["parasitics"].split(", ", 1)[-1]
    rows = [["Corner", f"{log['corner']} ({log['conditions']}) for cells and SRAMs"],
            ["Netlist", f"``{netlist}`` (SHA-256 {inputs['netlist_sha256'][:16]})"],
            ["Parasitics", f"``{spef}`` (SHA-256 {inputs['spef_sha256'][:16]}), {spef_annotation}"
             if spef else log["parasitics"]],
            ["Constraints", f"``{shown(inputs['sdc'], project)}``"]]
    for run in RUNS:
        window = activity[run]
        rows.append([f"{run.capitalize()} activity",
                     f"``{shown(window['path'], project)}``, {window['start']:.1f} to {window['end']:.1f} ns "
                     f"of the run, {window['cycles']} ``tx_clk`` cycles, {window['words']} words forwarded, "
                     f"{annotation[run][0]} of {annotation[run][1]} pins annotated"])
    out += table(["Item", "Value"], rows, [22, 78])
    if "unannotated" in log:
        classes = log["unannotated"]
        out += ["Every driver without parasitics falls in one of the classes below.", ""]
        out += [f"- {count} {DRIVER_CLASSES[name]}" for name, (count, _) in classes.items() if count]
        out += [""]
        out += table(["Class", "Pins", "Count"],
                     [[name, f"``{bus}``", number] for name, (_, buses) in classes.items() for bus, number in buses],
                     [24, 56, 20])
        if classes["loaded drivers"][0] == 0:
            out += ["No loaded driver lacks parasitics, so the missing parasitics change no "
                    "standard-cell figure above.", ""]
    out += ["The activity comes from the testbench's own runs on the netlist "
            f"(``{activity['workload']['plusargs']}`` and ``{activity['idle']['plusargs']}``) in the "
            "four-state simulator, with the standard cells modelled from their Liberty functions, the "
            "project's models of the clock gate and clock mux, and the kit's SRAM models. Each run must "
            "pass. Its dump opens once the run has reached a steady state and is cut to the window above. "
            "The workload window must carry a word in every cycle and the idle window none.", ""]

    # RUN
    spef_argument = f" SPEF={spef}" if spef else ""
    out += ["Run", "---", ""]
    out += table(["Step", "Command", "Commit"],
                 [["Activity", f"``make power-activity{make_args} NETLIST={netlist}``", f"``{activity_commit[0]}``"],
                  ["Power", f"``make power-ratio{make_args} NETLIST={netlist}{spef_argument}``", f"``{inputs['commit']}``"]],
                 [16, 60, 24])
    out += [f"This document is written by ``make power-result{make_args}`` from the outputs of these two runs.", ""]

    lines = []
    for line in out:
        lines.extend(textwrap.wrap(line, 100) if line[:1].isalpha() and len(line) > 100 else [line])
    return "\n".join(lines).rstrip() + "\n", passed, ratio


def main():
    parser = argparse.ArgumentParser(description="Write the idle-power result from the power-ratio run.")
    parser.add_argument("--build", required=True, help="the power build folder, with reports/ from power-ratio")
    parser.add_argument("--project", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--make-args", default="", help="make arguments that name the speed grade, such as GRADE=135")
    args = parser.parse_args()

    make_args = f" {args.make_args}" if args.make_args else ""
    text, passed, ratio = document(os.path.abspath(args.build), os.path.abspath(args.project), make_args)
    with open(args.out, "w") as target:
        target.write(text)
    print(f"power result: ratio {100 * ratio:.2f}%, {'PASS' if passed else 'FAIL'}, written to {args.out}")
    if not passed:
        sys.exit(1)


if __name__ == "__main__":
    main()
