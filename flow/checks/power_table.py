#!/usr/bin/env python3
import argparse
import collections
import gzip
import json
import os
import re
import sys
import tomllib
from pathlib import Path

# core clock of 1 GHz: a clock pin toggles twice a cycle
EDGES_PER_SECOND = 2e9
CYCLES_PER_SECOND = 1e9
TOLERANCE_MW = 0.005
PHYSICAL = "fill, tap and edge cells"


class Fault(Exception):
    pass


def stage(match, context, offset=0):
    index = match.group("stage")
    if index is None:
        return context["first_stage"][match.group("first")] + offset
    return int(index) + offset


# units, first match wins
# A unit of None marks a module's own cells, which take the unit of the named cells that they drive.
TILE_UNITS = [
    ("T1", "phase stages (u_engine.u_phase_0, g_phase)", r"^u_engine\.(u_phase_0|g_phase\[\d+\])\."),
    ("T2", "angle stages (u_engine.u_angle_0, g_angle)", r"^u_engine\.(u_angle_0|g_angle\[\d+\])\."),
    ("T3", "entry scale delay line or ring (u_scale.g_delay, g_ring)",
     r"^u_engine\.u_scale\.(g_delay\[\d+\]\.|g_ring\[\d+\]\.|aligned\[|slot\[)"),
    ("T4", "entry scale parts (u_scale, other)", r"^u_engine\.u_scale\."),
    ("T5", "stage control (g_control, g_gate, stage_valid)",
     r"^u_engine\.(g_control\[\d+\]\.|g_gate\[\d+\]\.|g_tail\[\d+\]\.|tail(_slot)?\[|stage_valid\[|code_[ab]\[)"),
    ("T6", "gain correction and result registers", r"^u_engine\.(result_|u_correct_)"),
    (None, None, r"^u_engine\."),
    ("T7", "u_storage", r"^u_storage\."),
    ("T8", "u_drain", r"^u_drain\."),
    ("T9", "chain registers and decode (rls_tile)",
     r"^(in_\w+|chain_out_\w+|tile_index|reset_n|drain_entry)(\[\d+\])?\$"
     r"|^(u_out_gate|u_drain_gate|u_offset)\.|^_\d+_$"),
]

TOP_UNITS = [
    ("P1", "tiles (u_tile_0 to u_tile_7)", r"^u_tile_\d+$"),
    ("P2", "u_west.u_input_stage", r"^u_west\.u_input_stage\."),
    ("P3", "u_west.u_correlator_bank", r"^u_west\.u_correlator_bank\."),
    ("P4", "u_west.u_search", r"^u_west\.u_search\."),
    ("P5", "u_west.u_history", r"^u_west\.u_history\."),
    ("P6", "u_west.u_checkpoint", r"^u_west\.u_checkpoint\."),
    ("P7", "u_west.u_sequencer", r"^u_west\.u_sequencer\."),
    ("P8", "u_west.u_regressor", r"^u_west\.u_regressor\."),
    (None, None, r"^u_west\._\d+_$"),
    ("P9", "u_west, own registers", r"^u_west\."),
    ("P10", "u_east", r"^u_east\."),
    ("P11", "return stages (u_return_stage_0 to 7)", r"^u_return_stage_\d+\."),
    ("P12", "u_register_file", r"^u_register_file\."),
    ("P13", "u_axi_slave", r"^u_axi_slave\."),
    ("P14", "resets, AXI clock mux and rls_top's own logic",
     r"^(u_core_reset_sync|u_axi_reset_sync|u_axi_clock_mux)\.|^\w+(\[\d+\])*\$|^_\d+_$"),
]

# register groups: id, name, pattern, then the valid signal as (label, kind, name) or the reason for none
# kind "register" reads the named register's output, "pin" reads the pin's static probability.
TILE_GROUPS = [
    ("TR1", "phase stage words (x_out, y_out)",
     r"^u_engine\.((?P<first>u_phase_0)|g_phase\[(?P<stage>\d+)\]\.u_stage)\.(x_out|y_out)\[",
     lambda match, context: ("u_engine.stage_valid[k]", "register",
                             f"u_engine.stage_valid[{stage(match, context)}]")),
    ("TR2", "angle stage words (a_re_out, a_im_out, b_re_out, b_im_out)",
     r"^u_engine\.((?P<first>u_angle_0)|g_angle\[(?P<stage>\d+)\]\.u_stage)\.(a_re_out|a_im_out|b_re_out|b_im_out)\[",
     lambda match, context: ("u_engine.stage_valid[k]", "register",
                             f"u_engine.stage_valid[{stage(match, context)}]")),
    ("TR3", "stage directions (own_direction, stored_negative)",
     r"^u_engine\.((?P<first>u_angle_0)|g_(phase|angle)\[(?P<stage>\d+)\]\.u_stage)\.(own_direction|stored_negative)\[",
     lambda match, context: ("u_engine.stage_valid[k-1]", "register",
                             f"u_engine.stage_valid[{stage(match, context, -1)}]")),
    ("TR4", "row directions and codes (negative_a/b, fold_a/b, code_a/b)",
     r"^u_engine\.((u_phase_0|u_angle_0|g_(phase|angle)\[\d+\]\.u_stage)\.(negative|fold)_[ab]\$|code_[ab]\[)",
     "none: held for the row between its elements"),
    ("TR5", "stage control (g_control[k].control), and from release 1.1 the tag ring (g_tail[r], tail)",
     r"^u_engine\.(g_control\[(?P<stage>\d+)\]\.control|g_tail\[(?P<row>\d+)\]\.value|(?P<tail>tail))\[",
     lambda match, context: (
         ("u_engine.stage_valid[k]", "register", f"u_engine.stage_valid[{stage(match, context)}]")
         if match.group("stage") else
         ("row r's gate enable", "pin", f"u_engine.g_tail[{match.group('row')}].u_gate.u_icg.ENA")
         if match.group("row") else
         ("u_engine.stage_valid[2M-1]", "register", f"u_engine.stage_valid[{2 * context['micro_rotations'] - 1}]"))),
    ("TR6", "entry scale delay line (g_delay[k].value), and from release 1.1 its ring (g_ring[r], aligned)",
     r"^u_engine\.u_scale\.(g_delay\[(?P<stage>\d+)\]\.value|g_ring\[(?P<row>\d+)\]\.value|(?P<aligned>aligned))\[",
     lambda match, context: (
         ("u_engine.stage_valid[k]", "register", f"u_engine.stage_valid[{stage(match, context)}]")
         if match.group("stage") else
         ("row r's gate enable", "pin", f"u_engine.u_scale.g_ring[{match.group('row')}].u_gate.u_icg.ENA")
         if match.group("row") else
         ("u_engine.stage_valid[M-1]", "register", f"u_engine.stage_valid[{context['micro_rotations'] - 1}]"))),
    ("TR7", "entry scale stages 1 to 3 (read_entry, code_hot, forgotten_entry, sum_row, carry_row)",
     r"^u_engine\.u_scale\.((?P<one>read_entry|g_part\[\d+\]\.code_hot)|(?P<two>forgotten_entry)"
     r"|g_part\[\d+\]\.(sum_row|carry_row))\[",
     lambda match, context: ("u_engine.stage_valid[1 to 3]", "register",
                             f"u_engine.stage_valid[{1 if match.group('one') else 2 if match.group('two') else 3}]")),
    ("TR8", "result registers (result_entry, result_element, tag, flags)",
     r"^u_engine\.result_(row|boundary|hold|flush|tag|offset|entry|element)[\[$]",
     lambda match, context: ("u_engine.result_valid", "register", "u_engine.result_valid")),
    ("TR9", "valid bits (stage_valid, result_valid, in_valid, chain_out_valid)",
     r"^(u_engine\.(stage_valid\[\d+\]|result_valid)|in_valid|chain_out_valid)\$",
     "none: these are the valid signals"),
    ("TR10", "storage slots (g_row_a, g_row_b)",
     r"^u_storage\.g_row_(?P<row>[ab])\[(?P<slot>\d+)\]\.g_(entry|diagonal)\.value\[",
     lambda match, context: ("enable_a, enable_b (slot write)", "pin",
                             f"u_storage.g_row_{match.group('row')}[{match.group('slot')}].u_gate.u_icg.ENA")),
    ("TR11", "chain input registers (in_data, in_op, in_tag)",
     r"^in_(data|op|tag)\[",
     lambda match, context: ("in_valid", "register", "in_valid")),
    ("TR12", "chain output registers (chain_out_data, op, tag)",
     r"^chain_out_(data|op|tag)\[",
     lambda match, context: ("chain_out_valid", "register", "chain_out_valid")),
    ("TR13", "drained entry (drain_entry)",
     r"^drain_entry\[",
     lambda match, context: ("drain_reading", "pin", "u_drain_gate.u_icg.ENA")),
    ("TR14", "drain sequence (u_drain)", r"^u_drain\.", "none: control state"),
    ("TR15", "reset and tile index pin registers", r"^(reset_n|tile_index(\[\d+\])?)\$",
     "none: reset and configuration"),
]

TOP_GROUPS = [
    ("PR1", "correlator delay line (tap, spare, hold, reference selects)",
     r"^u_west\.u_correlator_bank\.(tap|spare|hold|sum_select|difference_select|negate_sum|negate_difference)\[",
     lambda match, context: ("line_shift", "register", "u_west.u_search.line_shift")),
    ("PR2", "correlator accumulators (g_lag[j].sum, difference)",
     r"^u_west\.u_correlator_bank\.g_lag\[\d+\]\.u_correlator\.(sum|difference)\[",
     lambda match, context: ("accumulate (active_2)", "register", "u_west.u_search.active_2")),
    ("PR3", "correlator metrics (g_lag[j].metric, exceeds)",
     r"^u_west\.u_correlator_bank\.g_lag\[\d+\]\.u_correlator\.(metric|exceeds)[\[$]",
     lambda match, context: ("capture", "register", "u_west.u_search.capture")),
    ("PR4", "input stage edge registers (edge_symbol, edge_reference, edge_pilot)",
     r"^u_west\.u_input_stage\.edge_(symbol[01]|reference[01]|pilot)[\[$]",
     lambda match, context: ("edge_valid", "register", "u_west.u_input_stage.edge_valid")),
    ("PR5", "input stage copies (history_word, search_symbol, search_signs, search_pilot)",
     r"^u_west\.u_input_stage\.(history_word[01]|search_symbol[01]|search_signs|search_pilot)[\[$]",
     lambda match, context: ("line_shift (edge_valid one cycle later)", "register", "u_west.u_search.line_shift")),
    ("PR6", "history delay words (delayed_word0, delayed_word1)",
     r"^u_west\.u_history\.delayed_word[01]\[(?P<index>[01])\]\[",
     lambda match, context: ("pipe_write[1], pipe_write[2]", "register",
                             f"u_west.u_history.pipe_write[{int(match.group('index')) + 1}]")),
    ("PR7", "history packing register (packed_word, commit_position)",
     r"^u_west\.u_history\.(packed_word[01]|packed_slot|packed_count_ok|commit_position)[\[$]",
     lambda match, context: ("commit_valid", "register", "u_west.u_history.commit_valid")),
    ("PR8", "checkpoint write data (ram_write_data)",
     r"^u_west\.u_checkpoint\.ram_write_data\[",
     lambda match, context: ("ram_write", "register", "u_west.u_checkpoint.ram_write")),
    ("PR9", "sequencer chain registers (chain_data, chain_op, chain_tag)",
     r"^u_west\.u_sequencer\.chain_(data|op|tag)\[",
     lambda match, context: ("chain_valid", "register", "u_west.u_sequencer.chain_valid")),
    ("PR10", "return stage payload (out_data, out_tag, out_kind)",
     r"^u_return_stage_(?P<index>\d+)\.out_(data|tag|kind)[\[$]",
     lambda match, context: ("u_return_stage_k.out_valid", "register",
                             f"u_return_stage_{match.group('index')}.out_valid")),
    ("PR11", "east input registers (in_data, in_op, in_tag)",
     r"^u_east\.in_(data|op|tag)\[",
     lambda match, context: ("in_valid", "register", "u_east.in_valid")),
    ("PR12", "east return registers (ret_data, ret_tag, ret_kind)",
     r"^u_east\.ret_(data|tag|kind)[\[$]",
     lambda match, context: ("ret_valid", "register", "u_east.ret_valid")),
    ("PR13", "weight scaler operands (operand, operand_triple, digits, partial)",
     r"^u_east\.u_weight_unit\.u_scaler\.(operand|operand_triple|digits|partial|low_bit)[\[$]",
     lambda match, context: ("busy", "register", "u_east.u_weight_unit.u_scaler.busy")),
]

LEVELS = {
    "rls_tile": (TILE_UNITS, TILE_GROUPS, {"u_phase_0": 1}),
    "rls_top": (TOP_UNITS, TOP_GROUPS, {}),
}

# SRAM ports, each clock pin with the enable of its accesses
# Every enable is active high in the SRAM models, and Liberty's power conditions on the write data
# agree for we_in and wen_in. Liberty charges a clock pin's edges whatever the enables are.
SRAM_PORTS = {
    "fakeram_256x64": [("", "clk", "ce_in")],
    "fakeregfile_128x64": [("w", "wclk", "wen_in"), ("r", "rclk", "ren_in")],
}


def read_text(path):
    try:
        if path.suffix == ".gz":
            with gzip.open(path, "rt") as handle:
                return handle.read()
        return path.read_text()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")


# liberty
LIBERTY_TOKEN = re.compile(
    r'\b(?P<group>cell|pin|bus|pg_pin)\s*\(\s*"?(?P<name>[^")\s]+)"?\s*\)'
    r'|\bdirection\s*:\s*"?(?P<direction>\w+)'
    r'|\b(?P<state>ff|latch|statetable)\s*\('
    r'|\b(?P<gate>clock_gating_integrated_cell)\s*:'
    r'|\b(?P<clock>clock)\s*:\s*true')


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        for token in LIBERTY_TOKEN.finditer(read_text(path)):
            if token.group("group") == "cell":
                cell = cells.setdefault(token.group("name"),
                                        {"kind": "logic", "pins": {}, "clocks": set(), "file": path})
                pin = None
            elif cell is None:
                continue
            elif token.group("group") in ("pin", "bus"):
                pin = token.group("name")
            elif token.group("group") == "pg_pin":
                pin = None
            elif token.group("direction") and pin:
                cell["pins"][pin] = token.group("direction")
            elif token.group("gate"):
                cell["kind"] = "gate"
            elif token.group("state") and cell["kind"] != "gate":
                cell["kind"] = "register"
            elif token.group("clock") and pin:
                cell["clocks"].add(pin)
    return cells


def clock_pin_energy(cell, pin):
    text = read_text(cell["file"])
    units = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text), re.search(r'voltage_unit\s*:\s*"1V"', text)
    if not all(units):
        raise Fault(f"{cell['file']}: energy units other than pF and V")
    found = re.search(rf"\bpin\s*\(\s*{pin}\s*\)\s*\{{(.*?)(?=\bpin\s*\(|\bbus\s*\()", text, re.S)
    if not found:
        raise Fault(f"{cell['file']}: no pin {pin}")
    energies = []
    for edge in ("rise_power", "fall_power"):
        value = re.search(rf"\b{edge}\s*\([^)]*\)\s*\{{[^}}]*?values\s*\(\s*\"\s*([-0-9.eE+]+)", found.group(1))
        if not value:
            raise Fault(f"{cell['file']}: pin {pin} has no {edge}")
        energies.append(float(value.group(1)))
    return energies


# netlist
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|\w+)\s*;", re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, liberty):
    text = read_text(path)
    ports = {}
    for direction, high, low, name in PORT.findall(text):
        name = plain(name)
        if high:
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    instances = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
        else:
            loads[port].append(("port", port))
    for cell_name, name, body in INSTANCE.findall(text):
        if cell_name == "module":
            continue
        name = plain(name)
        pins = {}
        for pin, nets in CONNECTION.findall(body):
            nets = [plain(net) for net in nets.strip().strip("{}").split(",") if net.strip()]
            pins[pin] = nets
        instances[name] = (cell_name, pins)
        if not pins:
            continue
        cell = liberty.get(cell_name)
        if cell is None:
            raise Fault(f"{path}: {name} is a {cell_name}, which no Liberty file describes")
        for pin, nets in pins.items():
            direction = cell["pins"].get(pin)
            if direction is None:
                raise Fault(f"{path}: {cell_name} has no pin {pin} in Liberty")
            for net in nets:
                if direction == "output":
                    if net in drivers:
                        raise Fault(f"{path}: net {net} has two drivers")
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    if not instances:
        raise Fault(f"{path}: no instances")
    return instances, drivers, loads


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for line in read_text(path).splitlines():
        if not line.startswith("set "):
            continue
        found = pattern.match(line)
        if not found:
            raise Fault(f"{path}: unparsed line '{line}'")
        activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        raise Fault(f"{path}: no activity")
    return activity


def read_power(path):
    power = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Fault(f"{path}: unexpected header")
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Fault(f"{path}:{index}: {len(fields)} fields, not 6")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise Fault(f"{path}:{index}: a figure is not a number")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise Fault(f"{path}:{index}: the parts do not add up to the total")
        power[fields[0]] = (fields[1], internal, switching, leakage)
    return power


def merge(into, extra):
    for key, value in extra.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        else:
            into.setdefault(key, value)


def read_config(root, name):
    path = root / "signoff" / f"{name}.toml"
    try:
        config = tomllib.loads(read_text(path))
        if "include" in config:
            merge(config, tomllib.loads(read_text(root / config["include"])))
    except tomllib.TOMLDecodeError as error:
        raise Fault(f"{path}: {error}")
    return config


class Level:
    def __init__(self, run):
        self.run = run
        # build/ is usually a link out of the checkout, so the path is made absolute without following it
        self.root = Path(os.path.abspath(run)).parent.parent.parent
        try:
            self.report = json.loads(read_text(run / "report.json"))
        except json.JSONDecodeError as error:
            raise Fault(f"{run}/report.json: {error}")
        self.name = self.report.get("name")
        if self.name not in LEVELS:
            raise Fault(f"{run}/report.json names the level {self.name}, which has no unit rules")
        self.units, self.group_rules, first_stage = LEVELS[self.name]
        self.unit_patterns = [(key, re.compile(pattern)) for key, label, pattern in self.units]
        self.config = read_config(self.root, self.name)

        libraries = re.search(r"^set ::so::libs \[list (.*)\]$", read_text(run / "power" / "power.tcl"), re.M)
        if not libraries:
            raise Fault(f"{run}/power/power.tcl lists no Liberty files")
        self.liberty = read_liberty([Path(path) for path in re.findall(r'"([^"]+)"', libraries.group(1))])
        self.instances, self.drivers, self.loads = read_netlist(run / "layout" / "final.v", self.liberty)
        self.power = read_power(run / "power" / "instances.tsv")
        self.activity = read_activity(run / "activity" / "activity.tcl")
        sdc = read_text(run / "power" / "mode.sdc")
        self.clock_ports = re.findall(r"^create_clock\b.*\[get_ports \{?([^}\]\s]+)\}?\]", sdc, re.M)
        if not self.clock_ports:
            raise Fault(f"{run}/power/mode.sdc creates no clock on a port")

        # the netlist leaves out fill and tap cells, which have no Liberty view
        missing = self.instances.keys() - self.power.keys()
        extra = {name for name in self.power.keys() - self.instances.keys() if self.power[name][0] in self.liberty}
        if missing or extra:
            example = sorted(missing or extra)[0]
            raise Fault(f"{len(missing)} instances of the netlist have no power and {len(extra)} rows of the power "
                        f"table are not in the netlist (for example {example})")
        for name in self.power.keys() - self.instances.keys():
            self.instances[name] = (self.power[name][0], {})

        self.macro_mw = self.config.get("power", {}).get("macro_mw", {})
        self.partitions = {macro["name"]: macro for macro in self.config.get("macro", []) if "report" in macro}
        self.partition_levels = {}
        for name, macro in self.partitions.items():
            self.partition_levels[name] = Level((self.root / macro["report"]).parent)

        # the angle section's first stage follows the phase section's stages, half of stage_valid
        self.context = {"first_stage": dict(first_stage)}
        stages = [int(found.group(1)) for found in
                  (re.match(r"^u_engine\.stage_valid\[(\d+)\]\$", name) for name in self.instances) if found]
        if stages:
            self.context["first_stage"]["u_angle_0"] = max(stages) // 2 + 1
            self.context["micro_rotations"] = max(stages) // 2

        self.classify()
        self.trace_clocks()
        self.assign_units()
        self.add_up()

    def kind(self, name):
        cell_name, pins = self.instances[name]
        if not pins:
            return "physical"
        if cell_name in self.partitions:
            return "partition"
        if cell_name in self.macro_mw:
            return "sram"
        return self.liberty[cell_name]["kind"]

    def classify(self):
        self.kinds = {name: self.kind(name) for name in self.instances}
        self.named = {}
        for name, kind in self.kinds.items():
            if kind == "physical":
                continue
            for key, pattern in self.unit_patterns:
                if pattern.search(name):
                    self.named[name] = key
                    break
            else:
                self.named[name] = None
            if self.named[name] is None and kind != "logic":
                raise Fault(f"{kind} {name} matches no unit")

    def output_nets(self, name):
        cell_name, pins = self.instances[name]
        directions = self.liberty[cell_name]["pins"]
        return [net for pin, nets in pins.items() if directions.get(pin) == "output" for net in nets]

    def input_nets(self, name):
        cell_name, pins = self.instances[name]
        directions = self.liberty[cell_name]["pins"]
        return [net for pin, nets in pins.items() if directions.get(pin) == "input" for net in nets]

    # clock network
    # Every cell on a net that a clock port reaches through buffers, inverters, gates and muxes is a
    # clock cell. It is charged to the units of the clock pins below it, in proportion to their count.
    def trace_clocks(self):
        self.clock_cells = set()
        self.clock_nets = set()
        sinks = {}
        order = []
        pending = list(self.clock_ports)
        while pending:
            net = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            order.append(net)
            for name, pin in self.loads.get(net, []):
                if name == "port":
                    raise Fault(f"clock net {net} leaves by the port {pin}")
                kind = self.kinds[name]
                cell = self.liberty[self.instances[name][0]]
                if kind in ("register", "sram", "partition"):
                    if pin not in cell["clocks"]:
                        raise Fault(f"clock net {net} reaches the data pin {name}/{pin}")
                    continue
                if kind == "gate" and pin not in cell["clocks"]:
                    raise Fault(f"clock net {net} reaches the enable {name}/{pin}")
                self.clock_cells.add(name)
                pending.extend(self.output_nets(name))

        for name, kind in self.kinds.items():
            if kind == "gate" and name not in self.clock_cells:
                raise Fault(f"clock gate {name} is on no clock net")
            if kind == "register":
                clocks = self.liberty[self.instances[name][0]]["clocks"]
                nets = [net for pin in clocks for net in self.instances[name][1].get(pin, [])]
                if not nets or not all(net in self.clock_nets for net in nets):
                    raise Fault(f"register {name} is clocked from no clock net")

        # sink counts by unit, from the leaves up
        # A net's count needs the counts of every net that its clock cells drive. The order of discovery
        # is no such order where a cell has two clock inputs (the AXI clock mux), so each count is taken
        # depth first and kept.
        def count_sinks(net, path=()):
            if net in sinks:
                return sinks[net]
            if net in path:
                raise Fault(f"clock net {net} drives itself")
            counts = collections.Counter()
            for name, pin in self.loads.get(net, []):
                if name in self.clock_cells:
                    for output in self.output_nets(name):
                        counts.update(count_sinks(output, path + (net,)))
                else:
                    counts[self.named[name]] += 1
            sinks[net] = counts
            return counts

        for net in reversed(order):
            count_sinks(net)
        self.clock_share = {}
        for name in self.clock_cells:
            counts = collections.Counter()
            for net in self.output_nets(name):
                counts.update(sinks[net])
            total = sum(counts.values())
            if not total:
                raise Fault(f"clock cell {name} clocks nothing")
            self.clock_share[name] = {unit: count / total for unit, count in counts.items()}

    # a module's own cells and the layout's buffers follow the named cells that they drive, or else
    # the named cell that drives them
    def assign_units(self):
        reach = {}

        def followed(net):
            return [name for name, pin in self.loads.get(net, [])
                    if name != "port" and name not in self.clock_cells and self.named.get(name, "") is None]

        def forward(start):
            stack = [start]
            visiting = set()
            while stack:
                net = stack[-1]
                if net in reach:
                    stack.pop()
                    continue
                pending = [output for name in followed(net) for output in self.output_nets(name)
                           if output not in reach and output not in visiting]
                if pending and net not in visiting:
                    visiting.add(net)
                    stack.extend(pending)
                    continue
                counts = collections.Counter()
                for name, pin in self.loads.get(net, []):
                    if name == "port" or name in self.clock_cells:
                        continue
                    if self.named.get(name) is not None:
                        counts[self.named[name]] += 1
                for name in followed(net):
                    for output in self.output_nets(name):
                        counts.update(reach.get(output, {}))
                total = sum(counts.values())
                reach[net] = {unit: count / total for unit, count in counts.items()} if total else {}
                visiting.discard(net)
                stack.pop()

        def backward(name, seen):
            for net in self.input_nets(name):
                driver = self.drivers.get(net, ("port", net))[0]
                if driver == "port" or driver in seen:
                    continue
                seen.add(driver)
                unit = self.named.get(driver) or (backward(driver, seen) if driver in self.named else None)
                if unit:
                    return unit
            return None

        self.unit_of = {}
        fallback = self.units[-1][0]
        for name, unit in self.named.items():
            if unit is not None or name in self.clock_cells:
                self.unit_of[name] = unit
                continue
            counts = collections.Counter()
            for net in self.output_nets(name):
                forward(net)
                counts.update(reach[net])
            if counts:
                self.unit_of[name] = counts.most_common(1)[0][0]
            else:
                self.unit_of[name] = backward(name, {name}) or fallback

    def add_up(self):
        columns = ("clock", "registers", "combinational", "sram", "leakage")
        self.table = {key: dict.fromkeys(columns, 0.0) for key, label, pattern in self.units if key}
        self.table[PHYSICAL] = dict.fromkeys(columns, 0.0)
        self.sram_rows = []
        expected = 0.0
        for name, kind in self.kinds.items():
            cell_name, internal, switching, leakage = self.power[name]
            dynamic = (internal + switching) * 1e3
            leakage *= 1e3
            expected += dynamic + leakage
            if kind == "physical":
                self.table[PHYSICAL]["leakage"] += leakage
                self.table[PHYSICAL]["combinational"] += dynamic
                continue
            if name in self.clock_cells:
                for unit, share in self.clock_share[name].items():
                    self.table[unit]["clock"] += dynamic * share
                    self.table[unit]["leakage"] += leakage * share
                continue
            row = self.table[self.unit_of[name]]
            row["leakage"] += leakage
            if kind == "register":
                row["registers"] += dynamic
            elif kind == "sram":
                row["sram"] += dynamic + self.macro_mw[cell_name]
                expected += self.macro_mw[cell_name]
                self.sram_rows.append(name)
            elif kind == "partition":
                level = self.partition_levels[cell_name]
                for column in columns:
                    row[column] += level.totals[column]
                expected += level.report["figures"]["power_mw"]
            else:
                row["combinational"] += dynamic
        self.totals = {column: sum(row[column] for row in self.table.values()) for column in columns}
        self.total = sum(self.totals.values())
        self.signoff_total = self.report.get("figures", {}).get("power_mw")
        if self.signoff_total is None:
            raise Fault(f"{self.run}/report.json has no power_mw")
        if abs(self.total - expected) > TOLERANCE_MW:
            raise Fault(f"the units add up to {self.total:.3f} mW, not the {expected:.3f} mW of their instances")
        if abs(self.total - self.signoff_total) > TOLERANCE_MW:
            raise Fault(f"the units add up to {self.total:.3f} mW, but sign-off's power check gives "
                        f"{self.signoff_total:.3f} mW")

    # activity
    def rate(self, pin):
        if pin not in self.activity:
            raise Fault(f"no activity for {pin}")
        return self.activity[pin]

    # toggle rate and probability of a register's true output
    def output_state(self, register):
        if f"{register}.Q" in self.activity:
            return self.activity[f"{register}.Q"]
        rate, probability = self.rate(f"{register}.QN")
        return rate, 1.0 - probability

    def register_named(self, signal):
        found = [name for name in self.instances if name.split("$")[0] == signal and self.kinds[name] == "register"]
        if len(found) != 1:
            raise Fault(f"{len(found)} registers hold {signal}")
        return found[0]

    def groups(self):
        rules = [(key, label, re.compile(pattern), valid) for key, label, pattern, valid in self.group_rules]
        labels = {key: label for key, label, pattern in self.units if key}
        rules += [(f"other {key}", f"other registers of {labels[key]}", None, "not looked up")
                  for key, label, pattern in self.units if key]
        figures = {key: {"registers": 0, "power": 0.0, "clock": 0.0, "valid": 0.0, "d": 0.0, "q": 0.0}
                   for key, label, pattern, valid in rules}
        cache = {}
        for name, kind in self.kinds.items():
            if kind != "register":
                continue
            for key, label, pattern, valid in rules:
                match = pattern.search(name) if pattern else None
                if match:
                    break
            else:
                key = f"other {self.unit_of[name]}"
                valid = None
            group = figures[key]
            cell_name, internal, switching, leakage = self.power[name]
            group["registers"] += 1
            group["power"] += (internal + switching + leakage) * 1e3
            group["clock"] += self.rate(f"{name}.CLK")[0] / EDGES_PER_SECOND
            group["d"] += self.rate(f"{name}.D")[0] / CYCLES_PER_SECOND
            group["q"] += self.output_state(name)[0] / CYCLES_PER_SECOND
            if callable(valid):
                signal, source, target = valid(match, self.context)
                if (source, target) not in cache:
                    if source == "register":
                        cache[source, target] = self.output_state(self.register_named(target))[1]
                    else:
                        cache[source, target] = self.rate(target)[1]
                group["valid"] += cache[source, target]
                group["signal"] = signal

        rows = []
        for key, label, pattern, valid in rules:
            group = figures[key]
            count = group["registers"]
            if not count:
                if pattern is None:
                    continue
                raise Fault(f"register group {key} ({label}) matches no register")
            if callable(valid):
                share, signal = f"{group['valid'] / count:.3f}", group["signal"]
            else:
                share, signal = ("none", valid.split(": ", 1)[1]) if pattern else ("", valid)
            rows.append([key, label, f"{count:,}", f"{group['power']:.3f}", f"{group['clock'] / count:.3f}",
                         share, signal, f"{group['d'] / count:.3f}", f"{group['q'] / count:.3f}"])
        total = sum(group["power"] for group in figures.values())
        count = sum(group["registers"] for group in figures.values())
        if abs(total - self.register_power()) > TOLERANCE_MW:
            raise Fault(f"the register groups add up to {total:.3f} mW, not {self.register_power():.3f} mW")
        rows.append(["total", "", f"{count:,}", f"{total:.3f}", "", "", "", "", ""])
        return rows

    def register_power(self):
        return sum(sum(self.power[name][1:]) * 1e3 for name, kind in self.kinds.items() if kind == "register")

    def srams(self):
        rows = []
        for index, name in enumerate(sorted(self.sram_rows), 1):
            cell_name, internal, switching, leakage = self.power[name]
            cell = self.liberty[cell_name]
            ports = SRAM_PORTS.get(cell_name)
            if ports is None:
                raise Fault(f"{name} is a {cell_name}, whose ports are not listed")
            clock_power = 0.0
            for port, (suffix, clock, enable) in enumerate(ports):
                rate = self.rate(f"{name}.{clock}")[0]
                access = self.rate(f"{name}.{enable}")[1]
                rise, fall = clock_pin_energy(cell, clock)
                clock_power += rate / 2 * (rise + fall) * 1e-9
                first = port == 0
                rows.append([f"S{index}{suffix}", name if first else "", clock,
                             f"{rate / EDGES_PER_SECOND:.3f}", enable, f"{access:.3f}",
                             f"{rate / EDGES_PER_SECOND - access:.3f}", "", "", "", "", "", ""])
            total = (internal + switching + leakage) * 1e3 + self.macro_mw[cell_name]
            rows[-len(ports)][7:] = [f"{clock_power:.3f}", f"{internal * 1e3:.3f}", f"{switching * 1e3:.3f}",
                                     f"{leakage * 1e3:.3f}", f"{self.macro_mw[cell_name]:.3f}", f"{total:.3f}"]
        return rows


def table(headers, rows, right):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        text = [cell.rjust(width) if index in right else cell.ljust(width)
                for index, (cell, width) in enumerate(zip(cells, widths))]
        return "  ".join(text).rstrip()

    return "\n".join([rule, line(headers), rule, *(line(row) for row in rows), rule, ""])


def unit_rows(level):
    rows = []
    labels = {key: label for key, label, pattern in level.units if key}
    labels[PHYSICAL] = PHYSICAL
    keys = [key for key, label, pattern in level.units if key]
    physical = f"{keys[0][0]}{len(keys) + 1}"
    for key, row in level.table.items():
        total = sum(row.values())
        rows.append([key if key != PHYSICAL else physical, labels[key], f"{row['clock']:.3f}", f"{row['registers']:.3f}",
                     f"{row['combinational']:.3f}", f"{row['sram']:.3f}", f"{row['leakage']:.3f}", f"{total:.3f}",
                     f"{100 * total / level.total:.1f}"])
    totals = level.totals
    rows.append(["total", "", f"{totals['clock']:.3f}", f"{totals['registers']:.3f}", f"{totals['combinational']:.3f}",
                 f"{totals['sram']:.3f}", f"{totals['leakage']:.3f}", f"{level.total:.3f}", "100.0"])
    if not level.sram_rows and not any(row["sram"] for row in level.table.values()):
        for row in rows:
            del row[5]
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="a sign-off run folder, build/signoff/NAME")
    parser.add_argument("--output", type=Path)
    arguments = parser.parse_args()

    try:
        level = Level(arguments.run)
        text = [f"Power by unit of {level.name} (mW)", ""]
        headers = ["row", "unit", "clock", "registers", "combinational", "SRAM", "leakage", "total", "share %"]
        rows = unit_rows(level)
        if len(rows[0]) < len(headers):
            del headers[5]
        text.append(table(headers, rows, set(range(2, len(headers)))))
        text.append(f"Sign-off's power check: {level.signoff_total:.3f} mW.")
        text.append("")
        text += [f"Register groups of {level.name}", ""]
        headers = ["row", "group", "registers", "mW", "clocked", "valid", "valid signal", "D/cycle", "Q/cycle"]
        text.append(table(headers, level.groups(), {2, 3, 4, 5, 7, 8}))
        if level.sram_rows:
            text += [f"SRAMs of {level.name} (mW)", ""]
            headers = ["row", "instance", "clock", "clocked", "enable", "access", "idle clock", "clock pins",
                       "internal", "switching", "leakage", "config", "total"]
            text.append(table(headers, level.srams(), {3, 5, 6, 7, 8, 9, 10, 11, 12}))
    except Fault as fault:
        sys.exit(f"power_table: {fault}")

    output = "\n".join(text)
    if arguments.output:
        arguments.output.write_text(output)
    else:
        sys.stdout.write(output)


if __name__ == "__main__":
    main()
