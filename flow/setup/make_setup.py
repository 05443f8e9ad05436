#!/usr/bin/env python3
"""Technology set-up for Bertoua-KPD, generated from the installed ASAP7 kit."""

import argparse
import fnmatch
import json
import os
import re
import shutil
import sys
import tempfile
from pathlib import Path

import kit
from kit import KitError

KIT_VTS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
VTS = {"RVT": "R", "SLVT": "SL"}
CORNERS = {"SS": "WC", "TT": "TC", "FF": "BC"}
MACROS = ["fakeregfile_128x64", "fakeregfile_32x46"]
SLVT_SHARE_MAX = 0.28

# routing per level; M1 holds cell pins and rails only, as the kit starts signal routing at M2
LEVELS = {
    "kpd_bank": {
        "stack_top": "M6",
        "signal": ("M2", "M6"),
        "clock": ("M4", "M6"),
        "rails": ["M1", "M2"],
        "straps": ["M5", "M6"],
        "supply_pins": ["M6"],
        "pin_layers": ["M4", "M5"],
    },
    "kpd_top": {
        "stack_top": "M9",
        "signal": ("M2", "M7"),
        "clock": ("M4", "M7"),
        "rails": ["M1", "M2"],
        "straps": ["M5", "M6", "M8", "M9"],
        "supply_pins": ["M9"],
        "pin_layers": ["M4", "M5"],
    },
}

KIT_REASONS = {
    "*x1p*_ASAP7*": "non-integer drive sizes (x1p5), barred by the kit to ease congestion",
    "*xp*_ASAP7*": "fractional drive sizes (xp33, xp5, xp67), barred by the kit to ease congestion",
    "SDF*": "scan flops, swapped in after the floorplan and never chosen by synthesis or repair",
    "ICG*": "clock gates, which come only through the kpd_clock_gate wrapper",
}


def expand(value, names, where):
    def replace(match):
        if match.group(1) not in names:
            raise KitError(f"{where}: $({match.group(1)}) has no value here")
        return names[match.group(1)]

    return re.sub(r"\$\((\w+)\)", replace, value)


def family(cell):
    """DFFHQx4_ASAP7_75t_R gives DFFHQx4_ASAP7_75t_*."""
    match = re.fullmatch(r"(.+_ASAP7_75t_)(R|SL|L|SRAM)", cell)
    if not match:
        raise KitError(f"cell {cell} does not follow the kit's naming")
    return match.group(1) + "*"


def drives(pattern):
    """DHLx2_ASAP7_75t_* gives DHLx*_ASAP7_75t_*."""
    return re.sub(r"x\d+(p\d+)?_ASAP7_75t_", "x*_ASAP7_75t_", pattern)


def storage(cell):
    if cell.attributes.get("clock_gating_integrated_cell"):
        return "gate"
    if cell.ff:
        return "flop"
    if cell.latch or cell.statetable:
        return "latch"
    return None


def flop_signature(cell):
    """Clock edge, set or reset, and the polarity of each output against D with scan off."""
    ff = cell.ff
    has_async = bool(ff.get("clear") or ff.get("preset"))
    edge = "rise"
    if kit.evaluate(ff["clocked_on"], {pin: False for pin in cell.inputs}):
        edge = "fall"
    polarities = []
    for data in (False, True):
        values = {pin: False for pin in cell.inputs}
        values["D"] = data
        state = kit.evaluate(ff["next_state"], values)
        state_values = {ff["vars"][0]: state, ff["vars"][1]: not state}
        polarities.append({pin: kit.evaluate(spec["function"], state_values)
                           for pin, spec in cell.outputs.items()})
    outputs = {}
    for pin in polarities[0]:
        low, high = polarities[0][pin], polarities[1][pin]
        if low == high:
            raise KitError(f"{cell.name}: output {pin} does not follow D")
        outputs[pin] = "D" if high else "!D"
    return edge, has_async, tuple(sorted(outputs.values()))


def dont_use_rules(platform, cells_by_vt, gds_names, extra_cells, kit_patterns):
    rules = []
    for pattern in kit_patterns:
        if pattern not in KIT_REASONS:
            raise KitError(f"the kit bars {pattern}, which has no written reason here")
        rules.append({"pattern": pattern, "reason": KIT_REASONS[pattern], "source": "kit"})

    flagged = {}
    for vt, cells in cells_by_vt.items():
        scan = {}
        for cell in cells.values():
            if storage(cell) == "flop" and "SE" in cell.inputs and "SI" in cell.inputs:
                scan.setdefault(flop_signature(cell), []).append(cell.name)
        if not scan:
            raise KitError(f"{vt}: no scan flop found in the kit's Liberty")
        for cell in cells.values():
            kind = storage(cell)
            if kind == "latch":
                reason = "level-sensitive latch; the kit has no scan latch, so it would leave a hole in full scan"
            elif kind == "flop" and "SE" not in cell.inputs:
                signature = flop_signature(cell)
                if signature[1]:
                    reason = "asynchronous set and reset, which no scan flop of the kit has"
                elif signature not in scan:
                    outputs = " and ".join(signature[2])
                    reason = f"no scan twin: its output gives {outputs}, and no scan flop of that edge does"
                else:
                    continue
            else:
                continue
            flagged.setdefault((family(cell.name), reason), set()).add(vt)
    every_cell = set(extra_cells)
    for cells in cells_by_vt.values():
        every_cell |= set(cells)

    grouped = {}
    for (pattern, reason), vts in sorted(flagged.items()):
        if vts != set(cells_by_vt):
            raise KitError(f"{pattern} is flagged in {sorted(vts)} only, so the Vts disagree")
        grouped.setdefault((drives(pattern), reason), []).append(pattern)
    for (wide, reason), patterns in sorted(grouped.items(), key=lambda item: item[1][0]):
        covered = {name for name in every_cell if fnmatch.fnmatchcase(name, wide)}
        exact = {name for name in every_cell if any(fnmatch.fnmatchcase(name, one) for one in patterns)}
        for pattern in ([wide] if len(patterns) > 1 and covered == exact else patterns):
            rules.append({"pattern": pattern, "reason": reason, "source": "own"})

    missing = {}
    for name in extra_cells:
        if name not in gds_names:
            missing.setdefault(drives(family(name)), []).append(name)
    for pattern, names in sorted(missing.items()):
        rules.append({"pattern": pattern, "reason": "no layout in the kit's GDS (multi-bit flops of the cluster "
                      "option, with a Liberty view only)", "source": "own", "cells": sorted(names)})

    read = set()
    for cells in cells_by_vt.values():
        read |= set(cells)
    for rule in rules:
        rule["matches"] = sorted(name for name in every_cell if fnmatch.fnmatchcase(name, rule["pattern"]))
        if rule["source"] == "own" and not rule["matches"]:
            raise KitError(f"dont-use pattern {rule['pattern']} matches no cell of the kit")
        # tools warn of a pattern without a cell in the libraries they read, so such a rule is listed only
        rule["read"] = any(name in read for name in rule["matches"])
    return rules


def barred(name, rules):
    return any(fnmatch.fnmatchcase(name, rule["pattern"]) for rule in rules)


def swap_pairs(cells_by_vt, lefs_by_vt, rules, target="SLVT"):
    rvt, slvt = cells_by_vt["RVT"], cells_by_vt[target]
    pairs = []
    for name in sorted(rvt):
        cell = rvt[name]
        if storage(cell) or barred(name, rules) or not cell.outputs:
            continue
        twin = name[:-len("_R")] + "_" + KIT_VTS[target]
        if twin not in slvt:
            raise KitError(f"{name} has no {target} twin {twin}")
        left, right = lefs_by_vt["RVT"].get(name), lefs_by_vt[target].get(twin)
        if not left or not right:
            raise KitError(f"{name} or {twin} has no LEF macro")
        if left["size"] != right["size"] or set(left["pins"]) != set(right["pins"]):
            raise KitError(f"{name} and {twin} differ in size or pins, so they can't be swapped in place")
        functions = {pin: spec.get("function") for pin, spec in cell.outputs.items()}
        if functions != {pin: spec.get("function") for pin, spec in slvt[twin].outputs.items()}:
            raise KitError(f"{name} and {twin} differ in function")
        pairs.append((name, twin))
    return pairs


def layer_plan(tech_layers, kit_settings):
    routing = [name for name, layer in tech_layers.items() if layer.get("type") == ["ROUTING"]
               and re.fullmatch(r"M\d+", name)]
    order = {name: index for index, name in enumerate(routing)}
    kit_low, kit_high = order[kit_settings["MIN_ROUTING_LAYER"]], order[kit_settings["MAX_ROUTING_LAYER"]]
    kit_clock_low = order[kit_settings["MIN_CLK_ROUTING_LAYER"]]
    plan = {}
    for level, spec in LEVELS.items():
        names = [spec["stack_top"], *spec["signal"], *spec["clock"], *spec["rails"], *spec["straps"],
                 *spec["supply_pins"], *spec["pin_layers"]]
        for name in names:
            if name not in order:
                raise KitError(f"{level}: {name} is no routing layer of the technology LEF")
        low, high = order[spec["signal"][0]], order[spec["signal"][1]]
        clock_low, clock_high = order[spec["clock"][0]], order[spec["clock"][1]]
        if low < kit_low or high > kit_high or clock_low < kit_clock_low or clock_high > kit_high:
            raise KitError(f"{level}: routing layers reach beyond the kit's own range")
        if high > order[spec["stack_top"]] or clock_high > high:
            raise KitError(f"{level}: routing layers reach above the level's stack")
        plan[level] = {
            **spec,
            "signal_layers": routing[low:high + 1],
            "clock_layers": routing[clock_low:clock_high + 1],
            "directions": {name: tech_layers[name]["direction"][0].lower() for name in routing[:order[spec["stack_top"]] + 1]},
        }
    return plan


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def write_outputs(out, data, plan):
    files = data["files"]
    lines = {}

    lines["dont_use.txt"] = [f"{rule['pattern']}\t{rule['source']}\t{'read' if rule['read'] else 'not read'}\t{rule['reason']}"
                             for rule in data["dont_use"]]

    lines["vt_swap_pairs.txt"] = [f"{rvt} {slvt}" for rvt, slvt in data["vt"]["swap_pairs"]]
    if "lvt_swap_pairs" in data["vt"]:
        lines["lvt_swap_pairs.txt"] = [f"{rvt} {lvt}" for rvt, lvt in data["vt"]["lvt_swap_pairs"]]

    patterns = [rule["pattern"] for rule in data["dont_use"] if rule["read"]]
    make = [f"KPD_TECH_LEF := {files['tech_lef']}"]
    make += [f"KPD_CELL_LEF_{vt} := {files['cell_lef'][vt]}" for vt in VTS]
    make.append(f"KPD_MACRO_LEFS := {' '.join(files['macro_lef'].values())}")
    make += [f"KPD_GDS_{vt} := {files['gds'][vt]}" for vt in VTS]
    make.append(f"KPD_MACRO_LIBS := {' '.join(files['macro_lib'].values())}")
    for corner in CORNERS:
        for vt in VTS:
            make.append(f"KPD_LIBS_{corner}_{vt} := {' '.join(files['liberty'][corner][vt])}")
    make += [
        f"KPD_DONT_USE := {' '.join(patterns)}",
        f"KPD_SLVT_CELLS := *_ASAP7_75t_SL",
        f"KPD_SLVT_SHARE_MAX := {SLVT_SHARE_MAX}",
        f"KPD_RC_TCL := {out / 'rc.tcl'}",
    ]
    lines["setup.mk"] = make

    tcl = [
        f"set kpd_tech_lef {files['tech_lef']}",
        f"set kpd_cell_lefs {tcl_list(files['cell_lef'].values())}",
        f"set kpd_macro_lefs {tcl_list(files['macro_lef'].values())}",
        f"set kpd_macro_libs {tcl_list(files['macro_lib'].values())}",
    ]
    for corner in CORNERS:
        for vt in VTS:
            tcl.append(f"set kpd_libs({corner},{vt}) {tcl_list(files['liberty'][corner][vt])}")
    tcl += [
        f"set kpd_dont_use {tcl_list(patterns)}",
        "set kpd_slvt_cells *_ASAP7_75t_SL",
        f"set kpd_slvt_share_max {SLVT_SHARE_MAX}",
        f"set kpd_swap_pairs {out / 'vt_swap_pairs.txt'}",
    ]
    if "LVT" in VTS:
        tcl += [
            "set kpd_lvt_cells *_ASAP7_75t_L",
            f"set kpd_lvt_swap_pairs {out / 'lvt_swap_pairs.txt'}",
        ]
    lines["setup.tcl"] = tcl

    rc = data["rc"]
    text = []
    text.append("# layer values from the kit's setRC.tcl; M8 and M9 resistance from its OpenRCX rules")
    for layer, (resistance, capacitance) in rc["layers"].items():
        text.append(f"set_layer_rc -layer {layer} -resistance {resistance:.6E} -capacitance {capacitance:.6E}")
    text.append("")
    text.append("# supply mesh only, so no capacitance is given")
    for layer, resistance in rc["supply_layers"].items():
        text.append(f"set_layer_rc -layer {layer} -resistance {resistance:.6E}")
    text.append("")
    for via, resistance in rc["vias"].items():
        text.append(f"set_layer_rc -via {via} -resistance {resistance:.6E}")
    text.append("")
    resistance, capacitance = rc["signal"]
    text.append(f"set_wire_rc -signal -resistance {resistance:.6E} -capacitance {capacitance:.6E}")
    lines["rc.tcl"] = text

    for level, spec in plan.items():
        lines[f"layers_{level}.tcl"] = [
            f"set kpd_stack_top {spec['stack_top']}",
            f"set kpd_signal_layers {tcl_list(spec['signal_layers'])}",
            f"set kpd_clock_layers {tcl_list(spec['clock_layers'])}",
            f"set kpd_rail_layers {tcl_list(spec['rails'])}",
            f"set kpd_strap_layers {tcl_list(spec['straps'])}",
            f"set kpd_supply_pin_layers {tcl_list(spec['supply_pins'])}",
            f"set kpd_pin_layers {tcl_list(spec['pin_layers'])}",
            "",
            f"set_routing_layers -signal {spec['signal'][0]}-{spec['signal'][1]} -clock {spec['clock'][0]}-{spec['clock'][1]}",
            f"set_wire_rc -clock -layers {tcl_list(spec['clock_layers'])}",
        ]
        lines[f"layers_{level}.mk"] = [
            f"MIN_ROUTING_LAYER := {spec['signal'][0]}",
            f"MAX_ROUTING_LAYER := {spec['signal'][1]}",
            f"MIN_CLK_ROUTING_LAYER := {spec['clock'][0]}",
            f"KPD_STACK_TOP := {spec['stack_top']}",
            f"KPD_STRAP_LAYERS := {' '.join(spec['straps'])}",
            f"KPD_PIN_LAYERS := {' '.join(spec['pin_layers'])}",
        ]

    out.parent.mkdir(parents=True, exist_ok=True)
    staging = Path(tempfile.mkdtemp(prefix=".setup.", dir=out.parent))
    try:
        for name, content in lines.items():
            (staging / name).write_text("\n".join(content) + "\n")
        (staging / "setup.json").write_text(json.dumps(data, indent=1, sort_keys=True) + "\n")
        if out.exists():
            shutil.rmtree(out)
        staging.chmod(0o755)
        staging.rename(out)
    finally:
        if staging.exists():
            shutil.rmtree(staging)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    flow_home = os.environ.get("FLOW_HOME", "")
    parser.add_argument("--platform", default=os.path.join(flow_home, "platforms", "asap7") if flow_home else None)
    parser.add_argument("--out", default="build/setup")
    parser.add_argument("--vts", nargs="+", default=list(VTS), choices=list(KIT_VTS),
                        help="the Vt mix, RVT first; LVT goes in for the 1100 grade")
    args = parser.parse_args()
    if args.vts[0] != "RVT" or "SLVT" not in args.vts:
        raise KitError("the Vt mix starts with RVT and holds SLVT")
    VTS.clear()
    VTS.update({vt: KIT_VTS[vt] for vt in KIT_VTS if vt in args.vts})
    if not args.platform:
        raise KitError("FLOW_HOME is not set and no --platform was given")
    platform = Path(args.platform).resolve()
    out = Path(args.out).resolve()

    config = platform / "config.mk"
    names = ["DONT_USE_CELLS", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "TECH_LEF",
             "SC_LEF", "GDS_FILES", "SET_RC_TCL", "RCX_RULES"]
    names += [f"{corner}_NLDM_LIB_FILES_T" for corner in CORNERS.values()]
    assigned = kit.read_make_variables(config, names)
    settings = {name: values[0] for name, values in assigned.items()}
    lib_dir = platform / "lib" / "NLDM"
    base = {"PLATFORM_DIR": str(platform), "LIB_DIR": str(lib_dir)}
    inputs = [config]

    files = {"liberty": {}, "cell_lef": {}, "gds": {}, "macro_lef": {}, "macro_lib": {}}
    files["tech_lef"] = expand(settings["TECH_LEF"], base, config)
    for vt, tag in VTS.items():
        names = {**base, "PRIMARY_VT_TAG": tag}
        files["cell_lef"][vt] = expand(settings["SC_LEF"], names, config)
        files["gds"][vt] = expand(settings["GDS_FILES"], names, config)
    for corner, kit_corner in CORNERS.items():
        files["liberty"][corner] = {}
        for vt, tag in VTS.items():
            template = settings[f"{kit_corner}_NLDM_LIB_FILES_T"].replace("PLACEHOLDER", tag)
            paths = expand(template, base, config).split()
            if len(paths) != 5:
                raise KitError(f"{config}: {kit_corner} {vt} names {len(paths)} Liberty files, not 5")
            files["liberty"][corner][vt] = paths
    for macro in MACROS:
        files["macro_lef"][macro] = str(platform / "lef" / f"{macro}.lef")
        files["macro_lib"][macro] = str(lib_dir / f"{macro}.lib")
    files["set_rc"] = expand(settings["SET_RC_TCL"], base, config)
    files["rcx_rules"] = expand(settings["RCX_RULES"], base, config)

    kit_patterns = " ".join(assigned["DONT_USE_CELLS"]).split()
    if not kit_patterns:
        raise KitError(f"{config}: DONT_USE_CELLS is empty")

    # parasitics
    layer_rc, via_rc, wire_rc = kit.read_setrc(files["set_rc"])
    rcx = kit.read_rcx_resistance(files["rcx_rules"])
    inputs += [files["set_rc"], files["rcx_rules"]]
    for name in ("M8", "M9"):
        if name in layer_rc:
            raise KitError(f"{files['set_rc']}: already sets {name}; the set-up would override the kit")
        if rcx.get(name, 0) <= 0:
            raise KitError(f"{files['rcx_rules']}: no resistance for {name}")
    for name in ("signal", "clock"):
        if name not in wire_rc:
            raise KitError(f"{files['set_rc']}: no set_wire_rc -{name}")

    # technology and cells
    tech_layers, _ = kit.read_lef(files["tech_lef"])
    inputs.append(files["tech_lef"])
    lefs_by_vt, gds_names = {}, set()
    for vt in VTS:
        _, lefs_by_vt[vt] = kit.read_lef(files["cell_lef"][vt])
        gds_names |= kit.read_gds_names(files["gds"][vt])
        inputs += [files["cell_lef"][vt], files["gds"][vt]]

    cells_by_vt = {}
    for vt in VTS:
        cells_by_vt[vt] = {}
        for path in files["liberty"]["SS"][vt]:
            _, cells = kit.read_liberty(path)
            cells_by_vt[vt].update(cells)
            inputs.append(path)
        missing = sorted(set(cells_by_vt[vt]) - set(lefs_by_vt[vt]))
        if missing:
            raise KitError(f"{vt}: Liberty cells without a LEF macro: {', '.join(missing)}")
    for corner in ("TT", "FF"):
        for vt in VTS:
            names = set()
            for path in files["liberty"][corner][vt]:
                names |= set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", kit.read_text(path), re.M))
                inputs.append(path)
            if names != set(cells_by_vt[vt]):
                raise KitError(f"{corner} {vt} Liberty holds other cells than SS: "
                               f"{sorted(names ^ set(cells_by_vt[vt]))[:6]}")

    extra_cells = set()
    for path in sorted(lib_dir.glob("*_FAKE.lib")):
        if re.search(rf"_({'|'.join(VTS)})_SS_", path.name):
            _, cells = kit.read_liberty(path)
            extra_cells |= set(cells)
            inputs.append(path)

    for macro in MACROS:
        _, macro_lefs = kit.read_lef(files["macro_lef"][macro])
        if macro not in macro_lefs or macro_lefs[macro]["class"] != "BLOCK":
            raise KitError(f"{files['macro_lef'][macro]}: no BLOCK macro {macro}")
        _, macro_cells = kit.read_liberty(files["macro_lib"][macro])
        if macro not in macro_cells:
            raise KitError(f"{files['macro_lib'][macro]}: no cell {macro}")
        inputs += [files["macro_lef"][macro], files["macro_lib"][macro]]

    # dont-use list and Vt mix
    rules = dont_use_rules(platform, cells_by_vt, gds_names, extra_cells, kit_patterns)
    pairs = swap_pairs(cells_by_vt, lefs_by_vt, rules)
    if not pairs:
        raise KitError("no RVT cell has an SLVT twin")
    lvt_pairs = swap_pairs(cells_by_vt, lefs_by_vt, rules, "LVT") if "LVT" in VTS else []

    plan = layer_plan(tech_layers, settings)
    for level, spec in plan.items():
        for name in spec["signal_layers"] + spec["clock_layers"]:
            if name not in layer_rc:
                raise KitError(f"{level}: {name} is routed but the kit gives it no R and C")

    data = {
        "platform": str(platform),
        "inputs": {str(path): kit.sha256(path) for path in sorted({str(path) for path in inputs})},
        "files": files,
        "dont_use": rules,
        "vt": {
            "base": "RVT",
            "swap": "SLVT",
            "unused": {"LVT": "not in the Vt mix", "SRAM": "the kit's bit-cell Vt, not for logic"},
            "slvt_share_max": SLVT_SHARE_MAX,
            "rvt_only": "flops, clock gates, latches and clock-tree cells stay RVT",
            "swap_pairs": pairs,
        },
        "layers": plan,
        "rc": {
            "layers": {name: layer_rc[name] for name in sorted(layer_rc, key=lambda n: int(n[1:]))},
            "supply_layers": {name: rcx[name] for name in ("M8", "M9")},
            "vias": via_rc,
            "signal": wire_rc["signal"],
            "kit_clock": wire_rc["clock"],
            "rcx_resistance": rcx,
        },
    }
    if lvt_pairs:
        data["vt"]["swap_first"] = "LVT"
        data["vt"]["unused"].pop("LVT")
        data["vt"]["lvt_swap_pairs"] = lvt_pairs
    write_outputs(out, data, plan)

    print(f"setup: {len(data['inputs'])} kit files read into {out}")
    for rule in rules:
        scope = "" if rule["read"] else " (in no library that the flow reads)"
        print(f"setup: dont-use {rule['pattern']:24} {len(rule['matches']):3} cells  {rule['reason']}{scope}")
    if lvt_pairs:
        print(f"setup: {len(lvt_pairs)} RVT to LVT swap pairs, taken before SLVT")
    print(f"setup: {len(pairs)} RVT to SLVT swap pairs, SLVT share at most {SLVT_SHARE_MAX:.0%}")
    for level, spec in plan.items():
        print(f"setup: {level} signal {spec['signal'][0]}-{spec['signal'][1]}, clock {spec['clock'][0]}-{spec['clock'][1]}, "
              f"straps {' '.join(spec['straps'])}")


if __name__ == "__main__":
    try:
        main()
    except KitError as error:
        print(f"setup: error: {error}", file=sys.stderr)
        sys.exit(1)
