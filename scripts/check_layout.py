#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

PLAN_ORIENTATION = {
    "u_reorder.u_word0.u_mem": "MX",
    "u_reorder.u_word1.u_mem": "R0",
    "u_reorder.u_desc.u_mem": "MX",
    "u_extract.u_local0.u_mem": "R0",
    "u_extract.u_local1.u_mem": "MX",
    "u_replay.u_word0.u_mem": "MX",
    "u_replay.u_word1.u_mem": "R0",
    "u_replay.u_desc.u_mem": "MX",
}
DEF_ORIENTATION = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
PIN_SIDES = [
    ("west", ["up_*", "rx_clk", "rx_rst_n"]),
    ("east", ["dn_*", "tx_clk", "tx_rst_n"]),
    ("north", ["m_axis_*"]),
    ("south", ["h*", "scan_*", "test_mode"]),
]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def matches(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def read_config(paths):
    """The flow settings of config.mk and of a derivative's file after it, which override them."""
    settings = {}
    for path in paths:
        for line in open(path):
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def read_lef(paths):
    sizes, pins = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, pins


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "die": None, "units": 1000}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif words[0] == "ROW":
            design["rows"].append(words)
        elif section == "BLOCKAGES" and words[0] == "-":
            if "PLACEMENT" in words and "+" not in words[words.index("PLACEMENT") + 1:words.index("RECT")]:
                design["blockages"].append([int(n) for n in re.findall(r"-?\d+", line.split("RECT")[1])][:4])
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES") and section is None:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section and section != "BLOCKAGES":
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                parse_statement(design, section, statement)
                statement = ""
    return design


def parse_statement(design, section, statement):
    words = statement.split()
    if not words or words[0] != "-":
        return
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        location = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None
        design["components"][name] = (words[2], location)
    elif section == "PINS":
        layer = re.search(r"\+ LAYER (\w+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(1)), int(place.group(2))) if place else None,
            "direction": direction.group(1) if direction else None,
            "net": net.group(1).replace("\\", "") if net else name,
        }
    elif section == "NETS":
        design["nets"][name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]


def component_box(design, sizes, name):
    master, location = design["components"][name]
    width, height = sizes[master]
    if location[2] in ("W", "E", "FW", "FE"):
        width, height = height, width
    units = design["units"]
    return (location[0] / units, location[1] / units, location[0] / units + width, location[1] / units + height)


def row_boxes(design, row_height):
    units = design["units"]
    for row in design["rows"]:
        x, y = int(row[3]) / units, int(row[4]) / units
        yield (x, y, x + int(row[7]) * int(row[11]) / units, y + row_height)


def core_box(design, row_height):
    boxes = list(row_boxes(design, row_height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def overlaps(a, b):
    return a[0] < b[2] - 0.01 and b[0] < a[2] - 0.01 and a[1] < b[3] - 0.01 and b[1] < a[3] - 0.01


def covers(outer, inner):
    return outer[0] <= inner[0] + 0.01 and outer[1] <= inner[1] + 0.01 and inner[2] <= outer[2] + 0.01 and inner[3] <= outer[3] + 0.01


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = []

    def check(self, condition, passed, failed):
        (self.passes if condition else self.failures).append(passed if condition else failed)


def check_floorplan(checker, design, sizes, settings):
    llx, lly, urx, ury = core_box(design, sizes["sg13g2_inv_1"][1])
    width, height = urx - llx, ury - lly
    used = 0.0
    for name, (master, location) in design["components"].items():
        used += sizes[master][0] * sizes[master][1]
    utilization = 100.0 * used / (width * height)
    aspect = width / height
    planned = float(settings["FLOORPLAN_ASPECT"])
    checker.check(abs(aspect - planned) <= 0.01 * planned,
                  f"core {width:.1f} x {height:.1f} um, aspect {aspect:.3f}",
                  f"core aspect {aspect:.3f}, planned {planned}")
    return (llx, lly, urx, ury), utilization


# The outline is sized at the planned utilization from the RTL-freeze netlist and then stays. A later
# RTL change that shrinks the logic leaves the frozen outline less full, which is accepted only while
# the core and die are the frozen ones.
def check_utilization(checker, utilization, settings, outline_frozen):
    target = 100.0 * float(settings["FLOORPLAN_UTILIZATION"])
    if abs(utilization - target) <= 1.0:
        checker.passes.append(f"utilization at the floorplan {utilization:.1f}%")
    elif utilization < target and outline_frozen:
        checker.passes.append(f"utilization at the floorplan {utilization:.1f}%, below the planned {target:.0f}% "
                              "in the outline frozen at RTL freeze")
    else:
        checker.failures.append(f"utilization at the floorplan {utilization:.1f}%, planned {target:.0f}% within a point")


def read_outline(path, title):
    """The die and core of the specification's outline table under the heading title, as (width,
    height) in um: section RTL freeze for the speed grades, Compact outline for the derivative."""
    text = open(path).read()
    section = re.split(r"^" + re.escape(title) + r"\n[~^=-]{4,}\n", text, maxsplit=1, flags=re.M)
    if len(section) < 2:
        return None
    outline = {}
    for item in ("Core", "Die"):
        found = re.search(r"\* - " + item + r"\n\s+- ([\d,.]+) x ([\d,.]+) um", section[1])
        if not found:
            return None
        outline[item.lower()] = tuple(float(value.replace(",", "")) for value in found.groups())
    return outline


def check_outline(checker, design, settings, core, outline, outline_title):
    units = design["units"]
    die = tuple(value / units for value in design["die"])
    planned = {}
    for name in ("DIE_AREA", "CORE_AREA"):
        values = settings.get(name, "").split()
        if len(values) != 4:
            checker.failures.append(f"no fixed {name} in the floorplan settings")
            return
        planned[name] = tuple(float(value) for value in values)
    checker.check(all(abs(a - b) < 0.005 for a, b in zip(die, planned["DIE_AREA"])),
                  f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um as set",
                  f"die {die} differs from DIE_AREA {planned['DIE_AREA']}")
    checker.check(all(abs(a - b) < 0.005 for a, b in zip(core, planned["CORE_AREA"])),
                  f"core at {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f} as set",
                  f"core {tuple(round(value, 2) for value in core)} differs from CORE_AREA {planned['CORE_AREA']}")
    if outline is None:
        checker.failures.append(f"no core and die figures in the specification's {outline_title} section")
        return
    for name, box in (("core", core), ("die", die)):
        width, height = box[2] - box[0], box[3] - box[1]
        frozen = outline[name]
        checker.check(abs(width - frozen[0]) < 0.005 and abs(height - frozen[1]) < 0.005,
                      f"{name} equals the outline frozen in the specification",
                      f"{name} {width:.2f} x {height:.2f} um differs from the frozen {frozen[0]:.2f} x {frozen[1]:.2f} um")


def halos(settings):
    """Keep-outs of a macro's pin edge, pinless long edge and short edges, in um."""
    pin = float(settings["MACRO_HALO"])
    return pin, float(settings.get("MACRO_BACK_HALO", pin)), float(settings.get("MACRO_SIDE_HALO", pin))


def keepout(design, name, box, settings):
    """A macro's keep-out: the pin halo on the edge that carries its pins (bottom in R0, top in MX)."""
    pin, back, side = halos(settings)
    orientation = DEF_ORIENTATION.get(design["components"][name][1][2], "?")
    below, above = (back, pin) if orientation == "MX" else (pin, back)
    return (box[0] - side, box[1] - below, box[2] + side, box[3] + above)


def check_macros(checker, design, sizes, settings, core):
    macros = {name: component_box(design, sizes, name) for name, (master, _) in design["components"].items()
              if master.startswith("RM_IHPSG13_")}
    checker.check(set(macros) == set(PLAN_ORIENTATION),
                  f"{len(macros)} macros as planned",
                  f"macros {sorted(set(macros) ^ set(PLAN_ORIENTATION))} differ from the plan")
    for name, box in sorted(macros.items()):
        orientation = DEF_ORIENTATION.get(design["components"][name][1][2], "?")
        planned = PLAN_ORIENTATION.get(name)
        checker.check(orientation == planned, f"{name} in {orientation}",
                      f"macro {name} in {orientation}, planned {planned}")
        inside = core[0] - 0.01 <= box[0] and core[1] - 0.01 <= box[1] and box[2] <= core[2] + 0.01 and box[3] <= core[3] + 0.01
        checker.check(inside, f"{name} inside the core", f"macro {name} lies outside the core")
    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = macros[first], macros[second]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            gap = max(gap_x, gap_y)
            # The gap must hold the larger keep-out of the two facing edges.
            keep_a = keepout(design, first, a, settings)
            keep_b = keepout(design, second, b, settings)
            if gap_x >= gap_y:
                need = max(keep_a[2] - a[2], keep_b[0] - b[0]) if a[0] < b[0] else max(a[0] - keep_a[0], keep_b[2] - b[2])
            else:
                need = max(keep_a[3] - a[3], b[1] - keep_b[1]) if a[1] < b[1] else max(a[1] - keep_a[1], keep_b[3] - b[3])
            checker.check(gap >= need - 0.01, f"{first} and {second} {gap:.1f} um apart",
                          f"macros {first} and {second} are {gap:.1f} um apart, halo {need:.0f} um")
    return macros


def check_keepouts(checker, floorplan, placed, sizes, settings, macros, core):
    halo = float(settings["MACRO_HALO"])
    units = placed["units"]
    rows = list(row_boxes(floorplan, sizes["sg13g2_inv_1"][1]))
    blockages = [[value / units for value in box] for box in placed["blockages"]]
    for macro, area in sorted(macros.items()):
        box = keepout(placed, macro, area, settings)
        box = (max(core[0], box[0]), max(core[1], box[1]), min(core[2], box[2]), min(core[3], box[3]))
        crossing = sum(1 for row in rows if overlaps(row, box))
        checker.check(crossing == 0, f"no row within the keep-out of {macro}",
                      f"{crossing} rows inside the {halo:.0f} um halo of {macro}")
        checker.check(any(covers(blockage, box) for blockage in blockages),
                      f"halo of {macro} blocked for placement",
                      f"no hard placement blockage covers the {halo:.0f} um halo of {macro}")


def check_pins(checker, design, settings):
    units = design["units"]
    die = [value / units for value in design["die"]]
    wrong = defaultdict(list)
    layers = set()
    for name, pin in design["pins"].items():
        if pin["location"] is None or pin["net"] in ("VDD", "VSS"):
            continue
        x, y = pin["location"][0] / units, pin["location"][1] / units
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distance, key=distance.get)
        layers.add(pin["layer"])
        for planned, patterns in PIN_SIDES:
            if any(matches(name, pattern) for pattern in patterns):
                if side != planned:
                    wrong[planned].append(name)
                break
        else:
            wrong["none"].append(name)
    for planned, _ in PIN_SIDES + [("none", None)]:
        checker.check(not wrong[planned], f"{planned} pins on their side",
                      f"pins planned {planned} on another side: {' '.join(sorted(wrong[planned])[:8])}")
    bad_layers = sorted(layer for layer in layers if layer not in SIGNAL_LAYERS)
    checker.check(not bad_layers, "pins on Metal1 to Metal5", f"pins on {' '.join(bad_layers)}")


def check_layers(checker, settings):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    checker.check(low in SIGNAL_LAYERS and high == "Metal5",
                  f"signal routing on {low} to {high}",
                  f"signal routing on {low} to {high}, planned within Metal1 to Metal5 up to Metal5")


def clock_sources(design, pins, drivers, net, memo):
    if net in memo:
        return memo[net]
    memo[net] = set()
    sources = set()
    for inst, pin in design["nets"].get(net, []):
        if inst == "PIN":
            if design["pins"].get(pin, {}).get("direction") == "INPUT":
                sources.add(pin)
            continue
        master = design["components"].get(inst, ("", None))[0]
        if pins[master].get(pin) != "OUTPUT":
            continue
        if re.search(r"df|dl", master):
            continue
        for input_pin, direction in pins[master].items():
            if direction != "INPUT" or ("gcp" in master and input_pin != "CLK"):
                continue
            input_net = drivers.get((inst, input_pin))
            if input_net:
                sources |= clock_sources(design, pins, drivers, input_net, memo)
    memo[net] = sources
    return sources


def check_chains(checker, design, pins, settings, chain_file):
    clocks = settings["SCAN_CLOCKS"].split()
    planned = int(settings["SCAN_CHAINS"])
    net_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            net_of[connection] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    memo = {}

    def domain(inst):
        sources = clock_sources(design, pins, net_of, net_of.get((inst, "CLK"), ""), memo)
        return sorted(sources & set(clocks))

    def loads(net, pin_name):
        return [inst for inst, pin in design["nets"].get(net, []) if pin == pin_name and inst != "PIN"]

    def buffered(net, inverted, seen):
        """The nets that a net reaches through buffers and inverters, with their polarity."""
        reached = [(net, inverted)]
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN" or pin != "A":
                continue
            master = design["components"][inst][0]
            if master.startswith("sg13g2_buf"):
                output, flips = net_of.get((inst, "X")), False
            elif master.startswith("sg13g2_inv"):
                output, flips = net_of.get((inst, "Y")), True
            else:
                continue
            if output and output not in seen:
                seen.add(output)
                reached += buffered(output, inverted != flips, seen)
        return reached

    traced = {}
    for index in range(planned):
        start = port_net.get(f"scan_in[{index}]")
        end = port_net.get(f"scan_out[{index}]")
        if start is None or end is None:
            checker.failures.append(f"no port scan_in[{index}] or scan_out[{index}]")
            continue
        chain, net, closed, visited = [], start, False, set()
        while net and net not in visited:
            visited.add(net)
            reached = [branch for branch, inverted in buffered(net, False, set()) if not inverted]
            if end in reached:
                closed = True
                break
            following = [inst for branch in reached for inst in loads(branch, "SCD")]
            if len(following) != 1:
                break
            chain.append(following[0])
            net = net_of.get((following[0], "Q"))
        traced[index] = (chain, closed)

    lengths = defaultdict(list)
    for index, (chain, closed) in sorted(traced.items()):
        checker.check(closed and chain, f"chain {index} runs from scan_in to scan_out",
                      f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
        domains = {tuple(domain(inst)) for inst in chain}
        checker.check(len(domains) == 1 and len(next(iter(domains), ())) == 1,
                      f"chain {index}: {len(chain)} flops in {' '.join(next(iter(domains), ('none',)))}",
                      f"chain {index} spans clock domains {sorted(domains)}")
        if len(domains) == 1:
            lengths[next(iter(domains))].append(len(chain))
    for key, values in lengths.items():
        checker.check(max(values) - min(values) <= 1, f"chains in {' '.join(key)} balanced",
                      f"chains in {' '.join(key)} unbalanced: {values}")

    listed = defaultdict(list)
    for line in open(chain_file):
        words = line.split()
        if len(words) == 4:
            listed[int(words[0])].append(words[3].replace("\\", ""))
    checker.check(len(listed) == planned, f"{len(listed)} chains listed",
                  f"{len(listed)} chains listed, {planned} planned")
    for index, names in listed.items():
        checker.check(traced.get(index, ([],))[0] == names, f"chain {index} as listed",
                      f"chain {index} differs from the chain list")
    flops = [name for name, (master, _) in design["components"].items() if re.match(r"sg13g2_s?df", master)]
    exempt = settings.get("SCAN_EXCLUDE", "").split()
    stitched = {inst for chain, _ in traced.values() for inst in chain}
    missing = [name for name in flops if name not in stitched and not any(matches(name, pattern) for pattern in exempt)]
    checker.check(not missing, "every scan flop on a chain", f"{len(missing)} flops on no chain, such as {missing[:3]}")


def main():
    parser = argparse.ArgumentParser(description="Checks a floorplan and a placed layout against the floorplan and scan plan.")
    parser.add_argument("--config", required=True, action="append",
                        help="flow settings; a derivative's file follows config.mk and overrides it")
    parser.add_argument("--outline-section", default="RTL freeze",
                        help="the specification's section whose table gives the core and die")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--specification", required=True)
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(platform, "sg13g2_stdcell.lef")]
    lefs += [os.path.join(sram, name) for name in sorted(os.listdir(sram)) if re.match(r"RM_IHPSG13_[12]P_(512|256)x32_c2_bm_bist\.lef", name)]
    sizes, pins = read_lef(lefs)
    settings = read_config(args.config)
    checker = Checker()

    floorplan = read_def(args.floorplan)
    core, utilization = check_floorplan(checker, floorplan, sizes, settings)
    placed = read_def(args.placed)
    failures = len(checker.failures)
    check_outline(checker, placed, settings, core, read_outline(args.specification, args.outline_section),
                  args.outline_section)
    check_utilization(checker, utilization, settings, len(checker.failures) == failures)
    macros = check_macros(checker, placed, sizes, settings, core)
    check_keepouts(checker, floorplan, placed, sizes, settings, macros, core)
    check_pins(checker, placed, settings)
    check_layers(checker, settings)
    check_chains(checker, placed, pins, settings, args.chains)

    if args.verbose:
        for line in checker.passes:
            print(f"pass  {line}")
    for line in checker.failures:
        print(f"FAIL  {line}")
    print(f"{len(checker.passes)} passed, {len(checker.failures)} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
