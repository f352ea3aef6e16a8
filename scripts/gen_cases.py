#!/usr/bin/env python3
# ============================================================================
# gen_cases.py   testbench cases from the reference model
# ============================================================================

import argparse
import difflib
import os
import sys
import tempfile
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import pilotfish_model as model  # noqa: E402

N = model.N
HALF = 1 << 23
QUARTER = 1 << 22
THREE_QUARTER = (3 * N) // 4
FOUR_FIFTHS = (4 * N) // 5

# Distance kept from each edge of the legal window
GUARD = 32

# Panel classes, as the testbench reads them.  WRAP is a chase whose crop
# reaches the end of the frame, so that line 0 follows the last crop line.
OFF, LEGAL, STEP, UNDERFLOW, OVERRUN, CONFLICT, ANY, CHASE, WRAP = range(9)

PHASE_WORDS = 16
PANEL_WORDS = 48
HEADER_WORDS = 16
CROP_SUM_LINES = 8
CHASE_LINES = 4

# Errors fed to the trim loop of every panel, to compare its arithmetic
TRIM_ERRORS = (0, 3, -2, 7, -5, 1, 0, -1, 4, -3, 12, -9)

RUNS = {
    "virus": 1, "crop": 2, "crop_edge": 3, "conflict": 4, "window": 5, "beyond": 6,
    "lock": 7, "regs": 8, "resets": 9, "reset_sweep": 10, "apply": 11, "bist": 12,
    "short_restart": 16, "reset_gap": 17,
}


# ----------------------------------------------------------------------------
# Case building
# ----------------------------------------------------------------------------

def stream(period, frame_lines, data_lines, width, gap_budget=0, gap_percent=0,
           frames=3, virus=False, slack=None, pitch=1):
    period = Fraction(period)
    return {
        "period": period, "frame_lines": frame_lines, "data_lines": data_lines,
        "width": width, "gap_budget": gap_budget, "gap_percent": gap_percent,
        "frames": frames, "virus": virus,
        "slack": gap_budget if slack is None else slack, "pitch": pitch,
    }


def panel(cls, x, y, width, height, h_total, h_active, h_sync, v_total, v_active, v_sync,
          offset, phase, rate=N, catch_up=4):
    config = model.PanelConfig(
        enable=1, crop_x=x, crop_y=y, crop_width=width, crop_height=height,
        h_total=h_total, h_active_start=h_active, h_sync_start=h_sync[0], h_sync_end=h_sync[1],
        v_total=v_total, v_active_start=v_active, v_sync_start=v_sync[0], v_sync_end=v_sync[1],
        line_offset=offset, phase=phase, rate_m=rate, catch_up=catch_up)
    config.kp_shift, config.ki_shift = model.loop_shifts(config)
    return (cls, config)


def off_panel():
    return (OFF, model.PanelConfig(enable=0))


def model_stream(s):
    return model.Stream(s["period"], s["frame_lines"], s["data_lines"], s["width"], s["slack"],
                        s["pitch"])


def check_panel(run, index, p, s, cls, config):
    """Hold the case table to what each class promises."""
    where = f"{run} phase {index} panel {p}"
    if cls == OFF:
        return
    assert model.raster_fits(config), f"{where}: raster does not hold the crop"
    assert config.crop_x + config.crop_width <= s["width"] <= model.LINE_PIXELS, \
        f"{where}: crop beyond the line"
    assert s["data_lines"] <= s["frame_lines"] <= model.FRAME_LINES, f"{where}: frame lines"
    assert 1 <= config.crop_width <= model.SLOT_PIXELS, f"{where}: crop width"
    assert config.phase >= model.PHASE_MIN, f"{where}: phase below {model.PHASE_MIN}"
    assert config.h_active_start >= 8, f"{where}: h_active_start below 8"
    if cls == WRAP:
        assert not model.crop_fits_frame(config, model_stream(s)), f"{where}: no frame wrap"
    else:
        assert model.crop_fits_frame(config, model_stream(s)), f"{where}: crop reaches the frame end"
    line = config.line_cycles()
    assert abs(line - s["period"]) / s["period"] < Fraction(2, 10000), f"{where}: line rate"
    lag = config.line_offset * s["period"] + config.phase
    assert lag < s["frame_lines"] * s["period"], f"{where}: lag of a frame or more"
    stream_model = model_stream(s)
    legal = model.window(config, stream_model, config.line_offset)
    if cls == LEGAL:
        assert legal and legal[0] + GUARD <= config.phase <= legal[1] - GUARD, \
            f"{where}: phase {config.phase} not inside {legal}"
    if cls == STEP:
        assert legal and config.phase in (legal[0] - 1, legal[1] + 1), \
            f"{where}: phase {config.phase} not one step beyond {legal}"
    if cls == UNDERFLOW:
        assert config.phase <= model.underflow_phase(config, stream_model, config.line_offset), \
            f"{where}: underflow not certain"
    if cls == OVERRUN:
        assert config.phase >= model.overrun_phase(config, stream_model, config.line_offset), \
            f"{where}: overrun not certain"
    if cls in (CHASE, WRAP):
        assert config.crop_height <= CHASE_LINES, f"{where}: more crop lines than the table holds"
        outcome = model.chase_lines(config, stream_model)
        assert outcome, f"{where}: outcome of some line not decided at the ports"
        assert any(kept < model.slot_words(config) for kept, _ in outcome), f"{where}: no overrun"


def case_table():
    runs = {}

    # Sustained workload: three full-rate panels on one 2,048-pixel crop
    virus_panel = panel(LEGAL, 0, 0, 2048, 4, 2200, 100, (20, 60), 6, 1, (0, 1), 0, 1000)
    runs["virus"] = [(stream(2200, 6, 6, 8800, frames=3, virus=True),
                      [virus_panel] * 3)]

    # Lane offsets 1, 2, 3, then 0, 3, 2 after a mid-frame apply
    crop_stream = stream(320, 8, 7, 640, gap_budget=64, gap_percent=30, frames=4)
    runs["crop"] = [
        (crop_stream, [
            panel(LEGAL, 5, 1, 77, 4, 320, 50, (4, 20), 8, 2, (0, 1), 0, 300),
            panel(LEGAL, 242, 0, 100, 5, 160, 30, (2, 12), 8, 1, (7, 8), 1, 70, HALF),
            panel(LEGAL, 603, 2, 37, 3, 80, 20, (0, 8), 8, 3, (1, 3), 0, 470, QUARTER),
        ]),
        (crop_stream, [
            panel(LEGAL, 0, 0, 64, 4, 320, 50, (4, 20), 8, 2, (0, 1), 1, 150),
            panel(LEGAL, 401, 0, 100, 5, 160, 30, (2, 12), 8, 1, (7, 8), 0, 400, HALF),
            panel(LEGAL, 2, 2, 37, 3, 80, 20, (0, 8), 8, 3, (1, 3), 1, 56, QUARTER),
        ]),
    ]

    # Last legal x and the widest crop at the end of a 16,384-pixel line
    runs["crop_edge"] = [
        (stream(4200, 3, 3, 16384, gap_budget=64, gap_percent=10, frames=2), [
            panel(LEGAL, 16383, 0, 1, 2, 1050, 100, (10, 30), 3, 1, (0, 1), 0, 8000, QUARTER),
            panel(LEGAL, 14336, 0, 2048, 2, 4200, 100, (10, 60), 3, 1, (0, 1), 1, 2900),
            panel(LEGAL, 14335, 0, 2048, 2, 2100, 20, (4, 12), 3, 1, (0, 1), 1, 1800, HALF),
        ]),
    ]

    # Counterexamples of the line slot protocol models run on 128-cycle input
    # lines and full-rate panels of 64 pixels, with v_total the frame's lines
    slot = dict(h_total=128, h_active=8, h_sync=(0, 4), v_active=0, v_sync=(0, 1))

    # Reads that chase the writes of their own line, so the bank is contended.
    # The second set is the write buffer case of the models (a read burst that
    # meets the last writes of its own line, crop_x 20 so that four of them
    # meet) beside the stale older record case (reads of each line begin
    # before its first write, so its first pixels underflow).  Lines of 448
    # pixels leave room for the stalls in the line period.
    runs["conflict"] = [
        (stream(1200, 6, 5, 2048, frames=4, slack=128), [
            panel(CONFLICT, 0, 0, 1024, 4, 1200, 40, (8, 24), 6, 1, (0, 1), 0, 60),
            panel(CONFLICT, 1026, 1, 500, 4, 600, 20, (4, 14), 6, 1, (0, 1), 0, 320, HALF),
            panel(LEGAL, 300, 0, 200, 5, 300, 20, (4, 12), 6, 1, (0, 1), 1, 240, QUARTER),
        ]),
        (stream(128, 4, 4, 448), [off_panel()] * 3),
        (stream(128, 4, 4, 448), [
            panel(CONFLICT, 20, 0, 64, 3, v_total=4, offset=0, phase=16, **slot),
            panel(UNDERFLOW, 72, 0, 64, 3, v_total=4, offset=0, phase=16, **slot),
            panel(LEGAL, 256, 0, 64, 3, v_total=4, offset=1, phase=60, **slot),
        ]),
    ]

    # Both edges of the window for both offsets, gapless input
    window_stream = stream(800, 5, 5, 3200, frames=3)
    full = dict(h_total=800, h_active=60, h_sync=(8, 40), v_total=5, v_active=1, v_sync=(0, 1))
    runs["window"] = [
        (window_stream, [
            panel(LEGAL, 1001, 0, 700, 3, offset=0, phase=460, **full),
            panel(LEGAL, 2, 1, 640, 3, offset=1, phase=71, **full),
            panel(LEGAL, 2500, 0, 700, 4, offset=1, phase=48, **full),
        ]),
        (window_stream, [
            panel(LEGAL, 1001, 0, 700, 3, offset=0, phase=1061, **full),
            panel(LEGAL, 2, 1, 640, 3, offset=0, phase=195, **full),
            panel(LEGAL, 2500, 0, 700, 4, offset=1, phase=635, **full),
        ]),
    ]

    # Writes of line n + 2 that catch the reads of line n, with an input word
    # every other cycle and full-rate panels, so that the port times repeat
    # in every frame
    chase_stream = stream(800, 5, 5, 540, frames=4, pitch=2)
    chase = dict(h_total=800, h_active=40, h_sync=(8, 30), v_total=5, v_active=1, v_sync=(0, 1))

    # One step beyond each edge, and settings that must underflow or overrun.
    # The lower edge of offset 1 is the smallest phase, so it has no step.
    runs["beyond"] = [
        (window_stream, [
            panel(STEP, 1001, 0, 700, 3, offset=0, phase=427, **full),
            panel(STEP, 2, 1, 640, 3, offset=1, phase=104, **full),
            panel(UNDERFLOW, 1600, 0, 500, 4, offset=0, phase=200, **full),
        ]),
        (window_stream, [
            panel(OVERRUN, 0, 0, 600, 4, offset=1, phase=900, **full),
            panel(STEP, 2, 1, 640, 3, offset=0, phase=904, **full),
            panel(STEP, 2500, 0, 700, 4, offset=0, phase=801, **full),
        ]),
        (chase_stream, [off_panel()] * 3),
        (chase_stream, [
            panel(CHASE, 0, 0, 520, 4, offset=1, phase=551, **chase),
            panel(CHASE, 5, 0, 520, 4, offset=1, phase=566, **chase),
            panel(CHASE, 11, 0, 520, 4, offset=1, phase=575, **chase),
        ]),

        # Cases B and C of the model of the slot bookkeeping: without the
        # frame parity in the line tags, panel 0 shows lines of the next frame
        (stream(128, 3, 2, 512), [
            panel(ANY, 0, 0, 64, 2, v_total=3, offset=0, phase=356, **slot),
            panel(LEGAL, 128, 0, 64, 2, v_total=3, offset=0, phase=134, **slot),
            panel(LEGAL, 256, 0, 64, 2, v_total=3, offset=0, phase=166, **slot),
        ]),
        (stream(128, 2, 2, 512), [
            panel(ANY, 0, 0, 64, 1, v_total=2, offset=1, phase=110, **slot),
            panel(LEGAL, 128, 0, 64, 1, v_total=2, offset=0, phase=134, **slot),
            panel(LEGAL, 256, 0, 64, 1, v_total=2, offset=0, phase=166, **slot),
        ]),

        # Case C on every panel with the crop on input line 1 of 3, so that the
        # frame parity flips at a line start and not at the frame start.  The
        # lag is 18 cycles short of a frame, and line 0 of the next frame
        # overtakes the reads of line 0.
        (stream(128, 3, 3, 512), [
            panel(ANY, 0, 1, 64, 1, v_total=3, offset=1, phase=238, **slot),
            panel(ANY, 0, 1, 64, 1, v_total=3, offset=1, phase=238, **slot),
            panel(ANY, 0, 1, 64, 1, v_total=3, offset=1, phase=238, **slot),
        ]),

        # Slot tag left on a line refused at its first word: line 2 overruns
        # in every frame, and line 0 of the next frame follows it unharmed.
        # Panel 1 is the frame wrap setting below on frames with a spare line.
        (stream(128, 4, 4, 512), [
            panel(CHASE, 0, 0, 64, 3, v_total=4, offset=1, phase=192, **slot),
            panel(LEGAL, 0, 0, 64, 3, v_total=4, offset=0, phase=125, **slot),
            panel(LEGAL, 256, 0, 64, 3, v_total=4, offset=1, phase=60, **slot),
        ]),

        # Frame wrap with an odd crop_height that ends with the frame: line 0
        # of the next frame follows the reads of line 2 and is dropped part way
        (stream(128, 3, 3, 448), [
            panel(WRAP, 0, 0, 64, 3, v_total=3, offset=0, phase=125, **slot),
            panel(LEGAL, 128, 0, 64, 2, v_total=3, offset=0, phase=134, **slot),
            panel(LEGAL, 256, 0, 64, 2, v_total=3, offset=1, phase=60, **slot),
        ]),
    ]

    # Input lines 100 ppm shorter, then 100 ppm longer, than the line total
    lock_panels = [
        panel(LEGAL, 13, 1, 200, 6, 600, 50, (5, 25), 12, 2, (0, 2), 0, 500),
        panel(LEGAL, 301, 0, 120, 6, 300, 20, (2, 10), 12, 1, (11, 12), 1, 200, HALF),
        panel(LEGAL, 100, 0, 150, 8, 450, 30, (4, 20), 12, 1, (10, 11), 1, 200, THREE_QUARTER),
    ]
    runs["lock"] = [
        (stream(Fraction(59994, 100), 12, 8, 512, gap_budget=32, gap_percent=20, frames=6),
         lock_panels),
        (stream(Fraction(60006, 100), 12, 8, 512, gap_budget=32, gap_percent=20, frames=6),
         lock_panels),
    ]

    # Small frames for the register, reset, apply and BIST runs
    small = stream(256, 8, 6, 512, gap_budget=32, gap_percent=25, frames=3)
    set_a = [
        panel(LEGAL, 9, 0, 100, 4, 256, 30, (4, 20), 8, 1, (0, 1), 0, 250),
        panel(LEGAL, 130, 1, 80, 4, 128, 20, (2, 10), 8, 2, (0, 1), 1, 52, HALF),
        panel(UNDERFLOW, 400, 0, 40, 3, 64, 10, (0, 4), 8, 1, (6, 7), 0, 16, QUARTER),
    ]
    set_b = [
        panel(LEGAL, 21, 0, 90, 4, 256, 30, (4, 20), 8, 1, (0, 1), 1, 100),
        panel(LEGAL, 200, 1, 80, 4, 128, 20, (2, 10), 8, 2, (0, 1), 0, 300, HALF),
        panel(LEGAL, 250, 0, 40, 3, 64, 10, (0, 4), 8, 1, (6, 7), 1, 90, QUARTER),
    ]
    # Status path of an overrun: panel 0 lags its crop by more than two input
    # lines, so word 0 of crop line 2 is refused in every frame
    status_stream = stream(128, 4, 4, 512, frames=10)
    runs["regs"] = [
        (small, set_a),
        (status_stream, [off_panel()] * 3),
        (status_stream, [
            panel(CHASE, 40, 0, 64, 3, v_total=4, offset=0, phase=300, **slot),
            off_panel(),
            off_panel(),
        ]),
    ]
    runs["resets"] = [(small, set_a), (small, set_b)]
    runs["reset_sweep"] = [(small, set_a), (small, set_b)]
    runs["bist"] = [(small, set_b)]
    runs["reset_gap"] = [(small, set_b)]

    # 64 words in a 70-cycle line.  The testbench cuts input line 2 of every
    # other frame to 40 words or fewer, so that crop line 0 of those frames
    # brings no crop word to any panel.
    short = stream(70, 11, 10, 256, frames=3)
    runs["short_restart"] = [(short, [
        panel(LEGAL, 176, 2, 32, 5, 70, 8, (48, 56), 11, 1, (9, 10), 0, 100),
        panel(LEGAL, 201, 2, 20, 4, 35, 8, (24, 28), 11, 1, (9, 10), 0, 98, HALF),
        panel(LEGAL, 230, 2, 24, 6, 56, 8, (40, 46), 11, 1, (9, 10), 0, 112, FOUR_FIFTHS),
    ])]

    # Applies: base, one field changed, many changed, another single change,
    # a mid-frame change with and without a jam, a disable, and a crop that
    # moves by 256 pixels, so that only bit 8 of crop_x changes
    base = set_b
    one_change = [panel(LEGAL, 45, 0, 90, 4, 256, 30, (4, 20), 8, 1, (0, 1), 1, 100)] + base[1:]
    many_changes = [
        panel(LEGAL, 33, 1, 60, 3, 256, 40, (2, 30), 8, 2, (1, 2), 0, 300),
        panel(LEGAL, 310, 0, 60, 5, 128, 30, (4, 14), 8, 1, (7, 8), 1, 80, HALF),
        panel(LEGAL, 101, 1, 20, 2, 64, 16, (2, 6), 8, 3, (0, 2), 0, 200, QUARTER),
    ]
    other_change = [panel(LEGAL, 62, 0, 90, 4, 256, 30, (4, 20), 8, 1, (0, 1), 1, 100)] + base[1:]
    mid_frame = [
        other_change[0],
        panel(LEGAL, 150, 0, 80, 4, 128, 20, (2, 10), 8, 2, (0, 1), 1, 56, HALF),
        panel(LEGAL, 250, 0, 40, 3, 64, 10, (8, 12), 8, 1, (6, 7), 1, 90, QUARTER),
    ]
    disabled = [off_panel()] + mid_frame[1:]

    # Panel 0 leaves full rate with the moved crop, because the compare
    # sweep that follows reads rate_m on every freq_word, and a full-rate
    # panel's trim hides it at the clamp
    half_rate = panel(LEGAL, 70, 0, 90, 4, 128, 20, (2, 10), 8, 1, (0, 1), 0, 190, HALF)
    moved = [half_rate, mid_frame[1],
             panel(LEGAL, 150, 0, 40, 3, 64, 10, (8, 12), 8, 1, (6, 7), 1, 60, QUARTER)]
    bit_8 = [half_rate, mid_frame[1],
             panel(LEGAL, 406, 0, 40, 3, 64, 10, (8, 12), 8, 1, (6, 7), 1, 60, QUARTER)]

    # Panel 0's crop end moved in by ten words and out by eight, from the
    # 90 pixels of the base set, for applies whose compare cycle meets it.
    # At 120 pixels the window of phase ends at 114, so phase drops to 60.
    narrow = [panel(LEGAL, 21, 0, 50, 4, 256, 30, (4, 20), 8, 1, (0, 1), 1, 100)] + base[1:]
    wide = [panel(LEGAL, 21, 0, 120, 4, 256, 30, (4, 20), 8, 1, (0, 1), 1, 60)] + base[1:]
    runs["apply"] = [(small, base), (small, one_change), (small, many_changes),
                     (small, other_change), (small, mid_frame), (small, disabled),
                     (small, moved), (small, bit_8), (small, narrow), (small, wide)]
    return runs


# ----------------------------------------------------------------------------
# Expectations
# ----------------------------------------------------------------------------

def signed(value):
    return value & model.M32


def panel_words(run, index, p, s, cls, config):
    check_panel(run, index, p, s, cls, config)
    words = config.words() + [cls]
    stream_model = model_stream(s)
    for offset in (0, 1):
        legal = model.window(config, stream_model, offset) if cls != OFF else None
        words += [signed(legal[0]), signed(legal[1])] if legal else [model.M32, 0]
    if cls == OFF:
        words += [0] * (PANEL_WORDS - len(words))
        return words
    words += list(model.raster_summary(config))
    words.append(model.pacer_count(config.rate_m, 100000))
    words.append(config.quarter_line())
    for n in range(CROP_SUM_LINES):
        if n < config.crop_height:
            words.append(model.line_sum(model.crop_line(config, 1, n, s["virus"])))
        else:
            words.append(0)
    words.append(model.trim_signature(config, TRIM_ERRORS))
    outcome = model.chase_lines(config, stream_model) if cls in (CHASE, WRAP) else []
    for n in range(CHASE_LINES):
        words += list(outcome[n]) if n < len(outcome) else [0, 0]
    words += [0] * (PANEL_WORDS - len(words))
    return words


def case_words(run, phases):
    words = [model.ID_VALUE, RUNS[run], len(phases)] + [0] * (HEADER_WORDS - 3)
    for index, (s, panels) in enumerate(phases):
        period = s["period"]
        record = [period.numerator, period.denominator, s["frame_lines"], s["data_lines"],
                  s["width"], s["gap_budget"], s["gap_percent"], s["frames"], int(s["virus"]),
                  s["slack"], s["pitch"]]
        words += record + [0] * (PHASE_WORDS - len(record))
        for p, (cls, config) in enumerate(panels):
            words += panel_words(run, index, p, s, cls, config)
    return words


def regmap_lines():
    return [f"{r.flags:08x}{r.reset:08x}{r.write_mask:08x}" for r in model.register_map()]


def render(directory):
    files = {"regmap.hex": "\n".join(regmap_lines()) + "\n"}
    for run, phases in case_table().items():
        files[f"{run}.hex"] = "\n".join(f"{w:08x}" for w in case_words(run, phases)) + "\n"
    os.makedirs(directory, exist_ok=True)
    for name, text in files.items():
        with open(os.path.join(directory, name), "w") as handle:
            handle.write(text)
    return sorted(files)


# ----------------------------------------------------------------------------
# Model self-checks
# ----------------------------------------------------------------------------

def self_check():
    # Pacer: the count over a window is exactly floor(K M / N) from residue 0
    for m in (N, HALF, QUARTER, THREE_QUARTER, 12345):
        count = 0
        residue = 0
        for _ in range(5000):
            residue += m
            if residue >= N:
                residue -= N
                count += 1
        assert count == model.pacer_count(m, 5000), m

    # Pacer bounds hold every residue
    for residue in (0, 1, N // 2, N - 1):
        count = model.pacer_count(HALF, 1001, residue)
        low, high = model.pacer_bounds(HALF * 1001)
        assert low <= count <= high

    # Legal window: the two examples of the specification, with D at offset 0
    virus = model.PanelConfig(crop_x=0, crop_width=2048, h_total=2200, h_active_start=100)
    half = model.PanelConfig(crop_x=1030, crop_width=1024, h_total=1100, h_active_start=60,
                             rate_m=HALF)
    line = model.Stream(Fraction(2200), 6, 6, 8800)
    assert model.window(virus, line, 0) == (514, 2254)
    assert model.window(virus, line, 1) == (16, 54)
    assert model.window(half, line, 0) == (516, 2493)
    assert model.window(half, line, 1) == (16, 293)

    # Full-height crop at offset 1: its last line has no lock point in the frame
    lock_stream, lock_panels = case_table()["lock"][0]
    full_height = lock_panels[2][1]
    measured = model.measured_lines(full_height, model_stream(lock_stream))
    assert measured == list(range(full_height.crop_height - 1))

    # Virus: every input bit inverts each cycle, outputs toggle in 3 cycles of 4
    previous = model.input_word(0, 0, 0, virus=True)
    for word in range(1, 64):
        current = model.input_word(0, 0, word, virus=True)
        assert current ^ previous == (1 << 96) - 1
        previous = current
    toggles = sum(bin(model.virus_pixel(x) ^ model.virus_pixel(x + 1)).count("1")
                  for x in range(8))
    assert toggles == 24 * 6

    # Register file: reset values, masks and responses
    registers = model.RegisterFile()
    assert registers.read(0x000) == ("OKAY", model.ID_VALUE)
    assert registers.read(0x02C)[0] == "ERROR"
    assert registers.read(0x12C)[0] == "ERROR"
    assert registers.read(0x101)[0] == "ERROR"
    assert registers.write(0x104, 0xFFFFFFFF, size=1) == "ERROR"
    assert registers.write(0x104, 0xFFFFFFFF) == "OKAY"
    assert registers.read(0x104) == ("OKAY", 0x3FFF)
    assert registers.write(0x000, 0) == "OKAY" and registers.read(0x000)[1] == model.ID_VALUE
    registers.reset()
    assert registers.read(0x104) == ("OKAY", 0)

    # Data phase lengths: a mapped read waits once, a write never
    assert model.ahb_response(0x104, 2, 2, True, write=False) == ("OKAY", 2, True)
    assert model.ahb_response(0x104, 2, 2, True, write=True) == ("OKAY", 1, True)
    assert model.ahb_response(0x12C, 2, 2, True, write=False) == ("ERROR", 2, False)
    assert model.ahb_response(0x104, 2, 0, True, write=False) == ("OKAY", 1, False)

    # Trim: left shifts, the sum since the jam, no sum into a clamp
    loop = model.TrimLoop(model.PanelConfig(rate_m=HALF, kp_shift=2, ki_shift=1))
    assert loop.step(3) == HALF + 3 * 4 + 3 * 2
    assert loop.step(-5) == HALF - 5 * 4 - 2 * 2
    full = model.TrimLoop(model.PanelConfig(rate_m=N, kp_shift=2, ki_shift=1))
    assert full.step(-1) == N - 4 - 2 and full.step(2) is None and full.integral == -1
    assert model.saturate(1 << 30) == model.TRIM_MAX

    # Every loop of the cases is stable: 0 < a < 2, b > 0 and 4 - 2a - b > 0
    for run, phases in case_table().items():
        for s, panels in phases:
            for cls, config in panels:
                if cls == OFF:
                    continue
                g = model.loop_gain(config)
                a = g * (1 << config.kp_shift)
                b = g * (1 << config.ki_shift)
                assert 0 < a < 2 and b > 0 and 4 - 2 * a - b > 0, f"{run}: loop unstable"

    # Every run's configuration passes its class check while being rendered
    for run, phases in case_table().items():
        case_words(run, phases)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--check", action="store_true",
                        help="render into a scratch folder and compare with --out")
    arguments = parser.parse_args()
    self_check()
    if not arguments.check:
        for name in render(arguments.out):
            print(f"wrote {os.path.join(arguments.out, name)}")
        return 0
    with tempfile.TemporaryDirectory() as scratch:
        names = render(scratch)
        different = 0
        for name in names:
            fresh = open(os.path.join(scratch, name)).read().splitlines()
            path = os.path.join(arguments.out, name)
            kept = open(path).read().splitlines() if os.path.exists(path) else []
            if fresh != kept:
                different += 1
                sys.stdout.writelines(line + "\n" for line in difflib.unified_diff(
                    kept, fresh, path, "model", lineterm="", n=1))
        print("cases match the model" if not different else f"{different} case files differ")
        return 1 if different else 0


if __name__ == "__main__":
    sys.exit(main())
