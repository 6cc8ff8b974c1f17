#!/usr/bin/env python3
"""Budget view of the engine: its timing view with every port arc moved onto the engine's part of the port budget."""

import argparse
import re
import sys
from pathlib import Path

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
DELAY_TABLES = {"cell_rise", "cell_fall"}
CONSTRAINT_TABLES = {"rise_constraint", "fall_constraint"}


class Fault(Exception):
    pass


def read_slacks(path, corner):
    """Worst setup and hold slack (ps) through each engine port, from the port slack session."""
    slacks = {}
    found_corner = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "corner" and len(fields) == 2:
            found_corner = fields[1]
        elif fields[0] == "port" and len(fields) == 5:
            name, direction, setup, hold = fields[1:]
            if direction not in ("input", "output"):
                raise Fault(f"{path.name} line {number}: port {name} has direction '{direction}'")
            values = []
            for text in (setup, hold):
                if text == "none":
                    values.append(None)
                    continue
                try:
                    values.append(float(text))
                except ValueError:
                    raise Fault(f"{path.name} line {number}: '{text}' is not a number") from None
            slacks[name] = {"direction": direction, "setup": values[0], "hold": values[1]}
        else:
            raise Fault(f"{path.name} line {number} is not understood: {line!r}")
    if found_corner != corner:
        raise Fault(f"{path.name} is for corner {found_corner}, not {corner}")
    if not slacks:
        raise Fault(f"{path.name} names no port")
    return slacks


def offset(slack, timing_type, role):
    """Shift of a port arc so that the engine's port path has no slack left, or None to keep the arc."""
    if slack is None:
        return None
    if timing_type == "rising_edge":
        # the setup view delays the output by what the engine has left, the hold view advances it
        value = slack["setup"] if role == "setup" else slack["hold"]
        if value is None:
            return None
        return value if role == "setup" else -value
    if timing_type == "setup_rising":
        return slack["setup"]
    if timing_type == "hold_rising":
        return slack["hold"]
    return None


def shift_values(line, amount):
    head, _, rest = line.partition("values(") if "values(" in line else ("", "", line)
    quoted = re.sub(r'"([^"]*)"', lambda match: '"' + ",".join(
        f"{float(value) + amount:.3f}".rstrip("0").rstrip(".") for value in NUMBER.findall(match.group(1))) + '"', rest)
    return head + ("values(" if "values(" in line else "") + quoted


def rewrite(text, slacks, role, library):
    lines = text.splitlines()
    output = []
    stack = []
    attributes = []
    shifted = {}
    in_values = False
    for line in lines:
        match = GROUP.match(line)
        if match:
            name, argument = match.group(1), match.group(2).strip().strip('"')
            if name == "library":
                line = line.replace(match.group(2), f"{library}")
            stack.append((name, argument))
            attributes.append({})
            output.append(line)
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute and attributes:
            attributes[-1][attribute.group(1)] = attribute.group(2).strip()

        if stack and ("values(" in line or in_values):
            table = stack[-1][0]
            pins = [argument for name, argument in stack if name == "pin"]
            timing = [index for index, (name, _) in enumerate(stack) if name == "timing"]
            amount = None
            if pins and timing and (table in DELAY_TABLES or table in CONSTRAINT_TABLES):
                arc = attributes[timing[-1]]
                timing_type = arc.get("timing_type", "combinational")
                if arc.get("related_pin") == "clk":
                    pin = pins[-1]
                    amount = offset(slacks.get(pin), timing_type, role)
                    if pin not in slacks and timing_type in ("rising_edge", "setup_rising", "hold_rising"):
                        raise Fault(f"port {pin} has a {timing_type} arc but no slack")
                    if amount is not None:
                        expected = DELAY_TABLES if timing_type == "rising_edge" else CONSTRAINT_TABLES
                        if table not in expected:
                            amount = None
            if amount is not None:
                line = shift_values(line, amount)
                shifted.setdefault(pins[-1], set()).add(timing_type)
            in_values = not line.rstrip().endswith(");")
            output.append(line)
            continue

        output.append(line)
        for _ in range(line.count("}")):
            if not stack:
                raise Fault("a group closes that never opened")
            stack.pop()
            attributes.pop()
    if stack:
        raise Fault(f"{len(stack)} groups are left open at the end")
    return "\n".join(output) + "\n", shifted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", type=Path, help="the engine's timing view of one corner")
    parser.add_argument("slacks", type=Path, help="port slack table of the same corner")
    parser.add_argument("output", type=Path)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--role", choices=["setup", "hold"], required=True,
                        help="setup: outputs take the setup budget; hold: outputs take the minimum delay")
    arguments = parser.parse_args()

    try:
        slacks = read_slacks(arguments.slacks, arguments.corner)
        source = arguments.view.read_text()
        library = f"psel_engine_budget_{arguments.corner}"
        text, shifted = rewrite(source, slacks, arguments.role, library)
        missing = sorted(name for name, slack in slacks.items()
                         if name not in shifted and (slack["setup"] is not None or slack["hold"] is not None))
        if missing:
            raise Fault(f"{len(missing)} timed ports have no arc to move, such as {missing[0]}")
    except Fault as fault:
        print(f"budget view: {fault}", file=sys.stderr)
        return 1

    note = (f"/* generated by flow/scripts/budget_view.py from {arguments.view.name} and the port slacks at "
            f"{arguments.corner} ({arguments.role} view); for the top's layout flow only */\n")
    arguments.output.write_text(note + text)
    print(f"budget view: {len(shifted)} ports moved onto their budgets, {arguments.output.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
