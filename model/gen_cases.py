#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases, or tests/cases40 for release 4.0, from the reference model."""

import argparse
import collections
import copy
import itertools
import math
import os
import random
import sys
import time

# keep the source tree free of bytecode caches
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fex_model as fm  # noqa: E402

CHANNELS = fm.CHANNELS
LATENCY_LIMIT = 32
WINDOW_CYCLES_LIMIT = 15.0
APB_SPACING = 40
# The testbench's APB latency is not known to the cycle, so every case that
# carries APB events is also run with these delays and must not change.
APB_DELAYS = (8, 12, 16, 20, 24)
# runs of identical cycle lines written as one rep line, where a case asks
COMPRESS_MIN = 8
# release whose model builds the cases, set once by main
RELEASE = fm.DEFAULT_RELEASE


def generator_name(release=None):
    release = release or RELEASE
    if release == fm.DEFAULT_RELEASE:
        return "model/gen_cases.py"
    return "model/gen_cases.py --release %s" % release


def config_word(length, fraction):
    return (fraction << 8) | length


class Case:
    """Cycle lines and events of one case, built sample by sample.

    A live model runs along, so that a generator can steer its stimulus by
    the state of the block, for example to keep the queue busy.
    """

    def __init__(self, name, seed, title, max_window=fm.MAX_WINDOW, release=None):
        self.name = name
        self.title = title
        self.rng = random.Random(seed)
        self.config = []
        self.lines = []
        self.events = collections.defaultdict(list)
        self.notes = []
        self.misses = []
        self.figure = None
        self.figure_records = None
        self.sample = 0
        self.baseline = [200] * CHANNELS
        self.noise = [0] * CHANNELS
        self.overlay = [dict() for _ in range(CHANNELS)]
        self.ready_value = 1
        self.ready_hook = None
        self.junk = False
        self.data = 0
        self.last_apb = None
        self.apb_pending = collections.defaultdict(list)
        self.exact_plan = {}
        self.exact_meets = []
        self.compress = False
        self.loops = []
        self.read_delays = None
        self.read_taps = collections.defaultdict(list)
        self.sampled_reads = []
        self.release = release or RELEASE
        self.generator = generator_name(self.release)
        self.model = fm.FexModel(max_window, self.release)
        self.max_window = max_window

    # configuration and events
    def cfg(self, addr, data):
        if self.lines:
            raise fm.ModelError("cfg after the first cycle")
        self.config.append((addr, data))
        self.model.apb_write(addr, data)

    def _apb_slot(self):
        cycle = len(self.lines)
        if self.last_apb is not None and cycle - self.last_apb < APB_SPACING:
            raise fm.ModelError("%s: APB events closer than %d cycles at %d"
                                % (self.name, APB_SPACING, cycle))
        self.last_apb = cycle
        return cycle

    def apb_write(self, addr, data):
        cycle = self._apb_slot()
        self.events[cycle].append("apbw %02x %08x" % (addr, data))
        self.apb_pending[cycle + fm.APB_DELAY].append(('w', addr, data))

    def apb_exact(self, addr, data):
        """A write that the core performs exactly APB_EXACT_DELAY cycles on."""
        cycle = self._apb_slot()
        self.events[cycle].append("apbx %02x %08x" % (addr, data))
        self.apb_pending[cycle + fm.APB_EXACT_DELAY].append(('x', addr, data))

    def apb_read(self, addr, expect=None, mask=0xFFFFFFFF):
        """Reads back what the model holds when the access lands."""
        cycle = self._apb_slot()
        line = ["apbr %02x" % addr]
        self.events[cycle].append(line)
        self.apb_pending[cycle + fm.APB_DELAY].append(('r', addr, expect, mask, line))
        if self.read_delays:
            values = {}
            self.sampled_reads.append((cycle, addr, line, values))
            for delay in self.read_delays:
                self.read_taps[cycle + delay].append((delay, addr, values))

    def reset(self, cycles):
        self.events[len(self.lines)].append("rst %d" % cycles)
        self.model.core_reset(cycles)
        self.sample = 0
        self.overlay = [dict() for _ in range(CHANNELS)]
        self.last_apb = None
        self.idle(cycles + 8)

    def note(self, text):
        self.notes.append(text)

    def expect(self, condition, text):
        if not condition:
            self.misses.append("%s: %s" % (self.name, text))
        return condition

    # sample values
    def add(self, channel, sample, delta):
        overlay = self.overlay[channel]
        overlay[sample] = overlay.get(sample, 0) + delta

    def put(self, channel, first, values, relative=True):
        for k, value in enumerate(values):
            if relative:
                self.add(channel, first + k, value)
            else:
                self.add(channel, first + k, value - self.baseline[channel])

    def value(self, channel, sample):
        value = self.baseline[channel] + self.overlay[channel].get(sample, 0)
        if self.noise[channel]:
            value += self.rng.randint(-self.noise[channel], self.noise[channel])
        return min(max(value, 0), fm.SAMPLE_MASK)

    def pack(self, sample):
        data = 0
        for channel in range(CHANNELS):
            data |= self.value(channel, sample) << (12 * channel)
        return data

    def junk_data(self):
        return self.rng.getrandbits(192)

    # cycle lines
    def emit(self, valid, data=None, ts_sync=0):
        cycle = len(self.lines)
        for addr in self.exact_plan.pop(cycle, ()):
            self.apb_exact(addr, 0)
        for action in self.apb_pending.pop(cycle, ()):
            if action[0] == 'x':
                self.exact_meets.append((cycle, action[1], self.model.increments_now(action[1])))
            if action[0] in 'wx':
                self.model.apb_write(action[1], action[2])
                continue
            addr, expect, mask, line = action[1:]
            value, error = self.model.apb_read(addr)
            self.expect(not error, "read of 0x%02x fails" % addr)
            if expect is not None:
                self.expect(value & mask == expect, "read of 0x%02x gives 0x%08x, not 0x%08x"
                            % (addr, value, expect))
            line[0] = "apbr %02x %08x %08x" % (addr, value & mask, mask)
        for delay, addr, values in self.read_taps.pop(cycle, ()):
            values[delay] = self.model.apb_read(addr)
        if data is None:
            data = self.junk_data() if self.junk else self.data
        ready = self.ready_hook(cycle) if self.ready_hook else self.ready_value
        self.lines.append((valid, ready, ts_sync, data))
        self.model.step(valid, ready, ts_sync, data)

    def strobe(self, period=4, errors=(), ts=()):
        """One accepted sample, then period - 1 cycles without an accepted one.

        errors and ts list the cycles, counted from the strobe, that carry a
        rejected smp_valid or ts_sync.
        """
        self.data = self.pack(self.sample)
        self.emit(1, self.data, int(0 in ts))
        for k in range(1, period):
            if k in errors:
                self.emit(1, self.junk_data(), int(k in ts))
            else:
                self.emit(0, None, int(k in ts))
        for overlay in self.overlay:
            overlay.pop(self.sample - 64, None)
        self.sample += 1

    def samples(self, count, **options):
        for _ in range(count):
            self.strobe(**options)

    def idle(self, cycles):
        for _ in range(cycles):
            self.emit(0)

    def repeat(self, body, until):
        """Applies the cycle lines in body pass after pass, written as one
        loop, until until(model) is true after a pass. Returns the number of
        passes."""
        if self.apb_pending or self.read_taps or self.exact_plan or self.events.get(len(self.lines)):
            raise fm.ModelError("%s: APB access or event at a loop" % self.name)
        start = len(self.lines)
        model = self.model
        count = 0
        while True:
            for line in body:
                model.step(*line)
            # the pass shares its line tuples, so a long loop stays small
            self.lines.extend(body)
            count += 1
            if until(model):
                break
        self.loops.append((start, len(body), count))
        return count

    def drain(self, extra=8):
        self.ready_hook = None
        self.ready_value = 1
        limit = len(self.lines) + 20000
        while not self.model.idle or self.model.in_reset or self.apb_pending:
            self.emit(0)
            if len(self.lines) > limit:
                raise fm.ModelError("%s does not drain" % self.name)
        self.idle(extra)

    # output
    def stim_text(self):
        out = ["# generated by %s; do not edit" % self.generator,
               "# %s: %s" % (self.name, self.title)]
        for addr, data in self.config:
            out.append("cfg %02x %08x" % (addr, data))
        loops = {start: (length, count) for start, length, count in self.loops}
        cycle = 0
        while cycle < len(self.lines):
            if cycle in loops:
                length, count = loops[cycle]
                out.append("loop %d" % count)
                self._write_lines(out, cycle, cycle + length)
                out.append("end")
                cycle += length * count
            else:
                end = min([start for start in loops if start > cycle] + [len(self.lines)])
                cycle = self._write_lines(out, cycle, end)
        return "\n".join(out) + "\n"

    def _write_lines(self, out, cycle, end):
        while cycle < end:
            for event in self.events.get(cycle, ()):
                out.append(event[0] if isinstance(event, list) else event)
            line = self.lines[cycle]
            count = 1
            if self.compress:
                while (cycle + count < end and self.lines[cycle + count] == line
                       and not self.events.get(cycle + count)):
                    count += 1
            if count >= COMPRESS_MIN:
                out.append("rep %d" % count)
            else:
                count = 1
            out.append("%d %d %d %048x" % line)
            cycle += count
        return cycle


# pulse shapes
def decay_pulse(amplitude, rise=1, decay=5.0):
    """Linear rise over `rise` samples to the amplitude, then exponential decay."""
    values = [int(round(amplitude * (k + 1) / rise)) for k in range(rise)]
    k = 1
    while amplitude * math.exp(-k / decay) >= 1.0:
        values.append(int(round(amplitude * math.exp(-k / decay))))
        k += 1
    return values


def parse_looped(text, name):
    """Reads a stimulus with loop blocks. The model's reader takes each
    stretch between them and each body, and the passes are joined here."""
    stim = fm.Stimulus()
    pieces = []
    plain = []
    body = None
    for number, raw in enumerate(text.splitlines(), 1):
        fields = raw.split()
        if fields[:1] == ['loop']:
            if body is not None or len(fields) != 2 or not fields[1].isdigit() or int(fields[1]) < 1:
                raise fm.ModelError("%s:%d: cannot parse '%s'" % (name, number, raw))
            pieces.append((plain, 1))
            plain = []
            body = (number, int(fields[1]), [])
        elif fields[:1] == ['end']:
            if body is None or len(fields) != 1:
                raise fm.ModelError("%s:%d: cannot parse '%s'" % (name, number, raw))
            pieces.append((body[2], body[1]))
            body = None
        else:
            (plain if body is None else body[2]).append(raw)
    if body is not None:
        raise fm.ModelError("%s: loop from line %d has no end" % (name, body[0]))
    pieces.append((plain, 1))
    for lines, count in pieces:
        if not lines:
            continue
        part = fm.parse_stimulus("\n".join(lines), name)
        if part.config and stim.cycles:
            raise fm.ModelError("%s: cfg after the first cycle" % name)
        if count > 1 and part.events:
            raise fm.ModelError("%s: event inside a loop" % name)
        stim.config += part.config
        for cycle, events in part.events.items():
            stim.events[len(stim.cycles) + cycle] += events
        stim.cycles += part.cycles * count
    return stim


def event_text(event):
    if event[0] == 'apbx':
        return "apbx %02x %08x" % event[1:3]
    if event[0] == 'apbr':
        return "apbr %02x %08x %08x" % event[1:4]
    return " ".join(str(field) for field in event)


def run_looped_and_check(case, text):
    """run_and_check for a case with loop blocks, whose only writes are apbx
    writes and whose reads the live run took at every delay of the APB range.
    The model holds no state but what its input gives it, so a file that
    reads back as exactly the live stimulus has the live results, and one
    model run does for both. With the writes in fixed cycles the APB delay
    moves nothing but the reads."""
    stim = parse_looped(text, case.name)
    case.expect(stim.config == case.config, "the file has other cfg lines")
    case.expect(stim.cycles == case.lines, "the file does not read back as the live stimulus")
    written = {cycle: [event_text(event) for event in events]
               for cycle, events in stim.events.items() if events}
    live = {cycle: [event[0] if isinstance(event, list) else event for event in events]
            for cycle, events in case.events.items() if events}
    case.expect(written == live, "the file has other events than the live run")
    case.expect(all(event[0] in ('apbx', 'apbr') for events in stim.events.values() for event in events),
                "events other than apbx and apbr")
    case.expect(case.read_delays == range(min(APB_DELAYS), max(APB_DELAYS) + 1),
                "reads not taken over the APB delay range")
    reads = []
    for cycle, addr, line, values in case.sampled_reads:
        case.expect(len(values) == len(case.read_delays), "read of 0x%02x at cycle %d not taken at every delay"
                    % (addr, cycle))
        case.expect(len(set(values.values())) == 1, "read of 0x%02x at cycle %d changes with the APB delay"
                    % (addr, cycle))
        data, error = values[fm.APB_DELAY]
        expect, mask = (int(field, 16) for field in line[0].split()[2:4])
        reads.append((cycle, addr, data, error, expect, mask))
    model = case.model
    case.expect(model.idle and not model.in_reset, "the block is not idle after the last cycle")
    result = fm.Result(model, reads, case.exact_meets)
    for miss in fm.check_reads(result):
        case.expect(False, miss)
    return result


def run_and_check(case, text):
    """Runs the model on the written stimulus and checks it against the live run."""
    if case.loops:
        return run_looped_and_check(case, text)
    stim = fm.parse_stimulus(text, case.name)
    result = fm.simulate(stim, max_window=case.max_window, release=case.release)
    live = [(w.port_cycle, w.record) for w in case.model.records]
    written = [(w.port_cycle, w.record) for w in result.records]
    case.expect(live == written, "live model and file model disagree")
    for miss in fm.check_reads(result):
        case.expect(False, miss)
    has_apb = any(event[0] in ('apbw', 'apbr')
                  for events in stim.events.values() for event in events)
    if has_apb:
        reference = fm.format_expected(case.name, result)
        for delay in APB_DELAYS:
            if delay == fm.APB_DELAY:
                continue
            other = fm.simulate(stim, apb_delay=delay, max_window=case.max_window, release=case.release)
            case.expect(fm.format_expected(case.name, other) == reference,
                        "results change with an APB delay of %d cycles" % delay)
            for miss in fm.check_reads(other):
                case.expect(False, "APB delay %d: %s" % (delay, miss))
    return result


# workload
def case_workload():
    case = Case('workload', 101, "sustained 32-sample windows at the highest rate the queue absorbs")
    case.cfg(fm.REG_CONFIG, config_word(32, 4))
    rng = case.rng
    case.baseline = [rng.randint(150, 400) for _ in range(CHANNELS)]
    case.samples(20)

    # Every window starts off a word boundary, so each takes 11 reads. A new
    # pulse starts while the windows queued or still open stay below the
    # target, which holds the queue between empty and full.
    target = 17
    pulse_end = case.sample + 1390
    last_pulse = [-1000] * CHANNELS
    last_onset_cycle = None
    model = case.model
    while case.sample < pulse_end:
        sample = case.sample
        outstanding = len(model.queue) + (model.nxt is not None) + sum(model.window_open)
        if outstanding < target:
            ready = [c for c in range(CHANNELS)
                     if sample - last_pulse[c] >= 48 and (sample - c) & 3 != 0
                     and not model.window_open[c]]
            if ready:
                channel = min(ready, key=lambda c: (last_pulse[c], c))
                last_pulse[channel] = sample
                amplitude = rng.randint(1200, 3000)
                shape = decay_pulse(amplitude, rise=1, decay=5.0)
                shape[0] = int(amplitude * 0.7)
                case.put(channel, sample, shape)
                last_onset_cycle = len(case.lines)
        case.strobe()
    case.samples(48)
    case.drain()
    return case, last_onset_cycle


def workload_figure(case, result, last_onset_cycle):
    records = result.records
    eligible = [k for k, w in enumerate(records) if w.offer_cycle < last_onset_cycle]
    first = 19
    last = eligible[-1]
    span = records[last].port_cycle - records[first].port_cycle
    figure = span / (last - first)
    case.figure = ('window_cycles', figure)
    case.figure_records = (first + 1, last + 1)
    case.note("window_cycles is taken from record %d (cycle %d) to record %d (cycle %d), "
              "the last one offered before the last pulse onset (cycle %d)"
              % (first + 1, records[first].port_cycle, last + 1, records[last].port_cycle, last_onset_cycle))
    case.expect(figure <= WINDOW_CYCLES_LIMIT, "window_cycles %.3f above %.1f" % (figure, WINDOW_CYCLES_LIMIT))
    case.expect(sum(result.drops) == 0, "%d windows dropped" % sum(result.drops))
    for cycle, channel, start, length, count in case.model.drop_log:
        case.expect(count == fm.QUEUE_DEPTH, "drop with %d queued at cycle %d" % (count, cycle))

    # the scheduler must not idle inside the interval
    by_read = sorted(records[first:last + 1], key=lambda w: w.first_read)
    gap = max(b.first_read - a.last_read for a, b in zip(by_read, by_read[1:]))
    case.expect(gap <= 2, "scheduler idles %d cycles between windows" % (gap - 1))


# latency
# With window_length 4 every trigger extends a window by at most 4 samples.
# Spikes of 500 over the baseline, three samples apart, lift the running sum
# above the threshold of 680 at every spike but the first, so each spike
# retriggers and a train of them sets the window length exactly.
LAT_BASELINE = 200
LAT_THRESHOLD = 680
LAT_SPIKE = 500
EPISODE_GAP = 64


def spike_train(trigger, length, max_window):
    if length == max_window:
        retriggers = -(-(max_window - 4) // 3)
    else:
        if (length - 4) % 3:
            raise ValueError("length %d cannot be built from spikes" % length)
        retriggers = (length - 4) // 3
    return [trigger - 3] + [trigger + 3 * k for k in range(retriggers + 1)]


def spike_lengths(max_window):
    return [n for n in range(4, max_window) if (n - 4) % 3 == 0] + [max_window]


def latency_setup(case):
    case.cfg(fm.REG_CONFIG, config_word(4, 4))
    for channel in range(CHANNELS):
        case.cfg(fm.REG_THRESHOLD + 4 * channel, LAT_THRESHOLD)
    case.baseline = [LAT_BASELINE] * CHANNELS


def add_episode(case, windows):
    """Places one episode at the next multiple of four samples; returns its base."""
    while case.sample % 4:
        case.strobe()
    base = case.sample
    end = base
    for channel, trigger, length in windows:
        for spike in spike_train(base + trigger, length, case.max_window):
            case.add(channel, spike, LAT_SPIKE)
        end = max(end, base + trigger + length + 4)
    case.samples(end - base + 4)
    return base


def check_episode(base, windows, found):
    """Matches the windows offered in one episode against the plan."""
    planned = sorted(((base + trigger - fm.PRE_TRIGGER) & fm.INDEX_MASK, channel, length)
                     for channel, trigger, length in windows)
    seen = sorted((w.start, w.channel, w.length) for w in found)
    return planned == seen


def score_episode(windows, max_window=fm.MAX_WINDOW):
    case = Case('episode', 0, '', max_window)
    latency_setup(case)
    case.samples(16)
    base = add_episode(case, windows)
    case.drain()
    found = case.model.windows
    if not check_episode(base, windows, found):
        return None, found
    return max(w.latency for w in found), found


def random_episode(rng, max_window, family_r1=False):
    lengths = spike_lengths(max_window)
    first_channel = rng.randrange(CHANNELS)
    first_trigger = 4 + rng.randrange(4)
    windows = [(first_channel, first_trigger, max_window)]
    close = first_trigger + max_window - 1
    used = {first_channel}
    if family_r1:
        banks = rng.sample(range(4), 2)
        count = 4
    else:
        count = rng.randint(1, 6)
    offset = 0 if family_r1 else rng.randint(-3, 1)
    for k in range(count):
        if family_r1:
            bank = banks[k % 2]
            length = 4
        else:
            bank = rng.randrange(4)
            length = rng.choice(lengths[:4]) if rng.random() < 0.7 else rng.choice(lengths)
        lanes = [lane for lane in range(4) if bank * 4 + lane not in used]
        if not lanes:
            continue
        channel = bank * 4 + rng.choice(lanes)
        used.add(channel)
        offset += rng.randint(0, 2)
        trigger = close + offset - length + 1
        if trigger < 4:
            continue
        windows.append((channel, trigger, length))
    return windows


def search_episodes(rng, count, max_window, family_r1):
    scored = []
    for _ in range(count):
        windows = random_episode(rng, max_window, family_r1)
        latency, found = score_episode(windows, max_window)
        if latency is None:
            continue
        first = min(found, key=lambda w: w.first_read)
        if family_r1 and first.length != max_window:
            continue
        waits = sum(w.slot_waits for w in found)
        scored.append((latency, waits, windows))
    scored.sort(key=lambda item: (-item[0], -item[1]))
    return scored


# worst episode found by the offline sweep (--sweep)
SWEEP_WORST = [(3, 6, 36), (15, 33, 10), (8, 30, 13), (5, 35, 10), (13, 37, 10), (4, 37, 10), (2, 42, 7)]


def case_latency():
    case = Case('latency', 202, "latency from first read to the port, R1 episodes and a random sweep")
    latency_setup(case)
    rng = case.rng
    case.samples(16)

    r1 = search_episodes(rng, 160, case.max_window, True)
    sweep = search_episodes(rng, 160, case.max_window, False)
    chosen = []
    seen = set()
    for latency, waits, windows in r1:
        key = tuple(windows)
        if key not in seen:
            seen.add(key)
            chosen.append((latency, windows))
        if len(chosen) == 6:
            break
    sweep_worst = score_episode(SWEEP_WORST)[0]
    chosen.append((sweep_worst, SWEEP_WORST))
    chosen += [(latency, windows) for latency, waits, windows in sweep[:4]]
    chosen += [(latency, windows) for latency, waits, windows in rng.sample(sweep[4:], 20)]

    worst = 0
    for latency, windows in chosen:
        first = len(case.model.windows)
        base = add_episode(case, windows)
        case.expect(check_episode(base, windows, case.model.windows[first:]),
                    "episode at sample %d not as planned" % base)
        case.samples(EPISODE_GAP)
        worst = max(worst, latency)
    case.drain()
    case.note("R1 episodes: a %d-sample window, then four 4-sample windows alternating "
              "between two banks; worst latency %d" % (case.max_window, r1[0][0]))
    case.note("random episodes: worst latency %d over %d tried" % (sweep[0][0], len(sweep)))
    case.note("worst episode of the offline sweep: latency %d" % sweep_worst)
    return case, worst


# saturated traffic shared by several cases
class Traffic:
    def __init__(self, case, gap, amplitude=(800, 3000), decay=(1.5, 1.5), rise=(1, 1),
                 channels=range(CHANNELS)):
        self.case = case
        self.gap = gap
        self.amplitude = amplitude
        self.decay = decay
        self.rise = rise
        self.channels = list(channels)
        rng = case.rng
        self.next = {c: case.sample + rng.randint(0, gap[1]) for c in self.channels}
        self.running = True
        self.last = case.sample

    def step(self, **options):
        case = self.case
        rng = case.rng
        if self.running:
            for channel in self.channels:
                if case.sample >= self.next[channel]:
                    shape = decay_pulse(rng.randint(*self.amplitude), rng.randint(*self.rise),
                                        rng.uniform(*self.decay))
                    case.put(channel, case.sample, shape)
                    self.last = case.sample
                    self.next[channel] = case.sample + rng.randint(*self.gap)
        case.strobe(**options)

    def run_cycles(self, cycles, **options):
        end = len(self.case.lines) + cycles
        while len(self.case.lines) < end:
            self.step(**options)


def phase_stats(case, before):
    stats = case.model.stats
    return {key: stats[key] - before.get(key, 0)
            for key in ('full_stall_cycles', 'drops', 'discards', 'discards_mid_window')}


# backpressure
# The holds were sized for a FIFO of BASE_DEPTH records. A deeper FIFO
# lengthens the first hold by its extra records and raises the fill level
# by as many, so the later holds meet the same state.
BASE_DEPTH = 256
FILL_LEVEL = 80
TRICKLE_READY = 0.1


def build_backpressure(fill_offset):
    case = Case('backpressure', 303, "saturated input with hit_ready low for 1000, 2000 and 5000 cycles")
    # Short windows fill the FIFO within the holds, so the ring check meets
    # stalls of about 250 samples and more.
    case.cfg(fm.REG_CONFIG, config_word(8, 4))
    rng = case.rng
    case.baseline = [rng.randint(100, 500) for _ in range(CHANNELS)]
    case.samples(20)
    traffic = Traffic(case, gap=(18, 26))
    model = case.model

    traffic.run_cycles(400)
    phases = []
    for hold, release in ((1000, 'fifo'), (2000, 40), (5000, 1200), (1800, 'trickle')):
        before = dict(model.stats)
        start = len(case.lines)
        case.ready_value = 0
        traffic.run_cycles(hold)
        if release == 'fifo':
            extra = model.release.fifo_depth - BASE_DEPTH
            target = model.stats['fifo_writes'] + extra
            while model.stats['fifo_writes'] < target:
                traffic.step()
        length = len(case.lines) - start
        case.ready_value = 1
        if release == 'fifo':
            # leave enough in the FIFO that the next hold stalls for about 800 cycles
            while model.fifo_count > FILL_LEVEL + extra + fill_offset:
                traffic.step()
        elif release == 'trickle':
            # A record taken now and then lets one in, so the full flag stops
            # the extractor again at a new point of its read sequence each
            # time. Noise makes every ring word differ from its neighbours.
            case.noise = [3] * CHANNELS
            case.ready_hook = lambda cycle: int(rng.random() < TRICKLE_READY)
            traffic.run_cycles(1200)
            case.ready_hook = None
            case.noise = [0] * CHANNELS
            traffic.run_cycles(1200)
        else:
            traffic.run_cycles(release)
        phases.append((length, start, phase_stats(case, before)))
    traffic.running = False
    case.samples(20)
    case.drain()

    for number, (hold, start, stats) in enumerate(phases):
        case.note("hold of %d cycles from cycle %d and its release: %d cycles FIFO full, "
                  "%d drops, %d discards "
                  "(%d in mid-window)" % (hold, start, stats['full_stall_cycles'], stats['drops'],
                                          stats['discards'], stats['discards_mid_window']))
        case.expect(stats['full_stall_cycles'] > 0 or number == 0,
                    "hold of %d cycles never fills the FIFO" % hold)
    case.expect(model.stats['discards_mid_window'] > 0, "no window refused in mid-window")
    case.expect(model.max_allowed_age == fm.RING_LIMIT and model.min_refused_age == fm.RING_LIMIT + 1,
                "ring check not met at its limit")
    case.note("ring check: oldest word read at age %s samples, youngest refused at age %s"
              % (model.max_allowed_age, model.min_refused_age))
    case.title = "saturated input with hit_ready low for %d, 2000 and 5000 cycles" % phases[0][0]
    return case


def case_backpressure():
    # The ring check's limit is met by the timing of the second hold, which
    # moves with the FIFO's depth. A few fill levels around the planned one
    # are tried until a build meets it.
    for fill_offset in sorted(range(-8, 9), key=lambda offset: (abs(offset), -offset)):
        case = build_backpressure(fill_offset)
        if not case.misses:
            break
    if fill_offset:
        case.note("fill level moved by %+d records to meet the ring check's limit" % fill_offset)
    return case


# duty
def ready_at_fifo_edge(model):
    """hit_ready that keeps one record in the FIFO behind a full output stage.

    A pop is timed so that the FIFO's last record is read in the next cycle
    and the following record reaches the pack stage one cycle after that,
    while the read is still in flight. Otherwise the port takes records only
    above that level.
    """
    fifo = model.fifo_count
    stage = len(model.output)
    inflight = model.inflight
    if fifo == 1 and stage == 2 and not inflight:
        # pack cycles of the windows in the extractor, taking the current
        # window's write-slot stalls as they fall with regular strobes
        cur = model.cur
        slot = model.slot_phase
        stalls = [cur is not None and slot < 4 and (slot + k) % 4 == cur.bank for k in range(3)]
        packs = set()
        for window in model.pipe:
            left = fm.STAGE_PACK - window.stage
            for k in range(3):
                if not stalls[k]:
                    left -= 1
                    if left == 0:
                        packs.add(k)
                        break
        return int(2 in packs and 1 not in packs)
    return int(fifo + stage + inflight > 3)


def case_duty():
    case = Case('duty', 404, "saturated input with a random hit_ready duty cycle")
    case.cfg(fm.REG_CONFIG, config_word(8, 5))
    rng = case.rng
    case.baseline = [rng.randint(100, 800) for _ in range(CHANNELS)]
    case.samples(20)
    traffic = Traffic(case, gap=(18, 26), amplitude=(600, 3400), decay=(1.5, 4.0), rise=(1, 3))

    # Duties near the record rate keep the FIFO going in and out of empty,
    # which is where a record can meet a FIFO read in flight. The edge
    # segments time hit_ready so that this happens to most records.
    segments = [1.0, 0.5, 0.9, 'edge', 'bursts', 0.2, 0.7, 0.17, 0.35, 'bursts', 'edge', 0.95, 0.6, 0.19,
                0.1, 0.8, 'alternate', 0.45, 'edge', 'pairs', 0.21, 'bursts', 0.3, 0.85, 'third', 0.65,
                'edge', 0.18, 'bursts', 0.15, 0.75, 1.0]
    duty = {'value': 1.0, 'level': 1, 'until': 0}

    def ready(cycle):
        value = duty['value']
        if value == 'edge':
            return ready_at_fifo_edge(case.model)
        if value == 'alternate':
            return cycle & 1
        if value == 'pairs':
            return (cycle >> 1) & 1
        if value == 'third':
            return int(cycle % 3 == 0)
        if value == 'bursts':
            # runs of 1 to 6 cycles, high and low in turn
            if cycle >= duty['until']:
                duty['level'] ^= 1
                duty['until'] = cycle + rng.randint(1, 6)
            return duty['level']
        return int(rng.random() < value)

    case.ready_hook = ready
    for value in segments:
        duty['value'] = value
        traffic.run_cycles(400)
    traffic.running = False
    case.samples(20)
    case.drain()
    case.note("hit_ready duty by 400-cycle segment: %s" % " ".join(str(v) for v in segments))
    stats = case.model.stats
    case.note("%d cycles with the FIFO full, %d records bypassed the FIFO, %d written to an "
              "empty FIFO behind a read in flight"
              % (stats['full_stall_cycles'], stats['bypass'], stats['writes_behind_read']))
    case.expect(stats['writes_behind_read'] >= 200, "only %d records meet a FIFO read in flight"
                % stats['writes_behind_read'])
    if case.model.release.read_latency > 1:
        case.note("%d records waited a cycle behind a read for the SRAM port" % stats['port_waits'])
        case.expect(stats['port_waits'] >= 100, "only %d records wait for the SRAM port"
                    % stats['port_waits'])
    return case


# directed windows
class Plan:
    """Windows a case places on purpose, checked against the model afterwards."""

    def __init__(self, case):
        self.case = case
        self.items = []

    def window(self, channel, trigger, pre, window, text, check=None):
        """Places a window; pre is None where other windows already set those samples."""
        case = self.case
        if pre is None:
            case.put(channel, trigger, window, relative=False)
        else:
            case.put(channel, trigger - len(pre), list(pre) + list(window), relative=False)
        return self.expect(channel, trigger, text, check)

    def expect(self, channel, trigger, text, check=None):
        item = {'channel': channel, 'start': (trigger - fm.PRE_TRIGGER) & fm.INDEX_MASK,
                'text': text, 'check': check, 'found': None}
        self.items.append(item)
        return item

    def verify(self):
        case = self.case
        by_key = {}
        for window in case.model.windows:
            by_key[(window.channel, window.start)] = window
        for item in self.items:
            window = by_key.get((item['channel'], item['start']))
            item['found'] = window
            if not case.expect(window is not None and window.record is not None,
                               "%s: no record on channel %d" % (item['text'], item['channel'])):
                continue
            if item['check'] is not None:
                ok = item['check'](window)
                case.expect(ok, "%s: not as planned (k*=%s fine=%s peak=%s n=%d o=%d)"
                            % (item['text'], window.crossing, window.fine, window.peak,
                               window.length, window.offset))


def flat(value, count):
    return [value] * count


def trigger_for(channel, sample, offset):
    """First sample at or after `sample` that gives the channel's window this offset."""
    while (sample - (channel & 3)) & 3 != offset:
        sample += 1
    return sample


def case_cross0():
    case = Case('cross0', 505, "crossing at window sample 0, back-to-back windows, "
                "windows without a crossing, p7 above the level, pileup, every offset")
    case.cfg(fm.REG_CONFIG, config_word(4, 4))
    case.baseline = [100 + 23 * c for c in range(CHANNELS)]
    plan = Plan(case)
    case.samples(16)

    def gap(count=24):
        case.samples(count)

    # back-to-back pairs: the second window is word aligned and its last
    # pre-trigger sample differs, with the crossing of the first at sample 0
    pairs = []
    for first_offset, (first, second) in zip(range(4), ((1, 9), (4, 12), (2, 14), (7, 11))):
        lane = first & 3
        close = trigger_for(first, case.sample + 16, 3) + 3
        while (close - lane) & 3 != 3:
            close += 1
        first_trigger = close - 3 - ((-first_offset) & 3)
        second_trigger = close - 3
        b1 = case.baseline[first]
        b2 = case.baseline[second]
        w1 = plan.window(first, first_trigger, flat(b1, 8), [b1 + 1700, b1 + 1300, b1 + 900, b1 + 500],
                         "pair %d first window" % first_offset,
                         lambda w: w.crossing == 0 and w.has_crossing and w.fine > 0)
        w2 = plan.window(second, second_trigger, flat(b2, 7) + [b2 + 150],
                         [b2 + 1000, b2 + 2200, b2 + 1500, b2 + 800],
                         "pair %d second window" % first_offset,
                         lambda w: w.offset == 0 and w.has_crossing)
        pairs.append((w1, w2))
        gap(28)

    # p7 above the level: fine time 0 at sample 0
    for channel, offset in ((3, 1), (6, 2), (13, 3)):
        b = case.baseline[channel]
        trigger = trigger_for(channel, case.sample + 12, offset)
        plan.window(channel, trigger, flat(b, 7) + [b + 240], [b + 300, b + 280, b + 200, b + 50],
                    "p7 above the level",
                    lambda w: w.crossing == 0 and w.last_pre > w.level and w.fine == 0)
        gap()

    # negative and flat windows behind a 4-sample pulse that lifts the baseline
    for channel, lift, text, check in (
            (5, 1400, "negative window", lambda w: w.peak < 0 and not w.has_crossing),
            (10, 1450, "flat window", lambda w: w.peak == 0 and not w.has_crossing),
            (15, 1000, "negative window", lambda w: w.peak < 0 and not w.has_crossing)):
        b = case.baseline[channel]
        trigger = trigger_for(channel, case.sample + 16, 1)
        plan.window(channel, trigger - 8, flat(b, 8), flat(b + 2900, 4), "pulse ahead of a %s" % text)
        plan.window(channel, trigger, None, [b + lift] + flat(b, 3), text, check)
        gap()

    # crossing exactly at the level, late crossing, near-full fine time, clipping
    shapes = (
        ("sample before the crossing equal to the level", [600, 1200, 700, 300],
         lambda w: w.crossing == 1 and w.fine == 0 and w.samples[0] == w.level),
        ("crossing at the last sample", [300, 320, 340, 1000], lambda w: w.crossing == 3),
        ("fine time 254", [300, 501, 1000, 600], lambda w: w.crossing == 1 and w.fine == 254),
        ("clipped window", [4095, 4095, 4095, 4095], lambda w: w.crossing == 0),
    )
    channel = 0
    for offset in range(4):
        for text, shape, check in shapes:
            b = case.baseline[channel]
            trigger = trigger_for(channel, case.sample + 12, offset)
            plan.window(channel, trigger, flat(b, 8), [min(b + v, 4095) for v in shape],
                        "%s, offset %d" % (text, offset), check)
            channel = (channel + 5) % CHANNELS
            gap(6)
    gap()

    # pileup: spike trains that retrigger every third sample
    for channel, length in ((2, 7), (8, 10), (14, case.max_window), (3, case.max_window)):
        trigger = case.sample + 12
        for spike in spike_train(trigger, length, case.max_window):
            case.add(channel, spike, 200)
        plan.expect(channel, trigger, "pileup to %d samples" % length,
                    lambda w, n=length: w.pileup and w.length == n)
        gap(64)

    # longer windows with a stronger fraction
    case.apb_write(fm.REG_CONFIG, config_word(16, 7))
    gap(40)
    case.apb_read(fm.REG_CONFIG, config_word(16, 7))
    gap(20)
    for first_offset, (first, second) in zip((1, 2, 3, 0), ((4, 12), (1, 13), (2, 6), (3, 15))):
        trigger = trigger_for(first, case.sample + 12, first_offset)
        b1 = case.baseline[first]
        b2 = case.baseline[second]
        pulse = [b1 + 2500 - 150 * k for k in range(16)]
        w1 = plan.window(first, trigger, flat(b1, 8), pulse, "16-sample window, offset %d" % first_offset,
                         lambda w: w.crossing == 0 and w.fine > 0)
        second_trigger = trigger + ((-first_offset) & 3)
        w2 = plan.window(second, second_trigger, flat(b2, 7) + [b2 + 200],
                         [b2 + 400 + 100 * k for k in range(16)], "16-sample window behind it",
                         lambda w: w.offset == 0 and w.crossing > 0)
        pairs.append((w1, w2))
        gap(44)
    for channel in (9, 12):
        b = case.baseline[channel]
        trigger = case.sample + 12
        first_pulse = [b + 1500, b + 1000, b + 500, b + 200] + flat(b, 8)
        plan.window(channel, trigger, flat(b, 8), first_pulse + first_pulse + first_pulse[:8],
                    "retriggered twice, capped at MAX_WINDOW",
                    lambda w: w.pileup and w.length == case.max_window)
        gap(56)
    case.drain()
    plan.verify()

    for w1, w2 in pairs:
        first = w1['found']
        second = w2['found']
        if first is None or second is None:
            continue
        case.expect(second.first_read - first.last_read in (1, 2),
                    "pair is not back to back (%s to %s)" % (first.last_read, second.first_read))
        case.expect(first.last_pre != second.last_pre, "pair shares its last pre-trigger sample")
    return case


# core reset
def quiet(case, traffic, extra=4):
    """Runs samples without new pulses until every window is out."""
    traffic.running = False
    limit = case.sample + 400
    while not case.model.idle or any(case.model.window_open) or case.sample < traffic.last + 48:
        case.strobe()
        if case.sample > limit:
            raise fm.ModelError("%s: no quiet spell" % case.name)
    case.samples(extra)


def case_core_reset():
    case = Case('core_reset', 606, "core reset in mid-traffic, then pulses at samples 0 to 15 after it")
    case.cfg(fm.REG_CONFIG, config_word(20, 3))
    for channel in range(CHANNELS):
        case.cfg(fm.REG_THRESHOLD + 4 * channel, 300)
    rng = case.rng
    case.baseline = [rng.randint(100, 600) for _ in range(CHANNELS)]
    model = case.model
    case.samples(16)

    lost = []
    rounds = (
        # lane 0 triggers at samples 12 to 15, every other channel pulses inside the blanking
        {0: 12, 4: 13, 8: 14, 12: 15, 1: 0, 2: 3, 3: 5, 5: 7, 6: 9, 7: 10, 9: 11, 10: 8,
         11: 6, 13: 4, 14: 2, 15: 1},
        # lanes 1 to 3 at sample 12, so the first word read is the one of sample 1 to 3
        {1: 12, 6: 12, 11: 12, 5: 13, 14: 14, 0: 0, 2: 11, 3: 10, 4: 9, 7: 8, 8: 7, 9: 6,
         10: 5, 12: 4, 13: 3, 15: 2},
    )
    for number, onsets in enumerate(rounds):
        traffic = Traffic(case, gap=(28, 48), amplitude=(500, 3000), decay=(1.5, 4.0))
        case.ready_hook = lambda cycle: int(rng.random() < 0.6)
        traffic.run_cycles(1400 if number == 0 else 900)
        while model.idle:
            traffic.step()
        # hit_ready high before the reset, so that every record listed was taken
        case.ready_hook = None
        case.ready_value = 1
        traffic.run_cycles(24)
        in_flight = len(model.queue) + len(model.fifo) + len(model.pipe) + (model.cur is not None) \
            + (model.nxt is not None) + model.inflight + len(model.output)
        lost.append(in_flight)
        case.expect(in_flight > 0, "reset %d meets an idle block" % (number + 1))
        case.reset(10 if number == 0 else 3)

        # configuration is back at its reset values
        case.idle(12)
        case.apb_read(fm.REG_CONFIG, config_word(case.max_window, 4))
        case.idle(40)
        case.apb_read(fm.REG_THRESHOLD + 4 * 5, fm.DEFAULT_THRESHOLD)
        case.idle(40)
        case.apb_write(fm.REG_CONFIG, config_word(20, 3))
        case.idle(60)

        first_window = len(model.windows)
        for channel, onset in onsets.items():
            if onset >= fm.BLANK_SAMPLES:
                case.put(channel, onset, decay_pulse(2000, 1, 3.0))
            elif channel == 9 and number == 0:
                # a plateau that starts inside the blanking must not trigger later
                case.put(channel, onset, [1500] * 14)
            else:
                case.put(channel, onset, decay_pulse(2500, 1, 2.0))
        case.samples(60)
        found = sorted((w.channel, w.start) for w in model.windows[first_window:])
        planned = sorted((c, onset - fm.PRE_TRIGGER) for c, onset in onsets.items()
                         if onset >= fm.BLANK_SAMPLES)
        case.expect(found == planned, "after reset %d the windows are %s, not %s"
                    % (number + 1, found, planned))
        case.expect(all(w.record is not None for w in model.windows[first_window:]),
                    "a window after reset %d gives no record" % (number + 1))

    traffic = Traffic(case, gap=(28, 48), amplitude=(500, 3000), decay=(1.5, 4.0))
    case.ready_hook = lambda cycle: int(rng.random() < 0.8)
    traffic.run_cycles(900)
    traffic.running = False
    case.samples(40)
    case.drain()

    covered, at_port = reset_sweep(case, range(1, 21), PORT_RECORDS)
    case.drain()
    case.expect(at_port >= len(PORT_RECORDS), "only %d resets fall in the first port cycle of a record" % at_port)
    case.note("windows or records in flight at the resets: %s" % " and ".join(str(n) for n in lost))
    case.note("stages holding a record at the resets of the sweep: %s" % " ".join(covered))
    case.note("resets in the first port cycle of a record, which is lost: %d" % at_port)
    return case


def sample_period_until(case, due):
    """Case.strobe cut short before the first cycle for which due() holds."""
    if due():
        return True
    case.data = case.pack(case.sample)
    case.emit(1, case.data)
    for overlay in case.overlay:
        overlay.pop(case.sample - 64, None)
    case.sample += 1
    for _ in range(3):
        if due():
            return True
        case.emit(0)
    return False


RESET_SWEEP_ONSETS = {0: 12, 5: 13, 10: 14, 15: 15, 3: 17, 6: 18, 9: 20, 12: 23}
# bursts cut in the first port cycle of their first, second, ... record
PORT_RECORDS = (1, 1, 2, 3, 4, 6, 8)


def reset_sweep(case, offsets, port_records=()):
    """Short bursts, each cut by a core reset at its own cycle offset after the
    last read of the burst's first window, so that over the sweep a reset meets
    a record in every extractor stage. Then one burst for each number in
    port_records, cut in the first cycle in which that record of the burst is
    on the port. Such a record is lost without ever being sampled."""
    model = case.model
    occupied = collections.Counter()
    at_port = 0
    for number, offset in enumerate(list(offsets) + [None] * len(port_records)):
        first = len(model.windows)
        base = case.sample
        for channel, onset in RESET_SWEEP_ONSETS.items():
            case.put(channel, base + onset, decay_pulse(2000, 1, 3.0))
        target = [None]
        lost = len(model.lost_at_port)

        def due():
            cycle = len(case.lines)
            if offset is None:
                # the wanted record became the port's head in the previous cycle
                wanted = port_records[number - len(offsets)]
                shown = [w for w in model.records if w.serial >= first]
                return len(shown) == wanted and shown[-1].port_cycle == cycle
            if target[0] is None:
                done = [w for w in model.windows[first:] if w.last_read is not None]
                if not done:
                    return False
                target[0] = done[0].last_read + offset
            return cycle >= target[0]

        limit = case.sample + 200
        while not sample_period_until(case, due):
            if case.sample > limit:
                raise fm.ModelError("%s: burst %d finds no reset point" % (case.name, number))
        for window in model.pipe:
            if not window.discarded:
                occupied["stage %d" % window.stage] += 1
        if model.cur is not None or model.nxt is not None:
            occupied["reads"] += 1
        case.reset(1 + number % 3)
        if offset is None:
            case.expect(len(model.lost_at_port) == lost + 1,
                        "reset %d misses the first port cycle of its record" % (number + 1))
        at_port += len(model.lost_at_port) - lost
    names = ["reads"] + ["stage %d" % stage for stage in range(fm.STAGE_PACK)]
    missing = [name for name in names if not occupied[name]]
    case.expect(not missing, "no reset of the sweep meets a record at %s" % ", ".join(missing))
    return ["%s (%d)" % (name, occupied[name]) for name in names], at_port


# configuration changes, time base and strobe faults
def case_config():
    case = Case('config', 707, "configuration changes in traffic, ts_sync, strobe errors and gaps")
    case.junk = True
    case.cfg(fm.REG_CONFIG, config_word(16, 4))
    rng = case.rng
    thresholds = [rng.randint(200, 400) for _ in range(CHANNELS)]
    for channel, threshold in enumerate(thresholds):
        case.cfg(fm.REG_THRESHOLD + 4 * channel, threshold)
    case.baseline = [rng.randint(100, 900) for _ in range(CHANNELS)]
    # channels 2, 7 and 12 are switched off and on, and stay noise free so
    # that the baseline they settle on does not depend on the APB latency
    for channel in (0, 1, 3, 4, 5, 6):
        case.noise[channel] = 2
    model = case.model
    plan = Plan(case)
    case.samples(16)
    traffic = Traffic(case, gap=(30, 60), amplitude=(500, 3000), decay=(1.5, 4.0))

    def spaced():
        case.samples(12)

    # thresholds, window length and fraction
    traffic.run_cycles(1600)
    quiet(case, traffic)
    case.apb_write(fm.REG_THRESHOLD + 4 * 3, 600)
    spaced()
    case.apb_write(fm.REG_THRESHOLD + 4 * 9, 150)
    spaced()
    case.apb_write(fm.REG_CONFIG, config_word(24, 6))
    spaced()
    case.apb_read(fm.REG_CONFIG, config_word(24, 6))
    spaced()
    case.apb_read(fm.REG_THRESHOLD + 4 * 3, 600)
    spaced()
    traffic.running = True
    traffic.run_cycles(1600)
    quiet(case, traffic)

    # written values out of range are brought into it
    case.apb_write(fm.REG_CONFIG, 0x002)
    spaced()
    case.apb_read(fm.REG_CONFIG, config_word(4, 1))
    spaced()
    traffic.running = True
    traffic.run_cycles(800)
    quiet(case, traffic)
    case.apb_write(fm.REG_CONFIG, 0x73F)
    spaced()
    case.apb_read(fm.REG_CONFIG, config_word(case.max_window, 7))
    spaced()
    traffic.running = True
    traffic.run_cycles(1200)
    quiet(case, traffic)

    # disabled channels ignore their pulses
    toggled = (2, 7, 12)
    mask = 0xFFFF & ~sum(1 << c for c in toggled)
    case.apb_write(fm.REG_ENABLE, mask)
    spaced()
    case.apb_read(fm.REG_ENABLE, mask)
    spaced()
    disabled_from = len(model.windows)
    traffic.running = True
    traffic.run_cycles(800)
    quiet(case, traffic)
    case.expect(not [w for w in model.windows[disabled_from:] if w.channel in toggled],
                "a disabled channel offered a window")

    # enabling starts 12 samples of blanking: a spike inside it is ignored,
    # a pulse after it triggers
    case.apb_write(fm.REG_ENABLE, 0xFFFF)
    spike_sample = case.sample + 8
    for channel in toggled:
        case.add(channel, spike_sample, 3000)
    pulse_sample = case.sample + 30
    for channel in toggled:
        b = case.baseline[channel]
        plan.window(channel, pulse_sample, flat(b, 8), [b + v for v in decay_pulse(2200, 1, 3.0)[:32]],
                    "pulse after the blanking that follows the enable")
    enabled_from = len(model.windows)
    case.samples(70)
    quiet(case, traffic)
    spikes = [w for w in model.windows[enabled_from:] if w.start + fm.PRE_TRIGGER == spike_sample]
    case.expect(not spikes, "the spike inside the blanking triggered")

    # disabling a channel abandons its open window without a record
    channel = 7
    abandoned = case.sample + 4
    case.put(channel, abandoned, decay_pulse(2500, 1, 3.0))
    case.samples(9)
    case.apb_write(fm.REG_ENABLE, 0xFFFF & ~(1 << channel))
    case.samples(40)
    case.apb_write(fm.REG_ENABLE, 0xFFFF)
    case.samples(30)
    quiet(case, traffic)
    case.expect(not [w for w in model.windows if w.channel == channel
                     and w.start == abandoned - fm.PRE_TRIGGER],
                "the window abandoned by the disable was offered")

    # time base: coarse time 0 at the sync sample, with and without a strobe,
    # and a record whose crossing precedes the sync
    sync_sample = case.sample
    case.strobe(ts=(0,))
    b = case.baseline[5]
    plan.window(5, sync_sample + 1, flat(b, 8), [b + 1800] + flat(b + 900, 10) + flat(b, 20),
                "crossing right after a sync with a strobe",
                lambda w: w.crossing == 0 and w.coarse == 0)
    case.samples(60)
    sync_sample = case.sample
    case.strobe(ts=(2,))
    b = case.baseline[10]
    plan.window(10, sync_sample + 2, flat(b, 8), [b + 1800] + flat(b + 900, 10) + flat(b, 20),
                "crossing right after a sync between strobes",
                lambda w: w.crossing == 0 and w.coarse == 0)
    case.samples(60)
    b = case.baseline[13]
    early = case.sample + 4
    plan.window(13, early, flat(b, 8), [b + 1800] + flat(b + 900, 10) + flat(b, 20),
                "crossing three samples ahead of the sync",
                lambda w: w.crossing == 0 and w.coarse == fm.INDEX_MASK - 2)
    case.samples(early + 2 - case.sample)
    case.strobe(ts=(0,))
    case.samples(60)
    # a sync with a rejected strobe, and one held for three cycles
    traffic.running = True
    for _ in range(40):
        traffic.step()
    traffic.step(errors=(1,), ts=(1,))
    for _ in range(40):
        traffic.step()
    traffic.step(ts=(0, 1, 2))
    for _ in range(60):
        traffic.step()
    quiet(case, traffic)

    # strobes closer than four cycles, and the counter cleared in between
    traffic.running = True
    patterns = [(), (), (1,), (2,), (3,), (1, 2, 3), (2, 3), ()]
    for _ in range(120):
        traffic.step(errors=rng.choice(patterns))
    case.samples(12)
    case.apb_read(fm.REG_STROBE_ERRORS)
    spaced()
    case.apb_write(fm.REG_STROBE_ERRORS, 0)
    spaced()
    for _ in range(80):
        traffic.step(errors=rng.choice(patterns))
    for _ in range(20):
        traffic.step(errors=(1, 2, 3))

    # gaps between strobes
    periods = [4, 4, 4, 5, 6, 7, 9, 13]
    for _ in range(300):
        traffic.step(period=rng.choice(periods) if rng.random() > 0.01 else 30)
    quiet(case, traffic)
    case.apb_read(fm.REG_STATUS, 0)
    spaced()
    case.apb_read(fm.REG_IDENT, model.release.ident)
    case.drain()
    plan.verify()
    case.note("%d strobe errors over the case" % model.stats['strobe_errors'])
    return case


# time base under back-pressure
SYNC_KINDS = (
    # name, ts_sync cycles of the sample before the sync sample and of the sync
    # sample itself, offset of the sample that gets coarse time 0
    ("with a strobe", (), (0,), 0),
    ("between strobes", (2,), (), 0),
    ("over five cycles", (2, 3), (0, 1, 2), 1),
)


def case_sync():
    case = Case('sync', 909, "ts_sync while windows wait for a full FIFO in the queue, nxt and cur")
    case.cfg(fm.REG_CONFIG, config_word(8, 4))
    rng = case.rng
    case.baseline = [rng.randint(100, 500) for _ in range(CHANNELS)]
    model = case.model
    plan = Plan(case)
    case.samples(20)

    waits = (60, 120, 170)
    spanning = ((3, 6, 13), (9, 14, 4), (0, 7, 10))
    held = []
    last_pulse = [-100] * CHANNELS
    for (kind, before, at, zero), wait, (sharp, slow, late) in zip(SYNC_KINDS, waits, spanning):
        # Fill the FIFO with a new pulse whenever fewer than ten windows are
        # open or waiting. The queue and nxt then hold windows when it fills,
        # and the queue never reaches 16.
        case.ready_value = 0
        limit = case.sample + 2000
        while not (model.fifo_full and model.cur is not None and model.nxt is not None
                   and len(model.queue) >= 2):
            outstanding = len(model.queue) + (model.nxt is not None) + sum(model.window_open)
            free = [c for c in range(CHANNELS)
                    if case.sample - last_pulse[c] >= 24 and not model.window_open[c]]
            if outstanding < 10 and free:
                channel = min(free, key=lambda c: (last_pulse[c], c))
                last_pulse[channel] = case.sample
                case.put(channel, case.sample, decay_pulse(rng.randint(800, 3000), 1, 1.5))
            case.strobe()
            if model.fifo_full and model.nxt is None:
                raise fm.ModelError("%s: the FIFO fills with nxt empty" % case.name)
            if case.sample > limit:
                raise fm.ModelError("%s: the FIFO does not fill" % case.name)
        case.samples(20)

        # Three windows around the sync sample S: one crossing two samples
        # ahead of it, one triggered there too but crossing after it, and one
        # triggered after it with its pre-trigger samples on both sides.
        sync_sample = case.sample + 16
        base = sync_sample + zero
        b = case.baseline[sharp]
        plan.window(sharp, sync_sample - 2, flat(b, 8), [b + 2200, b + 1400] + flat(b + 700, 6),
                    "crossing ahead of the sync, %s" % kind,
                    lambda w, c=sync_sample - 3 - base: w.crossing == 0 and w.coarse == c & fm.INDEX_MASK)
        b = case.baseline[slow]
        plan.window(slow, sync_sample - 2, flat(b, 8), [b + 600, b + 700, b + 800, b + 2500] + flat(b + 900, 4),
                    "crossing after the sync, %s" % kind,
                    lambda w, c=sync_sample - base: w.crossing == 3 and w.coarse == c & fm.INDEX_MASK)
        b = case.baseline[late]
        plan.window(late, sync_sample + 2, flat(b, 8), [b + 2000] + flat(b + 800, 7),
                    "pre-trigger samples across the sync, %s" % kind,
                    lambda w, c=sync_sample + 1 - base: w.crossing == 0 and w.coarse == c & fm.INDEX_MASK)
        case.samples(sync_sample - 1 - case.sample)
        case.strobe(ts=before)
        waiting = (len(model.queue), model.nxt is not None, model.cur is not None,
                   sorted(w.stage for w in model.pipe))
        case.strobe(ts=at)
        case.expect(model.ts_base == base & fm.INDEX_MASK, "sync %s loads ts_base %d, not %d"
                    % (kind, model.ts_base, base))
        case.expect(model.fifo_full and waiting[0] >= 2 and waiting[1] and waiting[2],
                    "sync %s: FIFO full %s, %d queued, nxt %s, cur %s"
                    % (kind, model.fifo_full, waiting[0], waiting[1], waiting[2]))
        sync_cycle = len(case.lines)

        # hold on, then release and drain
        case.samples(wait)
        case.ready_value = 1
        while not model.idle or any(model.window_open):
            case.strobe()
        case.samples(8)
        after = [w for w in model.windows if w.offer_cycle < sync_cycle and not w.discarded
                 and w.select_cycle >= sync_cycle]
        oldest = max((w.first_read - w.offer_cycle for w in after), default=0)
        held.append("%s: %d queued, nxt and cur busy, extractor stages %s; %d windows selected after it, "
                    "the longest wait from offer to first read %d cycles"
                    % (kind, waiting[0], " ".join(str(s) for s in waiting[3]) or "empty", len(after), oldest))
        case.expect(len(after) >= 8, "only %d windows wait through the sync %s" % (len(after), kind))

    case.drain()
    plan.verify()
    for text in held:
        case.note("sync " + text)
    wrapped = sum(1 for w in model.records if w.coarse > fm.INDEX_MASK - 2048)
    case.note("%d of %d records carry a coarse time just below 2^20" % (wrapped, len(model.records)))
    case.expect(sum(model.drops) == 0 and sum(model.discards) == 0,
                "%d drops and %d discards" % (sum(model.drops), sum(model.discards)))
    return case


# random traffic
def case_random():
    case = Case('random', 808, "random pulses, amplitudes, lengths and baselines, random hit_ready")
    case.junk = True
    rng = case.rng
    length = rng.randint(12, case.max_window)
    fraction = rng.randint(1, 7)
    case.cfg(fm.REG_CONFIG, config_word(length, fraction))
    for channel in range(CHANNELS):
        case.cfg(fm.REG_THRESHOLD + 4 * channel, rng.randint(150, 900))
    case.baseline = [rng.randint(50, 1500) for _ in range(CHANNELS)]
    case.noise = [rng.choice((0, 0, 1, 2, 4, 6)) for _ in range(CHANNELS)]
    rate = [rng.uniform(0.004, 0.03) for _ in range(CHANNELS)]
    case.samples(16)

    segment = {'end': 0, 'duty': 1.0}

    def ready(cycle):
        if cycle >= segment['end']:
            segment['end'] = cycle + rng.randint(50, 600)
            segment['duty'] = rng.choice((1.0, 1.0, 1.0, 0.9, 0.7, 0.5, 0.3, 0.0))
        return int(rng.random() < segment['duty'])

    case.ready_hook = ready
    end = 25000
    while len(case.lines) < end:
        for channel in range(CHANNELS):
            if rng.random() < rate[channel]:
                shape = decay_pulse(rng.randint(100, 4000), rng.randint(1, 4), rng.uniform(0.8, 10.0))
                case.put(channel, case.sample, shape)
                if rng.random() < 0.2:
                    second = decay_pulse(rng.randint(300, 3000), 1, rng.uniform(0.8, 4.0))
                    case.put(channel, case.sample + rng.randint(3, 20), second)
                if rng.random() < 0.05:
                    case.put(channel, case.sample + len(shape), [-rng.randint(20, 300)] * rng.randint(4, 40))
        case.strobe(ts=(2,) if rng.random() < 0.002 else ())
    case.samples(100)
    case.drain()
    model = case.model
    case.note("window_length %d, fraction %d; %d windows, %d drops, %d discards, %d with pileup"
              % (length, fraction, len(model.windows), model.stats['drops'], model.stats['discards'],
                 sum(w.pileup for w in model.windows)))
    return case


# latency sweep, run by hand
def sweep(count, max_window):
    start = time.time()
    worst, histogram = queued_sweep(max_window, 3)
    latency, phase, windows = worst
    print("queued episodes, a %d-sample window and three behind it, every bank and read count "
          "3, 4, 5 or 11, every slot phase: worst latency %d (%.0f s)"
          % (max_window, latency, time.time() - start))
    print("latency histogram: %s" % " ".join("%d:%d" % item for item in sorted(histogram.items())))
    print("worst episode, slot phase %d at the start:" % phase)
    print_windows(windows)
    overall = latency

    rng = random.Random(909)
    for family in (True, False):
        scored = search_episodes(rng, count, max_window, family)
        histogram = collections.Counter(item[0] for item in scored)
        latency, waits, windows = scored[0]
        print("%s episodes through the discriminators: %d kept, worst latency %d (%.0f s)"
              % ("R1" if family else "random", len(scored), latency, time.time() - start))
        print("latency histogram: %s" % " ".join("%d:%d" % item for item in sorted(histogram.items())))
        print("worst episode (channel, trigger, length): %s" % (windows,))
        print_windows(score_episode(windows, max_window)[1])
        overall = max(overall, latency)
    print("worst latency at MAX_WINDOW %d: %d" % (max_window, overall))
    return overall


def print_windows(windows):
    print("  channel bank offset length reads first_read last_read slot_waits port latency")
    for w in sorted(windows, key=lambda w: w.first_read):
        print("  %7d %4d %6d %6d %5d %10d %9d %10d %4d %7d"
              % (w.channel, w.bank, w.offset, w.length, w.reads, w.first_read, w.last_read,
                 w.slot_waits, w.port_cycle, w.latency))


# Windows placed straight into the queue, all waiting before the first one
# starts. The first one sits on bank 0 with MAX_WINDOW samples, and the slot
# phase at the start stands in for its other banks.
FOLLOWER_SHAPES = ((0, 4), (1, 4), (1, 8), (1, 32))


def queued_sweep(max_window, count):
    model = fm.FexModel(max_window)

    def cycle():
        valid = int(not model.sample_strobe and model.slot_phase in (2, 4))
        model.step(valid, 1, 0, 0)

    for _ in range(1200):
        cycle()
    worst = (0, None, None)
    histogram = collections.Counter()
    followers = [(bank, shape) for bank in range(4) for shape in FOLLOWER_SHAPES]
    for first_offset in (0, 1):
        for phase in range(4):
            for sequence in itertools.product(followers, repeat=count):
                while not model.idle:
                    cycle()
                while model.slot_phase != phase:
                    cycle()
                episode = ((0, (first_offset, max_window)),) + sequence
                windows = []
                for lane, (bank, (offset, length)) in enumerate(episode):
                    channel = bank * 4 + lane % 4
                    start = (model.sample_index - 80) & fm.INDEX_MASK
                    while (start - (channel & 3)) & 3 != offset:
                        start -= 1
                    window = fm.Window(len(model.windows), channel, start, length, False, model.cycle)
                    model.windows.append(window)
                    model.queue.append(window)
                    windows.append(window)
                while not model.idle:
                    cycle()
                latency = max(w.latency for w in windows)
                histogram[latency] += 1
                if latency > worst[0]:
                    worst = (latency, phase, windows)
    return worst, histogram


# counters
PULSE_SPACING = 8
HOLDS = 3
# samples that a hold lasts after the FIFO has filled
HOLD_AFTER_FULL = 300
DROP_OFFSETS = (0, -1, 1, 0, -2, 2, 0, -1, 1, 0, 0, -1, 1, 0, 2, -2)
DISCARD_OFFSETS = (0, -1, 1)


def pulse_grid(case, first, last):
    """One sample of 2000 on channel c at every sample s with
    s mod PULSE_SPACING == c mod PULSE_SPACING, from first to last."""
    for channel in range(CHANNELS):
        for sample in range(first, last + 1):
            if sample % PULSE_SPACING == channel % PULSE_SPACING:
                case.add(channel, sample, 2000)


def build_counters(plan, reads):
    """The counters case, with the exact clears of DROPS and DISCARDS in plan
    ({cycle line: [address]}) and the register read after each hold in reads.
    The strobe-error part places its own clears."""
    case = Case('counters', 909, "counter clears in the cycle of an increment, STROBE_ERRORS to saturation")
    case.cfg(fm.REG_CONFIG, config_word(4, 4))
    for channel in range(CHANNELS):
        case.cfg(fm.REG_THRESHOLD + 4 * channel, 100)
    case.baseline = [0] * CHANNELS
    case.exact_plan = {cycle: list(addrs) for cycle, addrs in plan.items()}
    case.compress = True
    model = case.model
    case.samples(16)

    # Pulses on every channel with hit_ready low: the FIFO fills, the queue
    # fills and drops, and after each hold its windows are discarded.
    holds = []
    for number in range(HOLDS):
        first = case.sample + 4
        case.ready_value = 0
        start = len(case.lines)
        full = None
        while full is None or case.sample < full + HOLD_AFTER_FULL:
            if case.sample >= first:
                pulse_grid(case, case.sample, case.sample)
            case.strobe()
            if full is None and model.fifo_full:
                full = case.sample
        pulse_grid(case, case.sample, case.sample)
        release = len(case.lines)
        case.ready_value = 1
        case.samples(110)
        case.apb_read(reads[number])
        case.samples(10)
        holds.append((start, release, len(case.lines)))
    case.samples(PULSE_SPACING + 8)
    case.drain()

    # STROBE_ERRORS: an exact clear swept over one isolated increment and
    # over a run of three, each followed by a read of the counter
    case.idle(40)
    sweeps = (((1,), range(-3, 4)), ((1, 2, 3), range(-1, 5)))
    for errors, offsets in sweeps:
        for offset in offsets:
            case.strobe(errors=(1, 2))
            case.idle(40)
            case.apb_exact(fm.REG_STROBE_ERRORS, 0)
            # the strobe at line s counts its first error in cycle s + 2
            case.idle(fm.APB_EXACT_DELAY - 2 - offset)
            case.strobe(errors=errors)
            case.idle(40)
            case.apb_read(fm.REG_STROBE_ERRORS)
            case.idle(32)

    # smp_valid in every cycle rejects three strobes in four, so the counter
    # stops at 0xFFFF after about 87,400 cycles. It is read while it stays
    # there, and then cleared in a cycle in which it increments.
    case.idle(40)
    before = len(case.lines)
    while model.strobe_errors < fm.COUNTER_MAX:
        case.emit(1, 0)
    saturated = len(case.lines)
    for _ in range(20):
        case.emit(1, 0)
    case.apb_read(fm.REG_STROBE_ERRORS, fm.COUNTER_MAX)
    for _ in range(44):
        case.emit(1, 0)
    while (len(case.lines) + fm.APB_EXACT_DELAY) % 4 not in train_increment_phases(model, before):
        case.emit(1, 0)
    case.apb_exact(fm.REG_STROBE_ERRORS, 0)
    for _ in range(60):
        case.emit(1, 0)
    case.idle(40)
    case.apb_read(fm.REG_STROBE_ERRORS)
    case.idle(40)
    case.drain()
    case.note("STROBE_ERRORS reaches 0xFFFF in cycle %d, %d cycles into the train"
              % (saturated, saturated - before))
    return case, holds


def train_increment_phases(model, since):
    """Cycle phases, modulo 4, in which STROBE_ERRORS increments during a
    train of smp_valid."""
    cycles = [cycle for cycle, kind, _, _ in model.counter_log[-12:]
              if kind == 'strobe_errors' and cycle > since]
    return {cycle % 4 for cycle in cycles}


def counter_targets(case, holds):
    """Exact clears for the second build: DROPS of every channel during the
    first hold, and DISCARDS of a new channel in the burst after each hold, at
    the given offsets from an increment of that counter. Each DISCARDS
    register cleared is read after its burst."""
    log = case.model.counter_log
    plan = {}
    last = None

    def place(cycle, addr):
        nonlocal last
        line = cycle - fm.APB_EXACT_DELAY
        if last is not None and line - last < APB_SPACING + 4:
            return False
        plan[line] = [addr]
        last = line
        return True

    start, release, _ = holds[0]
    used = []
    for cycle, kind, channel, _ in log:
        if kind != 'drops' or channel in used or not start < cycle < release - 60:
            continue
        if place(cycle + DROP_OFFSETS[len(used)], fm.REG_DROPS + 4 * channel):
            used.append(channel)
        if len(used) == CHANNELS:
            break
    case.expect(len(used) == CHANNELS, "the first hold drops on %d channels only" % len(used))

    reads = []
    cleared = []
    for number, (_, release, end) in enumerate(holds):
        burst = [(cycle, channel) for cycle, kind, channel, _ in log
                 if kind == 'discards' and release < cycle < end]
        case.expect(len(burst) >= 8, "hold %d ends with %d discards" % (number + 1, len(burst)))
        fresh = [(cycle, channel) for cycle, channel in burst[4:] if channel not in cleared]
        if fresh and place(fresh[0][0] + DISCARD_OFFSETS[number], fm.REG_DISCARDS + 4 * fresh[0][1]):
            cleared.append(fresh[0][1])
        reads.append(fm.REG_DISCARDS + 4 * (cleared[-1] if cleared else 0))
    case.expect(len(cleared) == len(holds), "DISCARDS cleared on %d channels only" % len(cleared))
    return plan, reads


def case_counters():
    first, holds = build_counters({}, [fm.REG_DISCARDS] * HOLDS)
    plan, reads = counter_targets(first, holds)
    case, _ = build_counters(plan, reads)
    case.misses += first.misses
    events = [entry[:3] for entry in first.model.counter_log if entry[1] != 'strobe_errors']
    again = [entry[:3] for entry in case.model.counter_log if entry[1] != 'strobe_errors']
    case.expect(events == again, "the clears moved the drops or discards")
    for kind, word in (('DROPS', fm.REG_DROPS), ('DISCARDS', fm.REG_DISCARDS),
                       ('STROBE_ERRORS', fm.REG_STROBE_ERRORS)):
        mine = [meets for _, addr, meets in case.exact_meets
                if (addr & 0xC0 if word != fm.REG_STROBE_ERRORS else addr) == word]
        case.expect(any(mine), "no clear of %s meets an increment" % kind)
        case.note("exact clears of %s: %d, in the cycle of an increment: %d" % (kind, len(mine), sum(mine)))
    return case


# saturation
# Channel 0 triggers at samples 0 and 5 of every 12, the closest spacing at
# which each pulse opens a window of its own with window_length 4. hit_ready
# pulses for SATURATION_READY_WIDTH cycles every SATURATION_READY_PERIOD, a
# multiple of the 48-cycle pulse pattern, so one period is the loop body.
# Channel 0 then gets one discard per 86 cycles.
SATURATION_SPACING = 12
SATURATION_TRIGGERS = (0, 5)
SATURATION_READY_PERIOD = 624
SATURATION_READY_WIDTH = 2
SATURATION_READY_PHASE = 2
# prelude samples with pulses after the FIFO has filled
SATURATION_AFTER_FULL = 141
SATURATION_PASSES_AFTER = 2


def saturation_body():
    body = []
    for sample in range(SATURATION_READY_PERIOD // 4):
        data = 2000 if sample % SATURATION_SPACING in SATURATION_TRIGGERS else 0
        for k in range(4):
            cycle = 4 * sample + k
            ready = int((cycle - SATURATION_READY_PHASE) % SATURATION_READY_PERIOD < SATURATION_READY_WIDTH)
            body.append((int(k == 0), ready, 0, data))
    return body


def counter_offsets(model, kind, since):
    """Offsets from since of the increments of kind on channel 0."""
    return sorted({cycle - since for cycle, what, channel, _ in model.counter_log
                   if what == kind and channel == 0 and cycle >= since})


def future_offsets(model, lines, kind):
    """Offsets into lines of the increments of kind on channel 0, from a copy
    of the model. The logs of the past are left out of the copy."""
    logs = ('windows', 'records', 'drop_log', 'counter_log', 'lost_at_port')
    kept = {name: getattr(model, name) for name in logs}
    for name in logs:
        setattr(model, name, [])
    try:
        twin = copy.deepcopy(model)
    finally:
        for name, value in kept.items():
            setattr(model, name, value)
    start = twin.cycle
    for line in lines:
        twin.step(*line)
    return counter_offsets(twin, kind, start)


def quiet_read(offset, clear, moves):
    """Whether a read at offset follows an increment after the clear and
    meets none over the APB delay range."""
    return (any(clear + fm.APB_EXACT_DELAY < move < offset for move in moves)
            and not any(offset + min(APB_DELAYS) - 4 <= move <= offset + max(APB_DELAYS) + 4
                        for move in moves))


def clear_plan(moves, span):
    """The clear in the cycle of an increment and the first quiet cycle for
    the read after it."""
    clear = next((move - fm.APB_EXACT_DELAY for move in moves
                  if move - fm.APB_EXACT_DELAY >= APB_SPACING), APB_SPACING)
    later = [offset for offset in range(clear + APB_SPACING, span - 2 * max(APB_DELAYS))
             if quiet_read(offset, clear, moves)]
    return clear, later[:1]


def saturate(case, body, kind, addr):
    """Loops until the counter of kind on channel 0 stops at 0xFFFF and a
    few passes more, then reads it, clears it and reads it again within two
    more passes. The clear lands in a cycle of an increment, and the second
    read where no increment falls within the APB delay range around it."""
    model = case.model
    counters = model.drops if kind == 'drops' else model.discards
    state = {'full': None, 'after': 0}

    def until(model):
        if state['full'] is None and counters[0] == fm.COUNTER_MAX:
            state['full'] = model.cycle
        elif state['full'] is not None:
            state['after'] += 1
        return state['after'] > SATURATION_PASSES_AFTER

    passes = case.repeat(body, until)
    case.sample += passes * len(body) // 4
    full = min(cycle for cycle, what, channel, value in model.counter_log
               if what == kind and channel == 0 and value == fm.COUNTER_MAX)

    # The last pass shows where the counter moves in the next two. The
    # pattern does not always repeat, so a copy of the model runs the two
    # passes, and the plan is made from its moves where the guess misses.
    start = len(case.lines)
    length = len(body)
    moves = counter_offsets(model, kind, start - length)
    moves += [move + length for move in moves]
    span = 2 * length
    first_read = 0
    clear, later = clear_plan(moves, span)
    actual = future_offsets(model, body + body, kind)
    if clear + fm.APB_EXACT_DELAY not in actual or not later or not quiet_read(later[0], clear, actual):
        clear, later = clear_plan(actual, span)
    case.expect(bool(later), "no quiet cycle for the read after the %s clear" % kind)
    actions = {first_read: lambda: case.apb_read(addr, fm.COUNTER_MAX),
               clear: lambda: case.apb_exact(addr, 0)}
    if later:
        actions[later[0]] = lambda: case.apb_read(addr)
    for offset, line in enumerate(body + body):
        if offset in actions:
            actions[offset]()
        case.ready_value = line[1]
        case.emit(line[0], line[3])
    case.sample += span // 4
    case.expect(case.exact_meets[-1][2], "the %s clear meets no increment" % kind)

    stay = sum(1 for cycle, what, channel, value in model.counter_log
               if what == kind and channel == 0 and full < cycle < start + first_read + fm.APB_DELAY)
    case.expect(stay > 0, "%s of channel 0 meets no event at 0xFFFF" % kind)
    restart = [value for cycle, what, channel, value in model.counter_log
               if what == kind and channel == 0 and start + clear + fm.APB_EXACT_DELAY <= cycle
               and (not later or cycle < start + later[0] + fm.APB_DELAY)]
    case.expect(0 < len(restart) < 100, "%d %s between the clear and the read" % (len(restart), kind))
    case.note("%s of channel 0 reaches 0xFFFF in cycle %d, after %d passes of the loop, and counts %d "
              "more events before it is read; %d count from the clear to the next read"
              % (kind.upper(), full, passes, stay, len(restart)))


def case_saturation():
    case = Case('saturation', 1111, "DROPS and DISCARDS of channel 0 to 0xFFFF, staying there and cleared")
    case.cfg(fm.REG_CONFIG, config_word(4, 4))
    for channel in range(CHANNELS):
        case.cfg(fm.REG_THRESHOLD + 4 * channel, 100)
    case.baseline = [0] * CHANNELS
    case.compress = True
    case.read_delays = range(min(APB_DELAYS), max(APB_DELAYS) + 1)
    model = case.model
    case.samples(16)

    # every channel fills the FIFO and the queue and drops
    first = case.sample + 4
    case.ready_value = 0
    full = None
    while full is None or case.sample < full + SATURATION_AFTER_FULL:
        if case.sample >= first:
            pulse_grid(case, case.sample, case.sample)
        case.strobe()
        if full is None and model.fifo_full:
            full = case.sample
    case.samples(7)
    while case.sample % SATURATION_SPACING:
        case.strobe()
    case.expect(model.fifo_full, "the FIFO is not full at the first loop")

    body = saturation_body()
    saturate(case, body, 'drops', fm.REG_DROPS)
    saturate(case, body, 'discards', fm.REG_DISCARDS)

    case.ready_value = 1
    case.samples(SATURATION_SPACING)
    case.drain()
    others = [c for c in range(1, CHANNELS) if model.drops[c] and model.discards[c]]
    case.note("channels other than 0 with drops and discards: %d" % len(others))
    return case


CASES = (
    ('workload', case_workload),
    ('latency', case_latency),
    ('backpressure', case_backpressure),
    ('duty', case_duty),
    ('cross0', case_cross0),
    ('core_reset', case_core_reset),
    ('config', case_config),
    ('random', case_random),
    ('sync', case_sync),
    ('counters', case_counters),
    ('saturation', case_saturation),
)


def write_file(path, text):
    temporary = path + '.tmp'
    with open(temporary, 'w') as handle:
        handle.write(text)
    os.replace(temporary, path)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', help='directory for the case files (default tests/cases, for '
                        'release 4.0 tests/cases40)')
    parser.add_argument('--only', nargs='+', metavar='NAME', help='build only these cases')
    parser.add_argument('--sweep', nargs='?', type=int, const=10000, metavar='EPISODES',
                        help='search episodes for the worst latency instead of writing cases')
    parser.add_argument('--max-window', type=int, default=fm.MAX_WINDOW)
    parser.add_argument('--release', choices=sorted(fm.RELEASES), default=fm.DEFAULT_RELEASE,
                        help='release whose model gives the expected results')
    args = parser.parse_args(argv)
    global RELEASE
    RELEASE = args.release
    if not args.out:
        args.out = 'tests/cases' if RELEASE == fm.DEFAULT_RELEASE else 'tests/cases' + RELEASE.replace('.', '')

    if args.sweep:
        latency = sweep(args.sweep, args.max_window)
        return 0 if latency <= LATENCY_LIMIT else 1

    names = [name for name, _ in CASES]
    for name in args.only or ():
        if name not in names:
            parser.error("no case named %s" % name)
    os.makedirs(args.out, exist_ok=True)
    misses = []
    print("%-13s %7s %7s %7s %6s %8s %7s  %s"
          % ("case", "cycles", "records", "latency", "drops", "discards", "strobe", "figure"))
    for name, builder in CASES:
        if args.only and name not in args.only:
            continue
        built = builder()
        case, extra = built if isinstance(built, tuple) else (built, None)
        text = case.stim_text()
        result = run_and_check(case, text)
        if name == 'workload':
            workload_figure(case, result, extra)
        if all(line[1] for line in case.lines):
            case.expect(result.max_latency <= LATENCY_LIMIT,
                        "latency %d above %d" % (result.max_latency, LATENCY_LIMIT))
        if name == 'latency':
            case.expect(result.max_latency == extra, "latency %d, the episodes gave %d"
                        % (result.max_latency, extra))
        write_file(os.path.join(args.out, name + '.stim'), text)
        expected = fm.format_expected(name, result, case.figure, case.notes).replace(
            "model/gen_cases.py for", generator_name() + " for", 1)
        if case.figure:
            # the testbench measures the figure between these two records
            fig = "fig %s %.3f" % case.figure
            expected = expected.replace(fig + "\n", fig + " %d %d\n" % case.figure_records)
        write_file(os.path.join(args.out, name + '.exp'), expected)
        figure = "%s %.3f" % case.figure if case.figure else ""
        print("%-13s %7d %7d %7d %6d %8d %7d  %s"
              % (name, len(case.lines), len(result.records), result.max_latency,
                 sum(result.drops), sum(result.discards), result.strobe_errors, figure))
        misses += case.misses
    for miss in misses:
        print("MISS " + miss)
    return 1 if misses else 0


if __name__ == '__main__':
    sys.exit(main())
