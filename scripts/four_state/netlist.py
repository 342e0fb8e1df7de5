#!/usr/bin/env python3
"""Netlist tools of the four-state simulations: cell models, stub, probes, exact copies and faults."""

import argparse
import glob
import gzip
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
VT_SUFFIX = re.compile(r"^(\w+_ASAP7_75t_)(L|SL|R)$")
INVERTING = ("INV", "NAND", "NOR", "AOI", "OAI", "XNOR")


def die(message):
    print(f"netlist.py: {message}", file=sys.stderr)
    sys.exit(1)


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.body = None
        self.end = None


def clean(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def parse(path):
    """Parse a structural netlist into modules, keeping each instance's text span."""
    if not os.path.isfile(path):
        die(f"no netlist {path}")
    with open(path) as handle:
        text = handle.read()
    tokens = [(m.group(0), m.start(), m.end()) for m in TOKEN.finditer(text)
              if not m.group(0).startswith(("//", "/*"))]
    modules = {}
    index = 0
    count = len(tokens)

    def statement_end(position):
        while tokens[position][0] != ";":
            position += 1
        return position

    while index < count:
        word = tokens[index][0]
        if word != "module":
            index += 1
            continue
        module = Module(clean(tokens[index + 1][0]))
        index = statement_end(index) + 1
        module.body = tokens[index][1]
        while tokens[index][0] != "endmodule":
            word = tokens[index][0]
            stop = statement_end(index)
            body = [t[0] for t in tokens[index:stop]]
            if word in ("input", "output", "inout", "wire"):
                width = None
                names = body[1:]
                if names and names[0] == "[":
                    close = names.index("]")
                    width = (int(names[1]), int(names[3]))
                    names = names[close + 1:]
                for name in names:
                    if name == ",":
                        continue
                    name = clean(name)
                    if word != "wire":
                        module.ports.append(name)
                        module.directions[name] = word
                    module.ranges[name] = width
            elif word == "assign":
                equal = body.index("=")
                module.assigns.append((body[1:equal], body[equal + 1:]))
            elif len(body) > 2 and body[2] == "(" or (len(body) > 1 and body[1] == "#"):
                pins = {}
                position = 3
                while position < len(body):
                    if body[position] == ".":
                        pin = body[position + 1]
                        depth = 0
                        position += 2
                        expression = []
                        while True:
                            token = body[position]
                            if token == "(":
                                depth += 1
                                if depth > 1:
                                    expression.append(token)
                            elif token == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                                expression.append(token)
                            else:
                                expression.append(token)
                            position += 1
                        pins[pin] = expression
                    position += 1
                module.instances.append(Instance(body[0], clean(body[1]), pins,
                                                 tokens[index][1], tokens[stop][2]))
            index = stop + 1
        module.end = tokens[index][1]
        modules[module.name] = module
        index += 1
    return text, modules


def net_name(expression):
    """A single-bit connection as a net name, or None for a constant, bus or open pin."""
    if len(expression) == 1 and not re.match(r"\d", expression[0]):
        return clean(expression[0])
    if len(expression) == 4 and expression[1] == "[" and expression[3] == "]":
        return f"{clean(expression[0])}[{expression[2]}]"
    return None


def top_module(modules, name):
    if name not in modules:
        die(f"module {name} not found (modules: {', '.join(sorted(modules))})")
    return modules[name]


def kit_models(flow_home):
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    files = sorted(os.path.join(folder, f) for f in os.listdir(folder)
                   if f.startswith("asap7sc7p5t_") and f.endswith(".v"))
    if not files:
        die(f"no ASAP7 cell models in {folder}")
    bodies = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule", text, re.S | re.M):
            bodies[match.group(1)] = match.group(0)
    return files, bodies


def command_cells(arguments):
    """Model list for iverilog: the kit's RVT files and Vt copies of the cells the netlists use."""
    files, bodies = kit_models(arguments.flow_home)
    used = {}
    for path in arguments.netlists:
        _, modules = parse(path)
        defined = set(modules)
        for module in modules.values():
            for instance in module.instances:
                if instance.cell in defined or instance.cell in arguments.known:
                    continue
                used.setdefault(instance.cell, []).append(bool(instance.pins))
    lines = ["// Generated by scripts/four_state/netlist.py cells: Vt copies of the ASAP7 RVT models",
             "`timescale 1ns/10ps"]
    for cell in sorted(used):
        if cell in bodies:
            continue
        match = VT_SUFFIX.match(cell)
        base = match.group(1) + "R" if match else None
        if base in bodies:
            lines.append("`celldefine")
            lines.append(re.sub(r"^module\s+\w+", f"module {cell}", bodies[base]))
            lines.append("`endcelldefine")
        elif not any(used[cell]):
            # physical-only cells (taps, fillers, decaps) have no pins and no function
            lines.append(f"module {cell};\nendmodule")
        else:
            die(f"no model for cell {cell}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(arguments.output + ".files", "w") as handle:
        handle.write("\n".join(files + [arguments.output]) + "\n")
    print(f"{len(used)} cell types, models in {arguments.output}")


def port_declarations(module):
    lines = []
    for port in module.ports:
        width = module.ranges[port]
        bits = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"    {module.directions[port]} wire{bits} {port}")
    return ",\n".join(lines)


def command_stub(arguments):
    """A rate_partition with the netlist's ports whose outputs are all X while VDD_RE is off."""
    _, modules = parse(arguments.netlist)
    module = top_module(modules, arguments.module)
    outputs = [p for p in module.ports if module.directions[p] == "output"]
    if "part_ready" not in outputs or "rst_n" not in module.ports or "clk" not in module.ports:
        die("partition ports clk, rst_n and part_ready are needed for the stub")
    lines = [f"// Generated by scripts/four_state/netlist.py stub from {os.path.basename(arguments.netlist)}",
             "`timescale 1ns/1ps",
             f"module {arguments.module} (",
             port_declarations(module),
             ");",
             "",
             "    // Powered, the outputs are at their reset values and part_ready follows the",
             "    // memory clear. Unpowered, every output is unknown.",
             "    reg       reset_q;",
             "    reg [7:0] clear_count;",
             "    reg       ready;",
             "",
             "    always @(posedge clk) begin",
             "        reset_q <= rst_n;",
             "        if (!reset_q) begin",
             "            clear_count <= 8'd0;",
             "            ready <= 1'b0;",
             "        end else if (!ready) begin",
             "            clear_count <= clear_count + 8'd1;",
             "            ready <= clear_count == 8'd127;",
             "        end",
             "    end",
             ""]
    for port in outputs:
        width = module.ranges[port]
        size = width[0] - width[1] + 1 if width else 1
        powered = "ready" if port == "part_ready" else f"{size}'d0"
        lines.append(f"    assign {port} = {arguments.power} ? {powered} : {{{size}{{1'bx}}}};")
    lines.append("")
    lines.append("endmodule")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"stub with {len(outputs)} outputs in {arguments.output}")


def command_probes(arguments):
    """Include file with every register output of a module, for the checks after reset."""
    _, modules = parse(arguments.netlist)
    module = top_module(modules, arguments.module)
    names = []
    for instance in module.instances:
        if instance.cell.startswith(("SDFH", "DFFH", "DFFL")):
            pin = "QN" if "QN" in instance.pins else "Q"
            names.append((instance.name, pin))
        elif instance.cell == "fakeregfile_128x64":
            names.append((instance.name, "rdata_out"))
    flops = [n for n in names if n[1] != "rdata_out"]
    if not flops:
        die(f"no registers found in {arguments.module}")
    prefix = arguments.prefix
    lines = [f"// Generated by scripts/four_state/netlist.py probes from {os.path.basename(arguments.netlist)}"]
    lines.append(f"localparam integer {arguments.name}_COUNT = {len(flops)};")
    lines.append(f"wire [{len(flops) - 1}:0] {arguments.name}_state = {{")
    lines.append(",\n".join(f"    {prefix}.{escaped(n)}.{pin}" for n, pin in reversed(flops)))
    lines.append("};")
    lines.append(f"task {arguments.name}_name(input integer file, input integer index);")
    lines.append("    case (index)")
    for position, (n, _) in enumerate(flops):
        lines.append(f"        {position}: $fwrite(file, \"%s\", \"{n.replace(chr(92), '')}\");")
    lines.append("        default: $fwrite(file, \"?\");")
    lines.append("    endcase")
    lines.append("endtask")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(flops)} registers of {arguments.module}")

# Exact state inputs: windows of the logic in front of each flop's D (and each clock
# gate's ENA), evaluated over every assignment of their unknown leaves.
STATE_PINS = (("SDFH", "D"), ("DFFH", "D"), ("DFFL", "D"), ("ICG", "ENA"))
FREE_CELLS = ("BUF", "HB", "INV", "CKINV")
LEAF_LIMIT = 16
DEPTH_LIMIT = 4
UNKNOWN_LIMIT = 8
LIBERTY = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()01]|\s+|.")


def cell_functions(flow_home):
    """Output pin functions of the kit's combinational cells, as token lists in Verilog."""
    pattern = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM",
                           "asap7sc7p5t_*_RVT_TT_nldm_*.lib.gz")
    files = sorted(glob.glob(pattern))
    if not files:
        die(f"no ASAP7 Liberty files match {pattern}")
    functions = {}
    for path in files:
        cell = pin = None
        with gzip.open(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = liberty_tokens(match.group(1), cell)
    if not functions:
        die("no cell functions in the ASAP7 Liberty files")
    return functions


def liberty_tokens(function, cell):
    """A Liberty function as Verilog tokens; pin names stay as they are."""
    # XOR is left out because Liberty and Verilog give it different precedence.
    translate = {"!": "~", "*": "&", "+": "|", "(": "(", ")": ")"}
    result = []
    previous_operand = False
    for token in LIBERTY.findall(function):
        if token.isspace():
            continue
        operand = token[0].isalnum() or token[0] == "_"
        if (operand or token in "(!") and previous_operand:
            die(f"implicit AND in the function of {cell}: {function}")
        if operand:
            result.append("1'b" + token if token in ("0", "1") else token)
        elif token in translate:
            result.append(translate[token])
        else:
            die(f"unparsed function of {cell}: {function}")
        previous_operand = operand or token == ")"
    return result


def kit_name(cell):
    match = VT_SUFFIX.match(cell)
    return match.group(1) + "R" if match else cell


def net_text(expression):
    """Verilog text of a single-bit connection."""
    if len(expression) == 1:
        return escaped(clean(expression[0]))
    return f"{escaped(clean(expression[0]))}[{expression[2]}]"


def constant(expression):
    if len(expression) == 1 and re.fullmatch(r"1'[bB][01]", expression[0]):
        return expression[0].lower()
    return None


def pin_span(text, instance, pin):
    """Absolute start and end of the expression inside one pin's parentheses."""
    segment = text[instance.start:instance.end]
    match = re.search(r"\." + re.escape(pin) + r"\s*\(", segment)
    if not match:
        die(f"pin {pin} of {instance.name} not found")
    depth = 1
    position = match.end()
    while depth:
        if segment[position] == "(":
            depth += 1
        elif segment[position] == ")":
            depth -= 1
        position += 1
    return instance.start + match.end(), instance.start + position - 1


def window(root, logic, depth_limit):
    """Nets of the window at root, in order from the leaves, and its leaves. A net is expanded
    when its driver has a function and lies within depth_limit logic levels of the root."""
    depth = {root: 0}
    queue = [root]
    expanded = set()
    while queue:
        queue.sort(key=lambda net: depth[net])
        net = queue.pop(0)
        if net in expanded or net not in logic:
            continue
        instance, pin, inputs = logic[net]
        cost = 0 if instance.cell.startswith(FREE_CELLS) else 1
        if depth[net] + cost > depth_limit:
            continue
        expanded.add(net)
        for source in inputs.values():
            if source[0] == "net" and depth.get(source[1], depth_limit + 1) > depth[net] + cost:
                depth[source[1]] = depth[net] + cost
                queue.append(source[1])
    order, leaves, seen = [], [], set()

    def visit(net):
        if net in seen:
            return
        seen.add(net)
        if net not in expanded:
            leaves.append(net)
            return
        for source in logic[net][2].values():
            if source[0] == "net":
                visit(source[1])
        order.append(net)

    visit(root)
    return order, leaves


def read_once(order, leaves, logic, functions):
    """True when no net and no pin is read twice in the window: the gate models are then
    already exact, because a fanout-free tree of AND, OR and NOT loses nothing to X."""
    uses = {}
    for net in order:
        instance, pin, inputs = logic[net]
        tokens = functions[kit_name(instance.cell)][pin]
        for name in inputs:
            if tokens.count(name) > 1:
                return False
        for source in inputs.values():
            if source[0] == "net":
                uses[source[1]] = uses.get(source[1], 0) + 1
    return all(count == 1 for count in uses.values())


def exact_module(text, module, functions, edits, statistics):
    """Edits that route each state input of one module through its window's exact value."""
    logic = {}
    texts = {}
    for instance in module.instances:
        for pin, expression in instance.pins.items():
            net = net_name(expression)
            if net:
                texts[net] = net_text(expression)
        table = functions.get(kit_name(instance.cell))
        if not table or instance.cell.startswith(("SDFH", "DFF", "ICG", "TIE")):
            continue
        for pin in table:
            net = net_name(instance.pins.get(pin, []))
            if not net:
                continue
            names = {t for t in table[pin] if re.fullmatch(r"[A-Za-z_]\w*", t)}
            inputs = {}
            for name in names:
                expression = instance.pins.get(name)
                value = constant(expression) if expression else None
                if value:
                    inputs[name] = ("constant", value)
                elif expression and net_name(expression):
                    inputs[name] = ("net", net_name(expression))
                else:
                    break
            else:
                logic[net] = (instance, pin, inputs)
    declarations = []
    wires = []
    for instance in module.instances:
        for prefix, state_pin in STATE_PINS:
            if not instance.cell.startswith(prefix) or state_pin not in instance.pins:
                continue
            root = net_name(instance.pins[state_pin])
            if root not in logic:
                continue
            statistics["state inputs"] += 1
            for depth_limit in range(DEPTH_LIMIT, 0, -1):
                order, leaves = window(root, logic, depth_limit)
                if len(leaves) <= LEAF_LIMIT:
                    break
            if len(leaves) > LEAF_LIMIT or read_once(order, leaves, logic, functions):
                continue
            index = statistics["windows"]
            statistics["windows"] += 1
            statistics["cells"] += len(order)
            declarations.append(window_function(index, order, leaves, logic, functions))
            declarations.append(f"    assign exact_d_{index} = exact_{index}({texts[root]}, "
                                f"{{{', '.join(texts[n] for n in reversed(leaves))}}});")
            wires.append(f"exact_d_{index}")
            start, end = pin_span(text, instance, state_pin)
            edits.append((start, end, f"exact_d_{index}"))
    if declarations:
        # the new D nets are declared ahead of the instances that read them
        edits.append((module.body, module.body, "".join(f"wire {w};\n " for w in wires)))
        edits.append((module.end, module.end, EXACT_COMMON + "\n".join(declarations) + "\n"))


def window_function(index, order, leaves, logic, functions):
    names = {net: f"value[{position}]" for position, net in enumerate(leaves)}
    for position, net in enumerate(order):
        names[net] = f"n{position}"
    # The gates' own value is kept when it is known, which saves the enumeration.
    lines = [f"    function exact_{index}(input gates, input [{len(leaves) - 1}:0] leaf);",
             f"        reg [{LEAF_LIMIT - 1}:0] value;",
             f"        reg {', '.join(f'n{p}' for p in range(len(order)))}, result;",
             "        integer choice, choices;",
             "        begin",
             "            result = gates;",
             "            if (gates !== 1'b0 && gates !== 1'b1) begin",
             "                choices = exact_choices(leaf);",
             "                for (choice = 0; choice < choices && (choice == 0 || result !== 1'bx); choice = choice + 1) begin",
             "                    value = exact_value(leaf, choice);"]
    for net in order:
        instance, pin, inputs = logic[net]
        tokens = []
        for token in functions[kit_name(instance.cell)][pin]:
            if token in inputs:
                kind, value = inputs[token]
                tokens.append(value if kind == "constant" else names[value])
            else:
                tokens.append(token)
        lines.append(f"                    {names[net]} = {''.join(tokens)};")
    last = names[order[-1]]
    lines += [f"                    if (choice == 0) result = {last};",
              f"                    else if (result !== {last}) result = 1'bx;",
              "                end",
              "            end",
              f"            exact_{index} = result;",
              "        end",
              "    endfunction"]
    return "\n".join(lines)


# Shared by the window functions of a module: the number of assignments of the unknown
# leaves (0 when there are too many to try), and one of those assignments.
EXACT_COMMON = f"""
    function integer exact_choices(input [{LEAF_LIMIT - 1}:0] leaf);
        integer position, count;
        begin
            count = 0;
            for (position = 0; position < {LEAF_LIMIT}; position = position + 1)
                if (leaf[position] !== 1'b0 && leaf[position] !== 1'b1) count = count + 1;
            exact_choices = count > {UNKNOWN_LIMIT} ? 0 : 1 << count;
        end
    endfunction

    function [{LEAF_LIMIT - 1}:0] exact_value(input [{LEAF_LIMIT - 1}:0] leaf, input integer choice);
        integer position, next;
        begin
            next = 0;
            for (position = 0; position < {LEAF_LIMIT}; position = position + 1)
                if (leaf[position] !== 1'b0 && leaf[position] !== 1'b1) begin
                    exact_value[position] = choice[next];
                    next = next + 1;
                end else begin
                    exact_value[position] = leaf[position];
                end
        end
    endfunction

"""


def command_exact(arguments):
    """Simulation copy of a netlist whose state inputs take the exact value of their window."""
    functions = cell_functions(arguments.flow_home)
    text, modules = parse(arguments.netlist)
    edits = []
    statistics = {"state inputs": 0, "windows": 0, "cells": 0}
    for module in modules.values():
        exact_module(text, module, functions, edits, statistics)
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(arguments.output, "w") as handle:
        handle.write(f"// Generated by scripts/four_state/netlist.py exact from {os.path.basename(arguments.netlist)}\n")
        handle.write(text)
    print(f"{statistics['windows']} of {statistics['state inputs']} state inputs through exact windows "
          f"({statistics['cells']} cells), copy in {arguments.output}")


OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")


def drivers(module):
    table = {}
    for instance in module.instances:
        for pin, expression in instance.pins.items():
            if pin in OUTPUT_PINS:
                net = net_name(expression)
                if net:
                    table[net] = (instance, pin)
    return table


def rewrite(text, instance, ties):
    """Text of the netlist with some pins of one instance tied to constants."""
    segment = text[instance.start:instance.end]
    for pin, value in ties.items():
        match = re.search(r"\." + re.escape(pin) + r"\s*\(", segment)
        if not match:
            die(f"pin {pin} of {instance.name} not found")
        depth = 1
        position = match.end()
        while depth:
            if segment[position] == "(":
                depth += 1
            elif segment[position] == ")":
                depth -= 1
            position += 1
        segment = segment[:match.end()] + value + segment[position - 1:]
    return text[:instance.start] + segment + text[instance.end:]


def find_instance(module, pattern, cells=None):
    found = [i for i in module.instances if re.search(pattern, i.name)
             and (cells is None or i.cell.startswith(cells))]
    if not found:
        die(f"no instance matches {pattern}")
    return found[0]


def output_nets(instance, pin_name):
    """Unit nets on the bits of one output of an instance, least significant bit first."""
    expression = instance.pins.get(pin_name, [])
    if not expression or expression[0] != "{":
        return [net_name(expression)]
    # a bus connection is a concatenation, most significant bit first
    items, current, depth = [], [], 0
    for token in expression:
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
        elif token == "," and depth == 1:
            items.append(current)
            current = []
        else:
            current.append(token)
    items.append(current)
    return [net_name(item) for item in reversed(items)]


def buffer_root(net, table):
    """The net behind a chain of buffers."""
    while net in table and table[net][0].cell.startswith(("BUF", "HB")):
        net = net_name(table[net][0].pins["A"])
    return net


def readers(module, skip_cell):
    """Input pins of the cells on each net; the skipped cell type is left out."""
    table = {}
    for instance in module.instances:
        if instance.cell == skip_cell:
            continue
        for pin, expression in instance.pins.items():
            if pin not in OUTPUT_PINS:
                table.setdefault(net_name(expression), []).append((instance, pin))
    return table


def first_gate(net, reading):
    """The one gate after a net and its buffers, with the pins that it reads the net on."""
    gates = {}
    pending = [net]
    while pending:
        for instance, pin in reading.get(pending.pop(), []):
            if instance.cell.startswith(("BUF", "HB")):
                pending.append(net_name(instance.pins.get("Y", [])))
            else:
                gates.setdefault(instance.name, (instance, []))[1].append(pin)
    if len(gates) != 1:
        return None, []
    return next(iter(gates.values()))


def evaluate(tokens, values):
    words = {"~": " not ", "&": " and ", "|": " or ", "1'b1": " True ", "1'b0": " False "}
    python = "".join(t if t in "()" else words.get(t, f" values[{t!r}] ") for t in tokens)
    return bool(eval(python, {"values": values}))


def open_clamp(module, arguments):
    """The clamp gate of one partition output, found by structure, and the tie that opens it.
    The clamp is the one gate between the partition pin and the unit's logic. Its other inputs
    are test_mode and the clamp enable, which is the net that the clamps of the partition's
    other data outputs share. The gate must pass the data with the enable high and give 0
    with the enable low, by its Liberty function."""
    partition = next((i for i in module.instances
                      if i.cell == arguments.partition and i.name == arguments.target), None)
    if partition is None:
        die(f"no {arguments.partition} instance {arguments.target} in {module.name}")
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", arguments.output_pin)
    if not match or match.group(1) not in partition.pins:
        die(f"output {arguments.output_pin} of {arguments.target} not found")
    pin_name, bit = match.group(1), int(match.group(2) or 0)
    nets = output_nets(partition, pin_name)
    if bit >= len(nets) or nets[bit] is None:
        die(f"output {arguments.output_pin} of {arguments.target} is not a single net")
    table = drivers(module)
    reading = readers(module, arguments.partition)
    functions = cell_functions(arguments.flow_home)

    def enable_roots(net):
        gate, data_pins = first_gate(net, reading)
        if gate is None or len(data_pins) != 1:
            return gate, data_pins, {}
        roots = {p: buffer_root(net_name(e), table) for p, e in gate.pins.items()
                 if p not in data_pins + ["Y"]}
        return gate, data_pins, {p: r for p, r in roots.items() if r != arguments.test_mode}

    clamp, data_pins, enables = enable_roots(nets[bit])
    if clamp is None or len(data_pins) != 1:
        die(f"no single gate reads {arguments.target}.{arguments.output_pin}")
    if len(enables) != 1:
        die(f"gate {clamp.cell} {clamp.name} after {arguments.target}.{arguments.output_pin} has "
            f"{len(enables)} inputs besides the data and {arguments.test_mode}")
    enable_pin, enable_root = next(iter(enables.items()))

    # the enable must be shared with the clamps of the other data outputs
    others = shared = 0
    for other_pin in partition.pins:
        if other_pin == arguments.ready_pin:
            continue
        for position, net in enumerate(output_nets(partition, other_pin)):
            # an output bit is a net that nothing in the unit drives
            if net is None or net in table or net in module.directions or (other_pin, position) == (pin_name, bit):
                continue
            others += 1
            shared += enable_root in enable_roots(net)[2].values()
    if others == 0 or 2 * shared < others:
        die(f"the {enable_pin} input of {clamp.name} ({enable_root}) is shared by {shared} of "
            f"{others} other outputs of {arguments.target}, so it is no clamp enable")

    cell = functions.get(kit_name(clamp.cell), {}).get("Y")
    if cell is None:
        die(f"no function for clamp {clamp.cell}")
    test_pins = [p for p in clamp.pins if p not in data_pins + [enable_pin, "Y"]]
    for data in (False, True):
        values = {data_pins[0]: data, **{p: False for p in test_pins}}
        if evaluate(cell, {**values, enable_pin: True}) != data or evaluate(cell, {**values, enable_pin: False}):
            die(f"gate {clamp.cell} {clamp.name} does not clamp {arguments.output_pin} low with {enable_pin}")
    return clamp, {enable_pin: "1'b1"}


def command_fault(arguments):
    """Copy of a netlist with one planted fault, and a line that says what was changed."""
    text, modules = parse(arguments.netlist)
    module = top_module(modules, arguments.module)
    table = drivers(module)
    if arguments.kind == "gate-low":
        gate = find_instance(module, arguments.target, ("ICG",))
        text = rewrite(text, gate, {"ENA": "1'b0"})
        note = f"clock gate {gate.name}: ENA tied to 1'b0"
    elif arguments.kind == "reset-cut":
        # The reset reaches the flop as one input of the gate that drives D. That input is
        # tied to the value that it has with the reset released.
        flop = find_instance(module, arguments.target, ("SDFH", "ICG"))
        source = find_instance(module, arguments.reset, ("SDFH",))
        # The reset tree runs from the QN of the synchronizer stage through buffers, inverters
        # and the test-mode bypass gates, each net with its value once the reset is released.
        test_nets = {"test_mode"}
        tree = {net_name(source.pins["QN"]): "1'b0"}
        changed = True
        while changed:
            changed = False
            for instance in module.instances:
                inputs = [net_name(e) for p, e in instance.pins.items() if p != "Y"]
                target_net = net_name(instance.pins.get("Y", []))
                if not target_net:
                    continue
                if instance.cell.startswith("BUF") and inputs[0] in test_nets and target_net not in test_nets:
                    test_nets.add(target_net)
                    changed = True
                    continue
                if target_net in tree:
                    continue
                tree_inputs = [n for n in inputs if n in tree]
                if not tree_inputs:
                    continue
                bypass = any(n in test_nets for n in inputs)
                if instance.cell.startswith(("BUF", "INV")) or (bypass and len(tree_inputs) == 1):
                    value = tree[tree_inputs[0]]
                    if instance.cell.startswith(INVERTING):
                        value = "1'b1" if value == "1'b0" else "1'b0"
                    tree[target_net] = value
                    changed = True
        pin_name = "ENA" if flop.cell.startswith("ICG") else "D"
        gate = table.get(net_name(flop.pins[pin_name]), (None, None))[0]
        while gate is not None and gate.cell.startswith("BUF"):
            gate = table.get(net_name(gate.pins["A"]), (None, None))[0]
        pins = [p for p, e in gate.pins.items() if p != "Y" and net_name(e) in tree] if gate else []
        if not pins:
            die(f"the reset does not reach a gate input at {pin_name} of {flop.name}")
        text = rewrite(text, gate, {pin: tree[net_name(gate.pins[pin])] for pin in pins})
        note = (f"reset cut at {pin_name} of {flop.name}: {gate.cell} {gate.name} pins "
                + ", ".join(f"{p} ({' '.join(gate.pins[p])}) tied to {tree[net_name(gate.pins[p])]}" for p in pins))
    elif arguments.kind == "clamp-open":
        clamp, ties = open_clamp(module, arguments)
        text = rewrite(text, clamp, ties)
        note = (f"clamp {clamp.cell} {clamp.name} on {arguments.target}.{arguments.output_pin}: "
                + ", ".join(f"{p} ({' '.join(clamp.pins[p])}) tied to {v}" for p, v in ties.items()))
    else:
        die(f"unknown fault {arguments.kind}")
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(note)



def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    cells = commands.add_parser("cells")
    cells.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    cells.add_argument("--known", nargs="*", default=["fakeregfile_128x64", "rate_partition"])
    cells.add_argument("--output", required=True)
    cells.add_argument("netlists", nargs="+")

    stub = commands.add_parser("stub")
    stub.add_argument("--module", default="rate_partition")
    stub.add_argument("--power", default="four_state_power.vdd_re")
    stub.add_argument("--output", required=True)
    stub.add_argument("netlist")

    probes = commands.add_parser("probes")
    probes.add_argument("--module", required=True)
    probes.add_argument("--prefix", required=True)
    probes.add_argument("--name", required=True)
    probes.add_argument("--output", required=True)
    probes.add_argument("netlist")

    exact = commands.add_parser("exact")
    exact.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    exact.add_argument("--output", required=True)
    exact.add_argument("netlist")

    fault = commands.add_parser("fault")
    fault.add_argument("kind", choices=["gate-low", "reset-cut", "clamp-open"])
    fault.add_argument("--module", required=True)
    fault.add_argument("--target", required=True)
    fault.add_argument("--reset", default=r"^reset_n\$")
    fault.add_argument("--partition", default="rate_partition")
    fault.add_argument("--output-pin", default="rate_valid")
    fault.add_argument("--ready-pin", default="part_ready")
    fault.add_argument("--test-mode", default="test_mode")
    fault.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    fault.add_argument("--output", required=True)
    fault.add_argument("netlist")

    arguments = parser.parse_args()
    {"cells": command_cells, "stub": command_stub, "probes": command_probes,
     "exact": command_exact, "fault": command_fault}[arguments.command](arguments)


if __name__ == "__main__":
    main()
