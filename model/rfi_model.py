# ----------------------------------------------------------------------------
# rfi_model.py    Bit-exact reference model of the flagger
# ----------------------------------------------------------------------------

from bisect import bisect_right

# ----------------------------------------------------------------------------
# Stream and register constants
# ----------------------------------------------------------------------------

CHANNELS       = 2048
LANES          = 4
GROUPS         = CHANNELS // LANES
BLOCK_BEATS    = 8
FRAME_BEATS    = GROUPS * BLOCK_BEATS
WARMUP_FRAMES  = 2
SAMPLE_MASK    = 0xFFF
COUNTER_MASK   = 0xFFFF_FFFF

ADDR_ID               = 0x00
ADDR_CONTROL          = 0x04
ADDR_K_SAMPLE         = 0x08
ADDR_K_CHANNEL        = 0x0C
ADDR_STATUS           = 0x10
ADDR_FLAGGED_SAMPLES  = (0x20, 0x24, 0x28, 0x2C)
ADDR_FLAGGED_CHANNELS = 0x30
ADDR_FRAME_ERRORS     = 0x34

ID_BASE               = 0x5246_0100
RESET_ENABLE          = 1
RESET_BYPASS          = 0
RESET_K_SAMPLE        = 0x50
RESET_K_CHANNEL       = 0x08

CONTROL_ENABLE        = 0x1
CONTROL_BYPASS        = 0x2
CONTROL_CLEAR         = 0x4
STATUS_SYNCED         = 0x1
STATUS_WARM           = 0x2


# ----------------------------------------------------------------------------
# Median absolute deviation
# ----------------------------------------------------------------------------

def deviation_lists(values, h):
    median = values[h]
    below = [median - values[h - i] for i in range(h + 1)]
    above = [values[h + 1 + j] - median for j in range(len(values) - h - 1)]
    return below, above


def mad_two_list(values, h):
    below, above = deviation_lists(values, h)
    mad = below[h]
    for i in range(h):
        mad = min(mad, max(below[i], above[h - 1 - i]))
    return mad


def mad_wrong_pairing(values, h):
    # A[i] against B[h-i] selects the deviation of rank h+1. It is kept so
    # that the self-check and the MAD case can show they detect it.
    below, above = deviation_lists(values, h)
    return min(max(below[i], above[h - i])
               for i in range(h + 1) if h - i < len(above))


# ----------------------------------------------------------------------------
# Sorted window of one channel
# ----------------------------------------------------------------------------

class Window:

    def __init__(self, length):
        self.length = length
        self.values = [0] * length
        self.ages = list(range(length - 1, -1, -1))

    def seed(self, sample):
        # Older entries sit below newer ones of equal value, as after inserts
        self.values = [sample] * self.length
        self.ages = list(range(self.length - 1, -1, -1))

    def insert(self, sample):
        oldest = self.ages.index(self.length - 1)
        del self.values[oldest]
        del self.ages[oldest]
        self.ages = [age + 1 for age in self.ages]

        position = bisect_right(self.values, sample)
        self.values.insert(position, sample)
        self.ages.insert(position, 0)


# ----------------------------------------------------------------------------
# Beat packing
# ----------------------------------------------------------------------------

def unpack(word):
    return [(word >> (12 * lane)) & SAMPLE_MASK for lane in range(LANES)]


def pack(samples):
    word = 0
    for lane, sample in enumerate(samples):
        word |= (sample & SAMPLE_MASK) << (12 * lane)
    return word


def mirror(channel):
    if channel < 0:
        return -channel
    if channel >= CHANNELS:
        return 2 * (CHANNELS - 1) - channel
    return channel


# ----------------------------------------------------------------------------
# Flagger
# ----------------------------------------------------------------------------

class Flagger:

    def __init__(self, length=16, mad_rule=mad_two_list):
        if not 12 <= length <= 16:
            raise ValueError(f"window length {length} outside 12 to 16")
        self.length = length
        self.median_position = (length - 1) // 2
        self.mad_rule = mad_rule
        self.windows = [Window(length) for _ in range(CHANNELS)]
        self.detail = None
        self.reset("both")

    # ------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------

    def reset(self, which):
        if which not in ("main", "reg", "both"):
            raise ValueError(f"unknown reset {which!r}")

        if which in ("reg", "both"):
            self.enable = RESET_ENABLE
            self.bypass = RESET_BYPASS
            self.k_sample = RESET_K_SAMPLE
            self.k_channel = RESET_K_CHANNEL

        # Window memories keep their contents, the seed frame overwrites them
        if which in ("main", "both"):
            self.synced = False
            self.start_frame()
            self.previous_medians = [[0, 0] for _ in range(BLOCK_BEATS)]
            self.clear_counters()

    def clear_counters(self):
        self.flagged_samples = [0] * LANES
        self.flagged_channels = 0
        self.frame_errors = 0

    def start_frame(self):
        self.group = 0
        self.beat_index = 0
        self.frame = 0

    @property
    def warm(self):
        return self.synced and self.frame >= WARMUP_FRAMES

    def configuration(self):
        return (self.enable, self.bypass, self.k_sample, self.k_channel)

    def default_configuration(self):
        return (RESET_ENABLE, RESET_BYPASS, RESET_K_SAMPLE, RESET_K_CHANNEL)

    # ------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------

    def write(self, address, value):
        if address == ADDR_CONTROL:
            self.enable = value & CONTROL_ENABLE
            self.bypass = (value & CONTROL_BYPASS) >> 1
            if value & CONTROL_CLEAR:
                self.clear_counters()
            if not self.enable:
                self.synced = False
        elif address == ADDR_K_SAMPLE:
            self.k_sample = value & 0xFF
        elif address == ADDR_K_CHANNEL:
            self.k_channel = value & 0xFF

    def read(self, address):
        if address == ADDR_ID:
            return ID_BASE | self.length
        if address == ADDR_CONTROL:
            return self.enable | (self.bypass << 1)
        if address == ADDR_K_SAMPLE:
            return self.k_sample
        if address == ADDR_K_CHANNEL:
            return self.k_channel
        if address == ADDR_STATUS:
            # Reads come only with the clock domain out of reset, each served
            # by its own transfer, so main_reset and pending read 0.
            status = STATUS_SYNCED if self.synced else 0
            if self.warm:
                status |= STATUS_WARM
            return status
        if address in ADDR_FLAGGED_SAMPLES:
            return self.flagged_samples[ADDR_FLAGGED_SAMPLES.index(address)]
        if address == ADDR_FLAGGED_CHANNELS:
            return self.flagged_channels
        if address == ADDR_FRAME_ERRORS:
            return self.frame_errors
        return 0

    # ------------------------------------------------------------------
    # Stream
    # ------------------------------------------------------------------

    def beat(self, sof, word):
        """One valid beat. Returns None when the beat is not accepted, else
        (pk_flag, pk_data); pk_sof equals sof."""
        if not self.synced:
            if not (sof and self.enable):
                self.detail = None
                return None
            self.synced = True
            self.start_frame()
        else:
            # Frame errors count from synchronization on, warm-up included
            expected = self.group == 0 and self.beat_index == 0
            if sof and not expected:
                self.frame_errors = (self.frame_errors + 1) & COUNTER_MASK
                self.start_frame()
            elif expected and not sof:
                self.frame_errors = (self.frame_errors + 1) & COUNTER_MASK

        result = self.process(word)

        self.beat_index += 1
        if self.beat_index == BLOCK_BEATS:
            self.beat_index = 0
            self.group += 1
            if self.group == GROUPS:
                self.group = 0
                self.frame = min(self.frame + 1, WARMUP_FRAMES)
        return result

    def process(self, word):
        group, beat_index = self.group, self.beat_index
        h = self.median_position
        samples = unpack(word)

        # Window update and sample rule
        medians = []
        sample_flags = []
        for lane, sample in enumerate(samples):
            window = self.windows[LANES * group + lane]
            if self.frame == 0 and beat_index == 0:
                window.seed(sample)
            else:
                window.insert(sample)
            median = window.values[h]
            mad = self.mad_rule(window.values, h)
            medians.append(median)
            sample_flags.append(16 * abs(sample - median) > self.k_sample * mad)

        # Frequency median and channel rule
        frequency_medians = []
        channel_flags = []
        for lane in range(LANES):
            channel = LANES * group + lane
            around = [self.time_median(group, beat_index, mirror(channel + offset), medians)
                      for offset in range(-2, 3)]
            frequency = sorted(around)[2]
            frequency_medians.append(frequency)
            channel_flags.append(16 * abs(medians[lane] - frequency) > self.k_channel * frequency)

        # Lanes 2 and 3 are the previous group's channels 4k-2 and 4k-1
        self.previous_medians[beat_index] = medians[2:]
        self.detail = {"group": group, "beat": beat_index, "frame": self.frame,
                       "medians": medians, "frequency_medians": frequency_medians,
                       "sample_flags": sample_flags, "channel_flags": channel_flags}

        # Warm-up
        if self.frame < WARMUP_FRAMES:
            return 0, word

        # Flags, substitution, counters
        flag = 0
        output = list(samples)
        for lane in range(LANES):
            if sample_flags[lane] or channel_flags[lane]:
                flag |= 1 << lane
                if not self.bypass:
                    output[lane] = frequency_medians[lane]
            if sample_flags[lane]:
                self.flagged_samples[lane] = (self.flagged_samples[lane] + 1) & COUNTER_MASK
            if channel_flags[lane]:
                self.flagged_channels = (self.flagged_channels + 1) & COUNTER_MASK
        return flag, pack(output)

    def time_median(self, group, beat_index, channel, medians):
        neighbour_group, lane = divmod(channel, LANES)
        if neighbour_group == group:
            return medians[lane]
        if neighbour_group == group - 1:
            return self.previous_medians[beat_index][lane - 2]
        if neighbour_group == group + 1:
            # Stored median, as written back after the group's last block
            return self.windows[channel].values[self.median_position]
        raise AssertionError(f"channel {channel} is no neighbour of group {group}")
