#!/usr/bin/env python3
# ----------------------------------------------------------------------
# generate.py        Stimulus and expected writeback for testbench runs
# ----------------------------------------------------------------------

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import agg_model as model
import cycle_model

COMMAND = "python3 tests/cases/generate.py"

# Batch flags, bits [55:48] of a batch line
FLAG_DUAL = 1 << 0
FLAG_RANDOM_GAPS = 1 << 1
FLAG_RANDOM_READY = 1 << 2
FLAG_RESET = 1 << 3
FLAG_TILE_RATE = 1 << 4
FLAG_STEADY_RATE = 1 << 5
FLAG_TWIN = 1 << 6


# Last-pass rate floor of every tile, in hundredths of a record a cycle, over
# the whole pass or over its steady window (16th to 16th-last record)
def tile_rate(least, steady=False):
    return (FLAG_STEADY_RATE if steady else FLAG_TILE_RATE) | round(100 * least) << 8

TILE_SPAN = 8192


# ----------------------------------------------------------------------
# Packet builders
# ----------------------------------------------------------------------

class Stream:
    def __init__(self, seed, junk=True):
        self.random = random.Random(seed)
        self.junk = junk
        self.beats = []
        self.batches = []
        self.batch_first = 0
        self.batch_flags = 0

    def add(self, value, gap=0):
        self.beats.append((value, gap))

    def features(self):
        return tuple(self.random.randrange(-128, 128) for _ in range(4))

    def weight(self):
        return self.random.randrange(-128, 128)

    def edge(self, slots, features=None, gap=0):
        if features is None:
            features = self.features()
        value = model.edge_beat(slots, features)
        if self.junk:
            value |= self.random.getrandbits(76) << 432
            for index, slot in enumerate(slots):
                if slot is None:
                    value |= self.random.getrandbits(24) << (24 * index)
        self.add(value, gap)

    def config(self, address, data, gap=0):
        value = model.config_beat(address, data)
        if self.junk:
            value |= self.random.getrandbits(24) << 8
            value |= self.random.getrandbits(444) << 64
        self.add(value, gap)

    def other(self, packet_type, gap=0):
        self.add(model.packet(packet_type, self.random.getrandbits(508)), gap)

    def flush(self, flags=0, gap=0):
        value = model.flush_beat()
        if self.junk:
            value |= self.random.getrandbits(508)
        self.add(value, gap)
        self.batches.append((self.batch_first, len(self.beats) - self.batch_first, flags))
        self.batch_first = len(self.beats)

    def tile_dest(self, tile, used):
        while True:
            dest = TILE_SPAN * tile + self.random.randrange(TILE_SPAN)
            if dest not in used:
                used.add(dest)
                return dest

    # Two edges for every tile in each beat
    def balanced(self, beats, combine, used=None):
        if used is None:
            used = set()
        for _ in range(beats):
            slots = [None] * model.SLOTS
            order = list(range(model.SLOTS))
            self.random.shuffle(order)
            for tile in range(model.TILES):
                first = self.tile_dest(tile, used)
                second = first if combine else self.tile_dest(tile, used)
                low, high = sorted(order[2 * tile:2 * tile + 2])
                slots[low] = (first, self.weight())
                slots[high] = (second, self.weight())
            self.edge(slots)

    # Random slots and random keys
    def scattered(self, beats, density, low=0, high=0xFFFF):
        for _ in range(beats):
            slots = [None] * model.SLOTS
            for index in range(model.SLOTS):
                if self.random.random() < density:
                    slots[index] = (self.random.randint(low, high), self.weight())
            self.edge(slots)

    # Per-tile edge lists in stream order, at most two edges a tile a beat
    def packed(self, queues):
        positions = [0] * model.TILES
        while any(positions[tile] < len(queues[tile]) for tile in range(model.TILES)):
            slots = [None] * model.SLOTS
            order = list(range(model.SLOTS))
            self.random.shuffle(order)
            for tile in range(model.TILES):
                chunk = queues[tile][positions[tile]:positions[tile] + 2]
                positions[tile] += len(chunk)
                columns = sorted(order[2 * tile:2 * tile + 2])
                for column, dest in zip(columns, chunk):
                    slots[column] = (dest, self.weight())
            self.edge(slots)

    def single_tile(self, tile, edges, per_beat, combine, used=None):
        if used is None:
            used = set()
        dests = []
        while len(dests) < edges:
            dest = self.tile_dest(tile, used)
            dests += [dest, dest] if combine else [dest]
        dests = dests[:edges]
        for index in range(0, edges, per_beat):
            chunk = dests[index:index + per_beat]
            slots = [(dest, self.weight()) for dest in chunk]
            slots += [None] * (model.SLOTS - len(slots))
            self.edge(slots)


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

def run_peak():
    stream = Stream(11, junk=False)
    stream.balanced(128, combine=True)
    stream.flush()
    return stream


def run_random_beats():
    stream = Stream(12)
    stream.scattered(40, 0.75)
    stream.flush()
    stream.balanced(48, combine=False)
    stream.flush()

    # Many small groups at W = 2, then W = 3
    stream.config(0x08, 0x32)
    stream.balanced(32, combine=False)
    stream.flush(FLAG_RANDOM_GAPS | FLAG_RANDOM_READY)
    stream.balanced(32, combine=True)
    stream.flush(FLAG_RANDOM_GAPS | FLAG_RANDOM_READY)
    stream.config(0x08, 0x33)
    stream.scattered(24, 0.5)
    stream.flush(FLAG_RANDOM_GAPS | FLAG_RANDOM_READY)
    stream.scattered(10, 0.9, 0, 0x3FFF)
    stream.flush(FLAG_RANDOM_GAPS | FLAG_RANDOM_READY)
    return stream


# Every tile meets both limits of the bound, 48 pass-0 runs and 128 records.
# Each run is six pairs of equal destinations, three destinations in 32 runs
# and two in the other 16.
def bound_queues(stream, pool_size):
    queues = []
    for tile in range(model.TILES):
        pool = [TILE_SPAN * tile + key
                for key in stream.random.sample(range(TILE_SPAN), pool_size)]
        dests = []
        for run in range(model.RUNS):
            count = 3 if run % 3 else 2
            chosen = stream.random.sample(pool, count)
            pairs = [chosen[index % count] for index in range(model.F)]
            stream.random.shuffle(pairs)
            for dest in pairs:
                dests += [dest, dest]
        queues.append(dests)
    return queues


def run_middle_pass():
    stream = Stream(13)

    # One tile at its record bound: 128 records in 22 runs, a middle pass
    stream.single_tile(2, 256, 8, combine=True)
    stream.flush()

    # Six runs at W = F: no middle pass, the latency reference
    stream.single_tile(2, 72, 8, combine=True)
    stream.flush()

    # The full tile again without FORECAST
    stream.config(0x08, 0x26)
    stream.single_tile(2, 256, 8, combine=True)
    stream.flush()

    # Every tile in a middle pass at W = 4
    stream.config(0x08, 0x34)
    stream.balanced(40, combine=False)
    stream.flush(FLAG_RANDOM_READY)
    stream.config(0x08, 0x24)
    stream.balanced(40, combine=True)
    stream.flush(FLAG_RANDOM_READY)

    # Every tile at the run bound, three later passes
    stream.config(0x08, 0x36)
    stream.packed(bound_queues(stream, 80))
    stream.flush(FLAG_RANDOM_READY)

    # Staging full of one leaf's forecast reads, on the leaves of each tile
    # that the backpressure run does not fill
    for shift in range(1, model.F):
        stream.packed(long_leaf_queues(stream, shift))
        stream.flush(FLAG_RANDOM_READY)
    return stream


# One long run per tile in the last pass, on leaf (t + shift) mod 6 of tile t.
# Its 72 destinations share the lowest key byte of the range, so the forecast
# keeps choosing that leaf, and the other runs of the group hold one record
# each above it and end early.
def long_leaf_queues(stream, shift=0):
    queues = []
    for tile in range(model.TILES):
        leaf = (tile + shift) % model.F
        base = TILE_SPAN * tile
        low = stream.random.sample(range(base, base + 256), model.F * 12)
        runs = model.F * model.F if leaf == model.F - 1 else model.F * (leaf + 1) + 1
        dests = []
        for run in range(runs):
            if run // model.F == leaf:
                dests += low[12 * (run % model.F):12 * (run % model.F) + 12]
            else:
                dest = base + 4096 + 64 * (run // model.F)
                dests += [dest] * 12
        queues.append(dests)
    return queues


# Three long runs per tile in the last pass. The run on the chosen leaf
# holds the lowest keys, so every forecast read is for it. The runs on its
# pair partner and on one leaf of another pair have upper key bytes that
# differ from its own in the one bit given by steps, so a compare that
# misreads that bit sends the forecast reads to a rival.
def forecast_queues(stream, chosen, steps):
    queues = []
    for tile in range(model.TILES):
        leaf = chosen(tile)
        partner = leaf ^ 1
        other = (leaf + 2 + 2 * (tile % 2)) % model.F
        base = TILE_SPAN * tile
        low = stream.random.sample(range(base, base + 256), 48)
        lengths = {leaf: 48, partner: 24, other: 24}
        keys = {leaf: low}
        for rival, step in zip((partner, other), steps):
            start = base + 256 * step
            keys[rival] = stream.random.sample(range(start, start + 256), 24)
        dests = []
        for run in range(model.F * model.F):
            owner = run // model.F
            part = run % model.F
            if owner in keys:
                share = lengths[owner] // model.F
                chunk = keys[owner][share * part:share * part + share]
                dests += chunk + [chunk[-1]] * (2 * model.F - share)
            else:
                dests += [base + 3840 + 16 * owner + part] * (2 * model.F)
        queues.append(dests)
    return queues


# Long runs on several leaves of each tile, with keys dealt at random from a
# narrow span, so forecast reads for different leaves share the staging and
# its entries are freed and taken again out of order
def dealt_queues(stream, counts, span):
    queues = []
    for tile in range(model.TILES):
        leaves = stream.random.sample(range(model.F), len(counts))
        base = TILE_SPAN * tile
        keys = stream.random.sample(range(base, base + span), sum(counts))
        owned = {}
        for leaf, count in zip(leaves, counts):
            owned[leaf], keys = keys[:count], keys[count:]
        dests = []
        for run in range(model.F * model.F):
            owner = run // model.F
            part = run % model.F
            if owner in owned:
                share = -(-len(owned[owner]) // model.F)
                chunk = owned[owner][share * part:share * part + share] or owned[owner][-1:]
                dests += chunk + [chunk[-1]] * (2 * model.F - len(chunk))
            else:
                dests += [base + TILE_SPAN - 64 + owner] * (2 * model.F)
        queues.append(dests)
    return queues


# Two runs of 64 records per tile in the last pass at W = 2, with the keys of
# the cycle model's later-pass table for seed t + 1, so that tile 0 holds the
# very runs of its seed-1 row. The first 64 edges of a tile end up as run 0
# and the next 64 as run 1.
def model_run_queues(stream):
    queues = []
    for tile in range(model.TILES):
        words, _ = cycle_model.random_run_words(random.Random(tile + 1), 2, 64)
        keys = [TILE_SPAN * tile + word[0] for word in words]
        runs = [keys[:64], keys[64:]]
        for run in runs:
            stream.random.shuffle(run)
        queues.append(runs[0] + runs[1])
    return queues


# Two runs of 64 records per tile in the last pass at W = F, every key of a
# tile in one block of 256, so the runs differ only in the lower key byte.
# Groups 0 to 5 deal out one set of 64 destinations and groups 6 to 11 the
# other, each group filled to 2F edges with repeats of its own destinations.
def shared_byte_queues(stream):
    queues = []
    for tile in range(model.TILES):
        block = stream.random.randrange(TILE_SPAN // 256)
        base = TILE_SPAN * tile + 256 * block
        keys = stream.random.sample(range(base, base + 256), 128)
        dests = []
        for half in (keys[:64], keys[64:]):
            sizes = [11, 11, 11, 11, 10, 10]
            stream.random.shuffle(sizes)
            position = 0
            for size in sizes:
                group = half[position:position + size]
                position += size
                group += stream.random.choices(group, k=2 * model.F - size)
                stream.random.shuffle(group)
                dests += group
        queues.append(dests)
    return queues


def run_backpressure():
    stream = Stream(14)
    stream.balanced(24, combine=False)
    stream.flush(FLAG_RANDOM_READY | FLAG_RESET)
    stream.scattered(24, 0.8)
    stream.flush(FLAG_RANDOM_READY)

    # Staging full of one leaf's forecast records while the writeback waits
    stream.packed(long_leaf_queues(stream))
    stream.flush(FLAG_RANDOM_READY)
    return stream


def run_forecast():
    stream = Stream(303)

    # Staging shared by four leaves, entries taken again out of order
    stream.packed(dealt_queues(stream, (25, 25, 25, 25), 300))
    stream.flush()

    # A wrong forecast choice fills the staging with a rival run, and the
    # long run then moves at the demand rate alone, well below the 0.85
    # record a cycle of a whole last pass with FORECAST
    for shift, steps in ((0, (16, 1)), (2, (8, 4)), (4, (1, 2))):
        stream.packed(forecast_queues(stream, lambda tile: (tile + shift) % model.F, steps))
        stream.flush(tile_rate(0.85))

    # Last pass of two long runs near one record a cycle in its steady
    # window: the cycle model's floor over seeds 1 to 8
    stream.config(0x08, 0x32)
    stream.packed(model_run_queues(stream))
    stream.flush(tile_rate(0.95, steady=True))

    # The same floor on two runs whose keys share the upper byte, at the
    # reset value of PASS_CTRL. The bench reports this batch's worst tile.
    stream.config(0x08, 0x36)
    stream.packed(shared_byte_queues(stream))
    stream.flush(tile_rate(0.95, steady=True))
    return stream


def run_corner_beats():
    stream = Stream(15)

    # Full beat for one tile, flush right behind it
    stream.single_tile(5, 16, 16, combine=False)
    stream.flush()

    # Empty beats, flush after an empty beat
    stream.edge([None] * 16)
    stream.scattered(2, 0.5)
    stream.edge([None] * 16)
    stream.edge([None] * 16)
    stream.flush()

    # Batch without edges
    stream.flush()

    # Out-of-range destinations, repeated destination in a column, empty tile
    bounds = [999, 500, 4000, 9000, 30000, 30000, 45000, 60000]
    for tile, bound in enumerate(bounds):
        stream.config(tile, bound)
    for _ in range(6):
        slots = [None] * 16
        repeated = stream.random.randrange(0, 65536)
        for index in range(16):
            choice = stream.random.random()
            if choice < 0.3:
                slots[index] = (repeated, stream.weight())
            elif choice < 0.5:
                slots[index] = (stream.random.randint(60001, 65535), stream.weight())
            else:
                slots[index] = (stream.random.randint(0, 60000), stream.weight())
        stream.edge(slots)
    stream.other(0x0)
    stream.other(0x7)
    stream.other(0xF)
    stream.flush()

    # Odd edge count, flush long after the tiles drained
    for tile, bound in enumerate(model.RESET_BOUNDS):
        stream.config(tile, bound)
    stream.single_tile(0, 7, 7, combine=False)
    stream.single_tile(6, 3, 3, combine=False)
    stream.flush(gap=150)

    # One full group (2F edges) that drains before its flush arrives
    stream.single_tile(2, 2 * model.F, 2 * model.F, combine=False)
    stream.flush(gap=150)

    # Equal destinations across beats and inside pairs
    slots = [(100, 1), (100, 2), (100, 3), (40000, -128), (40000, -128)] + [None] * 11
    stream.edge(slots, (-128, 127, -1, 0))
    stream.edge(slots, (-128, -128, -128, -128))
    stream.flush(FLAG_RANDOM_READY)
    return stream


# Bound t agrees with the largest bound below it above the compare node at
# (span, low) and is lower in the group beneath it. With rising set, it is
# also higher inside the node, so the node alone decides the order.
def compare_bounds(stream, groups, index, rising):
    while True:
        bounds = [stream.random.randrange(0x1000, 0x8000)]
        for tile in range(1, model.TILES):
            span, low = groups[(index + tile) % len(groups)]
            size = low & -low
            limit = max(bounds)
            field = limit >> low & ((1 << 2 * span) - 1)
            lower = limit >> (low - size) & ((1 << size) - 1)
            if lower == 0 or (rising and field == (1 << 2 * span) - 1):
                break
            value = limit - (1 << (low - size))
            if rising:
                value += 1 << low
            bounds.append(value)
        if len(bounds) == model.TILES:
            return bounds


def run_config():
    stream = Stream(16)

    # Bound write behind a held beat and mid-stream
    stream.scattered(4, 0.6)
    stream.single_tile(3, 16, 16, combine=False)
    stream.config(0x00, 100)
    stream.config(0x03, 20000)
    stream.scattered(4, 0.6)
    stream.flush()

    # New bounds take effect here; pass control written while draining
    stream.scattered(6, 0.6)
    stream.flush()
    stream.config(0x08, 0x12)
    for tile, bound in enumerate(model.RESET_BOUNDS):
        stream.config(tile, bound)
    stream.balanced(20, combine=False)
    stream.flush()

    # WIDTH and DUAL sweep
    for pass_ctrl in (0x33, 0x05, 0x26, 0x07, 0x20, 0x31, 0x3F, 0x16):
        stream.config(0x08, pass_ctrl)
        stream.config(0x09, 0xFFFFFFFF)
        stream.balanced(10, combine=stream.random.random() < 0.5)
        stream.flush(FLAG_RANDOM_GAPS | FLAG_RANDOM_READY)

    # Falling and rising bounds aimed at each node of the decoder's bound
    # compare, with destinations on either side of every bound. Nodes at bit
    # 0 feed only the equal flag of the whole key, which the compare never reads.
    groups = [(span, low) for span in (1, 2, 4, 8) for low in range(0, 16, 2 * span) if low]
    for rising in (True, False):
        for index in range(len(groups)):
            bounds = compare_bounds(stream, groups, index, rising)
            for tile, bound in enumerate(bounds):
                stream.config(tile, bound)
            dests = []
            for tile in range(1, model.TILES):
                dests += [bounds[tile], bounds[tile] + 1, max(bounds[:tile]), max(bounds[:tile]) + 1]
            dests = [min(dest, 0xFFFF) for dest in dests]
            for first in range(0, len(dests), model.SLOTS):
                chunk = dests[first:first + model.SLOTS]
                stream.edge([(dest, stream.weight()) for dest in chunk]
                            + [None] * (model.SLOTS - len(chunk)))
            stream.flush(FLAG_RANDOM_GAPS)
    return stream


def run_reset_traffic(seed, batches, beats, flagged):
    stream = Stream(seed)
    for index in range(batches):
        flags = FLAG_RANDOM_READY
        if index in flagged:
            flags |= FLAG_RESET
        if index % 2:
            stream.scattered(beats, 0.7)
        else:
            stream.balanced(beats, combine=index % 4 == 0)
        stream.flush(flags)
    return stream


def run_core_reset():
    return run_reset_traffic(17, 4, 16, {1, 2})


def run_fabric_reset():
    return run_reset_traffic(18, 4, 16, {1, 2})


def run_both_resets():
    return run_reset_traffic(19, 12, 6, set(range(12)))


def run_overflow():
    stream = Stream(20)
    for count in (512, 511):
        for index in range(0, count, 16):
            edges = min(16, count - index)
            slots = [(77, -128)] * edges + [None] * (16 - edges)
            stream.edge(slots, (-128, -128, 127, 0))
        stream.flush()
    return stream


# Tiles 4 and 5 take the same 128 destinations within their ranges, two edges
# a beat each, and no other tile has edges. Pass 0 writes 128 records in 11
# runs and the middle pass writes one word for each, so the spill
# controller's count of unread words reaches 256 on its last write. Run 6, on
# leaf 0 in the second group, holds that group's highest destinations, so
# without FORECAST the pass ends on a demand read two levels below the root
# and the end token comes two cycles after the last record. A controller that
# took the token a cycle early would put its tile a beat ahead of its twin.
def twin_queues(stream, twins=(4, 5)):
    run_edges = 2 * model.F
    offsets = stream.random.sample(range(TILE_SPAN), 128)
    first = offsets[:model.F * run_edges]
    rest = sorted(offsets[model.F * run_edges:])
    high = rest[-run_edges:]
    low = rest[:-run_edges]
    stream.random.shuffle(high)
    stream.random.shuffle(low)
    queues = [[] for _ in range(model.TILES)]
    for tile in twins:
        queues[tile] = [TILE_SPAN * tile + offset for offset in first + high + low]
    return queues


def run_order():
    stream = Stream(21)
    stream.balanced(40, combine=False)
    stream.flush()
    stream.config(0x08, 0x16)
    stream.balanced(40, combine=False)
    stream.flush()

    # Twin tiles at the record bound, granted before their last passes
    stream.config(0x08, 0x26)
    stream.packed(twin_queues(stream))
    stream.flush(FLAG_TWIN)
    return stream


RUNS = {
    "peak": run_peak,
    "random_beats": run_random_beats,
    "middle_pass": run_middle_pass,
    "backpressure": run_backpressure,
    "corner_beats": run_corner_beats,
    "config": run_config,
    "core_reset": run_core_reset,
    "fabric_reset": run_fabric_reset,
    "both_resets": run_both_resets,
    "overflow": run_overflow,
    "order": run_order,
    "forecast": run_forecast,
}


# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------

def edge_count(value):
    if model.packet_type(value) != model.TYPE_EDGE:
        return 0
    return bin(value >> 416 & 0xFFFF).count("1")


def record_line(record):
    value = model.encode_record(record.dest, record.lanes)
    if record.overflow is not None:
        value |= int(record.overflow) << 112
        value |= 1 << 113
    value |= record.tile << 114
    return value


def write_hex(path, width_bits, values):
    digits = width_bits // 4
    with open(path, "w") as handle:
        handle.write(f"// Generated by {COMMAND}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def build(name, stream):
    cluster = model.Cluster()
    for value, _ in stream.beats:
        cluster.feed(value)
    results = cluster.results()
    infos = cluster.batch_info()
    assert len(results) == len(stream.batches)

    resets = any(flags & FLAG_RESET for _, _, flags in stream.batches)
    if resets:
        # A core reset restarts the open batch, so no batch may lean on older configuration
        assert all(model.packet_type(value) != model.TYPE_CONFIG for value, _ in stream.beats)

    records = []
    batch_lines = []
    shapes = []
    for (first, count, flags), batch, info in zip(stream.batches, results, infos):
        assert info.within_bound(), f"{name}: batch at beat {first} is beyond the batch bound"
        shapes.append((max(tile.pass0_runs for tile in info.tiles),
                       max(tile.pass0_records for tile in info.tiles),
                       max(tile.later_passes for tile in info.tiles)))
        if info.pass_ctrl & 0x20:
            flags |= FLAG_DUAL
        edges = sum(edge_count(value) for value, _ in stream.beats[first:first + count])
        line = first | count << 16 | edges << 32 | flags << 48
        for tile in range(model.TILES):
            line |= (len(records) | len(batch[tile]) << 16) << (64 + 32 * tile)
            records += [record_line(record) for record in batch[tile]]
        batch_lines.append(line)

    header = len(stream.batches) | len(stream.beats) << 32 | len(records) << 64
    folder = os.path.join(HERE, name)
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "beats.hex"), 528,
              [gap << 512 | value for value, gap in stream.beats])
    write_hex(os.path.join(folder, "batches.hex"), 320, [header] + batch_lines)
    write_hex(os.path.join(folder, "records.hex"), 128, records)
    return len(stream.beats), len(stream.batches), len(records), shapes


def main():
    names = sys.argv[1:] or list(RUNS)
    for name in names:
        beats, batches, records, shapes = build(name, RUNS[name]())
        runs = max(shape[0] for shape in shapes)
        pass0_records = max(shape[1] for shape in shapes)
        passes = max(shape[2] for shape in shapes)
        print(f"{name:14} {beats:5} beats {batches:3} batches {records:5} records  "
              f"tile peak {runs:2} runs {pass0_records:3} records {passes} later passes")


if __name__ == "__main__":
    main()
