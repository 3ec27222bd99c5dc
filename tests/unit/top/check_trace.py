#!/usr/bin/env python3
"""Check the top's normalization, resampling and pose against a reference."""

import math
import sys

EXPONENT = [round(65535 * 2 ** (-k / 16)) for k in range(16)]
ANGLE = [round(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(16)]
COSINE = [round(16384 * math.cos((i + 0.5) * 2 * math.pi / 256)) for i in range(256)]
SINE = [round(16384 * math.sin((i + 0.5) * 2 * math.pi / 256)) for i in range(256)]
MASK32 = 0xFFFFFFFF


def draw(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def heading(sum_cos, sum_sin):
    shift = 0
    while not (-(1 << 22) <= (sum_cos >> shift) < (1 << 22)
               and -(1 << 22) <= (sum_sin >> shift) < (1 << 22)):
        shift += 1
    x, y = sum_cos >> shift, sum_sin >> shift
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLE[i]
    return z % 65536


def expected(log2_n, generator, particles):
    n = 1 << log2_n
    total = 4 * n
    words = [particles[(g // n, g % n)][0] for g in range(total)]
    weights_log = [particles[(g // n, g % n)][1] for g in range(total)]
    maximum = max(weights_log)
    weights = []
    for lw in weights_log:
        difference = maximum - lw
        shift = difference >> 4
        weights.append(0 if shift >= 16 else EXPONENT[difference % 16] >> shift)
    prefix = []
    running = 0
    for w in weights:
        running += w
        prefix.append(running)
    total_weight = running
    sum_x = sum(w * (word & 0xFFFFF) for w, word in zip(weights, words))
    sum_y = sum(w * ((word >> 20) & 0xFFFFF) for w, word in zip(weights, words))
    sum_cos = sum(w * COSINE[(word >> 48) & 0xFF] for w, word in zip(weights, words))
    sum_sin = sum(w * SINE[(word >> 48) & 0xFF] for w, word in zip(weights, words))
    pose_x = sum_x // total_weight
    pose_y = sum_y // total_weight
    pose_h = heading(sum_cos, sum_sin)

    r = draw(generator) & 0xFFFF
    step = total_weight >> (log2_n + 2)
    offset = (r * step) >> 16
    resampled = []
    source = 0
    for k in range(total):
        point = offset + k * step
        while prefix[source] <= point:
            source += 1
        resampled.append(words[source])
    return pose_x, pose_y, pose_h, resampled


def main():
    path = sys.argv[1]
    updates = 0
    failures = 0
    block = None
    resampled = {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "UPDATE":
            block = (int(fields[1]), int(fields[2], 16), {})
            resampled = {}
        elif fields[0] == "PARTICLE":
            block[2][(int(fields[1]), int(fields[2]))] = (int(fields[3], 16), int(fields[4], 16))
        elif fields[0] == "RESAMPLED":
            resampled[(int(fields[1]), int(fields[2]))] = int(fields[3], 16)
        elif fields[0] == "COPY_CYCLES":
            print(f"  copy phase {fields[1]} cycles")
        elif fields[0] == "POSE":
            beat = int(fields[1], 16)
            log2_n, generator, particles = block
            n = 1 << log2_n
            pose_x, pose_y, pose_h, words = expected(log2_n, generator, particles)
            got = (beat & 0xFFFFF, (beat >> 20) & 0xFFFFF, (beat >> 40) & 0xFFFF)
            updates += 1
            if got != (pose_x, pose_y, pose_h):
                failures += 1
                print(f"  update {updates}: pose {got}, expected {(pose_x, pose_y, pose_h)}")
            wrong = sum(1 for k, word in enumerate(words) if resampled.get((k // n, k % n)) != word)
            if wrong:
                failures += 1
                print(f"  update {updates}: {wrong} of {4 * n} resampled particles differ")
            print(f"  update {updates}: pose x {pose_x:#07x} y {pose_y:#07x} heading {pose_h:#06x}, "
                  f"{len(set(words))} distinct survivors")
    print(f"{path}: {updates} updates checked, {failures} failures")
    sys.exit(1 if failures or updates == 0 else 0)


if __name__ == "__main__":
    main()
