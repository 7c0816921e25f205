# ----------------------------------------------------------------------------
# levels.py    Level settings, design description and memory bands
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

ASSIGNMENT = re.compile(r"^export\s+(\w+)\s*([?+]?)=\s*(.*)$")
INCLUDE    = re.compile(r"^include\s+(\S+)$")
ACCEPTED   = re.compile(r"^(#.*|ifn?eq\s*\(.*\)|ifn?def\s+\w+|else|endif)$")
REFERENCE  = re.compile(r"\$\((\w+)\)")


class LevelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

def read_settings(paths, root=ROOT):
    """Variables of a level's make files. Includes are followed from the
    project root, later assignments win and any other kind of line is refused."""
    settings = {}
    read = set()
    for path in paths:
        read_file(Path(path), settings, read, Path(root))
    return settings


# A file that was read already, through an include or earlier on the list,
# is not read again. Reading flow/common.mk a second time after a level's
# config.mk would undo the level's own overrides of its values.
def read_file(path, settings, read, root):
    if path.resolve() in read:
        return
    read.add(path.resolve())
    try:
        lines = path.read_text().split("\n")
    except OSError as error:
        raise LevelError(f"cannot read settings {path}: {error}")
    pending = ""
    for number, line in enumerate(lines, 1):
        line = pending + line.strip()
        if line.endswith("\\"):
            pending = line[:-1] + " "
            continue
        pending = ""
        if not line:
            continue
        if match := ASSIGNMENT.match(line):
            name, kind, value = match.group(1), match.group(2), " ".join(match.group(3).split())
            if kind == "?" and name in settings:
                continue
            if kind == "+" and name in settings:
                value = f"{settings[name]} {value}"
            settings[name] = value
        elif match := INCLUDE.match(line):
            included = match.group(1).replace("$(RFI_ROOT)", str(root))
            if "$" in included:
                raise LevelError(f"{path}:{number}: include of an unknown place: {line}")
            included = Path(included)
            read_file(included if included.is_absolute() else root / included, settings, read, root)
        elif not ACCEPTED.match(line):
            raise LevelError(f"{path}:{number}: unparsed settings line: {line}")


def setting(settings, name):
    if name not in settings:
        raise LevelError(f"setting {name} is missing")
    return settings[name]


def number(settings, name):
    try:
        return float(setting(settings, name))
    except ValueError:
        raise LevelError(f"setting {name} is not a number: {settings[name]}")


def count(settings, name):
    value = number(settings, name)
    if value != int(value) or value < 0:
        raise LevelError(f"setting {name} is not a count: {settings[name]}")
    return int(value)


def expanded(settings, name, root=ROOT):
    """A setting with the variables that it names filled in."""
    def value(match):
        if match.group(1) == "RFI_ROOT":
            return str(root)
        if match.group(1) not in settings:
            raise LevelError(f"setting {name} names {match.group(1)}, which is not set")
        return settings[match.group(1)]

    text = setting(settings, name)
    for _ in range(16):
        if not REFERENCE.search(text):
            return text
        text = REFERENCE.sub(value, text)
    raise LevelError(f"setting {name} does not resolve: {text}")


def partition(settings):
    """The lane module that a strip places, or None for a lane."""
    return settings.get("RFI_PARTITION") or None


# ----------------------------------------------------------------------------
# Sign-off configuration and design description
# ----------------------------------------------------------------------------

def read_toml(path):
    try:
        with open(path, "rb") as source:
            return tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise LevelError(f"cannot read {path}: {error}")


def signoff_config(path, root=ROOT):
    """A sign-off configuration over the tables of the files that it
    includes. Its own entries win."""
    config = read_toml(path)
    included = config.get("include", [])
    merged = {}
    for name in [included] if isinstance(included, str) else included:
        for key, value in read_toml(Path(root) / name).items():
            if isinstance(value, dict):
                merged.setdefault(key, {}).update(value)
            else:
                merged[key] = value
    for key, value in config.items():
        if isinstance(value, dict) and isinstance(merged.get(key), dict):
            merged[key].update(value)
        else:
            merged[key] = value
    merged["path"] = str(path)
    return merged


def design(config, level, root=ROOT):
    """The design description that a sign-off configuration names, which
    must be that of the level."""
    if not config.get("design"):
        raise LevelError(f"{config['path']} names no design description")
    path = Path(root) / config["design"]
    try:
        description = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise LevelError(f"cannot read design description {path}: {error}")
    if description.get("top") != level:
        raise LevelError(f"{path} describes {description.get('top')}, not {level}")
    return description


def mode_constraints(config, folder=None, root=ROOT):
    """The SDC of each mode of a sign-off configuration, read from folder
    under the same file name when a folder is given."""
    found = {}
    for mode in config.get("mode", []):
        files = mode.get("sdc", [])
        if len(files) != 1:
            raise LevelError(f"{config['path']}: mode {mode.get('name')} has {len(files)} SDC files, one is read here")
        path = Path(folder) / Path(files[0]).name if folder else Path(root) / files[0]
        if not path.is_file():
            raise LevelError(f"missing {mode.get('name')} constraints: {path}")
        found[mode.get("name")] = path.resolve()
    if not found:
        raise LevelError(f"{config['path']} defines no mode")
    return found


def clock_ports(description):
    ports = [clock.get("port") for clock in description.get("clocks", [])]
    if not ports or not all(ports):
        raise LevelError(f"the design description of {description.get('top')} names no clock port")
    return tuple(ports)


# ----------------------------------------------------------------------------
# Memory pin bands
# ----------------------------------------------------------------------------

def faces_down(orient):
    """The memory's pins face down in R0 and MY, up in MX and R180."""
    return orient in ("R0", "MY")


def pin_gap(memory, memories, core):
    """Extent in y of the gap that a memory's pin edge faces: up to the next
    memory or to the core edge."""
    if faces_down(memory["orient"]):
        low = core[0]
        for other in memories:
            if low < other["y_max"] <= memory["y_min"]:
                low = other["y_max"]
        return low, memory["y_min"]
    high = core[1]
    for other in memories:
        if memory["y_max"] <= other["y_min"] < high:
            high = other["y_min"]
    return memory["y_max"], high


def memory_bands(memories, core):
    """Pin bands lettered from north to south. Memories whose pin edges face
    one gap share its band. Each memory is a dict of name, orient, y_min and
    y_max, in instance name order; core is the core's (y_min, y_max). Each
    band is (letter, memory names, gap y_min, gap y_max)."""
    gaps = {}
    for memory in memories:
        gaps.setdefault(pin_gap(memory, memories, core), []).append(memory["name"])
    ordered = sorted(gaps, key=lambda gap: -gap[1])
    return [(chr(ord("A") + index), gaps[gap], *gap) for index, gap in enumerate(ordered)]


# ----------------------------------------------------------------------------
# Mode constraints for make
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Print the name and SDC of every mode of a sign-off configuration.")
    parser.add_argument("--mode-sdcs", required=True, metavar="CONFIG", help="sign-off configuration")
    parser.add_argument("--constraints", help="folder of the SDCs (default: as the configuration names them)")
    arguments = parser.parse_args()
    try:
        modes = mode_constraints(signoff_config(arguments.mode_sdcs), arguments.constraints)
    except LevelError as error:
        print(f"levels: ERROR {error}", file=sys.stderr)
        return 1
    for mode, path in modes.items():
        print(f"{mode} {path}")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
