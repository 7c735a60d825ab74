#!/usr/bin/env python3
# ==============================================================================
# write_views.py  hand-off views and their manifest from one run
# ==============================================================================
import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
LIBERTY_ROLES = {"ss_100C_1v60": "slow", "tt_025C_1v80": "typ", "ff_n40C_1v95": "fast"}
LIBERTY_BY_ROLE = {"slow": "ss_100C_1v60", "typical": "tt_025C_1v80", "fast": "ff_n40C_1v95"}
LIBERTY_CONDITIONS = {"ss_100C_1v60": (100.0, 1.60), "tt_025C_1v80": (25.0, 1.80), "ff_n40C_1v95": (-40.0, 1.95)}
LEVELS = ["spc_station", "spc_top"]


class ViewError(Exception):
    pass


def fail(message):
    print(f"views: FAIL, {message}")
    sys.exit(1)


def relative(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def read_config(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        with open(os.path.join(ROOT, name), "rb") as handle:
            for key, value in tomllib.load(handle).items():
                config.setdefault(key, value)
    return config


def sha256_of(path, cache={}):
    path = os.path.abspath(path)
    if path not in cache:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 22), b""):
                digest.update(block)
        cache[path] = digest.hexdigest()
    return cache[path]


def git(*words):
    return subprocess.run(["git", "-C", ROOT, *words], capture_output=True, text=True, check=True).stdout.strip()


# ------------------------------------------------------------------------------
# Checks on single views
# ------------------------------------------------------------------------------

def check_abstract(path):
    text = open(path).read()
    inputs, bare = 0, []
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        if not re.search(r"DIRECTION INPUT\s*;", body):
            continue
        inputs += 1
        if not re.search(r"ANTENNAGATEAREA\s+[0-9.]+\s*;", body):
            bare.append(name)
    if not inputs:
        raise ViewError(f"{path} has no input pins")
    if bare:
        raise ViewError(f"{path}: {len(bare)} of {inputs} input pins carry no ANTENNAGATEAREA, "
                        f"first {', '.join(bare[:5])}")
    return f"{inputs} input pins, each with ANTENNAGATEAREA"


def check_liberty(path, corner):
    head = open(path).read(4096)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", head)
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", head)
    if not (temperature and voltage):
        raise ViewError(f"{path} states no nominal temperature and voltage")
    found = (float(temperature.group(1)), float(voltage.group(1)))
    if found != LIBERTY_CONDITIONS[corner]:
        raise ViewError(f"{path} is characterized at {found[0]:g} C and {found[1]:.2f} V, not at {corner}")
    return f"{found[0]:g} C, {found[1]:.2f} V"


# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------

def write_mode_sdc(level, config_path, mode, target):
    sources = [os.path.join(ROOT, name) for name in mode.get("sdc", [])]
    if not sources:
        raise ViewError(f"mode {mode['name']} of {relative(config_path)} names no SDC")
    settings = {"SIGNOFF_MODE": mode["name"], **{key: str(value) for key, value in mode.get("vars", {}).items()}}

    lines = [
        "# " + "=" * 78,
        f"# {os.path.basename(target)}  {level} constraints, mode {mode['name']}",
        "# " + "=" * 78,
        f"# Written from {', '.join(relative(path) for path in sources)} with the mode",
        f"# settings of {relative(config_path)}, so that it needs no environment.",
        "",
    ]
    lines += [f"set ::{key} {{{value}}}" for key, value in settings.items()]
    for path in sources:
        lines += ["", f"# {'-' * 78}", f"# {relative(path)}", f"# {'-' * 78}", ""]
        lines.append(open(path).read().rstrip("\n"))
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    evaluation = subprocess.run(["tclsh", os.path.join(ROOT, "scripts/views/sdc_cases.tcl"), target],
                                capture_output=True, text=True, env={"PATH": os.environ["PATH"]})
    if evaluation.returncode:
        raise ViewError(f"{target} does not evaluate: {evaluation.stderr.strip()}")
    cases, needs = {}, []
    for line in evaluation.stdout.splitlines():
        words = line.split()
        if words[0] == "case":
            cases[words[1]] = words[2]
        elif words[0] == "source":
            needs.append(words[1])
    if not cases:
        raise ViewError(f"{target} sets no case analysis in mode {mode['name']}")
    return cases, needs


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hand-off views of one run")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--station-results", required=True)
    parser.add_argument("--station-views", required=True)
    parser.add_argument("--station-signoff", required=True)
    parser.add_argument("--top-results", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--htree", default=os.path.join(ROOT, "flow/spc_top/htree.tcl"))
    parser.add_argument("--allow-mixed", action="store_true",
                        help="accept a top whose sign-off read another partition than the one handed off")
    options = parser.parse_args()

    if not options.run.strip():
        fail("no run named (RUN=station_NN/top_NN)")

    configs = {level: os.path.join(ROOT, "signoff", level + ".toml") for level in LEVELS}
    results = {"spc_station": options.station_results, "spc_top": options.top_results}
    signoffs = {"spc_station": options.station_signoff, "spc_top": options.top_signoff}

    # Copied views, target name to source
    copies = {
        "spc_station.lef": os.path.join(options.station_views, "spc_station.lef"),
        "spc_station.gds": os.path.join(options.station_results, "6_final.gds"),
        "spc_top.gds": os.path.join(options.top_results, "6_final.gds"),
        "htree.tcl": options.htree,
    }
    for corner in CORNERS:
        copies[f"spc_station_{corner}.lib"] = os.path.join(options.station_views, f"spc_station_{LIBERTY_ROLES[corner]}.lib")
    for level in LEVELS:
        copies[f"{level}.v"] = os.path.join(signoffs[level], "layout", "final.v")
        copies[f"{level}.pg.v"] = os.path.join(signoffs[level], "layout", "final.pg.v")
        for corner in CORNERS:
            copies[f"{level}_{corner}.spef"] = os.path.join(signoffs[level], "parasitics", f"{corner}.spef")

    # Every input first, so that one run names every missing file
    needed = list(copies.values()) + list(configs.values())
    for level in LEVELS:
        needed += [os.path.join(results[level], "6_final.odb"), os.path.join(signoffs[level], "report.json")]
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        fail("missing input" + ("s" if len(missing) > 1 else "") + ":\n  " + "\n  ".join(missing))

    try:
        checks = []
        settings = {level: read_config(configs[level]) for level in LEVELS}
        reports = {level: json.load(open(os.path.join(signoffs[level], "report.json"))) for level in LEVELS}

        # Sign-off judged these databases
        for level in LEVELS:
            report, files = reports[level], settings[level].get("files", {})
            if report.get("name") != level:
                raise ViewError(f"{signoffs[level]} is a sign-off of {report.get('name')}, not of {level}")
            for kind, name in (("odb", "6_final.odb"), ("gds", "6_final.gds")):
                key = files.get(kind)
                judged = report.get("inputs", {}).get(key)
                if judged is None:
                    raise ViewError(f"{signoffs[level]}/report.json lists no input {key}")
                if judged != sha256_of(os.path.join(results[level], name)):
                    raise ViewError(f"the sign-off in {signoffs[level]} judged another {name} "
                                    f"than {results[level]}/{name}")
            checks.append((f"{level} sign-off judged this {files['odb']} and {files['gds']}", "yes"))

        # The top's sign-off read this partition
        partition = next(macro for macro in settings["spc_top"].get("macro", []) if macro["name"] == "spc_station")
        read_by_top = {partition["gds"]: copies["spc_station.gds"]}
        for role, path in partition.get("lib", {}).items():
            read_by_top[path] = copies[f"spc_station_{LIBERTY_BY_ROLE.get(role, role)}.lib"]
        differing = [key for key, path in read_by_top.items()
                     if reports["spc_top"].get("inputs", {}).get(key) != sha256_of(path)]
        mixed = bool(differing)
        if mixed and not options.allow_mixed:
            raise ViewError("the top's sign-off read another partition than the one handed off ("
                            + ", ".join(differing) + "); give VIEWS_MIXED=1 to hand off the pair as it is")
        checks.append(("spc_top sign-off read this partition's GDS and Liberty",
                       "no, " + ", ".join(differing) + " differ (mixed pair accepted)" if mixed else "yes"))

        checks.append(("partition abstract antenna values", check_abstract(copies["spc_station.lef"])))
        for corner in CORNERS:
            checks.append((f"partition Liberty at {corner}", check_liberty(copies[f"spc_station_{corner}.lib"], corner)))
    except ViewError as error:
        fail(str(error))

    # Written into a fresh folder, which replaces the old one at the end
    out = os.path.abspath(options.out)
    scratch = out + ".new"
    shutil.rmtree(scratch, ignore_errors=True)
    os.makedirs(scratch)

    entries = []
    for name, source in sorted(copies.items()):
        shutil.copyfile(source, os.path.join(scratch, name))
        entries.append((name, source))

    try:
        for level in LEVELS:
            held_by_mode = {}
            for mode in settings[level].get("mode", []):
                name = f"{level}_{mode['name']}.sdc"
                cases, needs = write_mode_sdc(level, configs[level], mode, os.path.join(scratch, name))
                held_by_mode[mode["name"]] = cases
                checks.append((f"{name} case analysis", ", ".join(f"{port} {value}" for port, value in sorted(cases.items()))))
                for path in needs:
                    checks.append((f"{name} sources", path))
                sources = ", ".join(mode["sdc"])
                entries.append((name, f"written from {sources}, mode {mode['name']} of {relative(configs[level])}"))
            if not held_by_mode:
                raise ViewError(f"{relative(configs[level])} names no mode")

            # The main mode must hold what the equivalence check takes as functional
            main_mode = settings[level]["mode"][0]["name"]
            for entry in settings[level].get("inserted", []):
                for port, value in entry.get("hold", {}).items():
                    if held_by_mode[main_mode].get(port) != str(value):
                        raise ViewError(f"mode {main_mode} of {level} does not hold {port} at {value}, "
                                        f"as [[inserted]] in {relative(configs[level])} does")
    except ViewError as error:
        shutil.rmtree(scratch, ignore_errors=True)
        fail(str(error))

    # Manifest
    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    width = max(len(name) for name, _ in entries)
    lines = [
        "Rapakivi-SPC hand-off views",
        "",
        f"run      {options.run}",
        f"commit   {commit} ({'clean' if not changed else 'uncommitted changes in ' + str(len(changed.splitlines())) + ' files'})",
        f"written  {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC by scripts/views/write_views.py",
        "",
        "Levels",
    ]
    for level in LEVELS:
        lines.append(f"  {level:<12} results  {os.path.abspath(results[level])}")
        lines.append(f"  {'':<12} sign-off {os.path.abspath(signoffs[level])} "
                     f"(SIGNOFF {reports[level].get('verdict', '?')})")
    lines += ["", "Checks"]
    label = max(len(text) for text, _ in checks)
    lines += [f"  {text:<{label}}  {result}" for text, result in checks]
    lines += ["", "Files", f"  {'name':<{width}}  {'bytes':>11}  {'sha256':<64}  source"]
    for name, source in entries:
        path = os.path.join(scratch, name)
        origin = source if source.startswith("written") else relative(source)
        lines.append(f"  {name:<{width}}  {os.path.getsize(path):>11}  {sha256_of(path)}  {origin}")
    with open(os.path.join(scratch, "MANIFEST"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    shutil.rmtree(out, ignore_errors=True)
    os.rename(scratch, out)
    print(f"views: {len(entries)} files in {relative(out)}, run {options.run}, commit {commit[:7]}"
          + (" (uncommitted changes)" if changed else "") + (", mixed pair" if mixed else ""))


if __name__ == "__main__":
    main()
