"""Equalizer test vector generator"""

import argparse
import random
from pathlib import Path

import veq_model as vm

GENERATOR = "model/make_vectors.py"
SEED = 20240611
BLOCKS = 64
IMPULSE_POSITIONS = [16, 17, 34, 35, 52, 53, 70, 71]
LOAD_NOTE = ("// After these writes the testbench writes CTRL = LOAD (0x0004 <- 0x00000004) "
             "and waits until STATUS.LOAD_BUSY is clear.")


def master_from_live(rng, live):
    """A master that rounds to live, with random low bits."""
    return (live << 14) + rng.randint(-8192, 8191)


def register_writes(state, offsets, gains, H, M):
    writes = []
    for k in range(vm.POSITIONS):
        writes.append((0x0100 + 4 * k, offsets[k] & 0xFFFFFFFF))
    for k in range(vm.POSITIONS):
        writes.append((0x0300 + 4 * k, gains[k]))
    for k in range(vm.TAPS):
        writes.append((0x0800 + 4 * k, H[k] & 0xFFFFFFFF))
    for p, row in enumerate(M):
        for a in range(16):
            writes.append((0x1000 + 64 * p + 4 * a, row[a] & 0xFFFFFFFF))
    for address, data in writes:
        assert vm.apply_write(state, address, data)
    return writes


def level_writes(state, thr, lvl):
    writes = [(0x0010 + 4 * t, thr[t] & 0xFFFFFFFF) for t in range(3)]
    writes += [(0x0020 + 4 * level, lvl[level] & 0xFFFFFFFF) for level in range(4)]
    for address, data in writes:
        assert vm.apply_write(state, address, data)
    return writes


def quartile_levels(sums):
    """Thresholds at the quartiles of the sums, levels at the middle of each region."""
    ordered = sorted(sums)
    count = len(ordered)
    thr = [ordered[count // 4], ordered[count // 2], ordered[3 * count // 4]]
    for t in (1, 2):
        thr[t] = max(thr[t], thr[t - 1] + 1)
    bounds = [0, count // 4, count // 2, 3 * count // 4, count]
    lvl = [ordered[(bounds[level] + bounds[level + 1]) // 2] for level in range(4)]
    return thr, lvl


def random_taps(rng, low, high):
    """Live taps with at least three of each sign."""
    while True:
        h = [rng.randint(100, 200)] + [rng.randint(low, high) for _ in range(vm.TAPS - 1)]
        if sum(value < 0 for value in h) >= 3 and sum(value > 0 for value in h) >= 3:
            return h


def random_pairs(rng, span, limit):
    return [[rng.choice([-1, 1]) * rng.randint(1, limit) for _ in range(16)]
            for _ in range(vm.pair_count(span))]


def random_set(rng, span):
    state = vm.State.after_reset(span)

    # Draw PAM4 blocks with noise and a few full-scale samples
    blocks = []
    for _ in range(BLOCKS):
        block = []
        for _ in range(vm.POSITIONS):
            if rng.random() < 0.03:
                block.append(rng.choice([0, 127]))
            else:
                level = rng.choice([-24, -8, 8, 24])
                block.append(vm.clamp(64 + 2 * level + rng.randint(-12, 12), 0, 127))
        blocks.append(block)

    # Draw trims, taps and pair entries
    offsets = [rng.randint(-32, 31) for _ in range(vm.POSITIONS)]
    gains = [rng.randint(64, 255) for _ in range(vm.POSITIONS)]
    gains[5], gains[40] = 0, 255
    h = random_taps(rng, -120, 120)
    H = [master_from_live(rng, value) for value in h]
    M = [[master_from_live(rng, value) for value in row] for row in random_pairs(rng, span, 60)]
    writes = register_writes(state, offsets, gains, H, M)
    return state, blocks, writes


def impulse_set(rng, span):
    state = vm.State.after_reset(span)

    # Place single impulses and slice-end pairs on a mid-scale background
    blocks = []
    for b in range(BLOCKS):
        block = [64] * vm.POSITIONS
        if b % 4 == 0:
            position = IMPULSE_POSITIONS[(b // 4) % len(IMPULSE_POSITIONS)]
            block[position] = 64 + 2 * rng.choice([-1, 1]) * rng.randint(12, 31)
        elif b % 4 == 2:
            s = (b // 4) % vm.SLICES
            for position in (18 * s + 16, 18 * s + 17):
                block[position] = 64 + 2 * rng.choice([-1, 1]) * rng.randint(12, 31)
        blocks.append([vm.clamp(sample, 0, 127) for sample in block])

    # Use unity trim, taps of both signs and one clamped master
    offsets = [0] * vm.POSITIONS
    gains = [128] * vm.POSITIONS
    h = random_taps(rng, -150, 150)
    H = [master_from_live(rng, value) for value in h]
    H[8] = -(1 << 23)
    M = [[master_from_live(rng, value) for value in row] for row in random_pairs(rng, span, 40)]
    writes = register_writes(state, offsets, gains, H, M)
    return state, blocks, writes


def choose_levels(state, blocks, impulse):
    live = vm.derive_live(state.masters)
    results = vm.run_stream(blocks, state.offsets, state.gains, live, check=False)
    sums = [A for block in results for A in block.A]
    if not impulse:
        return quartile_levels(sums)
    base = 2 * sum(row[0] for row in live.Q)
    deviations = sorted(abs(A - base) for A in sums if A != base)
    step = max(deviations[len(deviations) // 2], 8)
    thr = [base - step, base + 1, base + step]
    lvl = [base - 2 * step, base, base + step // 2, base + 2 * step]
    return thr, lvl


def header(span, what):
    return [f"// Generated by {GENERATOR} (SPAN = {span}, seed {SEED}); do not edit", f"// {what}"]


def write_set(folder, span, blocks, writes, results):
    folder.mkdir(parents=True, exist_ok=True)

    lines = header(span, "raw ADC block per line, sample k at bits 7k+6:7k, played cyclically")
    lines += [f"{vm.raw_word(block):0126X}" for block in blocks]
    (folder / "adc_blocks.hex").write_text("\n".join(lines) + "\n")

    lines = header(span, "AHB write per line, {address[15:0], data[31:0]}, in order")
    lines += [f"{address:04X}{data:08X}" for address, data in writes]
    lines.append(LOAD_NOTE)
    (folder / "registers.hex").write_text("\n".join(lines) + "\n")

    lines = header(span, "expected dec_data of block b on line b, position n at bits 2n+1:2n")
    lines += [f"{block.dec_data:036X}" for block in results]
    (folder / "decisions.hex").write_text("\n".join(lines) + "\n")


def data_lines(path):
    return [line.strip() for line in path.read_text().splitlines()
            if line.strip() and not line.startswith("//")]


def read_back(folder, span):
    """Replay the written files through the model, as a testbench would."""
    state = vm.State.after_reset(span)
    for line in data_lines(folder / "registers.hex"):
        assert len(line) == 12
        assert vm.apply_write(state, int(line[:4], 16), int(line[4:], 16))
    blocks = [vm.raw_samples(int(line, 16)) for line in data_lines(folder / "adc_blocks.hex")]
    live = vm.derive_live(state.masters)
    results = vm.run_stream(blocks, state.offsets, state.gains, live)
    expected = [int(line, 16) for line in data_lines(folder / "decisions.hex")]
    return [block.dec_data for block in results] == expected


def summary(results):
    codes = [code for block in results for code in block.decisions]
    errors = [e for block in results for e in block.errors]
    counts = [codes.count(gray) for gray in (0b00, 0b01, 0b11, 0b10)]
    saturated = sum(e in (-32, 31) for e in errors)
    return f"levels 0..3: {counts}, saturated errors: {saturated}"


def build(folder, span, rng, impulse):
    make = impulse_set if impulse else random_set
    state, blocks, writes = make(rng, span)
    thr, lvl = choose_levels(state, blocks, impulse)
    writes += level_writes(state, thr, lvl)
    live = vm.derive_live(state.masters)
    results = vm.run_stream(blocks, state.offsets, state.gains, live)
    write_set(folder, span, blocks, writes, results)
    print(f"{folder}: {len(writes)} writes, {len(blocks)} blocks")
    print(f"  h = {live.h}, C = {live.C}")
    print(f"  THR = {thr}, LVL = {lvl}")
    print(f"  {summary(results)}")
    if not read_back(folder, span):
        raise SystemExit(f"{folder}: read-back differs from the model")
    print("  read back through the model: match")


def main():
    parser = argparse.ArgumentParser(description="Write the equalizer's test vectors")
    parser.add_argument("--out", type=Path, default=vm.ROOT / "tests" / "cases")
    args = parser.parse_args()
    span = vm.read_span()
    print(f"SPAN = {span} from {vm.PACKAGE.relative_to(vm.ROOT)}")
    rng = random.Random(SEED)
    build(args.out / "vectors", span, rng, impulse=False)
    build(args.out / "vectors_impulse", span, rng, impulse=True)


if __name__ == "__main__":
    main()
