#!/usr/bin/env python3
import argparse
import os
import sys

TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
SCALAR_VALUES = set("01xzXZ")


class TraceError(Exception):
    pass


class TraceDifference(TraceError):
    pass


class Trace:
    def __init__(self, label, path, selected):
        self.label = label
        self.path = path
        self.selected = selected
        self.line_number = 0
        self.codes = set()
        self.names = {}
        self.widths = {}
        self.current = {}
        self.timescale = None
        if not os.path.exists(path):
            raise TraceError(f"no {label} trace {path}")
        if os.path.getsize(path) == 0:
            raise TraceError(f"{label} trace {path} is empty")
        self.file = open(path, encoding="ascii", errors="replace")
        self.read_header()
        self.blocks = self.read_changes()

    def fail(self, text):
        raise TraceError(f"{self.label} trace {self.path} line {self.line_number}: {text}")

    # HEADER
    def header_tokens(self):
        for line in self.file:
            self.line_number += 1
            for token in line.split():
                yield token

    def read_section(self, tokens):
        words = []
        for token in tokens:
            if token == "$end":
                return words
            words.append(token)
        self.fail("definitions end inside a section")

    def read_header(self):
        scope = []
        tokens = self.header_tokens()
        for token in tokens:
            if token == "$enddefinitions":
                self.read_section(tokens)
                break
            words = self.read_section(tokens)
            if token == "$scope":
                if len(words) != 2:
                    self.fail(f"unparsed scope {' '.join(words)}")
                scope.append(words[1])
            elif token == "$upscope":
                if not scope:
                    self.fail("upscope outside every scope")
                scope.pop()
            elif token == "$var":
                if len(words) < 4 or not words[1].isdigit():
                    self.fail(f"unparsed var {' '.join(words)}")
                code = words[2]
                name = ".".join(scope + [words[3]])
                self.codes.add(code)
                if self.selected is not None and name not in self.selected:
                    continue
                if name in self.widths:
                    self.fail(f"signal {name} is declared twice")
                self.names.setdefault(code, []).append(name)
                self.widths[name] = int(words[1])
            elif token == "$timescale":
                text = "".join(words)
                number = text.rstrip("munpfs")
                unit = text[len(number):]
                if number not in ("1", "10", "100") or unit not in TIME_UNITS:
                    self.fail(f"unparsed timescale {text}")
                self.timescale = int(number) * TIME_UNITS[unit]
            elif token in ("$date", "$version", "$comment"):
                pass
            else:
                self.fail(f"unparsed definition {token}")
        else:
            self.fail("no $enddefinitions")
        if self.timescale is None:
            self.fail("no timescale")
        if not self.codes:
            self.fail("no signals")

    # VALUE CHANGES
    def value(self, code, text):
        if code not in self.codes:
            self.fail(f"unknown signal code {code}")
        if code not in self.names:
            return None
        width = self.widths[self.names[code][0]]
        if text[0] in "bB":
            bits = text[1:].lower()
            if not bits or set(bits) - set("01xz") or len(bits) > width:
                self.fail(f"unparsed vector value {text}")
            pad = bits[0] if bits[0] in "xz" else "0"
            return bits.rjust(width, pad)
        if text[0] in "rR":
            try:
                return repr(float(text[1:]))
            except ValueError:
                self.fail(f"unparsed real value {text}")
        if len(text) == 1 and text in SCALAR_VALUES:
            return text.lower()
        self.fail(f"unparsed value {text}")

    def read_changes(self):
        time = None
        changes = {}
        for line in self.file:
            self.line_number += 1
            words = line.split()
            if not words:
                continue
            first = words[0]
            if first[0] == "#":
                if len(words) != 1 or not first[1:].isdigit():
                    self.fail(f"unparsed time {line.strip()}")
                new_time = int(first[1:])
                if time is not None and new_time < time:
                    self.fail(f"time {new_time} goes back from {time}")
                if time is not None and new_time > time and changes:
                    yield time, changes
                    changes = {}
                time = new_time
                continue
            if first in ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end"):
                if len(words) != 1:
                    self.fail(f"unparsed line {line.strip()}")
                continue
            if first.startswith("$comment"):
                continue
            if time is None:
                self.fail("value change before the first time")
            if first[0] in "bBrR":
                if len(words) != 2:
                    self.fail(f"unparsed line {line.strip()}")
                code = words[1]
                value = self.value(code, first)
            else:
                if len(words) != 1 or len(first) < 2:
                    self.fail(f"unparsed line {line.strip()}")
                code = first[1:]
                value = self.value(code, first[0])
            if value is not None:
                changes.setdefault(code, []).append(value)
        if time is None:
            self.fail("no time step")
        if changes:
            yield time, changes

    def next_block(self):
        block = next(self.blocks, None)
        if block is None:
            return None, {}
        time, codes = block
        by_name = {}
        for code, values in codes.items():
            for name in self.names[code]:
                by_name[name] = values
        return time, by_name


def shown(value):
    if len(value) > 1 and set(value) <= set("01"):
        return f"{len(value)}'h{int(value, 2):0{(len(value) + 3) // 4}x}"
    return value


# ACCEPTED DIFFERENCES
def allowed_values(text):
    port, separator, values = text.partition("=")
    reference_value, colon, candidate_value = values.partition(":")
    digits = set("0123456789abcdefABCDEF_")
    if not (port and separator and colon and reference_value and candidate_value) or \
            set(reference_value + candidate_value) - digits:
        raise argparse.ArgumentTypeError(f"{text} is not PORT=REFERENCE:CANDIDATE in hex")
    return port, int(reference_value.replace("_", ""), 16), int(candidate_value.replace("_", ""), 16)


# Each entry holds a signal, its two values as bit strings of its width and a count.
def accepted_entries(allows, scope, traces):
    entries = []
    for port, reference_value, candidate_value in allows:
        name = f"{scope}.{port}" if scope else port
        for trace in traces:
            if name not in trace.widths:
                raise TraceError(f"allowed signal {name} is not in the {trace.label} trace")
        width = traces[0].widths[name]
        for value in (reference_value, candidate_value):
            if value >= 1 << width:
                raise TraceError(f"allowed value {value:x} does not fit the {width} bits of {name}")
        entries.append({"port": port, "name": name, "reference": format(reference_value, f"0{width}b"),
                        "candidate": format(candidate_value, f"0{width}b"), "count": 0})
    return entries


def accepted_entry(entries, name, left, right):
    for entry in entries:
        if entry["name"] == name and entry["reference"] == left and entry["candidate"] == right:
            return entry
    return None


def compare(reference, candidate, entries):
    only_reference = sorted(set(reference.widths) - set(candidate.widths))
    only_candidate = sorted(set(candidate.widths) - set(reference.widths))
    if only_reference:
        raise TraceError(f"signal {only_reference[0]} is in the reference trace only")
    if only_candidate:
        raise TraceError(f"signal {only_candidate[0]} is in the candidate trace only")
    for name, width in reference.widths.items():
        if candidate.widths[name] != width:
            raise TraceError(f"signal {name} is {width} bits in the reference trace and "
                             f"{candidate.widths[name]} in the candidate trace")
    if reference.timescale != candidate.timescale:
        raise TraceError("the two traces have different timescales")

    signals = len(reference.widths)
    changes = 0
    reference_time, reference_block = reference.next_block()
    candidate_time, candidate_block = candidate.next_block()
    while reference_time is not None or candidate_time is not None:
        if candidate_time is None or (reference_time is not None and reference_time < candidate_time):
            time = reference_time
            reference_values, candidate_values = reference_block, {}
        elif reference_time is None or candidate_time < reference_time:
            time = candidate_time
            reference_values, candidate_values = {}, candidate_block
        else:
            time = reference_time
            reference_values, candidate_values = reference_block, candidate_block

        for name in sorted(set(reference_values) | set(candidate_values)):
            left = reference_values.get(name, [reference.current.get(name, "none")])
            right = candidate_values.get(name, [candidate.current.get(name, "none")])
            if left != right:
                length = max(len(left), len(right))
                left = left + ["none"] * (length - len(left))
                right = right + ["none"] * (length - len(right))
                for index in range(length):
                    if left[index] == right[index]:
                        continue
                    entry = accepted_entry(entries, name, left[index], right[index])
                    if entry is None:
                        accepted = sum(counted["count"] for counted in entries)
                        equal = f"equal with {accepted} accepted" if entries else "equal"
                        raise TraceDifference(f"{changes + index} changes {equal}, then {name} differs at "
                                              f"{time * reference.timescale:.3f} ns: reference {shown(left[index])}, "
                                              f"candidate {shown(right[index])}")
                    entry["count"] += 1
            changes += len(left)

        for name, values in reference_values.items():
            reference.current[name] = values[-1]
        for name, values in candidate_values.items():
            candidate.current[name] = values[-1]
        if reference_values:
            reference_time, reference_block = reference.next_block()
        if candidate_values:
            candidate_time, candidate_block = candidate.next_block()
    return signals, changes


def main():
    parser = argparse.ArgumentParser(description="Compare two port traces change by change.")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--scope", help="hierarchy of the compared ports, such as trace_top.tb.dut")
    parser.add_argument("--ports", nargs="+", help="compare these signals of the scope alone")
    parser.add_argument("--allow", action="append", default=[], type=allowed_values,
                        metavar="PORT=REFERENCE:CANDIDATE",
                        help="accept a difference of PORT only where the reference holds the one hex value "
                             "and the candidate the other, and count it")
    arguments = parser.parse_args()
    selected = None
    if arguments.ports:
        if not arguments.scope:
            parser.error("--ports needs --scope")
        selected = {f"{arguments.scope}.{port}" for port in arguments.ports}
    try:
        reference = Trace("reference", arguments.reference, selected)
        candidate = Trace("candidate", arguments.candidate, selected)
        if selected is not None:
            for trace in (reference, candidate):
                missing = sorted(selected - set(trace.widths))
                if missing:
                    raise TraceError(f"signal {missing[0]} is not in the {trace.label} trace")
        entries = accepted_entries(arguments.allow, arguments.scope, (reference, candidate))
        signals, changes = compare(reference, candidate, entries)
    except TraceDifference as error:
        print(f"differs: {error}")
        return 1
    except TraceError as error:
        print(f"not compared: {error}")
        return 1
    if changes == 0:
        print(f"not compared: no value changes in {signals} signals")
        return 1
    if entries:
        accepted = " and ".join(f"{entry['count']} accepted difference{'' if entry['count'] == 1 else 's'} of "
                                f"{entry['port']} (reference {shown(entry['reference'])}, "
                                f"candidate {shown(entry['candidate'])})" for entry in entries)
        print(f"{signals} signals, {changes} changes, equal with {accepted}")
        return 0
    print(f"{signals} signals, {changes} changes, identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
