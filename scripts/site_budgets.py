# ----------------------------------------------------------------------------
# site_budgets.py: site port budget table for the hand-off
# ----------------------------------------------------------------------------

import argparse
import difflib
import fnmatch
import sys
import tomllib

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift"]


class BudgetError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def tcl_words(line):
    """Splits one line of a Tcl list, with braced words."""
    words, word, depth = [], "", 0
    for char in line.strip() + " ":
        if char == "{" and depth == 0:
            depth = 1
        elif char == "{":
            depth += 1
            word += char
        elif char == "}" and depth == 1:
            depth = 0
        elif char == "}":
            depth -= 1
            word += char
        elif char == " " and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if depth:
        raise BudgetError(f"unbalanced braces in: {line.strip()}")
    return words


def read_dump(path):
    """Clock arrival and port delays of one mode and corner."""
    dump = {"ports": {}}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = tcl_words(line)
            if not words:
                continue
            kind = words[0]
            if kind == "mode":
                fields = dict(zip(words[::2], words[1::2]))
                dump["mode"] = fields["mode"]
                dump["corner"] = fields["corner"]
                dump["period"] = float(fields["period"])
            elif kind == "clock":
                fields = dict(zip(words[2::2], words[3::2]))
                dump["clock"] = words[1]
                dump["registers"] = int(fields["registers"])
                for key in ("earliest", "mean", "latest"):
                    dump[key] = float(fields[key])
            elif kind == "port":
                port = {"direction": words[2], "delays": {}}
                for entry in words[3:]:
                    parts = entry.split(":")
                    if parts[0] in ("input", "output") and len(parts) == 3:
                        side = port["delays"].setdefault(parts[1], [])
                        side.append(float(parts[2]))
                    elif parts[0] == "driver" and len(parts) == 2:
                        port["driver"] = parts[1]
                    elif parts[0] == "load" and len(parts) == 2:
                        port["load_ff"] = round(float(parts[1]) * 1000.0, 3)
                    else:
                        raise BudgetError(f"{path}:{number}: unknown entry {entry}")
                dump["ports"][words[1]] = port
            else:
                raise BudgetError(f"{path}:{number}: unparsed line: {line.strip()}")
    for key in ("mode", "clock", "ports"):
        if key not in dump or not dump[key]:
            raise BudgetError(f"{path}: no {key} line")
    return dump


def port_groups(toml_path):
    """The sign-off port entries, the '*' defaults first and then the named groups."""
    with open(toml_path, "rb") as file:
        config = tomllib.load(file)
    entries = config.get("timing", {}).get("port", [])
    defaults = next((entry for entry in entries if entry.get("name") == ["*"]), None)
    if defaults is None:
        raise BudgetError(f"{toml_path}: no [[timing.port]] entry for '*'")
    groups = [entry for entry in entries if entry.get("name") != ["*"]]
    return defaults, groups


# ============================================================================
# Table
# ============================================================================

def window(low, high):
    return f"{low:.3f} to {high:.3f}"


def budget_text(entry, direction, period):
    if f"{direction}_ns" in entry:
        low, high = entry[f"{direction}_ns"]
        return low, high, window(low, high)
    if f"{direction}_pct" in entry:
        low, high = entry[f"{direction}_pct"]
        low_ns, high_ns = low * period / 100.0, high * period / 100.0
        return low_ns, high_ns, f"{window(low_ns, high_ns)} ({high:g} %)"
    return None


def build_table(toml_path, dump_paths):
    defaults, groups = port_groups(toml_path)
    dumps = {}
    for path in dump_paths:
        dump = read_dump(path)
        dumps[(dump["mode"], dump["corner"])] = dump
    missing = [f"{mode} {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in dumps]
    if missing:
        raise BudgetError(f"no dump for {', '.join(missing)}")

    reference = dumps[(MODES[0], CORNERS[0])]
    clock = reference["clock"]
    names = sorted(reference["ports"])
    for key, dump in dumps.items():
        if sorted(dump["ports"]) != names:
            raise BudgetError(f"{key[0]} {key[1]}: other ports than {MODES[0]} {CORNERS[0]}")

    # Every data port belongs to the first group whose names match it.
    members = {}
    for name in names:
        if name == clock:
            continue
        direction = reference["ports"][name]["direction"]
        group = next((index for index, entry in enumerate(groups)
                      if any(fnmatch.fnmatchcase(name, pattern) for pattern in entry["name"])), None)
        members.setdefault((group, direction), []).append(name)

    # Drivers and loads against the '*' entry
    for (mode, corner), dump in dumps.items():
        for name, port in dump["ports"].items():
            if port.get("load_ff") != defaults["load_ff"]:
                raise BudgetError(f"{mode} {corner}: {name} loads {port.get('load_ff')} fF, sign-off {defaults['load_ff']} fF")
            if port["direction"] == "input" and name != clock and port.get("driver") != defaults["driver"]:
                raise BudgetError(f"{mode} {corner}: {name} is driven by {port.get('driver')}, sign-off {defaults['driver']}")

    rows = []
    for mode in MODES:
        period = dumps[(mode, CORNERS[0])]["period"]
        for corner in CORNERS:
            if dumps[(mode, corner)]["period"] != period:
                raise BudgetError(f"{mode}: the clock period differs between corners")
        arrivals = []
        for corner in CORNERS:
            dump = dumps[(mode, corner)]
            arrivals.append(f"{window(dump['earliest'], dump['latest'])}, mean {dump['mean']:.3f}")
        registers = dumps[(mode, CORNERS[0])]["registers"]
        rows.append([f"{clock}, {registers} registers", "clock", mode, f"{period:.3f}", "none", "none", *arrivals])

        for (group, direction), ports in sorted(members.items(), key=lambda item: (item[0][0] is None, item[0][0] or 0, item[0][1])):
            entry = groups[group] if group is not None else None
            if entry is not None and "modes" in entry and mode not in entry["modes"]:
                continue
            delays = set()
            for corner in CORNERS:
                for name in ports:
                    sides = dumps[(mode, corner)]["ports"][name]["delays"]
                    if set(sides) != {"min", "max"}:
                        raise BudgetError(f"{mode} {corner}: {name} has no {direction} delay for both min and max")
                    delays.add((min(sides["min"]), max(sides["max"])))
            if len(delays) != 1:
                raise BudgetError(f"{mode}: the ports of one group carry different delays: {', '.join(ports[:4])}")
            low, high = delays.pop()

            budget = "none"
            if entry is not None:
                resolved = budget_text(entry, direction, period)
                if resolved is None:
                    raise BudgetError(f"sign-off entry {entry['name']} gives no {direction} budget")
                budget_low, budget_high, budget = resolved
                if low > budget_low + 1e-9 or high < budget_high - 1e-9:
                    raise BudgetError(f"{mode}: SDC delay {window(low, high)} misses the sign-off budget {budget} of {', '.join(ports[:4])}")
            if entry is not None:
                label = ", ".join(pattern for pattern in entry["name"]
                                  if any(fnmatch.fnmatchcase(name, pattern) for name in ports))
            else:
                label = ", ".join(ports)
            at_pin = []
            for corner in CORNERS:
                mean = dumps[(mode, corner)]["mean"]
                at_pin.append(window(low + mean, high + mean))
            rows.append([label, direction, mode, f"{period:.3f}", budget, window(low, high), *at_pin])

    heading = ["Ports", "Direction", "Mode", "Period (ns)", "Sign-off budget (ns)", "SDC delay (ns)",
               *[f"{corner} (ns)" for corner in CORNERS]]
    lines = [
        "# mstg_site port budgets",
        "",
        f"The site's port budgets count from the mean arrival of {clock} at its registers, as the sign-off",
        "constraints set them in each mode. Each corner column gives the same window measured from the clock",
        f"edge at the site's {clock} pin, which is the delay plus the mean register arrival at that corner in the",
        f"final netlist with its extracted parasitics. The {clock} rows give the earliest and latest register",
        f"arrival and their mean. Every input is driven by {defaults['driver']} and every port carries",
        f"{defaults['load_ff']:g} fF.",
        "",
        "| " + " | ".join(heading) + " |",
        "|" + "---|" * len(heading),
    ]
    lines += ["| " + " | ".join(row) + " |" for row in rows]
    return "\n".join(lines) + "\n", len(rows)


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Site port budget table from the sign-off SDC")
    parser.add_argument("toml", help="the site's sign-off configuration")
    parser.add_argument("dumps", nargs="+", help="site_budgets.tcl output, one per mode and corner")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--out", help="table to write")
    target.add_argument("--check", help="table to compare with the one derived again")
    arguments = parser.parse_args()

    try:
        table, rows = build_table(arguments.toml, arguments.dumps)
    except (BudgetError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL budgets: {error}")
        return 1

    if arguments.out:
        with open(arguments.out, "w") as file:
            file.write(table)
        return 0

    try:
        with open(arguments.check) as file:
            existing = file.read()
    except OSError as error:
        print(f"FAIL budgets: {error}")
        return 1
    if existing != table:
        sys.stdout.writelines(difflib.unified_diff(existing.splitlines(True), table.splitlines(True),
                                                   arguments.check, "derived from the SDC"))
        print(f"FAIL budgets: {arguments.check} differs from the table derived from the SDC")
        return 1
    print(f"PASS budgets: {arguments.check} matches the SDC, {rows} rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
