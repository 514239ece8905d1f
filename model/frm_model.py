#!/usr/bin/env python3
"""Reference model of Caracal-FRM: OTU2e source, receiver, rate FIFO loop, CONFIG_DONE and vector files."""

import argparse
import sys
from pathlib import Path

ROWS = 4
ROW_WORDS = 255
FRAME_WORDS = 1020
STUFF_WORD = 119
FEC_FIRST_WORD = 239
WORD_BYTES = 16
FAS = 0xF6F6F6282828
PSI_PT = 0x03
HUNT_OFFSETS = 128
PORTS = 12
FIFO_DEPTH = 21

MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1

JC_NONE = 0
JC_NEGATIVE = 1
JC_POSITIVE = 2

# Counter index k of the interface specification
SM_BIP, SM_BEI, PM_BIP, PM_BEI, FAS_ERRORS, OOF_ENTRIES, NJO_COUNT, PJO_COUNT = range(8)

# PORT_STATUS bits
STATUS_SM_BDI, STATUS_PM_BDI, STATUS_OOM = 2, 3, 6

# Wrong MFAS values in a row that take a port out of multiframe
MF_ERRORS_OUT = 5


# Pseudo-random bytes

def mix64(value):
    value = (value + 0x9E3779B97F4A7C15) & MASK64
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
    return value ^ (value >> 31)


def client_byte(seed, port, index):
    """Byte `index` of the client stream of one port."""
    key = ((seed & 0xFFFF) << 48) | (port << 44) | (index >> 3)
    return (mix64(key) >> (56 - 8 * (index & 7))) & 0xFF


def filler_word(seed, port, count):
    """128 bits of filler for overhead, stuff and dummy bytes."""
    key = (1 << 63) | ((seed & 0xFFFF) << 48) | (port << 44) | ((count & 0x7FFFFFFFF) << 1)
    return (mix64(key) << 64) | mix64(key | 1)


# Scrambler

def keystream_words():
    """Keystream of one frame as 1020 words, FAS bytes left clear."""
    state = 0xFFFF
    bits = []
    for _ in range(FRAME_WORDS * 128 - 48):
        bits.append((state >> 15) & 1)
        feedback = ((state >> 15) ^ (state >> 11) ^ (state >> 2) ^ state) & 1
        state = ((state << 1) | feedback) & 0xFFFF
    bits = [0] * 48 + bits
    words = []
    for index in range(FRAME_WORDS):
        chunk = bits[index * 128:(index + 1) * 128]
        words.append(int("".join(map(str, chunk)), 2))
    return words


KEYSTREAM = keystream_words()


def word_bytes(word):
    return [(word >> (120 - 8 * n)) & 0xFF for n in range(WORD_BYTES)]


def bytes_word(values):
    word = 0
    for value in values:
        word = (word << 8) | value
    return word


def parity_byte(values):
    result = 0
    for value in values:
        result ^= value
    return result


def bit_count(value):
    return bin(value).count("1")


# Frame generator

class FramePlan:
    """What one frame carries besides payload."""

    def __init__(self):
        self.jc = JC_NONE
        self.jc_code_10 = False
        self.bad_jc_byte = None
        self.fas_mask = 0
        self.mfas_mask = 0
        self.sm_bip_mask = 0
        self.pm_bip_mask = 0
        self.sm_bei = 0
        self.pm_bei = 0
        self.sm_bdi = 0
        self.pm_bdi = 0


class PortTx:
    """OTU2e source of one port, one aligned word at a time."""

    def __init__(self, port, offset, seed=1, first_word=0, mfas=0, plan=None, tti=None, first_sequence=0):
        self.port = port
        self.offset = offset
        self.seed = seed
        self.position = first_word
        self.sequence = first_sequence
        self.mfas = mfas
        self.client_index = 0
        self.plan_of = plan or (lambda sequence: FramePlan())
        self.plan = self.plan_of(self.sequence)
        self.tti = tti or [[0] * 64, [0] * 64]
        self.bip = 0
        self.bip_history = [0, 0]
        self.words = 0
        self.previous = filler_word(seed, port, 0x7FFFFFFFF)
        self.frame_log = {}
        self._log_frame()

    def _log_frame(self):
        self.frame_log[self.sequence] = {"mfas": self.mfas, "plan": self.plan, "word1_index": None}

    def _filler(self):
        return word_bytes(filler_word(self.seed, self.port, self.words))

    def _client(self, count):
        values = [client_byte(self.seed, self.port, self.client_index + n) for n in range(count)]
        self.client_index += count
        return values

    def _jc_byte(self, filler, row):
        code = {JC_NONE: 2 if self.plan.jc_code_10 else 0, JC_NEGATIVE: 1, JC_POSITIVE: 3}[self.plan.jc]
        if self.plan.bad_jc_byte == row:
            code ^= 1 + filler % 3
        return (filler & 0xFC) | code

    def _overhead(self, row):
        values = self._filler()
        plan = self.plan
        if row == 0:
            values[0:6] = [0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x28]
            values[6] = self.mfas ^ plan.mfas_mask
            values[7] = self.tti[0][self.mfas % 64]
            values[8] = self.bip_history[1] ^ plan.sm_bip_mask
            values[9] = (plan.sm_bei << 4) | (plan.sm_bdi << 3) | (values[9] & 7)
        if row == 2:
            values[9] = self.tti[1][self.mfas % 64]
            values[10] = self.bip_history[1] ^ plan.pm_bip_mask
            values[11] = (plan.pm_bei << 4) | (plan.pm_bdi << 3) | (values[11] & 7)
        if row < 3:
            values[15] = self._jc_byte(values[15], row)
        else:
            values[14] = PSI_PT if self.mfas == 0 else 0
            if plan.jc == JC_NEGATIVE:
                values[15] = self._client(1)[0]
        return values

    def next_plain(self):
        row, word = divmod(self.position, ROW_WORDS)
        if word == 0:
            values = self._overhead(row)
            self.bip ^= values[14] ^ values[15]
        elif word == STUFF_WORD:
            values = self._filler()
            self.bip ^= parity_byte(values)
        elif word >= FEC_FIRST_WORD:
            values = [0] * WORD_BYTES
        else:
            if row == 0 and word == 1:
                self.frame_log[self.sequence]["word1_index"] = self.client_index
            if row == 3 and word == 1 and self.plan.jc == JC_POSITIVE:
                values = self._filler()[:1] + self._client(15)
            else:
                values = self._client(16)
            self.bip ^= parity_byte(values)
        plain = bytes_word(values)
        self._advance()
        return plain

    def _advance(self):
        self.words += 1
        self.position += 1
        if self.position == FRAME_WORDS:
            self.position = 0
            self.bip_history = [self.bip, self.bip_history[0]]
            self.bip = 0
            self.sequence += 1
            self.mfas = (self.mfas + 1) & 0xFF
            self.plan = self.plan_of(self.sequence)
            self._log_frame()

    def next_aligned(self):
        plan = self.plan
        position = self.position
        word = self.next_plain() ^ KEYSTREAM[position]
        if position == 0:
            word ^= plan.fas_mask << 80
        return word

    def next_line(self):
        aligned = self.next_aligned()
        line = (((self.previous << 128) | aligned) >> self.offset) & MASK128
        self.previous = aligned
        return line


# Receiver

class Multiframe:
    """Multiframe alignment of one port, fed with the MFAS of each in-frame frame."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.im = False
        self.last = None
        self.errors = 0

    @property
    def oom(self):
        return not self.im

    def frame(self, mfas):
        following = None if self.last is None else (self.last + 1) & 0xFF
        if not self.im:
            self.im = mfas == following
            self.last = mfas
        elif mfas == following:
            self.last = following
            self.errors = 0
        elif self.errors < MF_ERRORS_OUT - 1:
            self.last = following
            self.errors += 1
        else:
            # The fifth wrong value is the first of the next pair.
            self.im = False
            self.last = mfas
            self.errors = 0


class PortRx:
    """The block's view of one port: hunt, frame state, overhead and demapper."""

    def __init__(self, hunt_offsets=HUNT_OFFSETS, lof_set=255, lof_clear=255, hunt_from=0, first_group=0):
        self.hunt_offsets = hunt_offsets
        self.lof_set = max(lof_set, 1)
        self.lof_clear = max(lof_clear, 1)
        self.hunt_from = hunt_from
        self.visit = 0
        self.previous_line = 0
        self.state = "hunt"
        self.group = first_group
        self.group_words = 0
        self.offset = 0
        self.position = 0
        self.fas_misses = 0
        self.lof = False
        self.lof_in_frame = None
        self.state_words = 0
        self.frames_in_frame = 0
        self.bip = 0
        self.bip_history = [0, 0]
        self.mfas = 0
        self.jc_bytes = [0, 0, 0]
        self.residue = []
        self.client = []
        self.counters = [0] * 16
        self.tti = [[0] * 64, [0] * 64]
        self.sm_bdi = 0
        self.pm_bdi = 0
        self.multiframe = Multiframe()
        self.in_frame_visits = []

    def _hunt(self, window):
        groups = 128 // self.hunt_offsets
        first = self.group * self.hunt_offsets
        found = None
        for offset in range(first, first + self.hunt_offsets):
            if (window >> (208 - offset)) & MASK48 == FAS:
                found = offset
                break
        self.group_words += 1
        if self.group_words == FRAME_WORDS:
            self.group_words = 0
            self.group = (self.group + 1) % groups
        return found

    def push(self, line):
        window = (self.previous_line << 128) | line
        self.previous_line = line
        self.visit += 1
        if self.state == "hunt":
            if self.visit <= self.hunt_from:
                return
            offset = self._hunt(window)
            if offset is not None:
                self.state = "found"
                self.offset = offset
                self.position = 0
            self._count_lof_words(False)
            return
        self.position = (self.position + 1) % FRAME_WORDS
        aligned = (window >> (128 - self.offset)) & MASK128
        fas_good = (aligned >> 80) == FAS
        if self.state == "found":
            if self.position != 0 or not fas_good:
                self._count_lof_words(False)
                if self.position == 0:
                    self.state = "hunt"
                return
            self.state = "in_frame"
            self.state_words = 0
            self.fas_misses = 0
            self.frames_in_frame = 0
            self.bip = 0
        elif self.position == 0:
            if fas_good:
                self.fas_misses = 0
            else:
                self.fas_misses += 1
                self.counters[FAS_ERRORS] += 1
                if self.fas_misses == 5:
                    self.counters[OOF_ENTRIES] += 1
                    self.multiframe.clear()
                    self.state = "hunt"
                    self.state_words = 0
                    self.group_words = 0
                    self._count_lof_words(False)
                    return
        self._count_lof_words(True)
        self.in_frame_visits.append(self.visit)
        self._receive(aligned ^ KEYSTREAM[self.position])

    def _count_lof_words(self, in_frame):
        if in_frame != self.lof_in_frame:
            self.lof_in_frame = in_frame
            self.state_words = 0
        self.state_words += 1
        if not in_frame and self.state_words >= FRAME_WORDS * self.lof_set:
            self.lof = True
        if in_frame and self.state_words >= FRAME_WORDS * self.lof_clear:
            self.lof = False

    def _receive(self, plain):
        row, word = divmod(self.position, ROW_WORDS)
        values = word_bytes(plain)
        if word == 0:
            self._overhead(row, values)
            self.bip ^= values[14] ^ values[15]
        elif word < FEC_FIRST_WORD:
            self.bip ^= parity_byte(values)
            if word != STUFF_WORD:
                if row == 3 and word == 1 and self._vote() == 3:
                    self._demap(values[1:])
                else:
                    self._demap(values)
        if self.position == FRAME_WORDS - 1:
            self.bip_history = [self.bip, self.bip_history[0]]
            self.bip = 0
            self.frames_in_frame += 1

    def _vote(self):
        first, second, third = [value & 3 for value in self.jc_bytes]
        return (first & second) | (first & third) | (second & third)

    def _overhead(self, row, values):
        checked = self.frames_in_frame >= 2
        if row == 0:
            self.mfas = values[6]
            self.multiframe.frame(self.mfas)
            self.tti[0][self.mfas % 64] = values[7]
            if checked:
                self.counters[SM_BIP] += bit_count(values[8] ^ self.bip_history[1])
            bei = values[9] >> 4
            self.counters[SM_BEI] += bei if bei <= 8 else 0
            self.sm_bdi = (values[9] >> 3) & 1
        if row == 2:
            self.tti[1][self.mfas % 64] = values[9]
            if checked:
                self.counters[PM_BIP] += bit_count(values[10] ^ self.bip_history[1])
            bei = values[11] >> 4
            self.counters[PM_BEI] += bei if bei <= 8 else 0
            self.pm_bdi = (values[11] >> 3) & 1
        if row < 3:
            self.jc_bytes[row] = values[15]
        else:
            vote = self._vote()
            if vote == 1:
                self.counters[NJO_COUNT] += 1
                self._demap([values[15]])
            elif vote == 3:
                self.counters[PJO_COUNT] += 1

    def _demap(self, values):
        self.residue.extend(values)
        while len(self.residue) >= WORD_BYTES:
            self.client.append(bytes_word(self.residue[:WORD_BYTES]))
            del self.residue[:WORD_BYTES]


# Hub fill rule of the testbench. Round r is idle when floor((r + 1) q) >
# floor(r q), with q = 1 - (47/48) (P / 941 ps), so every port keeps the line
# rate that it has at 941 ps with one idle round in 48.

REFERENCE_PERIOD_PS = 941


def idle_numerator(period_ps):
    return 48 * REFERENCE_PERIOD_PS - 47 * period_ps


def round_idle(round_index, period_ps):
    numerator = idle_numerator(period_ps)
    denominator = 48 * REFERENCE_PERIOD_PS
    return (round_index + 1) * numerator // denominator > round_index * numerator // denominator


def hub_rates(period_ps):
    busy = 1 - idle_numerator(period_ps) / (48 * REFERENCE_PERIOD_PS)
    port_bps = 128 * busy / (PORTS * period_ps * 1e-12)
    return busy, port_bps, PORTS * port_bps * 237 / ROW_WORDS


# Rate arithmetic

def rates(rx_period_ns=0.941, slot_fill=0.979):
    rx_hz = 1e9 / rx_period_ns
    client_bps = 10.3125e9
    line_bps = client_bps * ROW_WORDS / 237
    port_words = line_bps / 128
    frame_us = FRAME_WORDS / port_words * 1e6
    hub_fill = PORTS * port_words / 1.0625e9
    slot_bps = 1.0625e9 / PORTS * 128
    total = 1.0625e9 * slot_fill * 128 * 237 / ROW_WORDS
    egress_cap = 128 / 12e-9
    nominal = client_bps / 128 * 12e-9 * 2 ** 24
    bench = rx_hz * (47 / 48) * 128 * 237 / ROW_WORDS
    grade_fill, grade_port, grade_payload = hub_rates(800)
    lines = [
        ("OTU2e line rate", f"{line_bps / 1e9:.4f} Gb/s"),
        ("frame period", f"{frame_us:.3f} us"),
        ("slot capacity a port", f"{slot_bps / 1e9:.3f} Gb/s"),
        ("hub slot fill at line rate", f"{hub_fill * 100:.2f} %"),
        ("client words a port", f"{client_bps / 128 / 1e6:.3f} M words/s"),
        ("client payload, 12 ports, 97.9% fill", f"{total / 1e9:.3f} Gb/s"),
        ("egress cap a port", f"{egress_cap / 1e9:.3f} Gb/s, {egress_cap / client_bps * 100 - 100:.1f} % above the client"),
        ("NCO_NOMINAL for 10.3125 Gb/s", f"{nominal:.0f} (0x{round(nominal):06X})"),
        ("NCO_NOMINAL reset value", f"{0xF7873C} (0x{0xF7873C:06X}), {(0xF7873C / nominal - 1) * 1e6:+.0f} ppm"),
        ("bench, 0.941 ns, one idle round in 48", f"{bench / 1e9:.3f} Gb/s"),
        ("bench, 0.800 ns, fill rule", f"{grade_fill * 100:.2f} % fill, {grade_port / 1e9:.4f} Gb/s a port, "
                                       f"{grade_payload / 1e9:.3f} Gb/s"),
    ]
    return lines


# Rate FIFO and loop filter

def loop_run(ppm=0.0, fill_rule=True, rows=160, target=6, kp_shift=14, ki_shift=9,
             nominal=0xF7873C, rx_period=0.941, cl_period=1.000, start_fill=0):
    """Cycle model of one port's FIFO between the line slots and its NCO.

    Returns a dict of figures. Sync latencies are the block's: two flops into
    cl_clk for the write pointer and the row toggle, and a pipeline of eight
    rx_clk cycles from the line pins to the FIFO write.
    """
    period_ps = round(rx_period * 1000)
    rx_period = rx_period * (1 - ppm * 1e-6)
    pipeline_ns = 8 * rx_period
    sync_ns = 2.5 * cl_period
    events = []
    position = 0
    rx_cycle = 0
    row_count = 0
    while row_count < rows:
        slot_time = rx_cycle * rx_period
        round_index = rx_cycle // PORTS
        rx_cycle += PORTS
        if fill_rule and round_idle(round_index, period_ps):
            continue
        row, word = divmod(position, ROW_WORDS)
        arrival = slot_time + pipeline_ns + sync_ns
        if word == 0:
            events.append((arrival, "row"))
            row_count += 1
        elif word != STUFF_WORD and word < FEC_FIRST_WORD:
            events.append((arrival, "write"))
        position = (position + 1) % FRAME_WORDS
    end_time = events[-1][0]

    writes = start_fill
    reads = 0
    phase = 0
    increment = nominal
    integral = 0
    running = False
    started = False
    turn_count = 255
    pending_sample = False
    samples = []
    fills = []
    underflows = 0
    overflows = 0
    event_index = 0
    cl_cycle = 0
    while True:
        now = cl_cycle * cl_period
        if now > end_time:
            break
        while event_index < len(events) and events[event_index][0] <= now:
            kind = events[event_index][1]
            if kind == "write":
                if writes - reads >= FIFO_DEPTH:
                    overflows += 1
                else:
                    writes += 1
            else:
                pending_sample = True
            event_index += 1
        if cl_cycle % PORTS == 0:
            fill = writes - reads
            row_started = pending_sample
            if pending_sample:
                pending_sample = False
                # fill less the NCO phase, eight fraction bits
                error = ((fill - target) << 8) - (phase >> 16)
                if started:
                    integral = max(-(1 << 23), min((1 << 23) - 1, integral + ((error << ki_shift) >> 8)))
                    increment = nominal + ((error << kp_shift) >> 8) + integral
                    increment = max(0, min((1 << 24) - 1, increment))
                elif not running:
                    running = True
                    integral = 0
                    increment = nominal
                samples.append(fill)
            if row_started or turn_count < 227 or fill >= FIFO_DEPTH - 3:
                step = min((1 << 24) - 1, increment + (increment >> 5))
            else:
                step = (increment >> 1) + (increment >> 4) + (increment >> 5) + (increment >> 6)
            missed = False
            if started:
                phase += step
                if phase >> 24:
                    phase &= (1 << 24) - 1
                    if fill > 0:
                        reads += 1
                    else:
                        underflows += 1
                        missed = True
            if row_started:
                turn_count = 1
            elif not missed:
                turn_count = min(255, turn_count + 1)
            if not started and running and fill > 0 and fill >= target:
                started = True
            if running:
                fills.append(writes - reads)
        cl_cycle += 1

    settled = len(samples)
    for index in range(len(samples) - 1, -1, -1):
        if abs(samples[index] - target) > 1:
            break
        settled = index
    late = fills[len(fills) // 2:]
    return {
        "ppm": ppm,
        "rows": len(samples),
        "settled_row": settled,
        "settled_frames": settled / ROWS,
        "min_fill": min(fills),
        "max_fill": max(fills),
        "late_min_fill": min(late),
        "late_max_fill": max(late),
        "underflows": underflows,
        "overflows": overflows,
        "first_samples": samples[:12],
        "last_samples": samples[-8:],
    }


# CONFIG_DONE, bit 12 of DOMAIN_STATUS, cycle by cycle in reg_clk

def config_done_trace(config_status, clears=(), masked=True, start=0):
    """CONFIG_DONE and csr_irq in each cycle, from CONFIG_STATUS in each cycle
    and the cycles in which a write of 1 to bit 12 is made. The reg domain's
    reset ends before cycle 0, and start is the bit's value in cycle 0."""
    done = start
    busy_before = 0
    irq = 0
    trace = []
    for cycle, busy in enumerate(config_status):
        trace.append((done, irq))
        irq = int(done and masked)
        ended = busy_before and not busy
        done = int(ended or (done and cycle not in clears))
        busy_before = busy
    return trace


def config_done_check():
    """The cases of the interface specification, section Configuration."""
    copy = [0, 1, 1, 1, 1, 0, 0, 0, 0]
    cases = [
        ("copy after a write", copy, (), 0, [0, 0, 0, 0, 0, 0, 1, 1, 1]),
        ("clear before the end", copy, (3,), 0, [0, 0, 0, 0, 0, 0, 1, 1, 1]),
        ("clear in the cycle of the end", copy, (5,), 0, [0, 0, 0, 0, 0, 0, 1, 1, 1]),
        ("clear one cycle after the end", copy, (6,), 0, [0, 0, 0, 0, 0, 0, 1, 0, 0]),
        ("write while set", copy, (), 1, [1, 1, 1, 1, 1, 1, 1, 1, 1]),
        ("write while set, clear during its copy", copy, (2,), 1, [1, 1, 1, 0, 0, 0, 1, 1, 1]),
        ("after a reg reset", [1, 1, 1, 0, 0], (), 0, [0, 0, 0, 0, 1]),
        ("domain held in reset", [1] * 6, (), 0, [0] * 6),
        ("two copies back to back", [0, 1, 1, 1, 1, 1, 1, 0, 0], (), 0, [0, 0, 0, 0, 0, 0, 0, 0, 1]),
    ]
    failures = 0
    for name, config_status, clears, start, expected in cases:
        trace = config_done_trace(config_status, clears, start=start)
        done = [bit for bit, _ in trace]
        irq = [bit for _, bit in trace]
        report = f"config done {name}: {done}"
        if done != expected or irq != [0] + done[:-1]:
            failures += 1
            report += f"  MISMATCH, expected {expected} and csr_irq one cycle later"
        print(report)
    return failures


# Vector files for the testbench

VECTOR_PORTS = [(3, 37, 200), (8, 101, 17)]
VECTOR_FRAMES = 4
VECTOR_PREROLL = 20
VECTOR_SEED = 0x5A17
LOCK_FRAMES = (1, 2)


def vector_plan(sequence):
    plan = FramePlan()
    if sequence == 1:
        plan.jc = JC_NEGATIVE
        plan.bad_jc_byte = 1
        plan.sm_bei, plan.pm_bei = 5, 12
    elif sequence == 2:
        plan.jc = JC_POSITIVE
        plan.bad_jc_byte = 0
        plan.sm_bei, plan.pm_bei = 9, 8
        plan.pm_bdi = 1
    elif sequence == 3:
        plan.jc_code_10 = True
        plan.bad_jc_byte = 2
        plan.fas_mask = 1 << 21
        plan.mfas_mask = 0x21
        plan.sm_bip_mask, plan.pm_bip_mask = 0x15, 0x80
        plan.sm_bei, plan.pm_bei = 3, 1
        plan.sm_bdi = 1
    return plan


def tti_message(port, layer):
    return [(port << 4 | layer << 3) * 2 + n * 7 + 1 & 0xFF for n in range(64)]


def make_vector_port(port, offset, mfas):
    tti = [tti_message(port, 0), tti_message(port, 1)]
    source = PortTx(port, offset, seed=VECTOR_SEED, first_word=FRAME_WORDS - VECTOR_PREROLL,
                    mfas=(mfas - 1) & 0xFF, plan=vector_plan, tti=tti, first_sequence=-1)
    lines = [source.next_line() for _ in range(VECTOR_PREROLL + VECTOR_FRAMES * FRAME_WORDS)]
    results = {}
    for lock_frame in LOCK_FRAMES:
        # Hunt only from the visit after the FAS of the frame before lock_frame - 1.
        hunt_from = VECTOR_PREROLL + (lock_frame - 1) * FRAME_WORDS
        receiver = PortRx(hunt_from=hunt_from, first_group=offset // HUNT_OFFSETS)
        for line in lines:
            receiver.push(line)
        first_visit = receiver.in_frame_visits[0] if receiver.in_frame_visits else None
        expected_first = VECTOR_PREROLL + lock_frame * FRAME_WORDS + 2
        if first_visit != expected_first:
            raise RuntimeError(f"port {port}: lock at visit {first_visit}, expected {expected_first}")
        results[lock_frame] = receiver
    client_base = source.frame_log[LOCK_FRAMES[0]]["word1_index"]
    client_end = source.client_index
    client = [client_byte(VECTOR_SEED, port, index) for index in range(client_base, client_end)]
    return source, lines, results, client_base, client


def write_vectors(folder):
    folder.mkdir(parents=True, exist_ok=True)
    line_rows = []
    client_rows = []
    info = [len(VECTOR_PORTS), VECTOR_PREROLL + VECTOR_FRAMES * FRAME_WORDS]
    for port, offset, mfas in VECTOR_PORTS:
        source, lines, results, client_base, client = make_vector_port(port, offset, mfas)
        padded = client + [0] * (-len(client) % WORD_BYTES)
        info += [port, len(client_rows), len(client)]
        for lock_frame in LOCK_FRAMES:
            receiver = results[lock_frame]
            start = source.frame_log[lock_frame]["word1_index"] - client_base
            expected = [bytes_word(client[start + n * 16:start + n * 16 + 16])
                        for n in range((len(client) - start) // 16)]
            if receiver.client != expected:
                raise RuntimeError(f"port {port}: receiver and source disagree on the client stream")
            status = (receiver.sm_bdi << STATUS_SM_BDI | receiver.pm_bdi << STATUS_PM_BDI
                      | receiver.multiframe.oom << STATUS_OOM)
            info += [start, len(receiver.client), status]
            info += receiver.counters[:8]
            for layer in range(2):
                for index in range(0, 64, 4):
                    info.append(bytes_word(receiver.tti[layer][index:index + 4]))
        line_rows += [f"{line:032x}" for line in lines]
        client_rows += [f"{bytes_word(padded[n:n + 16]):032x}" for n in range(0, len(padded), 16)]
    header = "// Generated by model/frm_model.py vectors; do not edit.\n"
    (folder / "vectors_line.hex").write_text(header + "\n".join(line_rows) + "\n")
    (folder / "vectors_client.hex").write_text(header + "\n".join(client_rows) + "\n")
    (folder / "vectors_info.hex").write_text(header + "\n".join(f"{value:08x}" for value in info) + "\n")
    return len(line_rows), len(client_rows), len(info)


# Self-check of generator against receiver

def multiframe_check():
    """MFAS sequences with their OOM state after each frame."""
    cases = [
        ("in sequence", [7, 8, 9], [1, 0, 0]),
        ("wrap", [255, 0, 1], [1, 0, 0]),
        ("one frame in sequence", [7, 9, 10], [1, 1, 0]),
        ("four wrong", [11, 12, 99, 99, 99, 99, 17], [1, 0, 0, 0, 0, 0, 0]),
        ("five wrong", [11, 12, 99, 99, 99, 99, 99, 100, 101], [1, 0, 0, 0, 0, 0, 1, 0, 0]),
        ("match restarts the count", [1, 2, 50, 50, 5, 60, 60, 60, 60, 10], [1, 0, 0, 0, 0, 0, 0, 0, 0, 0]),
    ]
    failures = 0
    for name, values, expected in cases:
        multiframe = Multiframe()
        states = []
        for value in values:
            multiframe.frame(value)
            states.append(int(multiframe.oom))
        report = f"multiframe {name}: OOM {states}"
        if states != expected:
            failures += 1
            report += f"  MISMATCH, expected {expected}"
        print(report)
    return failures


def fill_rule_check():
    """The hub's rule against one idle round in 48 at 941 ps, and its rate at
    800 ps against that at 941 ps."""
    failures = 0
    rounds = 48 * 941
    idle = [r for r in range(rounds) if round_idle(r, 941)]
    report = f"fill rule 941 ps: {len(idle)} idle rounds of {rounds}"
    if idle != [r for r in range(rounds) if r % 48 == 47]:
        failures += 1
        report += "  MISMATCH, expected one in 48"
    print(report)
    rounds = 2823 * 4
    idle = sum(round_idle(r, 800) for r in range(rounds))
    report = f"fill rule 800 ps: {idle} idle rounds of {rounds}, {hub_rates(800)[1] / 1e9:.4f} Gb/s a port"
    if idle * 2823 != 473 * rounds or abs(hub_rates(800)[1] / hub_rates(941)[1] - 1) > 1e-12:
        failures += 1
        report += "  MISMATCH, expected 473 in 2823 and the rate of 941 ps"
    print(report)
    return failures


def self_check():
    import random
    generator = random.Random(7)
    failures = multiframe_check()
    failures += config_done_check()
    failures += fill_rule_check()
    first_bits = (KEYSTREAM[0] >> 48) & 0xFFFFFFFF
    print(f"first keystream bits {first_bits:08X}")
    if first_bits != 0xFFFF4E91:
        print("keystream does not start FFFF 4E91  MISMATCH")
        failures += 1
    for trial in range(6):
        port = generator.randrange(PORTS)
        offset = generator.randrange(128)

        def plan_of(sequence, trial=trial):
            plan = FramePlan()
            plan.jc = (sequence + trial) % 3
            plan.jc_code_10 = sequence % 2 == 1
            plan.bad_jc_byte = [None, 0, 1, 2][sequence % 4]
            plan.sm_bip_mask = 0x81 if sequence == 4 else 0
            plan.pm_bei = sequence % 16
            plan.sm_bdi = sequence & 1
            plan.fas_mask = 1 << 7 if sequence == 5 else 0
            return plan

        tti = [[generator.randrange(256) for _ in range(64)] for _ in range(2)]
        source = PortTx(port, offset, seed=trial + 1, first_word=generator.randrange(FRAME_WORDS),
                        mfas=generator.randrange(256), plan=plan_of, tti=tti)
        receiver = PortRx()
        for _ in range(8 * FRAME_WORDS):
            receiver.push(source.next_line())
        lock = None
        for sequence, entry in sorted(source.frame_log.items()):
            start = entry["word1_index"]
            if start is not None and receiver.client and receiver.client[0] == \
                    bytes_word([client_byte(trial + 1, port, start + n) for n in range(16)]):
                lock = sequence
                break
        if lock is None:
            print(f"offset {offset:3d} port {port:2d} never locked  MISMATCH")
            failures += 1
            continue
        start = source.frame_log[lock]["word1_index"]
        stream = [client_byte(trial + 1, port, start + n) for n in range(len(receiver.client) * 16)]
        good = [bytes_word(stream[n:n + 16]) for n in range(0, len(stream), 16)] == receiver.client
        expected_bip = 2 if lock <= 2 else 0
        report = (f"offset {offset:3d} port {port:2d} locked at frame {lock}, "
                  f"{len(receiver.client)} words, counters {receiver.counters[:8]}")
        if not good or receiver.counters[SM_BIP] != expected_bip or receiver.counters[FAS_ERRORS] != 1:
            failures += 1
            report += "  MISMATCH"
        print(report)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Caracal-FRM reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("rates", help="print the rate arithmetic")
    loop = commands.add_parser("loop", help="simulate the FIFO loop filter")
    loop.add_argument("--rows", type=int, default=160)
    commands.add_parser("check", help="send frames through the receiver and compare, and check CONFIG_DONE")
    vectors = commands.add_parser("vectors", help="write the testbench vector files")
    vectors.add_argument("--out", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    arguments = parser.parse_args()

    if arguments.command == "rates":
        for name, value in rates():
            print(f"{name:40s} {value}")
    elif arguments.command == "loop":
        print(f"{'case':28s} {'settled':>8s} {'fill':>7s} {'late':>7s} {'under':>5s} {'over':>5s}  first samples")
        cases = [("0 ppm, 47/48 fill", {}), ("+100 ppm", {"ppm": 100}), ("-100 ppm", {"ppm": -100}),
                 ("+1000 ppm", {"ppm": 1000}), ("-1000 ppm", {"ppm": -1000}), ("+5000 ppm", {"ppm": 5000}),
                 ("100% fill", {"fill_rule": False}), ("0 ppm, start at fill 3", {"start_fill": 3}),
                 ("0 ppm, rx_clk 800 ps", {"rx_period": 0.800}),
                 ("+100 ppm, rx_clk 800 ps", {"ppm": 100, "rx_period": 0.800})]
        for name, options in cases:
            result = loop_run(rows=arguments.rows, **options)
            print(f"{name:28s} {result['settled_frames']:7.2f}f "
                  f"{result['min_fill']:3d}..{result['max_fill']:<3d} "
                  f"{result['late_min_fill']:3d}..{result['late_max_fill']:<3d} "
                  f"{result['underflows']:5d} {result['overflows']:5d}  {result['first_samples']}")
    elif arguments.command == "check":
        return 1 if self_check() else 0
    elif arguments.command == "vectors":
        counts = write_vectors(arguments.out)
        print(f"wrote {counts[0]} line words, {counts[1]} client words and {counts[2]} info words to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
