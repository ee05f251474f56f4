#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

from spare_inventory import (MIX_DEFAULT, InputError, cell_centre, cluster_problems, def_sections,
                             find_spares, group_clusters, parse_components, read_lefs, read_mix)

REGISTER_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
BIN_UM = 5.0


def find_registers(components, macros, units):
    registers = []
    for name, component in components.items():
        if name.startswith("spare_") or not REGISTER_MASTER.match(component["master"]):
            continue
        if component["status"] not in ("PLACED", "FIXED"):
            raise InputError(f"register {name} is not placed")
        registers.append((name, cell_centre(component, macros, units)))
    return registers


def whole_clusters(clusters, mix, components, macros, units, lines):
    # Keep the extremes of x+y and x-y per cluster, because the largest Manhattan
    # distance from any point to the cluster's cells is set by those four values alone.
    extremes = {}
    for cluster in sorted(clusters):
        problems = cluster_problems(cluster, clusters[cluster], mix, components)
        if problems:
            lines.extend(f"incomplete {problem}, cluster not counted" for problem in problems)
            continue
        sums = []
        differences = []
        for members in clusters[cluster].values():
            for _, name in members:
                if components[name]["status"] not in ("PLACED", "FIXED"):
                    raise InputError(f"spare {name} is not placed")
                x, y = cell_centre(components[name], macros, units)
                sums.append(x + y)
                differences.append(x - y)
        extremes[cluster] = (min(sums), max(sums), min(differences), max(differences))
    return extremes


def reach(point, bounds):
    x, y = point
    low_sum, high_sum, low_difference, high_difference = bounds
    return max(x + y - low_sum, high_sum - x - y, x - y - low_difference, high_difference - x + y)


def serve(registers, extremes):
    results = []
    for name, point in registers:
        distance, cluster = min((reach(point, bounds), cluster) for cluster, bounds in extremes.items())
        results.append((distance, name, cluster, point))
    return results


def histogram(results, limit):
    counts = {}
    for distance, _, _, _ in results:
        counts[int(distance // BIN_UM)] = counts.get(int(distance // BIN_UM), 0) + 1
    lines = ["distance histogram (um, registers)"]
    for index in range(max(counts) + 1):
        low = index * BIN_UM
        mark = "  over reach" if low >= limit else ""
        lines.append(f"  {low:6.1f} - {low + BIN_UM:6.1f}  {counts.get(index, 0):7d}{mark}")
    return lines


def finish(lines, report):
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if report:
        with open(report, "w") as handle:
            handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach-um", type=float, required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--far-reach-um", type=float)
    parser.add_argument("--far-registers", nargs="+", default=[])
    parser.add_argument("--report")
    parser.add_argument("--mix", default=MIX_DEFAULT)
    args = parser.parse_args()

    lines = [f"spare reach of {args.level} in {args.def_path}, limit {args.reach_um:g} um"]
    try:
        mix = read_mix(args.mix)
        macros = read_lefs(args.lef)
        units, sections = def_sections(args.def_path, ["COMPONENTS"])
        components = parse_components(sections["COMPONENTS"])

        spares, naming = find_spares(components, mix)
        lines.extend(f"ignored {problem}" for problem in naming)
        extremes = whole_clusters(group_clusters(spares), mix, components, macros, units, lines)
        registers = find_registers(components, macros, units)
        if not registers:
            raise InputError("no registers found")
        if not extremes:
            raise InputError("no spare cells found" if not spares else "no whole spare clusters found")
    except (InputError, OSError, ValueError) as error:
        lines.append(f"FAIL spare reach: cannot run, {error}")
        finish(lines, args.report)
        return 1

    # registers against clusters
    results = sorted(serve(registers, extremes), reverse=True)
    worst_distance, worst_name, worst_cluster, worst_point = results[0]
    far = [result for result in results if any(fnmatch.fnmatchcase(result[1], pattern) for pattern in args.far_registers)]
    if args.far_registers and (args.far_reach_um is None or not far):
        lines.append("FAIL spare reach: cannot run, far registers need --far-reach-um and must match a register")
        finish(lines, args.report)
        return 1
    limits = {result[1]: args.far_reach_um if result in far else args.reach_um for result in results}
    outside = [result for result in results if result[0] > limits[result[1]]]
    lines.append(f"registers {len(registers)}")
    lines.append(f"whole clusters {len(extremes)} of {len(group_clusters(spares))}")
    lines.append(f"worst register {worst_name} at ({worst_point[0]:.3f}, {worst_point[1]:.3f}) um, "
                 f"{worst_distance:.3f} um from cluster c{worst_cluster}")
    lines.extend(histogram(results, args.reach_um))
    if far:
        lines.append(f"far registers {len(far)}, limit {args.far_reach_um:g} um, worst {far[0][1]} "
                     f"{far[0][0]:.3f} um from cluster c{far[0][2]}")

    if outside:
        named = ", ".join(f"{name} ({distance:.1f} um)" for distance, name, _, _ in outside[:5])
        lines.append(f"FAIL spare reach: {len(outside)} of {len(registers)} registers beyond "
                     f"their reach of a whole cluster, first {named}")
        finish(lines, args.report)
        return 1
    near = [result for result in results if result not in far]
    lines.append(f"PASS spare reach: {len(near)} registers within {args.reach_um:g} um of a whole cluster "
                 f"(worst {near[0][0]:.1f} um)" + (f", {len(far)} within {args.far_reach_um:g} um" if far else ""))
    finish(lines, args.report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
