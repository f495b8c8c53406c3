#!/usr/bin/env python3
"""Register stages between the cluster's core ports and the routers, traced through the flat netlist."""

import argparse
import re
import sys
from collections import defaultdict

from design_files import CheckError, read_liberty, read_verilog

# Scan is held off, so the serial input and the scan enable carry no data
SCAN_PINS = {"SI", "SE"}
MAX_STAGES = 3
INPUT_GROUPS = ("rx_valid", "rx_data", "tx_credit_valid", "tx_credit_tag")
OUTPUT_GROUPS = ("tx_valid", "tx_data", "rx_credit_valid", "rx_credit_tag")


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, name):
        parent = self.parent.setdefault(name, name)
        if parent == name:
            return name
        root = self.find(parent)
        self.parent[name] = root
        return root

    def join(self, first, second):
        if first.startswith("const") or second.startswith("const"):
            return
        self.parent[self.find(first)] = self.find(second)


class FlatDesign:
    def __init__(self, modules, top_name, library):
        self.library = library
        self.nets = Nets()
        self.cells = []
        top = modules[top_name]
        self.add_module(modules, top, "")
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for number, (name, cell_name, connections) in enumerate(self.cells):
            cell = library[cell_name]
            for pin, bits in connections.items():
                direction = cell.pins.get(pin)
                for bit in bits:
                    if bit.startswith("const"):
                        continue
                    net = self.nets.find(bit)
                    if direction == "output":
                        self.drivers[net].append((number, pin))
                    elif direction == "input":
                        self.loads[net].append((number, pin))

    def add_module(self, modules, module, prefix):
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.nets.join(prefix + target, prefix + source if not source.startswith("const") else source)
        for instance in module.instances:
            if instance.cell in modules:
                child = modules[instance.cell]
                child_prefix = f"{prefix}{instance.name}/"
                for port, bits in instance.connections.items():
                    port_bits = child.bits(port)
                    if len(port_bits) != len(bits):
                        raise CheckError(f"{instance.name}.{port}: {len(bits)} bits on a {len(port_bits)}-bit port")
                    for inner, outer in zip(port_bits, bits):
                        if not outer.startswith("const"):
                            self.nets.join(child_prefix + inner, prefix + outer)
                self.add_module(modules, child, child_prefix)
                continue
            cell = self.library.get(instance.cell)
            if cell is None:
                if instance.connections:
                    raise CheckError(f"cell {instance.cell} of {prefix}{instance.name} is in no library")
                continue
            connections = {}
            for pin, bits in instance.connections.items():
                if len(bits) == 1:
                    connections[pin] = [prefix + bits[0] if not bits[0].startswith("const") else bits[0]]
                else:
                    # Bus pins are written most significant bit first
                    for position, bit in enumerate(bits):
                        name = prefix + bit if not bit.startswith("const") else bit
                        connections[f"{pin}[{len(bits) - 1 - position}]"] = [name]
            self.cells.append((prefix + instance.name, instance.cell, connections))

    def cell(self, number):
        return self.library[self.cells[number][1]]

    def pin_direction(self, number, pin):
        cell = self.cell(number)
        return cell.pins.get(pin.split("[")[0])

    def data_pin(self, number, pin):
        cell = self.cell(number)
        base = pin.split("[")[0]
        return base not in cell.clock_pins and base not in SCAN_PINS

    def pin_nets(self, number, direction):
        cell = self.cell(number)
        result = []
        for pin, bits in self.cells[number][2].items():
            if cell.pins.get(pin.split("[")[0]) == direction and (direction == "output" or self.data_pin(number, pin)):
                result.extend(self.nets.find(bit) for bit in bits if not bit.startswith("const"))
        return result

    def registers_after(self, start_nets):
        registers, seen, queue = set(), set(start_nets), list(start_nets)
        while queue:
            net = queue.pop()
            for number, pin in self.loads.get(net, []):
                cell = self.cell(number)
                if cell.clock_gate or not self.data_pin(number, pin):
                    continue
                if cell.sequential:
                    registers.add(number)
                    continue
                for output in self.pin_nets(number, "output"):
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
        return registers

    def registers_before(self, start_nets):
        registers, seen, queue = set(), set(start_nets), list(start_nets)
        while queue:
            net = queue.pop()
            for number, _pin in self.drivers.get(net, []):
                cell = self.cell(number)
                if cell.clock_gate:
                    continue
                if cell.sequential:
                    registers.add(number)
                    continue
                for source in self.pin_nets(number, "input"):
                    if source not in seen:
                        seen.add(source)
                        queue.append(source)
        return registers


def router_of(design, number):
    name = design.cells[number][0]
    return name.split("/")[0] if "/" in name else None


def input_stages(design, port_bit):
    """Register stages from the pin to the first router register, and that router."""
    nets = [design.nets.find(port_bit)]
    for stage in range(1, MAX_STAGES + 2):
        registers = design.registers_after(nets)
        if not registers:
            return None, None
        routers = {router_of(design, number) for number in registers} - {None}
        if routers:
            return stage, routers
        nets = [net for number in registers for net in design.pin_nets(number, "output")]
    return MAX_STAGES + 1, set()


def output_stages(design, port_bit):
    """Register stages between the last router register and the pin, and that router."""
    nets = [design.nets.find(port_bit)]
    for stage in range(0, MAX_STAGES + 1):
        registers = design.registers_before(nets)
        if not registers:
            return None, None
        routers = {router_of(design, number) for number in registers} - {None}
        if routers:
            return stage, routers
        nets = [net for number in registers for net in design.pin_nets(number, "input")]
    return MAX_STAGES + 1, set()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cluster", required=True)
    parser.add_argument("--router", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="zrtr_cluster")
    parser.add_argument("--cores", type=int, default=8)
    args = parser.parse_args()

    modules = read_verilog([args.router, args.cluster])
    if args.top not in modules or "zrtr_router" not in modules:
        raise CheckError("the netlists lack zrtr_cluster or zrtr_router")
    library = read_liberty(args.liberty)
    design = FlatDesign(modules, args.top, library)
    top = modules[args.top]

    failures = 0
    summaries = {}
    print(f"{'core':>4}  {'router':<16}  {'pins':>4}  {'in stages':>9}  {'out stages':>10}")
    for core in range(args.cores):
        expected_router = f"u_router_r{core // 4}c{core % 4}"
        in_stages, out_stages, problems = set(), set(), []
        pins = 0
        for group in INPUT_GROUPS + OUTPUT_GROUPS:
            port = f"core{core}_{group}"
            if port not in top.directions:
                raise CheckError(f"{args.top} has no port {port}")
            for bit in top.bits(port):
                pins += 1
                if top.directions[port] == "input":
                    stages, routers = input_stages(design, bit)
                    in_stages.add(stages)
                else:
                    stages, routers = output_stages(design, bit)
                    out_stages.add(stages)
                if stages is None:
                    problems.append(f"{bit} reaches no register")
                elif routers != {expected_router}:
                    problems.append(f"{bit} reaches {sorted(routers) or 'no router'} within {MAX_STAGES} stages")
        summary = (tuple(sorted(in_stages, key=str)), tuple(sorted(out_stages, key=str)))
        summaries[core] = summary
        text_in = ",".join(str(value) for value in summary[0])
        text_out = ",".join(str(value) for value in summary[1])
        print(f"{core:>4}  {expected_router:<16}  {pins:>4}  {text_in:>9}  {text_out:>10}")
        for problem in problems[:5]:
            print(f"      FAIL: {problem}")
        failures += len(problems)

    # Same stages on every core port, and few of them
    if len(set(summaries.values())) != 1:
        print("FAIL: the core ports of the eight routers differ in register stages")
        failures += 1
    for core, (in_values, out_values) in summaries.items():
        if len(in_values) != 1 or len(out_values) != 1:
            print(f"FAIL: the pins of core{core} differ in register stages")
            failures += 1
        for value in in_values + out_values:
            if value is None or value > MAX_STAGES:
                print(f"FAIL: core{core} has a path of more than {MAX_STAGES} stages or none")
                failures += 1
                break
    print("port-latency " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"port-latency FAIL: {error}")
        sys.exit(1)
