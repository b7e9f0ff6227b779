# ----------------------------------------------------------------------
# cycle_model.py    Cycle model of the agg_cluster data path
# ----------------------------------------------------------------------

import argparse
import random
from collections import deque
from dataclasses import dataclass

import agg_model

TOKEN = "token"
SRAM_WORDS = 256
FLUSH = "flush"


@dataclass
class Params:
    leaves: int = agg_model.F
    width: int = agg_model.F
    node_depth: int = 2
    staging: int = 8
    beats: int = 2
    forecast: bool = True
    dual: bool = True

    @property
    def runs(self):
        return 8 * self.leaves


# ----------------------------------------------------------------------
# Workloads
# ----------------------------------------------------------------------

def tile_range(tile):
    return 8192 * tile, 8192 * tile + 8191


def random_features(generator):
    return tuple(generator.randrange(-128, 128) for _ in range(4))


def peak_beats(generator, beats):
    # Every beat carries two edges of one destination for each tile, and the
    # destinations of a tile are distinct, so a pair gives one record.
    keys = [generator.sample(range(*tile_range(tile)), beats) for tile in range(8)]
    stream = []
    for number in range(beats):
        order = generator.sample(range(16), 16)
        slots = [None] * 16
        for tile in range(8):
            dest = keys[tile][number]
            for slot in order[2 * tile:2 * tile + 2]:
                slots[slot] = (dest, generator.randrange(-128, 128))
        stream.append(agg_model.edge_beat(slots, random_features(generator)))
    return stream


def random_beats(generator, beats):
    stream = []
    for _ in range(beats):
        slots = []
        for _slot in range(16):
            low, high = tile_range(generator.randrange(8))
            slots.append((generator.randrange(low, high + 1), generator.randrange(-128, 128)))
        stream.append(agg_model.edge_beat(slots, random_features(generator)))
    return stream


def decode_beat(value, bounds):
    kind = agg_model.packet_type(value)
    if kind == agg_model.TYPE_FLUSH:
        return FLUSH
    if kind != agg_model.TYPE_EDGE:
        return None
    slots, features = agg_model.decode_edge_beat(value)
    shares = [[] for _ in range(8)]
    for slot in slots:
        if slot is None:
            continue
        dest, weight = slot
        for tile in range(8):
            if dest <= bounds[tile]:
                shares[tile].append((dest, tuple(weight * feature for feature in features)))
                break
    return shares


def random_run_words(generator, runs, length, low=0, high=8191):
    keys = generator.sample(range(low, high + 1), runs * length)
    words = []
    layout = []
    for run in range(runs):
        chunk = sorted(keys[run * length:(run + 1) * length])
        layout.append((len(words), length))
        for position, key in enumerate(chunk):
            words.append((key, (key, 0, 0, 0), position == length - 1))
    return words, layout


# ----------------------------------------------------------------------
# Merge node
# ----------------------------------------------------------------------

def combine(first, second):
    lanes = tuple(a + b for a, b in zip(first[1], second[1]))
    return first[0], lanes


class Node:
    def __init__(self, sources, depth):
        self.sources = sources
        self.depth = depth
        self.out = deque()
        self.done = [False, False]

    def decide(self, heads):
        # Returns (pops, element or None, new done bits) from start-of-cycle state.
        head_a, head_b = heads
        room = len(self.out) < self.depth
        done_a, done_b = self.done

        if not done_a and not done_b:
            end_a = head_a is not None and head_a[0] is None
            end_b = head_b is not None and head_b[0] is None
            if end_a and end_b:
                if room:
                    return (True, True), (None, None, True), [False, False]
                return (True, False), None, [True, False]
            if end_a:
                return (True, False), None, [True, False]
            if end_b:
                return (False, True), None, [False, True]
            if head_a is None or head_b is None or not room:
                return (False, False), None, self.done
            if head_a[0] < head_b[0]:
                return (True, False), (head_a[0], head_a[1], False), [head_a[2], False]
            if head_b[0] < head_a[0]:
                return (False, True), (head_b[0], head_b[1], False), [False, head_b[2]]
            key, lanes = combine(head_a, head_b)
            done = [head_a[2], head_b[2]]
            if all(done):
                return (True, True), (key, lanes, True), [False, False]
            return (True, True), (key, lanes, False), done

        child = 1 if done_a else 0
        head = heads[child]
        if head is None or not room:
            return (False, False), None, self.done
        pops = (child == 0, child == 1)
        if head[2]:
            return pops, head, [False, False]
        return pops, head, self.done


# ----------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------

class Tile:
    def __init__(self, index, params):
        self.index = index
        self.params = params
        leaves = params.leaves

        self.skid = deque()
        self.ing_ready = True
        self.multiply = [None, None]
        self.sorter = None
        self.position = 0
        self.pair_reg = [deque() for _ in range(leaves)]
        self.end_debt = [0] * leaves
        self.flush_seen = False

        # Heap order as in the RTL: vertex v has children 2v+1 and 2v+2, and
        # vertices from F-1 on are the leaves
        self.leaf = [deque() for _ in range(leaves)]
        nodes = leaves - 1

        def vertex(number):
            return ("node", number) if number < nodes else ("leaf", number - nodes)

        self.nodes = [Node((vertex(2 * number + 1), vertex(2 * number + 2)), params.node_depth)
                      for number in range(nodes)]
        self.top = 0

        self.root_out = None
        self.root_route = "spill"
        self.mode = "pass0"
        self.final = False
        self.pass_end_seen = False
        self.token_sent = False
        self.arrivals = deque()
        self.staging = []
        self.pops = []
        self.staging_peak = 0

    def buffer(self, source):
        kind, index = source
        return self.leaf[index] if kind == "leaf" else self.nodes[index].out

    # ------------------------------------------------------------------
    # Tree and root
    # ------------------------------------------------------------------

    def step_tree(self):
        self.pops = []
        top = self.nodes[self.top].out
        take_root = self.root_out is None and len(top) > 0

        actions = []
        for node in self.nodes:
            heads = []
            for source in node.sources:
                buffer = self.buffer(source)
                heads.append(buffer[0] if buffer else None)
            actions.append(node.decide(heads))

        if take_root:
            element = top.popleft()
            if element[0] is not None:
                self.root_out = element
                self.root_route = "result" if self.final and self.mode == "later" else "spill"

        for node, (pops, element, done) in zip(self.nodes, actions):
            for source, pop in zip(node.sources, pops):
                if not pop:
                    continue
                self.buffer(source).popleft()
                if source[0] == "leaf":
                    self.pops.append(source[1])
            if element is not None:
                node.out.append(element)
            node.done = done

    # ------------------------------------------------------------------
    # Pass 0 front end
    # ------------------------------------------------------------------

    def step_front(self, leaf_room):
        params = self.params
        emptied = [False] * params.leaves
        for index in range(params.leaves):
            moves = min(leaf_room[index], len(self.pair_reg[index]))
            for _ in range(moves):
                self.leaf[index].append(self.pair_reg[index].popleft())
            emptied[index] = moves > 0 and not self.pair_reg[index]

        for index in range(params.leaves):
            if self.end_debt[index] and not self.pair_reg[index] and not emptied[index]:
                self.pair_reg[index].append((None, None, True))
                self.end_debt[index] -= 1

        width = params.width
        advance = False
        if self.sorter is not None:
            if self.sorter[0] == "flush":
                if self.position:
                    for index in range(self.position, params.leaves):
                        self.end_debt[index] += 1
                    self.position = 0
                self.flush_seen = True
                advance = True
            elif not self.pair_reg[self.position]:
                self.pair_reg[self.position].extend(self.sorter[1])
                self.position += 1
                if self.position == width:
                    self.position = 0
                    for index in range(width, params.leaves):
                        self.end_debt[index] += 1
                advance = True
        sorter_free = self.sorter is None or advance
        if advance:
            self.sorter = None

        if sorter_free and self.multiply[1] is not None:
            self.sorter = sort_pair(self.multiply[1])
            self.multiply[1] = None
        if self.multiply[1] is None and self.multiply[0] is not None:
            self.multiply[1] = self.multiply[0]
            self.multiply[0] = None
        if self.multiply[0] is None and self.skid:
            self.multiply[0] = self.skid.popleft()

    def front_empty(self):
        return (not self.skid and self.multiply == [None, None] and self.sorter is None
                and not any(self.pair_reg) and not any(self.end_debt))

    # ------------------------------------------------------------------
    # Later pass staging
    # ------------------------------------------------------------------

    def step_staging(self, cycle, leaf_room):
        while self.arrivals and self.arrivals[0][0] <= cycle:
            _, kind, leaf, element, final = self.arrivals.popleft()
            self.mode = "later"
            self.final = final
            if kind == "end":
                self.pass_end_seen = True
            else:
                self.staging.append((leaf, element))

        moved = set()
        remaining = []
        for leaf, element in self.staging:
            if leaf not in moved and leaf_room[leaf] > 0:
                self.leaf[leaf].append(element)
                moved.add(leaf)
            else:
                moved.add(leaf)
                remaining.append((leaf, element))
        self.staging = remaining
        self.staging_peak = max(self.staging_peak, len(remaining))
        if len(remaining) > self.params.staging:
            raise RuntimeError(f"tile {self.index}: staging over {self.params.staging}")

    # ------------------------------------------------------------------
    # Cycle
    # ------------------------------------------------------------------

    def tree_empty(self):
        return (not any(self.leaf) and not any(node.out for node in self.nodes)
                and self.root_out is None)

    def step(self, cycle):
        leaf_room = [2 - len(leaf) for leaf in self.leaf]
        self.step_tree()
        self.step_staging(cycle, leaf_room)
        if self.mode == "pass0":
            self.step_front(leaf_room)

        if self.token_sent or self.root_out is not None:
            pass
        elif self.mode == "pass0" and self.flush_seen and self.front_empty() and self.tree_empty():
            self.root_out = TOKEN
            self.root_route = "spill"
            self.token_sent = True
        elif (self.mode == "later" and self.pass_end_seen and not self.staging
              and not self.arrivals and self.tree_empty()):
            self.root_out = TOKEN
            self.root_route = "result" if self.final else "spill"
            self.token_sent = True

        self.ing_ready = len(self.skid) <= 1

    def token_left(self):
        self.token_sent = False
        self.pass_end_seen = False
        if self.mode == "pass0":
            self.mode = "idle"
            self.flush_seen = False


def sort_pair(item):
    if item[0] == "flush":
        return item
    edges = sorted(item[1], key=lambda edge: edge[0])
    if len(edges) == 2 and edges[0][0] == edges[1][0]:
        key, lanes = combine(edges[0], edges[1])
        return ("run", [(key, lanes, True)])
    run = [(edge[0], edge[1], False) for edge in edges]
    run[-1] = (run[-1][0], run[-1][1], True)
    return ("run", run)


# ----------------------------------------------------------------------
# Spill controller
# ----------------------------------------------------------------------

class SpillController:
    POP_TO_ARBITRATION = 3
    READ_TO_TILE = 3
    READ_TO_KEY = 2
    KEY_SHIFT = 0

    def __init__(self, tile, params, log_writes=False):
        self.tile = tile
        self.params = params
        self.words = [None] * SRAM_WORDS
        self.unread = [False] * SRAM_WORDS
        self.write_address = 0
        self.in_buffer = deque()
        self.spl_ready = True
        self.read_waited = False
        self.state = "pass0"
        self.pass_number = 0
        self.runs_out = []
        self.run_open = False
        self.requesting = False
        self.granted = False
        self.pop_pipe = deque()
        self.key_pipe = deque()
        self.outstanding = [0] * params.leaves
        self.last_key = [-1] * params.leaves
        self.schedule = [[] for _ in range(params.leaves)]
        self.offset = [0] * params.leaves
        self.pass_end_sent = True
        self.final = False
        self.pass_log = [{"pass": 0, "records": 0, "runs": 0, "final": False, "start": None}]
        self.sink = False
        self.write_holds = 0
        self.writes = 0
        self.reads = 0
        self.write_cycles = []
        self.log_writes = log_writes

    def preload(self, words, layout, first_free):
        for address, word in enumerate(words):
            self.words[address % SRAM_WORDS] = word
            self.unread[address % SRAM_WORDS] = True
        self.write_address = first_free % SRAM_WORDS
        self.runs_out = [[start, length] for start, length in layout]
        self.pass_log = [{"pass": 0, "records": len(words), "runs": len(layout),
                          "final": False, "start": 0}]

    # ------------------------------------------------------------------
    # Pass setup
    # ------------------------------------------------------------------

    def end_pass(self, cycle):
        runs = [tuple(run) for run in self.runs_out]
        self.pass_log[-1]["end"] = cycle
        self.pass_log[-1]["runs_out"] = len(runs)
        if self.pass_number == 0:
            self.pass_log[-1]["records"] = sum(run[1] for run in runs)
            self.pass_log[-1]["runs"] = len(runs)
        if self.final:
            self.state = "done"
            return
        self.start_pass(cycle, runs)

    def start_pass(self, cycle, runs):
        params = self.params
        width = params.width
        self.pass_number += 1
        self.runs_out = []
        self.run_open = False
        self.final = len(runs) <= width
        groups = -(-len(runs) // width)
        self.schedule = [[] for _ in range(params.leaves)]
        for leaf in range(params.leaves):
            for group in range(groups):
                run = group * width + leaf
                if leaf < width and run < len(runs):
                    start, length = runs[run]
                    self.schedule[leaf].append(("run", group, start, length))
                else:
                    self.schedule[leaf].append(("empty", group, 0, 0))
        self.offset = [0] * params.leaves
        self.last_key = [-1] * params.leaves
        self.pass_end_sent = False
        self.pass_log.append({"pass": self.pass_number, "records": sum(r[1] for r in runs),
                              "runs": len(runs), "final": self.final, "start": None})
        if self.final:
            self.state = "wait_grant"
            self.requesting = True
        else:
            self.state = "later"

    # ------------------------------------------------------------------
    # Refill choice
    # ------------------------------------------------------------------

    def next_item(self, leaf):
        if not self.schedule[leaf]:
            return None
        return self.schedule[leaf][0]

    # The whole 16-bit last fetched key takes part, as in the RTL
    def urgency(self, leaf):
        return self.next_item(leaf)[1], self.last_key[leaf] >> self.KEY_SHIFT

    def choose_refill(self):
        params = self.params
        pending = [leaf for leaf in range(params.leaves) if self.schedule[leaf]]
        if not pending:
            return None
        demand = [leaf for leaf in pending if self.outstanding[leaf] < 2]
        if demand:
            return min(demand, key=self.urgency)
        if not params.forecast:
            return None
        excess = sum(max(0, count - 2) for count in self.outstanding)
        if excess >= params.staging:
            return None
        return min(pending, key=self.urgency)

    def issue_refill(self, cycle, leaf):
        item = self.schedule[leaf][0]
        final = self.final
        if item[0] == "empty":
            self.schedule[leaf].pop(0)
            self.outstanding[leaf] += 1
            self.tile.arrivals.append((cycle + self.READ_TO_TILE, "empty", leaf,
                                       (None, None, True), final))
            return False
        _, group, start, length = item
        address = (start + self.offset[leaf]) % SRAM_WORDS
        if not self.unread[address]:
            raise RuntimeError(f"tile {self.tile.index}: read of unwritten word {address}")
        key, lanes, run_end = self.words[address]
        self.unread[address] = False
        self.reads += 1
        self.offset[leaf] += 1
        if self.offset[leaf] == length:
            self.schedule[leaf].pop(0)
            self.offset[leaf] = 0
        self.outstanding[leaf] += 1
        self.key_pipe.append((cycle + self.READ_TO_KEY, leaf, key))
        self.tile.arrivals.append((cycle + self.READ_TO_TILE, "record", leaf,
                                   (key, lanes, run_end), final))
        return True

    # ------------------------------------------------------------------
    # Cycle
    # ------------------------------------------------------------------

    def step(self, cycle):
        # Pass 0 loads the leaves from the pair registers, so its pops are no credit
        while self.pop_pipe and self.pop_pipe[0][0] <= cycle:
            leaf = self.pop_pipe.popleft()[1]
            if self.state == "pass0":
                continue
            self.outstanding[leaf] -= 1
            if self.outstanding[leaf] < 0:
                raise RuntimeError(f"tile {self.tile.index}: leaf {leaf} popped more than it was sent")
        while self.key_pipe and self.key_pipe[0][0] <= cycle:
            _, leaf, key = self.key_pipe.popleft()
            self.last_key[leaf] = key

        if self.in_buffer and self.in_buffer[0] == TOKEN:
            self.in_buffer.popleft()
            self.end_pass(cycle)

        if self.state == "wait_grant" and self.granted:
            self.state = "later"
            self.requesting = False

        # A record taken on spl_ready was promised this cycle's SRAM access
        write = None
        if self.in_buffer and self.in_buffer[0] != TOKEN:
            write = self.in_buffer[0]
            if not self.sink and self.unread[self.write_address]:
                raise RuntimeError(f"tile {self.tile.index}: write over unread word {self.write_address}")

        refill = None
        if self.state == "later":
            if self.pass_log[-1]["start"] is None:
                self.pass_log[-1]["start"] = cycle
            refill = self.choose_refill()
            if refill is None and not any(self.schedule) and not self.pass_end_sent:
                self.tile.arrivals.append((cycle + self.READ_TO_TILE, "end", 0, None, self.final))
                self.pass_end_sent = True
                if self.final:
                    self.state = "done"

        needs_sram = refill is not None and self.next_item(refill)[0] == "run"
        read_waited = write is not None and needs_sram
        if read_waited:
            refill = None

        if refill is not None:
            self.issue_refill(cycle, refill)
        if write is not None:
            self.in_buffer.popleft()
            self.write_word(cycle, write)

        # spl_ready is a flop. A read that waited this cycle gets the next
        # access, and a write is never promised onto a word still to be read.
        target_free = self.sink or not self.unread[self.write_address]
        if not target_free:
            self.write_holds += 1
        self.spl_ready = target_free and not read_waited

    def write_word(self, cycle, element):
        key, lanes, last = element
        if self.pass_log[-1]["start"] is None:
            self.pass_log[-1]["start"] = cycle
        if self.sink:
            self.writes += 1
            return
        address = self.write_address
        self.words[address] = (key, lanes, last)
        self.unread[address] = True
        self.write_address = (address + 1) % SRAM_WORDS
        self.writes += 1
        if self.log_writes:
            self.write_cycles.append(cycle)
        if not self.run_open:
            if len(self.runs_out) == self.params.runs:
                raise RuntimeError(f"tile {self.tile.index}: run table full at {self.params.runs} runs")
            self.runs_out.append([address, 0])
            self.run_open = True
        self.runs_out[-1][1] += 1
        if last:
            self.run_open = False


# ----------------------------------------------------------------------
# Collector
# ----------------------------------------------------------------------

class Collector:
    def __init__(self, tiles, dual):
        self.tiles = tiles
        self.dual = dual
        self.slot_buffers = [deque(), deque()]
        self.slot_tile = [None, None]
        self.res_ready = {tile: False for tile in tiles}
        self.finished = set()
        self.finish_cycle = {}
        self.grant_cycle = {}
        self.most_grants = 0
        self.grants = set()
        self.wb_reg = None
        self.beats = []
        self.end_cycle = None
        self.records = 0

    # One skid buffer per grant slot, and only a granted tile is ready
    def accept(self, tile, element):
        self.slot_buffers[self.slot_tile.index(tile)].append(element)

    def step(self, cycle, requests, wb_ready=True):
        if self.wb_reg is not None and wb_ready:
            self.beats.append((cycle, self.wb_reg))
            if self.wb_reg == "end":
                self.end_cycle = cycle
            self.wb_reg = None

        order = [tile for tile in self.tiles if tile in self.grants]
        buffers = {tile: self.slot_buffers[self.slot_tile.index(tile)] for tile in order}
        for tile in order:
            buffer = buffers[tile]
            if buffer and buffer[0] == TOKEN:
                buffer.popleft()
                self.finished.add(tile)
                self.finish_cycle[tile] = cycle
                self.grants.discard(tile)
                self.slot_tile[self.slot_tile.index(tile)] = None

        if self.wb_reg is None:
            slots = []
            for depth in range(2):
                for tile in order:
                    buffer = buffers[tile]
                    if len(buffer) > depth and buffer[depth] != TOKEN and len(slots) < 2:
                        if depth == 0 or (tile, buffer[0]) in slots:
                            slots.append((tile, buffer[depth]))
            slots.sort(key=lambda slot: order.index(slot[0]))
            for tile, _ in slots:
                buffers[tile].popleft()
            if slots:
                self.wb_reg = slots
                self.records += len(slots)
            elif len(self.finished) == len(self.tiles) and self.end_cycle is None:
                self.wb_reg = "end"

        eligible = [tile for tile in self.tiles if tile not in self.finished]
        eligible = eligible[:2 if self.dual else 1]
        for tile in eligible:
            if tile in requests and tile not in self.grants:
                self.grants.add(tile)
                self.grant_cycle[tile] = cycle
                self.slot_tile[self.slot_tile.index(None)] = tile
        self.most_grants = max(self.most_grants, len(self.grants))

        for tile in self.tiles:
            held = tile in self.slot_tile
            self.res_ready[tile] = held and len(self.slot_buffers[self.slot_tile.index(tile)]) <= 1


# ----------------------------------------------------------------------
# Distributor
# ----------------------------------------------------------------------

class Distributor:
    def __init__(self, params, stream, bounds=agg_model.RESET_BOUNDS):
        self.params = params
        self.stream = stream
        self.bounds = bounds
        self.next_beat = 0
        self.edge_ready = True
        self.skid = deque()
        self.decode = None
        self.entries = deque()
        self.row = [[] for _ in range(8)]
        self.row_full = [False] * 8
        self.accept_cycles = []
        self.fullest = 0

    def step(self, cycle, ing_ready, deliver):
        for tile in range(8):
            if self.row_full[tile] and ing_ready[tile]:
                row = self.row[tile]
                deliver(tile, ("flush",) if row == [FLUSH] else ("pair", row))
                self.row[tile] = []
                self.row_full[tile] = False

        # Entries emptied in an earlier cycle
        while self.entries and not any(self.entries[0]):
            self.entries.popleft()

        # Row registers take up to two edges in stream order. An edge without a
        # partner waits in the register, which frees its entry and keeps the
        # buffer from filling with beats that hold nothing for this tile.
        for tile in range(8):
            if self.row_full[tile]:
                continue
            row = self.row[tile]
            for entry in self.entries:
                share = entry[tile]
                if not share:
                    continue
                if share[0] == FLUSH:
                    if not row:
                        row.append(share.popleft())
                    self.row_full[tile] = True
                    break
                while share and len(row) < 2:
                    row.append(share.popleft())
                if len(row) == 2:
                    self.row_full[tile] = True
                    break

        if self.decode is not None and len(self.entries) < self.params.beats:
            self.entries.append(self.decode)
            self.decode = None
        self.fullest = max(self.fullest, len(self.entries))

        if self.decode is None and self.skid:
            beat = decode_beat(self.skid.popleft(), self.bounds)
            if beat == FLUSH:
                self.decode = [deque([FLUSH]) for _ in range(8)]
            elif beat is not None and any(beat):
                self.decode = [deque(share) for share in beat]

        if self.edge_ready and self.next_beat < len(self.stream):
            self.skid.append(self.stream[self.next_beat])
            self.accept_cycles.append(cycle)
            self.next_beat += 1
        self.edge_ready = len(self.skid) <= 1


# ----------------------------------------------------------------------
# Cluster
# ----------------------------------------------------------------------

class Cluster:
    def __init__(self, params, stream, ideal_tiles=False, later_passes=True, log_writes=False):
        self.params = params
        self.distributor = Distributor(params, stream)
        self.ideal_tiles = ideal_tiles
        self.later_passes = later_passes
        self.tiles = [Tile(index, params) for index in range(8)]
        self.controllers = [SpillController(tile, params, log_writes) for tile in self.tiles]
        for ctrl in self.controllers:
            ctrl.sink = not later_passes
        self.collector = Collector(list(range(8)), params.dual)
        self.cycle = 0

    def deliver(self, tile, item):
        if not self.ideal_tiles:
            self.tiles[tile].skid.append(item)

    def step(self):
        cycle = self.cycle
        requests = {index for index, ctrl in enumerate(self.controllers) if ctrl.requesting}
        grants = set(self.collector.grants)
        res_ready = dict(self.collector.res_ready)
        self.collector.step(cycle, requests)

        for tile, ctrl in zip(self.tiles, self.controllers):
            ctrl.granted = tile.index in grants
            if tile.root_out is not None:
                if tile.root_route == "spill" and ctrl.spl_ready:
                    ctrl.in_buffer.append(tile.root_out)
                    self.root_left(tile)
                elif tile.root_route == "result" and res_ready[tile.index]:
                    self.collector.accept(tile.index, tile.root_out)
                    self.root_left(tile)
            tile.step(cycle)
            for leaf in tile.pops:
                ctrl.pop_pipe.append((cycle + SpillController.POP_TO_ARBITRATION, leaf))
            if self.later_passes or ctrl.state == "pass0":
                ctrl.step(cycle)
            else:
                ctrl.in_buffer.clear()

        ing_ready = [True] * 8 if self.ideal_tiles else [tile.ing_ready for tile in self.tiles]
        self.distributor.step(cycle, ing_ready, self.deliver)
        self.cycle += 1

    @staticmethod
    def root_left(tile):
        if tile.root_out == TOKEN:
            tile.token_left()
        tile.root_out = None

    def run(self, limit=200000, until="end"):
        while self.cycle < limit:
            self.step()
            if until == "end" and self.collector.end_cycle is not None:
                return
            if until == "intake" and self.distributor.next_beat == len(self.distributor.stream):
                return
        raise RuntimeError(f"no progress after {limit} cycles")


# ----------------------------------------------------------------------
# Single tile bench
# ----------------------------------------------------------------------

class TileBench:
    def __init__(self, params):
        self.params = params
        self.tile = Tile(0, params)
        self.ctrl = SpillController(self.tile, params)
        self.collector = Collector([0], params.dual)
        self.cycle = 0
        self.pairs_in = 0

    def step(self, source=None):
        cycle = self.cycle
        tile, ctrl = self.tile, self.ctrl
        requests = {0} if ctrl.requesting else set()
        granted = 0 in self.collector.grants
        res_ready = self.collector.res_ready[0]
        self.collector.step(cycle, requests)
        ctrl.granted = granted
        if tile.root_out is not None:
            if tile.root_route == "spill" and ctrl.spl_ready:
                ctrl.in_buffer.append(tile.root_out)
                Cluster.root_left(tile)
            elif tile.root_route == "result" and res_ready:
                self.collector.accept(0, tile.root_out)
                Cluster.root_left(tile)
        if source is not None and tile.ing_ready:
            tile.skid.append(source())
            self.pairs_in += 1
        tile.step(cycle)
        for leaf in tile.pops:
            ctrl.pop_pipe.append((cycle + SpillController.POP_TO_ARBITRATION, leaf))
        ctrl.step(cycle)
        self.cycle += 1


# ----------------------------------------------------------------------
# Measurements
# ----------------------------------------------------------------------

WINDOW_MARGIN = 16
PEAK_BEATS = 128
STEADY_FIRST = 16
STEADY_LAST = 112


def beat_edges(beat):
    shares = decode_beat(beat, agg_model.RESET_BOUNDS)
    if shares is None or shares == FLUSH:
        return 0
    return sum(len(share) for share in shares)


def window_rate(stream, accept_cycles, first, last):
    # Beat first marks the start, so its own edges stay out of the window.
    edges = sum(beat_edges(beat) for beat in stream[first + 1:last + 1])
    return edges / (accept_cycles[last] - accept_cycles[first])


def measure_peak(params, seed):
    generator = random.Random(seed)
    stream = peak_beats(generator, PEAK_BEATS) + [agg_model.flush_beat()]
    cluster = Cluster(params, stream, log_writes=True)
    cluster.run()
    for index, ctrl in enumerate(cluster.controllers):
        ctrl.pass_log[-1]["end"] = cluster.collector.finish_cycle[index]
    accepts = cluster.distributor.accept_cycles
    window = window_rate(stream, accepts, STEADY_FIRST, STEADY_LAST)
    edges = sum(beat_edges(beat) for beat in stream)
    batch = edges / (cluster.collector.end_cycle - accepts[0])
    written = [ctrl.write_cycles for ctrl in cluster.controllers]
    run = max(longest_run(cycles) for cycles in written)
    return window, batch, cluster, run


def longest_run(cycles):
    best = current = 0
    previous = None
    for cycle in cycles:
        current = current + 1 if previous is not None and cycle == previous + 1 else 1
        best = max(best, current)
        previous = cycle
    return best


def measure_random_beats(params, seed, beats=3000, ideal_tiles=True):
    generator = random.Random(seed)
    stream = random_beats(generator, beats)
    cluster = Cluster(params, stream, ideal_tiles=ideal_tiles, later_passes=False)
    cluster.run(until="intake")
    accepts = cluster.distributor.accept_cycles
    return window_rate(stream, accepts, WINDOW_MARGIN, len(stream) - WINDOW_MARGIN)


def measure_pass0_random(params, seed, pairs=4000):
    generator = random.Random(seed)
    bench = TileBench(params)
    bench.ctrl.sink = True
    features = random_features(generator)

    def source():
        return ("pair", [(generator.randrange(65536), features) for _ in range(2)])

    while bench.pairs_in < WINDOW_MARGIN:
        bench.step(source)
    start_cycle, start_pairs = bench.cycle, bench.pairs_in
    while bench.pairs_in < pairs:
        bench.step(source)
    return 2 * (bench.pairs_in - start_pairs) / (bench.cycle - start_cycle)


def steady_rate(cycles):
    first = WINDOW_MARGIN - 1
    last = len(cycles) - WINDOW_MARGIN
    return (last - first) / (cycles[last] - cycles[first])


def measure_later_pass(params, seed, runs, length):
    generator = random.Random(seed)
    words, layout = random_run_words(generator, runs, length)
    bench = TileBench(params)
    bench.tile.mode = "idle"
    bench.ctrl.log_writes = True
    bench.ctrl.preload(words, layout, len(words))
    bench.ctrl.end_pass(0)
    limit = 20000
    while bench.collector.end_cycle is None:
        bench.step()
        if bench.cycle > limit:
            raise RuntimeError("later pass did not finish")
    bench.ctrl.pass_log[-1]["end"] = bench.collector.finish_cycle[0]
    log = bench.ctrl.pass_log[1]
    if log["final"]:
        cycles = [cycle for cycle, beat in bench.collector.beats if beat != "end"
                  for _ in beat]
    else:
        cycles = bench.ctrl.write_cycles
    return log["records"] / (log["end"] - log["start"]), steady_rate(cycles), cycles


LATER_PASS_WORKLOADS = (("middle", 42, 3), ("middle", 21, 6), ("last", 6, 21), ("last", 2, 64))


def rate_table(params, seed=1):
    rows = []
    window, batch, cluster, run = measure_peak(params, seed)
    rows.append(("peak workload, steady window, edges/cycle", window, None))
    rows.append(("peak workload, whole batch, edges/cycle", batch, None))
    for name, change in (("FORECAST off", {"forecast": False}), ("DUAL off", {"dual": False})):
        variant = Params(**{**params.__dict__, **change})
        rows.append((f"peak workload, whole batch, {name}, edges/cycle",
                     measure_peak(variant, seed)[1], None))
    rows.append(("peak workload, pass 0 SRAM writes in a row, cycles", run, None))
    rows.append(("random beats, distributor alone, edges/cycle",
                 measure_random_beats(params, seed), None))
    rows.append(("random beats, random keys, pass 0, edges/cycle",
                 measure_random_beats(params, seed, beats=1500, ideal_tiles=False), None))
    rows.append(("pass 0, one tile, random keys, edges/cycle",
                 measure_pass0_random(params, seed), None))
    for forecast in (True, False):
        variant = Params(**{**params.__dict__, "forecast": forecast})
        label = "on" if forecast else "off"
        for kind, runs, length in LATER_PASS_WORKLOADS:
            whole, steady, _ = measure_later_pass(variant, seed, runs, length)
            if kind == "middle":
                steady = None
            rows.append((f"{kind} pass, {runs} runs of {length}, FORECAST {label}, records/cycle",
                         whole, steady))
    return rows, cluster


def beat_buffer_table(params, seed=1, depths=(2, 3, 4)):
    rows = []
    for depth in depths:
        variant = Params(**{**params.__dict__, "beats": depth})
        rows.append((depth, measure_peak(variant, seed)[0], measure_random_beats(variant, seed),
                     measure_random_beats(variant, seed, beats=1500, ideal_tiles=False)))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--beats", type=int, default=Params.beats)
    parser.add_argument("--staging", type=int, default=Params.staging)
    parser.add_argument("--node-depth", type=int, default=Params.node_depth)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    params = Params(beats=arguments.beats, staging=arguments.staging,
                    node_depth=arguments.node_depth)

    rows, cluster = rate_table(params, arguments.seed)
    print(f"D = {params.beats}  S = {params.staging}  N = {params.node_depth}  "
          f"F = W = {params.leaves}  seed = {arguments.seed}")
    print(f"{'workload':<66} {'whole':>7} {'steady':>7}")
    for label, whole, steady in rows:
        steady_text = "" if steady is None else f"{steady:7.2f}"
        print(f"{label:<66} {whole:7.2f} {steady_text:>7}")
    print()
    print("peak workload passes, cycles from the first accepted beat")
    origin = cluster.distributor.accept_cycles[0]
    passes = max(len(ctrl.pass_log) for ctrl in cluster.controllers)
    print(f"{'tile':>4} " + " ".join(f"{'pass ' + str(number):>11}" for number in range(passes)))
    for index, ctrl in enumerate(cluster.controllers):
        spans = [f"{entry['start'] - origin:>5}..{entry['end'] - origin:<5}" for entry in ctrl.pass_log]
        print(f"{index:>4} " + " ".join(spans))
    print(f"end beat at cycle {cluster.collector.end_cycle - origin}")
    print()
    print("beat buffer depth, edges/cycle")
    print(f"{'D':>3} {'peak steady':>12} {'random beats':>13} {'random keys':>12}")
    for depth, peak, unbalanced, keyed in beat_buffer_table(params, arguments.seed):
        print(f"{depth:>3} {peak:12.2f} {unbalanced:13.2f} {keyed:12.2f}")


if __name__ == "__main__":
    main()
