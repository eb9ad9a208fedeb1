# -----------------------------------------------------------------------------
# engine.py : packet-level model of the engines and shared front
# -----------------------------------------------------------------------------

import copy
import random

from . import arith
from . import contexts as cx
from . import residual as rs

OP_BLOCK = 0
OP_SLICE = 1
OP_INIT = 2
OP_SAVE = 3
OP_RESTORE = 4
OP_TABLE = 5

ERROR_DESCRIPTOR = 1
ERROR_OVERFLOW = 3
ERROR_OPCODE = 4
ERROR_RESTORE = 5
ERROR_INIT_TYPE = 6

PAD_WORDS = 4
ROW_COUNT = 256
ROW_WINDOW = 16


# -----------------------------------------------------------------------------
# Packets
# -----------------------------------------------------------------------------

class Packet:
    def __init__(self, kind, **fields):
        self.kind = kind
        self.fields = fields
        self.wait_for = []

    def __getattr__(self, name):
        fields = self.__dict__.get("fields", {})
        if name in fields:
            return fields[name]
        raise AttributeError(name)


def block_packet(params, targets, new_stream=False):
    return Packet("block", params=params, targets=targets, new_stream=new_stream)


def slice_packet(qp, init_type, dep_quant=False, sign_hiding=False, ts_disabled=False):
    return Packet("slice", qp=qp, init_type=init_type, dep_quant=dep_quant, sign_hiding=sign_hiding,
                  ts_disabled=ts_disabled)


def init_packet(row):
    return Packet("init", row=row % ROW_COUNT)


def save_packet(row):
    return Packet("save", row=row % ROW_COUNT)


def restore_packet(row):
    return Packet("restore", row=row % ROW_COUNT)


def table_packet(address, entry):
    return Packet("table", address=address, entry=entry)


def opcode_packet(opcode):
    return Packet("opcode", opcode=opcode)


# -----------------------------------------------------------------------------
# Word formats
# -----------------------------------------------------------------------------

def descriptor_word(c_idx, log2_width, log2_height, transform_skip, bdpcm, sbt_mts,
                    range_value, offset, bit_offset):
    return ((OP_BLOCK << 60) | ((c_idx & 3) << 58) | ((log2_width & 7) << 55) | ((log2_height & 7) << 52)
            | (int(transform_skip) << 51) | (int(bdpcm) << 50) | (int(sbt_mts) << 49)
            | ((range_value & 0x1FF) << 40) | ((offset & 0x1FF) << 31) | ((bit_offset & 63) << 25))


def config_word(packet):
    if packet.kind == "slice":
        return ((OP_SLICE << 60) | (packet.qp << 54) | (packet.init_type << 52) | (int(packet.dep_quant) << 51)
                | (int(packet.sign_hiding) << 50) | (int(packet.ts_disabled) << 49))
    if packet.kind in ("init", "save", "restore"):
        opcode = {"init": OP_INIT, "save": OP_SAVE, "restore": OP_RESTORE}[packet.kind]
        return (opcode << 60) | (packet.row << 52)
    if packet.kind == "table":
        return (OP_TABLE << 60) | (packet.address << 52) | cx.table_word(packet.entry)
    if packet.kind == "opcode":
        return packet.opcode << 60
    raise ValueError(packet.kind)


def state_word(range_value=0, offset=0, error=0, config=False, flags=0):
    word = 0
    if error:
        word |= (1 << 26) | (error << 27)
    else:
        word |= range_value | (offset << 9) | (flags << 27)
    if config:
        word |= 1 << 31
    return word


def coefficient_words(result):
    words = []
    groups = result.coded_groups
    for group_y in range(len(groups)):
        for group_x in range(len(groups[0])):
            if not groups[group_y][group_x]:
                continue
            for row in range(4):
                data = 0
                for column in range(4):
                    level = result.levels[(group_y << 2) + row][(group_x << 2) + column]
                    data |= (level & 0xFFFF) << (16 * column)
                info = (group_x << 2) | (group_y << 5) | (row << 8)
                words.append([data, info])
    if words:
        words[0][1] |= 1
        words[-1][1] |= 2
    return [tuple(word) for word in words]


# -----------------------------------------------------------------------------
# Decoding cycles
# -----------------------------------------------------------------------------

def idle_before(previous, current):
    if previous.kind != "R" or current.kind != "R" or previous.group != current.group:
        return False
    for memory in ("A", "B"):
        words = {cx.word_of(ctx) for ctx in previous.candidates
                 if ctx is not None and cx.memory_of(ctx) == memory}
        if len(words) > 1:
            return True
    return False


def count_cycles(bins):
    regular = sum(1 for item in bins if item.kind == "R")
    runs = {}
    for item in bins:
        if item.kind == "B":
            runs[item.run] = runs.get(item.run, 0) + 1
    idle = sum(1 for index in range(1, len(bins)) if idle_before(bins[index - 1], bins[index]))

    # The context of the last coefficient depends on the suffix, so it is
    # read in a cycle of its own after the suffix run
    if rs.LAST_SUFFIX_RUN in runs:
        idle += 1
    bypass_cycles = sum((count + 1) // 2 for count in runs.values())
    return regular, len(bins) - regular, regular + bypass_cycles + idle, idle


# -----------------------------------------------------------------------------
# Shared front and engines
# -----------------------------------------------------------------------------

class Store:
    def __init__(self):
        self.tag = None
        self.full = False
        self.contexts = None


class RowStarts:
    # Rows up to 15 below the highest row started are recorded one by one.
    # Rows 16 to 127 below it count as started, rows 1 to 128 above it not.
    def __init__(self):
        self.highest = None
        self.started = set()

    def below_highest(self, row):
        return (self.highest - row) % ROW_COUNT

    def has_started(self, row):
        row %= ROW_COUNT
        if self.highest is None:
            return False
        distance = self.below_highest(row)
        if distance >= ROW_COUNT // 2:
            return False
        if distance >= ROW_WINDOW:
            return True
        return row in self.started

    def start(self, row):
        row %= ROW_COUNT
        if self.highest is None or self.below_highest(row) >= ROW_COUNT // 2:
            self.highest = row
        self.started = {number for number in self.started | {row} if self.below_highest(number) < ROW_WINDOW}


class SnapshotFront:
    def __init__(self):
        self.stores = [Store(), Store()]
        self.rows = RowStarts()
        self.skipped_saves = 0

    def start(self, row):
        self.rows.start(row)
        for store in self.stores:
            if store.full and store.tag == (row - 1) % ROW_COUNT:
                store.full = False

    def holding(self, row):
        for store in self.stores:
            if store.full and store.tag == row % ROW_COUNT:
                return store
        return None

    def save_ready(self, row):
        if self.rows.has_started(row + 1) or self.holding(row) is not None:
            return True
        return any(not store.full for store in self.stores)

    def restore_ready(self, row):
        return self.holding(row - 1) is not None

    def save(self, row, contexts):
        if self.rows.has_started(row + 1):
            self.skipped_saves += 1
            return
        # a second save of a row replaces its kept snapshot
        store = self.holding(row)
        if store is None:
            store = self.stores[row % 2]
            if store.full:
                store = self.stores[1 - row % 2]
            if store.full:
                raise RuntimeError("save for row %d finds no empty store" % row)
        store.tag = row % ROW_COUNT
        store.full = True
        store.contexts = copy.deepcopy(contexts)

    def restore(self, row):
        store = self.holding(row - 1)
        contexts = copy.deepcopy(store.contexts)
        self.start(row)
        return contexts


class EngineState:
    def __init__(self, index, packets, contexts=None):
        self.index = index
        self.packets = packets
        self.next = 0
        self.qp = 0
        self.init_type = 0
        self.dep_quant = False
        self.sign_hiding = False
        self.ts_disabled = False
        self.initialized = False
        self.contexts = contexts
        if contexts is None:
            self.contexts = cx.init_contexts([[(0, 0)] * 3] * cx.CONTEXT_COUNT, 0, 0)
        self.records = []


class Simulation:
    def __init__(self, phase_packets, table, encoding, streams=None, schedule_seed=None, contexts=None):
        contexts = contexts or [None] * len(phase_packets)
        self.engines = [EngineState(index, packets, contexts[index]) for index, packets in enumerate(phase_packets)]
        self.table = table
        self.encoding = encoding
        self.front = SnapshotFront()
        self.streams = streams
        self.schedule = random.Random(schedule_seed) if schedule_seed is not None else None
        self.segments = [[] for _ in self.engines]
        self.encoders = [None for _ in self.engines]
        self.bits = [[] for _ in self.engines]
        self.decoders = [None for _ in self.engines]
        self.position = [0 for _ in self.engines]

    # run until every link is done
    def run(self):
        while True:
            pending = [engine for engine in self.engines if engine.next < len(engine.packets)]
            if not pending:
                break
            if self.schedule is not None:
                self.schedule.shuffle(pending)
            progressed = False
            for engine in pending:
                packet = engine.packets[engine.next]
                if not self.ready(engine, packet):
                    continue
                engine.records.append(self.execute(engine, packet))
                engine.next += 1
                progressed = True
                break
            if not progressed:
                raise RuntimeError("links deadlock: " + ", ".join(
                    "engine %d packet %d %s" % (engine.index, engine.next, engine.packets[engine.next].kind)
                    for engine in pending))
        if self.encoding:
            for index in range(len(self.engines)):
                self.close_stream(index)
        return [engine.records for engine in self.engines]

    def ready(self, engine, packet):
        for other, number in packet.wait_for:
            if self.engines[other].next <= number:
                return False
        if packet.kind == "save":
            return self.front.save_ready(packet.row)
        if packet.kind == "restore" and engine.initialized:
            return self.front.restore_ready(packet.row)
        return True

    # streams
    def close_stream(self, index):
        encoder = self.encoders[index]
        if encoder is None:
            return
        bits = self.bits[index]
        bits.extend(encoder.flush())
        bits.extend([0] * ((-len(bits)) % 64))
        bits.extend([0] * (64 * PAD_WORDS))
        self.encoders[index] = None

    def stream_words(self, index):
        bits = self.bits[index]
        if not bits:
            bits.extend([0] * (64 * PAD_WORDS))
        words = []
        for start in range(0, len(bits), 64):
            value = 0
            for bit in bits[start:start + 64]:
                value = (value << 1) | bit
            words.append(value)
        return words

    # packets
    def execute(self, engine, packet):
        record = {"packet": packet, "first_word": self.position[engine.index] >> 6}
        if packet.kind == "block":
            self.block(engine, packet, record)
            return record
        error = 0
        if packet.kind == "slice":
            if packet.init_type == 3:
                error = ERROR_INIT_TYPE
            else:
                engine.qp = packet.qp
                engine.init_type = packet.init_type
                engine.dep_quant = packet.dep_quant
                engine.sign_hiding = packet.sign_hiding
                engine.ts_disabled = packet.ts_disabled
        elif packet.kind == "init":
            engine.contexts = cx.init_contexts(self.table, engine.qp, engine.init_type)
            engine.initialized = True
            self.front.start(packet.row)
        elif packet.kind == "table":
            self.table[packet.address] = list(packet.entry)
        elif packet.kind == "save":
            self.front.save(packet.row, engine.contexts)
        elif packet.kind == "restore":
            if not engine.initialized:
                error = ERROR_RESTORE
            else:
                engine.contexts = self.front.restore(packet.row)
        elif packet.kind == "opcode":
            error = ERROR_OPCODE
        record["word"] = config_word(packet)
        record["state"] = state_word(error=error, config=True)
        record["counts"] = (0, 0, 0, 0)
        record["consumed"] = 0
        record["coefficients"] = []
        return record

    def block(self, engine, packet, record):
        index = engine.index
        base = packet.params
        params = rs.BlockParams(base.c_idx, base.log2_width, base.log2_height, base.transform_skip,
                                base.bdpcm_bit, base.sbt_mts, engine.dep_quant, engine.sign_hiding,
                                engine.ts_disabled)
        legal = params.legal()
        if self.encoding:
            if legal:
                if packet.new_stream or self.encoders[index] is None:
                    self.close_stream(index)
                    self.segments[index].append(len(self.bits[index]))
                    self.encoders[index] = arith.ArithEncoder()
                record["result"] = rs.encode_block(self.encoders[index], engine.contexts, params,
                                                   packet.targets)
            record["state"] = 0
            return
        if legal and (packet.new_stream or self.decoders[index] is None):
            start = self.streams.segments[index].pop(0)
            self.decoders[index] = arith.ArithDecoder(self.streams.bits[index], start)
        decoder = self.decoders[index]
        if decoder is not None:
            range_value, offset, position = decoder.range, decoder.offset, decoder.position
        else:
            range_value, offset, position = 510, 0, self.position[index]
        record["first_word"] = position >> 6
        record["word"] = descriptor_word(params.c_idx, params.log2_width, params.log2_height, params.transform_skip,
                                         params.bdpcm_bit, params.sbt_mts, range_value, offset, position & 63)
        if not legal:
            record["state"] = state_word(error=ERROR_DESCRIPTOR)
            record["counts"] = (0, 0, 0, 0)
            record["consumed"] = 0
            record["coefficients"] = []
            record["result"] = None
            return
        result = rs.decode_block(decoder, engine.contexts, params)
        record["result"] = result
        record["counts"] = count_cycles(result.bins)
        record["consumed"] = decoder.position - position
        self.position[index] = decoder.position
        if result.error:
            record["state"] = state_word(error=result.error)
            record["coefficients"] = []
            self.decoders[index] = None
        else:
            record["state"] = state_word(decoder.range, decoder.offset, flags=result.flags)
            record["coefficients"] = coefficient_words(result)


class Streams:
    def __init__(self, simulation):
        self.bits = simulation.bits
        self.segments = [list(starts) for starts in simulation.segments]
