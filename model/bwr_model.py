# ==========================================================================
# bwr_model.py : bit-accurate port-cycle reference model of bwr
# ==========================================================================

from dataclasses import dataclass, field

import numpy as np

# --------------------------------------------------------------------------
# Pipeline figures
# --------------------------------------------------------------------------

LAT      = 276
D        = 10
FFE_TAPS = 2

# --------------------------------------------------------------------------
# Cross-clock slack in clk_ln cycles
# --------------------------------------------------------------------------
# These latencies are left free to the RTL. Each figure is an upper bound, and
# a stimulus whose expected outputs would depend on one of them is refused with
# StimulusError rather than guessed.

MAC_ACCEPT      = 16      # word offered to word in the descriptor FIFO
MAC_TO_LN       = 24      # word in the FIFO to word seen by the burst timer
FIFO_ROOM       = 24      # word popped to its slot free on the clk_mac side
READY_SLACK     = 48      # reset released to mac_desc_ready high
PROMOTE_SLACK   = 16      # head retired to next head promoted and armed
STATUS_SLACK    = 32      # max(ke, kv) to status word pushed
STATUS_GUARD    = 32      # status word pushed to status word delivered
HANDOFF_SLACK   = 2       # head retired at once to the queued head behind it
VGA_ARM_SLACK   = 16      # arm to starting code at vga_code
VGA_RESET_SLACK = 16      # rst_ln_n released to vga_code back at 32
AXI_GUARD       = 64      # AXI write start to the nearest arm
RESET_EDGE      = 16      # descriptor words accepted this close to a reset
RESET_QUIET     = 64      # rst_ln_n released to samples counted again
FEC_RESET_SLACK = 2       # fec cycles left open at the start of rst_ln_n
MAC_PERIOD      = 3.215 / 0.9645

# --------------------------------------------------------------------------
# Constants of the function
# --------------------------------------------------------------------------

LANES          = 48
GROUPS         = 6
LINE_TIME_MOD  = 1 << 20
WINDOW_RECORDS = 512
CENTER         = 255
SHORT_SPACING  = 160
START_SPACING  = 8
VGA_LATENCY    = 12
VGA_RESET      = 32
TRIM_NO_BURST  = 64
BURST_NUMBERS  = 64
NUMBER_MASK    = 3

DB2 = [0,  0,  12, 19, 24, 28, 31, 34, 36, 38, 40, 42, 43, 45, 46, 47,
       48, 49, 50, 51, 52, 53, 54, 54, 55, 56, 57, 57, 58, 58, 59, 60]

TRIM = [25, 27, 29, 30, 32,  34,  36,  38,  40,  43,  45,  48,  51,  54,  57,  60,
        64, 68, 72, 76, 81,  85,  90,  96,  101, 107, 114, 121, 128, 135, 143, 152]

RECIPROCAL = [0] * 128 + [65536 // m for m in range(128, 256)]

# --------------------------------------------------------------------------
# Register map
# --------------------------------------------------------------------------

GAIN_WINDOW = 0x004
GAIN_TARGET = 0x008
LMS_CTRL    = 0x00C
COEF0       = 0x010
SOFT_THRESH = 0x020

REGISTER_MASK = {
    GAIN_WINDOW:  0x000003FF,
    GAIN_TARGET:  0x003F1FFF,
    LMS_CTRL:     0x00007FF1,
    COEF0:        0x000003FF,
    COEF0 + 4:    0x000003FF,
    COEF0 + 8:    0x000003FF,
    COEF0 + 12:   0x000003FF,
    SOFT_THRESH:  0x00FFFFFF,
}


class StimulusError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def main_tap(taps):
    return 1 if taps >= 3 else 0


def reached(line_time, x):
    return (line_time - x) % LINE_TIME_MOD < LINE_TIME_MOD // 2


def in_window(line_time, start, half):
    return (line_time - (start - half)) % LINE_TIME_MOD <= 2 * half


# --------------------------------------------------------------------------
# Stimulus and results
# --------------------------------------------------------------------------

@dataclass
class Stimulus:
    cycles:     int
    adc_data:   np.ndarray
    adc_valid:  np.ndarray
    cfg_sync:   np.ndarray
    mac_words:  list = field(default_factory=list)
    axi_writes: list = field(default_factory=list)
    resets:     list = field(default_factory=list)


@dataclass(frozen=True)
class Config:
    window:     int
    percentile: int
    target:     int
    afe_delay:  int
    lms_enable: bool
    mu:         int
    tgt:        int
    coef:       tuple
    thresholds: tuple


@dataclass
class Descriptor:
    tag:        int
    length:     int
    rate25:     bool
    code:       int
    start:      int
    half:       int
    promote_lo: int = 0
    promote_hi: int = 0
    queued:     bool = False
    armed:      bool = False
    started:    bool = False
    arm_lo:     int = 0
    arm_hi:     int = 0
    config:     Config = None


@dataclass
class Burst:
    index:      int
    descriptor: Descriptor
    k0:         int
    bnum:       int
    config:     Config
    short:      bool
    ke:         int = None
    killed:     bool = False
    kw:         int = None
    kv:         int = None
    km:         int = None
    bin:        int = None
    vga:        int = None
    trim:       int = None
    phase:      int = None


@dataclass
class StatusEvent:
    kind:       str
    descriptor: Descriptor = None
    burst:      Burst = None
    bnum:       int = 0
    push_lo:    int = 0
    push_hi:    int = 0
    deliver_hi: int = 0
    reset_at:   int = None
    word:       int = None


@dataclass
class Result:
    fec_hard:   np.ndarray
    fec_soft:   np.ndarray
    fec_valid:  np.ndarray
    fec_sob:    np.ndarray
    fec_eob:    np.ndarray
    fec_rate25: np.ndarray
    fec_care:   np.ndarray
    vga_code:   np.ndarray
    vga_update: np.ndarray
    vga_care:   np.ndarray
    status:     list
    bursts:     list
    events:     list


# --------------------------------------------------------------------------
# Configuration registers
# --------------------------------------------------------------------------

class Registers:
    def __init__(self, taps):
        self.taps = taps
        self.reset()

    def reset(self):
        self.value = {
            GAIN_WINDOW: 64,
            GAIN_TARGET: 0x000818E6,
            LMS_CTRL:    0x000040A1,
            COEF0:       0,
            COEF0 + 4:   0,
            COEF0 + 8:   0,
            COEF0 + 12:  0,
            SOFT_THRESH: 0x00402010,
        }
        self.value[COEF0 + 4 * main_tap(self.taps)] = 256

    def write(self, address, data):
        offset = address & 0xFFC
        if offset not in REGISTER_MASK:
            return
        if COEF0 <= offset <= COEF0 + 12 and (offset - COEF0) // 4 >= self.taps:
            return
        self.value[offset] = data & REGISTER_MASK[offset]

    def config(self):
        window = self.value[GAIN_WINDOW]
        target = self.value[GAIN_TARGET]
        lms = self.value[LMS_CTRL]
        thresh = self.value[SOFT_THRESH]
        return Config(
            window     = max(window, 16),
            percentile = target & 0xFF,
            target     = max((target >> 8) & 0x1F, 1),
            afe_delay  = (target >> 16) & 0x3F,
            lms_enable = bool(lms & 1),
            mu         = (lms >> 4) & 0xF,
            tgt        = (lms >> 8) & 0x7F,
            coef       = tuple(signed(self.value[COEF0 + 4 * k], 10) for k in range(self.taps)),
            thresholds = (thresh & 0xFF, (thresh >> 8) & 0xFF, (thresh >> 16) & 0xFF),
        )


# --------------------------------------------------------------------------
# Descriptor port: MAC FIFO and word assembly
# --------------------------------------------------------------------------
# Words are assembled in order. Acceptance and pop times are kept as
# intervals, because the FIFO latency across clk_mac is free.

@dataclass
class Word:
    offer:   int
    value:   int
    acc_lo:  int = None
    acc_hi:  int = None
    used_lo: int = None
    used_hi: int = None


class DescriptorPort:
    def __init__(self, words):
        self.words = [Word(cycle, value) for cycle, value in words]
        self.next = 0
        self.first = None
        self.segment_first = 0
        self.segment_lo = 0
        self.segment_hi = 0

    def acceptance(self, w):
        word = self.words[w]
        if word.acc_lo is not None:
            return word
        lo = max(word.offer, self.segment_lo)
        hi = max(word.offer, self.segment_hi) + MAC_ACCEPT
        if w > self.segment_first:
            before = self.acceptance(w - 1)
            if before is None:
                return None
            lo = max(lo, before.acc_lo + 1)
            hi = max(hi, before.acc_hi + 4)
        if w - 4 >= self.segment_first:
            room = self.words[w - 4]
            if room.used_hi is None:
                return None
            lo = max(lo, room.used_lo)
            hi = max(hi, room.used_hi + FIFO_ROOM)
        word.acc_lo = lo
        word.acc_hi = hi
        return word

    def drop(self, w, free_lo, free_hi):
        word = self.words[w]
        word.used_lo = max(word.acc_lo + 2, free_lo)
        word.used_hi = max(word.acc_hi + MAC_TO_LN, free_hi) + PROMOTE_SLACK

    def assemble(self, k, free_lo, free_hi):
        while self.next < len(self.words):
            w = self.next
            word = self.acceptance(w)
            if word is None or word.acc_lo + 2 > k:
                return None
            if word.value >> 31:
                if self.first is not None:
                    self.drop(self.first, free_lo, free_hi)
                self.first = w
            elif self.first is None:
                self.drop(w, free_lo, free_hi)
            else:
                first = self.first
                self.first = None
                self.next = w + 1
                return first, w
            self.next = w + 1
        return None

    def reset(self, start, end):
        for w in range(self.segment_first, self.next):
            word = self.words[w]
            if word.acc_hi >= start - 8 and word.acc_lo < start + RESET_EDGE:
                raise StimulusError(
                    f"descriptor word {w} (offered at {word.offer}) may be accepted "
                    f"at the reset at {start}")

        if self.first is not None:
            self.words[self.first].used_lo = start
            self.words[self.first].used_hi = start
            self.first = None

        pending = len(self.words)
        for w in range(self.next, len(self.words)):
            word = self.acceptance(w)
            if word is not None and word.acc_hi < start - 8:
                word.used_lo = start
                word.used_hi = start
                continue
            if word is None or word.acc_lo >= start + RESET_EDGE:
                pending = w
                break
            raise StimulusError(
                f"descriptor word {w} (offered at {word.offer}) may be accepted "
                f"at the reset at {start}")

        for w in range(pending, len(self.words)):
            self.words[w].acc_lo = None
            self.words[w].acc_hi = None
        self.next = pending
        self.segment_first = pending
        self.segment_lo = end
        self.segment_hi = end + READY_SLACK


def decode_descriptor(first, second):
    return Descriptor(
        tag    = first & 0x7F,
        length = max((first >> 14) & 0x1FFFF, 1),
        rate25 = bool((first >> 13) & 1),
        code   = (first >> 7) & 0x3F,
        start  = (second >> 11) & 0xFFFFF,
        half   = second & 0x7FF,
    )


# --------------------------------------------------------------------------
# Line time
# --------------------------------------------------------------------------

def line_time(cfg_sync):
    times = np.zeros(len(cfg_sync), dtype=np.int64)
    value = 0
    previous = 0
    for k, sync in enumerate(cfg_sync):
        value = 0 if (sync and not previous) else (value + 1) % LINE_TIME_MOD
        previous = sync
        times[k] = value
    return times


@dataclass
class ResetEvent:
    start: int
    end:   int
    line:  bool


def reset_events(resets):
    events = []
    for start, length, which in resets:
        if which & 1:
            events.append(ResetEvent(start, start + length, True))
        if which & 2:
            events.append(ResetEvent(start, start + int(np.ceil(length * MAC_PERIOD)) + 4, False))
    return sorted(events, key=lambda event: event.start)


# --------------------------------------------------------------------------
# Burst timer: arming, acceptance, retirement
# --------------------------------------------------------------------------

class BurstTimer:
    def __init__(self, stimulus, taps):
        self.stimulus = stimulus
        self.taps = taps
        self.times = line_time(stimulus.cfg_sync)
        self.port = DescriptorPort(stimulus.mac_words)
        self.registers = Registers(taps)
        self.resets = reset_events(stimulus.resets)
        self.bursts = []
        self.events = [StatusEvent("reset", push_lo=-RESET_QUIET, push_hi=-RESET_QUIET)]
        self.arms = []
        self.nodesc = []

    def time_at(self, k):
        last = len(self.times) - 1
        if k <= last:
            return int(self.times[k])
        return (int(self.times[last]) + k - last) % LINE_TIME_MOD

    def run(self):
        stimulus = self.stimulus
        valid = stimulus.adc_valid
        writes = sorted(stimulus.axi_writes)
        write_index = 0

        head = None
        burst = None
        bnum = 0
        last_start = None
        free_lo, free_hi = 0, 0
        handoff = None
        after_end = False
        reset_until = -1
        quiet_until = -1

        for k in range(stimulus.cycles):
            t = int(self.times[k])

            # Resets
            starting = [event for event in self.resets if event.start == k]
            if starting:
                line = [event for event in starting if event.line]
                if line:
                    end = max(event.end for event in line)
                    if burst is not None:
                        if not (valid[k] and k - burst.k0 < burst.descriptor.length):
                            raise StimulusError(f"burst from {burst.k0} ends as rst_ln_n starts at {k}")
                        burst.killed = True
                        burst.ke = k - 1
                        burst = None
                    head = None
                    handoff = None
                    bnum = 0
                    last_start = None
                    self.registers.reset()
                    reset_until = end
                    quiet_until = end + RESET_QUIET
                    free_lo, free_hi = end + 1, end + 8
                    self.events.append(StatusEvent("reset", push_lo=end, push_hi=end + RESET_QUIET,
                                                   reset_at=k))
                elif head is not None and head.promote_hi >= k - 8:
                    raise StimulusError(f"descriptor tag {head.tag} may become head at the rst_mac_n at {k}")
                self.port.reset(k, max(event.end for event in starting))

            # AXI writes
            while write_index < len(writes) and writes[write_index][0] <= k:
                cycle, address, data = writes[write_index]
                self.registers.write(address, data)
                write_index += 1

            if k >= reset_until:

                # Burst end and head retirement
                if burst is not None:
                    if not (valid[k] and k - burst.k0 < burst.descriptor.length):
                        burst.ke = k - 1
                        self.events.append(StatusEvent("burst", descriptor=burst.descriptor,
                                                       burst=burst, bnum=burst.bnum))
                        burst = None
                        head = None
                        free_lo, free_hi = k, k - 1
                        handoff = k
                        after_end = True

                # No burst in the arrival window
                if head is not None and head.armed and not head.started:
                    if reached(t, head.start + head.half + 8):
                        self.events.append(StatusEvent("noburst", descriptor=head, bnum=bnum,
                                                       push_lo=k, push_hi=k + STATUS_SLACK))
                        head = None
                        free_lo, free_hi = k + 1, k
                        handoff = None

                # Promotion to head
                if head is None and burst is None and k >= free_lo:
                    pair = self.port.assemble(k, free_lo, free_hi)
                    if pair is not None:
                        head = self.promote(k, pair, free_hi, handoff)
                        handoff = None
                        if reached(t, head.start + head.half):
                            self.events.append(StatusEvent("noburst", descriptor=head, bnum=bnum,
                                                           push_lo=k,
                                                           push_hi=head.promote_hi + STATUS_SLACK))
                            free_lo, free_hi = k + 1, head.promote_hi
                            if head.queued:
                                handoff = head.promote_hi + HANDOFF_SLACK
                                # The head behind the first one after a burst
                                # can start from max(ke + 1, K + 4), T_K being
                                # this head's S + W.
                                if after_end:
                                    reach = k - (t - head.start - head.half) % LINE_TIME_MOD
                                    handoff = max(handoff, reach + 3)
                            head = None
                        after_end = False

                # Arming
                if head is not None and not head.armed and reached(t, head.start - head.half - 4):
                    head.armed = True
                    head.arm_lo = k
                    head.arm_hi = max(k, head.promote_hi)
                    head.config = self.registers.config()
                    self.arms.append(head)

            # Samples
            if k < quiet_until:
                if k >= reset_until - 1 and valid[k]:
                    raise StimulusError(f"adc_valid at {k} while rst_ln_n is being released")
                continue
            if not valid[k] or burst is not None:
                continue
            window = head is not None and head.armed and in_window(t, head.start, head.half)
            if window and head.arm_lo < head.arm_hi and k <= head.arm_hi:
                raise StimulusError(f"adc_valid at {k} while the head may still be arming")
            spaced = last_start is None or k - last_start >= START_SPACING
            if window and spaced:
                short = last_start is not None and k - last_start < SHORT_SPACING
                burst = Burst(len(self.bursts), head, k, bnum, head.config, short)
                self.bursts.append(burst)
                head.started = True
                bnum = (bnum + 1) % BURST_NUMBERS
                last_start = k
            else:
                self.nodesc.append(k)

        if burst is not None:
            raise StimulusError(f"burst starting at {burst.k0} runs past the end of the run")

    # A descriptor already queued in the timer when the head before it
    # retires becomes the head at once: in the cycle after a burst's last,
    # or within HANDOFF_SLACK cycles of a head retired at once.
    def promote(self, k, pair, free_hi, handoff):
        first, second = pair
        words = self.port.words
        head = decode_descriptor(words[first].value, words[second].value)
        head.promote_lo = k
        head.queued = handoff is not None and words[second].acc_hi + MAC_TO_LN < free_hi
        if head.queued:
            head.promote_hi = max(k, handoff)
        else:
            head.promote_hi = max(words[second].acc_hi + MAC_TO_LN, free_hi) + PROMOTE_SLACK
        for w in (first, second):
            words[w].used_lo = k
            words[w].used_hi = head.promote_hi
        t_lo = self.time_at(k)
        t_hi = self.time_at(head.promote_hi)
        end = head.start + head.half
        if reached(t_lo, end) != reached(t_hi, end):
            raise StimulusError(f"descriptor tag {head.tag} becomes head at {k} as its window closes")
        return head


# --------------------------------------------------------------------------
# Preamble gain unit
# --------------------------------------------------------------------------

def gain_unit(x, burst):
    config = burst.config
    k0, ke = burst.k0, burst.ke

    # Peaks and histogram
    kw = min(k0 + config.window - 1, ke)
    peaks = np.minimum(31, np.abs(x[k0:kw + 1]).reshape(-1, GROUPS, LANES // GROUPS).max(axis=2))
    histogram = np.bincount(peaks.ravel(), minlength=32)

    # Percentile search
    q = (peaks.size * config.percentile) >> 8
    selected = int(np.argmax(np.cumsum(histogram) > q))

    # VGA code and trim
    delta = DB2[config.target] - DB2[max(selected, 1)]
    u = burst.descriptor.code + delta
    vga = min(63, max(0, u))
    residue = min(15, max(-16, u - vga))

    # Pair phase
    kp = min(k0 + 31, ke)
    negative = x[k0:kp + 1] < 0
    changes = negative[:, :-1] != negative[:, 1:]
    even = int(changes[:, 0::2].sum())
    odd = int(changes[:, 1::2].sum())

    burst.kw = kw
    burst.kv = kw + VGA_LATENCY
    burst.km = burst.kv + config.afe_delay if burst.kv + config.afe_delay <= ke else None
    burst.bin = selected
    burst.vga = vga
    burst.trim = TRIM[residue + 16]
    burst.phase = 0 if even <= odd else 1


# --------------------------------------------------------------------------
# Status words
# --------------------------------------------------------------------------

def status_word(tag=0, vga=0, trim=0, rate25=0, bnum=0, reset=0, nodesc=0, short=0, noburst=0):
    return ((tag << 25) | (vga << 19) | (trim << 11) | (int(rate25) << 10) | (bnum << 8)
            | (reset << 3) | (nodesc << 2) | (int(short) << 1) | noburst)


def status_words(timer, cycles):
    line_resets = [event for event in timer.resets if event.line]
    mac_resets = [event for event in timer.resets if not event.line]
    delivered = []

    # Push intervals
    for event in timer.events:
        if event.kind == "burst":
            event.push_lo = max(event.burst.ke, event.burst.kv)
            event.push_hi = event.push_lo + STATUS_SLACK
        if event.kind == "reset" and event.reset_at is not None:
            for mac in mac_resets:
                if mac.start <= event.reset_at <= mac.end:
                    event.push_lo = max(event.push_lo, mac.end)
                    event.push_hi = max(event.push_hi, mac.end + READY_SLACK + RESET_QUIET)

    # Backlog behind the four-word FIFO, which drains one word a clk_mac cycle
    delivered_hi = []
    previous_push_hi = 0
    for event in timer.events:
        if event.reset_at is not None:
            delivered_hi = []
        if delivered_hi:
            event.push_hi = max(event.push_hi, previous_push_hi)
        if len(delivered_hi) >= 4:
            event.push_hi = max(event.push_hi, delivered_hi[-4] + FIFO_ROOM)
        leave = event.push_hi + STATUS_GUARD
        if delivered_hi:
            leave = max(leave, delivered_hi[-1] + int(np.ceil(MAC_PERIOD)))
        delivered_hi.append(leave)
        previous_push_hi = event.push_hi
        event.deliver_hi = leave

    # Losses to resets
    for event in timer.events:
        for line in line_resets:
            if event.reset_at != line.start and line.start - STATUS_GUARD <= event.push_hi \
                    and event.push_lo < line.start:
                raise StimulusError(f"{event.kind} status word pushed near the rst_ln_n at {line.start}")
        for mac in mac_resets:
            if event.kind == "reset" and event.reset_at is not None and mac.start <= event.reset_at:
                continue
            if event.push_lo <= mac.end + READY_SLACK and event.push_hi >= mac.start - STATUS_GUARD:
                raise StimulusError(f"{event.kind} status word pushed near the rst_mac_n at {mac.start}")
        if event.deliver_hi >= cycles:
            raise StimulusError(f"{event.kind} status word pushed too close to the end of the run")

    # Nodesc flags
    previous = -1 << 30
    previous_hi = previous
    samples = np.array(timer.nodesc, dtype=np.int64)
    resets = [line.start for line in line_resets]
    for event in timer.events:
        push_lo = max(event.push_lo, previous)
        push_hi = max(event.push_hi, previous_hi)
        if np.any((samples >= push_lo) & (samples <= push_hi)):
            raise StimulusError(f"samples without a descriptor meet the {event.kind} status push "
                                f"at {push_lo}")
        since = max([previous] + [start for start in resets if start <= push_lo])
        nodesc = int(np.any((samples > since) & (samples < push_lo)))
        previous, previous_hi = push_lo, push_hi

        if event.kind == "reset":
            event.word = status_word(reset=1, nodesc=nodesc)
        elif event.kind == "noburst":
            head = event.descriptor
            event.word = status_word(head.tag, head.code, TRIM_NO_BURST, head.rate25,
                                     event.bnum & NUMBER_MASK,
                                     nodesc=nodesc, noburst=1)
        else:
            burst = event.burst
            event.word = status_word(burst.descriptor.tag, burst.vga, burst.trim,
                                     burst.descriptor.rate25, burst.bnum & NUMBER_MASK,
                                     nodesc=nodesc, short=burst.short)
        delivered.append(event.word)
    return delivered


# --------------------------------------------------------------------------
# VGA port
# --------------------------------------------------------------------------

def vga_port(timer, cycles):
    code = np.full(cycles, VGA_RESET, dtype=np.int64)
    update = np.zeros(cycles, dtype=bool)
    care = np.ones(cycles, dtype=bool)
    changes = []
    arm_windows = []
    reset_windows = []
    unsettled = []

    for head in timer.arms:
        changes.append((head.arm_lo + 1, head.code, True))
        arm_windows.append((head.arm_lo + 1, head.arm_hi + VGA_ARM_SLACK, head.code))
    for event in timer.resets:
        if event.line:
            changes.append((event.start, VGA_RESET, False))
            reset_windows.append((event.start, event.end + VGA_RESET_SLACK))
    for burst in timer.bursts:
        if burst.killed:
            cut = burst.ke + 1
            if burst.kv >= cut:
                continue
            if burst.kv >= cut - 2:
                raise StimulusError(f"vga update at {burst.kv} meets the rst_ln_n at {cut}")
        for lo, hi in reset_windows:
            if lo <= burst.kv <= hi:
                raise StimulusError(f"vga update at {burst.kv} falls in an unpredictable span {lo}..{hi}")
        for lo, hi, arm_code in arm_windows:
            if lo <= burst.kv <= hi and arm_code != burst.vga:
                unsettled.append((lo, max(hi, burst.kv)))
        changes.append((burst.kv, burst.vga, True))

    current = VGA_RESET
    changes.sort(key=lambda change: change[0])
    position = 0
    for k in range(cycles):
        while position < len(changes) and changes[position][0] <= k:
            cycle, value, pulse = changes[position]
            current = value
            update[k] |= pulse and cycle == k
            position += 1
        code[k] = current
    for lo, hi, _ in arm_windows:
        care[max(lo, 0):max(min(hi + 1, cycles), 0)] = False
    for lo, hi in reset_windows:
        care[max(lo, 0):max(min(hi + 1, cycles), 0)] = False

    # An arm and a gain result whose order is free leave either code
    # standing until the next change.
    for lo, hi in unsettled:
        end = min((cycle for cycle, _, _ in changes if cycle > hi), default=cycles)
        care[max(lo, 0):max(min(end, cycles), 0)] = False
    return code, update, care


# --------------------------------------------------------------------------
# Side bits
# --------------------------------------------------------------------------

@dataclass
class Side:
    burst:  np.ndarray
    valid:  np.ndarray
    sob:    np.ndarray
    eob:    np.ndarray
    rate25: np.ndarray
    bnum:   np.ndarray
    mark:   np.ndarray


def side_bits(bursts, cycles):
    side = Side(
        burst  = np.full(cycles, -1, dtype=np.int64),
        valid  = np.zeros(cycles, dtype=bool),
        sob    = np.zeros(cycles, dtype=bool),
        eob    = np.zeros(cycles, dtype=bool),
        rate25 = np.zeros(cycles, dtype=bool),
        bnum   = np.zeros(cycles, dtype=np.int64),
        mark   = np.zeros(cycles, dtype=bool),
    )
    for burst in bursts:
        span = slice(burst.k0, burst.ke + 1)
        side.burst[span] = burst.index
        side.valid[span] = True
        side.rate25[span] = burst.descriptor.rate25
        side.bnum[span] = burst.bnum
        side.sob[burst.k0] = True
        if not burst.killed:
            side.eob[burst.ke] = True
        if burst.km is not None:
            side.mark[burst.km] = True
    return side


# --------------------------------------------------------------------------
# Wander estimator: settled samples and level records
# --------------------------------------------------------------------------

def level_records(x, side):
    cycles = len(x)
    inside = side.valid
    same_previous = np.zeros(cycles, dtype=bool)
    same_next = np.zeros(cycles, dtype=bool)
    same_previous[1:] = inside[1:] & (side.burst[1:] == side.burst[:-1])
    same_next[:-1] = inside[:-1] & (side.burst[:-1] == side.burst[1:])

    # Lanes 46, 47 of the previous cycle, this cycle, lanes 0, 1 of the next
    previous = np.zeros((cycles, 2), dtype=np.int64)
    following = np.zeros((cycles, 2), dtype=np.int64)
    previous[1:] = x[:-1, LANES - 2:]
    following[:-1] = x[1:, :2]
    extended = np.concatenate([previous, x, following], axis=1)
    known = np.concatenate([np.repeat(same_previous[:, None], 2, axis=1),
                            np.repeat(inside[:, None], LANES, axis=1),
                            np.repeat(same_next[:, None], 2, axis=1)], axis=1)

    negative = extended < 0
    centre = negative[:, 2:2 + LANES]
    settled = {}
    for d in (1, 2):
        left = slice(2 - d, 2 - d + LANES)
        right = slice(2 + d, 2 + d + LANES)
        settled[d] = (known[:, 2:2 + LANES] & known[:, left] & known[:, right]
                      & (negative[:, left] == centre) & (negative[:, right] == centre))
    settled = np.where(side.rate25[:, None], settled[2], settled[1])

    high = settled & (x >= 0)
    low = settled & (x < 0)
    return np.stack([np.where(high, x, 0).sum(axis=1), high.sum(axis=1),
                     np.where(low, x, 0).sum(axis=1), low.sum(axis=1)], axis=1)


# --------------------------------------------------------------------------
# Wander estimator: window-sum sets, levels and estimate
# --------------------------------------------------------------------------

OPEN = 1 << 40


def level(total, count, last):
    if count == 0:
        return last
    e = count.bit_length() - 1
    m = count >> (e - 7) if e >= 7 else count << (7 - e)
    return (total * RECIPROCAL[m]) >> (e + 7)


class WindowSet:
    def __init__(self, burst, bnum, n, record):
        self.burst = burst
        self.bnum = bnum
        self.first = n
        self.last = OPEN
        self.sums = [int(v) for v in record]
        self.high = 0
        self.low = 0

    def restart(self, n, record):
        self.first = n
        self.sums = [int(v) for v in record]

    def add(self, record):
        self.sums = [s + int(v) for s, v in zip(self.sums, record)]

    def subtract(self, record):
        self.sums = [s - int(v) for s, v in zip(self.sums, record)]

    def estimate(self):
        sh, nh, sl, nl = self.sums
        self.high = level(sh, nh, self.high)
        self.low = level(sl, nl, self.low)
        return (self.high + self.low) >> 1


def wander_estimates(records, side, reset_starts):
    cycles = len(records)
    estimate = np.zeros((cycles, 3), dtype=np.int64)
    owner = np.full((cycles, 3), -1, dtype=np.int64)
    sets = [None, None, None]
    turn = 0

    def holding(bnum):
        for window_set in sets:
            if window_set is not None and window_set.bnum == bnum:
                return window_set
        return None

    for n in range(cycles):
        if n in reset_starts:
            sets = [None, None, None]
            turn = 0

        # 1 trailing record
        old = n - WINDOW_RECORDS
        if old >= 0:
            for window_set in sets:
                if window_set is not None and window_set.first <= old <= window_set.last:
                    window_set.subtract(records[old])

        # 2 to 4 newest record
        bnum = int(side.bnum[n])
        if side.sob[n]:
            sets[turn] = WindowSet(int(side.burst[n]), bnum, n, records[n])
            turn = (turn + 1) % 3
        elif side.mark[n]:
            window_set = holding(bnum)
            if window_set is not None:
                window_set.restart(n, records[n])
        elif side.valid[n]:
            window_set = holding(bnum)
            if window_set is not None:
                window_set.add(records[n])

        # 5 burst end
        if side.eob[n]:
            window_set = holding(bnum)
            if window_set is not None:
                window_set.last = n

        # Levels
        for slot, window_set in enumerate(sets):
            if window_set is not None:
                estimate[n, slot] = window_set.estimate()
                owner[n, slot] = window_set.burst
    return estimate, owner


# --------------------------------------------------------------------------
# Restore
# --------------------------------------------------------------------------

# A sample whose burst has lost its set to a later burst is restored with 0.
def restore(x, side, estimate, owner):
    cycles = len(x)
    est = np.zeros(cycles, dtype=np.int64)
    for t in np.flatnonzero(side.valid):
        n = t + CENTER
        if n >= cycles:
            continue
        held = np.flatnonzero(owner[n] == side.burst[t])
        if held.size:
            est[t] = estimate[n, held[0]]
    r = saturate(4 * x - est[:, None], 8)
    return np.where(side.valid[:, None], r, 0)


# --------------------------------------------------------------------------
# FFE and LMS
# --------------------------------------------------------------------------

def neighbours(r, taps):
    cycles = len(r)
    m = main_tap(taps)
    flat = np.concatenate([np.zeros(2, dtype=np.int64), r.ravel(), np.zeros(2, dtype=np.int64)])
    index = (2 + LANES * np.arange(cycles)[:, None, None] + np.arange(LANES)[None, :, None]
             + (np.arange(taps) - m)[None, None, :])
    return flat[index]


def equalize(r, bursts, taps, loop_delay):
    cycles = len(r)
    m = main_tap(taps)
    taps_in = neighbours(r, taps)
    y = np.zeros((cycles, LANES), dtype=np.int64)

    for burst in bursts:
        config = burst.config
        initial = np.array(config.coef, dtype=np.int64)
        length = burst.ke - burst.k0 + 1
        jm = burst.km - burst.k0 if burst.km is not None else None
        gradient = np.zeros((length, taps), dtype=np.int64)
        coef = initial.copy()

        for j in range(length):
            t = burst.k0 + j

            # Coefficients U(j)
            if j <= loop_delay:
                coef = initial.copy()
            elif config.lms_enable:
                coef = saturate(coef - (gradient[j - 1 - loop_delay] >> config.mu), 10)
            if j == jm:
                coef[m] = saturate((coef[m] * burst.trim) >> 6, 10)

            # Products
            products = taps_in[t] @ coef
            yj = saturate(products >> 8, 8)
            y[t] = yj

            # Sign-data gradient
            decision = np.where(yj < 0, -1, 1)
            error = yj - decision * config.tgt
            gradient[j] = np.where(taps_in[t] < 0, -error[:, None], error[:, None]).sum(axis=0)
    return y


# --------------------------------------------------------------------------
# Slicer
# --------------------------------------------------------------------------

def soft_level(magnitude, t1, t2, t3):
    return np.where(magnitude >= t3, 3, np.where(magnitude >= t2, 2, np.where(magnitude >= t1, 1, 0)))


def slicer(y, side, bursts):
    cycles = len(y)
    thresholds = np.zeros((cycles, 3), dtype=np.int64)
    phase = np.zeros(cycles, dtype=np.int64)
    for burst in bursts:
        span = slice(burst.k0, burst.ke + 1)
        thresholds[span] = burst.config.thresholds
        phase[span] = burst.phase
    t1, t2, t3 = (thresholds[:, i:i + 1] for i in range(3))

    # 50G
    hard50 = y >= 0
    soft50 = soft_level(np.abs(y), t1, t2, t3)

    # 25G pairs in phase 0 and phase 1
    pair0 = np.repeat(y[:, 0::2] + y[:, 1::2], 2, axis=1)
    previous47 = np.concatenate([[0], y[:-1, LANES - 1]])
    next0 = np.concatenate([y[1:, 0], [0]])
    pair1 = np.empty_like(y)
    pair1[:, 0] = previous47 + y[:, 0]
    pair1[:, 1:LANES - 1] = np.repeat(y[:, 1:LANES - 1:2] + y[:, 2:LANES:2], 2, axis=1)
    pair1[:, LANES - 1] = y[:, LANES - 1] + next0
    pair = np.where(phase[:, None] == 1, pair1, pair0)
    hard25 = pair >= 0
    soft25 = soft_level(np.abs(pair), 2 * t1, 2 * t2, 2 * t3)

    rate25 = side.rate25[:, None]
    hard = np.where(rate25, hard25, hard50) & side.valid[:, None]
    q = np.where(rate25, soft25, soft50)
    soft = np.where(side.valid[:, None], (hard.astype(np.int64) << 2) | q, 0)
    return hard, soft


# --------------------------------------------------------------------------
# Whole block
# --------------------------------------------------------------------------

def delay(values, lat):
    out = np.zeros_like(values)
    if lat < len(values):
        out[lat:] = values[:len(values) - lat]
    return out


def run(stimulus, taps=FFE_TAPS, lat=LAT, loop_delay=D):
    if lat < CENTER + 3:
        raise ValueError("LAT must cover the centred window and its look-ahead")
    cycles = stimulus.cycles
    x = np.asarray(stimulus.adc_data, dtype=np.int64)

    # Bursts and status
    timer = BurstTimer(stimulus, taps)
    timer.run()
    for burst in timer.bursts:
        gain_unit(x, burst)
    status = status_words(timer, cycles)
    vga_code, vga_update, vga_care = vga_port(timer, cycles)

    for write in stimulus.axi_writes:
        for head in timer.arms:
            if head.arm_lo - AXI_GUARD <= write[0] <= head.arm_hi + AXI_GUARD:
                raise StimulusError(f"AXI write at {write[0]} is near the arm at {head.arm_lo}")
        for event in timer.resets:
            if event.line and event.start - STATUS_GUARD <= write[0] < event.end:
                raise StimulusError(f"AXI write at {write[0]} meets the rst_ln_n at {event.start}")

    # Datapath
    side = side_bits(timer.bursts, cycles)
    line_starts = {event.start for event in timer.resets if event.line}
    records = level_records(x, side)
    estimate, owner = wander_estimates(records, side, line_starts)
    r = restore(x, side, estimate, owner)
    y = equalize(r, timer.bursts, taps, loop_delay)
    hard, soft = slicer(y, side, timer.bursts)

    # FEC port
    fec_hard = delay(hard, lat)
    fec_soft = delay(soft, lat)
    fec_valid = delay(side.valid, lat)
    fec_sob = delay(side.sob, lat)
    fec_eob = delay(side.eob, lat)
    fec_rate25 = delay(side.rate25 & side.valid, lat)
    fec_care = np.ones(cycles, dtype=bool)
    for start in line_starts:
        dropped = slice(start, min(start + lat, cycles))
        for array in (fec_hard, fec_soft, fec_valid, fec_sob, fec_eob, fec_rate25):
            array[dropped] = 0
        fec_care[start:start + FEC_RESET_SLACK] = False

    return Result(fec_hard, fec_soft, fec_valid, fec_sob, fec_eob, fec_rate25, fec_care,
                  vga_code, vga_update, vga_care, status, timer.bursts, timer.events)
