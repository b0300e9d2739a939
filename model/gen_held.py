#!/usr/bin/env python3
"""Writes the held-records case (tests/held40, tests/held31) from the reference model."""

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fex_model as fm  # noqa: E402
import gen_cases as gc  # noqa: E402

# Window n is on channel n mod 16 and triggers at sample
# FIRST_TRIGGER + floor(n * TRAIN_PERIOD / 16), so triggers come 3 or 4
# samples apart. A period of 57 samples per 16 windows (one window in 14.25
# cycles) is the shortest at which no window is lost with hit_ready high;
# at 56 the queue overflows.
FIRST_TRIGGER = 24
TRAIN_PERIOD = 57
STEPS = (TRAIN_PERIOD // 16, TRAIN_PERIOD // 16 + 1)
# hit_ready stays low this many cycles after the first window is lost, so
# every window waiting then has turned stale when it rises
HOLD_AFTER_LOSS = 1200
# samples of train after the FIFO has drained
TRAIN_AFTER_DRAIN = 200
# the timing of the case comes from the release with the deepest FIFO
TIMING_RELEASE = '4.0'
TITLE = "held records: maximum hit rate, hit_ready low until windows are lost, then drained"


def trigger(window):
    return FIRST_TRIGGER + window * TRAIN_PERIOD // 16


def window_of(record):
    """Window number of a record, from its channel and coarse time."""
    channel = record >> 60
    coarse = (record >> 40) & fm.INDEX_MASK
    for number in range(max(0, (coarse + 1 - FIRST_TRIGGER) * 16 // TRAIN_PERIOD - 2),
                        (coarse + 1 - FIRST_TRIGGER) * 16 // TRAIN_PERIOD + 3):
        if trigger(number) - 1 == coarse and number % 16 == channel:
            return number
    return None


def follows(previous, record):
    """The bench's rule: the next window's record has the next channel and a
    coarse time 3 or 4 samples later."""
    channel_step = ((record >> 60) - (previous >> 60)) % 16
    coarse_step = (((record >> 40) - (previous >> 40)) & fm.INDEX_MASK)
    return channel_step == 1 and coarse_step in STEPS


def build(release, hold_end=None, windows=None, reads=None):
    """One build of the case. Without hold_end and windows the build finds
    them: hit_ready rises HOLD_AFTER_LOSS cycles after the first loss, and the
    train runs TRAIN_AFTER_DRAIN samples past the drained FIFO. reads maps a
    cycle line to the (address, mask) of the APB reads started there."""
    case = gc.Case('backpressure', 505, TITLE, release=release)
    case.cfg(fm.REG_CONFIG, gc.config_word(32, 4))
    rng = case.rng
    case.baseline = [rng.randint(150, 400) for _ in range(gc.CHANNELS)]
    model = case.model
    reads = reads or {}
    finding = hold_end is None
    case.ready_value = 0
    loss = None
    drained = None
    number = 0
    while windows is None or number < windows or case.sample <= trigger(windows - 1) + 48:
        line = len(case.lines)
        for addr, mask in reads.get(line, ()):
            case.apb_read(addr, None, mask)
        if finding:
            if loss is None and (model.stats['drops'] or model.stats['discards']):
                loss = line
            if hold_end is None and loss is not None and line >= loss + HOLD_AFTER_LOSS:
                hold_end = line
            if drained is None and hold_end is not None and line > hold_end + 100 \
                    and model.fifo_count == 0 and not model.inflight:
                drained = case.sample
            if windows is None and drained is not None and case.sample >= drained + TRAIN_AFTER_DRAIN:
                windows = number
        if hold_end is not None and line >= hold_end:
            case.ready_value = 1
        if windows is None or number < windows:
            if trigger(number) == case.sample:
                amplitude = rng.randint(1200, 3000)
                shape = gc.decay_pulse(amplitude, rise=1, decay=5.0)
                shape[0] = int(amplitude * 0.7)
                case.put(number % gc.CHANNELS, case.sample, shape)
                number += 1
        case.strobe()
    case.drain()
    return case, hold_end, windows


def status_history(case, release):
    """STATUS in every cycle line of the case, as a read performed there sees it."""
    model = fm.FexModel(release=release)
    for addr, data in case.config:
        model.apb_write(addr, data)
    history = []
    for line in case.lines:
        history.append(model.apb_read(fm.REG_STATUS)[0])
        model.step(*line)
    return history


def stable_mask(history, line):
    """STATUS bits that hold over the APB delay range of a read started at line."""
    first = history[line + min(gc.APB_DELAYS)]
    moving = 0
    for value in history[line + min(gc.APB_DELAYS):line + max(gc.APB_DELAYS) + 1]:
        moving |= value ^ first
    return 0xFFFFFFFF & ~moving


def partly_full_line(history, release, start, end):
    """A strobe line near half depth where the most STATUS bits hold."""
    depth = fm.RELEASES[release].fifo_depth
    low, width = fm.RELEASES[release].fifo_field
    best = None
    for line in range(start - start % 4, end, 4):
        count = (history[line + fm.APB_DELAY] >> low) & ((1 << width) - 1)
        if abs(count - depth // 2) > depth // 16:
            continue
        bits = bin(stable_mask(history, line)).count('1')
        key = (-bits, abs(count - depth // 2))
        if best is None or key < best[0]:
            best = (key, line)
    return best[1] if best else None


def fifo_state(status, release):
    low, width = fm.RELEASES[release].fifo_field
    count = (status >> low) & ((1 << width) - 1)
    if count == 0:
        return "empty"
    return "full" if count == fm.RELEASES[release].fifo_depth else "partly full"


def held_figures(case, result, loss):
    """Records taken from the extractor before the first loss, and the run
    of records at the port that the bench's rule finds without a gap."""
    model = result.model
    taken = sum(1 for window in model.windows
                if window.pack_cycle is not None and window.pack_cycle < loss)
    records = [window.record for window in result.records]
    numbers = [window_of(record) for record in records]
    case.expect(None not in numbers, "a record belongs to no window of the train")
    case.expect(all(b > a for a, b in zip(numbers, numbers[1:])), "records leave out of window order")
    case.expect(numbers[:1] == [0], "the first record is not window 0")
    for previous, record, a, b in zip(records, records[1:], numbers, numbers[1:]):
        case.expect(follows(previous, record) == (b == a + 1),
                    "the rule misjudges windows %s and %s" % (a, b))
    run = next((k + 1 for k, (a, b) in enumerate(zip(numbers, numbers[1:])) if b != a + 1), len(numbers))
    following = numbers[run] if run < len(numbers) else None
    return taken, run, following


def first_loss(model):
    cycles = [cycle for cycle, _, _, _, _ in model.drop_log]
    cycles += [window.last_read for window in model.windows if window.discarded]
    return min(cycles) if cycles else None


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--release', choices=sorted(fm.RELEASES), default=TIMING_RELEASE)
    parser.add_argument('--out', help='directory for the case files (default tests/heldNN)')
    args = parser.parse_args(argv)
    release = args.release
    out = args.out or os.path.join('tests', 'held' + release.replace('.', ''))
    generator = "model/gen_held.py --release %s" % release

    # timing from the deepest FIFO, and the train with hit_ready high throughout
    timing, hold_end, windows = build(TIMING_RELEASE)
    misses = list(timing.misses)
    free, _, _ = build(TIMING_RELEASE, 0, windows)
    lost = sum(free.model.drops) + sum(free.model.discards)
    if lost or len(free.model.records) != windows:
        misses.append("%d of %d windows lost with hit_ready high" % (lost, windows))

    # STATUS and IDENT at empty, partly full and full
    history = {name: status_history(timing, name) for name in {release, TIMING_RELEASE}}
    loss_line = first_loss(timing.model)
    middle = partly_full_line(history[TIMING_RELEASE], TIMING_RELEASE, 400, loss_line)
    if middle is None:
        print("MISS no line for the read of a partly full FIFO")
        return 1
    full = loss_line + 100
    full += -full % 4
    plan = [(0, fm.REG_IDENT), (40, fm.REG_STATUS), (middle, fm.REG_STATUS), (full, fm.REG_STATUS),
            (full + 40, fm.REG_IDENT)]
    reads = {}
    for line, addr in plan:
        mask = stable_mask(history[release], line) if addr == fm.REG_STATUS else 0xFFFFFFFF
        reads.setdefault(line, []).append((addr, mask))

    case, _, _ = build(release, hold_end, windows, reads)
    case.generator = generator
    case.misses += misses
    case.expect(case.lines == timing.lines, "the stimulus differs from the timing build")
    text = case.stim_text()
    result = gc.run_and_check(case, text)
    loss = first_loss(result.model)
    taken, run, following = held_figures(case, result, loss)
    for line, addr in plan:
        if addr == fm.REG_STATUS:
            mask = reads[line][0][1]
            value = history[release][line + fm.APB_DELAY]
            case.note("STATUS with the FIFO %s: the read of line %d gives 0x%08x under mask 0x%08x"
                      % (fifo_state(value, release), line, value & mask, mask))
    case.note("window n is on channel n mod 16 and triggers at sample %d + floor(%d n / 16), "
              "so its record has coarse time %d + floor(%d n / 16)"
              % (FIRST_TRIGGER, TRAIN_PERIOD, FIRST_TRIGGER - 1, TRAIN_PERIOD))
    case.note("%d windows, hit_ready low in cycles 0 to %d and high from then on" % (windows, hold_end - 1))
    case.note("first window lost in cycle %d; records taken from the extractor before it: %d"
              % (loss, taken))
    case.note("held_records %d: windows 0 to %d reach the port without a gap, the next record is window %s"
              % (run, run - 1, following))
    case.expect(run >= fm.RELEASES[release].fifo_depth,
                "held_records %d below the FIFO depth" % run)

    os.makedirs(out, exist_ok=True)
    gc.write_file(os.path.join(out, 'backpressure.stim'), text)
    expected = fm.format_expected('backpressure', result, None, case.notes).replace(
        "model/gen_cases.py for", generator + " for", 1)
    gc.write_file(os.path.join(out, 'backpressure.exp'), expected)
    print("held records, release %s: %d cycles, %d windows, %d records, %d drops, %d discards; "
          "%d taken before the first loss, held_records %d"
          % (release, len(case.lines), windows, len(result.records), sum(result.drops),
             sum(result.discards), taken, run))
    for miss in case.misses:
        print("MISS " + miss)
    return 1 if case.misses else 0


if __name__ == '__main__':
    sys.exit(main())
