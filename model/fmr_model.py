#!/usr/bin/env python3
import argparse
import os
import sys

# STATUS CODES
OK = 0
RANGE_MISS = 1
ADDRESS_ERROR = 2
TIMEOUT = 3
BAD_OPCODE = 4
REMOTE_ERROR = 5
NO_HEALTHY = 6

# OPCODES
READ = 0
WRITE = 1
CONFIG_WRITE = 2
CONFIG_READ = 3

NODES = 64
SLOTS = 128
DESCRIPTOR_ENTRIES = 32
NODE_GROUP_ENTRIES = 256
DEFAULT_EPOCH = 256


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def page_of(address):
    return field(address, 12, 36)


def word0_value(base, stripe_shift, stripe_bits, replicas):
    return base | (stripe_shift << 36) | (stripe_bits << 40) | (replicas << 43)


def word1_value(key, group_base, region_base):
    return key | (group_base << 16) | (region_base << 24)


def group_value(nodes):
    value = 0
    for index, node in enumerate(nodes):
        value |= node << (6 * index)
    return value


def config_address(table, index):
    return (table << 12) | index


class Placement:
    def __init__(self, range_index, nodes, region_offset, key):
        self.range_index = range_index
        self.nodes = nodes
        self.region_offset = region_offset
        self.key = key


class Copy:
    def __init__(self, request, replica, attempt):
        self.request = request
        self.replica = replica
        self.attempt = attempt
        self.node = request.placement.nodes[replica]
        self.stream = self.node & 3


class Request:
    def __init__(self, lane, opcode, address, length, tag, age):
        self.lane = lane
        self.opcode = opcode
        self.address = address
        self.length = length
        self.tag = tag
        self.age = age
        self.placement = None
        self.status = None
        self.copies = []
        self.replica = 0
        self.attempt = 0
        self.tried = set()
        self.pending = set()
        self.remote_error = False
        self.first_pick = None

    def is_config(self):
        return self.opcode in (CONFIG_WRITE, CONFIG_READ) and self.lane == 0


class FmrModel:
    def __init__(self, range_entries=16):
        self.range_entries = range_entries
        # Boundaries and SRAM words are not reset: None until written
        self.boundary = [None] * range_entries
        self.word0 = [None] * DESCRIPTOR_ENTRIES
        self.word1 = [None] * DESCRIPTOR_ENTRIES
        self.node_group = [None] * NODE_GROUP_ENTRIES
        self.reset()

    # RESET
    # The SRAM tables keep their contents; registers return to reset values.
    def reset(self):
        self.valid = [False] * self.range_entries
        self.health = [True] * NODES
        self.epoch = DEFAULT_EPOCH
        self.count = [0] * NODES
        self.age = 0
        self.stream_order = [[] for _ in range(4)]
        self.completions = [[], []]

    def timeout_interval(self):
        return 3 * self.epoch

    # CONFIGURATION
    def config_write(self, address, data):
        table = field(address, 12, 4)
        index = field(address, 0, 12)
        if table == 0 and index < self.range_entries:
            self.boundary[index] = field(data, 0, 36)
            self.valid[index] = bool(field(data, 36, 1))
        elif table == 1 and index < DESCRIPTOR_ENTRIES:
            self.word0[index] = field(data, 0, 46)
        elif table == 2 and index < DESCRIPTOR_ENTRIES:
            self.word1[index] = field(data, 0, 46)
        elif table == 3 and index < NODE_GROUP_ENTRIES:
            self.node_group[index] = field(data, 0, 32)
        elif table == 4 and index < NODES:
            self.health[index] = bool(field(data, 0, 1))
        elif table == 5 and index == 0:
            self.epoch = field(data, 0, 16)

    def config_read(self, address):
        table = field(address, 12, 4)
        index = field(address, 0, 12)
        if table == 0 and index < self.range_entries:
            if self.boundary[index] is None:
                return None
            return self.boundary[index] | (int(self.valid[index]) << 36)
        if table == 1 and index < DESCRIPTOR_ENTRIES:
            return self.word0[index]
        if table == 2 and index < DESCRIPTOR_ENTRIES:
            return self.word1[index]
        if table == 3 and index < NODE_GROUP_ENTRIES:
            return self.node_group[index]
        if table == 4 and index < NODES:
            return int(self.health[index])
        if table == 5 and index == 0:
            return self.epoch
        if table == 6 and index < NODES:
            return self.count[index]
        return 0

    # REQUEST CHECKS
    def check(self, lane, opcode, address, length):
        if opcode >= 4 or (opcode in (CONFIG_WRITE, CONFIG_READ) and lane == 1):
            return BAD_OPCODE
        if field(address, 48, 16) != 0 or length == 0 or field(address, 0, 12) + length > 4096:
            return ADDRESS_ERROR
        return None

    # RANGE MATCH AND PLACEMENT
    def match_range(self, page):
        above = sum(1 for i in range(self.range_entries) if self.valid[i] and page >= self.boundary[i])
        if above == 0:
            return None
        return above - 1

    def place(self, address):
        page = page_of(address)
        index = self.match_range(page)
        if index is None:
            return None
        word0 = self.word0[index]
        word1 = self.word1[index]
        base = field(word0, 0, 36)
        stripe_shift = field(word0, 36, 4)
        stripe_bits = field(word0, 40, 3)
        replicas = field(word0, 43, 2)
        if replicas == 0:
            return None
        key = field(word1, 0, 16)
        group_base = field(word1, 16, 8)
        region_base = field(word1, 24, 22)
        stripe = (page >> stripe_shift) & ((1 << stripe_bits) - 1)
        entry = self.node_group[(group_base + stripe) % NODE_GROUP_ENTRIES]
        nodes = [field(entry, 6 * k, 6) for k in range(replicas)]
        region_offset = ((region_base << 12) + (field(address, 0, 48) - (base << 12))) % (1 << 40)
        return Placement(index, nodes, region_offset, key)

    # STEERING
    def pick(self, nodes):
        best = None
        for replica, node in enumerate(nodes):
            if not self.health[node]:
                continue
            if best is None or self.count[node] < self.count[nodes[best]]:
                best = replica
        return best

    def next_untried(self, request):
        nodes = request.placement.nodes
        for step in range(1, len(nodes) + 1):
            replica = (request.replica + step) % len(nodes)
            if replica not in request.tried and self.health[nodes[replica]]:
                return replica
        return None

    # INGRESS AND ISSUE
    # Requests of one cycle are issued lane 0 first. Lane 1 then sees lane 0's
    # pick in the count, which is the rule for two picks in the same cycle.
    def issue(self, lane, opcode, address, length, tag):
        request = Request(lane, opcode, address, length, tag, self.age)
        self.age += 1
        status = self.check(lane, opcode, address, length)
        if status is None:
            request.placement = self.place(address)
            if request.placement is None:
                status = RANGE_MISS
        if status is None and opcode == READ:
            replica = self.pick(request.placement.nodes)
            if replica is None:
                status = NO_HEALTHY
            else:
                request.first_pick = replica
                request.replica = replica
                request.tried = {replica}
                request.pending = {replica}
                self.count[request.placement.nodes[replica]] += 1
                self.send(Copy(request, replica, 0))
        elif status is None:
            request.pending = set(range(len(request.placement.nodes)))
            for replica in range(len(request.placement.nodes)):
                self.send(Copy(request, replica, 0))
        if status is not None:
            self.complete(request, status)
        return request

    def send(self, copy):
        copy.request.copies.append(copy)
        self.stream_order[copy.stream].append(copy)

    def complete(self, request, status):
        assert request.status is None
        request.status = status
        self.completions[request.lane].append(request)

    # TRACKER
    def ack(self, request, replica, attempt, status):
        if request.status is not None:
            return False
        if attempt != request.attempt % 4 or replica not in request.pending:
            return False
        request.pending.discard(replica)
        if status != 0:
            request.remote_error = True
        if request.opcode == READ:
            self.count[request.placement.nodes[replica]] -= 1
            assert self.count[request.placement.nodes[replica]] >= 0
            self.complete(request, REMOTE_ERROR if status != 0 else OK)
        elif not request.pending:
            self.complete(request, REMOTE_ERROR if request.remote_error else OK)
        return True

    def expire(self, request):
        assert request.status is None and request.pending
        request.attempt += 1
        if request.opcode == WRITE:
            request.pending = set()
            self.complete(request, TIMEOUT)
            return None
        old_node = request.placement.nodes[request.replica]
        self.count[old_node] -= 1
        replica = self.next_untried(request)
        if replica is None:
            request.pending = set()
            self.complete(request, TIMEOUT)
            return None
        request.replica = replica
        request.tried.add(replica)
        request.pending = {replica}
        self.count[request.placement.nodes[replica]] += 1
        copy = Copy(request, replica, request.attempt % 4)
        self.send(copy)
        return copy


# DIRECTED CASES
# A case is a list of records of 256 bits. Kinds: 1 phase header, 2 request,
# 3 configuration operation, 0 end.
KIND_END = 0
KIND_PHASE = 1
KIND_REQUEST = 2
KIND_CONFIG = 3

ACK_OK = "ok"
ACK_ERROR = "error"
ACK_SILENT = "silent"


class Record:
    def __init__(self):
        self.value = 0

    def put(self, low, width, value):
        assert 0 <= value < (1 << width), (low, width, value)
        self.value |= value << low


# Each phase issues its requests in record order (a pair shares one cycle,
# lane 0 first) before any ack returns, then answers every copy as the
# request's ack plan says. Silent copies expire and reissue in the model.
class CaseWriter:
    def __init__(self, name, model):
        self.name = name
        self.model = model
        self.records = []
        self.tags = [0, 0]
        self.lengths = [0, 0]
        self.phase = None

    # Escorts are requests that meet the packet at the port: a lane 1 request
    # on the packet's own edge, then one request per lane on the edge after
    # (tready is a register). All of them are younger than the packet, wait
    # for the operation and see the new tables.
    def config(self, opcode, address, data=0, escorts=()):
        assert len(escorts) <= 3
        assert all(escort[0] == lane for escort, lane in zip(escorts, (1, 0, 1)))
        record = Record()
        record.put(0, 4, KIND_CONFIG)
        record.put(8, 4, opcode)
        record.put(12, 16, address)
        record.put(28, 64, data & ((1 << 64) - 1))
        record.put(140, 2, len(escorts))
        if opcode == CONFIG_WRITE:
            self.model.config_write(address, data)
            expected = 0
        else:
            expected = self.model.config_read(address)
            assert expected is not None, "read of an entry that was never written: %04x" % address
        record.put(92, 48, expected)
        self.records.append(record)
        if escorts:
            self.phase = []
            for lane, request_opcode, request_address in escorts:
                self.request(lane, request_opcode, request_address)
            self.end_phase()
        return expected

    def write_table(self, table, index, data):
        self.config(CONFIG_WRITE, config_address(table, index), data)

    def read_table(self, table, index):
        return self.config(CONFIG_READ, config_address(table, index))

    def begin_phase(self, ack_delay=20, stall_mask=0, stall_cycles=0, barrier=True, latency=False):
        record = Record()
        record.put(0, 4, KIND_PHASE)
        record.put(4, 4, stall_mask)
        record.put(8, 16, stall_cycles)
        record.put(24, 16, ack_delay)
        record.put(40, 1, int(barrier))
        record.put(41, 1, int(latency))
        self.records.append(record)
        self.phase = []

    def next_length(self, lane):
        # Lengths are unique among a lane's outstanding requests, so the
        # testbench can tell which request a descriptor belongs to.
        self.lengths[lane] = self.lengths[lane] % 200 + 1
        return 16 + self.lengths[lane]

    def request(self, lane, opcode, address, length=None, acks=None, pair=False, ack_stream_offset=0):
        if length is None:
            length = self.next_length(lane)
        tag = self.tags[lane]
        self.tags[lane] = (tag + 1) % 256
        entry = {"lane": lane, "opcode": opcode, "address": address, "length": length, "tag": tag,
                 "acks": list(acks or [ACK_OK, ACK_OK, ACK_OK]), "pair": pair,
                 "ack_stream_offset": ack_stream_offset}
        self.phase.append(entry)
        return entry

    def end_phase(self):
        model = self.model
        for entry in self.phase:
            entry["request"] = model.issue(entry["lane"], entry["opcode"], entry["address"], entry["length"],
                                           entry["tag"])
        for entry in self.phase:
            request = entry["request"]
            plan = entry["acks"]
            if request.status is not None:
                continue
            if request.opcode == WRITE:
                for replica in sorted(request.pending):
                    if plan[replica] != ACK_SILENT:
                        model.ack(request, replica, 0, 0 if plan[replica] == ACK_OK else 9)
                if request.status is None:
                    model.expire(request)
                continue
            while request.status is None:
                answer = plan[request.attempt] if request.attempt < len(plan) else ACK_SILENT
                if answer == ACK_SILENT:
                    model.expire(request)
                else:
                    model.ack(request, request.replica, request.attempt % 4, 0 if answer == ACK_OK else 9)
        assert all(value == 0 for value in model.count), "counts must return to zero after a phase"
        for entry in self.phase:
            self.records.append(self.request_record(entry))
        self.phase = None

    def request_record(self, entry):
        request = entry["request"]
        record = Record()
        record.put(0, 4, KIND_REQUEST)
        record.put(4, 1, entry["lane"])
        record.put(5, 1, int(entry["pair"]))
        record.put(8, 4, entry["opcode"])
        record.put(12, 64, entry["address"])
        record.put(76, 16, entry["length"])
        record.put(92, 8, entry["tag"])
        record.put(100, 4, request.status)
        placement = request.placement
        sends_copies = request.copies != []
        if sends_copies:
            record.put(104, 2, len(placement.nodes))
            for replica, node in enumerate(placement.nodes):
                record.put(106 + 6 * replica, 6, node)
            record.put(124, 40, placement.region_offset)
            record.put(164, 16, placement.key)
        if request.opcode == READ and sends_copies:
            record.put(180, 2, request.first_pick)
            reissues = [copy for copy in request.copies if copy.attempt > 0]
            record.put(182, 2, len(reissues))
            for number, copy in enumerate(reissues):
                record.put(184 + 2 * number, 2, copy.replica)
        silent = 0
        error = 0
        for index, answer in enumerate(entry["acks"][:3]):
            if answer == ACK_SILENT:
                silent |= 1 << index
            if answer == ACK_ERROR:
                error |= 1 << index
        record.put(188, 3, silent)
        record.put(191, 3, error)
        record.put(194, 2, entry["ack_stream_offset"])
        return record

    def text(self):
        lines = ["// generated by model/fmr_model.py --generate from the directed case '%s'; do not edit" % self.name]
        for record in self.records:
            lines.append("%064x" % record.value)
        lines.append("%064x" % KIND_END)
        return "\n".join(lines) + "\n"


# TABLE SETUPS
def page_address(page, offset=0):
    return (page << 12) | offset


# Three replicas on three different streams
def setup_spread(case):
    ranges = [
        (0x00100, word0_value(0x00100, 0, 3, 3), word1_value(0x1111, 0, 0x00010)),
        (0x00200, word0_value(0x00200, 1, 2, 3), word1_value(0x2222, 8, 0x20000)),
        (0x00300, word0_value(0x00300, 0, 2, 2), word1_value(0x3333, 12, 0x3fff00)),
    ]
    for index, (page, word0, word1) in enumerate(ranges):
        case.write_table(1, index, word0)
        case.write_table(2, index, word1)
        case.write_table(0, index, page | (1 << 36))
    for entry in range(16):
        first = (entry * 5) % 16
        nodes = [4 * first + (entry % 4), 4 * ((first + 3) % 16) + ((entry + 1) % 4),
                 4 * ((first + 7) % 16) + ((entry + 2) % 4)]
        case.write_table(3, entry, group_value(nodes))


# Mixed replica counts, a hole, unhealthy nodes, shared streams and wrap-around
def setup_random(case):
    ranges = [
        (0x00100, word0_value(0x00100, 0, 3, 3), word1_value(0x1111, 0, 0x00010)),
        (0x00200, word0_value(0x00200, 1, 2, 2), word1_value(0x2222, 8, 0x20000)),
        (0x00300, word0_value(0x00300, 0, 0, 0), word1_value(0x0000, 0, 0)),
        (0x00400, word0_value(0x00400, 2, 1, 1), word1_value(0x3333, 16, 0x3ffff0)),
        (0x01000, word0_value(0x01000, 0, 4, 3), word1_value(0x4444, 250, 0x12345)),
        (0x80000000, word0_value(0x80000000, 3, 2, 2), word1_value(0xabcd, 20, 0x00001)),
    ]
    for index, (page, word0, word1) in enumerate(ranges):
        case.write_table(1, index, word0)
        case.write_table(2, index, word1)
        case.write_table(0, index, page | (1 << 36))
    groups = {
        0: [1, 6, 11], 1: [2, 7, 12], 2: [3, 8, 13], 3: [4, 9, 14],
        4: [5, 10, 15], 5: [17, 21, 25], 6: [18, 22, 26], 7: [19, 23, 27],
        8: [20, 24], 9: [28, 33], 10: [29, 29], 11: [30, 35],
        16: [40], 17: [41],
        20: [44, 45], 21: [46, 50], 22: [47, 51], 23: [48, 52],
        250: [53, 54, 55], 251: [56, 57, 58], 252: [59, 60, 61], 253: [62, 63, 0],
        254: [1, 5, 9], 255: [2, 3, 4],
    }
    for entry in range(10):
        groups[entry] = groups.get(entry, [0, 0, 0])
    for entry, nodes in sorted(groups.items()):
        case.write_table(3, entry, group_value(nodes))
    for node in (9, 13, 41, 55, 56, 57):
        case.write_table(4, node, 0)


# CASES
def case_errors():
    model = FmrModel()
    case = CaseWriter("errors", model)
    case.write_table(1, 0, word0_value(0x00100, 0, 1, 2))
    case.write_table(2, 0, word1_value(0x0a0a, 0, 0x00100))
    case.write_table(1, 1, word0_value(0x00200, 0, 0, 0))
    case.write_table(2, 1, word1_value(0x0000, 0, 0))
    case.write_table(1, 2, word0_value(0x00300, 0, 0, 1))
    case.write_table(2, 2, word1_value(0x0c0c, 2, 0x00300))
    case.write_table(0, 0, 0x00100 | (1 << 36))
    case.write_table(0, 1, 0x00200 | (1 << 36))
    case.write_table(0, 2, 0x00300 | (1 << 36))
    case.write_table(3, 0, group_value([4, 9]))
    case.write_table(3, 1, group_value([5, 10]))
    case.write_table(3, 2, group_value([22]))
    case.write_table(4, 22, 0)
    case.begin_phase(ack_delay=10)
    good = page_address(0x00100, 0x100)
    case.request(0, READ, page_address(0x000ff, 0x10))
    case.request(1, WRITE, page_address(0x00000, 0x10))
    case.request(0, READ, page_address(0x00200, 0x20))
    case.request(1, WRITE, page_address(0x002ff, 0x20))
    case.request(0, READ, page_address(0x00100, 0xf00), length=0x101)
    case.request(1, WRITE, page_address(0x00100, 0xf00), length=0x100)
    case.request(0, WRITE, page_address(0x00101, 0xfff), length=2)
    case.request(1, READ, good, length=0)
    case.request(0, WRITE, good | (1 << 48))
    case.request(1, READ, good | (1 << 63))
    case.request(0, 4, good)
    case.request(1, 15, good | (1 << 63), length=0)
    case.request(0, 7, page_address(0x000ff))
    case.request(1, CONFIG_WRITE, config_address(4, 1), length=1)
    case.request(1, CONFIG_READ, config_address(5, 0), length=1)
    case.request(0, READ, page_address(0x00300, 0x40))
    case.request(1, WRITE, page_address(0x00300, 0x80))
    case.request(0, READ, page_address(0x00000, 0x40), length=0)
    case.request(1, READ, page_address(0x00101, 0x80), acks=[ACK_ERROR])
    case.request(0, WRITE, page_address(0x00100, 0x80), acks=[ACK_OK, ACK_ERROR])
    case.request(1, READ, page_address(0xfffffffff, 0x80))
    case.request(0, READ, good, length=4096 - 0x100)
    case.end_phase()
    return case


def case_config():
    model = FmrModel()
    case = CaseWriter("config", model)
    setup_spread(case)
    for index in range(3):
        case.read_table(0, index)
        case.read_table(1, index)
        case.read_table(2, index)
    for entry in (0, 5, 15):
        case.read_table(3, entry)
    # Requests that meet configuration packets at the port see the new tables:
    # group 2 moves to other nodes and back, and node 63 turns unhealthy.
    original_group = case.model.node_group[2]
    case.config(CONFIG_WRITE, config_address(3, 2), group_value([60, 61, 62]),
                escorts=[(1, WRITE, page_address(0x00102, 0x40)), (0, WRITE, page_address(0x0010a, 0x80)),
                         (1, WRITE, page_address(0x00112, 0xc0))])
    case.config(CONFIG_WRITE, config_address(3, 2), original_group,
                escorts=[(1, READ, page_address(0x00102, 0x100)), (0, READ, page_address(0x00103, 0x140)),
                         (1, READ, page_address(0x00104, 0x180))])
    case.config(CONFIG_WRITE, config_address(4, 63), 0,
                escorts=[(1, READ, page_address(0x00103, 0x1c0)), (0, WRITE, page_address(0x00103, 0x200))])
    case.config(CONFIG_READ, config_address(4, 63),
                escorts=[(1, READ, page_address(0x00103, 0x240))])
    case.write_table(4, 63, 1)
    case.write_table(3, 200, group_value([63, 62, 61]) | (0x3fff << 18))
    case.read_table(3, 200)
    case.write_table(0, 5, (0xfffffffff) | (3 << 36) | (0xabc << 40))
    case.read_table(0, 5)
    case.write_table(0, 5, 0)
    case.read_table(0, 5)
    case.write_table(1, 31, (1 << 64) - 1)
    case.read_table(1, 31)
    case.write_table(2, 31, 0x2aaaaaaaaaaa | (0x5555 << 48))
    case.read_table(2, 31)
    case.read_table(0, model.range_entries)
    case.write_table(0, model.range_entries, 0x00500 | (1 << 36))
    case.read_table(0, model.range_entries)
    case.write_table(1, 32, 7)
    case.read_table(1, 32)
    case.read_table(1, 0x20)
    case.read_table(3, 256)
    case.write_table(4, 7, 0)
    case.write_table(4, 8, 0xfffffffffffffffe)
    case.read_table(4, 7)
    case.read_table(4, 8)
    case.read_table(4, 9)
    case.read_table(4, 64)
    case.write_table(4, 8, 1)
    case.read_table(4, 8)
    case.read_table(5, 0)
    case.write_table(5, 0, 0xffff0000000001f4)
    case.read_table(5, 0)
    case.read_table(5, 1)
    for node in (0, 7, 33, 63, 64):
        case.read_table(6, node)
    case.write_table(6, 3, 0x1ff)
    case.read_table(6, 3)
    case.write_table(7, 0, 0x1234)
    case.read_table(7, 0)
    case.read_table(15, 0xfff)
    case.write_table(4, 7, 1)
    case.write_table(5, 0, DEFAULT_EPOCH)
    case.read_table(5, 0)
    return case


def case_timeout():
    model = FmrModel()
    case = CaseWriter("timeout", model)
    case.write_table(5, 0, 128)
    ranges = [
        (0x00100, word0_value(0x00100, 0, 0, 3), word1_value(0x0101, 0, 0x00001)),
        (0x00110, word0_value(0x00110, 0, 0, 1), word1_value(0x0202, 1, 0x00002)),
        (0x00120, word0_value(0x00120, 0, 0, 1), word1_value(0x0303, 2, 0x00003)),
        (0x00130, word0_value(0x00130, 0, 0, 3), word1_value(0x0404, 3, 0x00004)),
        (0x00140, word0_value(0x00140, 0, 0, 1), word1_value(0x0505, 4, 0x00005)),
        (0x00150, word0_value(0x00150, 0, 0, 2), word1_value(0x0606, 5, 0x00006)),
        (0x00160, word0_value(0x00160, 0, 0, 3), word1_value(0x0707, 6, 0x00007)),
        (0x00170, word0_value(0x00170, 0, 2, 2), word1_value(0x0808, 8, 0x00008)),
    ]
    for index, (page, word0, word1) in enumerate(ranges):
        case.write_table(1, index, word0)
        case.write_table(2, index, word1)
        case.write_table(0, index, page | (1 << 36))
    groups = {0: [1, 6, 11], 1: [1], 2: [6], 3: [12, 17, 22], 4: [27], 5: [30, 31], 6: [36, 37, 38],
              8: [40, 41], 9: [42, 43], 10: [44, 45], 11: [46, 47]}
    for entry, nodes in groups.items():
        case.write_table(3, entry, group_value(nodes))
    case.write_table(4, 17, 0)
    case.write_table(4, 31, 0)
    case.write_table(4, 30, 0)

    # Loaded first replicas make the read start on replica 2, so its
    # reissues wrap to replicas 0 and 1 before the timeout status.
    case.begin_phase(ack_delay=30)
    case.request(0, READ, page_address(0x00110, 0x10), acks=[ACK_OK])
    case.request(1, READ, page_address(0x00120, 0x10), acks=[ACK_OK])
    case.request(0, READ, page_address(0x00100, 0x20), acks=[ACK_SILENT, ACK_SILENT, ACK_SILENT])
    case.end_phase()

    # Unhealthy middle replica, single replica, no healthy replica, write timeout
    case.begin_phase(ack_delay=30)
    case.request(0, READ, page_address(0x00130, 0x10), acks=[ACK_SILENT, ACK_OK])
    case.request(1, READ, page_address(0x00140, 0x10), acks=[ACK_SILENT])
    case.request(0, READ, page_address(0x00150, 0x10))
    case.request(1, WRITE, page_address(0x00160, 0x10), acks=[ACK_OK, ACK_SILENT, ACK_OK])
    case.request(0, READ, page_address(0x00160, 0x40), acks=[ACK_SILENT, ACK_ERROR])
    case.request(1, READ, page_address(0x00100, 0x40), acks=[ACK_SILENT, ACK_SILENT, ACK_OK],
                 ack_stream_offset=2)
    case.request(0, WRITE, page_address(0x00150, 0x40), acks=[ACK_SILENT, ACK_SILENT])
    case.end_phase()

    # One and two healthy replicas on each lane: a single replica times out
    # without a reissue, two replicas wrap back to neither.
    case.begin_phase(ack_delay=30)
    for lane in (0, 1):
        case.request(lane, READ, page_address(0x00110, 0x80 + 0x10 * lane), acks=[ACK_SILENT])
        case.request(lane, READ, page_address(0x00170 + lane, 0x10), acks=[ACK_SILENT, ACK_SILENT])
        case.request(lane, READ, page_address(0x00172 + lane, 0x10), acks=[ACK_SILENT, ACK_OK])
        case.request(lane, WRITE, page_address(0x00110, 0x100 + 0x10 * lane), acks=[ACK_SILENT])
    case.end_phase()
    return case


def case_ordering():
    model = FmrModel()
    case = CaseWriter("ordering", model)
    setup_spread(case)
    case.write_table(1, 3, word0_value(0x00400, 0, 2, 3))
    case.write_table(2, 3, word1_value(0x5555, 32, 0x40000))
    case.write_table(0, 3, 0x00400 | (1 << 36))
    same_stream_groups = [[0, 4, 8], [1, 5, 2], [3, 7, 11], [12, 13, 16]]
    for offset, nodes in enumerate(same_stream_groups):
        case.write_table(3, 32 + offset, group_value(nodes))

    # Same-address writes from both lanes in one cycle, with stream 0 held
    # so its queue fills while the other streams drain.
    for stall_mask in (0x1, 0x6, 0xf):
        case.begin_phase(ack_delay=10, stall_mask=stall_mask, stall_cycles=60, barrier=False)
        for step in range(24):
            page = 0x00100 + (step % 8)
            address = page_address(page, 0x40 * (step % 16))
            case.request(0, WRITE, address, pair=True)
            case.request(1, WRITE, address)
            other = page_address(0x00400 + (step % 4), 0x80)
            case.request(0, WRITE, other, pair=True)
            case.request(1, WRITE, other)
        case.end_phase()

    # Reads picked in one cycle on both lanes, both seeing lane 0's pick
    case.begin_phase(ack_delay=30)
    for step in range(12):
        address = page_address(0x00100 + (step % 3), 0x10 * step)
        case.request(0, READ, address, pair=True)
        case.request(1, READ, address)
    case.end_phase()
    return case


def case_latency():
    model = FmrModel()
    case = CaseWriter("latency", model)
    setup_spread(case)
    for lane in (0, 1):
        case.begin_phase(ack_delay=10, latency=True)
        case.request(lane, READ, page_address(0x00100, 0x80))
        case.end_phase()
        case.begin_phase(ack_delay=10, latency=True)
        case.request(lane, WRITE, page_address(0x00203, 0x80))
        case.end_phase()
    return case


def case_setup(name, setup):
    model = FmrModel()
    case = CaseWriter(name, model)
    setup(case)
    return case


def all_cases():
    return {
        "errors": case_errors(),
        "config": case_config(),
        "timeout": case_timeout(),
        "ordering": case_ordering(),
        "latency": case_latency(),
        "spread": case_setup("spread", setup_spread),
        "random": case_setup("random", setup_random),
    }


def wrong_errors_case():
    # One expected status is wrong on purpose: the testbench must fail on it.
    case = case_errors()
    for record in case.records:
        if field(record.value, 0, 4) == KIND_REQUEST and field(record.value, 100, 4) == RANGE_MISS:
            record.value ^= (RANGE_MISS ^ OK) << 100
            break
    text = case.text().split("\n", 1)[1]
    return ("// generated by model/fmr_model.py --generate: the directed case 'errors' with one expected status"
            " changed from 1 to 0, which the testbench must reject\n" + text)


def generate(directory):
    os.makedirs(directory, exist_ok=True)
    for name, case in all_cases().items():
        with open(os.path.join(directory, name + ".hex"), "w") as handle:
            handle.write(case.text())
    with open(os.path.join(directory, "errors_wrong.hex"), "w") as handle:
        handle.write(wrong_errors_case())


# SELF-TEST
def self_test_results():
    results = {}
    model = FmrModel()
    model.config_write(config_address(1, 0), word0_value(0x00100, 1, 2, 3))
    model.config_write(config_address(2, 0), word1_value(0xbeef, 254, 0x00020))
    model.config_write(config_address(1, 1), word0_value(0x00400, 0, 0, 0))
    model.config_write(config_address(0, 0), 0x00100 | (1 << 36))
    model.config_write(config_address(0, 1), 0x00400 | (1 << 36))
    model.config_write(config_address(3, 254), group_value([5, 6, 7]))
    model.config_write(config_address(3, 255), group_value([8, 9, 10]))
    model.config_write(config_address(3, 0), group_value([12, 13, 14]))
    model.config_write(config_address(3, 1), group_value([16, 17, 18]))
    results["miss_below_first"] = model.match_range(0x000ff)
    results["match_first"] = model.match_range(0x00100)
    results["match_top"] = model.match_range(0xfffffffff)
    placement = model.place(page_address(0x00106, 0x234))
    results["nodes_page_106"] = placement.nodes
    results["region_offset_page_106"] = placement.region_offset
    results["key_page_106"] = placement.key
    results["nodes_page_102"] = model.place(page_address(0x00102)).nodes
    results["hole_is_miss"] = model.place(page_address(0x00400)) is None
    results["check_crossing"] = model.check(0, READ, page_address(0x100, 0xf00), 0x101)
    results["check_page_end"] = model.check(0, READ, page_address(0x100, 0xf00), 0x100)
    results["check_length_zero"] = model.check(0, WRITE, 0, 0)
    results["check_high_bits"] = model.check(1, READ, 1 << 50, 8)
    results["check_opcode_first"] = model.check(1, 9, 1 << 50, 0)
    results["check_config_lane1"] = model.check(1, CONFIG_READ, 0, 8)
    model.config_write(config_address(0, 5), (1 << 64) - 1)
    results["config_read_masked"] = model.config_read(config_address(0, 5))
    results["config_read_beyond"] = model.config_read(config_address(0, model.range_entries))

    steering = FmrModel()
    steering.node_group = list(model.node_group)
    steering.word0 = list(model.word0)
    steering.word1 = list(model.word1)
    steering.boundary = list(model.boundary)
    steering.valid = list(model.valid)
    address = page_address(0x00104)
    picks = []
    for lane in (0, 1, 0, 1, 0):
        picks.append(steering.issue(lane, READ, address, 8, 0).first_pick)
    results["picks_same_group"] = picks
    results["counts_after_picks"] = [steering.count[node] for node in (12, 13, 14)]
    steering.health[13] = False
    read = steering.issue(0, READ, address, 8, 1)
    results["pick_with_unhealthy"] = read.first_pick
    reissue = steering.expire(read)
    results["reissue_skips_unhealthy"] = reissue.replica
    results["reissue_attempt"] = reissue.attempt
    results["second_expiry_status"] = (steering.expire(read), read.status)
    write = steering.issue(1, WRITE, address, 8, 2)
    results["write_copies"] = [copy.node for copy in write.copies]
    results["ack_old_attempt_dropped"] = steering.ack(write, 0, 1, 0)
    results["ack_match"] = steering.ack(write, 0, 0, 0)
    results["ack_duplicate_dropped"] = steering.ack(write, 0, 0, 0)
    steering.ack(write, 1, 0, 3)
    results["write_status_remote"] = (steering.ack(write, 2, 0, 0), write.status)
    steering.health = [False] * NODES
    results["no_healthy_status"] = steering.issue(0, READ, address, 8, 3).status

    ordering = FmrModel()
    ordering.boundary = list(model.boundary)
    ordering.valid = list(model.valid)
    ordering.word0 = list(model.word0)
    ordering.word1 = list(model.word1)
    ordering.node_group = list(model.node_group)
    ordering.node_group[0] = group_value([12, 16, 13])
    ordering.issue(0, WRITE, address, 8, 4)
    ordering.issue(1, WRITE, address, 8, 5)
    results["stream0_order"] = [(copy.request.lane, copy.replica) for copy in ordering.stream_order[0]]
    results["stream1_order"] = [(copy.request.lane, copy.replica) for copy in ordering.stream_order[1]]
    return results


def parse_expectations(path):
    expected = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            name, value = line.split("=", 1)
            expected[name.strip()] = eval(value.strip(), {"__builtins__": {}}, {"True": True, "False": False,
                                                                               "None": None})
    return expected


def self_test(path):
    expected = parse_expectations(path)
    results = self_test_results()
    passed = 0
    failures = 0
    for name in sorted(set(expected) | set(results)):
        if name in results and name in expected and results[name] == expected[name]:
            passed += 1
        else:
            print("self-test mismatch %s: model %r, expected %r" % (name, results.get(name), expected.get(name)))
            failures += 1

    # Building every directed case runs the model's own assertions.
    for name, case in all_cases().items():
        if len(case.records) == 0:
            print("self-test: case %s is empty" % name)
            failures += 1
    print("%d passed, %d failed" % (passed, failures))
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--expect", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests",
                                                         "cases", "model_self_test.txt"))
    parser.add_argument("--generate", metavar="DIRECTORY")
    arguments = parser.parse_args()
    if arguments.generate:
        generate(arguments.generate)
    if arguments.self_test:
        return 0 if self_test(arguments.expect) else 1
    if not arguments.generate:
        parser.print_usage()
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
