#!/usr/bin/env python3
"""Clock nets in a SPEF file"""

import argparse
import sys


def name_map(line, names):
    """Record one line of the name map; give False at the first line after it."""
    fields = line.split()
    if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
        names[fields[0]] = fields[1].replace("\\", "")
        return True
    return False


def read_nets(path, wanted):
    """Give each wanted net's total, ground and coupling capacitance in fF and its resistance in ohms."""
    names = {}
    nets = {}
    net = None
    section = "head"
    farad = {"FF": 1.0, "PF": 1000.0}
    ohm = {"OHM": 1.0, "KOHM": 1000.0}
    capacitance_unit = 1000.0
    resistance_unit = 1.0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                capacitance_unit = float(line.split()[1]) * farad[line.split()[2]]
            elif line.startswith("*R_UNIT"):
                resistance_unit = float(line.split()[1]) * ohm[line.split()[2]]
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map" and name_map(line, names):
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1].replace("\\", ""))
                net = None
                section = None
                if name in wanted:
                    net = nets[name] = {"total": float(fields[2]) * capacitance_unit, "ground": 0.0, "coupling": 0.0, "resistance": 0.0}
                continue
            if net is None:
                continue
            if line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                section = None
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    net["ground"] += float(fields[2]) * capacitance_unit
                elif len(fields) == 4:
                    net["coupling"] += float(fields[3]) * capacitance_unit
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    net["resistance"] += float(fields[3]) * resistance_unit
    return nets


def scale(path, out_path, capacitance, resistance):
    """Copy a SPEF, multiplying each named net's capacitance, its total included, and its resistance by their factors."""
    names = {}
    section = "head"
    factors = None
    scaled = 0
    with open(path) as spef, open(out_path, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and name_map(line, names):
                pass
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1].replace("\\", ""))
                factors = None
                section = None
                if name in capacitance or name in resistance:
                    factors = (capacitance.get(name, 1.0), resistance.get(name, 1.0))
                    scaled += 1
                    fields[2] = "%.6g" % (float(fields[2]) * factors[0])
                    line = " ".join(fields) + "\n"
            elif factors is not None:
                if line.startswith("*CAP"):
                    section = "cap"
                elif line.startswith("*RES"):
                    section = "res"
                elif line.startswith("*"):
                    section = None
                elif section in ("cap", "res"):
                    fields = line.split()
                    if (section == "cap" and len(fields) in (3, 4)) or (section == "res" and len(fields) == 4):
                        fields[-1] = "%.6g" % (float(fields[-1]) * factors[0 if section == "cap" else 1])
                        line = " ".join(fields) + "\n"
            out.write(line)
    return scaled


def read_table(path):
    with open(path) as table:
        header = table.readline().split()
        rows = [dict(zip(header, line.split())) for line in table if line.strip()]
    for row in rows:
        row["net"] = row["net"].replace("\\", "")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("nets", help="the table of scripts/clock_nets.tcl")
    parser.add_argument("spef")
    parser.add_argument("--scale", metavar="OUT", help="write a copy of the SPEF with each class's parasitics times its factors")
    parser.add_argument("--capacitance", nargs="*", default=[], metavar="CLASS=FACTOR")
    parser.add_argument("--resistance", nargs="*", default=[], metavar="CLASS=FACTOR")
    arguments = parser.parse_args()

    rows = read_table(arguments.nets)
    classes = {row["net"]: row["class"] for row in rows}

    # Scale the parasitics of whole classes
    if arguments.scale:
        by_net = []
        for items in (arguments.capacitance, arguments.resistance):
            by_class = dict((item.split("=")[0], float(item.split("=")[1])) for item in items)
            # A tree with fewer levels has no net of the deeper classes, but every class that it has needs a factor
            unknown = set(by_class) - set(classes.values())
            if unknown:
                print(f"clock_spef: no net of class {', '.join(sorted(unknown))} in {arguments.nets}, factor unused")
            missing = set(classes.values()) - set(by_class)
            if by_class and missing:
                print(f"clock_spef: no factor for class {', '.join(sorted(missing))} in {arguments.nets}", file=sys.stderr)
                return 1
            by_net.append({net: by_class[kind] for net, kind in classes.items() if kind in by_class})
        scaled = scale(arguments.spef, arguments.scale, *by_net)
        print(f"clock_spef: wrote {arguments.scale} with the parasitics of {scaled} nets scaled")
        return 0 if scaled == len(set(by_net[0]) | set(by_net[1])) else 1

    # Join each net's parasitics to its row and sum them by class
    nets = read_nets(arguments.spef, classes)
    missing = [net for net in classes if net not in nets]
    if missing:
        print(f"clock_spef: {len(missing)} of {len(classes)} nets are not in {arguments.spef}, e.g. {missing[0]}", file=sys.stderr)
        return 1
    print("net class total_fF ground_fF coupling_fF resistance_ohm stage_ps wire_ps layers")
    sums = {}
    for row in rows:
        net = nets[row["net"]]
        print(f"{row['net']} {row['class']} {net['total']:.2f} {net['ground']:.2f} {net['coupling']:.2f} {net['resistance']:.1f} "
              f"{row['stage_delay']} {row['wire_delay']} {row['layers']}")
        lower = upper = 0.0
        for item in row["layers"].split(","):
            if ":" in item:
                layer, length = item.split(":")
                if layer in ("M1", "M2", "M3"):
                    lower += float(length)
                else:
                    upper += float(length)
        entry = sums.setdefault(row["class"], [0] + [0.0] * 9)
        for index, value in enumerate([1, net["total"], net["ground"], net["coupling"], net["resistance"],
                                       float(row["stage_delay"]), float(row["wire_delay"]), lower, upper, int(row["vias"])]):
            entry[index] += value
    print("class nets total_fF ground_fF coupling_fF resistance_ohm mean_stage_ps mean_wire_ps M1-M3_um M4-M7_um vias")
    for kind in sorted(sums):
        count, total, ground, coupling, resistance, stage, wire, lower, upper, vias = sums[kind]
        print(f"class {kind} {count} {total:.1f} {ground:.1f} {coupling:.1f} {resistance:.0f} {stage / count:.1f} {wire / count:.1f} "
              f"{lower:.0f} {upper:.0f} {vias:.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
