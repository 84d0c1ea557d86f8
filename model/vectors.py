"""Bench run builder: keeps the model in step with the commands it writes."""

import numpy as np

import venosa_model as vm

# Command codes
END = 0x00
WAIT_CORE = 0x01
WAIT_REG = 0x02
WRITE = 0x03
READ = 0x04
FIGURE = 0x05
PROGRAM = 0x06
WAIT_PROGRAM = 0x07
RESET = 0x08
WAIT_RESET = 0x09
CROSS = 0x0A
LATENCY = 0x0B
LATENCY_REPORT = 0x0C
POLL = 0x0D
WAIT_OFFSET = 0x0E
READ_EITHER = 0x0F
EITHER_REPORT = 0x10

RESET_CORE = 1
RESET_REG = 2
RESET_BOTH = 3

POLL_UNTIL_RESET = 1
POLL_UNTIL_PROGRAM_END = 2

FIGURES = {
    "row_cycles": 0,
    "release_margin_cycles": 1,
    "stall_row_write": 2,
    "stall_corrector": 3,
    "stall_binner": 4,
    "stall_write_back": 5,
}


def command(code, *fields):
    """fields: (value, low bit, width) triples."""
    word = code << 56
    for value, low, width in fields:
        assert 0 <= value < (1 << width), (code, value, width)
        word |= value << low
    return word


class Frame:
    """Beat segments of one frame at full rate, with hooks for protocol faults."""

    def __init__(self, rows, offset=0, scene_start=0, scene_rows=16, pool_rows=None):
        self.rows = rows
        self.offset = offset
        self.segments = []
        self.scene_start = scene_start
        self.scene_rows = scene_rows
        self.pool_rows = pool_rows
        self.eof_row = rows - 1
        self.drop = set()
        self.splits = {}

    def scene_row(self, r):
        return (self.scene_start + r) % self.scene_rows

    def exposure_rows(self, r):
        """Pool rows of the long and short exposures of row r."""
        if self.pool_rows is not None:
            return self.pool_rows[r]
        return self.scene_row(r), self.scene_rows + self.scene_row(r)

    def build(self):
        segments = []
        for r in range(self.rows):
            line = self.offset + vm.LINE_CYCLES * r
            long_row, short_row = self.exposure_rows(r)
            for kind, start, pool_row in (("long", line, long_row),
                                          ("short", line + vm.SHORT_OFFSET, short_row)):
                if (r, kind) in self.drop:
                    continue
                eof = int(kind == "short" and r == self.eof_row)
                sof = int(kind == "long" and r == 0)
                gaps = sorted(self.splits.get((r, kind), []))
                segments.extend(row_segments(start, pool_row, sof, eof, gaps))
        return segments

    def length(self):
        """Cycles up to three blank line times after the last row."""
        return self.offset + vm.LINE_CYCLES * (self.rows + 3)


def row_segments(start, pool_row, sof, eof, gaps):
    """A row's 512 beats; each gap (word, valid, sol, eol) replaces one beat."""
    segments = []
    word = 0
    for gap_word, valid, sol, eol in gaps + [(vm.ROW_WORDS, None, None, None)]:
        if gap_word > word:
            segments.append(dict(offset=start + word, pool_row=pool_row, first_word=word,
                                 count=gap_word - word, valid=1, sof=sof if word == 0 else 0,
                                 sol=int(word == 0), eof=eof if gap_word == vm.ROW_WORDS else 0,
                                 eol=int(gap_word == vm.ROW_WORDS)))
        if valid is None:
            break
        segments.append(dict(offset=start + gap_word, pool_row=pool_row, first_word=gap_word,
                             count=1, valid=valid, sof=0, sol=sol,
                             eof=eof if gap_word == vm.ROW_WORDS - 1 else 0, eol=eol))
        word = gap_word + 1
    return segments


class Run:
    def __init__(self, name, pool_rows):
        self.name = name
        self.pool_words = pool_rows.reshape(-1, 8)
        self.commands = []
        self.beats = []
        self.expect = []
        self.data = []
        self.registers = vm.Registers()
        self.framer = vm.Framer(self.pool_words)
        self.status_unknown = 0
        self.frames = []
        self.finished = 0

    def frame_finish(self, frame):
        self.registers.frame_finish(frame)
        self.finished += 1

    # Register port

    def write(self, address, data):
        self.commands.append(command(WRITE, (address, 48, 8), (data, 0, 16)))
        self.registers.write(address, data)
        if address == vm.STATUS:
            self.status_unknown &= ~data

    def read(self, address, expect=None, mask=0xFFFF, alternative=None, code=READ):
        if expect is None:
            expect = self.registers.read(address)
            if address == vm.STATUS:
                mask &= ~self.status_unknown
        alternative = expect if alternative is None else alternative
        self.commands.append(command(code, (address, 48, 8), (expect & mask, 32, 16),
                                     (mask, 16, 16), (alternative & mask, 0, 16)))

    def read_either(self, address, before, after, mask=0xFFFF):
        """Read that meets an update: either value passes, and the bench counts which came."""
        assert before & mask != after & mask
        self.read(address, before, mask=mask, alternative=after, code=READ_EITHER)

    def either_report(self):
        self.commands.append(command(EITHER_REPORT))

    def figure(self, address, name, low, high):
        self.commands.append(command(FIGURE, (address, 48, 8), (FIGURES[name], 40, 8),
                                     (low, 16, 16), (high, 0, 16)))

    def wait_core(self, cycles):
        self.commands.append(command(WAIT_CORE, (cycles, 0, 32)))

    def wait_reg(self, cycles):
        self.commands.append(command(WAIT_REG, (cycles, 0, 32)))

    def wait_offset(self, offset):
        """Wait until the running program reaches this cycle."""
        self.commands.append(command(WAIT_OFFSET, (offset, 0, 32)))

    def poll(self, mode, address=vm.ID, expect=vm.ID_VALUE):
        self.commands.append(command(POLL, (mode, 48, 8), (address, 40, 8), (expect, 0, 16)))

    def latency(self, window):
        self.commands.append(command(LATENCY, (window, 0, 2)))

    def latency_report(self):
        self.commands.append(command(LATENCY_REPORT))

    def cross(self, kind, write, address, cycle, new, old, reset_value):
        """Access with a reset asserted in clk_reg cycle `cycle` of its handshake."""
        self.commands.append(command(CROSS, (kind, 48, 8), (int(write), 47, 1),
                                     (address, 32, 8), (cycle, 0, 8)))
        self.commands.append((new << 32) | (old << 16) | reset_value)

    def end(self):
        self.commands.append(command(END))

    # Pixel programs

    def program(self, segments, length, resets=(), during=(), before=(), finish_reads=(),
                at_finish=()):
        """Launch a pixel program, issue commands alongside it, and wait for its end.

        resets: (kind, offset) pairs in time order. The bench holds each for the fewest
        core cycles that cover the minimum reset at its period. A core reset takes no
        program cycles: the program resumes at its offset when it is released, so the
        release edge is that offset. during: one callable per phase (before the first
        reset, then after each), called with the run once the phase's first frame has
        started in the model, so that its register writes land after that frame start.
        before: one callable per phase, called before the phase's first frame starts;
        the bench issues its commands as the phase begins, so that frame's sof must
        leave them time.
        finish_reads: per taken frame, None or a lead in cycles; DEFECT_COUNT is then
        read from that many cycles before the frame's finish, and either the old or
        the new count passes.
        at_finish: per taken frame, None or a callable taking the run and the frame,
        which issues accesses timed to the frame's finish and applies the finish to the
        model itself, by frame_finish, between the accesses that come before it and
        those after.
        """
        stream = vm.PixelStream(length)
        beats_index = len(self.beats)
        for segment in sorted(segments, key=lambda s: s["offset"]):
            stream.add_segment(**segment)
            self.beats.append(
                (1 << 60) | (segment["offset"] << 36) | (segment["pool_row"] << 28)
                | (segment["first_word"] << 19) | ((segment["count"] - 1) << 9)
                | (segment["valid"] << 8) | (segment["sof"] << 7) | (segment["eof"] << 6)
                | (segment["sol"] << 5) | (segment["eol"] << 4))
        self.beats.append((2 << 60) | (length << 36))
        expect_index = len(self.expect)
        self.commands.append(command(PROGRAM, (expect_index, 32, 24), (beats_index, 0, 24)))

        self.framer.new_program()
        phases = list(during) + [None] * (len(resets) + 1 - len(during))
        segments_out = []
        cycle = 0
        taken = 0
        for phase in range(len(resets) + 1):
            if phase > 0:
                self.commands.append(command(WAIT_RESET))
                kind, offset = resets[phase - 1]
                if kind != RESET_REG:
                    self.registers.reset()
                    self.framer.after_reset(offset)
                    self.status_unknown = 0
                    cycle = offset + 1
            if phase < len(resets):
                kind, offset = resets[phase]
                self.commands.append(command(RESET, (kind, 48, 8), (offset, 0, 32)))
            if phase < len(before) and before[phase] is not None:
                before[phase](self)
            stop = length
            for kind, offset in resets[phase:]:
                if kind != RESET_REG:
                    stop = offset
                    break
            phase_stop = resets[phase][1] if phase < len(resets) else length
            frames, status, unknown, cycle = self.framer.run(stream, cycle, max(phase_stop, cycle))
            pending = phases[phase]
            for frame in frames:
                config = self.registers.frame_start()
                if pending is not None:
                    pending(self)
                    pending = None
                found, merged, corrected, binned = vm.process_frame(frame, config)
                segments_out += [s for s in found if s["cycle"] < stop]
                lead = finish_reads[taken] if taken < len(finish_reads) else None
                action = at_finish[taken] if taken < len(at_finish) else None
                taken += 1
                if frame["finish"] <= stop:
                    if lead is not None:
                        self.wait_offset(frame["finish"] - lead)
                        self.read_either(vm.DEFECT_COUNT, self.registers.defect_count,
                                         frame["defects"])
                    if action is not None:
                        finished = self.finished
                        action(self, frame)
                        assert self.finished == finished + 1, "the finish applied once"
                    else:
                        self.frame_finish(frame)
                self.frames.append((frame, config, merged, corrected, binned))
            if pending is not None:
                pending(self)
            self.registers.status |= status
            self.status_unknown |= unknown & ~self.registers.status

        # Expected window beats, by window then cycle
        for segment in sorted(segments_out, key=lambda s: (s["window"], s["cycle"])):
            pointer = len(self.data)
            self.data.extend(segment["data"])
            self.expect.append(
                (1 << 62) | (segment["window"] << 60) | (segment["cycle"] << 36)
                | ((len(segment["data"]) - 1) << 25) | (pointer << 2)
                | (int(segment["sof"]) << 1) | int(segment["eof"]))
        self.expect.append(2 << 62)
        self.commands.append(command(WAIT_PROGRAM))
        return stream


def write_hex(path, header, values, digits):
    with open(path, "w") as handle:
        handle.write("// " + header + "\n")
        for value in values:
            handle.write(format(value, "0{}x".format(digits)) + "\n")
