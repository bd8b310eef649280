# Chip wrapper of the qcmp views

import re
from pathlib import Path

FLOP = "DFFHQNx1_ASAP7_75t_R"
DRIVER = "BUFx2_ASAP7_75t_R"
LIBRARY_DIR = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
CORNER_LIBRARIES = {
    "slow": ["asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"],
    "typ": ["asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib", "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz"],
    "fast": ["asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib", "asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz"],
}
CORNER_NAMES = {"slow": "SS", "typ": "TT", "fast": "FF"}
PERIODS = {"clk": 937.5, "reg_clk": 10000.0, "test_clk": 8000.0}
SETUP_UNCERTAINTY = 28.0
HOLD_UNCERTAINTY = 10.0
OUTPUT_LOAD = 4.0

CORE_INPUTS = r"run\d+_data\[\d+\]|run\d+_valid|run\d+_last|tomb_data\[\d+\]|tomb_valid|tomb_last|out_ready"
CORE_OUTPUTS = r"run\d+_ready|tomb_ready|out_data\[\d+\]|out_valid|out_last"
REGISTER_INPUTS = r"reg_req|reg_we|reg_addr\[\d+\]|reg_wdata\[\d+\]"
REGISTER_OUTPUTS = r"reg_ack|reg_rdata\[\d+\]"
CLOCKS = {"clk", "reg_clk", "test_clk"}


def port_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    if re.fullmatch(r"(run\d+|tomb|out)_(valid|last)", base):
        return re.sub(r"_(valid|last)$", "_valid/last", base)
    if re.fullmatch(r"reg_(req|we|addr|wdata)", base):
        return "reg_in"
    if re.fullmatch(r"reg_(ack|rdata)", base):
        return "reg_out"
    return base


def split_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def flat(name):
    return re.sub(r"\[(\d+)\]", r"_\1", name)


# Read the views

def read_pin_list(path):
    names = []
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            names.append(line.split()[0])
    return names


def read_lef_pins(path, macro="qcmp"):
    pins = {}
    inside = False
    current = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and words[1] == macro:
            inside = True
        elif inside and words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
        elif inside and words[0] == "PIN":
            current = words[1]
            pins[current] = {"direction": None, "use": None}
        elif inside and current and words[0] == "DIRECTION":
            pins[current]["direction"] = words[1].lower()
        elif inside and current and words[0] == "USE":
            pins[current]["use"] = words[1].lower()
    if not pins:
        raise ValueError(f"no MACRO {macro} pins in {path}")
    return pins


def read_model(path):
    """Pins of a Liberty model: direction, timing groups and clock tree path values."""
    pins = {}
    current = None
    bus_direction = None
    group = None
    depth = 0
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        if group is None and re.match(r'bus\("([^"]+)"\)\s*\{', text):
            current = None
            bus_direction = "pending"
            continue
        if bus_direction == "pending" and text.startswith("direction"):
            bus_direction = text.split(":")[1].strip(" ;")
            continue
        match = re.match(r'pin\("([^"]+)"\)\s*\{', text)
        if match and group is None:
            current = match.group(1)
            inherited = bus_direction if "[" in current and bus_direction != "pending" else None
            pins[current] = {"direction": inherited, "clock": False, "timing": []}
            continue
        if current is None:
            continue
        if group is None:
            if text.startswith("direction"):
                pins[current]["direction"] = text.split(":")[1].strip(" ;")
            elif text.startswith("clock") and "true" in text:
                pins[current]["clock"] = True
            elif text == "timing() {":
                group = {"related_pin": None, "timing_type": None, "values": {}}
                depth = 1
            continue
        match = re.match(r'(related_pin|timing_type)\s*:\s*"?([^";]+)"?;', text)
        if match:
            group[match.group(1)] = match.group(2)
        match = re.match(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\(scalar\)", text)
        if match:
            group["scalar"] = match.group(1)
        match = re.match(r'values\("([-\d.eE+]+)"\);', text)
        if match and group.get("scalar"):
            group["values"][group.pop("scalar")] = float(match.group(1))
        depth += text.count("{") - text.count("}")
        if depth == 0:
            pins[current]["timing"].append(group)
            group = None
    if not pins:
        raise ValueError(f"no pins in {path}")
    return pins


def clock_tree_paths(model):
    """{clock pin: {min_rise, min_fall, max_rise, max_fall}} from the clock tree path groups."""
    found = {}
    for name, pin in model.items():
        for group in pin["timing"]:
            kind = group["timing_type"]
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                side = kind[:3]
                for key, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if key in group["values"]:
                        found.setdefault(name, {})[f"{side}_{edge}"] = group["values"][key]
    return found


def drop_timing_groups(source, target, pin, kinds):
    """Copy a model without the timing groups of one pin whose timing_type is in kinds."""
    lines = Path(source).read_text().splitlines(keepends=True)
    kept = []
    current = None
    group = []
    depth = 0
    dropped = 0
    for line in lines:
        text = line.strip()
        if depth == 0:
            match = re.match(r'pin\("([^"]+)"\)\s*\{', text)
            if match:
                current = match.group(1)
            if text == "timing() {":
                group = [line]
                depth = 1
                continue
            kept.append(line)
            continue
        group.append(line)
        depth += text.count("{") - text.count("}")
        if depth == 0:
            kind = next((re.search(r"timing_type\s*:\s*(\w+)", entry).group(1)
                         for entry in group if "timing_type" in entry), None)
            if current == pin and kind in kinds:
                dropped += 1
            else:
                kept.extend(group)
    if not dropped:
        raise ValueError(f"no {'/'.join(kinds)} groups on pin {pin} in {source}")
    Path(target).write_text("".join(kept))
    return dropped


# Mode settings of the block SDCs

def classify(mode, names):
    """Per block pin: role, chip clock, budgets, checks the mode times, or the reason it does not."""
    ports = {}
    for name in names:
        entry = {"name": name, "group": port_group(name), "role": "data", "clock": None,
                 "reference": None, "max": None, "min": 0.0, "setup": True, "hold": True,
                 "reason": ""}
        core_in = re.fullmatch(CORE_INPUTS, name)
        core_out = re.fullmatch(CORE_OUTPUTS, name)
        register_in = re.fullmatch(REGISTER_INPUTS, name)
        register_out = re.fullmatch(REGISTER_OUTPUTS, name)
        scan_in = name.startswith("scan_in[")
        scan_out = name.startswith("scan_out[")
        if mode == "func":
            if name in ("clk", "reg_clk"):
                entry.update(role="clock", setup=False, hold=False, reason="clock pin")
            elif name == "test_clk":
                entry.update(role="idle", setup=False, hold=False,
                             reason="no clock in func, test_mode 0 deselects it")
            elif name in ("test_mode", "scan_en"):
                entry.update(role="case", value=0, setup=False, hold=False,
                             reason="held at 0 by case analysis")
            elif core_in or core_out:
                entry.update(clock="clk", reference="clk", max=375.0 if core_in else 420.0)
            elif register_in or register_out:
                entry.update(clock="reg_clk", reference="reg_clk", max=5000.0)
            elif name in ("rst_n", "reg_rst_n"):
                clock = "clk" if name == "rst_n" else "reg_clk"
                entry.update(clock=clock, reference=clock, max=0.0, hold=False,
                             reason="hold cut, asynchronous into a synchronizer")
            elif scan_in or scan_out:
                entry.update(clock="clk", reference="clk", max=0.0, setup=False, hold=False,
                             cut=True, reason="cut in func, scan port")
        else:
            if name == "test_clk":
                entry.update(role="clock", setup=False, hold=False, reason="clock pin")
            elif name in ("clk", "reg_clk"):
                entry.update(role="idle", setup=False, hold=False,
                             reason=f"no clock in {mode}, test_mode 1 deselects it")
            elif name == "test_mode" or (name == "scan_en" and mode == "shift"):
                entry.update(role="case", value=1, setup=False, hold=False,
                             reason="held at 1 by case analysis")
            else:
                register = bool(register_in or register_out or name == "reg_rst_n")
                entry.update(clock="test_clk", reference="test_clk" if register else "tck_g0",
                             max=4000.0)
                output = bool(core_out or register_out or scan_out)
                if mode == "shift" and not output and not scan_in:
                    entry.update(setup=False, hold=False,
                                 reason="cut in shift, reaches only scan flop D pins")
        ports[name] = entry
    return ports


# Chip netlist, constraints and annotation

def write_chip(work, mode, names, directions, ports, latency):
    work = Path(work)
    buses = {}
    for name in names:
        base, bit = split_bit(name)
        if bit is not None:
            buses.setdefault(base, []).append(bit)
    case_ports = [name for name in names if ports[name]["role"] == "case"]
    clock_ports = ["clk", "reg_clk", "test_clk"]

    # Write the netlist
    lines = ["module qcmp_chip (" + ", ".join(clock_ports + case_ports) + ");"]
    lines.append("  input " + ", ".join(clock_ports + case_ports) + ";")
    declared = set()
    for name in names:
        base, bit = split_bit(name)
        if base in declared or name in clock_ports or name in case_ports:
            continue
        declared.add(base)
        if bit is None:
            lines.append(f"  wire {base};")
        else:
            lines.append(f"  wire [{max(buses[base])}:{min(buses[base])}] {base};")
    for name in names:
        entry = ports[name]
        if entry["role"] != "data":
            continue
        clock = entry["clock"]
        if directions[name] == "input":
            lines.append(f"  wire launch_{flat(name)}_q;")
            lines.append(f"  {FLOP} launch_{flat(name)} (.CLK({clock}), .D(), .QN(launch_{flat(name)}_q));")
            lines.append(f"  {DRIVER} drive_{flat(name)} (.A(launch_{flat(name)}_q), .Y({name}));")
        else:
            lines.append(f"  {FLOP} capture_{flat(name)} (.CLK({clock}), .D({name}), .QN());")
    connections = []
    for name in names:
        base, bit = split_bit(name)
        if bit is None:
            connections.append(f".{base}({base})")
        elif f".{base}({base})" not in connections:
            connections.append(f".{base}({base})")
    lines.append("  qcmp u_qcmp (" + ", ".join(connections) + ");")
    lines.append("endmodule")
    (work / "chip.v").write_text("\n".join(lines) + "\n")

    # Write the chip constraints
    sdc = []
    clocks = ["clk", "reg_clk"] if mode == "func" else ["test_clk"]
    for clock in clocks:
        sdc.append(f"create_clock -name {clock} -period {PERIODS[clock]} [get_ports {clock}]")
    sdc.append("set_propagated_clock [all_clocks]")
    sdc.append(f"set_clock_uncertainty -setup {SETUP_UNCERTAINTY} [all_clocks]")
    sdc.append(f"set_clock_uncertainty -hold {HOLD_UNCERTAINTY} [all_clocks]")

    # Derate the block and the chip clock wires as the block's sign-off does
    # The model carries no derate of its own. The chip flops' arcs stand for
    # the port budgets and stay exact.
    sdc.append("set_timing_derate -cell_delay -early 0.95 [get_cells u_qcmp]")
    sdc.append("set_timing_derate -cell_delay -late 1.05 [get_cells u_qcmp]")
    sdc.append("set_timing_derate -net_delay -early 0.95")
    sdc.append("set_timing_derate -net_delay -late 1.05")
    for name in case_ports:
        sdc.append(f"set_case_analysis {ports[name]['value']} [get_ports {name}]")
    for name in names:
        entry = ports[name]
        if entry["role"] != "data":
            continue
        if entry.get("cut"):
            if directions[name] == "input":
                sdc.append(f"set_false_path -from [get_pins launch_{flat(name)}/CLK]")
            else:
                sdc.append(f"set_false_path -to [get_pins capture_{flat(name)}/D]")
        elif entry["setup"] and not entry["hold"]:
            sdc.append(f"set_false_path -hold -from [get_pins launch_{flat(name)}/CLK]")
    outputs = [name for name in names if ports[name]["role"] == "data" and directions[name] == "output"]
    sdc.append(f"set_load -subtract_pin_load {OUTPUT_LOAD} [get_nets {{{' '.join(outputs)}}}]")
    (work / "chip.sdc").write_text("\n".join(sdc) + "\n")

    # Write the annotation
    def triple(low, high=None):
        high = low if high is None else high
        return f"({low:.3f}:{high:.3f}:{high:.3f})"

    sdf = ['(DELAYFILE', '(SDFVERSION "3.0")', '(DESIGN "qcmp_chip")', '(TIMESCALE 1ps)',
           '(CELL (CELLTYPE "qcmp_chip") (INSTANCE)', ' (DELAY (ABSOLUTE']
    for clock in clock_ports:
        sdf.append(f"  (INTERCONNECT {clock} u_qcmp/{clock} {triple(0)} {triple(0)})")
    for name in names:
        entry = ports[name]
        if entry["role"] != "data":
            continue
        delay = latency[entry["reference"]]
        if directions[name] == "input":
            flop = f"launch_{flat(name)}"
            sdf.append(f"  (INTERCONNECT {entry['clock']} {flop}/CLK {triple(delay)} {triple(delay)})")
            sdf.append(f"  (INTERCONNECT {flop}/QN drive_{flat(name)}/A {triple(0)} {triple(0)})")
            sdf.append(f"  (INTERCONNECT drive_{flat(name)}/Y u_qcmp/{name} {triple(0)} {triple(0)})")
        else:
            flop = f"capture_{flat(name)}"
            sdf.append(f"  (INTERCONNECT {entry['clock']} {flop}/CLK {triple(delay)} {triple(delay)})")
            sdf.append(f"  (INTERCONNECT u_qcmp/{name} {flop}/D {triple(0)} {triple(0)})")
    sdf.append(" ))")
    sdf.append(")")
    for name in names:
        entry = ports[name]
        if entry["role"] != "data":
            continue
        budget = triple(entry["min"], entry["max"])
        if directions[name] == "input":
            sdf.append(f'(CELL (CELLTYPE "{FLOP}") (INSTANCE launch_{flat(name)})')
            sdf.append(f" (DELAY (ABSOLUTE (IOPATH (posedge CLK) QN {budget} {budget}))))")
        else:
            sdf.append(f'(CELL (CELLTYPE "{FLOP}") (INSTANCE capture_{flat(name)})')
            sdf.append(f" (TIMINGCHECK (SETUP D (posedge CLK) {triple(entry['max'])})"
                       f" (HOLD D (posedge CLK) {triple(entry['min'])})))")
    sdf.append(")")
    (work / "chip.sdf").write_text("\n".join(sdf) + "\n")

    # Write the port table
    rows = ["port\tdirection\tgroup\tendpoint\tsetup\thold\treason"]
    for name in names:
        entry = ports[name]
        if entry["role"] == "data":
            endpoint = f"u_qcmp/{name}" if directions[name] == "input" else f"capture_{flat(name)}/D"
        else:
            endpoint = "-"
        rows.append("\t".join([name, directions[name], entry["group"], endpoint,
                               str(int(entry["setup"])), str(int(entry["hold"])),
                               entry["reason"] or "-"]))
    (work / "ports.tsv").write_text("\n".join(rows) + "\n")
