#!/usr/bin/env python3
# Equivalence proofs of surviving tomb_check mutants

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
WORK = ROOT / "build" / "mutant_proof"
RTL = ROOT / "rtl" / "qcmp_tomb_check.sv"

# Each edit is made on one line of the RTL and keeps the line count, so
# source lines in traces match rtl/qcmp_tomb_check.sv. The expected text
# guards against an RTL change that moves the mutant.
MUTANTS = {
    "93": {
        "change": "received[9] stuck at 0 in '~received[9]', in the logic of write_end",
        "edits": {198: ("write_end <= beat_end & ~order_error & ~overflow & ~received[9];",
                        "~received[9]", "~1'b0")},
        "snapshot_tags": 0,
        "unequal_state": [],
        "example": False,
    },
    "105": {
        "change": "pending_last inverted in 'if (beat_seq) begin', in the logic of pending_last",
        "edits": {235: ("if (beat_seq) begin", None, None),
                  241: ("pending_last <= pin_last;", None, None),
                  242: ("end", "end", "end else begin pending_last <= ~pending_last; end")},
        "snapshot_tags": 1,
        "unequal_state": ["pending_last"],
        "example": False,
    },
    # The same mutant with tags returning at any cycle, to show that the
    # proof rests on the snapshot unit's fixed tag latency
    "105-free-tags": {
        "change": "as 105, with tag_stripe_valid a free input",
        "edits": {235: ("if (beat_seq) begin", None, None),
                  241: ("pending_last <= pin_last;", None, None),
                  242: ("end", "end", "end else begin pending_last <= ~pending_last; end")},
        "snapshot_tags": 0,
        "unequal_state": ["pending_last"],
        "example": True,
    },
    # Mutant 102 of the same draw, which test=random catches
    "caught-example": {
        "change": "overflow stuck at 1 in '~overflow', in the logic of build_start",
        "edits": {220: ("build_start <= entry_ok & ~order_error & ~overflow & pending_in_range;",
                        "~overflow", "~1'b1")},
        "snapshot_tags": 1,
        "unequal_state": [],
        "example": True,
    },
}

ENGINES = {"pdr": "abc pdr", "kind": "smtbmc z3 k-induction"}
SRAM_PINS = [("ce", 1), ("we", 1), ("addr", 8), ("wdata", 64)]


def log(text):
    print(f"mutant_proof: {text}", flush=True)


def make_mutant(spec, work):
    lines = RTL.read_text().splitlines(keepends=True)
    for number, (expected, old, new) in spec["edits"].items():
        line = lines[number - 1]
        if line.strip() != expected:
            sys.exit(f"mutant_proof: line {number} of {RTL.name} is no longer '{expected}'")
        if old is not None:
            lines[number - 1] = line.replace(old, new, 1)
    text = "".join(lines)
    text = text.replace("module qcmp_tomb_check #(", "module qcmp_tomb_check_mutant #(", 1)
    (work / "qcmp_tomb_check_mutant.sv").write_text(text)


# Cells of an RTLIL module as (first line, last line, type, name, connections,
# parameters), the first line taking in the attributes above the cell
def parse_cells(module_lines):
    cells = []
    attribute_start = None
    index = 0
    while index < len(module_lines):
        line = module_lines[index]
        if line.startswith("  attribute "):
            if attribute_start is None:
                attribute_start = index
        elif line.startswith("  cell "):
            _, cell_type, cell_name = line.split()
            start = attribute_start if attribute_start is not None else index
            connections = {}
            parameters = {}
            index += 1
            while module_lines[index] != "  end":
                words = module_lines[index].split(None, 2)
                if words[0] == "connect":
                    connections[words[1].lstrip("\\")] = words[2]
                elif words[0] == "parameter":
                    parameters[words[1].lstrip("\\")] = words[2]
                index += 1
            cells.append((start, index, cell_type, cell_name, connections, parameters))
            attribute_start = None
        else:
            attribute_start = None
        index += 1
    return cells


def mirror(name):
    if not name.startswith("\\original.") or "$" in name:
        sys.exit(f"mutant_proof: no mutant twin for {name}")
    return name.replace("\\original.", "\\mutant.")


def compare_cells(label, width, left, right, enable, flavour):
    return [
        f"  wire \\{label}.same",
        f"  cell $eq \\{label}.compare",
        "    parameter \\A_SIGNED 0",
        "    parameter \\B_SIGNED 0",
        f"    parameter \\A_WIDTH {width}",
        f"    parameter \\B_WIDTH {width}",
        "    parameter \\Y_WIDTH 1",
        f"    connect \\A {left}",
        f"    connect \\B {right}",
        f"    connect \\Y \\{label}.same",
        "  end",
    ] + check_cell(label, f"\\{label}.same", enable, flavour)


def check_cell(label, condition, enable, flavour):
    return [
        f"  cell ${flavour} \\{label}",
        f"    connect \\A {condition}",
        f"    connect \\EN {enable}",
        "  end",
    ]


def build_miter(spec, work):
    text = (work / "flat.il").read_text().splitlines()
    module_start = text.index("module \\tomb_check_miter")
    module_end = text.index("end", module_start)
    module = text[module_start:module_end]
    cells = parse_cells(module)
    added = ["  wire \\initial_cycle", "  cell $initstate \\initial_cycle_driver",
             "    connect \\Y \\initial_cycle", "  end"]
    removed = set()

    # Share SRAM read data between the copies
    # The SRAM pins of the two copies are asserted equal every cycle. While
    # that holds both memories see identical reads and writes, so one free
    # read value fed to both copies is exact for any memory contents.
    srams = {cell[3]: cell for cell in cells if cell[2] == "\\qcmp_sram_256x64"}
    if len(srams) != 20:
        sys.exit(f"mutant_proof: expected 20 SRAM instances, found {len(srams)}")
    for name, (start, end, _, _, pins, _) in sorted(srams.items()):
        if not name.startswith("\\original."):
            continue
        twin = srams[mirror(name)]
        memory = name.split(".")[-1]
        removed.update(range(start, end + 1))
        removed.update(range(twin[0], twin[1] + 1))
        added += ["  cell $anyseq \\" + memory + ".read_data",
                  "    parameter \\WIDTH 64",
                  f"    connect \\Y {pins['rdata']}",
                  "  end",
                  f"  connect {twin[4]['rdata']} {pins['rdata']}"]
        width = sum(bits for _, bits in SRAM_PINS)
        left = "{ " + " ".join(pins[pin] for pin, _ in SRAM_PINS) + " }"
        right = "{ " + " ".join(twin[4][pin] for pin, _ in SRAM_PINS) + " }"
        added += compare_cells(f"sram_pins.{memory}", width, left, right, "1'1", "assert")

    # Start both copies in one state, and assert that it stays one state
    # These register asserts are helper invariants for k-induction, proved
    # with the rest. A register that the mutant may change between reads
    # (pending_last of 105) is only started equal.
    flops = {cell[4]["Q"]: cell for cell in cells if cell[2] in ("$dff", "$dffe")}
    paired = 0
    for q, (_, _, _, _, _, parameters) in sorted(flops.items()):
        if not q.startswith("\\original."):
            continue
        twin = mirror(q)
        if twin not in flops:
            sys.exit(f"mutant_proof: no mutant twin for {q}")
        register = q[len("\\original."):].replace(" ", "")
        label = f"state.{register}"
        width = int(parameters["WIDTH"])
        added += compare_cells(label, width, q, twin, "\\initial_cycle", "assume")
        if register.split("[")[0] not in spec["unequal_state"]:
            added += check_cell(label + ".held", f"\\{label}.same", "1'1", "assert")
        paired += 1
    log(f"{len(srams) // 2} SRAM pairs shared, {paired} register pairs started equal")

    module = [line for index, line in enumerate(module) if index not in removed] + added
    text[module_start:module_end] = module
    (work / "miter.il").write_text("\n".join(text) + "\n")


def read_status(directory):
    status_file = directory / "status"
    if not status_file.exists():
        return "ERROR"
    words = status_file.read_text().split()
    return words[0] if words else "ERROR"


def failed_checks(directory):
    lines = (directory / "logfile.txt").read_text().splitlines()
    text = "\n".join(line for line in lines if "induction" not in line)
    names = sorted(set(re.findall(r"Assert failed in tomb_check_miter: (\S+)", text)))
    steps = re.findall(r"failed assertion .* step (\d+)", text)
    return names, steps[0] if steps else "?"


def run_engine(task, work, limit):
    start = time.monotonic()
    command = ["sby", "-f", "-j", "1", "miter.sby", task]
    with subprocess.Popen(command, cwd=work, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                          start_new_session=True) as engine:
        try:
            engine.wait(timeout=limit + 120)
        except subprocess.TimeoutExpired:
            os.killpg(engine.pid, signal.SIGKILL)
            engine.wait()
    seconds = time.monotonic() - start
    directory = work / f"miter_{task}"
    status = read_status(directory)
    detail = ""
    if status == "FAIL":
        checks, step = failed_checks(directory)
        traces = sorted(directory.glob("engine_0/*.vcd"))
        detail = f"at step {step}: {', '.join(checks) or 'see logfile.txt'}"
        if traces:
            detail += f", trace {traces[0].relative_to(ROOT)}"

        # A broken helper alone says nothing about the outputs
        if not any(check.startswith(("output_", "sram_pins.")) for check in checks):
            status = "UNDECIDED"
            detail = "only helper checks fail " + detail
    elif status != "PASS":
        status = "UNDECIDED" if status in ("UNKNOWN", "TIMEOUT") else "ERROR"
    return status, seconds, detail


def main():
    parser = argparse.ArgumentParser(description="Prove surviving tomb_check mutants equivalent")
    parser.add_argument("--mutant", choices=list(MUTANTS) + ["survivors"], default="survivors",
                        help="survivors runs 93 and 105; the others must fail")
    parser.add_argument("--engine", choices=list(ENGINES) + ["all"], default="kind")
    arguments = parser.parse_args()

    names = ["93", "105"] if arguments.mutant == "survivors" else [arguments.mutant]
    tasks = list(ENGINES) if arguments.engine == "all" else [arguments.engine]
    for tool in ("yosys", "sby", "yosys-abc", "z3"):
        if shutil.which(tool) is None:
            sys.exit(f"mutant_proof: {tool} not found")
    limit = int(re.search(r"timeout (\d+)", (HERE / "miter.sby").read_text()).group(1))

    verdicts = []
    for name in names:
        spec = MUTANTS[name]
        work = WORK / name
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        log(f"mutant {name}: {spec['change']}")

        # Build the flat miter
        make_mutant(spec, work)
        environment = dict(os.environ, MUTANT_WORK=str(work), SNAPSHOT_TAGS=str(spec["snapshot_tags"]))
        with open(work / "prepare.log", "w") as prepare_log:
            prepared = subprocess.run(["yosys", "-c", str(HERE / "prepare.tcl")], cwd=ROOT,
                                      env=environment, stdout=prepare_log, stderr=subprocess.STDOUT)
        if prepared.returncode != 0:
            log(f"mutant {name}: yosys failed, see {(work / 'prepare.log').relative_to(ROOT)}")
            verdicts.append((name, "ERROR"))
            continue
        build_miter(spec, work)
        shutil.copy(HERE / "miter.sby", work / "miter.sby")

        # Run each engine
        results = []
        for task in tasks:
            log(f"mutant {name}: {ENGINES[task]} started, limit {limit} s")
            status, seconds, detail = run_engine(task, work, limit)
            log(f"mutant {name}: {ENGINES[task]} {status} in {seconds:.0f} s {detail}".rstrip())
            results.append(status)
        if "FAIL" in results:
            verdict = "ERROR" if "PASS" in results else "FAIL"
        elif "PASS" in results:
            verdict = "PASS"
        else:
            verdict = "ERROR" if "ERROR" in results else "UNDECIDED"
        if spec["example"]:
            log(f"mutant {name}: {verdict}, where FAIL is the right answer")
        else:
            log(f"mutant {name}: {verdict}")
        verdicts.append((name, verdict))

    # Summarize
    for name, verdict in verdicts:
        log(f"result {name}: {verdict}")
    if all(verdict == "PASS" for _, verdict in verdicts):
        log("PASS")
        return 0
    log("FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
