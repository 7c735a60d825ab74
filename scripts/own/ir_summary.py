#!/usr/bin/env python3
# ==============================================================================
# ir_summary.py  static drop per rail, both levels summed
# ==============================================================================
import argparse
import csv
import glob
import json
import os
import re
import sys
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))


class Unread(Exception):
    pass


def verdict(word, text):
    print(f"own-ir-drop: {word}, {text}")
    sys.exit(0 if word == "PASS" else 1)


def read_config(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        with open(os.path.join(ROOT, name), "rb") as handle:
            for key, value in tomllib.load(handle).items():
                if isinstance(value, dict):
                    config.setdefault(key, {})
                    for inner, setting in value.items():
                        config[key].setdefault(inner, setting)
                else:
                    config.setdefault(key, value)
    return config


# ------------------------------------------------------------------------------
# One rail of one level
# ------------------------------------------------------------------------------
# The solver's log gives the drop to three digits and calls a ground net's
# supply 0 V. The drop is taken from the node voltages, and the supply from
# the sign-off script, which names it for every net.

def read_rail(folder, rail):
    log_path = os.path.join(folder, f"{rail}.log")
    script_path = os.path.join(folder, f"{rail}.tcl")
    nodes_path = os.path.join(folder, f"{rail}.voltage.csv")
    for path in (log_path, script_path, nodes_path):
        if not os.path.isfile(path):
            raise Unread(f"{path} is missing")

    log = open(log_path).read()
    net = re.search(r"^Net\s*:\s*(\S+)", log, re.M)
    supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", log, re.M)
    worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+) V", log, re.M)
    if not (net and supply and worst) or "SCRIPT FINISHED" not in log:
        raise Unread(f"{log_path} has no finished IR report")
    if net.group(1) != rail:
        raise Unread(f"{log_path} reports net {net.group(1)}, not {rail}")

    with open(script_path) as handle:
        volts = None
        for line in handle:
            found = re.match(r'set ::so::volts "([0-9.eE+-]+)"', line)
            if found:
                volts = float(found.group(1))
                break
            if line.startswith("set ::so::watts"):
                break
    if not volts:
        raise Unread(f"{script_path} names no supply voltage")

    ground = float(supply.group(1)) == 0.0
    place, drop = None, None
    with open(nodes_path, newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                here = float(row["Voltage"]) if ground else volts - float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                raise Unread(f"{nodes_path} has an unreadable row: {row}")
            if drop is None or here > drop:
                drop = here
                place = f"{row['Instance']}/{row['Terminal']} ({float(row['X location']):.1f}, {float(row['Y location']):.1f})"
    if drop is None:
        raise Unread(f"{nodes_path} holds no node")

    logged = float(worst.group(1))
    if abs(drop - logged) > max(0.01 * logged, 1e-6):
        raise Unread(f"{nodes_path} gives {drop * 1e3:.3f} mV and {log_path} {logged * 1e3:.3f} mV")
    return {"volts": volts, "drop": drop, "percent": 100.0 * drop / volts, "place": place}


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Static drop of both levels against the specification's limit")
    parser.add_argument("--station", required=True, help="copy of the partition's sign-off ir folder and report")
    parser.add_argument("--top", required=True, help="copy of the top's sign-off ir folder and report")
    parser.add_argument("--station-config", required=True)
    parser.add_argument("--top-config", required=True)
    parser.add_argument("--rails", default="VDD VSS")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    options = parser.parse_args()

    levels = {"spc_station": options.station, "spc_top": options.top}
    configs = {"spc_station": options.station_config, "spc_top": options.top_config}
    rails = options.rails.split()

    figures, shares, estimates = {}, {}, {}
    try:
        for level, folder in levels.items():
            config = read_config(configs[level])
            shares[level] = config.get("limits", {}).get("ir_drop_pct")
            for rail in rails:
                figures[level, rail] = read_rail(os.path.join(folder, "ir"), rail)

            # Fixed macro power, and macros whose kit view is typical only
            for cell, milliwatts in config.get("power", {}).get("macro_mw", {}).items():
                views = glob.glob(os.path.join(options.pdk_root, "sky130A/libs.ref/*/lib", f"{cell}_*.lib"))
                typical = views and all(re.search(r"_TT_", os.path.basename(view)) for view in views)
                estimates.setdefault(level, []).append(
                    f"{milliwatts:g} mW for each {cell}" + (", whose only Liberty is typical" if typical else ""))
    except (Unread, OSError, tomllib.TOMLDecodeError) as error:
        verdict("FAIL", f"unread input: {error}")

    print(f"own-ir-drop: static drop at the sign-off workload, partition added to top, limit {options.limit_pct:g}% a rail")
    print(f"  {'level':<12} {'rail':<5} {'supply':>7}  {'drop':>10}  {'drop':>7}  {'limit':>6}  {'':<9} worst node")

    def row(level, rail, volts, drop, percent, limit, place, estimate):
        print(f"  {level:<12} {rail:<5} {volts:>5.2f} V  {drop * 1e3:>7.3f} mV  {percent:>6.3f}%  "
              f"{limit:>5}%  {'estimate' if estimate else '':<9} {place}".rstrip())

    for level in levels:
        for rail in rails:
            figure = figures[level, rail]
            row(level, rail, figure["volts"], figure["drop"], figure["percent"],
                "-" if shares[level] is None else f"{shares[level]:g}", figure["place"], level in estimates)

    over, worst = [], None
    estimated = bool(estimates)
    for rail in rails:
        station, top = figures["spc_station", rail], figures["spc_top", rail]
        drop = station["drop"] + top["drop"]
        percent = 100.0 * drop / top["volts"]
        row("both", rail, top["volts"], drop, percent, f"{options.limit_pct:g}", "", estimated)
        if percent > options.limit_pct:
            over.append(rail)
        if worst is None or percent > worst[0]:
            worst = (percent, rail)

    for level, reasons in estimates.items():
        print(f"  estimate: the power of {level} counts " + "; ".join(reasons))

    # The top's drop was solved with the partition it read, which may be another run's
    reports = {}
    for level, folder in levels.items():
        path = os.path.join(folder, "report.json")
        if os.path.isfile(path):
            reports[level] = json.load(open(path))
    if len(reports) == 2:
        config = read_config(configs["spc_top"])
        partition = next((macro for macro in config.get("macro", []) if macro.get("name") == "spc_station"), None)
        station_gds = read_config(configs["spc_station"]).get("files", {}).get("gds")
        if partition and station_gds:
            read_by_top = reports["spc_top"].get("inputs", {}).get(partition.get("gds"))
            judged = reports["spc_station"].get("inputs", {}).get(station_gds)
            if read_by_top != judged:
                print("  note: the top's sign-off read another partition GDS than the partition's sign-off judged")

    summary = f"worst sum {worst[0]:.3f}% on {worst[1]} against {options.limit_pct:g}%" + (" (estimate)" if estimated else "")
    if over:
        verdict("FAIL", f"over the limit: {', '.join(over)}; {summary}")
    verdict("PASS", summary)


if __name__ == "__main__":
    main()
