"""Writes tests/cases/top/, the stimulus and expected results of the cotdr
testbench. The files are generated: rerun this script after a change to the
model, to the tone channel's FIR_TAPS or to the cases below."""
import math
import pathlib
import random
import sys
from dataclasses import replace

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import top  # noqa: E402
from top import AdcSettings, TraceSettings, MASK32  # noqa: E402

OUT = top.ROOT / "tests" / "cases" / "top"
SAMPLE_RATE = 100e6
END_OF_SEGMENT = 0xFFFF
CTRL = 0x0100
DRIFT_CLEAR = 0x010C
ADC_GAIN_X = 0x0010
ADC_GAIN_Y = 0x0011
ADC_DC_CTRL = 0x0012
PLAN = 0x1000
DC_BLOCK = 16
NO_ALTERNATIVE = 0xFFFFFFFF


def freq_word(hertz):
    return int(round(hertz / SAMPLE_RATE * (1 << 32))) & MASK32


def tone_hertz(tone, step):
    return 12.5e6 + 6.25e6 * tone + 50e3 * (step % 8)


def plan_table(steps, same=False):
    table = {}
    for step in steps:
        table[step] = [freq_word(tone_hertz(0 if same else tone, step)) for tone in range(4)]
    return table


def shot_layout(settings):
    leak_end = settings.leak_start + 2 * settings.leak_half
    return settings.leak_start, leak_end, 64 * settings.acq_bin


def make_stream(seed, settings, length, offsets, amplitudes, dc=(0, 0), y_scale=1.0, same_tone=False, period=None):
    """Raw 12-bit X and Y samples: four tones near the plan of each shot, a
    strong leak-through, decaying backscatter, noise, DC and a Y gain error.
    With a period, the shot layout repeats at that period instead."""
    rng = random.Random(seed)
    leak_start, leak_end, bins_start = shot_layout(settings)
    phases = [rng.uniform(0, 2 * math.pi) for _ in range(8)]
    layout = period or settings.shot_len
    samples_x = []
    samples_y = []
    for n in range(length):
        shot = n // settings.shot_len
        position = n % layout
        step = settings.step(shot)
        if leak_start - 16 <= position < leak_end + 16:
            envelope = 1.0
        elif position < settings.pulse_len:
            envelope = 0.6
        else:
            envelope = 0.25 * math.exp(-max(0, position - bins_start) / (0.6 * layout)) + 0.05
        value_x = dc[0] + rng.gauss(0, 6)
        value_y = dc[1] + rng.gauss(0, 6)
        for tone in range(4):
            hertz = tone_hertz(0 if same_tone else tone, step) + offsets[tone]
            angle = 2 * math.pi * hertz / SAMPLE_RATE * n
            level = amplitudes[tone] * envelope
            value_x += level * math.cos(angle + phases[tone])
            value_y += y_scale * level * math.cos(angle + phases[4 + tone])
        samples_x.append(max(-2048, min(2047, int(round(value_x)))))
        samples_y.append(max(-2048, min(2047, int(round(value_y)))))
    return samples_x, samples_y


class Case:
    def __init__(self, name, samples_x, samples_y):
        self.name = name
        self.samples_x = samples_x
        self.samples_y = samples_y
        self.segments = []
        self.traces = []
        self.words = []
        self.corr = []
        self.dc_blocks = []

    def segment(self, writes):
        self.segments.append(list(writes))
        return len(self.segments) - 1

    def add_trace(self, settings, result, drift_enable, segment, alternative=None):
        entry = {
            "settings": settings,
            "offset": len(self.words),
            "drift_enable": int(drift_enable),
            "segment": segment,
            "alternative": NO_ALTERNATIVE if alternative is None else alternative,
        }
        self.traces.append(entry)
        self.words.extend(result.words)
        self.corr.extend(result.corr)
        return len(self.traces) - 1

    def write(self, fir_taps):
        OUT.mkdir(parents=True, exist_ok=True)
        lines = ["%03x%03x" % (x & 0xFFF, y & 0xFFF) for x, y in zip(self.samples_x, self.samples_y)]
        (OUT / f"{self.name}_adc.hex").write_text("\n".join(lines) + "\n")

        program = []
        for writes in self.segments:
            program += ["%04x%08x" % (address, data & MASK32) for address, data in writes]
            program.append("%04x%08x" % (END_OF_SEGMENT, 0))
        (OUT / f"{self.name}_prog.hex").write_text("\n".join(program) + "\n")

        (OUT / f"{self.name}_trace.hex").write_text("\n".join("%08x" % w for w in self.words) + "\n")
        (OUT / f"{self.name}_corr.hex").write_text("\n".join("%08x" % w for w in self.corr) + "\n")

        info = [len(self.samples_x), len(self.traces), fir_taps, len(self.dc_blocks)]
        for entry in self.traces:
            s = entry["settings"]
            row = [s.bins, s.shots, s.shot_len, s.pulse_len, s.leak_start, s.leak_half, s.step_first,
                   s.step_count, entry["offset"], entry["drift_enable"], s.acq_bin, entry["segment"],
                   entry["alternative"], s.shots * s.shot_len, 0, 0]
            info += row
        (OUT / f"{self.name}_info.hex").write_text("\n".join("%08x" % (v & MASK32) for v in info) + "\n")

        if self.dc_blocks:
            rows = []
            for low_x, high_x, low_y, high_y in self.dc_blocks:
                rows += [low_x, high_x, low_y, high_y]
            (OUT / f"{self.name}_dc.hex").write_text("\n".join("%08x" % (v & MASK32) for v in rows) + "\n")


def adc_writes(adc):
    return [(ADC_GAIN_X, adc.gain_x), (ADC_GAIN_Y, adc.gain_y), (ADC_DC_CTRL, adc.shift)]


def setup_writes(settings, plan, adc, drift_clear):
    writes = [(CTRL, 0)]
    writes += sorted(settings.registers().items())
    if adc is not None:
        writes += adc_writes(adc)
    for step in sorted(plan):
        for tone in range(4):
            writes.append((PLAN + 4 * step + tone, plan[step][tone]))
    if drift_clear:
        writes.append((DRIFT_CLEAR, 1))
    return writes


def landings(schedule, settings):
    """The settings of an entry (first sample, settings, True) land anywhere
    in the first LEAK_START samples from that sample: after an ADC reset the
    adc domain starts from the defaults, and a write in mid-traffic crosses
    two clock domains first. Returns the earliest and the latest landing."""
    early = []
    late = [(0, AdcSettings())]
    for first, adc, moving in schedule:
        early.append((first, adc))
        late.append((first + settings.leak_start - 1 if moving else first, adc))
        if moving:
            assert adc.shift == late[-2][1].shift, "a moving DC shift changes the estimate"
    return early, late


def balance_with(case, schedule, length=None):
    """The bench repeats the stream file, so the model does too."""
    length = length or len(case.samples_x)
    repeats = -(-length // len(case.samples_x))
    pairs_x, pairs_y, _ = top.balance((case.samples_x * repeats)[:length], (case.samples_y * repeats)[:length],
                                      schedule)
    return pairs_x, pairs_y


def run_trace(model, case, settings, plan, schedule, drift_enable=True, clears=None, plan_for_shot=None):
    """Runs the trace for the earliest and the latest landing of the ADC
    settings and checks that they agree, then keeps the tracker state of the
    first. A schedule entry is (first sample, AdcSettings) or (first sample,
    AdcSettings, True) for settings that may land later."""
    schedule = [entry if len(entry) == 3 else (entry[0], entry[1], entry[0] == 0) for entry in schedule]
    early, late = landings(schedule, settings)
    length = settings.shots * settings.shot_len
    plan_function = plan_for_shot or top.table_plan(plan)
    saved = (list(model.tracker.integral), list(model.tracker.corr))
    pairs = balance_with(case, late, length)
    check = model.trace(pairs[0], pairs[1], 0, settings, plan_function, drift_enable, clears)
    model.tracker.integral, model.tracker.corr = list(saved[0]), list(saved[1])
    pairs = balance_with(case, early, length)
    result = model.trace(pairs[0], pairs[1], 0, settings, plan_function, drift_enable, clears)
    assert check.words == result.words and check.corr == result.corr, "trace depends on the settings landing"
    return result


def minimum_acq_bin(leak_start, leak_half, fir_taps):
    return -(-(leak_start + 2 * leak_half + 32 + 16 * fir_taps + 48) // 64)


def base_settings(fir_taps, bins, shots, **changes):
    leak_start = changes.pop("leak_start", 128)
    leak_half = changes.pop("leak_half", 16)
    acq_bin = minimum_acq_bin(leak_start, leak_half, fir_taps) + changes.pop("extra_acq", 0)
    shot_len = 64 * (acq_bin + bins) + 64 + changes.pop("extra_len", 12)
    return TraceSettings(shot_len=shot_len, pulse_len=changes.pop("pulse_len", 40), leak_start=leak_start,
                         leak_half=leak_half, acq_bin=acq_bin, bins=bins, shots=shots, **changes)


def workload(fir_taps):
    """Full-size trace: 1,024 bins and two shots. The stream file holds one
    period of 4,096 samples and the shot length is a multiple of it."""
    period = 4096
    settings = base_settings(fir_taps, 1024, 2, step_first=5, step_count=1, drift_shift=2, kp_shift=11, ki_shift=9)
    settings = replace(settings, shot_len=-(-settings.shot_len // period) * period)
    samples_x, samples_y = make_stream(11, settings, period, [40e3, 40e3, 40e3, 40e3], [260, 240, 220, 200],
                                       dc=(37, -52), y_scale=0.8, period=period)
    case = Case("workload", samples_x, samples_y)
    plan = plan_table([5])
    adc = AdcSettings(0x4000, 0x5000, 10)
    model = top.Top(fir_taps)
    segment = case.segment(setup_writes(settings, plan, adc, True))
    result = run_trace(model, case, settings, plan, [(0, adc)])
    case.add_trace(settings, result, True, segment)
    return case


def consistency(fir_taps):
    settings = base_settings(fir_taps, 8, 2, step_first=0, step_count=2, drift_shift=2, drift_pol=1, kp_shift=10,
                             ki_shift=8)
    length = settings.shots * settings.shot_len
    samples_x, samples_y = make_stream(12, settings, length, [25e3] * 4, [700, 0, 0, 0], dc=(-20, 15),
                                       same_tone=True)
    case = Case("consistency", samples_x, samples_y)
    plan = plan_table([0, 1], same=True)
    model = top.Top(fir_taps)
    segment = case.segment(setup_writes(settings, plan, AdcSettings(), True))
    for _ in range(2):
        model.tracker.clear()
        result = run_trace(model, case, settings, plan, [(0, AdcSettings())])
        assert len(set(tuple(b) for b in result.bins)) == 1
        case.add_trace(settings, result, True, segment)

    # one short shot without drift, for the ADC resets swept over the FIFO crossing, which restart it
    short = base_settings(fir_taps, 2, 1, step_first=0, step_count=2, drift_shift=2, drift_pol=1, kp_shift=10,
                          ki_shift=8)
    segment = case.segment(setup_writes(short, plan, AdcSettings(), True))
    model.tracker.clear()
    result = run_trace(model, case, short, plan, [(0, AdcSettings())], drift_enable=False)
    case.add_trace(short, result, False, segment)
    return case


def drift(fir_taps):
    settings = base_settings(fir_taps, 8, 3, step_first=255, step_count=3, drift_shift=0, kp_shift=10, ki_shift=8)
    length = settings.shots * settings.shot_len
    offsets = [30e3, -45e3, -2.2e6, 10e3]
    samples_x, samples_y = make_stream(13, settings, length, offsets, [200, 220, 240, 900], dc=(60, 80),
                                       y_scale=1.1)
    case = Case("drift", samples_x, samples_y)
    plan = plan_table([255, 0, 1])
    adc = AdcSettings(0x4000, 0x3A3A, 10)
    model = top.Top(fir_taps)

    first = case.segment(setup_writes(settings, plan, adc, True))
    result = run_trace(model, case, settings, plan, [(0, adc)])
    assert any(v in (32767, -32768) for shot in result.shots for m in shot.meas for v in m)
    assert any(e is not None and abs(e) > 16384 for shot in result.shots for e in shot.errors)
    case.add_trace(settings, result, True, first)

    held = replace(settings, drift_pol=1, drift_shift=0)
    second = case.segment(setup_writes(held, plan, adc, False))
    result = run_trace(model, case, held, plan, [(0, adc)], drift_enable=False)
    case.add_trace(held, result, False, second)

    swept = replace(settings, kp_shift=15, ki_shift=0, drift_shift=5)
    third = case.segment(setup_writes(swept, plan, adc, False))
    saved = (list(model.tracker.integral), list(model.tracker.corr))
    before = run_trace(model, case, swept, plan, [(0, adc)], clears={1: "before"})
    model.tracker.integral, model.tracker.corr = saved
    after = run_trace(model, case, swept, plan, [(0, adc)], clears={1: "after"})
    index = case.add_trace(swept, before, True, third, alternative=len(case.traces) + 1)
    case.add_trace(swept, after, True, third, alternative=index)

    # DRIFT_EN cleared early in shot 1, before its leak-through window
    model.tracker.clear()
    fourth = case.segment(setup_writes(settings, plan, adc, True))
    result = run_trace(model, case, settings, plan, [(0, adc)], drift_enable=[True, False, False])
    case.add_trace(settings, result, True, fourth)

    # the same pair of outcomes from cleared integrators, so that the clear can be aimed again
    aimed = replace(swept, shots=2)
    fifth = case.segment(setup_writes(aimed, plan, adc, True))
    model.tracker.clear()
    before = run_trace(model, case, aimed, plan, [(0, adc)], clears={1: "before"})
    model.tracker.clear()
    after = run_trace(model, case, aimed, plan, [(0, adc)], clears={1: "after"})
    assert before.corr != after.corr
    index = case.add_trace(aimed, before, True, fifth, alternative=len(case.traces) + 1)
    case.add_trace(aimed, after, True, fifth, alternative=index)
    return case


def settings_case(fir_taps):
    settings = base_settings(fir_taps, 8, 3, step_first=3, step_count=3, drift_shift=2, kp_shift=11, ki_shift=9)
    length = settings.shots * settings.shot_len
    samples_x, samples_y = make_stream(14, settings, length, [20e3] * 4, [900, 850, 800, 750], dc=(100, -120),
                                       y_scale=0.9)
    case = Case("settings", samples_x, samples_y)
    plan = plan_table([3, 4, 5])
    model = top.Top(fir_taps)
    start = AdcSettings(0x4000, 0x5555, 10)
    stopped = AdcSettings(0x3000, 0x6000, 10)
    running = AdcSettings(0xFFFF, 0xFFFF, 10)
    case.segment(setup_writes(settings, plan, start, True))
    case.segment([(ADC_GAIN_X, stopped.gain_x), (ADC_GAIN_Y, stopped.gain_y), (ADC_DC_CTRL, stopped.shift)])
    case.segment([(ADC_GAIN_X, running.gain_x), (ADC_GAIN_Y, running.gain_y), (ADC_DC_CTRL, running.shift)])

    # the settings land anywhere in the first LEAK_START samples of shots 1 and 2
    schedule = [(0, start), (settings.shot_len, stopped, True), (2 * settings.shot_len, running, True)]
    result = run_trace(model, case, settings, plan, schedule)
    # X (DC +100) saturates low and Y (DC -120) high
    saturated_x, saturated_y, _ = top.balance(case.samples_x, case.samples_y, [(0, running)])
    assert min(saturated_x) == -8192 and max(saturated_y) == 8191
    case.add_trace(settings, result, True, 0)

    # settings written in mid-traffic and resent after the next ADC reset
    resent = AdcSettings(0x4C00, 0x5800, 10)
    case.segment(adc_writes(resent))
    early = replace(settings, leak_start=48, acq_bin=minimum_acq_bin(48, settings.leak_half, fir_taps))
    segment = case.segment(setup_writes(early, plan, None, True))
    model.tracker.clear()
    result = run_trace(model, case, early, plan, [(0, resent)])
    case.add_trace(early, result, True, segment)

    # a reg reset early in shot 1 resends the defaults
    programmed = AdcSettings(0x5000, 0x3000, 10)
    segment = case.segment(setup_writes(settings, plan, programmed, True))
    model.tracker.clear()
    result = run_trace(model, case, settings, plan, [(0, programmed), (settings.shot_len, AdcSettings(), True)])
    case.add_trace(settings, result, True, segment)

    # dc estimates per block of samples, for the ADC_DC_X and ADC_DC_Y reads
    schedule = [(0, start), (settings.shot_len + 64, stopped), (2 * settings.shot_len + 64, running)]
    trajectory_x = top.DcGain()
    trajectory_y = top.DcGain()
    changes = list(schedule)
    current = changes.pop(0)[1]
    block = [None, None, None, None]
    for n, (x, y) in enumerate(zip(case.samples_x, case.samples_y)):
        while changes and changes[0][0] <= n:
            current = changes.pop(0)[1]
        values = (trajectory_x.estimate, trajectory_y.estimate)
        block = [values[0] if block[0] is None else min(block[0], values[0]),
                 values[0] if block[1] is None else max(block[1], values[0]),
                 values[1] if block[2] is None else min(block[2], values[1]),
                 values[1] if block[3] is None else max(block[3], values[1])]
        trajectory_x.step(x, current.gain_x, current.shift)
        trajectory_y.step(y, current.gain_y, current.shift)
        if n % DC_BLOCK == DC_BLOCK - 1:
            case.dc_blocks.append(block)
            block = [None, None, None, None]
    return case


def plan_case(fir_taps):
    settings = base_settings(fir_taps, 8, 4, step_first=10, step_count=2, drift_shift=2, kp_shift=11, ki_shift=9)
    length = settings.shots * settings.shot_len
    samples_x, samples_y = make_stream(15, settings, length, [-30e3] * 4, [300, 280, 260, 240], dc=(5, -5))
    case = Case("collisions", samples_x, samples_y)
    plan = plan_table([10, 11, 40])
    model = top.Top(fir_taps)
    case.segment(setup_writes(settings, plan, AdcSettings(), True))

    # written in shot 0, after the read of shot 1's words
    new_11 = freq_word(tone_hertz(2, 11) + 150e3)
    new_10 = freq_word(tone_hertz(1, 10) - 100e3)
    case.segment([(PLAN + 4 * 11 + 2, new_11), (PLAN + 4 * 10 + 1, new_10)])

    def plan_for_shot(shot, step):
        words = list(plan[step])
        if step == 11 and shot >= 3:
            words[2] = new_11
        if step == 10 and shot >= 2:
            words[1] = new_10
        return words

    result = run_trace(model, case, settings, plan, [(0, AdcSettings())], plan_for_shot=plan_for_shot)
    case.add_trace(settings, result, True, 0)

    # timing registers written during the first trace, used by the second
    changed = base_settings(fir_taps, 10, 2, step_first=40, step_count=1, drift_shift=1, drift_pol=1,
                            kp_shift=12, ki_shift=7, leak_start=100, leak_half=20, pulse_len=50, extra_acq=1,
                            extra_len=40)
    writes = sorted(changed.registers().items()) + [(CTRL, 0x2)]
    case.segment(writes)
    later = dict(plan)
    later[11] = plan_for_shot(3, 11)
    later[10] = plan_for_shot(3, 10)
    result = run_trace(model, case, changed, later, [(0, AdcSettings())])
    case.add_trace(changed, result, True, 2)

    # many short shots, for plan accesses aimed at the sequencer's reads; an odd SHOT_LEN moves each read
    # against reg_clk, so that more of them can be met
    race = base_settings(fir_taps, 2, 20, step_first=10, step_count=2, drift_shift=2, kp_shift=11, ki_shift=9,
                         extra_len=13)
    race_plan = plan_table([10, 11])
    segment = case.segment(setup_writes(race, race_plan, AdcSettings(), True))
    model.tracker.clear()
    result = run_trace(model, case, race, race_plan, [(0, AdcSettings())])
    case.add_trace(race, result, True, segment)
    return case


def void_case(fir_taps):
    settings = base_settings(fir_taps, 8, 3, step_first=20, step_count=3, drift_shift=2, kp_shift=11, ki_shift=9)
    length = settings.shots * settings.shot_len
    samples_x, samples_y = make_stream(16, settings, length, [15e3] * 4, [250, 250, 250, 250], dc=(-40, 30),
                                       y_scale=0.9)
    case = Case("void", samples_x, samples_y)
    plan = plan_table([20, 21, 22])
    adc = AdcSettings(0x4000, 0x4712, 10)
    model = top.Top(fir_taps)
    segment = case.segment(setup_writes(settings, plan, adc, True))
    result = run_trace(model, case, settings, plan, [(0, adc)], drift_enable=False)
    assert result.corr == [0, 0, 0, 0]
    case.add_trace(settings, result, False, segment)

    # gains written in the first reg_clk cycle after the ADC reset ends
    landing = AdcSettings(0x4800, 0x3C00, 10)
    segment = case.segment(setup_writes(settings, plan, None, True))
    case.segment(adc_writes(landing))
    result = run_trace(model, case, settings, plan, [(0, landing)])
    case.add_trace(settings, result, True, segment)
    return case


def main():
    fir_taps = top.read_fir_taps()
    builders = [workload, consistency, drift, settings_case, plan_case, void_case]
    for build in builders:
        case = build(fir_taps)
        case.write(fir_taps)
        print("%-12s %6d samples %5d words %d traces" % (case.name, len(case.samples_x), len(case.words),
                                                         len(case.traces)))


if __name__ == "__main__":
    main()
