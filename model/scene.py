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
    """Pool rows 0 to 15 hold the long exposures, 16 to 31 the short ones."""
    rows = np.zeros((2 * SCENE_ROWS, WIDTH), dtype=np.int64)
    for row in range(SCENE_ROWS):
        rows[row], rows[SCENE_ROWS + row] = exposures(row)
    return rows
