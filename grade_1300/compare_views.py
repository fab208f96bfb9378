#!/usr/bin/env python3
"""The 1.3 GHz grade's committed views against release 1.2's.

The texture unit must take either part in the same place, so:
  - the pin table must be byte-equal,
  - every LEF pin must be equal (name, direction, use and every shape), while the
    obstruction differences are stated per layer,
  - the north and register port budgets in the SDC must be equal once the reference
    register's clock arrival, which each view states in its header, is taken off; the scan
    ports' budgets are 40% of the period and are printed with the periods,
  - the Liberty differences are summarised by release 1.2's comparison script.
Every finding is printed on a line that starts with 'compare-views:', and the last line
is PASS or FAIL.
"""

import argparse
import os
import re
import subprocess
import sys

NAME = "compare-views"
TOP = "osoyoos_me"
HERE = os.path.dirname(os.path.abspath(__file__))
COMPARE_LIB = os.path.join(HERE, "..", "eco", "leakage_recovery", "compare_lib.py")


def say(text):
    print(f"{NAME}: {text}", flush=True)


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ValueError(f"missing or empty {path}")
    with open(path) as handle:
        return handle.read()


def lef_parts(text, path):
    """Pins as name -> tuple of normalised lines, and obstruction shapes by layer."""
    pins, obstructions = {}, {}
    lines = [" ".join(line.split()) for line in text.splitlines()]
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("PIN "):
            name = line[4:]
            body = []
            index += 1
            while index < len(lines) and lines[index] != f"END {name}":
                body.append(lines[index])
                index += 1
            if index == len(lines):
                raise ValueError(f"{path}: PIN {name} has no END")
            pins[name] = tuple(body)
        elif line == "OBS":
            layer = None
            index += 1
            while index < len(lines) and lines[index] != "END":
                words = lines[index].rstrip(" ;").split()
                if words and words[0] == "LAYER":
                    layer = words[1]
                elif words and words[0] == "RECT":
                    if layer is None:
                        raise ValueError(f"{path}: obstruction RECT before any LAYER")
                    obstructions.setdefault(layer, set()).add(" ".join(words[1:]))
                index += 1
        index += 1
    if not pins:
        raise ValueError(f"{path}: no PIN found")
    return pins, obstructions


def compare_lef(before, after, failures):
    pins_before, obs_before = lef_parts(read(before), before)
    pins_after, obs_after = lef_parts(read(after), after)
    missing = sorted(set(pins_before) - set(pins_after))
    added = sorted(set(pins_after) - set(pins_before))
    changed = sorted(name for name in set(pins_before) & set(pins_after)
                     if pins_before[name] != pins_after[name])
    if missing or added or changed:
        failures.append(f"LEF pins differ: {len(missing)} missing, {len(added)} added, "
                        f"{len(changed)} changed ({', '.join((missing + added + changed)[:5])})")
    else:
        say(f"LEF pins equal, {len(pins_after)} pins")
    for layer in sorted(set(obs_before) | set(obs_after)):
        old, new = obs_before.get(layer, set()), obs_after.get(layer, set())
        if old == new:
            say(f"LEF obstructions on {layer}: equal, {len(new)} shapes")
        else:
            say(f"LEF obstructions on {layer}: {len(old)} shapes before, {len(new)} after, "
                f"{len(old - new)} only before, {len(new - old)} only after")


REFERENCE = re.compile(r"^#\s+(\S+)\s+\S+/CLK, ([-0-9.]+) ps at SS, ([-0-9.]+) ps at FF$")
DELAY = re.compile(r"^set_(input|output)_delay -clock (\S+) -(max|min) ([-0-9.]+) \[get_ports \{(.*)\}\]$")
PERIOD = re.compile(r"^create_clock -name (\S+) -period ([0-9.]+) ")


def budgets(path):
    """Budgets per (direction, clock, side, ports), net of the reference arrival."""
    references, periods, found = {}, {}, {}
    for line in read(path).splitlines():
        match = REFERENCE.match(line)
        if match:
            references[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            continue
        match = PERIOD.match(line)
        if match:
            periods[match.group(1)] = float(match.group(2))
            continue
        match = DELAY.match(line)
        if match:
            direction, clock, side, value, ports = match.groups()
            if clock not in references:
                raise ValueError(f"{path}: no reference arrival stated for {clock}")
            arrival = references[clock][0 if side == "max" else 1]
            value = float(value)
            budget = value - arrival if direction == "input" else value + arrival
            found[(direction, clock, side, ports)] = round(budget, 2)
        elif line.startswith(("set_input_delay", "set_output_delay")):
            raise ValueError(f"{path}: unparsed line: {line[:120]}")
    if not found:
        raise ValueError(f"{path}: no port delay found")
    return periods, found


def compare_sdc(mode, before, after, failures):
    periods_before, old = budgets(before)
    periods_after, new = budgets(after)
    say(f"{mode} SDC periods: " + ", ".join(
        f"{clock} {periods_before.get(clock)} -> {periods_after.get(clock)} ps"
        for clock in sorted(set(periods_before) | set(periods_after))))
    if set(old) != set(new):
        failures.append(f"{mode} SDC: the port groups differ "
                        f"({len(set(old) ^ set(new))} groups in one view only)")
        return
    equal = 0
    for key in sorted(old):
        direction, clock, side, ports = key
        scan = "scan_" in ports
        if abs(old[key] - new[key]) <= 0.01:
            equal += 1
            continue
        text = f"{mode} {direction} {side} on {clock} for {ports[:40]}: {old[key]} -> {new[key]} ps"
        if scan:
            say(f"{text} (40% of the chain's clock period)")
        else:
            failures.append(f"budget differs, {text}")
    say(f"{mode} SDC: {equal} of {len(old)} port budgets equal")


def compare_liberty(before, after, failures):
    result = subprocess.run([sys.executable, COMPARE_LIB, before, after],
                            capture_output=True, text=True)
    for line in result.stdout.splitlines():
        say(f"Liberty {os.path.basename(after)}: {line}")
    if result.returncode != 0:
        failures.append(f"Liberty comparison of {os.path.basename(after)} could not run: "
                        f"{(result.stderr or result.stdout).strip()[-200:]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="release 1.2's views folder")
    parser.add_argument("after", help="the grade's views folder")
    args = parser.parse_args()
    failures = []
    try:
        pins = [os.path.join(folder, f"{TOP}.pins") for folder in (args.before, args.after)]
        if read(pins[0]) == read(pins[1]):
            say(f"pin table byte-equal, {len(read(pins[1]).splitlines())} lines")
        else:
            failures.append("pin table differs")
        compare_lef(*[os.path.join(folder, f"{TOP}.lef") for folder in (args.before, args.after)],
                    failures)
        for mode in ("func", "shift"):
            compare_sdc(mode, *[os.path.join(folder, f"{TOP}_{mode}.sdc")
                                for folder in (args.before, args.after)], failures)
        for corner in ("slow", "fast"):
            compare_liberty(*[os.path.join(folder, f"{TOP}_{corner}.lib")
                              for folder in (args.before, args.after)], failures)
    except (OSError, ValueError) as error:
        failures.append(f"could not compare: {error}")
    for failure in failures:
        say(f"FAIL, {failure}")
    if failures:
        sys.exit(1)
    say("PASS, pins, pin table and port budgets equal to release 1.2's")


if __name__ == "__main__":
    main()
