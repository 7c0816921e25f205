#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mad_zero_flags.py    Sample-rule flags that come from a MAD of 0
# ----------------------------------------------------------------------------

import argparse
import importlib.util
import random
import sys
from pathlib import Path

DITHER_SEED   = 1201
DITHER_FRAMES = 4


def load_model(folder, name):
    spec = importlib.util.spec_from_file_location(name, Path(folder) / "rfi_model.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------

def case_commands(path):
    """(kind, fields) of every command of a case file but idle cycles and reads."""
    for line in Path(path).read_text().splitlines():
        fields = line.split("#")[0].split()
        if fields and fields[0] in ("B", "W", "X"):
            yield fields[0], fields[1:]


def dither_commands(model):
    """A constant power on every channel with one LSB added to about seven
    samples in sixteen, so that nearly every window holds two values."""
    rng = random.Random(DITHER_SEED)
    power = [rng.randrange(40, 4000) for _ in range(model.CHANNELS)]
    for _ in range(DITHER_FRAMES):
        for position in range(model.FRAME_BEATS):
            group = position // model.BLOCK_BEATS
            samples = [power[model.LANES * group + lane] + (rng.random() < 7 / 16)
                       for lane in range(model.LANES)]
            yield "B", [str(int(position == 0)), f"{model.pack(samples):012x}"]


# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

def count_flags(model, commands):
    flagger = model.Flagger(16)
    h = flagger.median_position
    samples = flags = from_zero = 0
    for kind, fields in commands:
        if kind == "W":
            flagger.write(int(fields[0], 16), int(fields[1], 16))
        elif kind == "X":
            flagger.reset(fields[0])
        elif flagger.beat(int(fields[0]), int(fields[1], 16)) is not None:
            detail = flagger.detail
            if detail["frame"] < model.WARMUP_FRAMES:
                continue
            for lane, flagged in enumerate(detail["sample_flags"]):
                samples += 1
                if flagged:
                    flags += 1
                    window = flagger.windows[model.LANES * detail["group"] + lane]
                    from_zero += model.mad_two_list(window.values, h) == 0

    # Neither stream clears the counters, so they must hold every flag
    counted = sum(flagger.read(address) for address in model.ADDR_FLAGGED_SAMPLES)
    if counted != flags:
        raise SystemExit(f"mad_zero_flags: counters read {counted}, the count found {flags}")
    return samples, flags, from_zero


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, type=Path, help="model folder of release 1.1")
    parser.add_argument("--after", required=True, type=Path, help="model folder of release 1.2")
    parser.add_argument("--workload", required=True, type=Path, help="workload case file")
    arguments = parser.parse_args()

    models = {"1.1": load_model(arguments.before, "rfi_model_before"),
              "1.2": load_model(arguments.after, "rfi_model_after")}
    print(f"{'stream':10s} {'release':8s} {'samples':>8s} {'flags':>6s} {'MAD 0':>6s}")
    for stream in ("workload", "dither"):
        for release, model in models.items():
            if stream == "workload":
                commands = case_commands(arguments.workload)
            else:
                commands = dither_commands(model)
            samples, flags, from_zero = count_flags(model, commands)
            print(f"{stream:10s} {release:8s} {samples:8d} {flags:6d} {from_zero:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
