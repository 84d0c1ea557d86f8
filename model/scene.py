"""Test scene for the testbench: long and short exposures of sixteen sensor rows."""

import numpy as np

from venosa_model import WIDTH

SCENE_ROWS = 16
MASK64 = (1 << 64) - 1


def mix(values):
    """splitmix64 finaliser, in integer arithmetic so that every platform agrees."""
    z = values.astype(np.uint64)
    z = (z + np.uint64(0x9E3779B97F4A7C15)) & np.uint64(MASK64)
    z = ((z ^ (z >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)) & np.uint64(MASK64)
    z = ((z ^ (z >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)) & np.uint64(MASK64)
    return z ^ (z >> np.uint64(31))


def noise(row, stream, modulus):
    columns = np.arange(WIDTH, dtype=np.uint64)
    key = columns + np.uint64(WIDTH) * np.uint64(row) + np.uint64(1 << 20) * np.uint64(stream)
    return (mix(key) % np.uint64(modulus)).astype(np.int64)


def triangle(x, period, amplitude):
    phase = x % period
    return amplitude * np.abs(phase - period // 2) // (period // 2)


def radiance(row, object_left):
    x = np.arange(WIDTH, dtype=np.int64)
    value = 300 + triangle(x + 37 * row, 1024, 2600) + triangle(x, 96, 400)

    # bright band, saturates the long exposure
    band = (x >= 2000) & (x < 2600)
    value = np.where(band, 24000 + triangle(x, 128, 9000), value)

    # moving object
    body = (x >= object_left) & (x < object_left + 120)
    value = np.where(body, 20000 + 40 * row, value)

    # dark stripe near the right edge
    stripe = (x >= 3800) & (x < 3840)
    return np.where(stripe, 40, value)


def exposures(row):
    """Long and short 12-bit rows of one scene row."""
    x = np.arange(WIDTH, dtype=np.int64)
    long_row = np.minimum(4095, radiance(row, 3060 + 8 * row) + noise(row, 1, 48))
    short_row = np.minimum(4095, (radiance(row, 3100 + 8 * row) + noise(row, 2, 48)) >> 4)

    # isolated defects, hot and dead, in either exposure
    for stream, target in ((3, "long"), (4, "short")):
        pick = noise(row, stream, 389)
        hot = pick == 0
        dead = pick == 1
        if target == "long":
            long_row = np.where(hot, 4095, np.where(dead, 0, long_row))
        else:
            short_row = np.where(hot, 4095, np.where(dead, 0, short_row))

    # saturated static patch: long 4,095 under short 1,000
    patch = (x >= 1200) & (x < 1264)
    long_row = np.where(patch, 4095, long_row)
    short_row = np.where(patch, 1000, short_row)

    # defects at both edges and in the last words of the row
    edge_columns = {0: 4095, 1: 0, 4093: 4095, 4095: 0, 4089: 4095, 4040 + row: 4095}
    if row % 3 == 0:
        for column, value in edge_columns.items():
            long_row[column] = value
            short_row[column] = value >> 4
    return long_row, short_row


def pool():
    """Pool rows 0 to 15 hold the long exposures, 16 to 31 the short ones, and the rows
    of the defect count follow as long and short pairs."""
    rows = np.zeros((2 * SCENE_ROWS, WIDTH), dtype=np.int64)
    for row in range(SCENE_ROWS):
        rows[row], rows[SCENE_ROWS + row] = exposures(row)
    pairs = [smooth()] + [planted(defects) for defects in PLANTED] \
        + [noisy(row) for row in range(NOISE_ROWS)]
    return np.concatenate([rows] + [np.stack(pair) for pair in pairs])


# Defect count rows

HOT = 4095
DEAD = 0

# Planted frame rows: column to exposure value; rows not listed are smooth. Each defect
# is at least two columns from the next, so that no neighbourhood holds two.
PLANTED_ROWS = 9
PLANTED_AT = {
    0: {0: HOT, 2050: DEAD, 4095: HOT},
    2: {3: HOT, 4094: DEAD},
    4: {2: DEAD, 1000: HOT, 4091: HOT},
    6: {4: DEAD, 4093: HOT, 4095: DEAD},
    8: {0: HOT, 1: DEAD, 4092: HOT, 4095: HOT},
}
HOT_EDGE = {4095: HOT}
PLANTED = [HOT_EDGE] + [PLANTED_AT[row] for row in sorted(PLANTED_AT)]
NOISE_ROWS = 9
FLAT_FROM = 4080

SMOOTH = 2 * SCENE_ROWS
HOT_EDGE_ROW = SMOOTH + 2
PLANTED_FIRST = HOT_EDGE_ROW + 2
NOISE_FIRST = PLANTED_FIRST + 2 * len(PLANTED_AT)
POOL_ROWS = NOISE_FIRST + 2 * NOISE_ROWS


def smooth():
    """Ramp without outliers, below the knee, so the merged row is the long one."""
    long_row = 800 + np.arange(WIDTH, dtype=np.int64) // 8
    return long_row, long_row >> 4


def planted(defects):
    long_row, short_row = smooth()
    for column, value in defects.items():
        long_row[column] = value
        short_row[column] = value
    return long_row, short_row


def noisy(row):
    """Noise over the row but a flat end, so that the row's last replacements come in
    steps of several lanes and not in the last step's one real column."""
    long_row, short_row = noise(row, 5, 4096), noise(row, 6, 4096)
    long_row[FLAT_FROM:] = 1000
    short_row[FLAT_FROM:] = 1000 >> 4
    return long_row, short_row


def pair(index):
    """Pool rows of the long and short exposures of a pair that starts at index."""
    return index, index + 1


def planted_frame_rows():
    rows = []
    for row in range(PLANTED_ROWS):
        if row in PLANTED_AT:
            rows.append(pair(PLANTED_FIRST + 2 * sorted(PLANTED_AT).index(row)))
        else:
            rows.append(pair(SMOOTH))
    return rows


def noise_rows(first, count):
    return [pair(NOISE_FIRST + 2 * ((first + r) % NOISE_ROWS)) for r in range(count)]
