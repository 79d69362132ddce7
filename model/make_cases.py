import argparse
import os
import random
import sys

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.hdrp_model import (ADDRESS, MASK32, PACKET_WORDS, REGISTERS, Config, Hdrp, clamp,
                              entries_from_rtl, pack_pixels)

GENERATOR = "model/make_cases.py"
SETTINGS_MAGIC = 0x48445250
MAX_SEGMENTS = 4
SEGMENT_FIELDS = 10
ARRAY_DEPTH = 1 << 16

# reset triggers
NO_RESET, AFTER_INPUT, AFTER_META, AFTER_START = 0, 1, 2, 3


# STIMULUS

class Stimulus:
    """Input beats as (tdata, tuser, tlast, idle cycles before the beat is offered)."""

    def __init__(self):
        self.beats = []
        self.block = None                    # first stored beat, beats, times offered

    def __len__(self):
        return len(self.beats) + (self.block[1] * (self.block[2] - 1) if self.block else 0)

    def repeat(self, first, times):
        """Offers the stored beats from first to the end so far as one block, times over."""
        if self.block:
            raise ValueError("one repeated block per stimulus")
        self.block = (first, len(self.beats) - first, times)

    def offered(self):
        if not self.block:
            return self.beats
        first, length, times = self.block
        return self.beats[:first] + self.beats[first:first + length] * times + self.beats[first + length:]

    def config(self, register, value, last=False, idle=0, both=False):
        address = ADDRESS[register] if isinstance(register, str) else register
        self.beats.append(((address << 32) | value, 3 if both else 2, int(last), idle))

    def setup(self, idle=0, **registers):
        items = list(registers.items())
        for number, (register, value) in enumerate(items):
            self.config(register, value, last=number == len(items) - 1, idle=idle if number == 0 else 0)

    def video(self, pixels, start=False, last=False, idle=0):
        self.beats.append((pack_pixels(*pixels), int(start), int(last), idle))

    def frame(self, picture, first_idle=0, idle=None, start=True):
        for line_number, line in enumerate(picture):
            for position, pixels in enumerate(line):
                opening = line_number == 0 and position == 0
                wait = first_idle if opening else (idle() if idle else 0)
                self.video(pixels, start=start and opening,
                           last=position == len(line) - 1, idle=wait)

    def held_config(self):
        config = Config()
        for tdata, tuser, _, _ in self.beats:
            if tuser & 2:
                config.write((tdata >> 32) & 0xFF, tdata & MASK32)
        return config

    def model_beats(self):
        return [(tdata, tuser, tlast) for tdata, tuser, tlast, _ in self.offered()]


# PICTURES

def picture(rng, width, height, mean, spread=120, chroma=120, noise=24, tilt=None, low=0, high=1023):
    """Smooth luma ramps with noise around a mean, chroma swinging about 512."""
    lines = []
    phase = rng.randint(0, 255)
    tilt_range = spread // 4 if tilt is None else tilt
    for row in range(height):
        offset = rng.randint(-tilt_range, tilt_range)
        line = []
        for column in range(width // 2):
            ramp = (2 * column * spread) // max(1, width // 2) - spread
            base = mean + ramp + offset
            y0 = clamp(base + rng.randint(-noise, noise), low, high)
            y1 = clamp(base + rng.randint(-noise, noise), low, high)
            swing = ((column + row + phase) % 32) * chroma // 16 - chroma
            cb = clamp(512 + swing + rng.randint(-8, 8), 0, 1023)
            cr = clamp(512 - swing // 2 + rng.randint(-8, 8), 0, 1023)
            line.append((y0, cb, y1, cr))
        lines.append(line)
    return lines


def noise_picture(rng, width, height, luma=(64, 940), chroma=(64, 960)):
    return [[(rng.randint(*luma), rng.randint(*chroma), rng.randint(*luma), rng.randint(*chroma))
             for _ in range(width // 2)] for _ in range(height)]


def flat_picture(width, height, luma, cb=512, cr=512):
    return [[(luma, cb, luma, cr)] * (width // 2) for _ in range(height)]


# RUNS

class Segment:
    def __init__(self, stimulus, reset=None):
        self.stimulus = stimulus
        self.reset = reset or (NO_RESET, 0, 0, 0)       # kind, index, delay, cycles


class Run:
    def __init__(self, name, segments, sdr_sink=None, meta_sink=None, figures=False, meta_hold=(0, 0)):
        self.name = name
        self.segments = segments
        self.sdr_sink = sdr_sink or (0, 0, 0, 0, 1)     # stall per 256, long per 65536, long min, long max, seed
        self.meta_sink = meta_sink or (0, 0, 0, 0, 1)
        self.figures = figures
        self.meta_hold = meta_hold                      # packet word, cycles held there


def blanked(rng, low, high):
    return lambda: rng.randint(low, high) if rng.random() < 0.05 else 0


def run_workload():
    rng = random.Random(101)
    stimulus = Stimulus()
    stimulus.setup(WIDTH=256, HEIGHT=24, SMOOTHING=96)
    means = [420, 440, 430, 470, 760, 740, 300, 320]
    for number, mean in enumerate(means):
        stimulus.frame(picture(rng, 256, 24, mean, spread=150 + 20 * number),
                       first_idle=0 if number == 0 else 4000)
    return Run("workload", [Segment(stimulus)], figures=True)


def run_backpressure():
    rng = random.Random(202)
    stimulus = Stimulus()
    stimulus.setup(WIDTH=128, HEIGHT=8)
    for number in range(4):
        stimulus.frame(picture(rng, 128, 8, 350 + 90 * number), first_idle=rng.randint(0, 40),
                       idle=blanked(rng, 1, 12))

    # short lines back to back with no idle cycles, so that line ends meet a full buffer
    stimulus.setup(WIDTH=64, HEIGHT=16)
    stimulus.frame(picture(rng, 64, 16, 520))
    stimulus.frame(picture(rng, 64, 16, 560), idle=blanked(rng, 1, 2))

    # short stalls on both sinks, with a few long ones
    return Run("backpressure", [Segment(stimulus)],
               sdr_sink=(96, 400, 40, 400, 0x1234), meta_sink=(128, 1200, 100, 900, 0x5678))


def run_config():
    rng = random.Random(303)
    stimulus = Stimulus()

    # a small frame on the reset settings, apart from geometry
    stimulus.setup(WIDTH=64, HEIGHT=4)
    stimulus.frame(picture(rng, 64, 4, 500))

    # many packets between frames; only video beats take output credits
    for repeat in range(50):
        stimulus.config("LO_THRESHOLD", 0)
        stimulus.config("HI_THRESHOLD", 0)
        stimulus.config("SMOOTHING", 256)
        stimulus.config("SCENE_THRESHOLD", 1023, last=True)
    stimulus.setup(WIDTH=96, HEIGHT=6, KNEE_TARGET=65, SATURATION=255,
                   **{f"BAND_LIMIT{band}": rng.randint(0, 40) for band in range(16)})

    # mid-frame writes take effect at the next start of frame and the next load
    picture_b = picture(rng, 96, 6, 380, spread=300)
    stimulus.frame(picture_b[:2])
    stimulus.config("WIDTH", 80)
    stimulus.config("KNEE_TARGET", 939, last=True)
    stimulus.frame(picture_b[2:], start=False)

    # out-of-range writes are ignored
    for register, value in [("WIDTH", 0x0001_0780), ("WIDTH", 60), ("WIDTH", 7688), ("WIDTH", 100),
                            ("HEIGHT", 3), ("HEIGHT", 0), ("HEIGHT", 4322), ("SMOOTHING", 257),
                            ("KNEE_TARGET", 64), ("KNEE_TARGET", 940), ("SATURATION", 256),
                            ("LO_THRESHOLD", 1024), ("HI_THRESHOLD", 0x8000_0000),
                            ("SCENE_THRESHOLD", 1024), ("BAND_LIMIT3", 0x10000),
                            (0x08, 5), (0x0F, 5), (0x20, 5), (0xFF, 5)]:
        stimulus.config(register, value)

    # address bit 6 set, with values that would be legal at the address without it
    for address, value in [(0x40, 64), (0x46, 300), (0x50, 0), (0x57, 0), (0x7F, 5)]:
        stimulus.config(address, value)
    stimulus.frame(picture(rng, 80, 6, 700))

    # a clean packet, then engine extremes
    stimulus.setup(HEIGHT=2, WIDTH=64, SMOOTHING=0, SCENE_THRESHOLD=0, SATURATION=0,
                   LO_THRESHOLD=1023, HI_THRESHOLD=1023)
    stimulus.frame(picture(rng, 64, 2, 300))
    stimulus.frame(picture(rng, 64, 2, 301, spread=20))
    stimulus.setup(SMOOTHING=37, SCENE_THRESHOLD=1023, SATURATION=1, LO_THRESHOLD=512,
                   HI_THRESHOLD=700, KNEE_TARGET=200, BAND_LIMIT0=0, BAND_LIMIT15=65535)
    stimulus.frame(noise_picture(rng, 64, 2))
    stimulus.frame(picture(rng, 64, 2, 900, spread=60))
    stimulus.setup(WIDTH=7680, HEIGHT=4320)
    stimulus.setup(WIDTH=64, HEIGHT=2)
    stimulus.frame(picture(rng, 64, 2, 120, spread=40))

    # a picture above code 960 limits lo; a narrow top quantile puts the mean above hi
    stimulus.frame(picture(rng, 64, 2, 1000, spread=10, noise=12, high=1023, low=977))
    stimulus.setup(LO_THRESHOLD=0, HI_THRESHOLD=1023, SMOOTHING=256)
    stimulus.frame(picture(rng, 64, 2, 500, spread=300))

    # Each write goes to a register's address with one bit flipped, at the value that register holds.
    # One write a packet leaves CONFIG_ERROR as the packet's only flag.
    held = stimulus.held_config()
    for address, (name, _, _) in REGISTERS.items():
        for bit in range(8):
            alias = address ^ (1 << bit)
            if alias not in REGISTERS:
                stimulus.config(alias, held[name], last=True)
                stimulus.frame(picture(rng, 64, 2, 300 + (alias & 0x3F) * 8, spread=200))
    return Run("config", [Segment(stimulus)], sdr_sink=(200, 0, 0, 0, 0x3003))


def run_scene():
    rng = random.Random(404)
    stimulus = Stimulus()
    stimulus.setup(WIDTH=64, HEIGHT=2, SCENE_THRESHOLD=40,
                   **{f"BAND_LIMIT{band}": 0 for band in range(16)})

    # every band with any error gains a trim each frame, up to 15
    for number in range(17):
        stimulus.frame(picture(rng, 64, 2, 450 + (number % 3) * 8, spread=380, chroma=200, tilt=4))

    # a scene cut returns the trims
    stimulus.frame(picture(rng, 64, 2, 820, spread=100, chroma=200))

    # luma and chroma step between the lines of one pair
    stimulus.setup(HEIGHT=4)
    edge = picture(rng, 64, 4, 780, spread=100, chroma=200)
    edge[2] = [(rng.randint(90, 130), 300, rng.randint(90, 130), 720) for _ in range(32)]
    edge[3] = [(rng.randint(860, 900), 720, rng.randint(860, 900), 300) for _ in range(32)]
    stimulus.frame(edge)
    split = [[(100 + 30 * (c % 4), 200 + c, 900 - 20 * (c % 3), 800 - c) for c in range(32)] for _ in range(4)]
    stimulus.frame(split)

    # bright frames grow the trim of band 15 as well, then a cut returns it
    stimulus.setup(HEIGHT=2)
    for number in range(3):
        stimulus.frame(picture(rng, 64, 2, 930, spread=60, chroma=200, high=1023))
    stimulus.frame(picture(rng, 64, 2, 700, spread=300, chroma=200, high=1023))
    return Run("scene", [Segment(stimulus)])


def run_widths():
    rng = random.Random(505)
    stimulus = Stimulus()
    for width, height in [(64, 6), (72, 6), (80, 6), (88, 6), (2048, 2), (2056, 2), (64, 2)]:
        stimulus.setup(WIDTH=width, HEIGHT=height)
        stimulus.frame(noise_picture(rng, width, height))
    return Run("widths", [Segment(stimulus)])


def run_fullline():
    rng = random.Random(606)
    stimulus = Stimulus()
    stimulus.setup(WIDTH=7680, HEIGHT=2)
    stimulus.frame(noise_picture(rng, 7680, 2))

    # A bright frame sets lo_s to 959 through a scene cut, so that the dark frame after it rebuilds
    # code 64 as 940. With full-scale chroma that flips between the lines of each pair, every beat
    # adds about 2,770 to band 1, which passes 2^31 after 202 lines.
    stimulus.frame(flat_picture(7680, 2, 1000))
    stimulus.setup(HEIGHT=210)
    dark = [[(64, 1023 * (row % 2), 64, 1023 * (row % 2))] * 3840 for row in range(4)]
    stimulus.frame(dark[:2])
    first = len(stimulus)
    stimulus.frame(dark[2:], start=False)
    stimulus.repeat(first, 104)
    return Run("fullline", [Segment(stimulus)])


def run_malformed():
    rng = random.Random(707)
    stimulus = Stimulus()
    stimulus.setup(WIDTH=64, HEIGHT=4)

    def lines(mean, count=4):
        return picture(rng, 64, count, mean, spread=200)

    def put(line, start=False, last_at=None, skip_tlast=False):
        for position, pixels in enumerate(line):
            is_last = position == len(line) - 1
            stimulus.video(pixels, start=start and position == 0,
                           last=(position == last_at) if last_at is not None else (is_last and not skip_tlast))
            if last_at is not None and position == last_at:
                break

    # missing start of frame, one beat offered often enough to carry DROPPED past bit 21
    for number in range(10):
        stimulus.video((400, 512, 400, 512), last=number % 4 == 3)
        if number == 4:
            stimulus.repeat(len(stimulus) - 1, (1 << 21) + 100)

    # short lines, the last one a single beat
    frame = lines(300)
    put(frame[0], start=True)
    put(frame[1], last_at=19)
    put(frame[2])
    put(frame[3], last_at=0)

    # long first line, five beats dropped
    frame = lines(500)
    put(frame[0], start=True, skip_tlast=True)
    for number in range(5):
        stimulus.video((600, 512, 600, 512), last=number == 4)
    for line in frame[1:]:
        put(line)

    # early start in line 2, which is padded along with line 3
    frame = lines(650)
    put(frame[0], start=True)
    put(frame[1])
    put(frame[2][:7], skip_tlast=True)

    # long line with a configuration beat and then a start of frame among the dropped beats
    frame = lines(200)
    put(frame[0], start=True, skip_tlast=True)
    stimulus.video((210, 512, 210, 512))
    stimulus.config("SCENE_THRESHOLD", 1)
    stimulus.video((220, 512, 220, 512))
    stimulus.video((230, 512, 230, 512))

    # configuration beats with both tuser bits inside a frame
    frame = lines(560)
    put(frame[0], start=True)
    put(frame[1][:10], skip_tlast=True)
    stimulus.config("KNEE_TARGET", 300, both=True)
    stimulus.config("SATURATION", 300, both=True, last=True)
    put(frame[1][10:])
    put(frame[2])
    put(frame[3])

    # both tuser bits between frames is a configuration beat, not a start
    stimulus.config("SATURATION", 200, both=True, last=True)
    stimulus.video((700, 512, 700, 512))

    # long last line closes the frame; the tail is dropped after it
    frame = lines(720)
    put(frame[0], start=True)
    for line in frame[1:3]:
        put(line)
    put(frame[3], skip_tlast=True)
    for number in range(3):
        stimulus.video((710, 512, 710, 512), last=number == 2)

    # early start at a line boundary, two whole lines, no padding
    frame = lines(380)
    put(frame[0], start=True)
    put(frame[1])

    # single-beat first line and an early start inside the last line
    frame = lines(440)
    put(frame[0], start=True, last_at=0)
    put(frame[1])
    put(frame[2])
    put(frame[3][:10], skip_tlast=True)

    # six lines against a height of four, with samples outside narrow range
    frame = [[(rng.choice([0, 1, 63, 941, 1023]), rng.choice([0, 63, 961, 1023]),
               rng.choice([0, 1, 63, 941, 1023]), rng.choice([0, 63, 961, 1023])) for _ in range(32)]
             for _ in range(6)]
    put(frame[0], start=True)
    for line in frame[1:]:
        put(line)

    # a clean frame to finish
    frame = lines(480)
    put(frame[0], start=True)
    for line in frame[1:]:
        put(line)

    # A single-beat first line is padded with pix_in_tready low, and a reset of one edge lands as the
    # padded beat 3 enters. The line buffer's word 0 is then complete in the cycle that its reset acts,
    # and the next segment's first odd line must not see it.
    cut_short = Stimulus()
    cut_short.setup(WIDTH=64, HEIGHT=4)
    opening = len(cut_short)
    for line_number, line in enumerate(picture(random.Random(717), 64, 4, 560, chroma=300)):
        for position, pixels in enumerate(line[:1] if line_number == 0 else line):
            cut_short.video(pixels, start=line_number == 0, last=line_number == 0 or position == len(line) - 1)
    return Run("malformed", [Segment(cut_short, (AFTER_INPUT, opening, 2, 1)), Segment(stimulus)])


def run_reset_frame():
    rng = random.Random(808)

    # reset in an odd line with the output buffer part full
    first = Stimulus()
    first.setup(WIDTH=128, HEIGHT=8, KNEE_TARGET=700, SATURATION=90, SMOOTHING=200)
    first.frame(picture(rng, 128, 8, 520))
    first.frame(picture(rng, 128, 8, 610))
    reset_index = len(first) - 64 * 4 - 44

    # default width, reset two cycles after a start of frame
    second = Stimulus()
    second.setup(HEIGHT=2)
    second.frame(picture(rng, 1920, 2, 400, spread=300))
    second.frame(picture(rng, 1920, 2, 410))
    second_reset = len(second) - 1920

    third = Stimulus()
    third.setup(WIDTH=64, HEIGHT=4)
    third.frame(picture(rng, 64, 4, 330))
    third.frame(picture(rng, 64, 4, 350))
    return Run("reset_frame", [
        Segment(first, (AFTER_INPUT, reset_index, 0, 4)),
        Segment(second, (AFTER_INPUT, second_reset, 2, 3)),
        Segment(third)],
        sdr_sink=(140, 300, 20, 60, 0x0808))


def run_reset_load():
    rng = random.Random(909)

    # reset in a load while its packet is half sent
    first = Stimulus()
    first.setup(WIDTH=96, HEIGHT=4, LO_THRESHOLD=50, HI_THRESHOLD=30, KNEE_TARGET=420)
    first.frame(picture(rng, 96, 4, 600))
    first.frame(picture(rng, 96, 4, 640))
    first.frame(picture(rng, 96, 4, 660))

    # reset in the reset load
    second = Stimulus()
    second.setup(WIDTH=64, HEIGHT=2)
    second.frame(picture(rng, 64, 2, 500))

    # reset late in a load, its packet already sent
    third = Stimulus()
    third.setup(WIDTH=64, HEIGHT=2, SATURATION=40)
    third.frame(picture(rng, 64, 2, 250))
    third_close = len(third) - 1
    third.frame(picture(rng, 64, 2, 260))

    fourth = Stimulus()
    fourth.setup(WIDTH=64, HEIGHT=4)
    fourth.frame(picture(rng, 64, 4, 450))
    fourth.frame(picture(rng, 64, 4, 470))
    return Run("reset_load", [
        Segment(first, (AFTER_META, 2 * PACKET_WORDS + 40, 0, 5)),
        Segment(second, (AFTER_START, 0, 300, 3)),
        Segment(third, (AFTER_INPUT, third_close, 400, 4)),
        Segment(fourth)],
        meta_sink=(160, 0, 0, 0, 0x0909))


def run_meta_stall():
    rng = random.Random(1111)
    stimulus = Stimulus()
    stimulus.setup(WIDTH=64, HEIGHT=2, SMOOTHING=160)

    # Frames of 64 beats are offered back to back while the sink holds the first parameter word of
    # every packet for longer than a frame takes, so the next frame waits at the closed input.
    for number in range(6):
        stimulus.frame(picture(rng, 64, 2, 260 + 110 * number, spread=80 + 30 * number))
    return Run("meta_stall", [Segment(stimulus)], meta_hold=(87, 1500))


def run_mixed():
    rng = random.Random(1010)
    stimulus = Stimulus()
    width, height = 64, 2
    stimulus.setup(WIDTH=width, HEIGHT=height)
    registers = [name for name in ADDRESS if name not in ("WIDTH", "HEIGHT")]

    for number in range(12):
        # settings, now and then out of range
        if rng.random() < 0.6:
            width = rng.choice(range(64, 200, 8))
            height = rng.choice((2, 4, 6))
            stimulus.setup(idle=rng.randint(0, 30), WIDTH=width, HEIGHT=height)
        for _ in range(rng.randint(0, 4)):
            register = rng.choice(registers)
            value = rng.choice((rng.randint(0, 1023), rng.randint(0, 65535), rng.randint(0, 300)))
            stimulus.config(register, value, last=rng.random() < 0.3)
        if rng.random() < 0.3:
            stimulus.config(rng.choice((0x09, 0x30, 0xFE)), rng.randint(0, 1 << 31))

        # beats ahead of the start of frame
        for _ in range(rng.choice((0, 0, 3))):
            stimulus.video((rng.randint(0, 1023), 512, rng.randint(0, 1023), 512), last=rng.random() < 0.2)

        # the frame, with a fault in one line in three
        content = picture(rng, width, height, rng.randint(150, 850), spread=rng.randint(20, 300))
        for line_number, line in enumerate(content):
            fault = rng.choice(("none", "none", "none", "none", "short", "long", "config", "early"))
            if line_number == 0 and fault == "early":
                fault = "none"
            for position, pixels in enumerate(line):
                start = line_number == 0 and position == 0
                if fault == "early" and position == len(line) // 3:
                    break
                if fault == "short" and position == len(line) // 2:
                    stimulus.video(pixels, start=start, last=True)
                    break
                if fault == "config" and position == 5:
                    stimulus.config(rng.choice(registers), rng.randint(0, 600), both=rng.random() < 0.5)
                last = position == len(line) - 1 and fault != "long"
                stimulus.video(pixels, start=start, last=last, idle=rng.choice((0,) * 12 + (1, 3)))
            if fault == "long":
                for extra in range(rng.randint(1, 4)):
                    stimulus.video(line[extra], last=extra == 0 and rng.random() < 0.5)
                stimulus.video(line[0], last=True)
            if fault == "early":
                break

    return Run("mixed", [Segment(stimulus)],
               sdr_sink=(64, 150, 10, 120, 0x1010), meta_sink=(100, 300, 10, 300, 0x2020))


RUNS = [run_workload, run_backpressure, run_config, run_scene, run_widths, run_fullline,
        run_malformed, run_reset_frame, run_reset_load, run_meta_stall, run_mixed]


# EXPECTED OUTPUT

def minimum_counts(model, segment):
    """Outputs that must be out when the segment's reset starts."""
    kind, index, _, _ = segment.reset
    if kind == AFTER_INPUT:
        sdr, meta = model.progress[index - 1] if index else (0, PACKET_WORDS)
        return max(0, sdr - 64), max(meta, PACKET_WORDS)
    if kind == AFTER_META:
        return 0, index + 1
    return 0, 0


def cycle_budget(stimulus, model, run):
    beats = len(stimulus) + sum(idle for _, _, _, idle in stimulus.offered())
    loads = len(model.frames) + 1
    work = beats + len(model.sdr) + len(model.meta) + model.padded + 4200 * loads
    stalls = 1 + max(run.sdr_sink[0], run.meta_sink[0]) / 64
    held = run.meta_hold[1] * loads
    return int(work * stalls * 2) + held + 20000


def stored_block(stimulus, model):
    """SDR beats of the repeated block, checked to be the same on every pass."""
    first, length, times = stimulus.block
    if any(tuser & 1 for _, tuser, _, _ in stimulus.beats[first:first + length]):
        raise ValueError("a repeated block must not open a frame")
    sdr_first = model.progress[first - 1][0] if first else 0
    sdr_length = model.progress[first + length - 1][0] - sdr_first
    block = model.sdr[sdr_first:sdr_first + sdr_length]
    for number in range(1, times):
        start = sdr_first + number * sdr_length
        if model.sdr[start:start + sdr_length] != block:
            raise ValueError(f"pass {number} of the repeated block gives other SDR beats")
    if model.progress[first + times * length - 1][0] != sdr_first + times * sdr_length:
        raise ValueError("the repeated block's SDR beats do not line up with its input")
    return sdr_first, sdr_length


def write_run(run, entries, root):
    folder = os.path.join(root, run.name)
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        if name.endswith(".hex"):
            os.remove(os.path.join(folder, name))

    heading = f"// generated by {GENERATOR}\n"
    inputs, sdr, meta, frames, fields = [], [], [], [], []
    budget = 0
    padded = 0
    block_fields = [0] * 6
    for number, segment in enumerate(run.segments):
        model = Hdrp(entries).run(segment.stimulus.model_beats())
        closed = [frame for frame in model.frames if frame.close_index is not None]
        kind, index, delay, cycles = segment.reset
        if kind == AFTER_INPUT and not index < len(segment.stimulus) - 1:
            raise ValueError(f"{run.name}: reset index {index} leaves no beat to offer")
        minimum_sdr, minimum_meta = minimum_counts(model, segment)
        if run.figures and (model.padded or any(word for word, _, _ in model.meta[PACKET_WORDS + 2::PACKET_WORDS])):
            raise ValueError(f"{run.name}: figures need a stream without padding or drops")

        for tdata, tuser, tlast, idle in segment.stimulus.beats:
            if idle >= 1 << 16:
                raise ValueError(f"{run.name}: idle count {idle} does not fit 16 bits")
            inputs.append(f"{(idle << 48) | (tlast << 42) | (tuser << 40) | tdata:016x}")
        stored_sdr = model.sdr
        if segment.stimulus.block:
            if any(block_fields):
                raise ValueError(f"{run.name}: one repeated block per run")
            first, length, times = segment.stimulus.block
            sdr_first, sdr_length = stored_block(segment.stimulus, model)
            block_fields = [number, first, length, times, sdr_first, sdr_length]
            stored_sdr = model.sdr[:sdr_first + sdr_length] + model.sdr[sdr_first + times * sdr_length:]
        sdr += [f"{(tlast << 42) | (tuser << 40) | tdata:011x}" for tdata, tuser, tlast in stored_sdr]
        meta += [f"{(tuser << 33) | (tlast << 32) | word:09x}" for word, tuser, tlast in model.meta]
        frames += [f"{(frame.open_index << 32) | frame.close_index:016x}" for frame in closed]
        fields += [(len(segment.stimulus), "input beats"), (len(model.sdr), "SDR beats"),
                   (len(model.meta), "metadata words"), (len(closed), "closed frames"),
                   (kind, "reset trigger"), (index, "trigger index"), (delay, "trigger delay"),
                   (cycles, "reset cycles"), (minimum_sdr, "SDR beats out before reset"),
                   (minimum_meta, "metadata words out before reset")]
        budget += cycle_budget(segment.stimulus, model, run)
        padded += model.padded

    for count, what in [(len(inputs), "input"), (len(sdr), "SDR"), (len(meta), "metadata"), (len(frames), "frame")]:
        if count > ARRAY_DEPTH:
            raise ValueError(f"{run.name}: {count} {what} words exceed the bench arrays")
    if len(run.segments) > MAX_SEGMENTS:
        raise ValueError(f"{run.name}: more than {MAX_SEGMENTS} segments")

    header = [(SETTINGS_MAGIC, "format"), (entries, "curve entries N"), (len(run.segments), "segments"),
              (budget, "watchdog cycles"), (int(run.figures), "print figures")]
    for sink, label in ((run.sdr_sink, "SDR"), (run.meta_sink, "metadata")):
        header += [(sink[0], f"{label} stall per 256"), (sink[1], f"{label} long stall per 65536"),
                   (sink[2], f"{label} long stall min"), (sink[3], f"{label} long stall max"),
                   (sink[4], f"{label} seed")]
    header.append((int(padded == 0), "steady input, no padded beat"))
    fields += [(0, "unused segment field")] * (SEGMENT_FIELDS * (MAX_SEGMENTS - len(run.segments)))
    fields += [(run.meta_hold[0], "metadata hold at packet word"), (run.meta_hold[1], "metadata hold cycles")]
    fields += list(zip(block_fields, ("repeated block segment", "repeated block first input beat",
                                      "repeated block input beats", "repeated block times offered",
                                      "repeated block first SDR beat", "repeated block SDR beats")))
    settings = [f"{value:08x} // {label}" for value, label in header + fields]

    for name, lines in (("input", inputs), ("sdr", sdr), ("meta", meta), ("frames", frames),
                        ("settings", settings)):
        with open(os.path.join(folder, f"{name}.hex"), "w") as handle:
            handle.write(heading)
            handle.write("".join(line + "\n" for line in lines))
    return len(inputs), len(sdr), len(meta)


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases from the reference model.")
    parser.add_argument("--rtl", default="rtl/hdrp.sv", help="file that holds the default of N")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    arguments = parser.parse_args()

    entries = entries_from_rtl(arguments.rtl)
    chosen = [build for build in RUNS if not arguments.runs or build.__name__[4:] in arguments.runs]
    for build in chosen:
        run = build()
        counts = write_run(run, entries, arguments.out)
        print(f"{run.name}: N = {entries}, {counts[0]} input beats, {counts[1]} SDR beats, {counts[2]} metadata words")


if __name__ == "__main__":
    main()
