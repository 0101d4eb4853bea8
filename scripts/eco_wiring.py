#!/usr/bin/env python3
# =============================================================================
# eco_wiring.py
# Clock wiring report of an ECO: its routed nets against the base's
# =============================================================================
"""Compares the nets of an ECO's final DEF with those of its base.

Every net of both DEF files is read from its NETS section: its connections,
its USE, its non-default rule and its routing, split into the route's
statements (the first after ROUTED, and one after each NEW). The report
lists every net whose wiring differs from the base, and every clock net
(USE CLOCK in either file) whose rule or wiring changed.

The ECO may change the wiring of one kind of clock net only: a leaf net to
which it adds a flop, named on a 'leaf_net NAME' line of the patch stage's
change list, and that only by stubs: it keeps every statement of its base
routing and gains new ones. The report gives, for each such net, how many
statements of its base routing it kept. The report fails when

- a clock net that is not a listed leaf net has other wiring or another rule;
- a listed leaf net has another rule, or lost a statement of its base
  routing (it was routed again, not given stubs);
- any net that had a non-default rule in the base has another one, or none;
- a file has no NETS section, a net count that differs from the entries
  read, or a line that the reader does not know.

Usage: eco_wiring.py --base BASE.def --eco ECO.def --changes LIST --report OUT
       eco_wiring.py --same NAMES A.def B.def   (nets named in NAMES routed alike)
"""
import argparse
import re
import sys


class DefError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_nets(path):
    """Returns {name: {"use", "rule", "pins", "route"}} from a DEF's NETS."""
    nets = {}
    declared = None
    entry = []
    in_nets = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not in_nets:
                match = re.match(r"^NETS\s+(\d+)\s*;$", text)
                if match:
                    declared = int(match.group(1))
                    in_nets = True
                continue
            if text == "END NETS":
                if entry:
                    raise DefError(f"{path}:{number}: END NETS inside a net")
                in_nets = False
                break
            if not entry and not text.startswith("- "):
                raise DefError(f"{path}:{number}: unexpected line in NETS: {text[:80]}")
            entry.append(text)
            if text.endswith(";"):
                name, net = parse_net(" ".join(entry), path, number)
                if name in nets:
                    raise DefError(f"{path}:{number}: net {name} twice")
                nets[name] = net
                entry = []
    if declared is None:
        raise DefError(f"{path}: no NETS section")
    if in_nets:
        raise DefError(f"{path}: NETS section without END NETS")
    if declared != len(nets):
        raise DefError(f"{path}: NETS declares {declared} nets, {len(nets)} read")
    return nets


def parse_net(text, path, number):
    text = text[:-1].strip()
    match = re.match(r"^-\s+(\S+)\s*(.*)$", text)
    if not match:
        raise DefError(f"{path}:{number}: net entry without a name")
    name = unescape(match.group(1))
    rest = match.group(2)
    # Connections come first, each in parentheses, then the + attributes.
    pins = []
    while rest.startswith("("):
        close = rest.find(")")
        if close < 0:
            raise DefError(f"{path}:{number}: open connection in net {name}")
        pins.append(" ".join(unescape(rest[1:close]).split()))
        rest = rest[close + 1:].strip()
    net = {"use": None, "rule": None, "pins": tuple(sorted(pins)), "route": ()}
    parts = re.split(r"\s\+\s|^\+\s", " " + rest) if rest else []
    for part in parts:
        part = part.strip()
        if not part:
            continue
        key, _, value = part.partition(" ")
        if key == "USE":
            net["use"] = value.strip()
        elif key == "NONDEFAULTRULE":
            net["rule"] = value.strip()
        elif key == "ROUTED":
            statements = [" ".join(s.split()) for s in re.split(r"\sNEW\s", " " + value + " ")]
            net["route"] = tuple(s for s in statements if s)
        elif key in ("SOURCE", "WEIGHT"):
            net[key.lower()] = value.strip()
        else:
            raise DefError(f"{path}:{number}: net {name}: unknown attribute {key}")
    return name, net


def read_leaves(path):
    """The 'leaf_net' names of a change list, whose lines are Tcl lists of a
    kind and a name; a name with brackets stands in braces."""
    leaves = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.match(r"^(\w+)\s+(?:\{(.+)\}|(\S+))$", text)
            if not match:
                raise DefError(f"{path}:{number}: unreadable change list line: {text[:80]}")
            if match.group(1) == "leaf_net":
                leaves.add(unescape(match.group(2) or match.group(3)))
    return leaves


def same_routes(names_file, first, second):
    """The 'same' mode: every net named in names_file has the same rule and
    routing in both DEF files. The ECO route stage checks its copies so."""
    with open(names_file) as handle:
        names = [unescape(line.strip()) for line in handle if line.strip()]
    a = read_nets(first)
    b = read_nets(second)
    differ = [name for name in names if name not in a or name not in b or
              (a[name]["rule"], a[name]["route"]) != (b[name]["rule"], b[name]["route"])]
    for name in differ[:20]:
        print(f"eco_wiring: {name} differs between {first} and {second}")
    if differ:
        print(f"eco_wiring: FAIL, {len(differ)} of {len(names)} nets differ")
        return 1
    print(f"eco_wiring: {len(names)} nets have the same routing in both files")
    return 0


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--same":
        try:
            return same_routes(*sys.argv[2:])
        except (OSError, DefError) as error:
            print(f"eco_wiring: {error}", file=sys.stderr)
            return 2
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--changes", required=True, help="the patch stage's change list")
    parser.add_argument("--report", required=True)
    parser.add_argument("--title", default="ECO")
    args = parser.parse_args()

    try:
        base = read_nets(args.base)
        eco = read_nets(args.eco)
        leaves = read_leaves(args.changes)
    except (OSError, DefError) as error:
        print(f"eco_wiring: {error}", file=sys.stderr)
        return 2

    rewired = []          # nets of both files with other routing
    clock_changed = []    # (name, what, allowed)
    failures = []
    for name in sorted(base.keys() & eco.keys()):
        old, new = base[name], eco[name]
        wiring = old["route"] != new["route"]
        rule = old["rule"] != new["rule"]
        if wiring:
            rewired.append(name)
        if old["rule"] is not None and rule:
            failures.append(f"{name}: rule {old['rule']} in the base, {new['rule'] or 'none'} in the ECO")
        is_clock = "CLOCK" in (old["use"], new["use"])
        if not is_clock or not (wiring or rule):
            continue
        added = len(set(new["route"]) - set(old["route"]))
        lost = len(set(old["route"]) - set(new["route"]))
        what = f"{'rule ' if rule else ''}{'wiring ' if wiring else ''}" \
               f"({len(old['route'])} base statements, {lost} lost, {added} new)"
        if name in leaves:
            allowed = not rule and not lost
            if rule:
                failures.append(f"{name}: listed leaf net changed its rule")
            if lost:
                failures.append(f"{name}: listed leaf net lost {lost} of its {len(old['route'])} base statements")
        else:
            allowed = False
            failures.append(f"{name}: clock net changed ({what.strip()}) and is not a listed leaf net")
        clock_changed.append((name, what, allowed))

    ndr_base = sum(1 for net in base.values() if net["rule"])
    ndr_eco = sum(1 for net in eco.values() if net["rule"])
    ndr_kept = sum(1 for name, net in base.items()
                   if net["rule"] and name in eco and eco[name]["rule"] == net["rule"])
    clock_base = sum(1 for net in base.values() if net["use"] == "CLOCK")
    missing_leaves = sorted(leaves - eco.keys())
    for name in missing_leaves:
        failures.append(f"{name}: listed leaf net is not in the ECO")

    lines = [
        f"# Generated by scripts/eco_wiring.py from {args.base}, {args.eco} and {args.changes}",
        f"{args.title}: clock wiring report",
        "",
        f"{'nets_base':<24} {len(base)}",
        f"{'nets_eco':<24} {len(eco)}",
        f"{'nets_removed':<24} {len(base.keys() - eco.keys())}",
        f"{'nets_added':<24} {len(eco.keys() - base.keys())}",
        f"{'nets_rewired':<24} {len(rewired)}",
        f"{'clock_nets_base':<24} {clock_base}",
        f"{'clock_nets_changed':<24} {len(clock_changed)}",
        f"{'listed_leaf_nets':<24} {len(leaves)}",
        f"{'ndr_nets_base':<24} {ndr_base}",
        f"{'ndr_nets_eco':<24} {ndr_eco}",
        f"{'ndr_nets_kept':<24} {ndr_kept}",
        f"{'failures':<24} {len(failures)}",
        "",
        "Clock nets whose rule or wiring changed",
    ]
    for name, what, allowed in clock_changed:
        if allowed:
            verdict = "listed leaf net, base routing kept, stubs added"
        elif name in leaves and not set(base[name]["route"]) <= set(eco[name]["route"]):
            verdict = "NOT ALLOWED: listed leaf net routed again"
        else:
            verdict = "NOT ALLOWED"
        lines.append(f"  {name:<60} {what} {verdict}")
    if not clock_changed:
        lines.append("  none")
    lines += ["", "Failures"] + [f"  {line}" for line in failures] + (["  none"] if not failures else [])
    lines += ["", "Nets with wiring different from the base"] + [f"  {name}" for name in rewired]
    if not rewired:
        lines.append("  none")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:16 + len(clock_changed) + 2 + max(1, len(failures)) + 1]))
    if failures:
        print(f"eco_wiring: FAIL, {len(failures)} failures, see {args.report}")
        return 1
    print(f"eco_wiring: pass, {len(rewired)} nets rewired, no clock net changed but the listed leaf nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
