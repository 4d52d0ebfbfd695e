#!/usr/bin/env python3
"""Usage: timing_models.py SLOW.lib TYPICAL.lib FAST.lib"""

# write_timing_model gives every model the slow corner's delays when several
# corners are loaded in one session, and a fast model with slow delays hides
# hold misses at the top. Constraint tables need not order by corner, so only
# output and clock tree delays are compared.

import re
import sys

DELAY_TABLES = ("cell_rise", "cell_fall")
ORDERED_ARCS = ("rising_edge", "max_clock_tree_path", "min_clock_tree_path")

token_pattern = re.compile(
    r'\s*(?:(?P<open>[A-Za-z_][A-Za-z0-9_]*\s*\([^)]*\)\s*\{)'
    r'|(?P<close>\})'
    r'|(?P<complex>[A-Za-z_][A-Za-z0-9_]*\s*\((?:[^()"]|"[^"]*")*\)\s*;)'
    r'|(?P<simple>[A-Za-z_][A-Za-z0-9_]*\s*:\s*(?:"[^"]*"|[^;]*)\s*;))',
    re.S)


def parse(path):
    """Return {(pin, related_pin, timing_type, table): [values]} for a model."""
    with open(path) as file:
        text = re.sub(r"/\*.*?\*/", "", file.read(), flags=re.S)
    tables = {}
    stack = []          # (group kind, group name, attributes of the group)
    position = 0
    while True:
        match = token_pattern.match(text, position)
        if not match:
            rest = text[position:].strip()
            if rest:
                line = text.count("\n", 0, position) + 1
                raise ValueError(f"{path}:{line}: unparsed text: {rest[:60]!r}")
            break
        position = match.end()
        if match.group("open"):
            head = match.group("open")
            kind = head[:head.index("(")].strip()
            name = head[head.index("(") + 1:head.rindex(")")].strip().strip('"')
            stack.append([kind, name, {}])
        elif match.group("close"):
            if not stack:
                raise ValueError(f"{path}: unbalanced closing brace")
            kind, name, attributes = stack.pop()
            if kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                        "rise_constraint", "fall_constraint"):
                timing = stack[-1]
                pin = [entry for entry in stack if entry[0] == "pin"]
                if timing[0] != "timing" or not pin:
                    raise ValueError(f"{path}: table {kind} outside a pin's timing group")
                if "values" not in attributes:
                    raise ValueError(f"{path}: table {kind} of {pin[-1][1]} has no values")
                key = (pin[-1][1], timing[2].get("related_pin", ""),
                       timing[2].get("timing_type", ""), kind)
                if key in tables:
                    raise ValueError(f"{path}: table {key} appears twice")
                tables[key] = attributes["values"]
        elif match.group("complex"):
            body = match.group("complex")
            kind = body[:body.index("(")].strip()
            if kind == "values" and stack:
                numbers = re.findall(r'"([^"]*)"', body)
                stack[-1][2]["values"] = [float(value) for row in numbers
                                          for value in row.split(",") if value.strip()]
        else:
            body = match.group("simple")
            attribute, value = body.split(":", 1)
            if stack:
                stack[-1][2][attribute.strip()] = value.strip().rstrip(";").strip().strip('"')
    if stack:
        raise ValueError(f"{path}: {len(stack)} groups left open")
    if not tables:
        raise ValueError(f"{path}: no timing tables read")
    return tables


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    corners = ("slow", "typical", "fast")
    models = {}
    for corner, path in zip(corners, sys.argv[1:]):
        try:
            models[corner] = parse(path)
        except (OSError, ValueError) as error:
            print(f"timing-models: {error}")
            sys.exit(1)
    failures = []
    keys = set(models["slow"])
    for corner in corners[1:]:
        if set(models[corner]) != keys:
            missing = sorted(keys ^ set(models[corner]))
            failures.append(f"{corner} and slow models hold different tables, e.g. {missing[0]}")
    ordered = 0
    margins = []
    for key in sorted(keys & set(models["typical"]) & set(models["fast"])):
        pin, related, timing_type, table = key
        if table not in DELAY_TABLES or timing_type not in ORDERED_ARCS:
            continue
        slow, typical, fast = (models[corner][key] for corner in corners)
        if not len(slow) == len(typical) == len(fast):
            failures.append(f"{pin} {timing_type} {table}: tables of different sizes")
            continue
        ordered += 1
        for index, (s, t, f) in enumerate(zip(slow, typical, fast)):
            if not s > t > f:
                failures.append(f"{pin} ({related}) {timing_type} {table}[{index}]: "
                                f"slow {s}, typical {t}, fast {f}")
                break
        margins.append((fast[0] / slow[0], pin, timing_type, table))
    if ordered == 0:
        failures.append("no output or clock tree delay table found")
    for line in failures[:20]:
        print(f"timing-models: FAIL {line}")
    if failures:
        print(f"timing-models: {len(failures)} failures in {ordered} delay tables")
        sys.exit(1)
    highest = max(margins)
    print(f"timing-models: {ordered} delay tables ordered slow > typical > fast, "
          f"{len(keys)} tables in each model; highest fast/slow ratio of a first entry "
          f"{highest[0]:.3f} ({highest[1]} {highest[2]} {highest[3]})")


if __name__ == "__main__":
    main()
