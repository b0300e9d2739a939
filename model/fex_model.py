#!/usr/bin/env python3
"""Cycle-accurate reference model of lodos_fex."""

import argparse
import collections
import sys

CHANNELS = 16
BANKS = 4
MAX_WINDOW = 36
INDEX_BITS = 20
INDEX_MASK = (1 << INDEX_BITS) - 1
INDEX_HALF = 1 << (INDEX_BITS - 1)
SAMPLE_MASK = 0xFFF
RING_LIMIT = 258
QUEUE_DEPTH = 16
OUTPUT_STAGE_DEPTH = 2
BLANK_SAMPLES = 12
PRE_TRIGGER = 8
COUNTER_MAX = 0xFFFF
RESET_SYNC_CYCLES = 2
APB_DELAY = 16
# an apbx write is performed exactly this many cycles after its line
APB_EXACT_DELAY = 16

# extractor stages, in advancing cycles after the read issue
STAGE_THRESHOLD = 4
STAGE_SELECT = 6
STAGE_PACK = 10

# register map
REG_IDENT = 0x00
REG_CONFIG = 0x04
REG_ENABLE = 0x08
REG_STATUS = 0x0C
REG_STROBE_ERRORS = 0x10
REG_THRESHOLD = 0x40
REG_DROPS = 0x80
REG_DISCARDS = 0xC0
DEFAULT_THRESHOLD = 256
DEFAULT_FRACTION = 4
DEFAULT_ENABLE = 0xFFFF


class ModelError(Exception):
    pass


class Release:
    """What sets one release's output FIFO and register map apart."""

    def __init__(self, fifo_depth, read_latency, ident, fifo_field, stage_field):
        self.fifo_depth = fifo_depth
        self.read_latency = read_latency
        self.ident = ident
        # STATUS fields as (lowest bit, width)
        self.fifo_field = fifo_field
        self.stage_field = stage_field

    def status(self, queue, fifo, stage):
        fifo_low, fifo_width = self.fifo_field
        stage_low, stage_width = self.stage_field
        if fifo >> fifo_width or stage >> stage_width:
            raise ModelError("STATUS field overflow: FIFO %d, stage %d" % (fifo, stage))
        return queue | (fifo << fifo_low) | (stage << stage_low)


RELEASES = {
    '3.1': Release(256, 1, 0x4C465801, (16, 9), (26, 2)),
    '4.0': Release(1024, 2, 0x4C465802, (16, 11), (28, 2)),
}
DEFAULT_RELEASE = '3.1'


def signed_index(value):
    value &= INDEX_MASK
    return value - (1 << INDEX_BITS) if value & INDEX_HALF else value


def read_count(offset, length):
    return ((offset + PRE_TRIGGER + length - 1) >> 2) + 1


def window_values(words, offset, length, fraction):
    """Baseline B, peak, level T, charge, p7 and the window samples s[k]."""
    samples = []
    for word in words:
        samples.append(word & SAMPLE_MASK)
        samples.append((word >> 12) & SAMPLE_MASK)
        samples.append((word >> 24) & SAMPLE_MASK)
        samples.append((word >> 36) & SAMPLE_MASK)
    span = samples[offset:offset + PRE_TRIGGER + length]
    if len(span) != PRE_TRIGGER + length:
        raise ModelError("window shorter than its reads")
    pre = span[:PRE_TRIGGER]
    window = span[PRE_TRIGGER:]
    baseline = sum(pre) >> 3
    peak = max(window) - baseline
    level = baseline + ((fraction * peak) >> 3)
    charge = sum(window) - length * baseline
    return baseline, peak, level, charge, pre[-1], window


def crossing(window, level, last_pre):
    """Crossing index, fine time and whether a crossing exists."""
    for k, value in enumerate(window):
        if value > level:
            before = last_pre if k == 0 else window[k - 1]
            if before <= level:
                fine = ((level - before) * 256) // (value - before)
            else:
                fine = 0
            return k, fine, True
    return 0, 0, False


def pack_record(channel, coarse, fine, charge, pileup, baseline):
    if not 0 <= fine <= 255:
        raise ModelError("fine time out of range: %d" % fine)
    if not -(1 << 18) <= charge < (1 << 18):
        raise ModelError("charge out of range: %d" % charge)
    return ((channel << 60) | (coarse << 40) | (fine << 32)
            | ((charge & 0x7FFFF) << 13) | (int(pileup) << 12) | baseline)


class Window:
    __slots__ = (
        'serial', 'channel', 'start', 'length', 'pileup', 'offer_cycle',
        'bank', 'lane', 'offset', 'word', 'sample', 'reads', 'left', 'words',
        'first_read', 'last_read', 'slot_waits', 'stage', 'discarded',
        'baseline', 'peak', 'level', 'charge', 'last_pre',
        'samples', 'crossing', 'has_crossing', 'fine', 'coarse', 'record',
        'port_cycle', 'pop_cycle', 'threshold_cycle', 'select_cycle',
        'pack_cycle', 'strobes')

    def __init__(self, serial, channel, start, length, pileup, offer_cycle):
        self.serial = serial
        self.channel = channel
        self.start = start
        self.length = length
        self.pileup = pileup
        self.offer_cycle = offer_cycle
        self.bank = channel >> 2
        self.lane = channel & 3
        self.offset = (start - self.lane) & 3
        self.sample = (start - self.offset) & INDEX_MASK
        self.word = (((self.sample - self.lane) & INDEX_MASK) >> 2) & 63
        self.reads = read_count(self.offset, length)
        self.left = self.reads
        self.words = []
        self.first_read = None
        self.last_read = None
        self.slot_waits = 0
        self.stage = 0
        self.discarded = False
        self.record = None
        self.pack_cycle = None
        self.port_cycle = None
        self.pop_cycle = None

    @property
    def latency(self):
        if self.port_cycle is None or self.first_read is None:
            return None
        return self.port_cycle - self.first_read


class FexModel:
    def __init__(self, max_window=MAX_WINDOW, release=DEFAULT_RELEASE):
        self.max_window = max_window
        self.release = RELEASES[release]
        self.cycle = 0
        self.epoch = 0
        self.banks = [[None] * 256 for _ in range(BANKS)]
        self.windows = []
        self.records = []
        self.stats = collections.Counter()
        self.max_allowed_age = None
        self.min_refused_age = None
        self.drop_log = []
        self.counter_log = []
        self.lost_at_port = []
        self.trace = None
        # The SRAM's output register and its last read are not reset, so the
        # port checks hold across a core reset.
        self.sram_out = None
        self.sram_read_cycle = None
        self.sram_last_read = None
        self.sram_last_write = None
        self._reset_core()
        self.reset_left = 0
        self.quiet_until = -1

    # reset values
    def _reset_core(self):
        self.sample_strobe = False
        self.sample_data = 0
        self.sample_index = INDEX_MASK
        self.strobes = -1
        self.slot_phase = 4
        self.ts_register = False
        self.ts_base = 0

        self.hist1 = [0] * CHANNELS
        self.hist2 = [0] * CHANNELS
        self.hist3 = [0] * CHANNELS
        self.track = [0] * CHANNELS
        self.above_prev = [False] * CHANNELS
        self.blank = [0] * CHANNELS
        self.window_open = [False] * CHANNELS
        self.window_start = [0] * CHANNELS
        self.window_end = [0] * CHANNELS
        self.window_pileup = [False] * CHANNELS
        self.done = [None] * CHANNELS

        # packer assembly holds samples of unknown origin after a reset
        self.assembly = [[None, None, None] for _ in range(CHANNELS)]
        self.bank_write = [None] * BANKS

        self.queue = collections.deque()
        self.nxt = None
        self.cur = None
        self.pipe = []

        # FIFO: SRAM contents, the record waiting for the port, count and full flag
        self.fifo = collections.deque()
        self.held = None
        self.fifo_count = 0
        self.fifo_full = False
        # read flags, element k set for a read issued k + 1 cycles back
        self.read_flags = [False] * self.release.read_latency
        self.output = collections.deque()

        self.window_length = self.max_window
        self.fraction = DEFAULT_FRACTION
        self.enable = DEFAULT_ENABLE
        self.threshold = [DEFAULT_THRESHOLD] * CHANNELS
        self.drops = [0] * CHANNELS
        self.discards = [0] * CHANNELS
        self.strobe_errors = 0
        # counter events of this cycle, counted in the next one
        self.events = []

    def core_reset(self, cycles):
        # hit_valid falls with rst_n, so a record in its first port cycle is never shown
        while self.records and self.records[-1].port_cycle >= self.cycle:
            lost = self.records.pop()
            lost.port_cycle = None
            self.lost_at_port.append((self.cycle, lost.channel, lost.record))
            self.stats['records_lost_at_port'] += 1
        self.epoch += 1
        self._reset_core()
        self.reset_left = cycles + RESET_SYNC_CYCLES
        self.quiet_until = self.cycle + cycles + 8
        self.stats['core_resets'] += 1

    @property
    def in_reset(self):
        return self.reset_left > 0

    @property
    def idle(self):
        return (not self.queue and self.nxt is None and self.cur is None
                and not self.pipe and not self.fifo and self.held is None
                and not any(self.read_flags) and not self.output and not self.events)

    @property
    def inflight(self):
        """Whether a FIFO read is on its way to the output stage."""
        return any(self.read_flags)

    def increments_now(self, addr):
        """Whether the counter at addr increments in the current cycle."""
        word = addr & 0xFC
        for kind, channel in self.events:
            if ((kind == 'strobe_errors' and word == REG_STROBE_ERRORS)
                    or (kind == 'drops' and word == REG_DROPS + 4 * channel)
                    or (kind == 'discards' and word == REG_DISCARDS + 4 * channel)):
                return True
        return False

    def _count(self):
        """Counts the events of the previous cycle. A clear performed earlier
        in this cycle keeps them."""
        for kind, channel in self.events:
            if kind == 'strobe_errors':
                self.strobe_errors = min(self.strobe_errors + 1, COUNTER_MAX)
                value = self.strobe_errors
            elif kind == 'drops':
                self.drops[channel] = min(self.drops[channel] + 1, COUNTER_MAX)
                value = self.drops[channel]
            else:
                self.discards[channel] = min(self.discards[channel] + 1, COUNTER_MAX)
                value = self.discards[channel]
            self.counter_log.append((self.cycle, kind, channel, value))
        self.events = []

    # register file
    def apb_write(self, addr, data):
        """Returns the slave error flag."""
        if self.in_reset:
            raise ModelError("APB write to 0x%02x lands during core reset" % addr)
        word = addr & 0xFC
        if word == REG_CONFIG:
            length = data & 0x3F
            self.window_length = min(max(length, 4), self.max_window)
            fraction = (data >> 8) & 7
            self.fraction = fraction if fraction else 1
        elif word == REG_ENABLE:
            self.enable = data & 0xFFFF
        elif word == REG_STROBE_ERRORS:
            self.strobe_errors = 0
        elif REG_THRESHOLD <= word < REG_DROPS:
            self.threshold[(word >> 2) & 15] = data & 0x3FFF
        elif REG_DROPS <= word < REG_DISCARDS:
            self.drops[(word >> 2) & 15] = 0
        elif word >= REG_DISCARDS:
            self.discards[(word >> 2) & 15] = 0
        else:
            return True
        return False

    def apb_read(self, addr):
        """Returns (data, slave error flag)."""
        if self.in_reset:
            raise ModelError("APB read of 0x%02x lands during core reset" % addr)
        word = addr & 0xFC
        if word == REG_IDENT:
            return self.release.ident, False
        if word == REG_CONFIG:
            return self.window_length | (self.fraction << 8), False
        if word == REG_ENABLE:
            return self.enable, False
        if word == REG_STATUS:
            return self.release.status(len(self.queue), self.fifo_count, len(self.output)), False
        if word == REG_STROBE_ERRORS:
            return self.strobe_errors, False
        if REG_THRESHOLD <= word < REG_DROPS:
            return self.threshold[(word >> 2) & 15], False
        if REG_DROPS <= word < REG_DISCARDS:
            return self.drops[(word >> 2) & 15], False
        if word >= REG_DISCARDS:
            return self.discards[(word >> 2) & 15], False
        return 0, True

    # one clk cycle
    def step(self, valid, ready, ts_sync, data):
        cycle = self.cycle
        if self.reset_left:
            self.reset_left -= 1
            if valid:
                raise ModelError("smp_valid during core reset at cycle %d" % cycle)
            self.cycle = cycle + 1
            return
        if valid and cycle < self.quiet_until:
            raise ModelError("smp_valid within 8 cycles of a reset release at cycle %d" % cycle)
        self._count()

        slot = self.slot_phase
        index = self.sample_index
        cur = self.cur
        stall = self.fifo_full or (cur is not None and slot == cur.bank)
        if stall:
            self.stats['stall_cycles'] += 1
            if self.fifo_full:
                self.stats['full_stall_cycles'] += 1

        # extractor pipeline
        packed = None
        if not stall and self.pipe:
            moving = []
            for window in self.pipe:
                window.stage += 1
                stage = window.stage
                if stage == STAGE_THRESHOLD:
                    self._threshold_stage(window, cycle)
                elif stage == STAGE_SELECT:
                    self._select_stage(window, cycle)
                elif stage == STAGE_PACK:
                    window.pack_cycle = cycle
                    packed = window
                    continue
                moving.append(window)
            self.pipe = moving

        # scheduler
        queue_count = len(self.queue)
        read_bank = None
        read_addr = None
        if not stall:
            nxt = self.nxt
            if cur is None and nxt is not None:
                if slot != nxt.bank:
                    cur = self.cur = nxt
                    nxt = self.nxt = None
                else:
                    nxt.slot_waits += 1
                    self.stats['slot_waits'] += 1
            if cur is not None:
                # the age is counted in strobes and never wraps
                age = self.strobes - cur.strobes
                if age <= RING_LIMIT:
                    if self.max_allowed_age is None or age > self.max_allowed_age:
                        self.max_allowed_age = age
                    read_bank = cur.bank
                    read_addr = (cur.lane << 6) | cur.word
                    if slot == read_bank:
                        raise ModelError("read in the write slot of bank %d" % read_bank)
                    entry = self.banks[read_bank][read_addr]
                    if entry is None or entry[0] != self.epoch or entry[1] != cur.sample:
                        raise ModelError(
                            "cycle %d: bank %d word 0x%02x does not hold sample %d"
                            % (cycle, read_bank, read_addr, cur.sample))
                    cur.words.append(entry[2])
                    if cur.first_read is None:
                        cur.first_read = cycle
                    cur.word = (cur.word + 1) & 63
                    cur.sample = (cur.sample + 4) & INDEX_MASK
                    cur.strobes += 4
                    cur.left -= 1
                    if cur.left == 0:
                        cur.last_read = cycle
                        cur.stage = 0
                        self.pipe.append(cur)
                        self.cur = None
                else:
                    if self.min_refused_age is None or age < self.min_refused_age:
                        self.min_refused_age = age
                    cur.discarded = True
                    cur.last_read = cycle
                    channel = cur.channel
                    self.events.append(('discards', channel))
                    self.stats['discards'] += 1
                    if cur.words:
                        self.stats['discards_mid_window'] += 1
                    self.cur = None
            if nxt is None and queue_count:
                self.nxt = self.queue.popleft()

        # output FIFO and output stage
        fifo_count = self.fifo_count
        stage_count = len(self.output)
        self._output_fifo(packed, ready, cycle)

        # window queue offers in the bank write slot
        if slot < BANKS:
            offered = None
            for channel in range(slot * 4, slot * 4 + 4):
                if self.done[channel] is not None:
                    if offered is not None:
                        raise ModelError("two offers from bank %d at cycle %d" % (slot, cycle))
                    offered = channel
            if offered is not None:
                start, length, pileup = self.done[offered]
                self.stats['offers'] += 1
                if queue_count < QUEUE_DEPTH:
                    window = Window(len(self.windows), offered, start, length, pileup, cycle)
                    window.strobes = self.strobes - ((index - window.sample) & INDEX_MASK)
                    self.windows.append(window)
                    self.queue.append(window)
                else:
                    self.events.append(('drops', offered))
                    self.stats['drops'] += 1
                    self.drop_log.append((cycle, offered, start, length, queue_count))

        # bank write slot
        if slot < BANKS:
            pending = self.bank_write[slot]
            if pending is not None:
                addr, tag = pending
                self.banks[slot][addr] = tag

        if self.sample_strobe:
            self._strobe()

        # capture, slot phase and time base
        if self.ts_register:
            self.ts_base = index if self.sample_strobe else (index + 1) & INDEX_MASK
        self.ts_register = bool(ts_sync)
        next_slot = 0 if self.sample_strobe else min(slot + 1, 4)
        if valid and not self.sample_strobe and slot >= 2:
            self.sample_strobe = True
            self.sample_data = data
            self.sample_index = (index + 1) & INDEX_MASK
            self.strobes += 1
        else:
            self.sample_strobe = False
            if valid:
                self.events.append(('strobe_errors', 0))
                self.stats['strobe_errors'] += 1
        self.slot_phase = next_slot

        if self.trace is not None:
            self.trace.write(
                "%d slot=%d idx=%d stall=%d rd=%s q=%d fifo=%d stage=%d valid=%d\n"
                % (cycle, slot, index, stall,
                   "-" if read_bank is None else "%d:%02x" % (read_bank, read_addr),
                   queue_count, fifo_count, stage_count, stage_count > 0))
        self.cycle = cycle + 1

    def _output_fifo(self, packed, ready, cycle):
        """One cycle of the FIFO and output stage. packed is the record that
        the pack stage offers in this cycle, if any."""
        release = self.release
        output = self.output
        flags = self.read_flags
        held = self.held
        stage_count = len(output)
        fifo_count = self.fifo_count
        pop = stage_count > 0 and ready
        record = packed is not None
        arriving = flags[-1]
        port_busy = any(flags[:-1])
        bypass = record and fifo_count == 0 and not any(flags) and stage_count < 2
        accept = record and not bypass
        write = held is not None or (accept and not port_busy)
        read = not write and not port_busy and fifo_count > 0 and stage_count + arriving < 2

        if accept and held is not None:
            raise ModelError("cycle %d: record accepted while another waits for the SRAM port" % cycle)
        if (write or read) and self.sram_last_read is not None \
                and cycle - self.sram_last_read < release.read_latency:
            raise ModelError("cycle %d: SRAM operation before the read of cycle %d is captured"
                             % (cycle, self.sram_last_read))
        if write and self.sram_last_write == cycle - 1:
            raise ModelError("cycle %d: SRAM writes in consecutive cycles" % cycle)

        if pop:
            popped = output.popleft()
            popped.pop_cycle = cycle
        if arriving:
            if self.sram_read_cycle is None or cycle - self.sram_read_cycle != release.read_latency:
                raise ModelError("cycle %d: capture from A_DOUT %s cycles after its read, not %d"
                                 % (cycle, "no" if self.sram_read_cycle is None
                                    else cycle - self.sram_read_cycle, release.read_latency))
            output.append(self.sram_out)
        if bypass:
            output.append(packed)
            self.stats['bypass'] += 1
        if accept:
            if fifo_count == 0 and any(flags):
                self.stats['writes_behind_read'] += 1
            if port_busy:
                self.stats['port_waits'] += 1
        if write:
            self.sram_last_write = cycle
            self.stats['fifo_writes'] += 1
            if len(self.fifo) >= release.fifo_depth:
                raise ModelError("FIFO write while full at cycle %d" % cycle)
            self.fifo.append(held if held is not None else packed)
        if read:
            self.sram_out = self.fifo.popleft()
            self.sram_read_cycle = cycle
            self.sram_last_read = cycle
        self.held = packed if accept and port_busy else None
        self.fifo_count = fifo_count + accept - read
        self.fifo_full = self.fifo_count == release.fifo_depth
        self.read_flags = [read] + flags[:-1]
        if self.fifo_count != len(self.fifo) + (self.held is not None):
            raise ModelError("cycle %d: FIFO count %d for %d records" % (cycle, self.fifo_count,
                             len(self.fifo) + (self.held is not None)))
        if len(output) > OUTPUT_STAGE_DEPTH:
            raise ModelError("output stage overflow at cycle %d" % cycle)
        if output and output[0].port_cycle is None:
            head = output[0]
            head.port_cycle = cycle + 1
            self.records.append(head)

    def _strobe(self):
        index = self.sample_index
        data = self.sample_data
        enable = self.enable
        length = self.window_length
        cap = self.max_window - 1
        completing = (index + 1) & 3
        epoch = self.epoch

        for channel in range(CHANNELS):
            x = (data >> (12 * channel)) & SAMPLE_MASK
            h1 = self.hist1[channel]
            h2 = self.hist2[channel]
            h3 = self.hist3[channel]
            if (enable >> channel) & 1:
                sum4 = x + h1 + h2 + h3
                track = self.track[channel]
                above = sum4 > (track >> 4) + self.threshold[channel]
                blank = self.blank[channel]
                was_open = self.window_open[channel]

                if blank == BLANK_SAMPLES and above and not self.above_prev[channel]:
                    if was_open:
                        self.window_pileup[channel] = True
                        end = signed_index(self.window_end[channel] - index)
                        limit = min(length - 1, signed_index(self.window_start[channel] + cap - index))
                        self.window_end[channel] = (index + max(end, limit)) & INDEX_MASK
                    else:
                        self.window_open[channel] = True
                        self.window_start[channel] = index
                        self.window_end[channel] = (index + length - 1) & INDEX_MASK
                        self.window_pileup[channel] = False

                done = None
                if (self.window_open[channel]
                        and signed_index(self.window_end[channel] - index) <= 0
                        and ((index - channel) & 3) == 3):
                    start = self.window_start[channel]
                    size = signed_index(self.window_end[channel] - start) + 1
                    done = ((start - PRE_TRIGGER) & INDEX_MASK, size, self.window_pileup[channel])
                    self.window_open[channel] = False
                self.done[channel] = done

                if blank < BLANK_SAMPLES:
                    track = sum4 << 4
                elif not was_open:
                    track = track + sum4 - (track >> 4)
                self.track[channel] = track
                self.above_prev[channel] = above
                self.blank[channel] = min(blank + 1, BLANK_SAMPLES)
            else:
                self.blank[channel] = 0
                self.above_prev[channel] = False
                self.done[channel] = None
                self.window_open[channel] = False
            self.hist3[channel] = h2
            self.hist2[channel] = h1
            self.hist1[channel] = x

        # sample packer: the completing lane of every bank
        for bank in range(BANKS):
            channel = bank * 4 + completing
            parts = self.assembly[channel]
            x = (data >> (12 * channel)) & SAMPLE_MASK
            first = (index - 3) & INDEX_MASK
            addr = (completing << 6) | ((((first - completing) & INDEX_MASK) >> 2) & 63)
            if None in parts:
                tag = None
            else:
                value = parts[2] | (parts[1] << 12) | (parts[0] << 24) | (x << 36)
                tag = (epoch, first, value)
            self.bank_write[bank] = (addr, tag)
        for channel in range(CHANNELS):
            parts = self.assembly[channel]
            parts[2] = parts[1]
            parts[1] = parts[0]
            parts[0] = (data >> (12 * channel)) & SAMPLE_MASK

    def _threshold_stage(self, window, cycle):
        window.threshold_cycle = cycle
        (window.baseline, window.peak, window.level, window.charge,
         window.last_pre, window.samples) = window_values(
             window.words, window.offset, window.length, self.fraction)

    def _select_stage(self, window, cycle):
        window.select_cycle = cycle
        k, fine, found = crossing(window.samples, window.level, window.last_pre)
        window.crossing = k
        window.has_crossing = found
        window.fine = fine
        window.coarse = (window.start + PRE_TRIGGER - 1 + k - self.ts_base) & INDEX_MASK
        window.record = pack_record(window.channel, window.coarse, fine,
                                    window.charge, window.pileup, window.baseline)


# stimulus files
class Stimulus:
    def __init__(self):
        self.config = []
        self.cycles = []
        self.events = collections.defaultdict(list)


def parse_stimulus(text, name="<stimulus>"):
    stim = Stimulus()
    repeat = 1
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith('#'):
            continue
        fields = line.split()
        try:
            if fields[0] == 'cfg':
                if stim.cycles or stim.events or len(fields) != 3:
                    raise ValueError
                stim.config.append((int(fields[1], 16), int(fields[2], 16)))
            elif fields[0] == 'apbw' and len(fields) == 3:
                stim.events[len(stim.cycles)].append(('apbw', int(fields[1], 16), int(fields[2], 16)))
            elif fields[0] == 'apbx' and len(fields) == 3:
                stim.events[len(stim.cycles)].append(('apbx', int(fields[1], 16), int(fields[2], 16)))
            elif fields[0] == 'apbr' and len(fields) == 4:
                stim.events[len(stim.cycles)].append(
                    ('apbr', int(fields[1], 16), int(fields[2], 16), int(fields[3], 16)))
            elif fields[0] == 'rst' and len(fields) == 2:
                stim.events[len(stim.cycles)].append(('rst', int(fields[1])))
            elif fields[0] == 'rep' and len(fields) == 2:
                repeat = int(fields[1])
                if repeat < 1:
                    raise ValueError
            elif len(fields) == 4 and len(fields[3]) == 48:
                valid, ready, ts_sync = (int(field) for field in fields[:3])
                if valid not in (0, 1) or ready not in (0, 1) or ts_sync not in (0, 1):
                    raise ValueError
                stim.cycles.extend([(valid, ready, ts_sync, int(fields[3], 16))] * repeat)
                repeat = 1
            else:
                raise ValueError
        except ValueError:
            raise ModelError("%s:%d: cannot parse '%s'" % (name, number, line)) from None
    if len(stim.events.get(len(stim.cycles), ())) or repeat != 1:
        raise ModelError("%s: events after the last cycle line" % name)
    return stim


class Result:
    def __init__(self, model, reads, exact):
        self.model = model
        self.records = model.records
        self.reads = reads
        latencies = [w.latency for w in model.windows if w.latency is not None]
        self.max_latency = max(latencies) if latencies else 0
        self.drops = list(model.drops)
        self.discards = list(model.discards)
        self.strobe_errors = model.strobe_errors
        self.exact = exact


def simulate(stim, apb_delay=APB_DELAY, max_window=MAX_WINDOW, trace=None, release=DEFAULT_RELEASE):
    model = FexModel(max_window, release)
    model.trace = trace
    for addr, data in stim.config:
        model.apb_write(addr, data)
    pending = collections.defaultdict(list)
    reads = []
    exact = []
    release = None
    for cycle, (valid, ready, ts_sync, data) in enumerate(stim.cycles):
        for event in stim.events.get(cycle, ()):
            kind = event[0]
            if kind == 'rst':
                model.core_reset(event[1])
                release = cycle + event[1]
                for later in pending:
                    if later > cycle:
                        raise ModelError("APB access in flight across the reset at cycle %d" % cycle)
            else:
                if release is not None and cycle < release + 16:
                    raise ModelError("APB access at cycle %d too close to a core reset" % cycle)
                delay = APB_EXACT_DELAY if kind == 'apbx' else apb_delay
                pending[cycle + delay].append(event + (cycle,))
        for event in pending.pop(cycle, ()):
            if event[0] == 'apbx':
                exact.append((cycle, event[1], model.increments_now(event[1])))
                model.apb_write(event[1], event[2])
            elif event[0] == 'apbw':
                model.apb_write(event[1], event[2])
            else:
                data_read, error = model.apb_read(event[1])
                reads.append((event[4], event[1], data_read, error, event[2], event[3]))
        model.step(valid, ready, ts_sync, data)
    if pending:
        raise ModelError("APB access still pending after the last cycle")
    if not model.idle or model.in_reset:
        raise ModelError("the block is not idle after the last cycle (%d)" % model.cycle)
    return Result(model, reads, exact)


def format_expected(name, result, figure=None, notes=()):
    lines = ["# generated by model/gen_cases.py for %s.stim; do not edit" % name]
    for note in notes:
        lines.append("# " + note)
    for window in result.records:
        lines.append("rec %d %016x" % (window.port_cycle, window.record))
    for cycle, addr, meets in result.exact:
        lines.append("apbx %d %02x %d" % (cycle, addr, meets))
    lines.append("lat %d" % result.max_latency)
    for channel in range(CHANNELS):
        lines.append("cnt drops %d %d" % (channel, result.drops[channel]))
    for channel in range(CHANNELS):
        lines.append("cnt discards %d %d" % (channel, result.discards[channel]))
    lines.append("cnt strobe_errors %d" % result.strobe_errors)
    if figure is not None:
        lines.append("fig %s %.3f" % figure)
    return "\n".join(lines) + "\n"


def check_reads(result):
    misses = []
    for cycle, addr, data, error, expect, mask in result.reads:
        if error or (data & mask) != expect:
            misses.append("apbr at cycle %d: 0x%02x reads 0x%08x, expected 0x%08x mask 0x%08x"
                          % (cycle, addr, data, expect, mask))
    return misses


# self-test with worked examples
def _selftest():
    # crossing at window sample 0
    pre = [100] * 8
    window = [900, 700, 500, 300]
    words = []
    samples = pre + window
    for k in range(3):
        chunk = samples[4 * k:4 * k + 4]
        words.append(chunk[0] | (chunk[1] << 12) | (chunk[2] << 24) | (chunk[3] << 36))
    baseline, peak, level, charge, last_pre, values = window_values(words, 0, 4, 4)
    assert (baseline, peak, level, charge, last_pre) == (100, 800, 500, 2000, 100)
    assert crossing(values, level, last_pre) == (0, 128, True)

    # p7 above the level gives fine time 0 at sample 0
    assert crossing([400, 380, 300], 265, 340) == (0, 0, True)

    # crossing inside the window, from s[2] = 250 to s[3] = 650 over a level of 400
    assert crossing([100, 200, 250, 650, 700], 400, 90) == (3, 96, True)

    # negative and flat windows carry no crossing
    baseline, peak, level, charge, last_pre, values = window_values(
        [2900 | (2900 << 12) | (2900 << 24) | (2900 << 36),
         100 | (100 << 12) | (100 << 24) | (100 << 36),
         1500 | (100 << 12) | (100 << 24) | (100 << 36)], 0, 4, 4)
    assert (baseline, peak, level) == (1500, 0, 1500)
    assert crossing(values, level, last_pre) == (0, 0, False)
    assert charge == 1500 + 300 - 4 * 1500

    # floor of a negative fraction is an arithmetic shift
    assert (3 * -5) >> 3 == -2

    # read counts at n = 32 and word offsets
    assert [read_count(o, 32) for o in range(4)] == [10, 11, 11, 11]
    assert [read_count(o, 4) for o in range(4)] == [3, 4, 4, 4]

    # record fields
    record = pack_record(9, 0xFFFFE, 200, -3, True, 0xABC)
    assert record >> 60 == 9 and (record >> 40) & INDEX_MASK == 0xFFFFE
    assert (record >> 32) & 0xFF == 200 and (record >> 13) & 0x7FFFF == 0x7FFFD
    assert (record >> 12) & 1 == 1 and record & 0xFFF == 0xABC

    # strobe check, slot phase and time base
    model = FexModel()
    pins = {0: (1, 0), 2: (1, 0), 4: (1, 0), 5: (1, 0), 9: (1, 1), 11: (0, 1)}
    for cycle in range(16):
        valid, ts_sync = pins.get(cycle, (0, 0))
        model.step(valid, 1, ts_sync, cycle)
        if cycle == 9:
            # the strobes of cycles 2 and 5 come too early
            assert (model.sample_index, model.sample_data, model.strobe_errors) == (2, 9, 2)
        if cycle == 10:
            # sync with the strobe of sample 2: coarse time 0 from that sample
            assert model.ts_base == 2 and model.slot_phase == 0
    # sync between strobes: the next sample gets coarse time 0
    assert model.ts_base == 3 and model.slot_phase == 4

    # a counter takes its event in the next cycle, a clear in that cycle keeps
    # it, and it stops at 0xFFFF
    model = FexModel()
    for cycle, valid in enumerate((1, 1, 0, 0)):
        if cycle == 2:
            assert model.increments_now(REG_STROBE_ERRORS)
            assert model.apb_read(REG_STROBE_ERRORS) == (0, False)
            model.apb_write(REG_STROBE_ERRORS, 0)
        model.step(valid, 1, 0, 0)
    assert model.strobe_errors == 1
    model.strobe_errors = COUNTER_MAX - 1
    for valid in (1, 1, 1, 1, 0):
        model.step(valid, 1, 0, 0)
    assert model.strobe_errors == COUNTER_MAX

    # one pulse on channel 5 (bank 1, lane 1) through the whole block
    stim = Stimulus()
    base = [100] * CHANNELS
    pulse = {40: 1100, 41: 900, 42: 700, 43: 500}
    for sample in range(64):
        values = list(base)
        values[5] = pulse.get(sample, 100)
        data = 0
        for channel, value in enumerate(values):
            data |= value << (12 * channel)
        for phase in range(4):
            stim.cycles.append((1 if phase == 0 else 0, 1, 0, data))
    stim.config.append((REG_CONFIG, 0x404))
    for _ in range(40):
        stim.cycles.append((0, 1, 0, 0))
    result = simulate(stim)
    assert len(result.records) == 1
    window = result.records[0]
    # trigger at 40, s0 = 32, offset 3, four reads from sample 29
    assert (window.start, window.length, window.offset, window.reads) == (32, 4, 3, 4)
    assert (window.baseline, window.level) == (100, 600)
    # level 600 lies between p7 = 100 and s[0] = 1100: 500 * 256 / 1000
    assert (window.crossing, window.fine, window.coarse) == (0, 128, 39)
    assert window.charge == 3200 - 400
    assert window.record == pack_record(5, 39, 128, 2800, False, 100)
    # four reads in at most six cycles, 10 advancing cycles, one to the port
    assert window.latency <= 5 + 10 + 1, window.latency
    _selftest_fifo()
    print("fex_model selftest passed")


class _FifoBench:
    """Drives the output FIFO and output stage of a model alone, one record
    per offer, so that a sequence can place records against its reads."""

    def __init__(self, release):
        self.model = FexModel(release=release)
        self.sent = []
        self.cycle = 0

    def run(self, cycles, offers=(), ready=()):
        for _ in range(cycles):
            packed = None
            if self.cycle in offers:
                packed = Window(len(self.sent), len(self.sent) & 15, 0, 4, False, 0)
                self.sent.append(packed)
            self.model._output_fifo(packed, self.cycle in ready, self.cycle)
            self.cycle += 1

    def drain(self):
        start = self.cycle
        self.run(4 * len(self.sent) + 8, ready=range(start, start + 4 * len(self.sent) + 8))
        assert self.model.records == self.sent, "records leave out of order"
        assert not self.model.fifo and self.model.held is None and not self.model.output

    def reads(self):
        return self.model.sram_last_read


def _expect_error(text, action):
    try:
        action()
    except ModelError as error:
        assert text in str(error), error
        return
    raise AssertionError("no model error for: %s" % text)


def _selftest_fifo():
    # With ready low, records 0 and 1 bypass into the output stage and
    # record 2 is written. A pop in cycle 10 makes room, and the read of
    # record 2 is issued in cycle 11 unless a record takes the port then.
    def primed(release):
        bench = _FifoBench(release)
        bench.run(11, offers={0, 3, 6}, ready={10})
        return bench

    bench = primed('4.0')
    bench.run(1)
    assert bench.reads() == 11 and bench.model.read_flags == [True, False]
    bench.run(3)
    assert len(bench.model.output) == 2 and bench.model.fifo_count == 0
    bench.drain()

    # record in the cycle of the read: the write goes first, the read follows
    bench = primed('4.0')
    bench.run(2, offers={11})
    assert bench.reads() == 12 and bench.model.fifo_count == 1
    bench.drain()

    # record one cycle after the read: it waits a cycle for the port, is
    # counted, and is written in the next cycle while the read is captured
    bench = primed('4.0')
    bench.run(2, offers={12})
    assert bench.model.held is bench.sent[3] and bench.model.fifo_count == 1
    bench.run(1)
    assert bench.model.held is None and list(bench.model.fifo) == [bench.sent[3]]
    assert len(bench.model.output) == 2 and bench.model.stats['port_waits'] == 1
    bench.drain()

    # record two cycles after the read: no bypass past the data on A_DOUT
    bench = primed('4.0')
    bench.run(3, offers={13})
    assert list(bench.model.fifo) == [bench.sent[3]] and bench.model.stats['bypass'] == 2
    bench.drain()

    # release 3.1 takes the record after the read straight into the SRAM
    bench = primed('3.1')
    bench.run(2, offers={12})
    assert bench.model.held is None and list(bench.model.fifo) == [bench.sent[3]]
    bench.drain()
    assert bench.model.stats['port_waits'] == 0

    # a backlog drains at one record in two cycles, in release 3.1 at two in three
    for release in ('4.0', '3.1'):
        bench = _FifoBench(release)
        bench.run(60, offers=set(range(0, 60, 3)))
        bench.drain()
        cycles = [window.port_cycle for window in bench.sent[2:]]
        steps = [b - a for a, b in zip(cycles, cycles[1:])]
        if release == '4.0':
            assert set(steps) == {2}, steps
        else:
            assert set(steps) == {1, 2} and all(a != b for a, b in zip(steps, steps[1:])), steps

    # Full at 1,024 records with two in the stage. A pop lets a read out while
    # the full flag still stops the extractor, the flag falls, and the next
    # record arrives behind the read and waits a cycle for the port.
    bench = _FifoBench('4.0')
    bench.run(3 * 1026 + 3, offers=set(range(0, 3 * 1026, 3)))
    model = bench.model
    assert model.fifo_full and model.fifo_count == 1024 and len(model.output) == 2
    assert model.apb_read(REG_STATUS) == (0x24000000, False)
    assert model.apb_read(REG_IDENT) == (0x4C465802, False)
    pop = bench.cycle
    bench.run(1, ready={pop})
    assert model.fifo_full
    bench.run(1)
    assert bench.reads() == pop + 1 and not model.fifo_full and model.fifo_count == 1023
    bench.run(1, offers={pop + 2})
    assert model.held is bench.sent[-1] and model.fifo_full and model.fifo_count == 1024
    # the waiting record counts in STATUS, one record is left in the stage
    assert model.apb_read(REG_STATUS) == (0x14000000, False)
    bench.run(1)
    assert len(model.fifo) == 1024 and model.held is None
    bench.drain()
    assert bench.model.apb_read(REG_STATUS) == (0, False)

    # the model's checks, each met by a planted fault
    bench = primed('4.0')
    _expect_error("while another waits", lambda: bench.run(3, offers={12, 13}))

    bench = primed('4.0')
    bench.model.read_flags = [False]
    _expect_error("capture from A_DOUT 1 cycles after its read, not 2", lambda: bench.run(3))

    bench = _FifoBench('4.0')
    bench.run(12, offers={0, 3, 6, 9}, ready={10})
    assert bench.reads() == 11
    bench.model.read_flags = [False, False]
    _expect_error("SRAM operation before the read of cycle 11 is captured", lambda: bench.run(1))

    bench = primed('4.0')
    bench.run(1)
    bench.model.output.append(bench.sent[0])
    _expect_error("output stage overflow", lambda: bench.run(2))

    bench = primed('4.0')
    bench.run(1, offers={11})
    bench.model.held = bench.sent[0]
    bench.model.fifo_count += 1
    _expect_error("SRAM writes in consecutive cycles", lambda: bench.run(1))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('stim', nargs='?', help='stimulus file (.stim)')
    parser.add_argument('-o', '--output', help='write the expected results here')
    parser.add_argument('--apb-delay', type=int, default=APB_DELAY)
    parser.add_argument('--max-window', type=int, default=MAX_WINDOW)
    parser.add_argument('--release', choices=sorted(RELEASES), default=DEFAULT_RELEASE)
    parser.add_argument('--trace', help='write one line per cycle to this file')
    parser.add_argument('--selftest', action='store_true')
    args = parser.parse_args(argv)

    if args.selftest:
        _selftest()
        return 0
    if not args.stim:
        parser.error("a stimulus file or --selftest is needed")
    with open(args.stim) as handle:
        text = handle.read()
    trace = open(args.trace, 'w') if args.trace else None
    try:
        result = simulate(parse_stimulus(text, args.stim), args.apb_delay, args.max_window, trace,
                          args.release)
    except ModelError as error:
        print("fex_model: %s" % error, file=sys.stderr)
        return 1
    finally:
        if trace:
            trace.close()
    name = args.stim.rsplit('/', 1)[-1].rsplit('.', 1)[0]
    text = format_expected(name, result)
    if args.output:
        with open(args.output, 'w') as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    misses = check_reads(result)
    for miss in misses:
        print(miss, file=sys.stderr)
    return 1 if misses else 0


if __name__ == '__main__':
    sys.exit(main())
