# bsu_eco: case generator and model checks of the width rule
--- a/model/bsu_model.py
+++ b/model/bsu_model.py
@@ -333,10 +333,31 @@
     return offsets
 
 
-def halo_engine(words, bank, record, config, eco=False):
+def base_update(word, scale, threshold, candidate_width, window):
+    """Word written to a matching slot, and whether the slot is removed."""
+    new_amplitude = max(word_amplitude(word) - scale, 0)
+    if new_amplitude >= threshold:
+        return with_amplitude(word, new_amplitude), False
+    return with_amplitude(word, new_amplitude) | REMOVED, True
+
+
+def width_update(word, scale, threshold, candidate_width, window):
+    """The rule of bsu_eco: below the threshold, a slot whose width is outside
+    the window is kept with an amplitude of at least 1 and marked attenuated."""
+    new_amplitude = max(word_amplitude(word) - scale, 0)
+    if new_amplitude >= threshold:
+        return with_amplitude(word, new_amplitude), False
+    if abs(word_width(word) - candidate_width) <= window:
+        return with_amplitude(word, new_amplitude) | REMOVED, True
+    return with_amplitude(word, max(new_amplitude, 1)) | ATTENUATED, False
+
+
+def halo_engine(words, bank, record, config, eco=False, update=None):
     """Run every candidate of one tile in rank order, updating words in place."""
     result = EngineResult()
     threshold = record.remove_threshold
+    if update is None:
+        update = width_update if eco else base_update
 
     while True:
         entry = bank.select()
@@ -374,18 +395,14 @@
                     continue
 
                 result.updates += 1
-                new_amplitude = max(amplitude - scale, 0)
-                if new_amplitude >= threshold:
-                    words[slot][pixel] = with_amplitude(word, new_amplitude)
-                    continue
-
-                if eco and abs(word_width(word) - candidate.width) > record.width_window:
-                    word = with_amplitude(word, max(new_amplitude, 1)) | ATTENUATED
-                    words[slot][pixel] = word
-                    result.attenuated += 1
+                written, removed = update(word, scale, threshold, candidate.width,
+                                          record.width_window)
+                words[slot][pixel] = written
+                if not removed:
+                    if max(amplitude - scale, 0) < threshold:
+                        result.attenuated += 1
                     continue
 
-                words[slot][pixel] = with_amplitude(word, new_amplitude) | REMOVED
                 result.removals += 1
                 was_live = bank.kill(pixel, slot)
                 result.kills.append(Kill(index, step, step == len(offsets) - 1,
@@ -423,10 +440,10 @@
     engine:    EngineResult
 
 
-def process_tile(returns, record, config, list_depth=DEFAULT_DEPTH, eco=False):
+def process_tile(returns, record, config, list_depth=DEFAULT_DEPTH, eco=False, update=None):
     words, bank = ingest_tile(returns, record, config, list_depth)
     ranked = bank.ranked()
-    engine = halo_engine(words, bank, record, config, eco)
+    engine = halo_engine(words, bank, record, config, eco, update)
     return TileResult(record, drain_tile(words, record), ranked,
                       bank.inserted, bank.drops, bank.replaced, engine)
 
@@ -449,9 +466,10 @@
 class Bsu:
     """Record-level model of the block between two core resets."""
 
-    def __init__(self, list_depth=DEFAULT_DEPTH, eco=False, config=None):
+    def __init__(self, list_depth=DEFAULT_DEPTH, eco=False, config=None, update=None):
         self.list_depth     = list_depth
         self.eco            = eco
+        self.update         = update
         self.config         = config if config is not None else Config()
         self.tiles          = []
         self.pending        = []
@@ -534,7 +552,7 @@
 
     def _finish_tile(self):
         result = process_tile(self.returns, self.record, self.config,
-                              self.list_depth, self.eco)
+                              self.list_depth, self.eco, self.update)
         self.tiles.append(result)
         self.drop_count = min(self.drop_count + result.drops, COUNTER_MAX)
         self.remove_count = min(self.remove_count + result.engine.removals, COUNTER_MAX)
@@ -545,8 +563,8 @@
         self.tile = (self.tile + 1) % TILES_PER_FRAME
 
 
-def run_stream(writes, records, list_depth=DEFAULT_DEPTH, eco=False):
-    block = Bsu(list_depth, eco)
+def run_stream(writes, records, list_depth=DEFAULT_DEPTH, eco=False, update=None):
+    block = Bsu(list_depth, eco, update=update)
     block.write_all(writes)
     block.push_all(records)
     return block
@@ -678,9 +696,10 @@
     walked = sum(len(tile.engine.candidates) for tile in tiles)
     killed = sum(1 for tile in tiles for kill in tile.engine.kills if kill.was_live)
     cycles = max((tile.engine.cycles for tile in tiles), default=0)
+    attenuated = sum(tile.engine.attenuated for tile in tiles)
     return (f"tiles {len(tiles)}  saturated {sum(tile.saturated for tile in tiles)}  "
             f"walked {walked}  killed {killed}  removals {block.remove_count}  "
-            f"drops {block.drop_count}  engine_max {cycles}")
+            f"attenuated {attenuated}  drops {block.drop_count}  engine_max {cycles}")
 
 
 def main(argv=None):
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -15,14 +15,15 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from bsu_model import (  # noqa: E402
-    ARRAY_HEIGHT, ARRAY_WIDTH, DEFAULT_DEPTH, HALO_RADIUS, META_DIGITS,
+    ARRAY_HEIGHT, ARRAY_WIDTH, ATTENUATED, DEFAULT_DEPTH, HALO_RADIUS, META_DIGITS,
     PIXELS_PER_TILE, POINT_DIGITS, RECORD_DIGITS, REG_AMP_TABLE, REG_CONTROL,
-    REG_HALO_MODEL, REG_REMOVE_THRESHOLD, REG_SAT_THRESHOLD, REG_ZONE_MAP,
-    REMOVED, TILE_COLUMNS, TILE_SIZE, TILE_STEP, TILES_PER_FRAME, WRITE_DIGITS,
+    REG_HALO_MODEL, REG_REMOVE_THRESHOLD, REG_SAT_THRESHOLD, REG_WIDTH_WINDOW,
+    REG_ZONE_MAP, REMOVED, TILE_COLUMNS, TILE_SIZE, TILE_STEP, TILES_PER_FRAME,
+    WRITE_DIGITS,
     CandidateBank,
-    drain_tile, halo_address, halo_engine, ingest_tile, merge_overlap, pack_halo,
-    pack_record, pack_return, ring_write, run_stream, summary, unpack_point,
-    word_amplitude, write_hex,
+    base_update, drain_tile, halo_address, halo_engine, ingest_tile, merge_overlap,
+    pack_halo, pack_record, pack_return, pack_word, ring_write, run_stream, summary,
+    unpack_point, with_amplitude, word_amplitude, word_width, write_hex,
 )
 
 HEADER = "generated by model/gen_cases.py"
@@ -62,7 +63,7 @@
     return (amplitude * coefficient(zone_words, dy, dx)) >> 12
 
 
-def setup_writes(sat_threshold, remove_threshold, table, zone_map, zones):
+def setup_writes(sat_threshold, remove_threshold, table, zone_map, zones, width_window=None):
     assert all(0 <= value < 8192 for value in table), "amplitude table entry over 13 bits"
     used = set(zone_map)
     missing = used - set(zones)
@@ -76,6 +77,8 @@
         for dy, dx in OFFSETS:
             writes.append(ring_write(REG_HALO_MODEL + halo_address(zone, dy, dx),
                                      zones[zone][(dy, dx)]))
+    if width_window is not None:
+        writes.append(ring_write(REG_WIDTH_WINDOW, width_window))
     writes.append(ring_write(REG_CONTROL, 1))
     return writes
 
@@ -725,7 +728,7 @@
         returns = [tuple(pair) for pair in tiles[first_tile + 2].pairs]
         words, bank = ingest_tile(returns, waiting.record, block.config, block.list_depth)
         require(bank.kill(0, slot), f"{label}: pixel 0 slot {slot} of tile n + 2 is not live")
-        halo_engine(words, bank, waiting.record, block.config)
+        halo_engine(words, bank, waiting.record, block.config, block.eco)
         require(drain_tile(words, waiting.record) != waiting.points,
                 f"{label}: killing the pixel 0 candidate of tile n + 2 changes no output")
 
@@ -801,12 +804,12 @@
         return was_live
 
 
-def faulty_points(stored, ranked, record, config, depth, entry, bit, kind):
+def faulty_points(stored, ranked, record, config, depth, entry, bit, kind, eco):
     words = [list(stored[0]), list(stored[1])]
     bank = FaultyBank(depth, entry, bit, kind)
     for amplitude, pixel, slot in ranked:
         bank.insert(amplitude, pixel, slot)
-    halo_engine(words, bank, record, config)
+    halo_engine(words, bank, record, config, eco)
     return drain_tile(words, record)
 
 
@@ -922,7 +925,8 @@
                 for bit in range(PIXEL_BITS):
                     for kind in ("inverted", "low", "high"):
                         require(any(faulty_points(stored, result.ranked, result.record,
-                                                  block.config, depth, entry, bit, kind)
+                                                  block.config, depth, entry, bit, kind,
+                                                  block.eco)
                                     != result.points for _, stored, result in own),
                                 f"kill_compare: bank {bank} entry {entry} pixel bit {bit} "
                                 f"{kind} is not seen")
@@ -1008,6 +1012,289 @@
 
 
 # ==========================================================================
+# Width rule cases of bsu_eco
+# ==========================================================================
+
+# Base cases keep their features under the width rule at this window, and
+# about half of their updates below the threshold become attenuations.
+ECO_BASE_WINDOW = 2
+ECO_ALT_WINDOW  = 15
+
+
+def eco_variant(case):
+    """A base case with its window write ahead of the run bit."""
+    writes = case.writes[:-1] + [ring_write(REG_WIDTH_WINDOW, ECO_BASE_WINDOW), case.writes[-1]]
+    alt_writes = list(case.alt_writes)
+    if alt_writes:
+        alt_writes.append(ring_write(REG_WIDTH_WINDOW, ECO_ALT_WINDOW))
+    return Case(case.name, writes, case.records, alt_writes, case.checks)
+
+
+def flat_zone(rng, coefficient, window):
+    return {(dy, dx): pack_halo(coefficient, window, rng.randrange(64)) for dy, dx in OFFSETS}
+
+
+def quiet_background(tile, rng):
+    """Unsaturated returns at ranges far from every candidate of these cases."""
+    for pixel in range(PIXELS_PER_TILE):
+        for slot, chance in ((0, 0.5), (1, 0.2)):
+            if tile.pairs[pixel][slot] == 0 and rng.random() < chance:
+                tile.pairs[pixel][slot] = pack_return(rng.randrange(850, 1000), rng.randint(30, 700),
+                                                      rng.randint(3, 12), rng.randint(0, 5))
+
+
+def word_at(block, tile, row, column, slot):
+    return unpack_point(block.tiles[tile].points[row * TILE_SIZE + column])[f"word{slot}"]
+
+
+def require_word(block, tile, row, column, slot, expected, what):
+    got = word_at(block, tile, row, column, slot)
+    require(got == expected, f"{what}: tile {tile} ({row}, {column}) slot {slot} "
+                             f"is {got:08x}, expected {expected:08x}")
+
+
+def walked(block, tile):
+    return [(candidate.pixel, candidate.slot) for candidate in block.tiles[tile].engine.candidates]
+
+
+def require_kept_not_empty(block, name):
+    for tile in block.tiles:
+        for point in tile.points:
+            fields = unpack_point(point)
+            for word in (fields["word0"], fields["word1"]):
+                if word & ATTENUATED and not word & REMOVED:
+                    require(word_amplitude(word) >= 1,
+                            f"{name}: an attenuated return that is not removed has amplitude 0")
+
+
+# Halo of scale = amplitude / 2 at every offset, range window 2
+WINDOW_COEFFICIENT = 2048
+
+
+def case_window():
+    rng = random.Random(1001)
+    table = [0] * 32
+    zone = flat_zone(rng, WINDOW_COEFFICIENT, 2)
+
+    # Tile 0. A sets N1 (scale above its amplitude) and N2 (scale equal to
+    # it) to amplitude 1, and attenuates N3, which C removes later. B has
+    # width differences of 0 and 1 on both sides. D attenuates M1, then E
+    # attenuates it again. G attenuates the saturated H, which still walks
+    # with its list amplitude.
+    first = Tile()
+    first.put(3, 3, 0, 100, 2000, 10, 20)
+    first.put(3, 2, 0, 100, 700, 11, 0)
+    first.put(4, 3, 0, 101, 1000, 12, 0)
+    first.put(2, 4, 0, 100, 800, 11, 0)
+    first.put(3, 7, 0, 101, 1500, 11, 20)
+
+    first.put(3, 14, 0, 200, 2000, 10, 20)
+    first.put(3, 15, 0, 200, 1020, 10, 0)
+    first.put(2, 14, 1, 200, 1010, 10, 0)
+    first.put(4, 14, 0, 201, 1020, 9, 0)
+    first.put(4, 15, 0, 199, 1030, 11, 0)
+
+    first.put(10, 3, 0, 300, 2000, 10, 20)
+    first.put(10, 4, 0, 300, 1040, 12, 0)
+    first.put(10, 7, 0, 301, 1000, 14, 20)
+
+    first.put(17, 3, 0, 500, 2000, 10, 20)
+    first.put(17, 5, 0, 500, 1030, 13, 20)
+    first.put(17, 8, 0, 501, 600, 13, 0)
+    first.put(18, 8, 0, 500, 540, 13, 0)
+    quiet_background(first, rng)
+
+    # Tile 1. K attenuates S with its last update and K2, at K + (6, 6),
+    # removes it with its first. P removes slot 0 of Q and attenuates slot
+    # 1 in one update, with one kill.
+    second = Tile()
+    second.put(8, 8, 0, 600, 3000, 10, 20)
+    second.put(14, 14, 0, 600, 2990, 12, 20)
+    second.put(11, 11, 0, 600, 1540, 12, 0)
+
+    second.put(18, 3, 0, 700, 2000, 10, 20)
+    second.put(18, 4, 0, 700, 1010, 10, 20)
+    second.put(18, 4, 1, 701, 1020, 9, 20)
+    quiet_background(second, rng)
+
+    writes = setup_writes(8, 64, table, [0] * 48, {0: zone}, width_window=0)
+
+    def pixel_of(row, column):
+        return row * TILE_SIZE + column
+
+    def check(block):
+        name = "window"
+        require(len(block.tiles) == 2, f"{name}: two tiles expected")
+        require(halo_scale(2000, zone, 1, 0) == 1000, f"{name}: N2's scale is not its amplitude")
+
+        require_word(block, 0, 3, 2, 0, pack_word(100, 1, 11, 0, 0, 1), f"{name}: N1 (DR-15)")
+        require_word(block, 0, 4, 3, 0, pack_word(101, 1, 12, 0, 0, 1), f"{name}: N2, scale equal")
+        require_word(block, 0, 2, 4, 0, pack_word(100, 0, 11, 0, 1, 1), f"{name}: N3 removed later")
+
+        require_word(block, 0, 3, 15, 0, pack_word(200, 20, 10, 0, 1, 0), f"{name}: difference 0")
+        require_word(block, 0, 2, 14, 1, pack_word(200, 10, 10, 0, 1, 0), f"{name}: difference 0")
+        require_word(block, 0, 4, 14, 0, pack_word(201, 20, 9, 0, 0, 1), f"{name}: narrower by 1")
+        require_word(block, 0, 4, 15, 0, pack_word(199, 30, 11, 0, 0, 1), f"{name}: wider by 1")
+
+        # D alone would leave M1 at 40, so amplitude 1 shows E's second attenuation
+        require_word(block, 0, 10, 4, 0, pack_word(300, 1, 12, 0, 0, 1), f"{name}: M1")
+        require(walked(block, 0).index((pixel_of(10, 7), 0)) > walked(block, 0).index((pixel_of(10, 3), 0)),
+                f"{name}: E does not walk after D")
+
+        require_word(block, 0, 17, 5, 0, pack_word(500, 30, 13, 1, 0, 1), f"{name}: H attenuated")
+        require((pixel_of(17, 5), 0) in walked(block, 0), f"{name}: H did not walk")
+        require_word(block, 0, 17, 8, 0, pack_word(501, 85, 13, 0, 0, 0), f"{name}: H's list amplitude")
+        require_word(block, 0, 18, 8, 0, pack_word(500, 25, 13, 0, 1, 0), f"{name}: removed by H")
+
+        candidates = block.tiles[1].engine.candidates
+        order = walked(block, 1)
+        first_index = order.index((pixel_of(8, 8), 0))
+        require(order[first_index + 1] == (pixel_of(14, 14), 0)
+                and candidates[first_index].walk == 49 and candidates[first_index + 1].walk == 49,
+                f"{name}: K2 does not follow K at K + (6, 6)")
+        require_word(block, 1, 11, 11, 0, pack_word(600, 0, 12, 0, 1, 1), f"{name}: S")
+
+        require_word(block, 1, 18, 4, 0, pack_word(700, 10, 10, 1, 1, 0), f"{name}: Q slot 0")
+        require_word(block, 1, 18, 4, 1, pack_word(701, 20, 9, 1, 0, 1), f"{name}: Q slot 1")
+        kills = [kill for kill in block.tiles[1].engine.kills if kill.pixel == pixel_of(18, 4)]
+        require(len(kills) == 1 and kills[0].slot == 0 and kills[0].was_live,
+                f"{name}: Q does not take exactly one kill, of slot 0")
+        require((pixel_of(18, 4), 0) not in order and (pixel_of(18, 4), 1) in order,
+                f"{name}: Q slot 0 walked or slot 1 did not")
+
+        require_kept_not_empty(block, name)
+
+    return Case("window", writes, tile_stream([first, second]), checks=[check])
+
+
+def case_window_wide():
+    rng = random.Random(1002)
+    table = [0] * 32
+    zone = flat_zone(rng, WINDOW_COEFFICIENT, 2)
+
+    # Candidates of widths 0, 63 and 30 with neighbours 15 and 16 bins
+    # away. L removes the return that W0 kept at a difference of 16.
+    tile = Tile()
+    tile.put(5, 5, 0, 100, 2000, 0, 20)
+    tile.put(5, 4, 0, 100, 1020, 15, 0)
+    tile.put(5, 6, 0, 100, 1020, 16, 0)
+    tile.put(6, 5, 0, 101, 1030, 16, 0)
+    tile.put(5, 9, 0, 101, 1500, 20, 20)
+
+    tile.put(5, 16, 0, 200, 2000, 63, 20)
+    tile.put(5, 17, 0, 200, 1020, 48, 0)
+    tile.put(6, 17, 0, 199, 1030, 47, 0)
+
+    tile.put(15, 10, 0, 300, 2000, 30, 20)
+    tile.put(15, 9, 0, 300, 1020, 15, 0)
+    tile.put(15, 11, 0, 300, 1030, 14, 0)
+    tile.put(16, 10, 0, 301, 1020, 45, 0)
+    tile.put(16, 11, 0, 299, 1030, 46, 0)
+    quiet_background(tile, rng)
+
+    writes = setup_writes(8, 64, table, [0] * 48, {0: zone}, width_window=15)
+
+    def check(block):
+        name = "window_wide"
+        require_word(block, 0, 5, 4, 0, pack_word(100, 20, 15, 0, 1, 0), f"{name}: 0 and 15")
+        require_word(block, 0, 6, 5, 0, pack_word(101, 30, 16, 0, 0, 1), f"{name}: 0 and 16")
+        require_word(block, 0, 5, 6, 0, pack_word(100, 0, 16, 0, 1, 1), f"{name}: kept, then removed")
+        require_word(block, 0, 5, 17, 0, pack_word(200, 20, 48, 0, 1, 0), f"{name}: 63 and 48")
+        require_word(block, 0, 6, 17, 0, pack_word(199, 30, 47, 0, 0, 1), f"{name}: 63 and 47")
+        require_word(block, 0, 15, 9, 0, pack_word(300, 20, 15, 0, 1, 0), f"{name}: 30 and 15")
+        require_word(block, 0, 15, 11, 0, pack_word(300, 30, 14, 0, 0, 1), f"{name}: 30 and 14")
+        require_word(block, 0, 16, 10, 0, pack_word(301, 20, 45, 0, 1, 0), f"{name}: 30 and 45")
+        require_word(block, 0, 16, 11, 0, pack_word(299, 30, 46, 0, 0, 1), f"{name}: 30 and 46")
+        require_kept_not_empty(block, name)
+
+    return Case("window_wide", writes, tile_stream([tile]), checks=[check])
+
+
+def case_threshold_zero():
+    rng = random.Random(1003)
+    table = [0] * 32
+    zone = flat_zone(rng, 4095, 2)
+
+    # A (scale 3999) reduces the saturated B and the plain N to 0. Neither
+    # is removed, B stays live and walks with its list amplitude.
+    tile = Tile()
+    tile.put(8, 8, 0, 400, 4000, 10, 20)
+    tile.put(8, 9, 0, 400, 3000, 10, 20)
+    tile.put(9, 8, 0, 400, 200, 12, 0)
+    tile.put(8, 12, 0, 401, 3500, 6, 0)
+    quiet_background(tile, rng)
+
+    writes = setup_writes(8, 0, table, [0] * 48, {0: zone}, width_window=0)
+
+    def check(block):
+        name = "threshold_zero"
+        require(block.remove_count == 0, f"{name}: a return was removed")
+        require_word(block, 0, 8, 9, 0, pack_word(400, 0, 10, 1, 0, 0), f"{name}: B")
+        require_word(block, 0, 9, 8, 0, pack_word(400, 0, 12, 0, 0, 0), f"{name}: N")
+        require_word(block, 0, 8, 12, 0, pack_word(401, 501, 6, 0, 0, 0), f"{name}: walk of B")
+        require((8 * TILE_SIZE + 9, 0) in walked(block, 0), f"{name}: B did not walk")
+
+    return Case("threshold_zero", writes, tile_stream([tile]), checks=[check])
+
+
+ECO_CASES = [case_window, case_window_wide, case_threshold_zero]
+
+
+# ==========================================================================
+# Faults of the width rule that the cases above must show
+# ==========================================================================
+
+def rule(within, floor=True, floor_equal=True, floor_at_zero=False, sticky=True, kill_kept=False):
+    """A variant of the width rule, for the faults below."""
+    def update(word, scale, threshold, candidate_width, window):
+        amplitude = word_amplitude(word)
+        new_amplitude = max(amplitude - scale, 0)
+        if not sticky:
+            word &= ~ATTENUATED
+        inside = within(word_width(word), candidate_width, window)
+        if new_amplitude >= threshold:
+            if floor_at_zero and new_amplitude == 0 and not inside:
+                new_amplitude = 1
+            return with_amplitude(word, new_amplitude), False
+        if inside:
+            return with_amplitude(word, new_amplitude) | REMOVED, True
+        if floor and (floor_equal or scale > amplitude):
+            new_amplitude = max(new_amplitude, 1)
+        return with_amplitude(word, new_amplitude) | ATTENUATED, kill_kept
+    return update
+
+
+def both_sides(width, candidate_width, window):
+    return abs(width - candidate_width) <= window
+
+
+ECO_FAULTS = {
+    "rule of bsu":                 base_update,
+    "window compare below only":   rule(lambda w, c, n: abs(w - c) < n),
+    "wider returns only compared": rule(lambda w, c, n: w - c <= n),
+    "narrower returns only":       rule(lambda w, c, n: c - w <= n),
+    "6-bit window sums":           rule(lambda w, c, n: w <= (c + n) % 64 and c <= (w + n) % 64),
+    "no amplitude floor":          rule(both_sides, floor=False),
+    "floor only above equal":      rule(both_sides, floor_equal=False),
+    "floor at threshold 0":        rule(both_sides, floor_at_zero=True),
+    "attenuated cleared":          rule(both_sides, sticky=False),
+    "kill for an attenuation":     rule(both_sides, kill_kept=True),
+}
+
+
+def check_eco_faults(cases, depth):
+    """Every fault must change a word or the removal count of the cases."""
+    good = [run_stream(case.writes, case.records, depth, True) for case in cases]
+    for fault, update in ECO_FAULTS.items():
+        seen = False
+        for case, block in zip(cases, good):
+            bad = run_stream(case.writes, case.records, depth, True, update)
+            if bad.points != block.points or bad.remove_count != block.remove_count:
+                seen = True
+        require(seen, f"width rule cases: the fault '{fault}' is not seen")
+
+
+# ==========================================================================
 # Output
 # ==========================================================================
 
@@ -1027,16 +1314,16 @@
     return int(match.group(1))
 
 
-def write_case(folder, case, depth):
+def write_case(folder, case, depth, eco=False):
     os.makedirs(folder, exist_ok=True)
-    block = run_stream(case.writes, case.records, depth)
+    block = run_stream(case.writes, case.records, depth, eco)
     require(not block.pending and not block.returns, f"{case.name}: records left over")
     for check in case.checks:
         check(block)
 
     alt_points = []
     if case.alt_writes:
-        alt_block = run_stream(case.writes + case.alt_writes, case.records, depth)
+        alt_block = run_stream(case.writes + case.alt_writes, case.records, depth, eco)
         alt_points = alt_block.points
         differing = sum(1 for tile, alt_tile in zip(block.tiles, alt_block.tiles)
                         if tile.points != alt_tile.points)
@@ -1066,20 +1353,35 @@
     parser = argparse.ArgumentParser(description="Write the Spoonsel-BSU testbench cases")
     parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
     parser.add_argument("--list-depth", type=int, default=None)
+    parser.add_argument("--eco", action="store_true",
+                        help="cases of bsu_eco, with the width rule and its own cases")
     args = parser.parse_args(argv)
 
     depth = args.list_depth if args.list_depth is not None else default_depth()
     if not 64 <= depth <= 128:
         raise SystemExit(f"LIST_DEPTH {depth} is outside 64 to 128")
 
-    for build in CASES:
+    eco_cases = []
+    for build in CASES + (ECO_CASES if args.eco else []):
         case = build(depth) if build in SIZED_CASES else build()
+        if args.eco and build in CASES:
+            case = eco_variant(case)
         try:
-            block = write_case(os.path.join(args.out, case.name), case, depth)
+            block = write_case(os.path.join(args.out, case.name), case, depth, args.eco)
         except AssertionError as error:
             print(f"FAIL {error}")
             return 1
+        if build in ECO_CASES:
+            eco_cases.append(case)
         print(describe(case.name, block))
+
+    if eco_cases:
+        try:
+            check_eco_faults(eco_cases, depth)
+        except AssertionError as error:
+            print(f"FAIL {error}")
+            return 1
+        print(f"width rule cases: {len(ECO_FAULTS)} faults seen")
     return 0
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -17,7 +17,7 @@
 ROOT       = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES      = os.path.join(ROOT, "tests", "cases")
 CASE_NAMES = ["workload", "frame", "edges", "sticky", "overflow", "config", "kill",
-              "kill_compare", "framing"]
+              "kill_compare", "framing", "window", "window_wide", "threshold_zero"]
 
 
 # ==========================================================================
@@ -213,6 +213,35 @@
     assert plain.width_window == 0
 
 
+def test_eco_floor_at_equal_scale():
+    config = flat_config(coefficient=2048)
+    config.write(bsu.REG_WIDTH_WINDOW, 0, eco=True)
+    record = bsu.tile_record(config, 0)
+    scene = tile_of({(10, 10, 0): (500, 2000, 10, 20),
+                     (10, 11, 0): (500, 1000, 12, 0),
+                     (10, 12, 0): (500, 900, 12, 0)})
+    result = bsu.process_tile(scene, record, config, eco=True)
+    assert word_at(result, 10, 11, 0) == bsu.pack_word(500, 1, 12, 0, 0, 1)
+    assert word_at(result, 10, 12, 0) == bsu.pack_word(500, 1, 12, 0, 0, 1)
+    assert result.engine.removals == 0
+
+
+def test_threshold_zero_keeps_emptied_returns():
+    config = flat_config(coefficient=4095)
+    config.remove_threshold = 0
+    record = bsu.tile_record(config, 0)
+    scene = tile_of({(10, 10, 0): (500, 4000, 10, 20),
+                     (10, 11, 0): (500, 3000, 10, 20),
+                     (10, 14, 0): (501, 3500, 6, 0)})
+    for eco in (False, True):
+        result = bsu.process_tile(scene, record, config, eco=eco)
+        assert word_at(result, 10, 11, 0) == bsu.pack_word(500, 0, 10, 1)
+        assert word_at(result, 10, 14, 0) == bsu.pack_word(501, 501, 6)
+        walked = [(candidate.pixel, candidate.slot) for candidate in result.engine.candidates]
+        assert (10 * 22 + 11, 0) in walked
+        assert result.engine.removals == 0 and result.engine.attenuated == 0
+
+
 # ==========================================================================
 # Stream, registers and merge
 # ==========================================================================
@@ -286,7 +315,7 @@
     for name in CASE_NAMES:
         folder = os.path.join(CASES, name)
         assert os.path.isdir(folder), f"missing case {folder}"
-        problems = bsu.check_case(folder)
+        problems = bsu.check_case(folder, eco=True)
         assert not problems, f"{name}: " + "; ".join(problems)
 
 
@@ -301,7 +330,7 @@
         lines[200] = f"{value:0{bsu.POINT_DIGITS}x}\n"
         with open(path, "w") as handle:
             handle.writelines(lines)
-        problems = bsu.check_case(folder)
+        problems = bsu.check_case(folder, eco=True)
         assert problems and "word 199" in problems[0]
 
 
