# Integration run of the qcmp timing views

import argparse
import json
import math
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import wrapper  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
MODES = ["func", "shift", "capture"]
CORNERS = ["slow", "typ", "fast"]
CHECKS = ("setup", "hold")

# Slack differences that the model cannot avoid, shown but not judged
# Hold is compared only for the record: the model has one clock-to-output arc
# per output, the late one, and its input hold constraints carry no derate.
KNOWN_LIMITS = [
    ("shift capture", r"scan_in\[\d+\]", "setup",
     "the head latch borrows in the block; the model checks at its opening edge"),
    ("func", r"rst_n|reg_rst_n", "setup",
     "the block times the reset pins with set_max_delay -ignore_clock_latency"),
    ("capture", r"scan_en", "setup",
     "one constraint arc stands for about 13,300 scan enable pins"),
]


def known_limit(mode, pin, check):
    if check == "hold":
        return "hold is not judged: late clock-to-output arcs and underived input hold constraints"
    for modes, pattern, limit_check, reason in KNOWN_LIMITS:
        if mode in modes.split() and re.fullmatch(pattern, pin) and check == limit_check:
            return reason
    return None


def parse_args():
    parser = argparse.ArgumentParser(description="Time the qcmp views in a chip-side wrapper")
    parser.add_argument("--mode", nargs="+", choices=MODES, default=MODES)
    parser.add_argument("--corner", nargs="+", choices=CORNERS, default=CORNERS)
    parser.add_argument("--views", default=str(ROOT / "views"))
    parser.add_argument("--signoff", default=str(ROOT / "build/signoff/qcmp"))
    parser.add_argument("--work", default=str(ROOT / "build/qcmp/view_check"))
    parser.add_argument("--tolerance", type=float, default=50.0, help="setup slack difference limit in ps")
    parser.add_argument("--latency", choices=["model-max", "model-mid", "signoff"], default="signoff",
                        help="chip flop clock latency: a model clock tree path figure, or the sign-off reference arrival")
    parser.add_argument("--drop", metavar="PIN:TYPE[,TYPE]",
                        help="time a scratch copy of the model without these timing groups")
    parser.add_argument("--jobs", type=int, default=4)
    return parser.parse_args()


# Read the sign-off figures

def read_signoff(timing, mode, corner):
    path = Path(timing) / mode / wrapper.CORNER_NAMES[corner] / "sta.tsv"
    figures = {"setup": {}, "hold": {}, "reference": {}}
    rows = 0
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference":
                figures["reference"][fields[1]] = (fields[2], float(fields[3]) * 1000)
                continue
            if fields[0] != "slack":
                continue
            rows += 1
            side = fields[1]
            kind = " ".join(fields[2:-4]) if len(fields) > 6 else fields[2]
            slack = float(fields[-3]) * 1000
            if "output" in kind:
                port = fields[-2]
            else:
                port = fields[-1]
                if "/" in port:
                    continue
            check = "setup" if side == "max" else "hold"
            known = figures[check].get(port)
            figures[check][port] = slack if known is None else min(known, slack)
    if not rows:
        raise ValueError(f"no slack rows in {path}")
    return figures


def read_arrivals(report):
    data = json.loads(Path(report).read_text())
    return {key: value * 1000 for key, value in data.get("figures", {}).items()
            if key.startswith("clock_arrival_")}


def read_chip_slacks(path):
    slacks = {}
    lines = Path(path).read_text().splitlines()
    for line in lines[1:]:
        port, setup, hold = line.split("\t")
        slacks[port] = {"setup": None if setup == "INF" else float(setup),
                        "hold": None if hold == "INF" else float(hold)}
    return slacks


def read_internal_latency(path):
    """Internal clock latency of each clock, rise section, min and max columns, as OpenSTA reports it."""
    found = {}
    clock = None
    section = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"Clock (\S+)", line)
        if match:
            clock = match.group(1)
        match = re.match(r"(rise|fall) -> ", line)
        if match:
            section = match.group(1)
        match = re.match(r"\s*(-?[\d.]+)\s+(-?[\d.]+)?\s*internal clock latency", line)
        if match and clock and section:
            found.setdefault(clock, {})[section] = (float(match.group(1)), match.group(2) and float(match.group(2)))
    return found


# Run one mode and corner

def chip_latency(rule, tree, figures, mode):
    clocks = ["clk", "reg_clk"] if mode == "func" else ["test_clk"]
    latency = {}
    for clock in clocks:
        paths = tree.get(clock, {})
        if rule == "model-max":
            value = paths.get("max_rise")
        elif rule == "model-mid":
            value = (paths["min_rise"] + paths["max_rise"]) / 2 if {"min_rise", "max_rise"} <= paths.keys() else None
        else:
            value = None
        latency[clock] = value
    if mode != "func":
        latency["tck_g0"] = latency["test_clk"]
    if rule == "signoff":
        for clock in list(latency):
            latency[clock] = figures["reference"].get(clock, (None, None))[1]
    return latency


def check_one(args, mode, corner, arrivals, started):
    name = f"{mode}_{corner}"
    work = Path(args.work) / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    failures = []
    notes = []
    print(f"view_check: {name}: reading the views", flush=True)

    # Read the views and the sign-off figures
    model_path = Path(args.views) / f"qcmp_{name}.lib"
    if args.drop:
        pin, kinds = args.drop.split(":")
        scratch = work / "model"
        scratch.mkdir()
        dropped = wrapper.drop_timing_groups(model_path, scratch / model_path.name, pin, kinds.split(","))
        notes.append(f"scratch model without {dropped} {kinds} group(s) of {pin}")
        model_path = scratch / model_path.name
    model = wrapper.read_model(model_path)
    lef = wrapper.read_lef_pins(Path(args.views) / "qcmp.lef")
    names = wrapper.read_pin_list(Path(args.views) / "qcmp.pins")
    try:
        figures = read_signoff(Path(args.signoff) / "timing", mode, corner)
    except (OSError, ValueError) as error:
        failures.append(f"cannot read the sign-off timing: {error}")
        figures = {"setup": {}, "hold": {}, "reference": {}}

    # Match the port lists
    signal_pins = {pin for pin, entry in lef.items() if entry["use"] not in ("power", "ground")}
    for label, other in (("model", set(model)), ("abstract", signal_pins)):
        for pin in sorted(set(names) - other):
            failures.append(f"{pin}: in qcmp.pins, missing from the {label}")
        for pin in sorted(other - set(names)):
            failures.append(f"{pin}: in the {label}, missing from qcmp.pins")
    names = [pin for pin in names if pin in model]
    directions = {pin: model[pin]["direction"] for pin in names}
    for pin in names:
        if pin in lef and lef[pin]["direction"] != directions[pin]:
            failures.append(f"{pin}: {directions[pin]} in the model, {lef[pin]['direction']} in the abstract")

    # Check the clock tree path arcs
    ports = wrapper.classify(mode, names)
    tree = wrapper.clock_tree_paths(model)
    for pin, entry in ports.items():
        if entry["role"] == "clock":
            missing = [key for key in ("min_rise", "min_fall", "max_rise", "max_fall") if key not in tree.get(pin, {})]
            if missing:
                failures.append(f"{pin}: clock pin without {' '.join(missing)} clock tree path values")
    latency = chip_latency(args.latency, tree, figures, mode)
    for clock, value in latency.items():
        if value is None:
            failures.append(f"{clock}: no chip latency from {args.latency}")
    if any(value is None for value in latency.values()):
        return finish(name, work, failures, notes, {}, {}, ports, directions, figures, tree, latency, arrivals, args, started)

    # Time the chip
    wrapper.write_chip(work, mode, names, directions, ports, latency)
    libraries = " ".join(str(wrapper.LIBRARY_DIR / library) for library in wrapper.CORNER_LIBRARIES[corner])
    environment = {"VIEW_CHECK_WORK": str(work), "VIEW_CHECK_LIBRARIES": libraries,
                   "VIEW_CHECK_MODEL": str(model_path.absolute()), "PATH": "/usr/local/bin:/usr/bin:/bin"}
    script = Path(__file__).resolve().parent / "view_check.tcl"
    print(f"view_check: {name}: timing the wrapper in sta", flush=True)
    with open(work / "sta.log", "w") as log:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=work)
    if result.returncode != 0 or not (work / "slacks.tsv").exists():
        failures.append(f"sta exited with {result.returncode}, see {work / 'sta.log'}")
        return finish(name, work, failures, notes, {}, {}, ports, directions, figures, tree, latency, arrivals, args, started)
    chip = read_chip_slacks(work / "slacks.tsv")
    internal = read_internal_latency(work / "latency.rpt")
    return finish(name, work, failures, notes, chip, internal, ports, directions, figures, tree, latency,
                  arrivals, args, started)


# Compare with the block

def finish(name, work, failures, notes, chip, internal, ports, directions, figures, tree, latency, arrivals, args, started):
    mode, corner = name.split("_")
    rows = []
    differences = []
    groups = {}
    untimed = []
    exempt = {}
    largest = (0.0, "-")
    for pin, entry in ports.items():
        if entry["role"] != "data" and pin not in figures["setup"] and pin not in figures["hold"]:
            untimed.append((pin, "setup/hold", entry["reason"]))
            continue
        for check in CHECKS:
            expected = entry[check]
            block = figures[check].get(pin)
            slack = chip.get(pin, {}).get(check)
            if chip and slack is None:
                if expected or block is not None:
                    failures.append(f"{pin}: no {check} path in the model"
                                    + (f", the block's sign-off has {block:.1f} ps" if block is not None else ""))
                else:
                    untimed.append((pin, check, entry["reason"]))
            difference = None if slack is None or block is None else slack - block
            limit = known_limit(mode, pin, check)
            if difference is not None and limit:
                exempt.setdefault(limit, [0, 0.0])
                exempt[limit][0] += 1
                if abs(difference) > abs(exempt[limit][1]):
                    exempt[limit][1] = difference
            elif difference is not None:
                # Judge an input only where the model is the more optimistic
                # The sign-off run keeps the worst path of each endpoint, so an
                # input's block figure comes from the endpoints whose worst path
                # starts at it, and it can only read high.
                judged = difference if directions[pin] == "output" else max(difference, 0.0)
                if abs(judged) > abs(largest[0]):
                    largest = (judged, f"{pin} {check}")
                if abs(judged) > args.tolerance:
                    differences.append(f"{pin}: {check} slack {slack:.1f} ps, block {block:.1f} ps, "
                                    f"difference {difference:+.1f} ps over {args.tolerance:g}")
            rows.append((pin, directions[pin], entry["group"], check, slack, block, difference))
            summary = groups.setdefault(entry["group"], {c: [None, None, None] for c in CHECKS})[check]
            if slack is not None:
                summary[0] = slack if summary[0] is None else min(summary[0], slack)
            if block is not None:
                summary[1] = block if summary[1] is None else min(summary[1], block)
            if difference is not None and (summary[2] is None or abs(difference) > abs(summary[2])):
                summary[2] = difference

    # Check that OpenSTA took the clock tree paths
    for clock, paths in tree.items():
        if ports.get(clock, {}).get("role") != "clock" or not chip:
            continue
        shown = internal.get(clock, {}).get("rise")
        if shown is None or abs(shown[0] - paths.get("min_rise", math.nan)) > 0.01:
            failures.append(f"{clock}: report_clock_latency shows no internal latency of "
                            f"{paths.get('min_rise')} ps from the model")

    # Write the port table and the report
    with open(work / "compare.tsv", "w") as file:
        file.write("port\tdirection\tgroup\tcheck\tchip_ps\tblock_ps\tdifference_ps\n")
        for row in rows:
            file.write("\t".join(["-" if value is None else f"{value:.2f}" if isinstance(value, float) else value
                                  for value in row]) + "\n")

    def show(value):
        return "     -" if value is None else f"{value:8.1f}"

    corner_name = wrapper.CORNER_NAMES[corner]
    lines = [f"qcmp view check {name}: model {work.name}, tolerance {args.tolerance:g} ps, latency {args.latency}"]
    lines += [f"note: {note}" for note in notes]
    lines.append("")
    lines.append("clock latency (ps)")
    for clock, paths in sorted(tree.items()):
        values = " ".join(f"{key} {value:.1f}" for key, value in sorted(paths.items()))
        lines.append(f"  model {clock}: {values}")
    for clock, value in sorted(latency.items()):
        reference = figures["reference"].get(clock)
        arrival = arrivals.get(f"clock_arrival_{clock}_{mode}_{corner_name}_ns")
        lines.append(f"  chip flops for {clock} ports: {show(value)}; sign-off reference "
                     + (f"{reference[1]:.1f} at {reference[0]}" if reference else "-")
                     + (f", report.json {arrival:.1f}" if arrival is not None else ""))
    for clock, sections in sorted(internal.items()):
        for edge, (low, high) in sorted(sections.items()):
            lines.append(f"  OpenSTA internal latency of {clock} {edge}: min column {low}"
                         + (f", max column {high}" if high is not None else ""))
    lines.append("")
    lines.append(f"{'group':18} {'setup':>8} {'block':>8} {'diff':>8}   {'hold':>8} {'block':>8} {'diff':>8}")
    for group, summary in sorted(groups.items()):
        setup, hold = summary["setup"], summary["hold"]
        if all(value is None for value in setup + hold):
            continue
        lines.append(f"{group:18} {show(setup[0])} {show(setup[1])} {show(setup[2])}   "
                     f"{show(hold[0])} {show(hold[1])} {show(hold[2])}")
    lines.append("")
    lines.append(f"ports or checks with no timed path, by reason: {len(untimed)}")
    reasons = {}
    for pin, check, reason in untimed:
        reasons.setdefault((reason, check), []).append(pin)
    for (reason, check), pins in sorted(reasons.items()):
        sample = " ".join(pins[:4]) + (" ..." if len(pins) > 4 else "")
        lines.append(f"  {len(pins):5} {check}: {reason}: {sample}")
    lines.append("")
    lines.append("differences shown but not judged")
    for limit, (count, worst) in sorted(exempt.items()):
        lines.append(f"  {count:5} checks, largest {worst:+.1f} ps: {limit}")
    lines.append("")
    lines.append(f"largest judged difference {largest[0]:+.1f} ps at {largest[1]}")
    # Name what is missing first, then the worst differences
    differences.sort(key=lambda entry: -abs(float(re.search(r"difference (\S+) ps", entry).group(1))))
    status = "FAIL" if failures or differences else "PASS"
    lines += [f"FAIL {name}: {failure}" for failure in failures]
    lines += [f"FAIL {name}: {difference}" for difference in differences[:10]]
    if len(differences) > 10:
        lines.append(f"FAIL {name}: {len(differences) - 10} more slack differences over "
                     f"{args.tolerance:g} ps, see {work / 'report.txt'}")
    lines.append(f"{status} {name}: {len(failures)} missing or unreadable, {len(differences)} over tolerance, "
                 f"{time.time() - started:.0f} s")
    (work / "report.txt").write_text("\n".join(lines + [f"FAIL {name}: {d}" for d in differences[10:]]) + "\n")
    print("\n".join(lines), flush=True)

    worst = {}
    for check in CHECKS:
        chip_values = [row[4] for row in rows if row[3] == check and row[4] is not None]
        block_values = [row[5] for row in rows if row[3] == check and row[5] is not None]
        worst[check] = (min(chip_values, default=None), min(block_values, default=None))
    return {"name": name, "status": status, "failures": len(failures) + len(differences), "worst": worst, "largest": largest,
            "latency": latency, "tree": tree, "reference": figures["reference"], "untimed": len(untimed)}


def main():
    args = parse_args()
    args.work = str(Path(args.work).absolute())
    started = time.time()
    Path(args.work).mkdir(parents=True, exist_ok=True)
    runs = [(mode, corner) for mode in args.mode for corner in args.corner]
    try:
        arrivals = read_arrivals(Path(args.signoff) / "report.json")
    except (OSError, ValueError) as error:
        print(f"FAIL view_check: cannot read report.json: {error}", flush=True)
        arrivals = None

    # Run the modes and corners side by side
    def guarded(run):
        try:
            return check_one(args, run[0], run[1], arrivals or {}, time.time())
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL {run[0]}_{run[1]}: {error}", flush=True)
            return {"name": f"{run[0]}_{run[1]}", "status": "FAIL", "failures": 1, "worst": {},
                    "largest": (math.nan, str(error)), "latency": {}, "tree": {}, "reference": {}, "untimed": 0}

    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        results = list(pool.map(guarded, runs))

    # Print the summary table
    def show(value):
        return "-" if value is None else f"{value:.1f}"

    lines = ["", f"{'run':14} {'setup':>8} {'block':>8} {'hold':>8} {'block':>8} {'largest diff':>13}  "
             f"{'chip latency':22} {'model clock tree path min/max rise':36} {'sign-off reference':24} status"]
    for result in results:
        worst = result["worst"]
        setup = worst.get("setup", (None, None))
        hold = worst.get("hold", (None, None))
        latency = " ".join(f"{clock} {show(value)}" for clock, value in sorted(result["latency"].items())
                           if clock != "tck_g0")
        tree = " ".join(f"{clock} {show(paths.get('min_rise'))}/{show(paths.get('max_rise'))}"
                        for clock, paths in sorted(result["tree"].items()))
        reference = " ".join(f"{clock} {value[1]:.1f}" for clock, value in sorted(result["reference"].items()))
        lines.append(f"{result['name']:14} {show(setup[0]):>8} {show(setup[1]):>8} {show(hold[0]):>8} "
                     f"{show(hold[1]):>8} {result['largest'][0]:+13.1f}  {latency:22} {tree:36} {reference:24} "
                     f"{result['status']} ({result['failures']})")
    failed = [result["name"] for result in results if result["status"] != "PASS"]
    if arrivals is None:
        failed.append("report.json")
    lines.append(f"view_check: {len(results)} runs in {time.time() - started:.0f} s, slacks in ps, "
                 f"tolerance {args.tolerance:g} ps, latency {args.latency}")
    lines.append(f"FAIL view_check: {' '.join(failed)}" if failed else "PASS view_check")
    (Path(args.work) / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
