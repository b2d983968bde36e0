#!/usr/bin/env python3
"""Hand-off views of a release against those of the release before.

Usage: compare_views.py REFERENCE_DIR VIEWS_DIR TOP

The LEF must keep the reference's size and every pin, signal and supply, shape for shape;
a difference fails. Obstructions are counted by layer and reported. For each Liberty corner
the pins must be the reference's, and the largest change of the timing tables is reported
for the port windows (setup, hold, recovery and removal), the clock-to-output delays and
the clock insertion (clock tree path). A view or section that can't be read fails.
"""
import os
import re
import sys

CORNERS = ("slow", "typical", "fast")
failures = 0


def report(ok, text):
    global failures
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures += 1


def read(path):
    if not os.path.isfile(path):
        report(False, f"missing {path}")
        return None
    return open(path).read()


def lef_parts(text):
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = " ".join(match.group(2).split())
        pins[match.group(1)] = body
    obstructions = {}
    obs = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                obstructions[layer] = obstructions.get(layer, 0) + 1
    return (size.groups() if size else None), pins, obstructions


def liberty_templates(text):
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        indices = []
        for number in (1, 2):
            found = re.search(rf'index_{number}\s*\("([^"]*)"\)', body)
            indices.append([float(v) for v in found.group(1).split(",")] if found else [])
        templates[match.group(1)] = indices
    return templates


def interpolate(axis, values, point):
    # linear, clamped to the table's range
    if len(axis) == 1:
        return values[0]
    point = min(max(point, axis[0]), axis[-1])
    for i in range(len(axis) - 1):
        if point <= axis[i + 1]:
            t = (point - axis[i]) / (axis[i + 1] - axis[i])
            return values[i] + t * (values[i + 1] - values[i])
    return values[-1]


def at(indices, numbers, x, y):
    first, second = indices
    if not second:
        return interpolate(first, numbers, x) if first else numbers[0]
    rows = [numbers[i * len(second):(i + 1) * len(second)] for i in range(len(first))]
    column = [interpolate(second, row, y) for row in rows]
    return interpolate(first, column, x)


def inside(axis, value):
    return not axis or axis[0] <= value <= axis[-1]


def table_change(ref_template, ref_numbers, new_template, new_numbers):
    # the largest change at the reference table's points that the new table also spans
    first, second = ref_template
    if ref_template == new_template:
        return max(abs(a - b) for a, b in zip(ref_numbers, new_numbers))
    points = [(x, y) for x in first or [0.0] for y in second or [0.0]
              if inside(new_template[0], x) and inside(new_template[1], y)]
    if not points:
        return None
    return max(abs(at(ref_template, ref_numbers, x, y) - at(new_template, new_numbers, x, y)) for x, y in points)


def liberty_arcs(text):
    groups = []
    pins = set()
    pin = None
    current = None
    table = None
    for line in text.splitlines():
        stripped = line.strip()
        found = re.match(r'pin\("([^"]+)"\)', stripped)
        if found:
            pin = found.group(1)
            pins.add(pin)
            current = None
            continue
        if stripped.startswith("timing()") and pin:
            current = {"pin": pin, "related": None, "kind": None, "sense": None, "tables": {}}
            groups.append(current)
            continue
        if current is None:
            continue
        for field, pattern in (("related", r'related_pin\s*:\s*"([^"]+)"'), ("kind", r"timing_type\s*:\s*(\w+)"),
                               ("sense", r"timing_sense\s*:\s*(\w+)")):
            found = re.match(pattern, stripped)
            if found:
                current[field] = found.group(1)
        found = re.match(r"(\w+)\((\w+)\)\s*\{", stripped)
        if found:
            table, template = found.group(1), found.group(2)
            continue
        if stripped.startswith("values(") and table:
            numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", stripped)]
            current["tables"][table] = (template, numbers)
    values = {}
    seen = {}
    for group in groups:
        arc = (group["pin"], group["related"], group["kind"], group["sense"])
        seen[arc] = seen.get(arc, 0) + 1
        for table, numbers in group["tables"].items():
            values[arc + (seen[arc], table)] = numbers
    return pins, values


def liberty_tables(text):
    # values() may run over several lines; join each table's rows first
    joined = re.sub(r'",\\\s*\n\s*"', '","', text)
    pins, arcs = liberty_arcs(joined)
    return pins, arcs, liberty_templates(joined)


def category(kind):
    if kind in ("setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising",
                "removal_rising", "recovery_falling", "removal_falling"):
        return "port windows"
    if kind in ("rising_edge", "falling_edge"):
        return "clock-to-output"
    if kind in ("min_clock_tree_path", "max_clock_tree_path"):
        return "clock insertion"
    return None


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    reference, views, top = sys.argv[1:]

    ref_text, new_text = read(f"{reference}/{top}.lef"), read(f"{views}/{top}.lef")
    if ref_text and new_text:
        ref_size, ref_pins, ref_obs = lef_parts(ref_text)
        new_size, new_pins, new_obs = lef_parts(new_text)
        report(bool(ref_pins) and bool(new_pins), f"LEF pins read: {len(new_pins)} (reference {len(ref_pins)})")
        report(ref_size is not None and ref_size == new_size, f"LEF size {new_size} (reference {ref_size})")
        changed = sorted(name for name in set(ref_pins) | set(new_pins) if ref_pins.get(name) != new_pins.get(name))
        report(not changed, f"LEF pins and supply straps as the reference's, shape for shape "
                            f"({len(changed)} differ) {changed[:6]}")
        layers = sorted(set(ref_obs) | set(new_obs))
        print("note  LEF obstruction rectangles by layer (reference): "
              + ", ".join(f"{layer} {new_obs.get(layer, 0)} ({ref_obs.get(layer, 0)})" for layer in layers))

    for corner in CORNERS:
        ref_text = read(f"{reference}/{top}_{corner}.lib")
        new_text = read(f"{views}/{top}_{corner}.lib")
        if not (ref_text and new_text):
            continue
        ref_pins, ref_arcs, ref_templates = liberty_tables(ref_text)
        new_pins, new_arcs, new_templates = liberty_tables(new_text)
        report(bool(new_arcs) and ref_pins == new_pins,
               f"{corner}: Liberty pins as the reference's ({len(new_pins)} pins, {len(new_arcs)} tables)")
        missing = sorted(set(ref_arcs) ^ set(new_arcs))
        report(not missing, f"{corner}: the same timing arcs ({len(missing)} differ) {missing[:3]}")
        worst = {}
        apart = 0
        for key in set(ref_arcs) & set(new_arcs):
            group = category(key[2])
            if group is None or key[-1] in ("rise_transition", "fall_transition"):
                continue
            (old_template, old), (new_template, new) = ref_arcs[key], new_arcs[key]
            known = old_template in ref_templates or old_template == "scalar"
            known = known and (new_template in new_templates or new_template == "scalar")
            if not known:
                report(False, f"{corner}: table {key} has a template that was not read")
                continue
            old_axes = ref_templates.get(old_template, [[], []])
            new_axes = new_templates.get(new_template, [[], []])
            sizes = (max(len(old_axes[0]), 1) * max(len(old_axes[1]), 1), max(len(new_axes[0]), 1) * max(len(new_axes[1]), 1))
            if sizes != (len(old), len(new)):
                report(False, f"{corner}: table {key} does not fit its template")
                continue
            change = table_change(old_axes, old, new_axes, new)
            if change is None:
                apart += 1
                continue
            if change > worst.get(group, (-1.0, None))[0]:
                worst[group] = (change, key)
        if apart:
            print(f"note  {corner}: {apart} tables share no index point with the reference's and are not compared")
        for group in ("port windows", "clock-to-output", "clock insertion"):
            if group not in worst:
                report(False, f"{corner}: no {group} read")
                continue
            change, key = worst[group]
            print(f"note  {corner}: {group} move by at most {change:.2f} ps ({key[0]}, {key[2]})")

    if failures:
        print(f"compare_views: FAIL, {failures} misses")
        sys.exit(1)
    print("compare_views: pass")


if __name__ == "__main__":
    main()
