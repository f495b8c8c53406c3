"""Zero-delay simulation models of library cells, written from their Liberty functions."""

import fnmatch
import re

from design_files import CheckError


def verilog_expression(function):
    text = function.strip()
    if text in ("0", "1"):
        return f"1'b{text}"
    text = re.sub(r"(\w+|\))\s+(?=[\w(!])", r"\1 & ", text)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def clock_edge(expression):
    expression = expression.strip()
    if expression.startswith("!"):
        return "negedge", expression[1:].strip("() ")
    return "posedge", expression.strip("() ")


def register_lines(register):
    state, complement = register.outputs[0], register.outputs[1] if len(register.outputs) > 1 else ""
    attributes = register.attributes
    lines = [f"  reg {state};"]
    if complement:
        lines.append(f"  wire {complement} = ~{state};")
    if register.kind == "ff":
        edge, clock = clock_edge(attributes["clocked_on"])
        next_state = verilog_expression(attributes["next_state"])
        events = [f"{edge} {clock}"]
        branches = []
        for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if key in attributes:
                lines.append(f"  wire {key}_active = {verilog_expression(attributes[key])};")
                events.append(f"posedge {key}_active")
                branches.append((f"{key}_active", value))
        lines.append(f"  always @({' or '.join(events)})")
        keyword = "if"
        for condition, value in branches:
            lines.append(f"    {keyword} ({condition}) {state} <= {value};")
            keyword = "else if"
        lines.append(f"    {'else ' if branches else ''}{state} <= {next_state};")
    elif register.kind == "latch":
        enable = verilog_expression(attributes["enable"])
        data = verilog_expression(attributes["data_in"])
        lines.append(f"  always @* if ({enable}) {state} = {data};")
    else:
        raise CheckError(f"no model for a {register.kind} group")
    return lines


def cell_model(cell):
    pins = [pin for pin, direction in cell.pins.items() if direction in ("input", "output")]
    lines = [f"module {cell.name} ({', '.join(pins)});"]
    for pin in pins:
        lines.append(f"  {cell.pins[pin]} {pin};")
    if cell.clock_gate:
        if "precontrol" not in cell.clock_gate or not cell.clock_gate.startswith("latch_posedge"):
            raise CheckError(f"{cell.name}: clock gate style {cell.clock_gate} has no model")
        enables = [pin for pin in cell.inputs() if pin not in cell.clock_pins]
        clock = next(iter(cell.clock_pins))
        internal = [pin for pin, direction in cell.pins.items() if direction == "internal"]
        state = internal[0] if internal else "IQ"
        lines.append(f"  reg {state};")
        lines.append(f"  always @* if (!{clock}) {state} = {' | '.join(enables)};")
    for register in cell.registers:
        lines.extend(register_lines(register))
    for pin in cell.outputs():
        if pin not in cell.functions:
            raise CheckError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(cell.functions[pin])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(path, cell_names, library, skip=(), physical=()):
    text = ["// Written from the libraries' functions for the checks' simulations\n"]
    for name in sorted(cell_names):
        if name in skip:
            continue
        cell = library.get(name)
        if cell is None and any(fnmatch.fnmatchcase(name, pattern) for pattern in physical):
            text.append(f"module {name} ();\nendmodule\n")
            continue
        if cell is None:
            raise CheckError(f"cell {name} is in no library")
        if cell.memory:
            raise CheckError(f"macro {name} needs a model of its own")
        if not cell.pins:
            text.append(f"module {name} ();\nendmodule\n")
            continue
        text.append(cell_model(cell))
    with open(path, "w") as handle:
        handle.write("\n".join(text))
