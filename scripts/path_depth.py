#!/usr/bin/env python3
"""Count the logic levels between registers of a synthesized ECP5 netlist, by unit."""
import argparse
import collections
import heapq
import json
import re
import sys

CONSTANTS = {"0", "1", "x", "z"}
CLOCK_PINS = {"CLK", "WCK", "CLKA", "CLKB", "CLKI", "ECLK", "SCLK", "ECLKI", "CLK0", "CLK1"}

# Pins of each combinational cell that reach each of its outputs. A CCU2C is split by half,
# so that S0 does not depend on the upper inputs.
CCU2C_LOW = ["A0", "B0", "C0", "D0", "CIN"]
CCU2C_ALL = CCU2C_LOW + ["A1", "B1", "C1", "D1"]
COMBINATIONAL = {
    "LUT4": ("lut", {"Z": ["A", "B", "C", "D"]}),
    "LUT2": ("lut", {"Z": ["A", "B"]}),
    "INV": ("lut", {"Z": ["A"]}),
    "PFUMX": ("lut", {"Z": ["ALUT", "BLUT", "C0"]}),
    "L6MUX21": ("lut", {"Z": ["D0", "D1", "SD"]}),
    "CCU2C": ("carry", {"S0": CCU2C_LOW, "S1": CCU2C_ALL, "COUT": CCU2C_ALL}),
}

# The LUT RAM reads without a clock, so its read address reaches the data output like a LUT,
# while the data output also starts paths from the stored words.
LUTRAM = "TRELLIS_DPR16X4"
LUTRAM_READ = {"DO": ["RAD"]}

KIND = {"TRELLIS_FF": "FF", "DP16KD": "RAM", "PDPW16KD": "RAM", LUTRAM: "LUTRAM",
        "MULT18X18D": "MULT", "ALU54B": "ALU"}


# yosys names a mapped cell after a net and names the nets around it after the cell, so the
# part before the first cell suffix is the RTL signal.
DERIVED = re.compile(r"_(LUT4|LUT2|INV|PFUMX|L6MUX21|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|"
                     r"PDPW16KD|MULT18X18D)_.*$")


class NetlistError(Exception):
    pass


class Cell:
    __slots__ = ("name", "type", "src", "scope", "pins", "unit")

    def __init__(self, name, cell_type, src, scope, pins):
        self.name = name
        self.type = cell_type
        self.src = src
        self.scope = scope
        self.pins = pins          # pin -> (direction, [bits])
        self.unit = None


def rtl_src(attributes):
    lines = []
    for part in attributes.get("src", "").split("|"):
        if not part or part.startswith("/") or "share/yosys" in part:
            continue
        file_name, _, position = part.rpartition(":")
        lines.append(f"{file_name}:{position.split('.')[0]}" if file_name else part)
    return lines


def bit_index(net, i):
    width = len(net["bits"])
    offset = net.get("offset", 0)
    return offset + (width - 1 - i if net.get("upto") else i)


# NETLIST LOADING
class Netlist:
    def __init__(self, data, top=None):
        modules = data.get("modules")
        if not isinstance(modules, dict) or not modules:
            raise NetlistError("no modules in the netlist")
        self.modules = modules
        if top is None:
            tops = [name for name, module in modules.items() if "top" in module.get("attributes", {})]
            if not tops:
                tops = [name for name, module in modules.items()
                        if "blackbox" not in module.get("attributes", {}) and module.get("cells")]
            if len(tops) != 1:
                raise NetlistError(f"cannot tell the top module among {sorted(tops)[:5]}")
            top = tops[0]
        if top not in modules:
            raise NetlistError(f"no module {top}")
        self.top = top
        self.cells = []
        self.names = collections.defaultdict(list)      # bit -> [(name, index, scope or None)]
        self.scopes = set()
        self.files = collections.defaultdict(set)        # RTL file -> scopes of its module
        self.next_bit = 1 + max((b for module in modules.values()
                                 for net in module.get("netnames", {}).values()
                                 for b in net["bits"] if isinstance(b, int)), default=0)
        self.inputs, self.outputs = [], []
        for port, desc in modules[top].get("ports", {}).items():
            for i, b in enumerate(desc["bits"]):
                if isinstance(b, int):
                    target = self.inputs if desc["direction"] == "input" else self.outputs
                    target.append((f"{port}[{i}]" if len(desc["bits"]) > 1 else port, b))
        self._add_source(modules[top].get("attributes", {}), ())
        self._add_module(top, (), None, set())
        if not any(cell.type != "$scopeinfo" for cell in self.cells):
            raise NetlistError(f"module {top} has no cells")
        self.cells = [cell for cell in self.cells if cell.type != "$scopeinfo"]

    def _is_submodule(self, cell_type):
        module = self.modules.get(cell_type)
        return module is not None and "blackbox" not in module.get("attributes", {}) \
            and "cells" in module

    def _add_source(self, attributes, scope):
        for line in rtl_src(attributes)[:1]:
            self.files[line.rpartition(":")[0]].add(scope)

    def _add_module(self, module_name, path, bit_map, stack):
        if module_name in stack:
            raise NetlistError(f"module {module_name} instantiates itself")
        module = self.modules[module_name]

        def remap(b):
            if not isinstance(b, int):
                return b
            if bit_map is None:
                return b
            if b not in bit_map:
                bit_map[b] = self.next_bit
                self.next_bit += 1
            return bit_map[b]

        prefix = ".".join(path) + "." if path else ""
        for name, net in module.get("netnames", {}).items():
            hdlname = net.get("attributes", {}).get("hdlname")
            scope = path + tuple(hdlname.split(" ")[:-1]) if hdlname else None
            for i, b in enumerate(net["bits"]):
                if isinstance(b, int):
                    self.names[remap(b)].append((prefix + name, bit_index(net, i), scope))

        for name, desc in module.get("cells", {}).items():
            cell_type = desc.get("type")
            attributes = desc.get("attributes", {})
            if cell_type == "$scopeinfo":
                scope = path + tuple(attributes.get("hdlname", name).split(" "))
                self.scopes.add(scope)
                self._add_source({"src": attributes.get("module_src", "")}, scope)
                continue
            connections = desc.get("connections", {})
            if self._is_submodule(cell_type):
                sub = self.modules[cell_type]
                inner = {}
                for port, port_desc in sub.get("ports", {}).items():
                    outer = connections.get(port, [])
                    for i, b in enumerate(port_desc["bits"]):
                        if isinstance(b, int) and i < len(outer):
                            inner[b] = remap(outer[i])
                hdlname = attributes.get("hdlname")
                inst = path + tuple(hdlname.split(" ") if hdlname else name.split("."))
                self.scopes.add(inst)
                self._add_source(sub.get("attributes", {}), inst)
                self._add_module(cell_type, inst, inner, stack | {module_name})
                continue
            directions = desc.get("port_directions")
            if directions is None:
                library = self.modules.get(cell_type, {}).get("ports")
                if library is None:
                    raise NetlistError(f"cell {prefix}{name} of type {cell_type} has no port directions")
                directions = {port: port_desc["direction"] for port, port_desc in library.items()}
            pins = {}
            for pin, bits in connections.items():
                if pin not in directions:
                    raise NetlistError(f"cell {prefix}{name}: pin {pin} has no direction")
                pins[pin] = (directions[pin], [remap(b) for b in bits])
            hdlname = attributes.get("hdlname")
            scope = path + tuple(hdlname.split(" ")[:-1] if hdlname else name.split(".")[:-1])
            self.cells.append(Cell(prefix + name, cell_type, rtl_src(attributes), scope, pins))


def load(path, top=None):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise NetlistError(f"{path} is not JSON: {error}")
    if not isinstance(data, dict):
        raise NetlistError(f"{path} is not a yosys JSON netlist")
    return Netlist(data, top)


# UNITS
def unit_of_scope(scope, scopes, level, top):
    """Name the unit of a scope path: its first `level` module instances."""
    found = []
    for n in range(1, len(scope) + 1):
        if scope[:n] in scopes:
            found.append(scope[:n])
    if not found:
        return top
    return ".".join(found[min(level, len(found)) - 1])


def assign_units(netlist, level):
    """Give every cell a unit and count how each was found.

    yosys names a mapped cell after a nearby net, which may belong to the next unit, so the
    name alone misplaces whole chains of LUTs. A cell whose RTL file belongs to one unit, or to
    the unit of its name, is placed there, and so is a cell with a name of its own (a memory).
    Every other cell takes the unit most common among its placed neighbours, wave by wave out
    from the placed cells, with one more vote for the unit of its name.
    """
    cache = {}

    def unit(scope):
        if scope not in cache:
            cache[scope] = unit_of_scope(scope, netlist.scopes, level, netlist.top)
        return cache[scope]

    file_units = {name: {unit(scope) for scope in scopes} for name, scopes in netlist.files.items()}
    cells = netlist.cells
    by_name, allowed = [], []
    counts = collections.Counter()
    for cell in cells:
        name_unit = unit(cell.scope)
        by_name.append(name_unit)
        units = file_units.get(cell.src[0].rpartition(":")[0]) if cell.src else None
        allowed.append(units)
        if units and (name_unit in units or len(units) == 1):
            cell.unit = name_unit if name_unit in units else next(iter(units))
            counts["source"] += 1
        elif not units and not DERIVED.search(cell.name):
            cell.unit = name_unit
            counts["own name"] += 1
        else:
            cell.unit = None

    drivers, sinks = {}, collections.defaultdict(list)
    for index, cell in enumerate(cells):
        for pin, (direction, bits) in cell.pins.items():
            for b in bits:
                if not isinstance(b, int) or pin in CLOCK_PINS:
                    continue
                if direction == "output":
                    drivers[b] = index
                else:
                    sinks[b].append(index)
    neighbours = [[] for _ in cells]
    for b, loads in sinks.items():
        source = drivers.get(b)
        if source is None:
            continue
        for index in loads:
            neighbours[index].append(source)
            neighbours[source].append(index)

    frontier = {n for index, cell in enumerate(cells) if cell.unit is not None
                for n in neighbours[index] if cells[n].unit is None}
    while frontier:
        placed = {}
        for index in sorted(frontier):
            votes = collections.Counter(cells[n].unit for n in neighbours[index]
                                        if cells[n].unit is not None
                                        and (not allowed[index] or cells[n].unit in allowed[index]))
            if not votes:
                continue
            if not allowed[index] or by_name[index] in allowed[index]:
                votes[by_name[index]] += 1
            top = max(votes.values())
            best = sorted(u for u, v in votes.items() if v == top)
            placed[index] = by_name[index] if by_name[index] in best else best[0]
        for index, name in placed.items():
            cells[index].unit = name
        counts["neighbours"] += len(placed)
        frontier = {n for index in placed for n in neighbours[index] if cells[n].unit is None}

    for index, cell in enumerate(cells):
        if cell.unit is None:
            cell.unit = by_name[index]
            counts["name"] += 1
        counts["renamed"] += cell.unit != by_name[index]
    return counts


# TIMING GRAPH
class Graph:
    def __init__(self, netlist, lut_weight, carry_weight):
        self.netlist = netlist
        self.driver = {}                                  # bit -> (cell index or None, pin)
        self.fanin = collections.defaultdict(list)        # bit -> [(input bit, cell index)]
        self.fanout = collections.defaultdict(list)       # bit -> [(output bit, cell index)]
        self.ends = collections.defaultdict(list)         # bit -> [(cell index or None, pin)]
        self.starts = {}                                  # bit -> unit
        self.weight = []                                  # per cell: (weight, luts, carries)
        self.unknown = collections.Counter()
        for index, cell in enumerate(netlist.cells):
            combinational = COMBINATIONAL.get(cell.type)
            if combinational:
                kind, arcs = combinational
            elif cell.type == LUTRAM:
                kind, arcs = "lut", LUTRAM_READ
            else:
                kind, arcs = None, {}
                if cell.type not in KIND:
                    self.unknown[cell.type] += 1
            self.weight.append((lut_weight, 1, 0) if kind == "lut" else
                               (carry_weight, 0, 1) if kind == "carry" else (0, 0, 0))
            for pin, (direction, bits) in cell.pins.items():
                if direction == "output":
                    for b in bits:
                        if not isinstance(b, int):
                            continue
                        if b in self.driver:
                            other = self.driver[b][0]
                            raise NetlistError(f"net bit {b} has two drivers: {cell.name} and "
                                               f"{netlist.cells[other].name if other is not None else 'a port'}")
                        self.driver[b] = (index, pin)
                        if pin not in arcs or cell.type == LUTRAM:
                            self.starts[b] = cell.unit
                elif pin not in CLOCK_PINS and not kind:
                    for b in bits:
                        if isinstance(b, int):
                            self.ends[b].append((index, pin))
            if cell.type == LUTRAM:
                for pin in ("DI", "WAD", "WRE"):
                    for b in cell.pins.get(pin, ("", []))[1]:
                        if isinstance(b, int):
                            self.ends[b].append((index, pin))
            for out_pin, in_pins in arcs.items():
                for out_bit in cell.pins.get(out_pin, ("", []))[1]:
                    if not isinstance(out_bit, int):
                        continue
                    sources = set()
                    for in_pin in in_pins:
                        bits = cell.pins.get(in_pin, ("", []))[1]
                        sources.update(b for b in bits if isinstance(b, int))
                    for b in sorted(sources):
                        self.fanin[out_bit].append((b, index))
                        self.fanout[b].append((out_bit, index))
        for name, b in netlist.inputs:
            if b in self.driver:
                continue
            self.driver[b] = (None, name)
            self.starts[b] = "pins"
        for name, b in netlist.outputs:
            self.ends[b].append((None, name))

    def order(self):
        """Topological order of the combinational bits; a loop raises NetlistError."""
        pending = {b: len(arcs) for b, arcs in self.fanin.items()}
        ready = [b for b in self.fanout if b not in pending]
        order = []
        while ready:
            b = ready.pop()
            for out_bit, _ in self.fanout[b]:
                pending[out_bit] -= 1
                if pending[out_bit] == 0:
                    order.append(out_bit)
                    ready.append(out_bit)
        if len(order) != len(pending):
            raise NetlistError("combinational loop through " + " -> ".join(self.loop(
                {b for b, count in pending.items() if count > 0})))
        return order

    def loop(self, stuck):
        """Cell names around one loop among the bits left over by the ordering."""
        start = next(iter(sorted(stuck)))
        seen, path, b = {}, [], start
        while b not in seen:
            seen[b] = len(path)
            for source, index in self.fanin[b]:
                if source in stuck:
                    path.append(self.netlist.cells[index].name)
                    b = source
                    break
            else:
                return [self.netlist.cells[self.driver[b][0]].name]
        cycle = path[seen[b]:]
        cycle.reverse()
        return cycle + cycle[:1]


# LONGEST PATHS
class Analysis:
    def __init__(self, netlist, level=1, lut_weight=1.0, carry_weight=1.0):
        self.netlist = netlist
        self.level = level
        self.names = {}
        self.placement = assign_units(netlist, level)
        self.graph = graph = Graph(netlist, lut_weight, carry_weight)
        order = graph.order()

        # arrival by start unit: bit -> {unit: (weight, luts, carries, previous bit, cell)}
        arrival = {b: {unit: (0.0, 0, 0, None, None)} for b, unit in graph.starts.items()}
        for b in order:
            best = dict(arrival.get(b, {}))
            for source, index in graph.fanin[b]:
                weight, luts, carries = graph.weight[index]
                for unit, (w, l, c, _, _) in arrival.get(source, {}).items():
                    key = (w + weight, l + luts)
                    if unit not in best or key > best[unit][:2]:
                        best[unit] = (w + weight, l + luts, c + carries, source, index)
            if best:
                arrival[b] = best
        self.arrival = arrival

        # depth to the next register: bit -> (weight, luts, carries, next bit or None, cell)
        required = {}
        for b in list(reversed(order)) + [b for b in graph.fanout if b not in graph.fanin]:
            required[b] = self._required(b, required)
        for b in graph.ends:
            if b not in required:
                required[b] = (0.0, 0, 0, None, None)
        self.required = required

    def _required(self, b, required):
        graph = self.graph
        best = (0.0, 0, 0, None, None) if b in graph.ends else None
        for out_bit, index in graph.fanout[b]:
            after = required.get(out_bit)
            if after is None:
                continue
            weight, luts, carries = graph.weight[index]
            candidate = (after[0] + weight, after[1] + luts, after[2] + carries, out_bit, index)
            if best is None or candidate[:2] > best[:2]:
                best = candidate
        return best

    # naming
    def cell_name(self, index):
        return self.netlist.cells[index].name if index is not None else "(pin)"

    def bit_name(self, b, unit=None):
        """The RTL name of a net bit, preferring the fewest levels inside the given unit."""
        if (b, unit) in self.names:
            return self.names[b, unit]
        names = self.netlist.names.get(b)
        if not names:
            return f"$bit{b}"
        rtl = [entry for entry in names if entry[2] is not None] or names

        def rank(entry):
            name, _, scope = entry
            inside = scope is not None and unit_of_scope(scope, self.netlist.scopes, self.level,
                                                         self.netlist.top) == unit
            return (not inside, name.count("."), len(name), name)

        name, index, _ = min(rtl, key=rank)
        stem = DERIVED.sub("", name)
        self.names[b, unit] = f"{name}[{index}]" if stem == name else stem
        return self.names[b, unit]

    def driver_unit(self, b):
        index, _ = self.graph.driver.get(b, (None, None))
        if index is None:
            return "pins" if b in self.graph.driver else None
        return self.netlist.cells[index].unit

    def clock(self, index):
        if index is None:
            return "-"
        for pin in ("CLK", "WCK", "CLKA", "SCLK", "CLKI"):
            bits = self.netlist.cells[index].pins.get(pin, ("", []))[1]
            if bits and isinstance(bits[0], int):
                return DERIVED.sub("", self.bit_name(bits[0])).removesuffix("[0]")
        return "-"

    def end_unit(self, index):
        return self.netlist.cells[index].unit if index is not None else "pins"

    # paths
    def path_to(self, b, unit):
        """Steps (cell index, bit) from the start register to bit b for paths from `unit`."""
        steps = []
        while True:
            _, _, _, source, index = self.arrival[b][unit]
            if source is None:
                steps.append((self.graph.driver[b][0], b))
                break
            steps.append((index, b))
            b = source
        steps.reverse()
        return steps

    def path_from(self, b):
        """Steps (cell index, bit) from bit b to the deepest register it reaches."""
        steps = []
        while True:
            _, _, _, out_bit, index = self.required[b]
            if out_bit is None:
                end = self.graph.ends.get(b)
                return steps, (end[0] if end else (None, None))
            steps.append((index, out_bit))
            b = out_bit

    def describe(self, steps, end):
        cells = []
        for index, b in steps + [(end[0], None)]:
            if index is None:
                cells.append({"cell": "(pin)", "unit": "pins", "type": "port", "src": []})
                continue
            cell = self.netlist.cells[index]
            src = cell.src or ([f"net {self.bit_name(b, cell.unit)}"] if b is not None else [])
            cells.append({"cell": cell.name, "unit": cell.unit, "type": cell.type, "src": src})
        return cells

    def pair_paths(self, per_pair=1):
        """Deepest paths for every (start unit, end unit), per_pair distinct end cells each."""
        pairs = collections.defaultdict(dict)
        for b, ends in self.graph.ends.items():
            for unit, (w, l, c, _, _) in self.arrival.get(b, {}).items():
                for index, pin in ends:
                    key = (unit, self.end_unit(index))
                    found = pairs[key].get(index)
                    if found is None or (w, l) > found[0][:2]:
                        pairs[key][index] = ((w, l, c), b, pin)
        result = {}
        for key, by_end in pairs.items():
            best = heapq.nlargest(per_pair, by_end.items(), key=lambda item: item[1][0][:2])
            result[key] = []
            for index, ((w, l, c), b, pin) in best:
                steps = self.path_to(b, key[0])
                result[key].append({
                    "start_unit": key[0], "end_unit": key[1], "weight": round(w, 3), "luts": l,
                    "carries": c, "start": self.cell_name(steps[0][0]),
                    "end": self.cell_name(index), "end_pin": pin,
                    "clocks": f"{self.clock(steps[0][0])} > {self.clock(index)}",
                    "cells": self.describe(steps, (index, pin)),
                })
        return result

    def crossings(self, threshold):
        """Nets from a cell of one unit into a cell of another, grouped by net name."""
        graph = self.graph
        groups = {}
        for b in set(graph.fanout) | set(graph.ends):
            source_unit = self.driver_unit(b)
            if source_unit is None or b not in self.arrival:
                continue
            before = max(self.arrival[b].values(), key=lambda entry: entry[:2])
            sinks = [(out_bit, index) for out_bit, index in graph.fanout[b]]
            sinks += [(None, index) for index, _ in graph.ends.get(b, [])]
            for out_bit, index in sinks:
                sink_unit = self.end_unit(index)
                if sink_unit == source_unit:
                    continue
                if out_bit is None:
                    after = (0.0, 0, 0)
                else:
                    later = self.required.get(out_bit)
                    if later is None:
                        continue
                    weight, luts, carries = graph.weight[index]
                    after = (later[0] + weight, later[1] + luts, later[2] + carries)
                name = self.bit_name(b, source_unit)
                key = (source_unit, sink_unit, name.rpartition("[")[0] if name.endswith("]") else name)
                group = groups.setdefault(key, {"bits": set(), "before": 0.0, "after": 0.0,
                                                "total": -1.0})
                group["bits"].add(b)
                group["before"] = max(group["before"], before[0])
                group["after"] = max(group["after"], after[0])
                if before[0] + after[0] > group["total"]:
                    group.update(total=before[0] + after[0], worst=(b, out_bit, index))
        result = []
        for (source_unit, sink_unit, name), group in groups.items():
            if group["before"] <= threshold and group["after"] <= threshold:
                continue
            b, out_bit, index = group["worst"]
            unit = max(self.arrival[b], key=lambda u: self.arrival[b][u][:2])
            head = self.path_to(b, unit)
            if out_bit is None:
                tail, end = [], (index, None)
            else:
                tail, end = self.path_from(out_bit)
                tail = [(index, out_bit)] + tail
            result.append({
                "from": source_unit, "to": sink_unit, "net": name, "bits": len(group["bits"]),
                "before": round(group["before"], 3), "after": round(group["after"], 3),
                "total": round(group["total"], 3), "start": self.cell_name(head[0][0]),
                "clocks": f"{self.clock(head[0][0])} > {self.clock(end[0])}",
                "start_unit": unit, "end": self.cell_name(end[0]), "end_unit": self.end_unit(end[0]),
                "cells": self.describe(head + tail, end),
            })
        result.sort(key=lambda item: (-item["total"], item["from"], item["to"], item["net"]))
        return result

    def fanouts(self, count):
        """The nets with the most sink pins, clock pins left out, and the units they reach."""
        loads = []
        for b in set(self.graph.fanout) | set(self.graph.ends):
            sinks = [index for _, index in self.graph.fanout[b]]
            sinks += [index for index, _ in self.graph.ends.get(b, [])]
            loads.append((len(sinks), b, sinks))
        result = []
        for pins, b, sinks in heapq.nlargest(count, loads, key=lambda item: (item[0], -item[1])):
            reached = collections.Counter(self.end_unit(index) for index in sinks)
            index = self.graph.driver.get(b, (None, None))[0]
            result.append({"net": self.bit_name(b, self.driver_unit(b)), "pins": pins,
                           "driver": self.cell_name(index),
                           "driver_type": self.netlist.cells[index].type if index is not None else "port",
                           "driver_unit": self.driver_unit(b), "units": dict(reached.most_common())})
        return result


# REPORT
def short(name, width=90):
    return name if len(name) <= width else name[:width - 3] + "..."


def format_cells(cells):
    lines = []
    for cell in cells:
        lines.append(f"      {cell['unit']:<16} {cell['type']:<12} {short(cell['cell'])}"
                     + (f"  ({', '.join(cell['src'][:2])})" if cell["src"] else ""))
    return lines


def report(analysis, pairs, crossings, fanouts, args, cross_only):
    netlist = analysis.netlist
    counts = collections.Counter(cell.type for cell in netlist.cells)
    out = [f"netlist {args.netlist}, top {netlist.top}, {len(netlist.cells)} cells "
           f"({', '.join(f'{n} {t}' for t, n in counts.most_common(8))})",
           f"weights: LUT {args.lut_weight}, carry cell {args.carry_weight}; "
           f"crossing threshold {args.threshold} levels; units at hierarchy level {args.level}",
           f"units found from the RTL source {analysis.placement['source']}, from the cell's own "
           f"name {analysis.placement['own name']}, from neighbours "
           f"{analysis.placement['neighbours']}, from the name alone {analysis.placement['name']}; "
           f"unit differs from the name for {analysis.placement['renamed']} cells"]
    if analysis.graph.unknown:
        out.append("cell types taken as registers: "
                   + ", ".join(f"{t} {n}" for t, n in sorted(analysis.graph.unknown.items())))

    out += ["", "DEEPEST PATH PER UNIT PAIR",
            f"{'start unit':<16} {'end unit':<16} {'depth':>7} {'LUT':>4} {'carry':>5}  start -> end"]
    flat = sorted((path for paths in pairs.values() for path in paths),
                  key=lambda p: (-p["weight"], p["start_unit"], p["end_unit"]))
    for path in flat:
        if cross_only and path["start_unit"] == path["end_unit"]:
            continue
        out.append(f"{path['start_unit']:<16} {path['end_unit']:<16} {path['weight']:>7} "
                   f"{path['luts']:>4} {path['carries']:>5}  {short(path['start'], 60)} -> "
                   f"{short(path['end'], 60)}.{path['end_pin']}")
    out += ["", "PATHS OF THE DEEPEST CROSS-UNIT PAIRS"]
    cross = [p for p in flat if p["start_unit"] != p["end_unit"]][:args.paths]
    for path in cross:
        out.append(f"  {path['start_unit']} -> {path['end_unit']}: depth {path['weight']} "
                   f"({path['luts']} LUT, {path['carries']} carry), clocks {path['clocks']}")
        out += format_cells(path["cells"])

    out += ["", f"UNIT CROSSINGS WITH MORE THAN {args.threshold} LEVELS ON EITHER SIDE",
            f"{'from':<16} {'to':<16} {'bits':>5} {'before':>7} {'after':>7} {'total':>7}  net"]
    for item in crossings:
        out.append(f"{item['from']:<16} {item['to']:<16} {item['bits']:>5} {item['before']:>7} "
                   f"{item['after']:>7} {item['total']:>7}  {item['net']}")
    out += ["", "PATHS THROUGH THE DEEPEST CROSSINGS"]
    for item in crossings[:args.paths]:
        out.append(f"  {item['from']} -> {item['to']} on {item['net']}: before {item['before']}, "
                   f"after {item['after']}, clocks {item['clocks']}")
        out += format_cells(item["cells"])

    out += ["", "HIGHEST FANOUT NETS (clock pins not counted)",
            f"{'pins':>6}  {'driver unit':<16} {'driver':<10} net, units reached"]
    for item in fanouts:
        units = ", ".join(f"{u} {n}" for u, n in item["units"].items())
        out.append(f"{item['pins']:>6}  {str(item['driver_unit']):<16} {item['driver_type']:<10} "
                   f"{item['net']}: {units}")
    return "\n".join(out) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="yosys JSON netlist")
    parser.add_argument("--top", help="top module (default: the one marked top)")
    parser.add_argument("--level", type=int, default=1,
                        help="hierarchy levels that name a unit (default 1)")
    parser.add_argument("--threshold", type=float, default=2,
                        help="report crossings with more levels than this on either side")
    parser.add_argument("--lut-weight", type=float, default=1.0)
    parser.add_argument("--carry-weight", type=float, default=1.0)
    parser.add_argument("--paths", type=int, default=20, help="paths printed cell by cell")
    parser.add_argument("--per-pair", type=int, default=1,
                        help="paths kept for each unit pair, each to its own end cell")
    parser.add_argument("--fanout", type=int, default=30, help="nets in the fanout table")
    parser.add_argument("--all-pairs", action="store_true",
                        help="list paths that start and end in one unit too")
    parser.add_argument("--out", help="write the report here as well as to stdout")
    parser.add_argument("--json", help="write the figures as JSON")
    args = parser.parse_args(argv)
    if args.level < 1:
        parser.error("--level must be at least 1")

    try:
        netlist = load(args.netlist, args.top)
        analysis = Analysis(netlist, args.level, args.lut_weight, args.carry_weight)
    except NetlistError as error:
        print(f"path_depth: error: {error}", file=sys.stderr)
        return 1
    if not analysis.graph.ends or not analysis.arrival:
        print("path_depth: error: the netlist has no register-to-register path", file=sys.stderr)
        return 1

    pairs = analysis.pair_paths(args.per_pair)
    crossings = analysis.crossings(args.threshold)
    fanouts = analysis.fanouts(args.fanout)
    text = report(analysis, pairs, crossings, fanouts, args, not args.all_pairs)
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"pairs": [p for paths in pairs.values() for p in paths],
                       "crossings": crossings, "fanouts": fanouts}, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
