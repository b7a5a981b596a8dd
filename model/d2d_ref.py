#!/usr/bin/env python3
# ============================================================================
# d2d_ref.py : reference model of the Borba-D2D link layer
# ============================================================================

import argparse
import pathlib
import random
import re
import sys
from dataclasses import dataclass, field

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "d2d_pkg.sv"


# ----------------------------------------------------------------------------
# Constants from the RTL package
# ----------------------------------------------------------------------------

def read_package(path):
    """Return the localparams of a SystemVerilog package as integers."""
    values = {}
    pattern = re.compile(r"localparam\s+[^=]*?\b(\w+)\s*=\s*([^;]+);")
    for line in path.read_text().splitlines():
        match = pattern.search(line)
        if not match:
            continue
        name, text = match.group(1), match.group(2).strip().replace("_", "")
        based = re.fullmatch(r"(\d+)?'([dhb])([0-9a-fA-F]+)", text)
        if based:
            values[name] = int(based.group(3), {"d": 10, "h": 16, "b": 2}[based.group(2)])
        elif text.isdigit():
            values[name] = int(text)
    return values


PKG = read_package(PACKAGE)
DESKEW_DEPTH = PKG["DESKEW_DEPTH"]
TYPE_IDLE = PKG["TYPE_IDLE"]
TYPE_INIT = PKG["TYPE_INIT"]
TYPE_WBEAT = PKG["TYPE_WBEAT"]
TYPE_ADDR = PKG["TYPE_ADDR"]
TYPE_RBEAT = PKG["TYPE_RBEAT"]
TYPE_BPAIR = PKG["TYPE_BPAIR"]
TS1_MARK = PKG["TS1_MARK"]
TS1_FILL = PKG["TS1_FILL"]
TS2_MARK = PKG["TS2_MARK"]
TS2_FILL = PKG["TS2_FILL"]

PAYLOAD_TYPES = (TYPE_WBEAT, TYPE_ADDR, TYPE_RBEAT, TYPE_BPAIR)
RESERVED_TYPES = (6, 7)

# Protocol sizes
REPLAY_WINDOW = 64
DUPLICATE_SPAN = 64
PARTITION_DEPTHS = (32, 32, 128)
CHIPLET_CHECK_VALUE = 0x29B1
ZERO_FLIT_CRC = 0x2A45


# ----------------------------------------------------------------------------
# CRC-16
# ----------------------------------------------------------------------------

def crc16_bits(value, width, crc=0xFFFF):
    """CRC-16 (0x1021) over `width` bits of `value`, most significant bit first."""
    for bit in range(width - 1, -1, -1):
        feedback = ((crc >> 15) & 1) ^ ((value >> bit) & 1)
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


CRC_TABLE = [crc16_bits(byte, 8, crc=0) for byte in range(256)]


def crc16_bytes(data, crc=0xFFFF):
    """Table-driven form of crc16_bits for whole bytes."""
    for byte in data:
        crc = ((crc << 8) & 0xFFFF) ^ CRC_TABLE[(crc >> 8) ^ byte]
    return crc


def flit_crc(flit):
    return crc16_bytes((flit & ((1 << 240) - 1)).to_bytes(30, "big"))


# ----------------------------------------------------------------------------
# Flit packing
# ----------------------------------------------------------------------------

def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


@dataclass
class Request:
    addr: int = 0
    id: int = 0
    len: int = 0
    size: int = 4
    burst: int = 1
    lock: int = 0
    cache: int = 0
    prot: int = 0
    qos: int = 0
    region: int = 0

    LAYOUT = (("addr", 0, 48), ("id", 48, 8), ("len", 56, 8), ("size", 64, 3), ("burst", 67, 2),
              ("lock", 69, 1), ("cache", 70, 4), ("prot", 74, 3), ("qos", 77, 4), ("region", 81, 4))

    def pack(self):
        word = 0
        for name, low, width in self.LAYOUT:
            word |= (getattr(self, name) & ((1 << width) - 1)) << low
        return word

    @classmethod
    def unpack(cls, word):
        return cls(**{name: bits(word, low, width) for name, low, width in cls.LAYOUT})


@dataclass
class Flit:
    type: int = TYPE_IDLE
    seq: int = 0
    ack: int = 0
    epoch: int = 0
    credit: tuple = (0, 0, 0)
    answer: int = 0
    payload: int = 0

    def pack(self):
        word = self.type & 7
        word |= (self.seq & 0xFF) << 3
        word |= (self.ack & 0xFF) << 11
        word |= (self.epoch & 1) << 19
        for index, count in enumerate(self.credit):
            word |= (count & 0xFF) << (20 + 8 * index)
        word |= (self.answer & 1) << 44
        word |= (self.payload & ((1 << 192) - 1)) << 48
        return word | (flit_crc(word) << 240)

    @classmethod
    def unpack(cls, word):
        """Return the flit and whether its CRC is good."""
        flit = cls(type=bits(word, 0, 3), seq=bits(word, 3, 8), ack=bits(word, 11, 8),
                   epoch=bits(word, 19, 1),
                   credit=(bits(word, 20, 8), bits(word, 28, 8), bits(word, 36, 8)),
                   answer=bits(word, 44, 1), payload=bits(word, 48, 192))
        return flit, flit_crc(word) == bits(word, 240, 16)


def wbeat_payload(data, strobe, last):
    return data | (strobe << 128) | (last << 144)


def addr_payload(aw=None, ar=None):
    payload = 0
    if aw is not None:
        payload |= 1 | (aw.pack() << 1)
    if ar is not None:
        payload |= (1 << 86) | (ar.pack() << 87)
    return payload


def rbeat_payload(data, rid, resp, last):
    return data | (rid << 128) | (resp << 136) | (last << 138)


def bpair_payload(slots):
    payload = 0
    for index, (bid, resp) in enumerate(slots):
        payload |= (1 | (bid << 1) | (resp << 9)) << (11 * index)
    return payload


def unpack_payload(flit):
    """Return the payload fields of a flit as a dictionary."""
    p = flit.payload
    if flit.type == TYPE_WBEAT:
        return {"data": bits(p, 0, 128), "strobe": bits(p, 128, 16), "last": bits(p, 144, 1)}
    if flit.type == TYPE_ADDR:
        return {"aw": Request.unpack(bits(p, 1, 85)) if bits(p, 0, 1) else None,
                "ar": Request.unpack(bits(p, 87, 85)) if bits(p, 86, 1) else None}
    if flit.type == TYPE_RBEAT:
        return {"data": bits(p, 0, 128), "id": bits(p, 128, 8), "resp": bits(p, 136, 2),
                "last": bits(p, 138, 1)}
    if flit.type == TYPE_BPAIR:
        slots = []
        for index in range(2):
            slot = bits(p, 11 * index, 11)
            if slot & 1:
                slots.append((bits(slot, 1, 8), bits(slot, 9, 2)))
        return {"slots": slots}
    return {}


USED_PAYLOAD_BITS = {TYPE_IDLE: 0, TYPE_INIT: 0, TYPE_WBEAT: 145, TYPE_ADDR: 172,
                     TYPE_RBEAT: 139, TYPE_BPAIR: 22}


# ----------------------------------------------------------------------------
# Link endpoint
# ----------------------------------------------------------------------------

TRAINING, INIT_WAIT, INIT_ANSWER, ACTIVE, IN_RESET = "TRAINING", "INIT_WAIT", "INIT_ANSWER", "ACTIVE", "RESET"

# Symbols on the abstract channel besides flit words
ZEROS = "zeros"
TS1 = "ts1"
TS2 = "ts2"


@dataclass
class Message:
    generation: int
    index: int
    queue: int


@dataclass
class Endpoint:
    """One side of a link, cycle by cycle, above the PHY word level."""
    name: str
    far_depths: tuple
    own_depths: tuple
    replay_timeout: int
    rng: random.Random
    drain_probability: float = 1.0
    state: str = IN_RESET
    reset_since_init: bool = True
    generation: int = 0
    clears: int = 0
    events: dict = field(default_factory=dict)

    def __post_init__(self):
        self.force_idle = False
        self.clear_link()
        self.source = []
        self.source_index = 0
        self.first_index = {self.generation: 0}
        self.delivered = []
        self.reset_marks = []
        self.train_sent = 0
        self.train_received = 0
        self.ts1_run = 0
        self.bad_run = 0
        self.training_seen = False

    # Rule 9b
    def clear_link(self):
        self.next_seq = 0
        self.send_seq = 0
        self.expected = 0
        self.ack = 255
        self.far_ack = 255
        self.epoch = 0
        self.far_epoch = 0
        self.episode = False
        self.freed = [0, 0, 0]
        self.consumed = [0, 0, 0]
        self.far_freed = [0, 0, 0]
        self.queues = [[], [], []]
        self.replay = {}
        self.timer = None

    def count(self, name):
        self.events[name] = self.events.get(name, 0) + 1

    def reset(self):
        self.state = IN_RESET
        self.reset_since_init = True
        self.reset_marks.append(len(self.delivered))
        self.clear_link()
        self.abandon()

    def release(self):
        self.enter_training()

    def abandon(self):
        """Drop what was not yet sent and start a new generation of messages."""
        self.generation += 1
        self.first_index[self.generation] = self.source_index
        self.source = []

    def enter_training(self):
        self.state = TRAINING
        self.train_sent = 0
        self.train_received = 0
        self.training_seen = False

    # Traffic
    def offer(self, count):
        for _ in range(count):
            queue = self.rng.randrange(3)
            self.source.append(Message(self.generation, self.source_index, queue))
            self.source_index += 1

    def unacknowledged(self):
        return (self.next_seq - (self.far_ack + 1)) % 256

    def rewind(self, reason):
        self.send_seq = (self.far_ack + 1) % 256
        self.timer = self.replay_timeout if self.unacknowledged() else None
        self.count(reason)

    # Transmit side
    def transmit(self):
        if self.state == IN_RESET:
            return ZEROS
        if self.state == TRAINING:
            if not self.training_seen:
                return TS1
            self.train_sent += 1
            return TS2

        header = dict(ack=self.ack, epoch=self.epoch, credit=tuple(self.freed))
        if self.state == INIT_WAIT:
            return Flit(type=TYPE_INIT, answer=0, ack=255)
        if self.state == INIT_ANSWER:
            return Flit(type=TYPE_INIT, answer=1, ack=255)

        if self.timer is not None:
            self.timer -= 1
            if self.timer == 0:
                self.rewind("timer_rewind")

        if self.force_idle:
            self.force_idle = False
            return Flit(type=TYPE_IDLE, **header)

        if self.send_seq != self.next_seq:
            message = self.replay.get(self.send_seq)
            if message is None:
                raise ModelError(f"{self.name}: replay of released payload {self.send_seq}")
            flit = Flit(type=TYPE_WBEAT, seq=self.send_seq, payload=message.index, **header)
            flit.message = message
            self.send_seq = (self.send_seq + 1) % 256
            return flit

        if self.source and self.unacknowledged() < REPLAY_WINDOW:
            message = self.source[0]
            queue = message.queue
            if (self.consumed[queue] - self.far_freed[queue]) % 256 < self.far_depths[queue]:
                self.source.pop(0)
                self.consumed[queue] = (self.consumed[queue] + 1) % 256
                self.replay[self.next_seq] = message
                if self.timer is None:
                    self.timer = self.replay_timeout
                flit = Flit(type=TYPE_WBEAT, seq=self.next_seq, payload=message.index, **header)
                flit.message = message
                self.next_seq = (self.next_seq + 1) % 256
                self.send_seq = self.next_seq
                return flit
        return Flit(type=TYPE_IDLE, **header)

    # Receive side
    def drain(self):
        for queue in range(3):
            if self.queues[queue] and self.rng.random() < self.drain_probability:
                self.queues[queue].pop(0)
                self.freed[queue] = (self.freed[queue] + 1) % 256

    def link_loss(self):
        self.count("link_loss")
        self.enter_training()

    def start_episode(self):
        if not self.episode:
            self.episode = True
            self.epoch ^= 1

    def receive(self, symbol, good):
        """Process one received flit or training symbol. `good` is the CRC result."""
        self.drain()
        if self.state == IN_RESET:
            return

        if self.state == TRAINING:
            if symbol in (TS1, TS2):
                self.training_seen = True
                if symbol == TS2:
                    self.train_received += 1
            if self.training_seen and self.train_received >= 8 and self.train_sent >= 16:
                if self.reset_since_init:
                    self.state = INIT_WAIT
                else:
                    self.state = ACTIVE
                    self.rewind("retrain_rewind")
            return

        # Rule 10
        if symbol == TS1:
            self.ts1_run += 1
            if self.ts1_run >= 4:
                self.link_loss()
            return
        self.ts1_run = 0
        if symbol == TS2:
            return
        if not good:
            self.bad_run += 1
            if self.bad_run >= 32:
                self.bad_run = 0
                self.link_loss()
                return
        else:
            self.bad_run = 0

        flit = symbol
        bad = not good or flit.type in RESERVED_TYPES

        # Rule 9a and 9d
        if self.state == INIT_WAIT:
            if not bad and flit.type == TYPE_INIT:
                self.reset_since_init = False
                self.state = ACTIVE if flit.answer else INIT_ANSWER
            return

        if bad:
            self.count("crc_error" if not good else "protocol_error")
            if self.state == ACTIVE:
                self.start_episode()
            return

        # Rule 9c and 9e
        if flit.type == TYPE_INIT:
            if flit.answer:
                if self.state == INIT_ANSWER:
                    self.state = ACTIVE
                return
            if self.state == ACTIVE:
                self.clear_link()
                self.abandon()
                self.clears += 1
                self.state = INIT_ANSWER
            return
        if self.state == INIT_ANSWER:
            self.state = ACTIVE

        # Rule 2, and rule 6 for a replay pointer behind the new acknowledge
        if flit.ack != self.far_ack:
            for _ in range((flit.ack - self.far_ack) % 256):
                self.far_ack = (self.far_ack + 1) % 256
                self.replay.pop(self.far_ack, None)
            self.timer = self.replay_timeout if self.unacknowledged() else None
            if (self.send_seq - (self.far_ack + 1)) % 256 > self.unacknowledged():
                self.send_seq = (self.far_ack + 1) % 256
        self.far_freed = list(flit.credit)
        if flit.epoch != self.far_epoch:
            self.far_epoch = flit.epoch
            self.rewind("nak_rewind")

        if flit.type == TYPE_IDLE:
            return

        # Rule 3
        distance = (flit.seq - self.expected) % 256
        if distance == 0:
            message = flit.message
            self.delivered.append(message)
            self.queues[message.queue].append(message)
            if len(self.queues[message.queue]) > self.own_depths[message.queue]:
                raise ModelError(f"{self.name}: queue {message.queue} written beyond its credits")
            self.expected = (self.expected + 1) % 256
            self.ack = flit.seq
            self.episode = False
        elif distance >= 256 - DUPLICATE_SPAN:
            self.count("duplicate")
        else:
            self.count("ahead")
            self.start_episode()


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Two-ended simulation
# ----------------------------------------------------------------------------

class Channel:
    """A PHY path with a fixed delay and chosen flits corrupted."""

    def __init__(self, delay):
        self.pipe = [(ZEROS, False)] * delay

    def step(self, symbol, corrupt):
        if isinstance(symbol, Flit):
            word = symbol.pack()
            if corrupt:
                word ^= 1 << 100
            received, good = Flit.unpack(word)
            if hasattr(symbol, "message"):
                received.message = symbol.message
            symbol = (received, good)
        elif symbol == ZEROS:
            symbol = (ZEROS, False)
        else:
            symbol = (symbol, True)
        self.pipe.append(symbol)
        return self.pipe.pop(0)


@dataclass
class Scenario:
    name: str
    cycles: int
    error_rate: float = 0.0
    corrupt_at: dict = field(default_factory=dict)
    reset_at: dict = field(default_factory=dict)
    retrain_at: dict = field(default_factory=dict)
    reset_when: object = None
    corrupt_when: object = None
    reset_length: int = 40
    delay: int = 6
    drain_probability: float = 1.0
    replay_timeout: int = 256
    quiet_tail: int = 3000


def check_delivery(sender, receiver):
    """In order and exactly once within a generation, and no old payload after a reset."""
    problems = []
    previous = None
    marks = set(receiver.reset_marks)
    for position, message in enumerate(receiver.delivered):
        if previous is None or message.generation != previous.generation:
            if previous is not None and message.generation < previous.generation:
                problems.append(f"generation {message.generation} after {previous.generation}")
            if message.index != sender.first_index[message.generation]:
                problems.append(f"generation {message.generation} starts at {message.index}")
        elif message.index != previous.index + 1:
            problems.append(f"message {message.index} follows {previous.index}")
        if position in marks and previous is not None and message.generation <= previous.generation:
            problems.append(f"old payload {message.index} accepted after a reset")
        previous = message
    return problems[:3]


def run_scenario(scenario, seed):
    """Simulate two endpoints and check in-order, exactly-once delivery without hangs."""
    rng = random.Random(seed)
    sides = [Endpoint("partition", far_depths=(64, 64, 64), own_depths=PARTITION_DEPTHS,
                      replay_timeout=scenario.replay_timeout, rng=rng,
                      drain_probability=scenario.drain_probability),
             Endpoint("chiplet", far_depths=PARTITION_DEPTHS, own_depths=(64, 64, 64),
                      replay_timeout=scenario.replay_timeout, rng=rng,
                      drain_probability=scenario.drain_probability)]
    channels = [Channel(scenario.delay), Channel(scenario.delay)]
    reset_until = [0, 0]
    for side in sides:
        side.release()

    for cycle in range(scenario.cycles + scenario.quiet_tail):
        chosen = set()
        for index in range(2):
            if cycle in scenario.reset_at.get(index, ()):
                chosen.add(index)
        if scenario.reset_when is not None:
            chosen |= scenario.reset_when(cycle, sides)
        for index, side in enumerate(sides):
            if index in chosen:
                side.reset()
                reset_until[index] = cycle + scenario.reset_length
            if side.state == IN_RESET and cycle >= reset_until[index]:
                side.release()
            if cycle in scenario.retrain_at.get(index, ()) and side.state == ACTIVE:
                side.enter_training()
            if cycle < scenario.cycles and len(side.source) < 8:
                side.offer(8)

        sent = [side.transmit() for side in sides]
        for index in range(2):
            corrupt = (cycle in scenario.corrupt_at.get(index, ())
                       or (cycle < scenario.cycles and rng.random() < scenario.error_rate))
            if scenario.corrupt_when is not None:
                corrupt = corrupt or scenario.corrupt_when(index, sent[index], sides)
            symbol, good = channels[index].step(sent[index], corrupt)
            sides[1 - index].receive(symbol, good)

    problems = []
    for index, side in enumerate(sides):
        if side.state != ACTIVE:
            problems.append(f"{side.name} ends in {side.state}")
        if side.source or side.unacknowledged():
            problems.append(f"{side.name}: {len(side.source)} unsent and "
                            f"{side.unacknowledged()} unacknowledged at the end")
        problems.extend(f"{side.name} to {sides[1 - index].name}: {problem}"
                        for problem in check_delivery(side, sides[1 - index]))
    return problems, sides


class OnceWhen:
    """A condition that fires once, after a given cycle."""

    def __init__(self, after, test, result):
        self.after, self.test, self.result, self.fired = after, test, result, False

    def __call__(self, cycle, sides):
        if self.fired or cycle < self.after or not self.test(sides):
            return set()
        self.fired = True
        return set(self.result)


def window_spans_zero(side):
    return 2 <= side.next_seq <= 10 and side.unacknowledged() > side.next_seq


class LostRequests:
    """Corrupt the first INIT requests of one side, so that the far side replays its
    whole window, sequence number 0 included, to a side waiting for INIT."""

    def __init__(self, index, count):
        self.index, self.left = index, count

    def __call__(self, index, symbol, sides):
        if index == self.index and isinstance(symbol, Flit) and symbol.type == TYPE_INIT and self.left:
            self.left -= 1
            return True
        return False


class FirstPayloadAfterInit:
    """Corrupt the chiplet's first payload after its reset, and its first replay."""

    def __init__(self):
        self.count = 0

    def __call__(self, index, symbol, sides):
        chiplet = sides[1]
        if index != 1 or chiplet.generation < 1:
            return False
        if isinstance(symbol, Flit) and symbol.type != TYPE_INIT and symbol.seq == 0 \
                and hasattr(symbol, "message") and self.count < 2:
            self.count += 1
            return True
        return False


def throughput_after_errors(seed):
    """R1: a CRC error on an IDLE between payloads must not halve the rate."""
    rng = random.Random(seed)
    sides = [Endpoint("partition", (64, 64, 64), PARTITION_DEPTHS, 256, rng),
             Endpoint("chiplet", PARTITION_DEPTHS, (64, 64, 64), 256, rng)]
    channels = [Channel(6), Channel(6)]
    for side in sides:
        side.release()
    idle_error_cycle = None
    window_start = None
    for cycle in range(3000):
        for side in sides:
            if len(side.source) < 8:
                side.offer(8)
        if cycle == 1000:
            sides[1].force_idle = True
            idle_error_cycle = cycle
        sent = [side.transmit() for side in sides]
        if cycle == 1500:
            window_start = len(sides[0].delivered)
        for index in range(2):
            symbol, good = channels[index].step(sent[index], index == 1 and cycle == idle_error_cycle)
            sides[1 - index].receive(symbol, good)
    rate = (len(sides[0].delivered) - window_start) / 1500
    return rate


# ----------------------------------------------------------------------------
# Self-test and vectors
# ----------------------------------------------------------------------------

def selftest():
    failures = []

    # CRC check values
    if crc16_bytes(b"123456789") != CHIPLET_CHECK_VALUE:
        failures.append(f"CRC of '123456789' is {crc16_bytes(b'123456789'):04X}")
    if crc16_bits(0, 240) != ZERO_FLIT_CRC or flit_crc(0) != ZERO_FLIT_CRC:
        failures.append(f"CRC of 240 zero bits is {crc16_bits(0, 240):04X}")
    if Flit.unpack(0)[1]:
        failures.append("an all-zero flit passes the CRC check")

    # Packing round trip
    rng = random.Random(1)
    for flit in random_flits(rng, 60):
        word = flit.pack()
        back, good = Flit.unpack(word)
        if not good or back.pack() != word:
            failures.append(f"packing round trip of type {flit.type} fails")
            break

    # Two-ended runs
    scenarios = [
        Scenario("clean", 4000),
        Scenario("random errors both ways", 6000, error_rate=0.02),
        Scenario("idle and payload errors", 4000, corrupt_at={0: {500, 501}, 1: {700, 1200, 1201}}),
        Scenario("slow drain", 4000, error_rate=0.01, drain_probability=0.3),
        Scenario("chiplet reset", 5000, error_rate=0.005, reset_at={1: {1500}}),
        Scenario("partition reset", 5000, error_rate=0.005, reset_at={0: {1700}}),
        Scenario("both reset", 5000, reset_at={0: {1200}, 1: {1200}}),
        Scenario("reset across wrap", 5000, delay=10,
                 reset_when=OnceWhen(600, lambda sides: window_spans_zero(sides[1]), {0}),
                 corrupt_when=LostRequests(0, 60)),
        Scenario("far reset across wrap", 5000, delay=10,
                 reset_when=OnceWhen(600, lambda sides: window_spans_zero(sides[0]), {1}),
                 corrupt_when=LostRequests(1, 60)),
        Scenario("first payload lost", 4000, reset_at={1: {1000}}, corrupt_when=FirstPayloadAfterInit()),
        Scenario("retrains", 5000, error_rate=0.002, retrain_at={0: {1000, 3000}, 1: {2000}}),
    ]
    for index, scenario in enumerate(scenarios):
        try:
            problems, sides = run_scenario(scenario, seed=index + 7)
        except ModelError as error:
            problems, sides = [str(error)], []
        delivered = " ".join(f"{side.name}={len(side.delivered)}" for side in sides)
        events = sum((side.events.get(name, 0) for side in sides
                      for name in ("nak_rewind", "timer_rewind", "link_loss")), 0)
        print(f"{'ok  ' if not problems else 'FAIL'} {scenario.name:26s} delivered {delivered}, "
              f"{events} rewinds and losses")
        failures.extend(f"{scenario.name}: {problem}" for problem in problems)

    rate = throughput_after_errors(seed=3)
    print(f"{'ok  ' if rate >= 0.999 else 'FAIL'} {'rate after IDLE error':26s} {rate:.4f} flits per cycle")
    if rate < 0.999:
        failures.append(f"rate after an IDLE error is {rate:.4f}")

    for failure in failures:
        print("FAIL", failure)
    print("SELFTEST PASS" if not failures else "SELFTEST FAIL")
    return 0 if not failures else 1


def random_request(rng):
    return Request(addr=rng.getrandbits(48), id=rng.getrandbits(8), len=rng.getrandbits(8),
                   size=rng.getrandbits(3), burst=rng.getrandbits(2), lock=rng.getrandbits(1),
                   cache=rng.getrandbits(4), prot=rng.getrandbits(3), qos=rng.getrandbits(4),
                   region=rng.getrandbits(4))


def random_flits(rng, count):
    flits = []
    for index in range(count):
        kind = (TYPE_IDLE, TYPE_INIT, TYPE_WBEAT, TYPE_ADDR, TYPE_RBEAT, TYPE_BPAIR)[index % 6]
        header = dict(ack=rng.getrandbits(8), epoch=rng.getrandbits(1),
                      credit=(rng.getrandbits(8), rng.getrandbits(8), rng.getrandbits(8)))
        if kind == TYPE_IDLE:
            flit = Flit(type=kind, **header)
        elif kind == TYPE_INIT:
            flit = Flit(type=kind, answer=rng.getrandbits(1), **header)
        elif kind == TYPE_WBEAT:
            flit = Flit(type=kind, seq=rng.getrandbits(8), payload=wbeat_payload(
                rng.getrandbits(128), rng.getrandbits(16), rng.getrandbits(1)), **header)
        elif kind == TYPE_ADDR:
            aw = random_request(rng) if rng.random() < 0.8 else None
            ar = random_request(rng) if rng.random() < 0.8 else None
            flit = Flit(type=kind, seq=rng.getrandbits(8), payload=addr_payload(aw, ar), **header)
        elif kind == TYPE_RBEAT:
            flit = Flit(type=kind, seq=rng.getrandbits(8), payload=rbeat_payload(
                rng.getrandbits(128), rng.getrandbits(8), rng.getrandbits(2), rng.getrandbits(1)),
                **header)
        else:
            slots = [(rng.getrandbits(8), rng.getrandbits(2)) for _ in range(rng.choice((1, 2)))]
            flit = Flit(type=kind, seq=rng.getrandbits(8), payload=bpair_payload(slots), **header)
        flits.append(flit)
    return flits


def write_vectors(path, count, seed):
    rng = random.Random(seed)
    lines = [f"// {path.name}: written by model/d2d_ref.py --vectors (seed {seed}), do not edit",
             "// one flit per line, bits 255:0, CRC in 255:240; types cycle IDLE INIT WBEAT ADDR RBEAT BPAIR"]
    for flit in random_flits(rng, count):
        lines.append(f"{flit.pack():064x}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Borba-D2D link reference model")
    parser.add_argument("--selftest", action="store_true", help="check the CRC and run two-ended simulations")
    parser.add_argument("--vectors", type=pathlib.Path, help="write random flits with their CRC for $readmemh")
    parser.add_argument("--count", type=int, default=96)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.vectors:
        write_vectors(args.vectors, args.count, args.seed)
    if args.selftest:
        return selftest()
    if not args.vectors:
        parser.print_help()
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
