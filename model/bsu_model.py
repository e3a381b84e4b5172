#!/usr/bin/env python3
# ==========================================================================
# bsu_model.py
# Bit-exact reference model of Spoonsel-BSU
# ==========================================================================

import argparse
import bisect
import os
import sys
from dataclasses import dataclass, field

# ==========================================================================
# Geometry, formats and registers
# ==========================================================================

TILE_SIZE        = 22
TILE_STEP        = 19
TILE_COLUMNS     = 14
TILE_ROWS        = 10
TILES_PER_FRAME  = TILE_COLUMNS * TILE_ROWS
PIXELS_PER_TILE  = TILE_SIZE * TILE_SIZE
ARRAY_WIDTH      = 256
ARRAY_HEIGHT     = 192
HALO_RADIUS      = 3
COUNTER_MAX      = (1 << 24) - 1
DEFAULT_DEPTH    = 96

REG_CONTROL          = 0x000
REG_SAT_THRESHOLD    = 0x001
REG_REMOVE_THRESHOLD = 0x002
REG_WIDTH_WINDOW     = 0x003
REG_AMP_TABLE        = 0x040
REG_ZONE_MAP         = 0x080
REG_HALO_MODEL       = 0x200

AMP_TABLE_SIZE   = 32
ZONE_MAP_SIZE    = 48
HALO_MODEL_SIZE  = 512

SATURATED        = 1 << 2
REMOVED          = 1 << 1
ATTENUATED       = 1 << 0

RECORD_DIGITS    = 18
POINT_DIGITS     = 19
WRITE_DIGITS     = 9
META_DIGITS      = 8


# ==========================================================================
# Field packing
# ==========================================================================

def pack_return(range_bin, amplitude, width, clipped):
    assert 0 <= range_bin < 1024 and 0 <= amplitude < 4096
    assert 0 <= width < 64 and 0 <= clipped < 128
    return (range_bin << 25) | (amplitude << 13) | (width << 7) | clipped


def unpack_return(value):
    return ((value >> 25) & 0x3FF, (value >> 13) & 0xFFF,
            (value >> 7) & 0x3F, value & 0x7F)


def pack_record(return0, return1, tile_start=0, frame_start=0):
    return (tile_start << 71) | (frame_start << 70) | (return1 << 35) | return0


def split_record(record):
    mask = (1 << 35) - 1
    return ((record >> 71) & 1, (record >> 70) & 1,
            record & mask, (record >> 35) & mask)


def pack_word(range_bin, amplitude, width, saturated=0, removed=0, attenuated=0):
    return ((range_bin << 22) | (amplitude << 9) | (width << 3)
            | (saturated << 2) | (removed << 1) | attenuated)


def word_range(word):
    return (word >> 22) & 0x3FF


def word_amplitude(word):
    return (word >> 9) & 0x1FFF


def word_width(word):
    return (word >> 3) & 0x3F


def with_amplitude(word, amplitude):
    return (word & ~(0x1FFF << 9)) | (amplitude << 9)


def pack_point(row, column, word0, word1, tile_start=0, frame_start=0):
    return ((tile_start << 75) | (frame_start << 74) | (row << 69)
            | (column << 64) | (word1 << 32) | word0)


def unpack_point(point):
    return {
        "tile_start":  (point >> 75) & 1,
        "frame_start": (point >> 74) & 1,
        "row":         (point >> 69) & 0x1F,
        "column":      (point >> 64) & 0x1F,
        "word1":       (point >> 32) & 0xFFFFFFFF,
        "word0":       point & 0xFFFFFFFF,
    }


def halo_address(zone, dy, dx):
    return (zone << 6) | ((dy + 3) << 3) | (dx + 3)


def pack_halo(coefficient, window, spare=0):
    return (spare << 18) | (window << 12) | coefficient


def ring_write(address, data):
    return (address << 24) | data


# ==========================================================================
# Configuration and tile record
# ==========================================================================

@dataclass
class Config:
    run:              int = 0
    sat_threshold:    int = 8
    remove_threshold: int = 64
    width_window:     int = 0
    amp_table:  list = field(default_factory=lambda: [0] * AMP_TABLE_SIZE)
    zone_map:   list = field(default_factory=lambda: [0] * ZONE_MAP_SIZE)
    # The halo model is not reset, so unloaded words are None and the engine
    # refuses to read them rather than guess at their contents.
    halo_model: list = field(default_factory=lambda: [None] * HALO_MODEL_SIZE)

    def write(self, address, data, eco=False, stopped=None):
        """Apply one ring write. Returns False when the write is refused."""
        if stopped is None:
            stopped = not self.run
        data &= 0xFFFFFF

        if address == REG_CONTROL:
            self.run = data & 1
        elif address == REG_SAT_THRESHOLD:
            self.sat_threshold = data & 0x7F
        elif address == REG_REMOVE_THRESHOLD:
            self.remove_threshold = data & 0x1FFF
        elif address == REG_WIDTH_WINDOW:
            # read-only in the base revision
            if eco:
                self.width_window = data & 0xF
        elif REG_AMP_TABLE <= address < REG_AMP_TABLE + AMP_TABLE_SIZE:
            if not stopped:
                return False
            self.amp_table[address - REG_AMP_TABLE] = data & 0x1FFF
        elif REG_ZONE_MAP <= address < REG_ZONE_MAP + ZONE_MAP_SIZE:
            if not stopped:
                return False
            self.zone_map[address - REG_ZONE_MAP] = data & 0x7
        elif REG_HALO_MODEL <= address < REG_HALO_MODEL + HALO_MODEL_SIZE:
            if not stopped:
                return False
            self.halo_model[address - REG_HALO_MODEL] = data
        return True


@dataclass
class TileRecord:
    index:            int
    sat_threshold:    int
    remove_threshold: int
    width_window:     int = 0
    frame_start:      int = 0

    @property
    def origin_x(self):
        return TILE_STEP * (self.index % TILE_COLUMNS)

    @property
    def origin_y(self):
        return TILE_STEP * (self.index // TILE_COLUMNS)


def tile_record(config, index, frame_start=None):
    if frame_start is None:
        frame_start = int(index == 0)
    return TileRecord(index, config.sat_threshold, config.remove_threshold,
                      config.width_window, frame_start)


def zone_of(config, record, row, column):
    x = min(record.origin_x + column, ARRAY_WIDTH - 1)
    y = min(record.origin_y + row, ARRAY_HEIGHT - 1)
    return config.zone_map[8 * (y // 32) + x // 32]


# ==========================================================================
# Candidate list bank
# ==========================================================================

class Entry:
    __slots__ = ("amplitude", "pixel", "slot", "live", "order")

    def __init__(self, amplitude, pixel, slot, order):
        self.amplitude = amplitude
        self.pixel     = pixel
        self.slot      = slot
        self.live      = True
        self.order     = order


class CandidateBank:
    def __init__(self, depth):
        self.depth    = depth
        self.entries  = []
        self.keys     = []
        self.inserted = 0
        self.drops    = 0
        self.replaced = 0

    def insert(self, amplitude, pixel, slot):
        """Insert one saturated return. Returns False when the new return is dropped."""
        self.inserted += 1
        if len(self.entries) == self.depth:
            self.drops += 1
            if amplitude <= self.entries[-1].amplitude:
                return False
            self.entries.pop()
            self.keys.pop()
            self.replaced += 1

        # ties go behind the entries already held
        position = bisect.bisect_right(self.keys, -amplitude)
        self.keys.insert(position, -amplitude)
        self.entries.insert(position, Entry(amplitude, pixel, slot, self.inserted - 1))
        return True

    def select(self):
        for entry in self.entries:
            if entry.live:
                entry.live = False
                return entry
        return None

    def kill(self, pixel, slot):
        """Clear the live bit of a matching entry. Returns True if it was live."""
        for entry in self.entries:
            if entry.pixel == pixel and entry.slot == slot:
                was_live = entry.live
                entry.live = False
                return was_live
        return False

    def ranked(self):
        return [(entry.amplitude, entry.pixel, entry.slot) for entry in self.entries]


# ==========================================================================
# Ingest
# ==========================================================================

def ingest_tile(returns, record, config, list_depth=DEFAULT_DEPTH):
    """Store one tile of (return 0, return 1) pairs and fill its bank."""
    assert len(returns) == PIXELS_PER_TILE
    words = [[0] * PIXELS_PER_TILE, [0] * PIXELS_PER_TILE]
    bank = CandidateBank(list_depth)

    for pixel, pair in enumerate(returns):
        for slot in (0, 1):
            range_bin, amplitude, width, clipped = unpack_return(pair[slot])
            if amplitude == 0:
                continue
            saturated = int(clipped > record.sat_threshold)
            if saturated:
                amplitude = max(amplitude, config.amp_table[min(clipped, 31)])
                bank.insert(amplitude, pixel, slot)
            words[slot][pixel] = pack_word(range_bin, amplitude, width, saturated)

    return words, bank


# ==========================================================================
# Halo engine
# ==========================================================================

@dataclass
class Candidate:
    pixel:     int
    slot:      int
    amplitude: int
    range_bin: int
    width:     int
    zone:      int
    walk:      int


@dataclass
class Kill:
    candidate: int      # index into the walked candidates
    step:      int      # walk step of the update, from 0
    last_step: bool     # the update was the candidate's last
    pixel:     int
    slot:      int
    was_live:  bool


@dataclass
class EngineResult:
    candidates: list = field(default_factory=list)
    kills:      list = field(default_factory=list)
    removals:   int = 0
    attenuated: int = 0
    updates:    int = 0

    @property
    def cycles(self):
        return sum(candidate.walk + 6 for candidate in self.candidates)


def walk_offsets(row, column):
    offsets = []
    for dy in range(-HALO_RADIUS, HALO_RADIUS + 1):
        if not 0 <= row + dy < TILE_SIZE:
            continue
        for dx in range(-HALO_RADIUS, HALO_RADIUS + 1):
            if 0 <= column + dx < TILE_SIZE:
                offsets.append((dy, dx))
    return offsets


def halo_engine(words, bank, record, config, eco=False):
    """Run every candidate of one tile in rank order, updating words in place."""
    result = EngineResult()
    threshold = record.remove_threshold

    while True:
        entry = bank.select()
        if entry is None:
            break

        # own word at candidate start
        own = words[entry.slot][entry.pixel]
        row, column = divmod(entry.pixel, TILE_SIZE)
        zone = zone_of(config, record, row, column)
        offsets = walk_offsets(row, column)
        candidate = Candidate(entry.pixel, entry.slot, entry.amplitude,
                              word_range(own), word_width(own), zone, len(offsets))
        result.candidates.append(candidate)
        index = len(result.candidates) - 1

        for step, (dy, dx) in enumerate(offsets):
            halo = config.halo_model[halo_address(zone, dy, dx)]
            if halo is None:
                raise ValueError(f"halo model word zone {zone} offset ({dy},{dx}) "
                                 "read before it was loaded")
            coefficient = halo & 0xFFF
            window = (halo >> 12) & 0x3F
            scale = (entry.amplitude * coefficient) >> 12
            pixel = entry.pixel + dy * TILE_SIZE + dx

            for slot in (0, 1):
                if pixel == entry.pixel and slot == entry.slot:
                    continue
                word = words[slot][pixel]
                amplitude = word_amplitude(word)
                if amplitude == 0 or word & REMOVED:
                    continue
                if abs(word_range(word) - candidate.range_bin) > window:
                    continue

                result.updates += 1
                new_amplitude = max(amplitude - scale, 0)
                if new_amplitude >= threshold:
                    words[slot][pixel] = with_amplitude(word, new_amplitude)
                    continue

                if eco and abs(word_width(word) - candidate.width) > record.width_window:
                    word = with_amplitude(word, max(new_amplitude, 1)) | ATTENUATED
                    words[slot][pixel] = word
                    result.attenuated += 1
                    continue

                words[slot][pixel] = with_amplitude(word, new_amplitude) | REMOVED
                result.removals += 1
                was_live = bank.kill(pixel, slot)
                result.kills.append(Kill(index, step, step == len(offsets) - 1,
                                         pixel, slot, was_live))

    return result


# ==========================================================================
# Drain
# ==========================================================================

def drain_tile(words, record):
    points = []
    for pixel in range(PIXELS_PER_TILE):
        row, column = divmod(pixel, TILE_SIZE)
        first = int(pixel == 0)
        points.append(pack_point(row, column, words[0][pixel], words[1][pixel],
                                 first, first & record.frame_start))
    return points


# ==========================================================================
# One tile
# ==========================================================================

@dataclass
class TileResult:
    record:    TileRecord
    points:    list
    ranked:    list
    saturated: int
    drops:     int
    replaced:  int
    engine:    EngineResult


def process_tile(returns, record, config, list_depth=DEFAULT_DEPTH, eco=False):
    words, bank = ingest_tile(returns, record, config, list_depth)
    ranked = bank.ranked()
    engine = halo_engine(words, bank, record, config, eco)
    return TileResult(record, drain_tile(words, record), ranked,
                      bank.inserted, bank.drops, bank.replaced, engine)


def abandoned_drops(returns, record, config, list_depth=DEFAULT_DEPTH):
    """Drops of the insertions of an abandoned tile's records."""
    bank = CandidateBank(list_depth)
    for pixel, pair in enumerate(returns):
        for slot in (0, 1):
            _, amplitude, _, clipped = unpack_return(pair[slot])
            if amplitude != 0 and clipped > record.sat_threshold:
                bank.insert(max(amplitude, config.amp_table[min(clipped, 31)]), pixel, slot)
    return bank.drops


# ==========================================================================
# Record stream
# ==========================================================================

class Bsu:
    """Record-level model of the block between two core resets."""

    def __init__(self, list_depth=DEFAULT_DEPTH, eco=False, config=None):
        self.list_depth     = list_depth
        self.eco            = eco
        self.config         = config if config is not None else Config()
        self.tiles          = []
        self.pending        = []
        self.in_frame       = False
        self.pixel          = 0
        self.tile           = 0
        self.record         = None
        self.returns        = []
        self.framing_errors = 0
        self.drop_count     = 0
        self.remove_count   = 0
        self.tile_count     = 0

    def write(self, address, data):
        stopped = not self.config.run and self.record is None
        return self.config.write(address, data, self.eco, stopped)

    def write_all(self, writes):
        for value in writes:
            self.write((value >> 24) & 0x3FF, value & 0xFFFFFF)

    def push(self, record):
        self.pending.append(record)
        self._advance()

    def push_all(self, records):
        for record in records:
            self.pending.append(record)
        self._advance()

    @property
    def points(self):
        return [point for tile in self.tiles for point in tile.points]

    def _advance(self):
        position = 0
        while position < len(self.pending):
            record = self.pending[position]
            tile_start, frame_start, return0, return1 = split_record(record)

            # a record at a tile start waits for the run bit
            starts_tile = (frame_start if not self.in_frame else self.pixel == 0)
            if starts_tile and not self.config.run:
                break
            position += 1

            if not self.in_frame:
                if not frame_start:
                    continue
                self.in_frame = True
                self.pixel = 0
                self.tile = 0
            elif (tile_start != int(self.pixel == 0)
                  or frame_start != int(self.pixel == 0 and self.tile == 0)):
                self.framing_errors = min(self.framing_errors + 1, COUNTER_MAX)
                # The saturated returns of the abandoned tile are inserted and
                # counted into a full bank, except those of the last two
                # records, which are discarded while they still wait for
                # insertion (block specification, section 4.1). The model is
                # untimed and takes a bad record that follows the last good
                # one with no idle cycle, in which case both are still waiting.
                if self.record is not None:
                    drops = abandoned_drops(self.returns[:-2], self.record, self.config,
                                            self.list_depth)
                    self.drop_count = min(self.drop_count + drops, COUNTER_MAX)
                self.in_frame = False
                self.record = None
                self.returns = []
                continue

            if self.pixel == 0:
                self.record = tile_record(self.config, self.tile, int(self.tile == 0))
            self.returns.append((return0, return1))
            self.pixel += 1

            if self.pixel == PIXELS_PER_TILE:
                self._finish_tile()

        del self.pending[:position]

    def _finish_tile(self):
        result = process_tile(self.returns, self.record, self.config,
                              self.list_depth, self.eco)
        self.tiles.append(result)
        self.drop_count = min(self.drop_count + result.drops, COUNTER_MAX)
        self.remove_count = min(self.remove_count + result.engine.removals, COUNTER_MAX)
        self.tile_count = (self.tile_count + 1) & COUNTER_MAX
        self.record = None
        self.returns = []
        self.pixel = 0
        self.tile = (self.tile + 1) % TILES_PER_FRAME


def run_stream(writes, records, list_depth=DEFAULT_DEPTH, eco=False):
    block = Bsu(list_depth, eco)
    block.write_all(writes)
    block.push_all(records)
    return block


# ==========================================================================
# Overlap merge at the receiver
# ==========================================================================

def merge_copies(copies):
    """Combine the copies of one return."""
    live = [word for word in copies if word]
    if not live:
        return 0
    first = live[0]
    for word in live[1:]:
        if (word_range(word), word_width(word)) != (word_range(first), word_width(first)):
            raise ValueError("copies of one return disagree in range or width")
    flags = 0
    for word in copies:
        flags |= word & (SATURATED | REMOVED | ATTENUATED)
    amplitude = min(word_amplitude(word) for word in live)
    return with_amplitude(first & ~0x7, amplitude) | flags


def merge_overlap(points):
    """Merge one frame of point-cloud words into {(x, y): (word0, word1)}."""
    if len(points) != TILES_PER_FRAME * PIXELS_PER_TILE:
        raise ValueError("a frame holds exactly 140 tiles of 484 words")
    if not unpack_point(points[0])["frame_start"]:
        raise ValueError("frame does not begin at a frame start")

    copies = {}
    for number, point in enumerate(points):
        tile = number // PIXELS_PER_TILE
        fields = unpack_point(point)
        x = TILE_STEP * (tile % TILE_COLUMNS) + fields["column"]
        y = TILE_STEP * (tile // TILE_COLUMNS) + fields["row"]
        if x >= ARRAY_WIDTH or y >= ARRAY_HEIGHT:
            continue
        copies.setdefault((x, y), []).append((fields["word0"], fields["word1"]))

    return {position: (merge_copies([pair[0] for pair in pairs]),
                       merge_copies([pair[1] for pair in pairs]))
            for position, pairs in copies.items()}


# ==========================================================================
# Hex files
# ==========================================================================

def read_hex(path, digits=None):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            try:
                value = int(text, 16)
            except ValueError:
                raise ValueError(f"{path}:{number}: not a hex value: {text!r}") from None
            if digits is not None and len(text) != digits:
                raise ValueError(f"{path}:{number}: expected {digits} digits, got {text!r}")
            values.append(value)
    return values


def write_hex(path, values, digits, header=None):
    with open(path, "w") as handle:
        if header:
            handle.write(f"// {header}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def compare_points(expected, actual, label="expect"):
    """Return a list of mismatch descriptions, empty when equal."""
    problems = []
    if len(expected) != len(actual):
        problems.append(f"{label}: {len(expected)} words expected, model gives {len(actual)}")
    for number, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            problems.append(f"{label}: word {number} (tile {number // PIXELS_PER_TILE}, "
                            f"pixel {number % PIXELS_PER_TILE}): "
                            f"file {want:0{POINT_DIGITS}x} model {got:0{POINT_DIGITS}x}")
            if len(problems) >= 10:
                break
    return problems


def check_case(folder, eco=False):
    """Rerun one case folder through the model. Returns a list of problems."""
    meta = read_hex(os.path.join(folder, "meta.hex"), META_DIGITS)
    if len(meta) != 6:
        return [f"{folder}: meta.hex holds {len(meta)} values, 6 expected"]
    writes = read_hex(os.path.join(folder, "config.hex"), WRITE_DIGITS)
    records = read_hex(os.path.join(folder, "stim.hex"), RECORD_DIGITS)
    expected = read_hex(os.path.join(folder, "expect.hex"), POINT_DIGITS)

    problems = []
    for name, count, values in (("config", meta[0], writes), ("stim", meta[1], records),
                                ("expect", meta[2], expected)):
        if count != len(values):
            problems.append(f"{name}.hex holds {len(values)} lines, meta says {count}")
    if not writes or writes[-1] != ring_write(REG_CONTROL, 1):
        problems.append("config.hex does not end with the run write")

    block = run_stream(writes, records, meta[5], eco)
    problems += compare_points(expected, block.points)

    alt_path = os.path.join(folder, "config_alt.hex")
    if meta[3] or os.path.exists(alt_path):
        alt_writes = read_hex(alt_path, WRITE_DIGITS)
        alt_expected = read_hex(os.path.join(folder, "expect_alt.hex"), POINT_DIGITS)
        if meta[3] != len(alt_writes) or meta[4] != len(alt_expected):
            problems.append("alternative file lengths disagree with meta.hex")
        block = run_stream(writes + alt_writes, records, meta[5], eco)
        problems += compare_points(alt_expected, block.points, "expect_alt")
    return problems


# ==========================================================================
# Command line
# ==========================================================================

def summary(block):
    tiles = block.tiles
    walked = sum(len(tile.engine.candidates) for tile in tiles)
    killed = sum(1 for tile in tiles for kill in tile.engine.kills if kill.was_live)
    cycles = max((tile.engine.cycles for tile in tiles), default=0)
    return (f"tiles {len(tiles)}  saturated {sum(tile.saturated for tile in tiles)}  "
            f"walked {walked}  killed {killed}  removals {block.remove_count}  "
            f"drops {block.drop_count}  engine_max {cycles}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Spoonsel-BSU reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="model a configuration and a record stream")
    run.add_argument("--config", required=True, help="ring writes, 9 hex digits a line")
    run.add_argument("--stim", required=True, help="peak records, 18 hex digits a line")
    run.add_argument("--out", help="point-cloud words to write")
    run.add_argument("--list-depth", type=int, default=DEFAULT_DEPTH)
    run.add_argument("--eco", action="store_true", help="apply the width-window rule")

    check = commands.add_parser("check", help="rerun case folders and compare")
    check.add_argument("folders", nargs="+")
    check.add_argument("--eco", action="store_true")

    args = parser.parse_args(argv)

    if args.command == "run":
        writes = read_hex(args.config, WRITE_DIGITS)
        records = read_hex(args.stim, RECORD_DIGITS)
        block = run_stream(writes, records, args.list_depth, args.eco)
        if args.out:
            write_hex(args.out, block.points, POINT_DIGITS, "generated by model/bsu_model.py")
        print(summary(block))
        if block.pending or block.returns:
            print(f"{len(block.pending) + len(block.returns)} records left in an "
                  "unfinished tile or waiting for run")
        return 0

    failed = 0
    for folder in args.folders:
        try:
            problems = check_case(folder, args.eco)
        except (OSError, ValueError) as error:
            problems = [str(error)]
        name = os.path.basename(os.path.normpath(folder))
        if problems:
            failed += 1
            print(f"FAIL {name}")
            for problem in problems:
                print(f"  {problem}")
        else:
            print(f"PASS {name}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
