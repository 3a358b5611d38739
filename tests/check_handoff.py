# ----------------------------------------------------------------------------
# check_handoff.py: hand-off views read back by their tools
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

LEVELS = ["mstg_site", "mstg_top"]
CORNERS = ["ss", "tt", "ff"]
CORNER_NAMES = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}
MODES = ["func", "shift"]
FLAT_CORNERS = ["ss", "ff"]
FLAT_REPORTS = ["flat_timing", "boundary_top", "clock_targets"]
MACROS = ["mstg_site", "sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

# The site routes on met1 to met4, and its pins are on met2.
OBSTRUCTED_LAYERS = ["met1", "met2", "met3", "met4"]
OPENING_REACH = 500
SESSION_TIMEOUT = 1800

FILES = {
    "abstract": ["abstract/mstg_site.lef"],
    "netlist": [f"netlist/{level}{kind}.v" for level in LEVELS for kind in ("", "_pg")],
    "timing": [f"timing/mstg_site_{corner}.lib" for corner in CORNERS],
    "parasitics": [f"parasitics/{level}_{corner}.spef" for level in LEVELS for corner in CORNERS],
    "constraints": [f"constraints/{level}{mode}.sdc" for level in LEVELS for mode in ("", "_func", "_shift")],
    "layout": ["layout/mstg_top.gds"],
    "budgets": ["budgets/mstg_site_budgets.md"],
    "clock": ["clock/htree.tcl", "clock/mstg_top_taps.rpt"],
    "flat_timing": [f"flat_timing/{report}_{corner}.rpt" for corner in FLAT_CORNERS for report in FLAT_REPORTS],
}

# Masters of the kit without a Liberty view (fill and tap cells) are the only
# tool messages taken as harmless.
HARMLESS = [re.compile(r"^\[WARNING ORD-2011\] LEF master \S+ has no liberty cell\.$")]
PROBLEM = re.compile(r"^(\[(ERROR|WARNING|CRITICAL)|Error|Warning|Traceback|terminate called|Segmentation|Abort)", re.IGNORECASE)


# ============================================================================
# Sessions
# ============================================================================

def session(work, name, command, env=None, done_marker=None):
    """Runs one tool session and returns its output lines and the first problem."""
    log_path = os.path.join(work, f"{name}.log")
    try:
        result = subprocess.run(command, env={**os.environ, **(env or {})}, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=SESSION_TIMEOUT)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        code = None
    except OSError as error:
        return [], f"{command[0]}: {error}"
    with open(log_path, "w") as log:
        log.write(output)
    lines = output.splitlines()
    if code is None:
        return lines, f"timed out after {SESSION_TIMEOUT} s ({log_path})"
    for line in lines:
        if PROBLEM.match(line) and not any(pattern.match(line) for pattern in HARMLESS):
            return lines, f"{line.strip()} ({log_path})"
    if code != 0:
        return lines, f"exit code {code} ({log_path})"
    if done_marker and done_marker not in lines:
        return lines, f"ended before its checks ({log_path})"
    return lines, None


def openroad_step(work, name, handoff, build_dir, views, env):
    """One session of check_handoff.tcl, in which every view that it covers must get a verdict."""
    command = ["openroad", "-no_init", "-threads", "1", "-exit", "tests/check_handoff.tcl"]
    lines, problem = session(work, name, command, {"HANDOFF": handoff, "BUILD_DIR": build_dir, **env}, "HANDOFF DONE")
    results = []
    for line in lines:
        match = re.match(r"^HANDOFF (PASS|FAIL) (\w+): (.*)$", line)
        if match:
            results.append((match.group(2), match.group(1) == "PASS", match.group(3)))
    for view in views:
        if problem:
            results.append((view, False, f"{name}: {problem}"))
        elif not any(result[0] == view for result in results):
            results.append((view, False, f"{name} gave no verdict"))
    return results


# ============================================================================
# Abstract
# ============================================================================

def dump_abstract(handoff, out):
    """Dumps what OpenROAD reads from the abstract, inside openroad -python."""
    import openroad

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
    tech = openroad.Tech()
    tech.readLef(os.path.join(platform, "sky130_fd_sc_hd.tlef"))
    tech.readLef(os.path.join(platform, "sky130_fd_sc_hd_merged.lef"))
    tech.readLef(os.path.join(handoff, "abstract", "mstg_site.lef"))
    design = openroad.Design(tech)
    design.readVerilog(os.path.join(handoff, "netlist", "mstg_site.v"))
    design.link("mstg_site")
    db = tech.getDB()

    dump = {"ports": [[bterm.getName(), bterm.getIoType()] for bterm in design.getBlock().getBTerms()]}
    master = db.findMaster("mstg_site")
    if master is None:
        dump["master"] = None
    else:
        pins = []
        for mterm in master.getMTerms():
            boxes = [[box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()]
                     for mpin in mterm.getMPins() for box in mpin.getGeometry() if box.getTechLayer()]
            gate = sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea()) if mterm.hasDefaultAntennaModel() else 0.0
            diff = sum(area for area, _ in mterm.getDiffArea())
            pins.append({"name": mterm.getName(), "direction": mterm.getIoType(), "use": mterm.getSigType(),
                         "boxes": boxes, "gate_area": gate, "diff_area": diff})
        obstructions = [[box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()]
                        for box in master.getObstructions() if box.getTechLayer()]
        spacing = {layer: db.getTech().findLayer(layer).getSpacing() for layer in OBSTRUCTED_LAYERS}
        dump["master"] = {"type": master.getType(), "width": master.getWidth(), "height": master.getHeight(),
                          "pins": pins, "obstructions": obstructions, "spacing": spacing}
    with open(out, "w") as file:
        json.dump(dump, file)


def check_abstract(work, handoff):
    out = os.path.join(work, "abstract.json")
    if os.path.exists(out):
        os.remove(out)
    command = ["openroad", "-python", "-no_init", "-exit", os.path.abspath(__file__),
               "--step", "abstract", "--out", out, handoff]
    _, problem = session(work, "abstract", command)
    if problem:
        return [("abstract", False, f"abstract: {problem}")]
    with open(out) as file:
        dump = json.load(file)
    master = dump["master"]
    if master is None:
        return [("abstract", False, "no macro mstg_site in mstg_site.lef")]

    import klayout.db as db

    failures = []
    if master["type"] != "BLOCK":
        failures.append(f"class {master['type']}, not BLOCK")
    signal = {pin["name"]: pin for pin in master["pins"] if pin["use"] == "SIGNAL"}
    supply = [pin for pin in master["pins"] if pin["use"] in ("POWER", "GROUND")]
    ports = dict(dump["ports"])
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    if missing or extra:
        failures.append(f"pins differ from the netlist's ports: {len(missing)} missing {missing[:3]}, {len(extra)} extra {extra[:3]}")
    turned = [name for name in set(ports) & set(signal) if signal[name]["direction"] != ports[name]]
    if turned:
        failures.append(f"{len(turned)} pins with another direction than in the netlist: {sorted(turned)[:3]}")
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use and pin["boxes"] for pin in supply):
            failures.append(f"no {use.lower()} pin with a shape")
    shapeless = sorted(name for name, pin in signal.items() if not pin["boxes"])
    if shapeless:
        failures.append(f"{len(shapeless)} pins without a shape: {shapeless[:3]}")
    no_gate = sorted(name for name, pin in signal.items() if pin["direction"] == "INPUT" and pin["gate_area"] <= 0)
    no_diff = sorted(name for name, pin in signal.items() if pin["direction"] == "OUTPUT" and pin["diff_area"] <= 0)
    if no_gate:
        failures.append(f"{len(no_gate)} inputs without ANTENNAGATEAREA: {no_gate[:3]}")
    if no_diff:
        failures.append(f"{len(no_diff)} outputs without ANTENNADIFFAREA: {no_diff[:3]}")

    # Pin access: nothing obstructed within a spacing of a pin, and within
    # the extent of all obstructions nothing left open further than the
    # opening's reach from one.
    def region(boxes):
        shapes = db.Region()
        for box in boxes:
            shapes.insert(db.Box(*box))
        return shapes.merged()

    outline = region([[0, 0, master["width"], master["height"]]])
    extent = region([box[1:] for box in master["obstructions"] if box[0] in OBSTRUCTED_LAYERS]).bbox()
    openings = 0
    coverage = []
    for layer in OBSTRUCTED_LAYERS:
        obstruction = region([box[1:] for box in master["obstructions"] if box[0] == layer])
        if obstruction.is_empty():
            failures.append(f"no {layer} obstruction")
            continue
        coverage.append(f"{layer} {100.0 * obstruction.area() / outline.area():.1f} %")
        pins = [box[1:] for pin in signal.values() for box in pin["boxes"] if box[0] == layer]
        spacing = master["spacing"][layer]
        blocked = [pin for pin in pins if not (region([pin]).sized(spacing) & outline & obstruction).is_empty()]
        if blocked:
            failures.append(f"{len(blocked)} {layer} pins obstructed within {spacing / 1000:.3f} um, first at {blocked[0]}")
        loose = (region([[extent.left, extent.bottom, extent.right, extent.top]]) - obstruction) - region(pins).sized(OPENING_REACH)
        if not loose.is_empty():
            failures.append(f"{layer} left open {loose.area() / 1e6:.1f} um2 further than {OPENING_REACH / 1000:.1f} um from any pin, "
                            f"first at {next(iter(loose.each_merged())).bbox()}")
        openings += len(pins)
    if failures:
        return [("abstract", False, "; ".join(failures))]
    inputs = sum(1 for pin in signal.values() if pin["direction"] == "INPUT")
    return [("abstract", True, f"mstg_site {master['width'] / 1000:.2f} x {master['height'] / 1000:.2f} um, "
             f"{len(signal)} pins as in the netlist with antenna areas ({inputs} gate, {len(signal) - inputs} diffusion), "
             f"{len(supply)} supply pins, {openings} pin openings, obstruction {', '.join(coverage)}")]


# ============================================================================
# Layout
# ============================================================================

def dump_layout(gds, out):
    """Dumps the layout as KLayout reads it, in a session of its own."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    dump = {"top_cells": [cell.name for cell in layout.top_cells()], "cells": {}}
    top = layout.cell("mstg_top")
    if top is not None:
        dump["top_shapes"] = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
        placed = {}
        for instance in top.each_inst():
            name = layout.cell(instance.cell_index).name
            placed[name] = placed.get(name, 0) + instance.size()
        for name in MACROS:
            cell = layout.cell(name)
            if cell is None:
                continue
            called = [cell.cell_index()] + list(cell.called_cells())
            shapes = sum(layout.cell(index).shapes(layer).size() for index in called for layer in layout.layer_indexes())
            box = cell.dbbox()
            dump["cells"][name] = {"shapes": shapes, "placed": placed.get(name, 0), "size": [box.width(), box.height()]}
    with open(out, "w") as file:
        json.dump(dump, file)


def check_layout(work, handoff):
    out = os.path.join(work, "layout.json")
    if os.path.exists(out):
        os.remove(out)
    command = [sys.executable, os.path.abspath(__file__), "--step", "layout", "--out", out, handoff]
    _, problem = session(work, "layout", command)
    if problem:
        return [("layout", False, f"layout: {problem}")]
    with open(out) as file:
        dump = json.load(file)
    failures = []
    if dump["top_cells"] != ["mstg_top"]:
        failures.append(f"top cells {dump['top_cells']}, expected mstg_top alone")
    if not dump.get("top_shapes"):
        failures.append("mstg_top holds no shapes of its own")
    with open(os.path.join(handoff, "netlist", "mstg_top.v")) as file:
        netlist = file.read()

    # The site's layout must be the one that the abstract describes.
    with open(os.path.join(handoff, "abstract", "mstg_site.lef")) as file:
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", file.read(), re.MULTILINE)
    site = dump["cells"].get("mstg_site")
    if size is None:
        failures.append("mstg_site.lef gives no SIZE")
    elif site is not None and any(abs(float(value) - drawn) > 0.005 for value, drawn in zip(size.groups(), site["size"])):
        failures.append(f"mstg_site is {site['size'][0]:.2f} x {site['size'][1]:.2f} um in the layout, "
                        f"{size.group(1)} x {size.group(2)} um in the abstract")
    macros = []
    for name in MACROS:
        expected = len(re.findall(rf"^\s*{name}\s+\S+\s*\(", netlist, re.MULTILINE))
        cell = dump["cells"].get(name)
        if cell is None:
            failures.append(f"no cell {name}")
        elif not cell["shapes"]:
            failures.append(f"{name} is empty, its layout was not merged")
        elif cell["placed"] != expected:
            failures.append(f"{name} placed {cell['placed']} times, the netlist has {expected}")
        else:
            macros.append(f"{cell['placed']} x {name} ({cell['shapes']} shapes)")
    if failures:
        return [("layout", False, "; ".join(failures))]
    return [("layout", True, f"mstg_top with {dump['top_shapes']} shapes of its own, {', '.join(macros)}")]


# ============================================================================
# Budgets, clock tree and flat timing reports
# ============================================================================

def check_budgets(work, handoff, build_dir, jobs):
    dumps, problems = [], []

    def dump(mode, corner):
        out = os.path.join(work, f"budgets_{mode}_{corner}.txt")
        env = {"MODE": mode, "CORNER": corner, "THREADS": "1", "OUT": out, "BUILD_DIR": build_dir,
               "NETLIST": os.path.join(handoff, "netlist", "mstg_site.v"),
               "SPEF": os.path.join(handoff, "parasitics", f"mstg_site_{corner}.spef"),
               "SDC_DIR": os.path.join(handoff, "constraints")}
        command = ["openroad", "-no_init", "-threads", "1", "-exit", "scripts/site_budgets.tcl"]
        _, problem = session(work, f"budgets_{mode}_{corner}", command, env)
        return out, problem

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for out, problem in pool.map(lambda pair: dump(*pair), [(mode, corner) for mode in MODES for corner in CORNERS]):
            dumps.append(out)
            if problem:
                problems.append(problem)
    if problems:
        return [("budgets", False, f"budget session: {problems[0]}")]
    command = [sys.executable, "scripts/site_budgets.py", "signoff/mstg_site.toml", *dumps,
               "--check", os.path.join(handoff, "budgets", "mstg_site_budgets.md")]
    lines, problem = session(work, "budgets_table", command)
    verdicts = [line for line in lines if re.match(r"^(PASS|FAIL) budgets: ", line)]
    if problem and not verdicts:
        return [("budgets", False, problem)]
    if not verdicts:
        return [("budgets", False, "site_budgets.py gave no verdict")]
    return [("budgets", verdicts[-1].startswith("PASS"), verdicts[-1].split(": ", 1)[1])]


def check_clock(work, handoff):
    results = []
    script = os.path.join(handoff, "clock", "htree.tcl")
    command = ["tclsh"]
    probe = f"set file [open {{{script}}}]; set text [read $file]; close $file\n" \
            "if {![info complete $text] || [string trim $text] eq {}} { puts {incomplete}; exit 1 }\nputs complete\n"
    try:
        result = subprocess.run(command, input=probe, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=60)
        complete = result.returncode == 0 and result.stdout.strip() == "complete"
        results.append(("clock", complete, "htree.tcl is complete Tcl" if complete else f"htree.tcl: {result.stdout.strip()}"))
    except (OSError, subprocess.TimeoutExpired) as error:
        results.append(("clock", False, f"tclsh: {error}"))

    with open(os.path.join(handoff, "netlist", "mstg_top.v")) as file:
        sites = len(re.findall(r"^\s*mstg_site\s+\S+\s*\(", file.read(), re.MULTILINE))
    row = re.compile(r"^(\S+)\s+(\S+)\s+(\d+|-)\s+(\d+|-)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+|-)\s+(-?\d+\.\d+|-)\s+(\d+)$")
    # Each top tap's units (part buffers, clock gates and SRAM clock pins) follow it, indented
    unit = re.compile(r"^\s+(\S+)\s+(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\d+)$")
    with open(os.path.join(handoff, "clock", "mstg_top_taps.rpt")) as file:
        lines = [line.rstrip("\n") for line in file]
    if len(lines) < 3 or not lines[0].startswith("Core clock taps") or lines[2].split()[:2] != ["tap", "pin"]:
        return results + [("clock", False, "mstg_top_taps.rpt has no tap table heading")]
    # The tap table, then a blank line and the tree's figures
    figure = re.compile(r"^(\S.*?)\s+(-?\d+\.\d+)(\s+-?\d+\.\d+)?\s+ns(\s+\S+)?$")
    rows, units, figures, unparsed = [], [], {}, []
    table = True
    for line in lines[3:]:
        if not line.strip():
            table = False
            continue
        if table and line.startswith(" "):
            match = unit.match(line)
            if match:
                units.append(match)
            else:
                unparsed.append(line)
            continue
        match = (row if table else figure).match(line)
        if not match:
            unparsed.append(line)
        elif table:
            rows.append(match)
        else:
            figures[match.group(1)] = float(match.group(2))
    site_taps = sum(1 for match in rows if match.group(2).endswith("/core_clk"))
    if unparsed:
        results.append(("clock", False, f"mstg_top_taps.rpt: unparsed line: {unparsed[0].strip()}"))
    elif site_taps != sites:
        results.append(("clock", False, f"mstg_top_taps.rpt lists {site_taps} site taps, the netlist has {sites} sites"))
    elif "tap spread" not in figures or "core skew" not in figures:
        results.append(("clock", False, "mstg_top_taps.rpt gives no tap spread or core skew"))
    else:
        results.append(("clock", True, f"mstg_top_taps.rpt: {len(rows)} taps with {len(units)} units, {site_taps} at the sites, "
                        f"tap spread {figures['tap spread']:.3f} ns, core skew {figures['core skew']:.3f} ns"))
    return results


def check_flat_timing(handoff):
    results = []
    for corner in FLAT_CORNERS:
        for report in FLAT_REPORTS:
            name = f"{report}_{corner}.rpt"
            with open(os.path.join(handoff, "flat_timing", name)) as file:
                lines = [line.rstrip("\n") for line in file]
            checks = [line for line in lines if re.match(r"^(PASS|FAIL) \S+: ", line)]
            verdict = re.match(rf"^{report} {CORNER_NAMES[corner]}: (PASS|FAIL)(.*)$", lines[-1] if lines else "")
            whole = report != "flat_timing" or any(re.match(r"^whole design(\s+-?\d+\.\d+){4}$", line) for line in lines)
            if not verdict or not checks or not whole:
                results.append(("flat_timing", False, f"{name}: no {'verdict line' if not verdict else 'checks'} as the script writes them"))
            else:
                results.append(("flat_timing", True, f"{name}: {len(checks)} check lines, targets {verdict.group(1)}{verdict.group(2)}"))
    return results


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Reads every hand-off view back with the tool that uses it")
    parser.add_argument("handoff", help="hand-off folder")
    parser.add_argument("--work", help="folder for the sessions' logs")
    parser.add_argument("--build-dir", default="build", help="build folder with the kit's run-time SRAM views")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--step", choices=["abstract", "layout"], help=argparse.SUPPRESS)
    parser.add_argument("--out", help=argparse.SUPPRESS)
    arguments = parser.parse_args()
    handoff = os.path.abspath(arguments.handoff)
    build_dir = os.path.abspath(arguments.build_dir)

    if arguments.step == "abstract":
        dump_abstract(handoff, arguments.out)
        return 0
    if arguments.step == "layout":
        dump_layout(os.path.join(handoff, "layout", "mstg_top.gds"), arguments.out)
        return 0

    work = os.path.abspath(arguments.work or f"{handoff}_check")
    os.makedirs(work, exist_ok=True)
    jobs = max(1, min(arguments.jobs, 4))

    # Every file of every view must be there before any tool reads it.
    results = []
    present = {}
    for view, names in FILES.items():
        absent = [name for name in names if not os.path.isfile(os.path.join(handoff, name))
                  or os.path.getsize(os.path.join(handoff, name)) == 0]
        present[view] = not absent
        if absent:
            results.append((view, False, f"missing or empty: {', '.join(absent)}"))

    # OpenROAD sessions of the site and the top, one thread each
    tasks = []
    if present["abstract"] and present["netlist"]:
        tasks.append(lambda: check_abstract(work, handoff))
    if present["abstract"] and present["timing"]:
        for corner in CORNERS:
            tasks.append(lambda corner=corner: openroad_step(work, f"liberty_{corner}", handoff, build_dir,
                                                             ["timing"], {"STEP": "liberty", "CORNER": corner}))
    if present["abstract"] and present["netlist"]:
        for level in LEVELS:
            tasks.append(lambda level=level: openroad_step(work, f"supply_{level}", handoff, build_dir,
                                                           ["netlist"], {"STEP": "supply", "LEVEL": level}))
    if all(present[view] for view in ("abstract", "netlist", "timing", "parasitics", "constraints")):
        for level in LEVELS:
            for corner, mode in [(corner, "func") for corner in CORNERS] + [("ss", "shift")]:
                views = (["netlist"] if (corner, mode) == ("ss", "func") else []) + ["parasitics", "constraints"] \
                    + (["timing"] if level == "mstg_top" else [])
                tasks.append(lambda level=level, corner=corner, mode=mode, views=views: openroad_step(
                    work, f"timing_{level}_{corner}_{mode}", handoff, build_dir, views,
                    {"STEP": "timing", "LEVEL": level, "CORNER": corner, "MODE": mode}))
    if present["layout"] and present["netlist"]:
        tasks.append(lambda: check_layout(work, handoff))
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for found in pool.map(lambda task: task(), tasks):
            results.extend(found)

    if all(present[view] for view in ("budgets", "netlist", "parasitics", "constraints")):
        results.extend(check_budgets(work, handoff, build_dir, jobs))
    if present["clock"] and present["netlist"]:
        results.extend(check_clock(work, handoff))
    if present["flat_timing"]:
        results.extend(check_flat_timing(handoff))

    failed = []
    for view in FILES:
        found = [result for result in results if result[0] == view]
        if not found:
            found = [(view, False, "not read back")]
            results.extend(found)
        if not all(result[1] for result in found):
            failed.append(view)
    for view, passed, message in results:
        print(f"{'PASS' if passed else 'FAIL'} {view}: {message}")
    if failed:
        print(f"check_handoff: FAIL, {len(failed)} of {len(FILES)} views: {', '.join(failed)}")
        return 1
    print(f"check_handoff: PASS, {len(results)} checks on {len(FILES)} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
