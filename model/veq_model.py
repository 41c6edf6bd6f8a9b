"""Equalizer reference model"""

import argparse
import re
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "veq_pkg.sv"

POSITIONS = 72
SLICES = 4
SLICE_POSITIONS = 18
RING_POSITIONS = 6
TAPS = 9
GROUPS = 3
PLANES = 6
CAPTURE_BLOCKS = 64
CAPTURE_FIELDS = CAPTURE_BLOCKS * POSITIONS
LMS_FIRST = 8

SUM_WIDTH = 20
TABLE_WIDTH = 12
CORRECTION_WIDTH = 14
PAIR_WIDTH = 10
LEVEL_WIDTH = 20
MASTER_WIDTH = 24
UPDATE_DATA_WIDTH = 20

LIVE_CORRECTION = 12
LIVE_THRESHOLD = 16
LIVE_LEVEL = 20
LIVE_PAIR = 32

RESET_THRESHOLDS = (-4096, 0, 4096)
RESET_LEVELS = (-6144, -2048, 2048, 6144)
RESET_MU_LIN = 4
RESET_MU_PAIR = 8
RESET_TAP0 = 128 << 14


def read_span(path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+SPAN\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ValueError(f"no SPAN in {path}")
    return int(match.group(1))


def pair_count(span):
    return span * (span - 1) // 2


def prev_samples(span):
    return max(2, span - 1)


def pair_list(span):
    """Sample delays (i, j) of pair p, with p = j(j-1)/2 + i."""
    pairs = []
    for j in range(1, span):
        for i in range(j):
            pairs.append((i, j))
    return pairs


# Integer helpers

def clamp(value, low, high):
    return low if value < low else high if value > high else value


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def check_width(value, width, what):
    if not fits(value, width):
        raise OverflowError(f"{what} = {value} exceeds {width} bits")
    return value


# Trim

def trim(raw, offset, gain):
    difference = (raw - 64) - offset
    product = difference * gain
    return clamp((product + 128) >> 8, -32, 31)


def trim_block(raw_block, offsets, gains):
    return [trim(raw_block[k], offsets[k], gains[k]) for k in range(POSITIONS)]


def symbol(x):
    return (x >> 4) & 3


def bit(x, plane):
    return (x >> plane) & 1


# Live values

@dataclass
class Live:
    span: int
    h: list
    E: list
    C: int
    Q: list
    thr: list = field(default_factory=lambda: list(RESET_THRESHOLDS))
    lvl: list = field(default_factory=lambda: list(RESET_LEVELS))


@dataclass
class Masters:
    span: int
    H: list
    M: list
    thr: list = field(default_factory=lambda: list(RESET_THRESHOLDS))
    lvl: list = field(default_factory=lambda: list(RESET_LEVELS))
    mu_lin: int = RESET_MU_LIN
    mu_pair: int = RESET_MU_PAIR

    def copy(self):
        return Masters(self.span, list(self.H), [list(row) for row in self.M],
                       list(self.thr), list(self.lvl), self.mu_lin, self.mu_pair)


def reset_masters(span):
    H = [RESET_TAP0] + [0] * (TAPS - 1)
    M = [[0] * 16 for _ in range(pair_count(span))]
    return Masters(span, H, M)


def live_from_master(master):
    return clamp((master + 8192) >> 14, -512, 511)


def group_tables(h):
    tables = []
    for g in range(GROUPS):
        group = [[0, 0], [0, 0]]
        for u in range(2):
            for v in range(2):
                entry = h[3 * g]
                entry += -h[3 * g + 1] if u else h[3 * g + 1]
                entry += -h[3 * g + 2] if v else h[3 * g + 2]
                group[u][v] = check_width(entry, TABLE_WIDTH, f"E[{g}][{u}][{v}]")
        tables.append(group)
    return tables


def correction(h):
    return check_width(-sum(h), CORRECTION_WIDTH, "C")


def derive_live(masters):
    h = [live_from_master(value) for value in masters.H]
    Q = [[live_from_master(value) for value in row] for row in masters.M]
    return Live(masters.span, h, group_tables(h), correction(h), Q,
                list(masters.thr), list(masters.lvl))


def reset_live(span):
    return derive_live(reset_masters(span))


# Filter

def pair_sum(xs, t, Q, span):
    total = 0
    for p, (i, j) in enumerate(pair_list(span)):
        address = 4 * symbol(xs[t - i]) + symbol(xs[t - j])
        total += Q[p][address]
    return total


def filter_direct(xs, t, live):
    """A for the output at index t of the sample history xs."""
    linear = sum(live.h[k] * xs[t - k] for k in range(TAPS))
    return 2 * (linear + pair_sum(xs, t, live.Q, live.span))


def plane_weight(plane):
    return -32 if plane == PLANES - 1 else 1 << plane


def group_term(xs, t, g, E):
    a = xs[t - 3 * g]
    b = xs[t - 3 * g - 1]
    c = xs[t - 3 * g - 2]
    total = 0
    for plane in range(PLANES):
        a_bit = bit(a, plane)
        u = a_bit ^ bit(b, plane)
        v = a_bit ^ bit(c, plane)
        sigma = 1 if a_bit else -1
        total += sigma * plane_weight(plane) * E[g][u][v]
    return total


def filter_da(xs, t, live):
    total = sum(group_term(xs, t, g, live.E) for g in range(GROUPS))
    total += live.C + 2 * pair_sum(xs, t, live.Q, live.span)
    return check_width(total, SUM_WIDTH, "A")


def ring_groups(m):
    """Groups of local output m that the previous slice computes."""
    return [g for g in range(GROUPS) if m < 3 * g]


def local_groups(m):
    return [g for g in range(GROUPS) if m >= 3 * g]


def split_sum(xs, t, m, live):
    """(ring part, local part) of the DA sum for local position m."""
    ring = sum(group_term(xs, t, g, live.E) for g in ring_groups(m))
    local = sum(group_term(xs, t, g, live.E) for g in local_groups(m))
    local += live.C + 2 * pair_sum(xs, t, live.Q, live.span)
    return ring, local


# Slicer and error

def slicer_level(A, thr):
    return sum(1 for threshold in thr if A >= threshold)


def gray(level):
    return level ^ (level >> 1)


def error(A, level, lvl):
    difference = check_width(A - lvl[level], SUM_WIDTH + 1, "A - LVL")
    return clamp((difference + 32) >> 6, -32, 31)


def decide(A, live):
    level = slicer_level(A, live.thr)
    return gray(level), error(A, level, live.lvl)


# Stream

@dataclass
class BlockResult:
    x: list
    A: list
    decisions: list
    errors: list

    @property
    def dec_data(self):
        word = 0
        for n, code in enumerate(self.decisions):
            word |= code << (2 * n)
        return word


def equalize_block(prev_x, cur_x, live, check=True):
    xs = list(prev_x) + list(cur_x)
    sums, decisions, errors = [], [], []
    for n in range(POSITIONS):
        t = POSITIONS + n
        A = filter_da(xs, t, live)
        if check and A != filter_direct(xs, t, live):
            raise AssertionError(f"DA and direct sums differ at position {n}")
        code, e = decide(A, live)
        sums.append(A)
        decisions.append(code)
        errors.append(e)
    return BlockResult(list(cur_x), sums, decisions, errors)


def run_stream(raw_blocks, offsets, gains, live, prev_raw=None, cyclic=True, check=True):
    """Equalize raw blocks in order; block 0 follows prev_raw, or the last block when cyclic."""
    trimmed = [trim_block(block, offsets, gains) for block in raw_blocks]
    if prev_raw is not None:
        prev_x = trim_block(prev_raw, offsets, gains)
    elif cyclic:
        prev_x = trimmed[-1]
    else:
        prev_x = [0] * POSITIONS
    results = []
    for cur_x in trimmed:
        results.append(equalize_block(prev_x, cur_x, live, check))
        prev_x = cur_x
    return results


def raw_word(raw_block):
    word = 0
    for k, sample in enumerate(raw_block):
        word |= (sample & 0x7F) << (7 * k)
    return word


def raw_samples(word):
    return [(word >> (7 * k)) & 0x7F for k in range(POSITIONS)]


# Capture

def capture_field(x, code, e):
    return ((x & 0x3F) << 8) | ((code & 3) << 6) | (e & 0x3F)


def field_sample(value):
    return signed(value >> 8, 6)


def field_decision(value):
    return (value >> 6) & 3


def field_error(value):
    return signed(value, 6)


def capture(results):
    """Position fields of 64 consecutive blocks, in capture index order."""
    if len(results) != CAPTURE_BLOCKS:
        raise ValueError("a capture holds 64 blocks")
    fields = []
    for block in results:
        for n in range(POSITIONS):
            fields.append(capture_field(block.x[n], block.decisions[n], block.errors[n]))
    return fields


def capture_words(fields, slice_index):
    """Capture RAM words of one slice; bits 255:252 stay zero."""
    words = []
    for w in range(CAPTURE_BLOCKS):
        word = 0
        for m in range(SLICE_POSITIONS):
            word |= fields[POSITIONS * w + SLICE_POSITIONS * slice_index + m] << (14 * m)
        words.append(word)
    return words


# LMS pass

def lms_pass(fields, masters):
    low = -(1 << (MASTER_WIDTH - 1))
    high = (1 << (MASTER_WIDTH - 1)) - 1
    result = masters.copy()
    pairs = pair_list(masters.span)
    xs = [field_sample(value) for value in fields]
    for i in range(LMS_FIRST, len(fields)):
        e = field_error(fields[i])
        for k in range(TAPS):
            step = (e * xs[i - k]) << result.mu_lin
            result.H[k] = clamp(result.H[k] - step, low, high)
        for p, (i_p, j_p) in enumerate(pairs):
            address = 4 * symbol(xs[i - i_p]) + symbol(xs[i - j_p])
            step = e << result.mu_pair
            result.M[p][address] = clamp(result.M[p][address] - step, low, high)
    return result


# Pair master banks

BANKS = 8
BANK_WORDS = 32


def pair_cycle(span, p):
    """Update cycle of pair p within its position, 0 or 1."""
    early = {2: 1, 3: 1, 4: 4}.get(span, 8)
    return 0 if p < early else 1


def pair_banks(span, p):
    """Bank set of pair p as (spread, first, stride): 2**spread banks."""
    if span == 2:
        return 3, 0, 1
    if span == 3:
        return (3, 0, 1) if p < 1 else (2, p - 1, 2)
    if span == 4:
        return (1, 2 * p, 1) if p < 4 else (2, p - 4, 2)
    if span == 5:
        return (0, p, 1) if p < 8 else (2, p - 8, 2)
    if p < 8:
        return 0, p, 1
    return (0, p - 8, 1) if p < 14 else (1, 6, 1)


def pair_location(span, p, entry):
    """Bank and word of entry a of pair p."""
    spread, first, stride = pair_banks(span, p)
    bank = first + stride * (entry >> (4 - spread))
    word = 16 * pair_cycle(span, p) + entry % (1 << (4 - spread))
    return bank, word


def bank_sets(span):
    """Pairs whose set holds each bank."""
    owners = [[] for _ in range(BANKS)]
    for p in range(pair_count(span)):
        spread, first, stride = pair_banks(span, p)
        for k in range(1 << spread):
            owners[first + stride * k].append(p)
    return owners


def broadcast_reads(span):
    """Pair entries read by each broadcast beat, as (pair, entry) per lane."""
    beats = []
    pairs = pair_count(span)
    for couple in range((pairs + 1) // 2):
        for entry in range(16):
            lanes = [(2 * couple, entry)]
            if 2 * couple + 1 < pairs:
                lanes.append((2 * couple + 1, entry ^ 8))
            beats.append(lanes)
    return beats


def pair_updates(fields, span):
    """Pair entry and step source of every update: (position, pair, entry)."""
    pairs = pair_list(span)
    xs = [field_sample(value) for value in fields]
    for i in range(LMS_FIRST, len(fields)):
        for p, (i_p, j_p) in enumerate(pairs):
            yield i, p, 4 * symbol(xs[i - i_p]) + symbol(xs[i - j_p])


def bank_pass(fields, masters, forward=True):
    """Pair masters after a pass through the bank pipeline, edge by edge.

    Position i issues its reads at edge 2i + cycle of the pair. A read's word is
    registered at edge r, read from the macro at r + 1, held as data_word from
    r + 2, updated in the cycle after, registered for the write at r + 3 and
    written at r + 4. The macro returns the old word when it is written at the
    edge of the read. With forward set, the read is compared with the update
    stage and the write stage of its bank as the RTL does.
    """
    span = masters.span
    low = -(1 << (MASTER_WIDTH - 1))
    high = (1 << (MASTER_WIDTH - 1)) - 1
    memory = [[0] * BANK_WORDS for _ in range(BANKS)]
    for p, row in enumerate(masters.M):
        for a, value in enumerate(row):
            bank, word = pair_location(span, p, a)
            memory[bank][word] = value

    requests = {}
    for i, p, a in pair_updates(fields, span):
        bank, word = pair_location(span, p, a)
        step = field_error(fields[i]) << masters.mu_pair
        edge = 2 * i + pair_cycle(span, p)
        if (edge, bank) in requests:
            raise AssertionError(f"two reads of bank {bank} at edge {edge}")
        requests[(edge, bank)] = (word, step)

    def updated(op):
        return clamp(op["value"] - op["step"], low, high)

    edges = [edge for edge, _ in requests]
    read = [None] * BANKS
    macro = [None] * BANKS
    data = [None] * BANKS
    write = [None] * BANKS
    for edge in range(min(edges, default=0), max(edges, default=-1) + 6):
        for b in range(BANKS):
            new_write = None
            if data[b] is not None:
                new_write = {"word": data[b]["word"], "value": updated(data[b])}
            new_data = None
            if macro[b] is not None:
                new_data = dict(macro[b])
            new_macro = None
            if read[b] is not None:
                op = read[b]
                new_macro = {"word": op["word"], "step": op["step"],
                             "value": memory[b][op["word"]]}
                if forward and data[b] is not None and data[b]["word"] == op["word"]:
                    new_macro["value"] = updated(data[b])
                elif forward and write[b] is not None and write[b]["word"] == op["word"]:
                    new_macro["value"] = write[b]["value"]
            if write[b] is not None:
                memory[b][write[b]["word"]] = write[b]["value"]
            request = requests.get((edge, b))
            read[b] = None if request is None else {"word": request[0], "step": request[1]}
            macro[b] = new_macro
            data[b] = new_data
            write[b] = new_write

    result = masters.copy()
    for p, row in enumerate(result.M):
        for a in range(16):
            bank, word = pair_location(span, p, a)
            row[a] = memory[bank][word]
    return result


# Broadcast

def broadcast(live):
    """Live index to value, for every entry a load or pass sends."""
    values = {}
    for g in range(GROUPS):
        for u in range(2):
            for v in range(2):
                values[4 * g + 2 * u + v] = live.E[g][u][v]
    values[LIVE_CORRECTION] = live.C
    for t in range(3):
        values[LIVE_THRESHOLD + t] = live.thr[t]
    for level in range(4):
        values[LIVE_LEVEL + level] = live.lvl[level]
    for p, row in enumerate(live.Q):
        for a in range(16):
            values[LIVE_PAIR + 16 * p + a] = row[a]
    return values


def lane_data(value):
    return value & ((1 << UPDATE_DATA_WIDTH) - 1)


# Register map

@dataclass
class Register:
    name: str
    address: int
    access: str
    reset: int
    width: int
    is_signed: bool = False


def id_value(span):
    return (0x5645 << 16) | (span << 8) | 0x01


def register_map(span):
    regs = [
        Register("ID", 0x0000, "RO", id_value(span), 32),
        Register("CTRL", 0x0004, "WO", 0, 3),
        Register("STATUS", 0x0008, "RO", 0x8, 7),
        Register("MU", 0x000C, "RW", (RESET_MU_PAIR << 8) | RESET_MU_LIN, 12),
    ]
    for t in range(3):
        regs.append(Register(f"THR[{t}]", 0x0010 + 4 * t, "RW",
                             RESET_THRESHOLDS[t] & 0xFFFFFFFF, LEVEL_WIDTH, True))
    for level in range(4):
        regs.append(Register(f"LVL[{level}]", 0x0020 + 4 * level, "RW",
                             RESET_LEVELS[level] & 0xFFFFFFFF, LEVEL_WIDTH, True))
    regs.append(Register("PASS_COUNT", 0x0030, "RO", 0, 13))
    for k in range(POSITIONS):
        regs.append(Register(f"OFFSET[{k}]", 0x0100 + 4 * k, "RW", 0, 6, True))
    for k in range(POSITIONS):
        regs.append(Register(f"GAIN[{k}]", 0x0300 + 4 * k, "RW", 128, 8))
    for k in range(TAPS):
        regs.append(Register(f"TAP[{k}]", 0x0800 + 4 * k, "RW",
                             RESET_TAP0 if k == 0 else 0, MASTER_WIDTH, True))
    for p in range(pair_count(span)):
        for a in range(16):
            regs.append(Register(f"PAIR[{p}][{a}]", 0x1000 + 64 * p + 4 * a, "RW",
                                 0, MASTER_WIDTH, True))
    for i in range(CAPTURE_FIELDS):
        regs.append(Register(f"CAPTURE[{i}]", 0x4000 + 4 * i, "RO", None, 14))
    return regs


CTRL_CAP_START = 1
CTRL_PASS_START = 2
CTRL_LOAD = 4


def read_value(register, value):
    """Register contents as read back over AHB."""
    if register.is_signed:
        return signed(value, register.width) & 0xFFFFFFFF
    return value & ((1 << register.width) - 1)


# Register writes into the model state

@dataclass
class State:
    span: int
    masters: Masters
    offsets: list
    gains: list

    @classmethod
    def after_reset(cls, span):
        return cls(span, reset_masters(span), [0] * POSITIONS, [128] * POSITIONS)


def apply_write(state, address, data):
    """Apply one AHB write; return False for an address that a write cannot change."""
    masters = state.masters
    if address == 0x000C:
        masters.mu_lin = data & 0xF
        masters.mu_pair = (data >> 8) & 0xF
    elif 0x0010 <= address < 0x001C:
        masters.thr[(address - 0x0010) // 4] = signed(data, LEVEL_WIDTH)
    elif 0x0020 <= address < 0x0030:
        masters.lvl[(address - 0x0020) // 4] = signed(data, LEVEL_WIDTH)
    elif 0x0100 <= address < 0x0100 + 4 * POSITIONS:
        state.offsets[(address - 0x0100) // 4] = signed(data, 6)
    elif 0x0300 <= address < 0x0300 + 4 * POSITIONS:
        state.gains[(address - 0x0300) // 4] = data & 0xFF
    elif 0x0800 <= address < 0x0800 + 4 * TAPS:
        masters.H[(address - 0x0800) // 4] = signed(data, MASTER_WIDTH)
    elif 0x1000 <= address < 0x1000 + 64 * pair_count(state.span):
        offset = address - 0x1000
        masters.M[offset // 64][(offset % 64) // 4] = signed(data, MASTER_WIDTH)
    else:
        return False
    return True


# Command line

def main():
    parser = argparse.ArgumentParser(description="Equalizer reference model")
    parser.add_argument("--span", type=int, default=None, help="SPAN, default from veq_pkg")
    parser.add_argument("what", choices=["live", "registers", "demo"], nargs="?", default="live")
    args = parser.parse_args()
    span = args.span if args.span is not None else read_span()
    print(f"SPAN = {span}, {pair_count(span)} pairs, {prev_samples(span)} previous samples")

    if args.what == "live":
        live = reset_live(span)
        print("reset live values:")
        for index, value in sorted(broadcast(live).items()):
            if index < LIVE_PAIR:
                print(f"  live index {index:3d}: {value}")
        print(f"  every Q entry: {sorted(set(sum(live.Q, [])))}")
    elif args.what == "registers":
        for register in register_map(span):
            if register.name.startswith("CAPTURE") and register.address > 0x4000:
                continue
            reset = "undefined" if register.reset is None else f"0x{register.reset:08X}"
            print(f"  0x{register.address:04X} {register.name:14s} {register.access} {reset}")
        print(f"  CAPTURE[1] to CAPTURE[{CAPTURE_FIELDS - 1}] follow at 4-byte steps")
    else:
        import random
        rng = random.Random(1)
        blocks = [[rng.randrange(128) for _ in range(POSITIONS)] for _ in range(CAPTURE_BLOCKS)]
        state = State.after_reset(span)
        live = derive_live(state.masters)
        print("equalizing 64 random blocks with reset values")
        results = run_stream(blocks, state.offsets, state.gains, live)
        print(f"  block 0 dec_data = 0x{results[0].dec_data:036X}")
        fields = capture(results)
        masters = lms_pass(fields, state.masters)
        print("after one LMS pass on them:")
        print(f"  H = {masters.H}")
        print(f"  h = {derive_live(masters).h}")


if __name__ == "__main__":
    main()
