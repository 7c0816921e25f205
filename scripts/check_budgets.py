#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_budgets.py    Lane budget file against its sign-off configuration
# ----------------------------------------------------------------------------

import argparse
import csv
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COLUMNS = ["ports", "mode", "input_min_ns", "input_max_ns", "output_min_ns", "output_max_ns", "reason"]
TOLERANCE = 1e-9


class BudgetError(Exception):
    pass


def read_toml(path):
    try:
        with open(path, "rb") as source:
            return tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise BudgetError(f"cannot read {path}: {error}")


def configuration(path):
    config = read_toml(path)
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        extra = read_toml(ROOT / name)
        for key, value in extra.get("timing", {}).items():
            config.setdefault("timing", {}).setdefault(key, [])
            config["timing"][key] = value + config["timing"][key]
    return config


# ----------------------------------------------------------------------------
# Budgets as the configuration states them
# ----------------------------------------------------------------------------

def period(config, mode):
    periods = {clock["period_ns"] for clock in config.get("timing", {}).get("clock", [])
               if mode in clock.get("modes", [])}
    if len(periods) != 1:
        raise BudgetError(f"mode {mode} has {len(periods)} clock periods, a percentage needs one")
    return periods.pop()


def pair(entry, direction, mode, config):
    if f"{direction}_ns" in entry:
        return tuple(float(value) for value in entry[f"{direction}_ns"])
    if f"{direction}_pct" in entry:
        return tuple(float(value) * period(config, mode) / 100.0 for value in entry[f"{direction}_pct"])
    return (None, None)


def stated_budgets(path):
    config = configuration(path)
    budgets = {}
    for entry in config.get("timing", {}).get("port", []):
        for mode in entry.get("modes", []):
            values = pair(entry, "input", mode, config) + pair(entry, "output", mode, config)
            if all(value is None for value in values):
                continue
            key = (tuple(sorted(entry["name"])), mode)
            if key in budgets:
                raise BudgetError(f"{path}: {' '.join(key[0])} in {mode} is given twice")
            budgets[key] = values
    return budgets


# ----------------------------------------------------------------------------
# Budget file
# ----------------------------------------------------------------------------

def number(text, where):
    if text.strip() == "":
        return None
    try:
        return float(text)
    except ValueError:
        raise BudgetError(f"{where}: not a number: {text}")


def filed_budgets(path):
    if not path.is_file():
        raise BudgetError(f"missing budget file: {path}")
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    rows = list(csv.reader(lines))
    if not rows or rows[0] != COLUMNS:
        raise BudgetError(f"{path}: the header must be {','.join(COLUMNS)}")
    budgets = {}
    for number_in_file, row in enumerate(rows[1:], 2):
        where = f"{path} row {number_in_file}"
        if len(row) != len(COLUMNS):
            raise BudgetError(f"{where}: {len(row)} fields, expected {len(COLUMNS)}")
        if not row[6].strip():
            raise BudgetError(f"{where}: no reason")
        key = (tuple(sorted(row[0].split())), row[1])
        if key in budgets:
            raise BudgetError(f"{where}: {row[0]} in {row[1]} is given twice")
        budgets[key] = tuple(number(field, where) for field in row[2:6])
    return budgets


def same(first, second):
    if first is None or second is None:
        return first is None and second is None
    return abs(first - second) <= TOLERANCE


def show(values):
    return " ".join("-" if value is None else f"{value:g}" for value in values)


def main():
    parser = argparse.ArgumentParser(description="Compare a lane budget file with a sign-off configuration")
    parser.add_argument("--budget", required=True)
    parser.add_argument("--config", required=True, help="the lane's sign-off configuration")
    args = parser.parse_args()

    try:
        filed = filed_budgets(ROOT / args.budget)
        stated = stated_budgets(ROOT / args.config)
    except BudgetError as error:
        print(f"check_budgets: ERROR {error}", file=sys.stderr)
        return 1

    misses = []
    for key in sorted(set(filed) | set(stated)):
        ports, mode = " ".join(key[0]), key[1]
        if key not in stated:
            misses.append(f"{ports} in {mode}: in the file, not in the configuration")
        elif key not in filed:
            misses.append(f"{ports} in {mode}: in the configuration, not in the file")
        elif not all(same(a, b) for a, b in zip(filed[key], stated[key])):
            misses.append(f"{ports} in {mode}: file {show(filed[key])}, configuration {show(stated[key])}")

    for miss in misses:
        print(f"FAIL budget {miss}")
    verdict = "differs from" if misses else "equals"
    print(f"check_budgets: {args.budget} {verdict} {args.config} ({len(stated)} rows)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
