#!/usr/bin/env python3
# Power groups, register file port use and hold buffer causes of both levels, from sign-off's
# results and the sessions of run.sh

import argparse
import collections
import json
import re
import statistics
import sys
import textwrap
import tomllib
from pathlib import Path

LEVELS = ("rate_partition", "eru")
STAGES = ("7_cts_tree", "7_cts", "8_global_route", "9_route", "9_eco")
REGISTER_FILE = "fakeregfile_128x64"
PARTITION = "rate_partition"
COPIES = 8
SUM_TOLERANCE_MW = 0.0005
RERUN_TOLERANCE_W = 1e-12
CLOCK_PIN_TOLERANCE = 1e-6

RESIZER_BUFFER = re.compile(r"(place|wire|rebuffer|load_slew|max_length|split|clone|input|output)\d+")
HOLD_NAME = re.compile(r"hold\d+")
HOLD_MASTER = re.compile(r"HB[1-4]xp67_ASAP7_75t_(R|L|SL)")
CLOCK_GATE = re.compile(r"ICGx")
KIND = re.compile(r"u_slice_(\d)\.u_(meter_a|meter_b|demand)\.u_macro")
LINK_PIN = re.compile(r"link_(valid|dest|length|qdepth)\[")

GROUPS = (
    ("clock_pins", "register-file clock pins"),
    ("register_file_other", "register-file other pins and leakage"),
    ("register_file_load", "register files' peak-load addition"),
    ("clock_tree", "clock tree"),
    ("registers", "registers"),
    ("combinational", "combinational logic"),
    ("hold", "hold buffers"),
    ("repair", "repair and port buffers"),
    ("leakage", "leakage of standard cells"),
    ("physical", "fill, decap and tap cells"),
)

CAUSES = (
    ("scan", "scan Q to SI"),
    ("register_file", "register-file paths"),
    ("partition_pins", "partition pins"),
    ("link_inputs", "link inputs"),
    ("unit_ports", "unit ports"),
    ("other", "other"),
)


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def need(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing or empty file {path}")
    return path


def read_tsv(path, header, numbers=()):
    lines = need(path).read_text().split("\n")
    if lines[-1] != "":
        fail(f"{path}: the last line is cut off")
    if lines[0].split("\t") != list(header):
        fail(f"{path}: unexpected header {lines[0]!r}")
    rows = []
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: unparsed line {line[:120]!r}")
        row = dict(zip(header, fields))
        for column in numbers:
            try:
                row[column] = float(row[column])
            except ValueError:
                fail(f"{path}:{number}: {column} is not a number: {row[column]!r}")
        rows.append(row)
    return rows


def read_instances(path):
    header = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
    rows = read_tsv(path, header, header[2:])
    table = {}
    for row in rows:
        parts = row["internal_w"] + row["switching_w"] + row["leakage_w"]
        # In sign-off's rows the total and the sum of the parts differ by up to 5e-8 of the value.
        if abs(parts - row["total_w"]) > 1e-6 * max(abs(row["total_w"]), 1e-15):
            fail(f"{path}: {row['instance']} has a total that is not the sum of its parts")
        table[row["instance"]] = row
    if len(table) != len(rows):
        fail(f"{path}: an instance appears twice")
    return table


def read_activity(path):
    setter = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    trailer = [
        "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
        "[get_ports *] sta::set_power_input_port_activity] {",
        "    foreach object $objects {",
        "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
        "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
        "    }",
        "}",
    ]
    lines = need(path).read_text().split("\n")
    if lines[-1] == "":
        lines.pop()
    if lines[-len(trailer):] != trailer:
        fail(f"{path}: the file does not end in the block that applies the activity")
    activity = {}
    for number, line in enumerate(lines[:-len(trailer)], 1):
        match = setter.fullmatch(line)
        if not match:
            fail(f"{path}:{number}: unparsed line {line[:120]!r}")
        try:
            activity[re.sub(r"\\(.)", r"\1", match[1])] = (float(match[2]), float(match[3]))
        except ValueError:
            fail(f"{path}:{number}: unparsed line {line[:120]!r}")
    return activity


# energy of each edge on a clock pin of the register file's view, in J
def clock_pin_energy(path, pin):
    text = need(path).read_text()
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) or not re.search(r'voltage_unit\s*:\s*"1V"', text):
        fail(f"{path}: expected capacitance in pF and voltage in V, so that energy is in pJ")
    start = re.search(r"pin\s*\(\s*%s\s*\)\s*\{" % pin, text)
    if not start:
        fail(f"{path}: no pin({pin})")
    depth, end = 0, start.end() - 1
    for end in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    block = text[start.end():end]
    energies = {}
    for edge in ("rise_power", "fall_power"):
        tables = re.findall(edge + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]*)\"", block)
        if len(tables) != 1:
            fail(f"{path}: pin({pin}) has {len(tables)} {edge} tables, expected one")
        values = {float(value) for value in tables[0].split(",")}
        # One value across the slew index means that the energy does not depend on the slew.
        if len(values) != 1:
            fail(f"{path}: pin({pin}) {edge} depends on the slew ({sorted(values)})")
        energies[edge] = values.pop() * 1e-12
    return energies


def rsz_hold_count(path):
    counts = [int(count) for count in re.findall(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers", need(path).read_text())]
    return sum(counts) if counts else None


def eco_new_cells(path):
    text = need(path).read_text()
    if "nothing to fix" in text:
        return {}
    block = re.search(r"^new cells:\n((?:  \S+ +\d+\n)*)", text, re.M)
    if not block:
        fail(f"{path}: neither 'nothing to fix' nor a list of new cells")
    return {master: int(count) for master, count in re.findall(r"^  (\S+) +(\d+)$", block[1], re.M)}


class Netlist:
    def __init__(self, folder):
        self.masters = {row["master"]: row for row in read_tsv(
            folder / "masters.tsv", ("master", "liberty", "buffer", "inverter", "clock_pins", "area_um2"), ("area_um2",))}
        for row in self.masters.values():
            row["clock_pins"] = set(filter(None, row["clock_pins"].split(",")))
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pins = collections.defaultdict(list)
        for row in read_tsv(folder / "pins.tsv", ("net", "instance", "pin", "direction")):
            term = (row["instance"], row["pin"])
            # a port drives its net when it is an input of the level
            drives = (row["direction"] == "INPUT") if row["instance"] == "" else (row["direction"] == "OUTPUT")
            if row["instance"]:
                self.pins[row["instance"]].append((row["pin"], row["direction"], row["net"]))
            if drives:
                if row["net"] in self.driver:
                    fail(f"net {row['net']} has two drivers")
                self.driver[row["net"]] = term
            else:
                self.loads[row["net"]].append(term)
        self.master_of = {}

    def master(self, instance):
        return self.masters[self.master_of[instance]]

    def is_buffer(self, instance):
        return bool(instance) and self.master(instance)["buffer"] == "1"

    def is_inverter(self, instance):
        return bool(instance) and self.master(instance)["inverter"] == "1"

    def inputs(self, instance):
        return [net for pin, direction, net in self.pins[instance] if direction == "INPUT"]

    def outputs(self, instance):
        return [net for pin, direction, net in self.pins[instance] if direction == "OUTPUT"]

    def kind(self, term):
        instance, pin = term
        if not instance:
            return "port"
        name = self.master_of[instance]
        if name == REGISTER_FILE:
            return "register_file"
        if name == PARTITION:
            return "partition"
        if CLOCK_GATE.match(name):
            return "clock_gate"
        if self.masters[name]["clock_pins"]:
            return "register"
        return "logic"

    # Each clock pin is walked back through buffers and inverters to a port, a clock gate or
    # another driver, and a clock gate's pins take the root of its own clock pin.
    def clock_tree(self):
        tree, root_of, gated, reached = set(), {}, {}, []
        for instance, pins in self.pins.items():
            clock_pins = self.master(instance)["clock_pins"]
            for pin, direction, net in pins:
                if pin not in clock_pins:
                    continue
                if self.kind((instance, pin)) == "clock_gate":
                    gated[instance] = net
                path = []
                while net not in root_of:
                    path.append(net)
                    source = self.driver.get(net)
                    if source is None:
                        root_of[net] = "(undriven)"
                    elif not source[0]:
                        root_of[net] = "port " + source[1]
                    elif self.is_buffer(source[0]) or self.is_inverter(source[0]):
                        tree.add(source[0])
                        net = self.inputs(source[0])[0]
                    elif self.kind(source) == "clock_gate":
                        tree.add(source[0])
                        root_of[net] = ("gate", source[0])
                    else:
                        root_of[net] = f"{self.master_of[source[0]]} {source[0]}/{source[1]}"
                for step in path:
                    root_of[step] = root_of[net]
                reached.append(root_of[net])
        roots = collections.Counter()
        for root in reached:
            while isinstance(root, tuple):
                root = root_of[gated[root[1]]]
            roots[root] += 1
        # dummy loads of the tree builder hang on clock nets and drive nothing that clocks
        for net in list(root_of):
            for cell, pin in self.loads[net]:
                if cell and (self.is_buffer(cell) or self.is_inverter(cell)):
                    tree.add(cell)
        return tree, roots

    def back(self, cell):
        net, length = self.inputs(cell)[0], 1
        while True:
            source = self.driver.get(net)
            if source is None:
                return ("", "(undriven)"), length
            if self.is_buffer(source[0]):
                net, length = self.inputs(source[0])[0], length + 1
                continue
            return source, length

    def forward(self, cell):
        loads, stack, seen = [], list(self.outputs(cell)), set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for term in self.loads[net]:
                if self.is_buffer(term[0]):
                    stack.extend(self.outputs(term[0]))
                else:
                    loads.append(term)
        return loads

    # the registers, register files, partitions and ports that a load pin reaches through logic
    def endpoints(self, term, limit=5000):
        ends, stack, seen = set(), [term], set()
        while stack:
            term = stack.pop()
            if self.kind(term) != "logic":
                ends.add(term)
                continue
            for net in self.outputs(term[0]):
                if net not in seen:
                    seen.add(net)
                    stack.extend(self.loads[net])
            if len(seen) > limit:
                fail(f"the fan-out of {term} through logic passes {limit} nets")
        return ends


def classify_hold(netlist, level, cell):
    source, length = netlist.back(cell)
    loads = netlist.forward(cell)
    ends = set()
    for term in loads:
        ends |= netlist.endpoints(term)
    source_kind = netlist.kind(source)
    end_kinds = {netlist.kind(end) for end in ends}
    scan_source = source_kind == "register" or (source_kind == "partition" and source[1].startswith("scan_out"))
    scan_ends = all((netlist.kind(end) == "register" and end[1] == "SI")
                    or (netlist.kind(end) == "partition" and end[1].startswith("scan_in")) for end in ends)
    if scan_source and ends and scan_ends:
        cause = "scan"
    elif source_kind == "register_file" or "register_file" in end_kinds:
        cause = "register_file"
    elif level == "eru" and any(netlist.kind(end) == "partition" and LINK_PIN.match(end[1]) for end in ends):
        cause = "link_inputs"
    elif source_kind == "port" or "port" in end_kinds:
        cause = "partition_pins" if level == PARTITION else "unit_ports"
    else:
        cause = "other"
    end_pins = sorted({netlist.kind(end) + ":" + re.sub(r"\[\d+\]$", "", end[1]) for end in ends})
    also_si = cause != "scan" and any(netlist.kind(end) == "register" and end[1] == "SI" for end in ends)
    return {"cause": cause, "source": f"{source[0]}/{source[1]}" if source[0] else f"port {source[1]}",
            "source_kind": source_kind, "chain": length, "ends": len(ends), "end_pins": ",".join(end_pins),
            "also_si": also_si}


def signoff_clock_group(path):
    return {name for name in re.findall(r"^GROUP clock (\S+)$", need(path).read_text(), re.M)}


def mw(watts):
    return watts * 1e3


def level_baseline(build, out, level, partition_mw, energy):
    signoff = build / "signoff" / level
    session = out / level / "session"
    report = json.loads(need(signoff / "report.json").read_text())
    figures = report["figures"]
    if report["checks"]["power"]["status"] != "pass":
        fail(f"{signoff / 'report.json'}: the power check did not pass")

    # sign-off's rows, and the session's run of the same
    rows = read_instances(signoff / "power" / "instances.tsv")
    rerun = read_instances(session / "instances.tsv")
    if rows.keys() != rerun.keys():
        missing = sorted(rerun.keys() - rows.keys())[:3]
        fail(f"{signoff / 'power' / 'instances.tsv'} has {len(rows)} instances and the layout {len(rerun)}"
             + (f"; missing {', '.join(missing)}" if missing else ""))
    for name, row in rows.items():
        for part in ("internal_w", "switching_w", "leakage_w"):
            if abs(row[part] - rerun[name][part]) > RERUN_TOLERANCE_W:
                fail(f"the session's {part} of {name} is {rerun[name][part]:.6g} W, sign-off's {row[part]:.6g} W")
        if row["cell"] != rerun[name]["cell"]:
            fail(f"{name} is a {row['cell']} in sign-off's rows and a {rerun[name]['cell']} in the layout")

    netlist = Netlist(session)
    netlist.master_of = {name: row["cell"] for name, row in rows.items()}
    unknown = sorted(set(netlist.master_of.values()) - netlist.masters.keys())
    if unknown:
        fail(f"masters without Liberty facts: {', '.join(unknown[:5])}")

    stage_cells = {}
    for stage in STAGES:
        stage_cells[stage] = {row["instance"] for row in read_tsv(out / level / "stages" / f"{stage}.tsv", ("instance", "master"))}

    def first_stage(name):
        for stage in STAGES:
            if name in stage_cells[stage]:
                return stage
        return "final"

    eco_new = {name for name in rows if name in stage_cells["9_eco"] and name not in stage_cells["9_route"]}
    hold = {name for name, row in rows.items()
            if HOLD_MASTER.fullmatch(row["cell"]) or HOLD_NAME.fullmatch(name)
            or (name in eco_new and netlist.is_buffer(name))}
    tree, roots = netlist.clock_tree()
    if hold & tree:
        fail(f"hold buffers in the clock tree: {', '.join(sorted(hold & tree)[:3])}")
    clock_pins = {}
    for row in read_tsv(session / "macro_clock_pins.tsv", ("instance", "internal_w", "internal_still_clocks_w"),
                        ("internal_w", "internal_still_clocks_w")):
        clock_pins[row["instance"]] = row["internal_w"] - row["internal_still_clocks_w"]

    # one group for each instance, and its watts
    groups = {key: {"cells": 0, "watts": 0.0, "leakage_w": 0.0} for key, _ in GROUPS}
    group_of = {}
    for name, row in rows.items():
        master = netlist.master(name)
        cell = row["cell"]
        if cell == REGISTER_FILE:
            if name not in clock_pins:
                fail(f"the session measured no clock pins of {name}")
            groups["clock_pins"]["watts"] += clock_pins[name]
            groups["register_file_other"]["watts"] += row["total_w"] - clock_pins[name]
            groups["clock_pins"]["cells"] += 1
            groups["register_file_other"]["cells"] += 1
            group_of[name] = "register_file"
            continue
        if cell == PARTITION:
            if row["total_w"] != 0:
                fail(f"{name}: a partition's own row is {row['total_w']} W, where sign-off gives 0")
            group_of[name] = "partition"
            continue
        if master["liberty"] == "0":
            if row["total_w"] != 0:
                fail(f"{name}: {cell} has no Liberty cell but {row['total_w']} W")
            key = "physical"
        elif name in tree:
            key = "clock_tree"
        elif name in hold:
            key = "hold"
        elif master["clock_pins"] and not CLOCK_GATE.match(cell):
            key = "registers"
        elif master["buffer"] == "1" and RESIZER_BUFFER.fullmatch(name):
            key = "repair"
        else:
            key = "combinational"
        group_of[name] = key
        groups[key]["cells"] += 1
        groups[key]["watts"] += row["internal_w"] + row["switching_w"]
        groups[key]["leakage_w"] += row["leakage_w"]
        groups["leakage"]["watts"] += row["leakage_w"]
    groups["leakage"]["cells"] = sum(1 for name, row in rows.items()
                                     if group_of[name] not in ("register_file", "partition", "physical"))
    for cell, addition_mw in macro_additions(level).items():
        copies = sum(1 for row in rows.values() if row["cell"] == cell)
        groups["register_file_load"]["cells"] += copies
        groups["register_file_load"]["watts"] += copies * addition_mw / 1000.0

    # sign-off's total
    partitions = sorted(name for name, row in rows.items() if row["cell"] == PARTITION)
    own_mw = sum(mw(group["watts"]) for group in groups.values())
    macro_mw = figures["macro_power_mw"]
    if partitions:
        if len(partitions) != COPIES:
            fail(f"{level} holds {len(partitions)} partitions, not {COPIES}")
        if abs(macro_mw - COPIES * partition_mw) > SUM_TOLERANCE_MW:
            fail(f"{level}: macro_power_mw {macro_mw:.6f} is not {COPIES} x the partition's {partition_mw:.6f} mW")
        notes = " ".join(report["checks"]["power"].get("notes", []))
        if f"each {PARTITION} counts with the" not in notes:
            fail(f"{level}: sign-off's notes do not say how the partitions count")
    total_mw = own_mw + len(partitions) * partition_mw
    difference = total_mw - figures["power_mw"]
    if abs(difference) > SUM_TOLERANCE_MW:
        fail(f"{level}: the groups add up to {total_mw:.6f} mW and sign-off's power_mw is {figures['power_mw']:.6f} mW")

    # clock pins against the view's energy and the activity the session saw
    pin_rows = read_tsv(session / "macro_pins.tsv", ("instance", "pin", "density_per_s", "duty", "origin"),
                        ("density_per_s", "duty"))
    activity = read_activity(signoff / "activity" / "activity.tcl")
    ports = collections.defaultdict(dict)
    for row in pin_rows:
        if row["origin"] != "user":
            fail(f"{row['instance']}/{row['pin']} has activity of origin {row['origin']}, not the workload's")
        key = f"{row['instance']}.{row['pin']}"
        if key not in activity:
            fail(f"the activity file has no {key}")
        density, duty = activity[key]
        if abs(density - row["density_per_s"]) > 1e-5 * max(density, 1) or abs(duty - row["duty"]) > 6e-4:
            fail(f"{key}: the session used {row['density_per_s']} {row['duty']}, the file says {density} {duty}")
        ports[row["instance"]][row["pin"]] = (density, duty)
    register_files = []
    for name in sorted(clock_pins):
        expected = sum(ports[name][pin][0] * (energy[pin]["rise_power"] + energy[pin]["fall_power"]) / 2
                       for pin in ("rclk", "wclk"))
        if abs(expected - clock_pins[name]) > CLOCK_PIN_TOLERANCE * expected:
            fail(f"{name}: the clock pins drew {clock_pins[name]:.6g} W in the session, the view's energy gives {expected:.6g} W")
        match = KIND.fullmatch(name)
        if not match:
            fail(f"register file {name} is neither meter A, meter B nor the demand memory")
        register_files.append({"instance": name, "slice": match[1], "kind": match[2],
                               "reads": ports[name]["ren_in"][1], "writes": ports[name]["wen_in"][1],
                               "rclk": ports[name]["rclk"][0], "wclk": ports[name]["wclk"][0],
                               "clock_pins_mw": mw(clock_pins[name]), "total_mw": mw(rows[name]["total_w"]),
                               "other_internal_mw": mw(rows[name]["internal_w"] - clock_pins[name]),
                               "switching_mw": mw(rows[name]["switching_w"]), "leakage_mw": mw(rows[name]["leakage_w"])})

    # hold buffers, by cause and by the stage whose database first holds them
    holds = []
    for name in sorted(hold):
        found = classify_hold(netlist, level, name)
        found |= {"instance": name, "master": rows[name]["cell"], "stage": first_stage(name),
                  "by": "repair_design" if RESIZER_BUFFER.fullmatch(name) else ("ECO" if name in eco_new else "hold repair")}
        holds.append(found)
    logs = build / level / "logs"
    log_counts = {"7_cts": rsz_hold_count(logs / "7_cts_repair.log"), "8_global_route": rsz_hold_count(logs / "8_global_route.log"),
                  "9_eco": rsz_hold_count(logs / "9_eco.log")}
    inserted = {stage: sum(1 for name in stage_cells[stage] if HOLD_NAME.fullmatch(name)
                           and (STAGES.index(stage) == 0 or name not in stage_cells[STAGES[STAGES.index(stage) - 1]]))
                for stage in STAGES}

    cells = {"instances": len(rows), "physical": groups["physical"]["cells"],
             "macros": sum(1 for row in rows.values() if row["cell"] in (REGISTER_FILE, PARTITION))}
    cells["standard"] = cells["instances"] - cells["physical"] - cells["macros"]
    cells["standard_um2"] = sum(netlist.master(name)["area_um2"] for name, key in group_of.items()
                                if key not in ("register_file", "partition", "physical"))
    cells["hold_um2"] = sum(netlist.master(name)["area_um2"] for name in hold)
    return {"level": level, "figures": figures, "groups": groups, "own_mw": own_mw, "total_mw": total_mw,
            "difference_mw": difference, "partitions": len(partitions), "partition_mw": partition_mw, "roots": roots,
            "register_files": register_files, "holds": holds, "log_counts": log_counts, "inserted": inserted,
            "eco_report": eco_new_cells(build / level / "reports" / "9_eco.txt"), "cells": cells,
            "tree": sorted(tree), "signoff_clock": signoff_clock_group(signoff / "power" / "clocks.log")}


def paragraph(text):
    return textwrap.fill(text, 100, break_long_words=False, break_on_hyphens=False)


def number(value, digits=3):
    return f"{value:,.{digits}f}"


# The power each copy of a macro takes on top of its view in sign-off's power and IR runs
# (power.macro_mw of the level's configuration), in mW by macro. Sign-off adds it to power_mw
# and not to the rows of instances.tsv.
def macro_additions(level):
    config = need(Path("signoff") / f"{level}.toml")
    return tomllib.loads(config.read_text()).get("power", {}).get("macro_mw", {})


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append((("   * -" if index == 0 else "     -") + f" {cell}").rstrip())
    return "\n".join(lines)


def write_tables(out, label, commit, results, energy, script):
    partition, unit = results[PARTITION], results["eru"]
    rules = {
        "clock_pins": "internal power of ``rclk`` and ``wclk`` of each ``fakeregfile_128x64``, measured as the drop "
                      "in its row when a rerun of the power session stills both pins",
        "register_file_other": "the rest of each ``fakeregfile_128x64`` row, with the other input pins, the switching "
                               "of the ``rdata_out`` nets and the view's leakage",
        "register_file_load": "``power.macro_mw`` of the level's sign-off configuration for each "
                              "``fakeregfile_128x64``, which sign-off adds to ``power_mw`` and its IR run, and not to "
                              "``instances.tsv``",
        "clock_tree": "buffers, inverters and ``ICGx`` clock gates passed walking back from every Liberty clock pin to "
                      "its port, and the buffers and inverters loading those nets (``clkload``). The clock nets' "
                      "switching is in their rows.",
        "registers": "masters with a Liberty clock pin, other than ``ICGx`` and the macros",
        "combinational": "every other Liberty cell, synthesis's ``_N_`` buffers and inverters and the scan port "
                         "buffers among them",
        "hold": "masters ``HB1xp67`` to ``HB4xp67``, instances named ``holdN`` (a few are ``BUFx2`` or ``BUFx4``) "
                "and buffers new in ``9_eco.odb``",
        "repair": "other buffers with the resizer's names (``placeN``, ``wireN``, ``rebufferN``, ``load_slewN``, "
                  "``max_lengthN``, ``splitN``, ``cloneN``, ``inputN``, ``outputN``)",
        "leakage": "leakage of every Liberty cell but the macros, left out of the rows above",
        "physical": "masters without Liberty (``FILLER``, ``DECAP``, ``TAPCELL``), 0 W in sign-off's rows",
    }
    power_rows = []
    for key, name in GROUPS:
        own_p, own_u = partition["groups"][key], unit["groups"][key]
        with_partitions = mw(own_u["watts"]) + COPIES * mw(own_p["watts"])
        # The register files' second row and the leakage row hold cells counted in another row.
        shared = key in ("register_file_other", "register_file_load", "leakage")
        power_rows.append([name, rules[key], "" if shared else f"{own_p['cells']:,}", number(mw(own_p["watts"])),
                           "" if shared else f"{own_u['cells']:,}", number(mw(own_u["watts"])), number(with_partitions)])
    power_rows.append(["partitions", f"{COPIES} x the partition's ``power_mw``, which sign-off adds to each copy's "
                       "row of 0 W, since the partition's view states no power", "", "",
                       f"{unit['partitions']}", number(COPIES * partition["figures"]["power_mw"]), ""])
    power_rows.append(["sum of the groups", "", f"{partition['cells']['instances']:,}", number(partition["total_mw"]),
                       f"{unit['cells']['instances']:,}", number(unit["total_mw"]), number(unit["total_mw"])])
    power_rows.append(["sign-off ``power_mw``", "``report.json`` of each level", "", number(partition["figures"]["power_mw"]),
                       "", number(unit["figures"]["power_mw"]), number(unit["figures"]["power_mw"])])
    power_rows.append(["sum minus sign-off", f"tolerance {SUM_TOLERANCE_MW} mW", "", f"{partition['difference_mw']:.2e}",
                       "", f"{unit['difference_mw']:.2e}", f"{unit['difference_mw']:.2e}"])

    files = lambda level: (f"``signoff/{level}/report.json``, ``signoff/{level}/power/instances.tsv``, "
                           f"``signoff/{level}/power/ports.sdc``, ``signoff/{level}/activity/activity.tcl``, "
                           f"``{level}/final.odb``, ``{level}/final.spef``")
    made = f"``{script}`` made this table from {label} (commit {commit})."
    text = [paragraph(f"{made} It read these files of the build folder: {files(PARTITION)}, {files('eru')}, "
                      f"and the macro views of the power run (``signoff/{PARTITION}/power/macro0.lib``, "
                      f"``signoff/eru/power/macro0.lib`` and ``macro1.lib``), with the kit's SS cell views."), ""]
    text.append(list_table("Power at SS on the workload, mW", ["group", "identified by", "partition cells", "partition",
                                                              "unit's own cells", "unit's own", "unit with its partitions"],
                           power_rows, [16, 40, 8, 8, 8, 8, 12]))

    def port_row(name, copies):
        reads = [row["reads"] for row in copies]
        writes = [row["writes"] for row in copies]
        clocks = sorted({row["rclk"] for row in copies} | {row["wclk"] for row in copies})
        return [name, len(copies), f"{statistics.mean(reads):.3f}", f"{min(reads):.3f} to {max(reads):.3f}",
                f"{statistics.mean(writes):.3f}", f"{min(writes):.3f} to {max(writes):.3f}",
                " and ".join(f"{clock:.5e}" for clock in clocks),
                number(statistics.mean(row["clock_pins_mw"] for row in copies))]

    names = {"meter_a": "meter A (``u_meter_a``)", "meter_b": "meter B (``u_meter_b``)", "demand": "demand memory (``u_demand``)"}
    every = partition["register_files"]
    port_rows = [port_row(names[kind], [row for row in every if row["kind"] == kind]) for kind in names]
    port_rows.append(port_row("all twelve", every))
    edge = energy["rclk"]["rise_power"] * 1e12
    text += ["", paragraph(f"{made} The duty of ``ren_in`` and ``wen_in`` and the toggle rate of ``rclk`` and "
                           f"``wclk`` are those of ``signoff/{PARTITION}/activity/activity.tcl``, checked against the "
                           f"activity that the power session used. The clock pins' energy is {edge:g} pJ an edge, "
                           f"from the kit's ``fakeregfile_128x64.lib``."), ""]
    text.append(list_table("Register file ports on the partition's workload", ["register file", "copies",
                           "reads a cycle", "min to max", "writes a cycle", "min to max", "rclk, wclk toggles a second",
                           "clock pins, mW a copy"], port_rows, [20, 7, 9, 13, 9, 13, 15, 10]))

    hold_rows = []
    for result in (partition, unit):
        level = result["level"]
        counts = collections.Counter((row["cause"], row["stage"]) for row in result["holds"])
        causes = [cause for cause in CAUSES if cause[0] not in (("link_inputs", "unit_ports") if level == PARTITION else ("partition_pins",))]
        for key, name in causes:
            values = [counts[(key, stage)] for stage in ("7_cts", "8_global_route", "9_eco")]
            hold_rows.append([level, name] + [f"{value:,}" for value in values] + [f"{sum(values):,}"])
        values = [sum(1 for row in result["holds"] if row["stage"] == stage) for stage in ("7_cts", "8_global_route", "9_eco")]
        hold_rows.append([level, "all hold buffers"] + [f"{value:,}" for value in values] + [f"{len(result['holds']):,}"])
        design = [sum(1 for row in result["holds"] if row["stage"] == stage and row["by"] == "repair_design")
                  for stage in ("7_cts", "8_global_route", "9_eco")]
        if sum(design):
            hold_rows.append([level, "of which ``HB1xp67`` wire buffers of repair_design"] + [f"{value:,}" for value in design]
                             + [f"{sum(design):,}"])
        logged = [result["log_counts"][stage] for stage in ("7_cts", "8_global_route", "9_eco")]
        hold_rows.append([level, "the log's count (RSZ-0032)"] + ["none" if value is None else f"{value:,}" for value in logged]
                         + [f"{sum(value or 0 for value in logged):,}"])
        share = 100 * len(result["holds"]) / result["cells"]["standard"]
        hold_rows.append([level, "standard cells of the level (all instances)", "", "", "",
                          f"{result['cells']['standard']:,} ({result['cells']['instances']:,})"])
        hold_rows.append([level, "hold buffers among the standard cells", "", "", "", f"{share:.1f}%"])
        hold_rows.append([level, "hold buffer area, um2 (share of the standard cells' area)", "", "", "",
                          f"{result['cells']['hold_um2']:,.1f} ({100 * result['cells']['hold_um2'] / result['cells']['standard_um2']:.1f}%)"])
    text += ["", paragraph(f"{made} It read each level's ``final.odb``, the stage databases "
                           "``7_cts_tree.odb``, ``7_cts.odb``, ``8_global_route.odb``, ``9_route.odb`` and "
                           "``9_eco.odb`` (a buffer's stage is the first that holds it), ``logs/7_cts_repair.log``, "
                           "``logs/8_global_route.log``, ``logs/9_eco.log`` and ``reports/9_eco.txt``."), ""]
    text.append(list_table("Hold buffers by cause and by the stage that inserted them", ["level", "cause",
                           "CTS repair (7_cts)", "global route repair (8_global_route)", "ECO stage (9_eco)", "in final.odb"],
                           hold_rows, [14, 34, 12, 14, 12, 14]))
    (out / "tables.rst").write_text("\n".join(text) + "\n")


def write_details(out, results):
    with open(out / "power_groups.tsv", "w") as table:
        table.write("level\tgroup\tcells\tmw\tleakage_of_these_cells_mw\n")
        for result in results.values():
            for key, name in GROUPS:
                group = result["groups"][key]
                table.write(f"{result['level']}\t{key}\t{group['cells']}\t{mw(group['watts']):.6f}\t{mw(group['leakage_w']):.6f}\n")
    with open(out / "register_files.tsv", "w") as table:
        table.write("instance\tkind\treads_per_cycle\twrites_per_cycle\trclk_per_s\twclk_per_s\tclock_pins_mw\t"
                    "other_internal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for row in results[PARTITION]["register_files"]:
            table.write(f"{row['instance']}\t{row['kind']}\t{row['reads']:.6f}\t{row['writes']:.6f}\t{row['rclk']:.6g}\t"
                        f"{row['wclk']:.6g}\t{row['clock_pins_mw']:.6f}\t{row['other_internal_mw']:.6f}\t"
                        f"{row['switching_mw']:.6f}\t{row['leakage_mw']:.6f}\t{row['total_mw']:.6f}\n")
    with open(out / "hold_buffers.tsv", "w") as table:
        table.write("level\tinstance\tmaster\tstage\tinserted_by\tcause\tsource\tsource_kind\tchain\tendpoints\tendpoint_pins\talso_si\n")
        for result in results.values():
            for row in result["holds"]:
                table.write("\t".join(str(row[key]) for key in ("instance", "master", "stage", "by", "cause", "source", "source_kind",
                                                                "chain", "ends", "end_pins", "also_si")).join([result["level"] + "\t", "\n"]))
    with open(out / "clock_tree.tsv", "w") as table:
        table.write("level\tinstance\n")
        for result in results.values():
            table.writelines(f"{result['level']}\t{name}\n" for name in result["tree"])
    with open(out / "summary.txt", "w") as summary:
        for result in results.values():
            level = result["level"]
            summary.write(f"{level}: groups {result['total_mw']:.6f} mW, sign-off power_mw {result['figures']['power_mw']:.6f} mW, "
                          f"difference {result['difference_mw']:.3e} mW\n")
            summary.write(f"{level}: clock tree of {len(result['tree'])} cells; roots: "
                          + ", ".join(f"{root} ({count} clock pins)" for root, count in result["roots"].most_common()) + "\n")
            # sign-off's own groups hold leakage and put every macro under macro
            groups = result["groups"]
            both = lambda *keys: sum(mw(groups[key]["watts"] + groups[key]["leakage_w"]) for key in keys)
            pairs = (("clock", both("clock_tree")), ("sequential", both("registers")),
                     ("combinational", both("combinational", "hold", "repair", "physical")),
                     ("macro", both("clock_pins", "register_file_other", "register_file_load")
                      + result["partitions"] * result["partition_mw"]))
            summary.write(f"{level}: sign-off's figures against these groups: "
                          + ", ".join(f"{name}_power_mw {result['figures'][name + '_power_mw']:.6f} and {ours:.6f}"
                                      for name, ours in pairs) + "\n")
            ours, theirs = set(result["tree"]), result["signoff_clock"]
            summary.write(f"{level}: against sign-off's clock group in power/clocks.log: {len(ours & theirs)} in both, "
                          f"{len(ours - theirs)} only here, {len(theirs - ours)} only there\n")
            summary.write(f"{level}: hold-named cells new in each stage's database: "
                          + ", ".join(f"{stage} {count}" for stage, count in result["inserted"].items()) + "\n")
            summary.write(f"{level}: new cells in reports/9_eco.txt: "
                          + (", ".join(f"{master} {count}" for master, count in result["eco_report"].items()) or "none (nothing to fix)") + "\n")
            mixed = collections.Counter(row["cause"] for row in result["holds"] if row["also_si"])
            summary.write(f"{level}: hold buffers outside 'scan' that also reach an SI pin: "
                          + (", ".join(f"{cause} {count}" for cause, count in mixed.items()) or "none") + "\n")
            detail = collections.Counter((row["cause"], row["source_kind"], row["end_pins"]) for row in result["holds"])
            for (cause, source, ends), count in sorted(detail.items(), key=lambda item: (item[0][0], -item[1])):
                summary.write(f"{level}:   {cause:15s} {count:6d}  from {source} to {ends}\n")


# Sign-off's tables, read before the sessions run: each level's rows must add up to its power_mw.
def check_inputs(build, out):
    partition_mw = None
    for level in LEVELS:
        signoff = build / "signoff" / level
        figures = json.loads(need(signoff / "report.json").read_text())["figures"]
        rows = read_instances(signoff / "power" / "instances.tsv")
        layout = {row["instance"] for row in read_tsv(out / level / "stages" / "final.tsv", ("instance", "master"))}
        if rows.keys() != layout:
            missing = sorted(layout - rows.keys())[:3]
            fail(f"{signoff / 'power' / 'instances.tsv'} has {len(rows)} instances and final.odb {len(layout)}"
                 + (f"; missing {', '.join(missing)}" if missing else ""))
        read_activity(signoff / "activity" / "activity.tcl")
        copies = sum(1 for row in rows.values() if row["cell"] == PARTITION)
        total = mw(sum(row["total_w"] for row in rows.values())) + copies * (partition_mw or 0)
        for cell, addition_mw in macro_additions(level).items():
            total += addition_mw * sum(1 for row in rows.values() if row["cell"] == cell)
        if abs(total - figures["power_mw"]) > SUM_TOLERANCE_MW:
            fail(f"{signoff / 'power' / 'instances.tsv'}: {len(rows)} rows add up to {total:.6f} mW, "
                 f"and report.json gives {figures['power_mw']:.6f} mW")
        if level == PARTITION:
            partition_mw = figures["power_mw"]
        for log in ("7_cts_repair.log", "8_global_route.log", "9_eco.log"):
            rsz_hold_count(build / level / "logs" / log)
        eco_new_cells(build / level / "reports" / "9_eco.txt")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--label")
    parser.add_argument("--register-file-lib", type=Path, required=True)
    parser.add_argument("--inputs-only", action="store_true")
    args = parser.parse_args()

    try:
        energy = {pin: clock_pin_energy(args.register_file_lib, pin) for pin in ("rclk", "wclk")}
        # The power run's copy of the view must charge the same energy as the kit's.
        copy = args.build / "signoff" / PARTITION / "power" / "macro0.lib"
        if {pin: clock_pin_energy(copy, pin) for pin in ("rclk", "wclk")} != energy:
            fail(f"{copy} charges other clock pin energy than {args.register_file_lib}")
        if args.inputs_only:
            check_inputs(args.build, args.out)
            print("inputs read")
            return 0
        if args.label is None:
            fail("--label is needed unless --inputs-only")
        manifest = args.build / "handoff" / "MANIFEST.txt"
        commit = "not recorded"
        if manifest.is_file():
            found = re.search(r"^commit ([0-9a-f]{7})", manifest.read_text(), re.M)
            commit = found[1] if found else commit
        results = {}
        partition = json.loads(need(args.build / "signoff" / PARTITION / "report.json").read_text())["figures"]["power_mw"]
        for level in LEVELS:
            results[level] = level_baseline(args.build, args.out, level, partition, energy)
        write_tables(args.out, args.label, commit, results, energy, "scripts/power_baseline/run.sh")
        write_details(args.out, results)
    except Failure as failure:
        print(f"FAIL: {failure}", file=sys.stderr)
        return 1
    for result in results.values():
        print(f"{result['level']}: groups add up to {result['total_mw']:.4f} mW, sign-off {result['figures']['power_mw']:.4f} mW, "
              f"{len(result['holds'])} hold buffers of {result['cells']['standard']} standard cells")
    print(f"tables in {args.out / 'tables.rst'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
