"""Bit-exact reference model of the Venosa-HDR pixel path and register map."""

import numpy as np

LINE_CYCLES = 1408
SHORT_OFFSET = 704
ROW_WORDS = 512
WIDTH = 4096
PAIRS = 1024
RELEASE_OFFSET = 64

# STATUS bits
LONG_MISSING = 1 << 0
SHORT_MISSING = 1 << 1
FRAME_CUT = 1 << 2
PROTOCOL = 1 << 3
SOF_IGNORED = 1 << 4
FRAME_DONE = 1 << 5
FRAME_ACTIVE = 1 << 8
STATUS_STICKY = LONG_MISSING | SHORT_MISSING | FRAME_CUT | PROTOCOL | SOF_IGNORED | FRAME_DONE

# Register addresses
ID = 0x00
CTRL = 0x01
STATUS = 0x02
ROW_CYCLES = 0x03
RELEASE_MARGIN = 0x04
STALL_ROW_WRITE = 0x05
STALL_CORRECTOR = 0x06
STALL_BINNER = 0x07
STALL_WRITE_BACK = 0x08
FRAME_ROWS = 0x09
DEFECT_COUNT = 0x0A
RATIO = 0x10
KNEE = 0x11
SAT_SLOPE = 0x12
SAT_LEVEL = 0x13
MOT_THRESH = 0x14
MOT_SLOPE = 0x15
DEFECT_THRESH = 0x16
ID_VALUE = 0x7E03
COUNT_LIMIT = 0xFFFF


def win_x_start(m):
    return 0x20 + 4 * m


def win_x_end(m):
    return 0x21 + 4 * m


def win_y_start(m):
    return 0x22 + 4 * m


def win_y_end(m):
    return 0x23 + 4 * m


def shadowed_defaults():
    values = {
        RATIO: 0x0400,
        KNEE: 0x0BFF,
        SAT_SLOPE: 0x0040,
        SAT_LEVEL: 0x0FFF,
        MOT_THRESH: 0x0100,
        MOT_SLOPE: 0x0040,
        DEFECT_THRESH: 0x1000,
    }
    for m in range(4):
        values[win_x_start(m)] = 0x8000 if m == 0 else 0
        values[win_x_end(m)] = 0x03FF
        values[win_y_start(m)] = 0
        values[win_y_end(m)] = 0x07FF
    return values


SHADOWED_MASKS = {
    RATIO: 0x07FF,
    KNEE: 0x0FFF,
    SAT_SLOPE: 0x0FFF,
    SAT_LEVEL: 0x0FFF,
    MOT_THRESH: 0x0FFF,
    MOT_SLOPE: 0x0FFF,
    DEFECT_THRESH: 0xFFFF,
}
for _m in range(4):
    SHADOWED_MASKS[win_x_start(_m)] = 0x83FF
    SHADOWED_MASKS[win_x_end(_m)] = 0x03FF
    SHADOWED_MASKS[win_y_start(_m)] = 0x07FF
    SHADOWED_MASKS[win_y_end(_m)] = 0x07FF


class Registers:
    """Register file as seen through the register port, in clk_core terms."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.working = shadowed_defaults()
        self.shadow = shadowed_defaults()
        self.commit = 0
        self.status = 0
        self.frame_rows = 0
        self.defect_count = 0

    def write(self, address, data):
        data &= 0xFFFF
        if address in SHADOWED_MASKS:
            self.working[address] = data & SHADOWED_MASKS[address]
        elif address == CTRL:
            self.commit = data & 1
        elif address == STATUS:
            self.status &= ~(data & STATUS_STICKY)

    def read(self, address):
        """Value of a register whose contents the model knows, or None."""
        if address in SHADOWED_MASKS:
            return self.working[address]
        if address == ID:
            return ID_VALUE
        if address == CTRL:
            return self.commit
        if address == STATUS:
            return self.status
        if address == FRAME_ROWS:
            return self.frame_rows
        if address == DEFECT_COUNT:
            return self.defect_count
        if address in (ROW_CYCLES, RELEASE_MARGIN, STALL_ROW_WRITE, STALL_CORRECTOR,
                       STALL_BINNER, STALL_WRITE_BACK):
            return None
        return 0

    def frame_finish(self, frame):
        self.frame_rows = frame["n"]
        self.status |= FRAME_DONE
        # DEFECT_COUNT of a frame under 4 rows is unspecified, and a read of it fails here
        self.defect_count = frame["defects"] if frame["n"] >= 4 else None

    def frame_start(self):
        if self.commit:
            self.shadow = dict(self.working)
            self.commit = 0
        return dict(self.shadow)


# Pixel path

def merge_row(long_row, short_row, config):
    """Merged 16-bit row from 12-bit long and short rows; either may be None."""
    ratio = config[RATIO]
    if short_row is not None:
        s = short_row.astype(np.int64)
        scaled = np.minimum(65535, (s * ratio + 32) >> 6)
    if long_row is None:
        return scaled.astype(np.int64)
    long_values = long_row.astype(np.int64)
    if short_row is None:
        return long_values
    knee = config[KNEE]
    w_sat = np.minimum(64, (np.maximum(0, long_values - knee) * config[SAT_SLOPE]) >> 10)
    d = np.abs(long_values - np.minimum(scaled, config[SAT_LEVEL]))
    w_mot = np.minimum(64, (np.maximum(0, d - config[MOT_THRESH]) * config[MOT_SLOPE]) >> 10)
    w = (w_sat * (64 - w_mot)) >> 6
    out = long_values + (((scaled - long_values) * w) >> 6)
    return np.clip(out, 0, 65535)


def median_of_eight(neighbours):
    ordered = np.sort(neighbours, axis=0)
    return (ordered[3] + ordered[4]) >> 1


def pad_columns(row):
    return np.concatenate(([row[0]], row, [row[-1]]))


def correct_frame(merged, threshold):
    """Corrected image: the row above is the corrected one, edges replicate."""
    return correct_and_flag(merged, threshold)[0]


def correct_and_flag(merged, threshold):
    """Corrected image and the map of the pixels replaced by their median; the
    threshold may be given for each row."""
    n = merged.shape[0]
    thresholds = np.broadcast_to(np.asarray(threshold), (n,))
    corrected = np.zeros_like(merged)
    replaced = np.zeros(merged.shape, dtype=bool)
    for r in range(n):
        above = pad_columns(corrected[r - 1] if r > 0 else merged[0])
        centre = pad_columns(merged[r])
        below = pad_columns(merged[r + 1] if r + 1 < n else merged[n - 1])
        neighbours = np.stack([
            above[0:WIDTH], above[1:WIDTH + 1], above[2:WIDTH + 2],
            centre[0:WIDTH], centre[2:WIDTH + 2],
            below[0:WIDTH], below[1:WIDTH + 1], below[2:WIDTH + 2],
        ])
        m = median_of_eight(neighbours)
        p = merged[r]
        replaced[r] = np.abs(p - m) > thresholds[r]
        corrected[r] = np.where(replaced[r], m, p)
    return corrected, replaced


def defect_count(replaced):
    """DEFECT_COUNT of a finished frame: replaced pixels, saturating."""
    return min(int(np.count_nonzero(replaced)), COUNT_LIMIT)


def bin_frame(corrected):
    """Binned image, ceil(n/2) rows of 2,048 pixels."""
    n = corrected.shape[0]
    rows = (n + 1) // 2
    binned = np.zeros((rows, WIDTH // 2), dtype=np.int64)
    weights = (1, 2, 1)
    for j in range(rows):
        total = np.zeros(WIDTH // 2, dtype=np.int64)
        for dy in (-1, 0, 1):
            y = min(max(2 * j + dy, 0), n - 1)
            row = corrected[y]
            left = np.concatenate(([row[0]], row[1:WIDTH - 1:2]))
            centre = row[0:WIDTH:2]
            right = row[1:WIDTH:2]
            total += weights[dy + 1] * (left + 2 * centre + right)
        binned[j] = (total + 8) >> 4
    return binned


def beat_cycle(j, k):
    """Cycle of binned row j, pair k, counted from the frame's L(0)."""
    return SHORT_OFFSET + LINE_CYCLES * (2 * j + 2) + RELEASE_OFFSET + k


def window_segments(binned, config):
    """One segment per sent line of each window: (window, cycle, pairs, sof, eof)."""
    rows = binned.shape[0]
    pairs = binned[:, 0::2] | (binned[:, 1::2] << 16)
    segments = []
    for m in range(4):
        x_start_reg = config[win_x_start(m)]
        enabled = (x_start_reg >> 15) & 1
        x_start = x_start_reg & 0x3FF
        x_end = config[win_x_end(m)] & 0x3FF
        y_start = config[win_y_start(m)] & 0x7FF
        y_end = config[win_y_end(m)] & 0x7FF
        if not enabled or x_end < x_start or y_end < y_start or y_start > rows - 1:
            continue
        y_last = min(y_end, rows - 1)
        for j in range(y_start, y_last + 1):
            segments.append({
                "window": m,
                "cycle": beat_cycle(j, x_start),
                "data": [int(v) for v in pairs[j, x_start:x_end + 1]],
                "sof": j == y_start,
                "eof": j == y_last,
            })
    return segments


# Framer

class PixelStream:
    """Per-cycle pixel port of one program, cycle 0 being its first cycle."""

    def __init__(self, length):
        self.length = length
        self.valid = np.zeros(length, dtype=np.uint8)
        self.sof = np.zeros(length, dtype=np.uint8)
        self.eof = np.zeros(length, dtype=np.uint8)
        self.sol = np.zeros(length, dtype=np.uint8)
        self.eol = np.zeros(length, dtype=np.uint8)
        self.word = np.full(length, -1, dtype=np.int64)

    def add_segment(self, offset, pool_row, first_word, count, valid=1, sof=0, eof=0,
                    sol=0, eol=0):
        span = slice(offset, offset + count)
        assert offset + count <= self.length
        assert np.all(self.word[span] < 0), "segments overlap"
        self.valid[span] = valid
        self.word[span] = pool_row * ROW_WORDS + first_word + np.arange(count)
        self.sof[offset] = sof
        self.sol[offset] = sol
        self.eof[offset + count - 1] = eof
        self.eol[offset + count - 1] = eol


class Framer:
    """Applies the pixel-port rules to a stream and returns the frames it takes."""

    def __init__(self, pool):
        self.pool = pool
        self.idle_from = 0
        self.ignored_until = -1
        self.taken_from = 0
        self.last_ended_by = None

    def new_program(self):
        """Cycles restart at a program; the previous one ended with its frames finished."""
        self.idle_from = 0
        self.ignored_until = -1
        self.taken_from = 0

    def after_reset(self, release_edge):
        self.idle_from = 0
        self.ignored_until = release_edge + 1
        self.taken_from = release_edge + 4
        self.last_ended_by = None

    def row_data(self, stream, start):
        words = stream.word[start:start + ROW_WORDS]
        assert np.all(words >= 0), "a present row must be covered by segments"
        return self.pool[words].reshape(-1)

    def run(self, stream, begin, stop):
        """Frames whose sof lies in [begin, stop), with the status they set."""
        frames = []
        status = 0
        ambiguous = 0
        cycle = begin
        while cycle < stop:
            if not stream.valid[cycle]:
                cycle += 1
                continue
            sof = bool(stream.sof[cycle])
            if sof:
                assert not (self.ignored_until < cycle < self.taken_from), \
                    "sof in the unspecified cycles after reset"
            if sof and cycle >= self.taken_from and cycle >= self.idle_from:
                if not stream.sol[cycle]:
                    status |= PROTOCOL
                    cycle += 1
                    continue
                frame, frame_status = self.take_frame(stream, cycle)
                frames.append(frame)
                status |= frame_status
                cycle = frame["end"]
                continue
            if sof and cycle > self.ignored_until:
                status |= SOF_IGNORED
            if self.last_ended_by == "eof":
                status |= PROTOCOL
            else:
                ambiguous |= PROTOCOL
            cycle += 1
        return frames, status, ambiguous, cycle

    def take_frame(self, stream, start):
        status = 0
        rows = []
        in_row = np.zeros(stream.length, dtype=bool)
        r = 0
        while True:
            long_start = start + LINE_CYCLES * r
            short_start = long_start + SHORT_OFFSET
            assert short_start + ROW_WORDS <= stream.length, "program ends inside a frame"
            long_present = bool(stream.valid[long_start] and stream.sol[long_start])
            short_present = bool(stream.valid[short_start] and stream.sol[short_start])
            if not long_present and not short_present:
                status |= FRAME_CUT
                ended_by = "cut"
                break
            row = {"long": None, "short": None}
            eof_seen = False
            for kind, present, begin in (("long", long_present, long_start),
                                         ("short", short_present, short_start)):
                if not present:
                    continue
                span = slice(begin, begin + ROW_WORDS)
                in_row[span] = True
                row[kind] = self.row_data(stream, begin)
                valid = stream.valid[span].astype(bool)
                if not np.all(valid):
                    status |= PROTOCOL
                sol = stream.sol[span].astype(bool) & valid
                eol = stream.eol[span].astype(bool) & valid
                if np.any(sol[1:]) or np.any(eol[:-1]) or not eol[-1]:
                    status |= PROTOCOL
                if np.any(stream.eof[span].astype(bool) & valid):
                    assert kind == "short" or not short_present, \
                        "eof in a long row followed by its short row is not modelled"
                    eof_seen = True
            if row["long"] is None:
                status |= LONG_MISSING
            if row["short"] is None:
                status |= SHORT_MISSING
            rows.append(row)
            r += 1
            if eof_seen:
                ended_by = "eof"
                break
        n = len(rows)
        lines = slice(start, start + LINE_CYCLES * n)
        valid = stream.valid[lines].astype(bool)
        if np.any(valid & ~in_row[lines]):
            status |= PROTOCOL
        sofs = valid & stream.sof[lines].astype(bool)
        if np.any(sofs[1:]):
            status |= SOF_IGNORED
        finish = start + LINE_CYCLES * (n + 2) + SHORT_OFFSET
        self.idle_from = finish
        self.last_ended_by = ended_by
        frame = {"start": start, "rows": rows, "n": n, "ended_by": ended_by,
                 "end": start + LINE_CYCLES * n, "finish": finish}
        return frame, status


def process_frame(frame, config):
    """Expected window segments of one taken frame, cycles counted from the program start;
    the frame takes its map of replaced pixels and its defect count."""
    merged = np.stack([merge_row(row["long"], row["short"], config) for row in frame["rows"]])
    corrected, replaced = correct_and_flag(merged, config[DEFECT_THRESH])
    frame["replaced"] = replaced
    frame["defects"] = defect_count(replaced)
    binned = bin_frame(corrected)
    segments = window_segments(binned, config)
    for segment in segments:
        segment["cycle"] += frame["start"]
    return segments, merged, corrected, binned
