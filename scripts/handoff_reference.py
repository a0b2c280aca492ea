#!/usr/bin/env python3
"""Ports of one level's hand-off as plain text: abstract pins and shapes, pin order, port delays of
each mode, budgets and the clock arrival at the reference registers. `write` makes the reference
files from one release's views, and `compare` holds another release's views to them."""
import argparse
import hashlib
import os
import re
import sys

GENERATOR = "scripts/handoff_reference.py"
KINDS = ("lef_pins", "pin_order", "port_delays", "budgets", "references")


class Unreadable(Exception):
    pass


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unreadable(f"{os.path.basename(path)} is missing or empty")
    with open(path) as stream:
        return stream.read()


def lef_pins(folder, name):
    """The outline and one row for every shape of every pin of the abstract."""
    text = read(os.path.join(folder, f"{name}.lef"))
    macro = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not macro:
        raise Unreadable(f"{name}.lef has no macro {name}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
    if not size:
        raise Unreadable(f"{name}.lef has no SIZE")
    rows = [f"size {size.group(1)} {size.group(2)}"]
    pins = re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S)
    if not pins:
        raise Unreadable(f"{name}.lef has no pins")
    for pin, body in pins:
        direction = use = layer = None
        shapes = 0
        for statement in body.split(";"):
            words = statement.split()
            while words and words[0] in ("PORT", "END"):
                words = words[1:]
            if not words:
                continue
            if words[0] == "DIRECTION" and len(words) == 2:
                direction = words[1]
            elif words[0] == "USE" and len(words) == 2:
                use = words[1]
            elif words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer:
                rows.append(f"pin {pin} {direction} {use} {layer} {' '.join(words[1:])}")
                shapes += 1
            else:
                raise Unreadable(f"{name}.lef: unparsed statement '{' '.join(words)}' in pin {pin}")
        if not shapes:
            raise Unreadable(f"{name}.lef: pin {pin} has no shape")
    return ["kind pin direction use layer x_low y_low x_high y_high (um)"] + sorted(rows)


def table(folder, file):
    """Rows of a generated table of the views, its comment lines left out."""
    rows = [line.rstrip() for line in read(os.path.join(folder, file)).splitlines()
            if line.strip() and not line.startswith("#")]
    if len(rows) < 2:
        raise Unreadable(f"{file} has no rows")
    return rows


def port_delays(folder, name, modes):
    """Every input and output delay of each mode's constraints, by port, without the reference
    register, which each layout picks for itself."""
    delays = {}
    for mode in modes:
        file = f"{name}_{mode}.sdc"
        text = read(os.path.join(folder, file)).replace("\\\n", " ")
        count = 0
        for line in text.splitlines():
            match = re.match(r"^set_(input|output)_delay\s+(\S+)\s+(.*)$", line)
            if not match:
                continue
            direction, value, rest = match.groups()
            rest = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", "", rest)
            clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", rest)
            ports = re.search(r"\[get_ports \{([^}]*)\}\]\s*$", rest)
            if not clock or not ports:
                raise Unreadable(f"{file}: unparsed port delay '{line[:160]}'")
            rest = rest[:clock.start()] + rest[clock.end():ports.start()]
            side = "both"
            options = []
            for word in rest.split():
                if word in ("-min", "-max"):
                    side = word[1:]
                elif word in ("-add_delay", "-clock_fall", "-rise", "-fall", "-network_latency_included",
                              "-source_latency_included"):
                    options.append(word)
                else:
                    raise Unreadable(f"{file}: unparsed word '{word}' in '{line[:160]}'")
            for port in ports.group(1).split():
                key = (mode, port, direction, clock.group(1), " ".join(options) or "-")
                delays.setdefault(key, []).append(f"{side} {value}")
                count += 1
        if not count:
            raise Unreadable(f"{file} has no port delays")
    rows = [f"{mode} {port} {direction} {clock} {options} {' '.join(sorted(values))}"
            for (mode, port, direction, clock, options), values in delays.items()]
    return ["mode port direction clock options delays (ps)"] + sorted(rows)


def references(folder, name, modes):
    """Clock arrival at SS at each reference register of the port delays, by mode."""
    rows = []
    for mode in modes:
        file = f"{name}_{mode}_references.txt"
        for line in table(folder, file)[1:]:
            words = line.split()
            try:
                early, late, mean = (float(word) for word in words[1:4])
            except (IndexError, ValueError):
                raise Unreadable(f"{file}: unparsed line '{line}'")
            rows.append(f"{mode} {words[0]} {early:.1f} {late:.1f} {mean:.1f} {words[4] if len(words) > 4 else '-'}")
    return ["mode clock early late mean reference (ps at SS)"] + sorted(rows)


def sources(name, modes):
    return {
        "lef_pins": [f"{name}.lef"],
        "pin_order": [f"{name}_pin_order.txt"],
        "port_delays": [f"{name}_{mode}.sdc" for mode in modes],
        "budgets": [f"{name}_budgets.txt"],
        "references": [f"{name}_{mode}_references.txt" for mode in modes],
    }


def rows_of(kind, folder, name, modes):
    if kind == "lef_pins":
        return lef_pins(folder, name)
    if kind == "pin_order":
        return table(folder, f"{name}_pin_order.txt")
    if kind == "port_delays":
        return port_delays(folder, name, modes)
    if kind == "budgets":
        return table(folder, f"{name}_budgets.txt")
    return references(folder, name, modes)


def write(options):
    os.makedirs(options.out, exist_ok=True)
    for kind in KINDS:
        rows = rows_of(kind, options.views, options.name, options.modes)
        files = sources(options.name, options.modes)[kind]
        digests = ", ".join(f"{file} sha256 {hashlib.sha256(open(os.path.join(options.views, file), 'rb').read()).hexdigest()}"
                            for file in files)
        path = os.path.join(options.out, f"{options.name}_{kind}.txt")
        with open(path, "w") as stream:
            stream.write(f"# generated by {GENERATOR} from {options.source}\n")
            stream.write(f"# read from {digests}\n")
            stream.write("\n".join(rows) + "\n")
        print(f"reference {options.name} {kind}: {len(rows) - 1} rows in {path}")


def reference_rows(folder, name, kind):
    path = os.path.join(folder, f"{name}_{kind}.txt")
    text = read(path)
    if not text.startswith(f"# generated by {GENERATOR} from "):
        raise Unreadable(f"{name}_{kind}.txt does not say that {GENERATOR} wrote it")
    rows = [line.rstrip() for line in text.splitlines() if line.strip() and not line.startswith("#")]
    if len(rows) < 2:
        raise Unreadable(f"{name}_{kind}.txt has no rows")
    return text.splitlines()[0][len(f"# generated by {GENERATOR} from "):], rows


def first_difference(old, new):
    for index, (old_row, new_row) in enumerate(zip(old, new)):
        if old_row != new_row:
            return f"row {index}: '{' '.join(new_row.split())}' against '{' '.join(old_row.split())}'"
    return f"{len(new)} rows against {len(old)}"


def compare(options):
    name = options.name
    limits = {}
    for limit in options.arrival_limit:
        clock, _, value = limit.partition("=")
        limits[clock] = float(value)
    failures = []
    counts = {}
    origin = ""
    arrivals = []
    for kind in KINDS:
        try:
            origin, old = reference_rows(options.reference, name, kind)
            new = rows_of(kind, options.views, name, options.modes)
        except Unreadable as problem:
            failures.append(str(problem))
            continue
        counts[kind] = len(old) - 1
        if kind == "references":
            old_means = {}
            new_means = {}
            for rows, means in ((old, old_means), (new, new_means)):
                for row in rows[1:]:
                    words = row.split()
                    means.setdefault((words[0], words[1]), []).append(float(words[4]))
            if sorted(old_means) != sorted(new_means):
                failures.append(f"reference clocks {sorted(new_means)}, against {sorted(old_means)}")
                continue
            for key in sorted(old_means):
                mode, clock = key
                if len(old_means[key]) != len(new_means[key]):
                    failures.append(f"{len(new_means[key])} {clock} references in mode {mode}, "
                                    f"against {len(old_means[key])}")
                    continue
                for before, after in zip(sorted(old_means[key]), sorted(new_means[key])):
                    held = f", limit {limits[clock]:g}" if clock in limits else ", not held"
                    arrivals.append(f"{mode} {clock} {after:.1f} against {before:.1f} ps ({after - before:+.1f}{held})")
                    if clock in limits and abs(after - before) > limits[clock]:
                        failures.append(f"the {clock} reference of mode {mode} arrives at {after:.1f} ps, "
                                        f"{after - before:+.1f} ps from the reference's {before:.1f} ps, "
                                        f"beyond {limits[clock]:g} ps")
        elif kind in ("lef_pins", "port_delays"):
            gone = sorted(set(old) - set(new))
            added = sorted(set(new) - set(old))
            if gone or added:
                example = (added or gone)[0]
                failures.append(f"{name}_{kind}: {len(gone)} rows gone and {len(added)} new, first "
                                f"{'new' if added else 'gone'} '{example[:160]}'")
        elif old != new:
            failures.append(f"{name}_{kind} differs at {first_difference(old, new)}")

    print(f"check {name} ports against {origin or options.reference}: "
          + ", ".join(f"{counts[kind]} {kind.replace('_', ' ')} rows" for kind in KINDS if kind in counts))
    for line in arrivals:
        print(f"  reference arrival {line}")
    for failure in failures:
        print(f"FAIL {options.views}: {failure}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("write", "compare"):
        sub = commands.add_parser(command)
        sub.add_argument("--views", required=True, help="hand-off folder of the level")
        sub.add_argument("--name", required=True)
        sub.add_argument("--modes", nargs="+", required=True)
    commands.choices["write"].add_argument("--source", required=True, help="which release and run the views are of")
    commands.choices["write"].add_argument("--out", required=True)
    commands.choices["compare"].add_argument("--reference", required=True, help="folder of the reference files")
    commands.choices["compare"].add_argument("--arrival-limit", nargs="*", default=[], metavar="CLOCK=PS",
                                             help="ps that the reference arrival of a clock may move")
    options = parser.parse_args()
    if options.command == "write":
        try:
            write(options)
        except Unreadable as problem:
            sys.exit(f"FAIL {options.views}: {problem}")
        return 0
    return compare(options)


if __name__ == "__main__":
    sys.exit(main())
