#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py    Self-checks of the reference model
# ----------------------------------------------------------------------------

import argparse
import math
import random
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rfi_model as rm

LENGTHS = (12, 13, 14, 15, 16)


class Failure(Exception):
    pass


def require(condition, message):
    if not condition:
        raise Failure(message)


def full_sort_mad(values, h):
    ordered = sorted(values)
    median = ordered[h]
    return sorted(abs(value - median) for value in ordered)[h]


# ----------------------------------------------------------------------------
# Random windows
# ----------------------------------------------------------------------------

def random_window(rng, length):
    kind = rng.randrange(6)
    if kind == 0:
        values = [rng.randrange(4) for _ in range(length)]
    elif kind == 1:
        base = rng.randrange(4096)
        values = [base + rng.choice((0, 0, 0, 1, 1, -1, 2)) for _ in range(length)]
    elif kind == 2:
        pair = rng.sample(range(4096), 2)
        values = [rng.choice(pair) for _ in range(length)]
        values[rng.randrange(length)] = rng.randrange(4096)
    elif kind == 3:
        base = rng.randrange(200, 3800)
        values = [round(rng.gauss(base, 40)) for _ in range(length)]
        for _ in range(rng.randrange(3)):
            values[rng.randrange(length)] = rng.randrange(4096)
    elif kind == 4:
        values = [rng.randrange(4096) for _ in range(length)]
    else:
        values = [rng.choice((0, 4095, 2048)) for _ in range(length)]
    return sorted(min(max(value, 0), 4095) for value in values)


def test_mad_random(length, mad):
    rng = random.Random(1000 + length)
    h = (length - 1) // 2
    windows = 20000
    tied = 0
    discriminating = 0
    for _ in range(windows):
        values = random_window(rng, length)
        expected = full_sort_mad(values, h)
        got = mad(values, h)
        require(got == expected, f"window {values}: MAD {got}, full sort gives {expected}")
        if len(set(values)) < length:
            tied += 1
        deviations = sorted(abs(value - values[h]) for value in values)
        if deviations[h] != deviations[h + 1]:
            discriminating += 1
    require(discriminating > windows // 10, f"only {discriminating} windows separate ranks h, h+1")
    return f"{windows} windows, {tied} with ties, {discriminating} with ranks {h} and {h + 1} apart"


# ----------------------------------------------------------------------------
# Directed window of the design review
# ----------------------------------------------------------------------------

def test_mad_directed(mad):
    values = [100] * 8 + [101] * 7 + [140]
    h = 7
    require(full_sort_mad(values, h) == 0, "full sort of the directed window is not 0")
    require(rm.mad_wrong_pairing(values, h) == 1, "wrong pairing does not give 1")
    got = mad(values, h)
    require(got == 0, f"MAD of the directed window is {got}, expected 0")

    k_sample = 0x10
    flagged = 16 * abs(101 - values[h]) > k_sample * got
    require(flagged, "sample 101 at K_SAMPLE 0x10 is not flagged")
    return "MAD 0, wrong pairing 1, sample 101 flagged at K_SAMPLE 0x10"


# ----------------------------------------------------------------------------
# Window update against the last L samples
# ----------------------------------------------------------------------------

def test_window(length):
    rng = random.Random(2000 + length)
    window = rm.Window(length)
    recent = []
    steps = 30000
    for step in range(steps):
        if rng.random() < 0.3:
            sample = rng.randrange(4)
        elif rng.random() < 0.1:
            sample = rng.randrange(4096)
        else:
            sample = 1000 + rng.randrange(12)

        if step % 5000 == 0:
            window.seed(sample)
            recent = [sample] * length
        else:
            window.insert(sample)
            recent = recent[1:] + [sample]

        require(window.values == sorted(recent),
                f"step {step}: window {window.values}, last samples {sorted(recent)}")
        require(sorted(window.ages) == list(range(length)), f"step {step}: ages {window.ages}")
        for position, (value, age) in enumerate(zip(window.values, window.ages)):
            require(recent[-1 - age] == value,
                    f"step {step}: entry {position} has age {age} and value {value}")
            if position and window.values[position - 1] == value:
                require(window.ages[position - 1] > age,
                        f"step {step}: newer entry below an older one of equal value")
    return f"{steps} updates, 6 seeds"


# ----------------------------------------------------------------------------
# End-to-end run against a direct evaluation
# ----------------------------------------------------------------------------

def test_spectra(rng, frame_count):
    level = [260 + 1500 * math.sin(math.pi * (channel + 0.5) / rm.CHANNELS) ** 0.4
             + 60 * math.sin(channel / 23) for channel in range(rm.CHANNELS)]
    carriers = rng.sample(range(rm.CHANNELS), 80)
    edges = list(range(6)) + list(range(rm.CHANNELS - 6, rm.CHANNELS))
    frames = []
    for _ in range(frame_count):
        gain = [1.0] * rm.CHANNELS
        for channel in carriers:
            if rng.random() < 0.5:
                gain[channel] = rng.uniform(1.6, 4.0)
        for channel in edges:
            gain[channel] = rng.uniform(0.3, 4.0)
        spectra = []
        for _ in range(rm.BLOCK_BEATS):
            spectrum = []
            for channel in range(rm.CHANNELS):
                mean = level[channel] * gain[channel]
                value = round(rng.gauss(mean, 0.05 * mean))
                if channel % 9 == 0:
                    value = value // 16 * 16
                if channel % 31 == 0:
                    value = 40 + rng.randrange(3)
                if rng.random() < 0.003:
                    value += rng.randrange(500, 3000)

                # Values that meet both thresholds exactly
                if 1200 <= channel < 1240:
                    value = rng.choice((99, 100, 100, 100, 101, 101, 103, 105))
                if 1240 <= channel < 1280:
                    value = 96 if channel % 5 == 0 else 64
                    value += rng.choice((0, 0, 0, 0, 32))
                spectrum.append(min(max(value, 0), rm.SAMPLE_MASK))
            spectra.append(spectrum)
        frames.append(spectra)
    return frames


def reference_run(length, frames, k_sample, k_channel, bypass):
    h = (length - 1) // 2
    recent = [None] * rm.CHANNELS
    medians = []
    outputs = []
    flagged_samples = [0] * rm.LANES
    flagged_channels = 0

    for frame, spectra in enumerate(frames):
        frame_medians = []
        frame_mads = []
        for beat_index, spectrum in enumerate(spectra):
            beat_medians = []
            beat_mads = []
            for channel, sample in enumerate(spectrum):
                if frame == 0 and beat_index == 0:
                    recent[channel] = [sample] * length
                else:
                    recent[channel] = recent[channel][1:] + [sample]
                beat_medians.append(sorted(recent[channel])[h])
                beat_mads.append(full_sort_mad(recent[channel], h))
            frame_medians.append(beat_medians)
            frame_mads.append(beat_mads)
        medians.append(frame_medians)

        for group in range(rm.GROUPS):
            for beat_index in range(rm.BLOCK_BEATS):
                samples = spectra[beat_index][4 * group:4 * group + 4]
                if frame < rm.WARMUP_FRAMES:
                    outputs.append((0, rm.pack(samples)))
                    continue
                flag = 0
                output = list(samples)
                for lane, sample in enumerate(samples):
                    channel = 4 * group + lane
                    median = frame_medians[beat_index][channel]
                    mad = frame_mads[beat_index][channel]
                    around = []
                    for neighbour in range(channel - 2, channel + 3):
                        if neighbour < 0:
                            neighbour = -neighbour
                        if neighbour > 2047:
                            neighbour = 4094 - neighbour
                        if neighbour // 4 == group + 1:
                            around.append(medians[frame - 1][7][neighbour])
                        else:
                            around.append(frame_medians[beat_index][neighbour])
                    frequency = sorted(around)[2]
                    sample_rule = 16 * abs(sample - median) > k_sample * mad
                    channel_rule = 16 * abs(median - frequency) > k_channel * frequency
                    flagged_samples[lane] += sample_rule
                    flagged_channels += channel_rule
                    if sample_rule or channel_rule:
                        flag |= 1 << lane
                        if not bypass:
                            output[lane] = frequency
                outputs.append((flag, rm.pack(output)))
    return outputs, flagged_samples, flagged_channels


def test_end_to_end(length, frame_count, k_sample, k_channel, bypass, mad):
    rng = random.Random(3000 + length + 100 * bypass)
    frames = test_spectra(rng, frame_count)
    expected, expected_samples, expected_channels = reference_run(
        length, frames, k_sample, k_channel, bypass)

    flagger = rm.Flagger(length, mad_rule=mad)
    flagger.write(rm.ADDR_K_SAMPLE, k_sample)
    flagger.write(rm.ADDR_K_CHANNEL, k_channel)
    flagger.write(rm.ADDR_CONTROL, rm.CONTROL_ENABLE | (rm.CONTROL_BYPASS if bypass else 0))

    # Lead-in beats before the first frame start are discarded
    for _ in range(24):
        require(flagger.beat(0, rng.randrange(1 << 48)) is None, "beat accepted before bf_sof")

    position = 0
    mismatches = 0
    first_mismatch = None
    changed = 0
    for spectra in frames:
        for group in range(rm.GROUPS):
            for beat_index in range(rm.BLOCK_BEATS):
                word = rm.pack(spectra[beat_index][4 * group:4 * group + 4])
                result = flagger.beat(int(group == 0 and beat_index == 0), word)
                if result != expected[position]:
                    mismatches += 1
                    if first_mismatch is None:
                        first_mismatch = (position, result, expected[position])
                if result and result[1] != word:
                    changed += 1
                position += 1
    require(mismatches == 0, f"{mismatches} beats differ, first (beat, model, direct) "
                             f"{first_mismatch}")

    counts = [flagger.read(address) for address in rm.ADDR_FLAGGED_SAMPLES]
    require(counts == expected_samples, f"FLAGGED_SAMPLES {counts}, expected {expected_samples}")
    channels = flagger.read(rm.ADDR_FLAGGED_CHANNELS)
    require(channels == expected_channels,
            f"FLAGGED_CHANNELS {channels}, expected {expected_channels}")
    require(min(counts) > 0 and channels > 0, "a rule never fired")
    require(flagger.read(rm.ADDR_STATUS) == 3, "STATUS is not synced and warm")
    require((changed == 0) == bool(bypass), f"{changed} samples replaced with bypass {bypass}")
    return (f"{position} beats, flagged frames {frame_count - 2}, sample rule {sum(counts)}, "
            f"channel rule {channels}, replaced {changed}")


# ----------------------------------------------------------------------------
# Synchronization, frame errors, registers and resets
# ----------------------------------------------------------------------------

def run_frames(flagger, frame_count, sof_at_start=True):
    word = rm.pack([256] * rm.LANES)
    for _ in range(frame_count):
        for position in range(rm.FRAME_BEATS):
            sof = int(position == 0 and sof_at_start)
            require(flagger.beat(sof, word) is not None, "synchronized beat not accepted")


def test_control():
    flagger = rm.Flagger(16)
    require(flagger.read(rm.ADDR_ID) == 0x5246_0110, "ID at L = 16")
    require(rm.Flagger(12).read(rm.ADDR_ID) == 0x5246_010C, "ID at L = 12")
    defaults = [flagger.read(address) for address in (0x04, 0x08, 0x0C, 0x10)]
    require(defaults == [1, 0x50, 0x08, 0], f"reset values {defaults}")

    # Unmapped and read-only addresses
    for address in (0x00, 0x10, 0x14, 0x20, 0x34, 0x40, 0xFC):
        flagger.write(address, 0xFFFF_FFFF)
    require(flagger.read(0x14) == 0 and flagger.read(0xFC) == 0, "unmapped address reads non-zero")
    require(flagger.read(0x00) == 0x5246_0110, "ID changed by a write")
    flagger.write(rm.ADDR_K_SAMPLE, 0xFFFF_FF21)
    require(flagger.read(rm.ADDR_K_SAMPLE) == 0x21, "K_SAMPLE keeps bits above 7")
    flagger.write(rm.ADDR_K_SAMPLE, 0x50)

    # Synchronization and warm-up
    require(flagger.beat(0, 0) is None, "beat accepted before synchronization")
    run_frames(flagger, 2)
    require(flagger.read(rm.ADDR_STATUS) == 3, "not warm after two frames")

    # Missing bf_sof
    run_frames(flagger, 1, sof_at_start=False)
    require(flagger.read(rm.ADDR_FRAME_ERRORS) == 1, "missing bf_sof not counted")
    require(flagger.read(rm.ADDR_STATUS) == 3, "missing bf_sof changed the warm-up")

    # Unexpected bf_sof
    flagger.beat(1, 0)
    for _ in range(1000):
        flagger.beat(0, 0)
    flagger.beat(1, 0)
    require(flagger.read(rm.ADDR_FRAME_ERRORS) == 2, "unexpected bf_sof not counted")
    require(flagger.read(rm.ADDR_STATUS) == 1, "no warm-up after resynchronization")
    require((flagger.group, flagger.beat_index) == (0, 1), "not resynchronized from that beat")

    # Enable
    flagger.write(rm.ADDR_CONTROL, 0)
    require(flagger.beat(1, 0) is None, "beat accepted with enable 0")
    flagger.write(rm.ADDR_CONTROL, 1)
    require(flagger.beat(0, 0) is None, "beat accepted before the next bf_sof")
    require(flagger.beat(1, 0) is not None, "bf_sof with enable 1 not accepted")
    require(flagger.read(rm.ADDR_FRAME_ERRORS) == 2, "enable changed FRAME_ERRORS")

    # Clear
    flagger.write(rm.ADDR_CONTROL, 5)
    require(flagger.read(rm.ADDR_CONTROL) == 1, "clear bit reads back")
    require(flagger.read(rm.ADDR_FRAME_ERRORS) == 0, "clear missed FRAME_ERRORS")

    # Resets
    flagger.write(rm.ADDR_K_CHANNEL, 0x0A)
    flagger.beat(0, 0)
    flagger.beat(1, 0)
    require(flagger.read(rm.ADDR_FRAME_ERRORS) == 1, "FRAME_ERRORS before the resets")
    flagger.reset("reg")
    require(flagger.read(rm.ADDR_K_CHANNEL) == 0x08, "reg reset kept K_CHANNEL")
    require(flagger.read(rm.ADDR_FRAME_ERRORS) == 1 and flagger.read(rm.ADDR_STATUS) == 1,
            "reg reset changed the main domain")
    flagger.write(rm.ADDR_K_CHANNEL, 0x0A)
    flagger.reset("main")
    require(flagger.read(rm.ADDR_K_CHANNEL) == 0x0A, "main reset changed the master copy")
    require(flagger.read(rm.ADDR_FRAME_ERRORS) == 0 and flagger.read(rm.ADDR_STATUS) == 0,
            "main reset kept the main domain")
    require(flagger.beat(0, 0) is None, "beat accepted after main reset")
    return "ID, reset values, unmapped, bf_sof errors, enable, clear, resets"


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--break-mad", action="store_true",
                        help="use the wrong pairing A[i], B[h-i] in the model")
    arguments = parser.parse_args()
    mad = rm.mad_wrong_pairing if arguments.break_mad else rm.mad_two_list

    tests = [(f"mad_random L={length}", lambda length=length: test_mad_random(length, mad))
             for length in LENGTHS]
    tests += [("mad_directed", lambda: test_mad_directed(mad)),
              ("window_update L=12", lambda: test_window(12)),
              ("window_update L=16", lambda: test_window(16)),
              ("end_to_end L=12", lambda: test_end_to_end(12, 3, 0x30, 0x0C, False, mad)),
              ("end_to_end L=16", lambda: test_end_to_end(16, 4, 0x50, 0x08, False, mad)),
              ("end_to_end L=16 bypass", lambda: test_end_to_end(16, 3, 0x50, 0x08, True, mad)),
              ("control", test_control)]

    passed = failed = 0
    for name, test in tests:
        start = time.monotonic()
        try:
            detail = test()
            verdict = "PASS"
            passed += 1
        except Exception as error:
            detail = str(error)
            if not isinstance(error, Failure):
                detail = f"{type(error).__name__}: {error}"
            verdict = "FAIL"
            failed += 1
        print(f"{verdict}  {name:24s} {time.monotonic() - start:5.1f} s  {detail}", flush=True)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
