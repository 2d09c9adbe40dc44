#!/usr/bin/env python3
"""Compare the flow's global-route parasitic estimate with an extraction.

Reads two SPEF files of the same netlist, the estimate that
``estimate_parasitics -global_routing -spef_file`` writes and an extraction
of the routed database, and prints, for the nets in both, the ratio of the
extracted total capacitance and total resistance to the estimate: over all
nets, over the nets with the largest estimate, and for the nets named with
--net. The extraction can be scaled to a sign-off corner with --scale.

Exits 2 (cannot run) on a missing file, a SPEF without nets, a unit it does
not know, or a named net missing from either file.
"""
import argparse
import statistics
import sys

UNITS = {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3}


def cannot_run(message):
    print(f"FAIL  cannot run: {message}")
    sys.exit(2)


def read_spef(path):
    """Return {net: (total_cap_F, total_res_ohm)} and the file's name map."""
    try:
        handle = open(path)
    except OSError as error:
        cannot_run(f"{path}: {error.strerror}")
    names, nets = {}, {}
    cap_unit = res_unit = None
    section, net, total, res = None, None, 0.0, 0.0
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_unit = float(words[1]) * UNITS.get(words[2].upper(), 0.0)
            elif key == "*R_UNIT":
                res_unit = float(words[1]) * UNITS.get(words[2].upper(), 0.0)
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and key[1:].isdigit():
                names[key] = words[1]
            elif key == "*D_NET":
                if not cap_unit or not res_unit:
                    cannot_run(f"{path}: no known *C_UNIT or *R_UNIT before the first net")
                section = "net"
                net = names.get(words[1], words[1]).replace("\\", "")
                total, res = float(words[2]) * cap_unit, 0.0
            elif key == "*RES":
                section = "res"
            elif key in ("*CAP", "*CONN"):
                section = key
            elif key == "*END":
                nets[net] = (total, res)
                section, net = None, None
            elif section == "res" and len(words) == 4:
                res += float(words[3]) * res_unit
    if not nets:
        cannot_run(f"{path}: no *D_NET")
    return nets


def ratios(pairs):
    values = sorted(pairs)
    return (statistics.median(values), values[len(values) // 10], values[(9 * len(values)) // 10])


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("estimate")
    parser.add_argument("extraction")
    parser.add_argument("--scale", type=float, default=1.0,
                        help="factor on the extraction's R and C (sign-off corner)")
    parser.add_argument("--top", type=int, default=500, help="nets with the largest estimate")
    parser.add_argument("--net", action="append", default=[], help="a net to print")
    args = parser.parse_args()

    estimate = read_spef(args.estimate)
    extraction = read_spef(args.extraction)
    common = [n for n in estimate if n in extraction and estimate[n][0] > 0]
    if not common:
        cannot_run("the two files share no net with a capacitance")
    s = args.scale
    print(f"estimate    {args.estimate}: {len(estimate)} nets")
    print(f"extraction  {args.extraction}: {len(extraction)} nets, scaled by {s}")
    print(f"nets in both: {len(common)}")

    def summary(label, nets):
        cap = ratios([extraction[n][0] * s / estimate[n][0] for n in nets])
        with_res = [n for n in nets if estimate[n][1] > 0 and extraction[n][1] > 0]
        res = ratios([extraction[n][1] * s / estimate[n][1] for n in with_res]) if with_res else None
        cap_sum = sum(extraction[n][0] for n in nets) * s / sum(estimate[n][0] for n in nets)
        line = (f"{label:28s} C extracted/estimate: sum {cap_sum:.3f}, median {cap[0]:.3f} "
                f"(10% {cap[1]:.3f}, 90% {cap[2]:.3f})")
        if res:
            line += f"; R median {res[0]:.3f} (10% {res[1]:.3f}, 90% {res[2]:.3f})"
        print(line)

    summary("all nets", common)
    largest = sorted(common, key=lambda n: estimate[n][0], reverse=True)[: args.top]
    summary(f"largest {len(largest)} estimates", largest)
    print(f"{'net':60s} {'C est pF':>9s} {'C ext pF':>9s} {'R est':>9s} {'R ext':>9s}")
    for name in args.net:
        if name not in estimate or name not in extraction:
            cannot_run(f"net {name} is not in both files")
        e, x = estimate[name], extraction[name]
        print(f"{name:60s} {e[0] * 1e12:9.4f} {x[0] * s * 1e12:9.4f} {e[1]:9.1f} {x[1] * s:9.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
