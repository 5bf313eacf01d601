#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time

DESIGN = "jewelry_cfm"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CORNERS = ("ss", "ff")
INPUT_GROUPS = ("beamformer_in", "estimator_in", "reset_in", "scan_in")
OUTPUT_GROUPS = ("beamformer_out", "estimator_out", "scan_out")

failed = False


def report(ok, name, text):
    global failed
    if not ok:
        failed = True
    print(f"{'pass' if ok else 'FAIL'} views/{name} {text}", flush=True)


def note(text):
    print(f"note: {text}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def dbu(value):
    return round(float(value) * 1000)


# project inputs

def read_outline(path):
    text = open(path).read()
    die = re.search(r"set\s+outline_die\s+\{([^}]*)\}", text)
    return [float(value) for value in die.group(1).split()]


def read_setting(path, name, value=r"\S+"):
    match = re.search(rf"^set\s+{name}\s+({value})", open(path).read(), re.M)
    return match.group(1)


def read_pin_order(path):
    order = []
    for line in open(path):
        line = line.split("#")[0].split()
        if line:
            edge, name = line
            order.append((edge, name))
    return order


# LEF

def read_lef(path):
    tokens = []
    for line in open(path):
        line = line.split("#")[0].replace(";", " ; ")
        tokens.extend(line.split())
    macros = {}
    at = 0

    def shapes(end_word):
        nonlocal at
        found = []
        layer = None
        while tokens[at] != end_word:
            word = tokens[at]
            if word == "LAYER":
                layer = tokens[at + 1]
                at += 2
            elif word == "RECT":
                at += 1
                if tokens[at] == "MASK":
                    at += 2
                found.append((layer, tuple(float(value) for value in tokens[at:at + 4])))
                at += 4
            elif word == "POLYGON":
                at += 1
                values = []
                while tokens[at] != ";":
                    values.append(float(tokens[at]))
                    at += 1
                xs, ys = values[0::2], values[1::2]
                found.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            else:
                at += 1
        at += 1
        return found

    while at < len(tokens):
        if tokens[at] != "MACRO":
            at += 1
            continue
        macro = {"name": tokens[at + 1], "pins": {}, "obs": [], "size": None}
        at += 2
        while not (tokens[at] == "END" and tokens[at + 1] == macro["name"]):
            word = tokens[at]
            if word == "SIZE":
                macro["size"] = (float(tokens[at + 1]), float(tokens[at + 3]))
                at += 4
            elif word == "PIN":
                pin = {"name": tokens[at + 1], "direction": None, "use": "SIGNAL", "shapes": []}
                at += 2
                while not (tokens[at] == "END" and tokens[at + 1] == pin["name"]):
                    if tokens[at] == "DIRECTION":
                        pin["direction"] = tokens[at + 1]
                        at += 2
                    elif tokens[at] == "USE":
                        pin["use"] = tokens[at + 1]
                        at += 2
                    elif tokens[at] == "PORT":
                        at += 1
                        pin["shapes"].extend(shapes("END"))
                    else:
                        at += 1
                at += 2
                macro["pins"][pin["name"]] = pin
            elif word == "OBS":
                at += 1
                macro["obs"].extend(shapes("END"))
            else:
                at += 1
        at += 2
        macros[macro["name"]] = macro
    return macros


# the box is cut at every rectangle edge, and each piece must lie in a rectangle
def covered(box, rects):
    x0, y0, x1, y1 = box
    xs = sorted({x0, x1} | {v for r in rects for v in (r[0], r[2]) if x0 < v < x1})
    ys = sorted({y0, y1} | {v for r in rects for v in (r[1], r[3]) if y0 < v < y1})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects):
                return False, (left, bottom, right, top)
    return True, None


def check_lef(args, ports, wires):
    try:
        macros = read_lef(args.lef)
    except (OSError, IndexError, ValueError) as error:
        report(False, "lef/read", f"{args.lef} can't be read ({error})")
        return
    if list(macros) != [DESIGN]:
        report(False, "lef/size", f"{args.lef} holds the macros {list(macros)}, not {DESIGN} alone")
        return
    macro = macros[DESIGN]

    # size against the frozen die
    die = read_outline(args.outline)
    width, height = die[2] - die[0], die[3] - die[1]
    size = macro["size"]
    same = size is not None and dbu(size[0]) == dbu(width) and dbu(size[1]) == dbu(height)
    report(same, "lef/size", f"SIZE {size[0]:.3f} BY {size[1]:.3f} um, frozen die {width:.3f} x {height:.3f} um"
           if size else "no SIZE")

    # pins against the pin-order file
    order = read_pin_order(args.pin_order)
    wanted = {name for _, name in order}
    signals = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLIES}
    missing = sorted(wanted - set(signals))
    extra = sorted(set(signals) - wanted)
    report(not missing and not extra, "lef/pins",
           f"{len(signals)} signal pins for {len(wanted)} ports of the pin order"
           + (f", missing {' '.join(missing[:8])}" if missing else "")
           + (f", not in the pin order {' '.join(extra[:8])}" if extra else ""))

    directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    wrong = [name for name, pin in signals.items()
             if name in ports and pin["direction"] != directions[ports[name]]]
    report(not wrong, "lef/direction",
           f"{len(wrong)} pins with another direction than in the netlist"
           + (f": {' '.join(wrong[:8])}" if wrong else ""))

    # edge, layer and west-to-east order
    pin_layer = read_setting(args.settings, "pin_layer")
    top = dbu(height)
    off_edge, off_layer = [], []
    centres = {}
    for edge, name in order:
        if name not in signals:
            continue
        rects = signals[name]["shapes"]
        if not rects:
            off_edge.append(f"{name} (no shape)")
            continue
        if any(layer != pin_layer for layer, _ in rects):
            off_layer.append(f"{name} on {','.join(sorted({layer for layer, _ in rects}))}")
        on_edge = all({"north": dbu(r[3]) == top, "south": dbu(r[1]) == 0,
                       "west": dbu(r[0]) == 0, "east": dbu(r[2]) == dbu(width)}.get(edge, False) for _, r in rects)
        if not on_edge:
            off_edge.append(f"{name} ({edge})")
        centres[name] = sum((r[0] + r[2]) / 2 for _, r in rects) / len(rects)
    report(not off_edge, "lef/edge", "every pin on the edge that the pin order names (north at y = "
           f"{height:.3f}, south at y = 0)" if not off_edge else f"off their edge: {' '.join(off_edge[:8])}")
    report(not off_layer, "lef/layer", f"every signal pin on {pin_layer}" if not off_layer
           else f"not on {pin_layer}: {' '.join(off_layer[:8])}")

    swapped = []
    for edge in ("north", "south"):
        names = [name for side, name in order if side == edge and name in centres]
        for west, east in zip(names, names[1:]):
            if centres[east] <= centres[west]:
                swapped.append(f"{edge}: {east} at x {centres[east]:.3f} is not east of {west} at x {centres[west]:.3f}")
    report(not swapped, "lef/order", "pins west to east in the order of the pin-order file on both edges"
           if not swapped else "; ".join(swapped[:4]))

    # supply pins
    supply_layer = read_setting(args.settings, "supply_pin_layer")
    problems = []
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        if pin is None:
            problems.append(f"{name} missing")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {supply_layer}:
            problems.append(f"{name} on {','.join(sorted(layers)) or 'no layer'}")
        if pin["use"] != use:
            problems.append(f"{name} USE {pin['use']}")
    counts = ", ".join(f"{name} {len(macro['pins'][name]['shapes'])} straps" for name in SUPPLIES
                       if name in macro["pins"])
    report(not problems, "lef/supply", f"{counts} on {supply_layer}" if not problems else "; ".join(problems))

    # obstructions over the wires of the database, layer by layer, up to the top signal layer
    top_layer = int(re.search(r"M(\d+)\s*\}", read_setting(args.settings, "signal_layers", r"\{[^}]*\}")).group(1))
    for layer, box, shapes in wires:
        cover = [r for obs_layer, r in macro["obs"] if obs_layer == layer]
        cover += [r for pin in macro["pins"].values() for shape_layer, r in pin["shapes"] if shape_layer == layer]
        text = f"{shapes} wire and via shapes within x {box[0]:.3f}..{box[2]:.3f}, y {box[1]:.3f}..{box[3]:.3f} um"
        inside, hole = covered(box, cover) if cover else (False, box)
        level = re.fullmatch(r"M(\d+)", layer)
        if level and int(level.group(1)) > top_layer:
            note(f"lef/obs/{layer}: {text}, {'inside' if inside else 'not inside'} the obstructions and pins")
            continue
        report(inside, f"lef/obs/{layer}", f"{text} inside the obstructions and pins" if inside
               else f"{text}, not covered around x {hole[0]:.3f}..{hole[2]:.3f}, y {hole[1]:.3f}..{hole[3]:.3f} um")


# Liberty

def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    pattern = re.compile(r'\{|\}|(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{|(\w+)\s*:\s*"?([^";\n]*?)"?\s*;?\s*$', re.M)
    stack = []
    library = {"name": None, "cells": {}}
    for match in pattern.finditer(text):
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip()
            stack.append((kind, name))
            if kind == "library":
                library["name"] = name
            elif kind == "cell":
                library["cells"][name] = {}
            elif kind == "pin" and len(stack) >= 2 and stack[-2][0] in ("cell", "bus", "bundle"):
                cell = next(entry for entry in reversed(stack) if entry[0] == "cell")[1]
                library["cells"][cell][name] = {}
        elif match.group(0) == "{":
            stack.append(("", ""))
        elif match.group(0) == "}":
            if not stack:
                raise ValueError("unbalanced braces")
            stack.pop()
        elif match.group(3) and stack and stack[-1][0] == "pin" and len(stack) >= 2:
            cell = next((entry for entry in reversed(stack) if entry[0] == "cell"), None)
            if cell:
                library["cells"][cell[1]][stack[-1][1]][match.group(3)] = match.group(4).strip()
    if stack:
        raise ValueError("unbalanced braces")
    return library


def check_liberty_ports(args, corner, ports):
    path = os.path.join(args.views, f"{DESIGN}_{corner}.lib")
    try:
        library = read_liberty(path)
    except (OSError, ValueError) as error:
        report(False, f"lib/{corner}/read", f"{path} can't be read ({error})")
        return False
    cells = list(library["cells"])
    report(cells == [DESIGN], f"lib/{corner}/cell", f"library {library['name']} holds {', '.join(cells) or 'no cell'}")
    if DESIGN not in library["cells"]:
        return False
    pins = library["cells"][DESIGN]
    missing = sorted(name for name in ports if name not in pins)
    wrong = sorted(name for name in ports if name in pins and pins[name].get("direction") != ports[name])
    extra = sorted(name for name in pins if name not in ports and name not in SUPPLIES)
    report(not (missing or wrong or extra), f"lib/{corner}/ports",
           f"{len(ports)} netlist ports, {len(pins)} Liberty pins"
           + (f", missing {' '.join(missing[:8])}" if missing else "")
           + (f", other direction {' '.join(wrong[:8])}" if wrong else "")
           + (f", not in the netlist {' '.join(extra[:8])}" if extra else "")
           + (", VDD and VSS as plain pins" if all(name in pins for name in SUPPLIES) else ""))
    clocks = sorted(name for name, pin in pins.items() if pin.get("clock") == "true")
    report(clocks == ["clk"], f"lib/{corner}/clock", f"clock pins: {' '.join(clocks) or 'none'}")
    return True


# netlist and SPEF

def verilog_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    text = open(path).read()
    start = re.search(rf"^\s*module\s+{DESIGN}\b", text, re.M)
    if not start:
        raise ValueError(f"no module {DESIGN}")
    text = text[start.start():text.index("endmodule", start.start())]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = verilog_name(name)
            if msb:
                step = 1 if int(lsb) >= int(msb) else -1
                for bit in range(int(msb), int(lsb) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    connections = {}
    for value in re.findall(r"\.\w+\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", text):
        for net in value.strip("{}").split(","):
            net = verilog_name(net)
            if net and "'" not in net:
                connections[net] = connections.get(net, 0) + 1
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", text, re.M):
        aliases[verilog_name(left)] = verilog_name(right)
    for port in ports:
        net = aliases.get(port, port)
        connections[net] = connections.get(net, 0) + 1
    nets = {verilog_name(name) for name in re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s*)?(\\\S+\s|[^;\s]+)\s*;", text, re.M)}
    nets |= set(ports) | set(connections)
    return ports, nets, connections, aliases


def read_spef_nets(path):
    names, nets, design = {}, set(), None
    with open(path) as file:
        for line in file:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*D_NET"):
                name = line.split()[1]
                nets.add(names.get(name, name).replace("\\", ""))
            elif line.startswith("*") and line[1:2].isdigit() and not nets:
                key, value = line.split(None, 1)
                names[key] = value.strip()
    return design, nets


def check_netlist(args):
    views_netlist = os.path.join(args.views, f"{DESIGN}.v")
    digest = sha256(views_netlist)
    same = digest == sha256(args.netlist)
    report(same, "netlist/final", f"{os.path.basename(views_netlist)} {'equals' if same else 'differs from'} "
           f"{args.netlist} (sha256 {digest[:12]})")

    # sign-off reads the database and writes its own netlist from it
    layout_netlist = os.path.join(args.signoff, "layout", "final.v")
    if os.path.exists(layout_netlist):
        same = sha256(layout_netlist) == digest
        report(same, "netlist/signoff", f"the views' netlist {'equals' if same else 'differs from'} "
               "the netlist that sign-off wrote from the database (layout/final.v)")
    else:
        report(False, "netlist/signoff", f"{layout_netlist} missing")
    inputs = json.load(open(os.path.join(args.signoff, "report.json")))["inputs"]
    database = next((value for key, value in inputs.items()
                     if os.path.basename(key) == os.path.basename(args.db)), None)
    if database is None:
        report(False, "netlist/signoff_db", f"report.json names no {os.path.basename(args.db)} among its inputs")
        return
    read = database == sha256(args.db)
    report(read, "netlist/signoff_db", f"{args.db} {'is' if read else 'is not'} the database that sign-off read "
           f"(sha256 {database[:12]})")


def check_spef(args, ports, nets, connections, aliases):
    views_spef = os.path.join(args.views, f"{DESIGN}.spef")
    design, spef_nets = read_spef_nets(views_spef)
    connected = {net for net, count in connections.items() if count >= 2}
    missing = sorted(net for net in connected if net not in spef_nets
                     and not any(target == net and port in spef_nets for port, target in aliases.items()))
    unknown = sorted(net for net in spef_nets if net not in nets)
    report(design == DESIGN and not missing and not unknown, "spef/nets",
           f"{len(spef_nets)} D_NETs for {len(connected)} nets with two or more connections"
           + (f", design {design}" if design != DESIGN else "")
           + (f", missing {len(missing)}: {' '.join(missing[:6])}" if missing else "")
           + (f", {len(unknown)} not in the netlist: {' '.join(unknown[:6])}" if unknown else ""))

    dangling = sorted(net for net, count in connections.items() if count == 1)
    unused_ports = [net for net in dangling if net in ports]
    unloaded = [net for net in dangling if net not in ports]
    unconnected = [net for net in nets if connections.get(net, 0) == 0 and net not in aliases]
    note(f"spef/nets: left out as they have one connection only, {len(unused_ports)} unused ports "
         f"({' '.join(unused_ports[:4])} ...) and {len(unloaded)} driven nets without load "
         f"({' '.join(unloaded[:4])} ...), and {len(unconnected)} declared nets without connection")

    # The views hand over one RC set, the one that sign-off read at each corner.
    views_body = spef_body(views_spef)
    for corner in CORNERS:
        signoff_spef = os.path.join(args.signoff, "parasitics", f"{corner.upper()}.spef")
        if not os.path.exists(signoff_spef):
            report(False, f"spef/signoff/{corner}", f"{signoff_spef} missing")
            continue
        same = spef_body(signoff_spef) == views_body
        report(same, f"spef/signoff/{corner}", f"the views' SPEF {'equals' if same else 'differs from'} "
               f"sign-off's parasitics/{corner.upper()}.spef below the header")


def spef_body(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for line in file:
            if not line.startswith((b"*DATE", b"*VERSION", b"*PROGRAM", b"*VENDOR")):
                digest.update(line)
    return digest.hexdigest()


# timing of the Liberty cell against the flat layout

def run_tool(args, command, step, log, **variables):
    env = dict(os.environ, VIEWS_STEP=step, VIEWS_WORK=args.work, PLATFORM_DIR=args.platform, **variables)
    with open(os.path.join(args.work, log), "w") as file:
        status = subprocess.call(shlex.split(command) + ["scripts/check_views.tcl"], env=env,
                                 stdout=file, stderr=subprocess.STDOUT)
    return status


def write_top(path, netlist):
    text = open(netlist).read()
    header = re.search(rf"^\s*module\s+{DESIGN}\s*\(([^;]*)\)\s*;", text, re.M)
    names = [verilog_name(name) for name in header.group(1).split(",")]
    declarations = re.findall(r"^\s*((?:input|output|inout)\s*(?:\[\d+:\d+\])?\s*[^;]+);",
                              text[header.end():text.index("endmodule")], re.M)
    with open(path, "w") as file:
        file.write(f"module views_top ({', '.join(names)});\n")
        for declaration in declarations:
            file.write(f"  {declaration};\n")
        file.write(f"  {DESIGN} u_block ({', '.join(f'.{name}({name})' for name in names)});\n")
        file.write("endmodule\n")


def read_groups(path):
    figures, header = {}, {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] in ("mean", "reference"):
            header[fields[0]] = fields[1]
        elif fields[0] == "arrival":
            header[fields[0], fields[1]] = tuple(float(value) for value in fields[2:])
        else:
            tag, side, group, slack, start, end = fields
            figures[tag, side, group] = (None if slack == "none" else float(slack), start, end)
    return header, figures


def signoff_items(args, corner):
    report_json = json.load(open(os.path.join(args.signoff, "report.json")))
    items = {item["name"]: item["text"] for item in report_json["checks"]["slack"]["items"]}
    mean = report_json["figures"][f"clock_arrival_clk_func_{corner.upper()}_ns"] * 1000.0
    return items, mean


def ns_figure(text):
    return float(text.split()[0]) * 1000.0


def check_timing(args, corner, table):
    flat_status = run_tool(args, args.openroad, "flat", f"flat_{corner}.log", VIEWS_CORNER=corner,
                           VIEWS_NETLIST=os.path.join(args.views, f"{DESIGN}.v"),
                           VIEWS_SPEF=os.path.join(args.signoff, "parasitics", f"{corner.upper()}.spef"))
    liberty_status = run_tool(args, args.sta, "liberty", f"liberty_{corner}.log", VIEWS_CORNER=corner,
                              VIEWS_LIB=os.path.join(args.views, f"{DESIGN}_{corner}.lib"))
    try:
        if flat_status or liberty_status:
            raise ValueError(f"a timing session stopped, see {args.work}/flat_{corner}.log and liberty_{corner}.log")
        flat_header, flat = read_groups(os.path.join(args.work, f"flat_{corner}.tsv"))
        liberty_header, liberty = read_groups(os.path.join(args.work, f"liberty_{corner}.tsv"))
        items, mean = signoff_items(args, corner)
    except (OSError, ValueError, KeyError) as error:
        report(False, f"timing/{corner}/read", str(error))
        return

    # The Liberty cell has no registers, so its budgets count from its own
    # clock pin. The block's registers sit on average this much later.
    offset = mean - float(liberty_header["mean"])
    note(f"timing/{corner}: mean clock arrival {mean:.1f} ps in sign-off, {float(flat_header['mean']):.1f} ps flat "
         f"(reference {flat_header.get('reference', '?')}), {float(liberty_header['mean']):.1f} ps at the "
         f"macro's clock pin in the Liberty session, so the Liberty budgets are moved by {offset:.1f} ps")
    for tag in ("nominal", "derated"):
        if ("arrival", tag) in flat_header:
            early, late = flat_header["arrival", tag]
            note(f"timing/{corner}: flat reference register clocked at {early:.1f} ps early and {late:.1f} ps late "
                 f"({tag})")

    # the flat session against sign-off's own figures
    anchors = []
    for name, side, groups in (("output_setup", "max", OUTPUT_GROUPS + ("through",)),
                               ("output_hold", "min", OUTPUT_GROUPS + ("through",))):
        text = items.get(f"{name}/func/{corner.upper()}")
        values = [flat["derated", side, group][0] for group in groups if flat["derated", side, group][0] is not None]
        if text is None or not values:
            report(False, f"timing/{corner}/anchor", f"no {name} figure in report.json or the flat session")
            return
        anchors.append((name, ns_figure(text), min(values), text.split(", ", 1)[1]))
    close = all(abs(signoff - own) <= 1.0 for _, signoff, own, _ in anchors)
    report(close, f"timing/{corner}/anchor", "flat session with derates against report.json: " + ", ".join(
        f"{name} {own:.1f} ps against {signoff:.1f} ps ({path})" for name, signoff, own, path in anchors))
    for name in ("setup", "hold"):
        text = items.get(f"{name}/func/{corner.upper()}")
        if text:
            note(f"timing/{corner}: report.json {name}/func/{corner.upper()} {ns_figure(text):.1f} ps, {text.split(', ', 1)[1]}")

    shift = {("max", "in"): -offset, ("min", "in"): offset, ("max", "out"): offset, ("min", "out"): -offset}
    for group in INPUT_GROUPS + OUTPUT_GROUPS + ("through",):
        kind = "in" if group in INPUT_GROUPS else "out" if group in OUTPUT_GROUPS else "through"
        parts, ok = [], True
        for side, check in (("max", "setup"), ("min", "hold")):
            model = liberty["nominal", side, group][0]
            nominal, start, end = flat["nominal", side, group]
            model_derated = liberty["derated", side, group][0]
            derated = flat["derated", side, group][0]
            if model is None or nominal is None:
                same = model is None and nominal is None
                ok = ok and same
                parts.append(f"{check} untimed in both" if same else
                             f"{check} timed in {'the flat layout' if model is None else 'the Liberty cell'} alone")
                table.append((corner, group, check, model, nominal, model_derated, derated, "-"))
                continue
            model += shift.get((side, kind), 0.0)
            model_derated += shift.get((side, kind), 0.0)
            difference = model - nominal
            ok = ok and abs(difference) <= args.tolerance
            parts.append(f"{check} {difference:+.1f} ps")
            table.append((corner, group, check, model, nominal, model_derated, derated, f"{start} to {end}"))
        report(ok, f"timing/{corner}/{group}", ", ".join(parts) + f" (Liberty less flat, within {args.tolerance:g} ps)")


# Slacks in ps: nominal first (judged), then with the 5% derates of the
# constraints in both sessions.
def print_table(table, path):
    lines = [f"{'corner':6} {'group':15} {'check':5} {'Liberty':>8} {'flat':>8} {'diff':>6} "
             f"{'Liberty':>8} {'flat':>8} {'diff':>6}  worst flat path"]

    def figure(value, width):
        return f"{value:{width}.1f}" if value is not None else f"{'-':>{width}}"

    for corner, group, check, model, nominal, model_derated, derated, worst in table:
        difference = model - nominal if None not in (model, nominal) else None
        difference_derated = model_derated - derated if None not in (model_derated, derated) else None
        lines.append(f"{corner:6} {group:15} {check:5} {figure(model, 8)} {figure(nominal, 8)} "
                     f"{figure(difference, 6)} {figure(model_derated, 8)} {figure(derated, 8)} "
                     f"{figure(difference_derated, 6)}  {worst}")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)


# planted fault: two pins of one edge trade places

def swap_pins(source, target, first, second):
    text = open(source).read()
    ports = {}
    for name in (first, second):
        match = re.search(rf"(  PIN {re.escape(name)}\n.*?)(    PORT\n.*?    END\n)(.*?  END {re.escape(name)}\n)", text, re.S)
        if not match:
            sys.exit(f"swap: no pin {name} in {source}")
        ports[name] = match
    text = text.replace(ports[first].group(0), ports[first].group(1) + ports[second].group(2) + ports[first].group(3))
    text = text.replace(ports[second].group(0), ports[second].group(1) + ports[first].group(2) + ports[second].group(3))
    open(target, "w").write(text)
    print(f"fault: {first} and {second} trade places in {target}")


# planted fault: one buffer of the netlist is given another drive strength,
# as if the views had been copied before a resize

def resize_cell(source, target, cell="BUFx2_ASAP7_75t_R", other="BUFx3_ASAP7_75t_R"):
    text = open(source).read()
    match = re.search(rf"^(\s*){cell}(\s+\S+\s*\()", text, re.M)
    if not match:
        sys.exit(f"resize: no instance of {cell} in {source}")
    text = text[:match.start()] + match.group(1) + other + match.group(2) + text[match.end():]
    open(target, "w").write(text)
    instance = match.group(2).split()[0]
    print(f"fault: {instance} is {other} instead of {cell} in {target}")


# planted fault: the capacitances of one net are doubled, as if the SPEF came
# from another extraction

def scale_net(source, target, factor=2.0):
    lines = open(source).readlines()
    names, net, in_cap, changed = {}, None, False, 0
    for number, line in enumerate(lines):
        fields = line.split()
        if net is None and line.startswith("*") and line[1:2].isdigit() and len(fields) == 2:
            names[fields[0]] = fields[1]
        elif line.startswith("*D_NET") and net is None and len(fields) == 3:
            net = fields[1]
            lines[number] = f"*D_NET {net} {float(fields[2]) * factor:g}\n"
        elif net is not None and line.startswith("*CAP"):
            in_cap = True
        elif in_cap and line.startswith("*"):
            break
        elif in_cap and len(fields) >= 3:
            fields[-1] = f"{float(fields[-1]) * factor:g}"
            lines[number] = " ".join(fields) + "\n"
            changed += 1
    if not changed:
        sys.exit(f"scale: no capacitance found for the first net of {source}")
    open(target, "w").writelines(lines)
    print(f"fault: {changed} capacitances of net {names.get(net, net)} multiplied by {factor:g} in {target}")


# Anything that can't be read fails its item rather than ending the check.
def guarded(name, function, *args):
    try:
        function(*args)
    except Exception as error:
        report(False, name, f"{type(error).__name__}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--swap", nargs=4, metavar=("SOURCE", "TARGET", "PIN", "PIN"))
    parser.add_argument("--resize", nargs=2, metavar=("SOURCE", "TARGET"))
    parser.add_argument("--scale", nargs=2, metavar=("SOURCE", "TARGET"))
    parser.add_argument("--views", default=f"build/{DESIGN}/views")
    parser.add_argument("--lef")
    parser.add_argument("--db", default=f"build/{DESIGN}/6_final.odb")
    parser.add_argument("--netlist", default=f"build/{DESIGN}/6_final.v")
    parser.add_argument("--signoff", default=f"build/signoff/{DESIGN}")
    parser.add_argument("--work", default="build/checks/views")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--openroad", default="openroad -no_init -exit -threads 4")
    parser.add_argument("--sta", default="sta -no_splash -exit -threads 4")
    parser.add_argument("--tolerance", type=float, default=20.0)
    parser.add_argument("--outline", default="scripts/outline.tcl")
    parser.add_argument("--pin-order", default="constraints/pin_order.txt")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()
    if args.swap:
        swap_pins(*args.swap)
        return 0
    if args.resize:
        resize_cell(*args.resize)
        return 0
    if args.scale:
        scale_net(*args.scale)
        return 0
    args.lef = args.lef or os.path.join(args.views, f"{DESIGN}.lef")
    os.makedirs(args.work, exist_ok=True)
    start = time.time()

    try:
        ports, nets, connections, aliases = read_netlist(os.path.join(args.views, f"{DESIGN}.v"))
    except (OSError, ValueError) as error:
        report(False, "netlist/read", f"the views' netlist can't be read ({error})")
        return 1

    # wires of the final database, layer by layer
    wires = []
    if run_tool(args, args.openroad, "wires", "wires.log", VIEWS_DB=args.db) == 0:
        for line in open(os.path.join(args.work, "wires.tsv")):
            layer, *box, shapes = line.split()
            wires.append((layer, tuple(float(value) for value in box), int(shapes)))
    if not wires:
        report(False, "lef/obs", f"no wires read from {args.db}, see {args.work}/wires.log")
    guarded("lef/read", check_lef, args, ports, wires)

    for corner in CORNERS:
        guarded(f"lib/{corner}/read", check_liberty_ports, args, corner, ports)
    guarded("netlist/signoff", check_netlist, args)
    guarded("spef/nets", check_spef, args, ports, nets, connections, aliases)

    write_top(os.path.join(args.work, "views_top.v"), os.path.join(args.views, f"{DESIGN}.v"))
    table = []
    for corner in CORNERS:
        guarded(f"timing/{corner}/read", check_timing, args, corner, table)
    print_table(table, os.path.join(args.work, "timing.txt"))
    note(f"check_views took {time.time() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
