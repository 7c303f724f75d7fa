# Octans reference model

import math
from collections import deque
from dataclasses import dataclass, field

NUM_BANKS = 8
MAX_VARIABLES = 512
BANK_DEPTH = 256
SCHEDULE_ENTRIES = 16
COMMIT_LAG = 5
EXCESS_LOAD_LIMIT = 2**23 - 2**20 - 1
THRESHOLD_LIMIT = 2**25 - 1

REG_ID = 0x00
REG_COMMAND = 0x01
REG_STATUS = 0x02
REG_CONFIG = 0x03
REG_KNEE = 0x04
REG_SEED = 0x05
REG_IRQ_ENABLE = 0x06
REG_CANDIDATES = 0x08
REG_ACCEPTS = 0x09
REG_RUN_CYCLES = 0x0A
REG_SIGNATURE = 0x0B
REG_POSITION = 0x0C
REG_SCHEDULE = 0x10
REG_STATE_POINTER = 0x20
REG_STATE_DATA = 0x21
REG_CONSTRAINT_POINTER = 0x22
REG_CONSTRAINT_DATA = 0x23

PACKET_MEMBERSHIP = 1
PACKET_CONSTRAINT = 2
PACKET_STATE = 3

# -ln((r + 0.5) / 256) with 12 fraction bits, no entry at u = 1
LOG_TABLE = [round(-math.log((r + 0.5) / 256) * 4096) for r in range(256)]


class ModelError(Exception):
    pass


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def xorshift(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def rotl32(value, amount):
    return ((value << amount) | (value >> (32 - amount))) & 0xFFFFFFFF


def penalty(excess, knee):
    if excess <= 0:
        return 0
    if excess <= knee:
        return excess
    return knee + 4 * (excess - knee)


def threshold(mantissa, exponent, r):
    return min((mantissa * LOG_TABLE[r] << exponent) >> 12, THRESHOLD_LIMIT)


def schedule_word(mantissa, exponent, sweeps):
    return (sweeps & 0x7FF) << 21 | (exponent & 0x1F) << 16 | (mantissa & 0xFFFF)


def constraint_word(excess, weight):
    return (excess & 0xFFFFFF) << 8 | (weight & 0xFF)


def membership_field(index, coefficient):
    return (coefficient & 0xFFF) << 8 | (index & 0xFF)


def record_memories(memberships, cost):
    """Pack one variable into its M0, M1 and M2 words."""
    fields = [membership_field(index, coefficient) for index, coefficient in memberships]
    m0 = fields[0] | fields[1] << 20 | fields[2] << 40
    m1 = fields[3] | fields[4] << 20 | (cost & 0xFFFF) << 40
    m2 = fields[5] | fields[6] << 20 | fields[7] << 40
    return [m0, m1, m2]


def decode_record(m0, m1, m2):
    raw = [m0, m0 >> 20, m0 >> 40, m1, m1 >> 20, m2, m2 >> 20, m2 >> 40]
    memberships = [(value & 0xFF, to_signed(value >> 8, 12)) for value in raw]
    return memberships, to_signed(m1 >> 40, 16)


@dataclass
class Problem:
    n: int
    bank_enable: int
    knee: int
    seed: int
    schedule: list
    memberships: list
    costs: list
    constraints: dict
    state: list
    irq_enable: int = 1

    def check(self):
        """Hold the problem to the host's rules."""
        if not 16 <= self.n <= MAX_VARIABLES:
            raise ModelError(f"n = {self.n} out of range")
        if len(self.schedule) != SCHEDULE_ENTRIES:
            raise ModelError("schedule needs 16 entries")
        for mantissa, exponent, sweeps in self.schedule:
            if not (0 <= mantissa < 2**16 and 0 <= exponent < 32 and 0 <= sweeps < 2**11):
                raise ModelError("schedule entry out of range")
        if not 0 <= self.knee < 2**23:
            raise ModelError("knee out of range")
        members = {}
        for variable in range(self.n):
            if not fits_signed(self.costs[variable], 16):
                raise ModelError(f"cost of {variable} out of range")
            for bank, (index, coefficient) in enumerate(self.memberships[variable]):
                if not (fits_signed(coefficient, 12) and 0 <= index < BANK_DEPTH):
                    raise ModelError(f"membership {variable}/{bank} out of range")
                if coefficient and self.bank_enable >> bank & 1:
                    if (bank, index) not in self.constraints:
                        raise ModelError(f"variable {variable} uses unloaded {bank}/{index}")
                    members.setdefault((bank, index), []).append(variable)
        for key, (excess, weight) in self.constraints.items():
            if abs(excess) > EXCESS_LOAD_LIMIT or not 0 <= weight < 256:
                raise ModelError(f"constraint {key} out of range")
            if len(members.get(key, [])) > MAX_VARIABLES:
                raise ModelError(f"constraint {key} has too many members")

    def used_constraints(self):
        return sorted(self.constraints)

    def loaded_state_words(self):
        return list(range((self.n + 15) // 16))


def load_stream(problem):
    """Return the load-port words as (word, last) pairs."""
    stream = []

    def packet(header, payload):
        stream.append((header, 0))
        for position, word in enumerate(payload):
            stream.append((word, int(position == len(payload) - 1)))

    # memberships and costs, one record per variable
    payload = []
    for variable in range(problem.n):
        for memory in record_memories(problem.memberships[variable], problem.costs[variable]):
            payload += [memory >> shift & 0xFFFF for shift in (0, 16, 32, 48)]
    packet(PACKET_MEMBERSHIP << 12, payload)

    # constraint words, one packet per run of consecutive indexes
    keys = problem.used_constraints()
    start = 0
    while start < len(keys):
        end = start + 1
        while end < len(keys) and keys[end] == (keys[start][0], keys[start][1] + end - start):
            end += 1
        bank, index = keys[start]
        payload = []
        for key in keys[start:end]:
            word = constraint_word(*problem.constraints[key])
            payload += [word & 0xFFFF, word >> 16]
        packet(PACKET_CONSTRAINT << 12 | bank << 8 | index, payload)
        start = end

    # state words of 16 variables
    words = problem.loaded_state_words()
    state = list(problem.state) + [0] * (MAX_VARIABLES - len(problem.state))
    payload = [sum(state[16 * word + bit] << bit for bit in range(16)) for word in words]
    packet(PACKET_STATE << 12 | words[0], payload)
    return stream


def register_writes(problem):
    writes = [
        (REG_CONFIG, problem.bank_enable << 16 | problem.n),
        (REG_KNEE, problem.knee),
        (REG_SEED, problem.seed),
    ]
    for entry, (mantissa, exponent, sweeps) in enumerate(problem.schedule):
        writes.append((REG_SCHEDULE + entry, schedule_word(mantissa, exponent, sweeps)))
    writes.append((REG_IRQ_ENABLE, problem.irq_enable))
    return writes


@dataclass
class Candidate:
    number: int
    variable: int
    entry: int
    sweep: int
    flip_up: bool
    random: int
    threshold: int
    energy_change: int
    accepted: bool
    lanes: dict = field(default_factory=dict)


class Chip:
    """Register-level model of the chip from reset, one problem after another."""

    def __init__(self):
        self.m0 = [0] * MAX_VARIABLES
        self.m1 = [0] * MAX_VARIABLES
        self.m2 = [0] * MAX_VARIABLES
        self.banks = [[None] * BANK_DEPTH for _ in range(NUM_BANKS)]
        self.x = [0] * MAX_VARIABLES
        self.config = 0
        self.knee = 0
        self.seed = 0
        self.irq_enable = 0
        self.schedule = [0] * SCHEDULE_ENTRIES
        self.candidates = 0
        self.accepts = 0
        self.signature = 0
        self.position = 0
        self.packet_error = False
        self.trace = []

    # registers
    def write_register(self, address, data):
        data &= 0xFFFFFFFF
        if address == REG_CONFIG:
            self.config = data & 0x00FF03FF
        elif address == REG_KNEE:
            self.knee = data & 0x7FFFFF
        elif address == REG_SEED:
            self.seed = data
        elif address == REG_IRQ_ENABLE:
            self.irq_enable = data & 0x3
        elif REG_SCHEDULE <= address < REG_SCHEDULE + SCHEDULE_ENTRIES:
            self.schedule[address - REG_SCHEDULE] = data
        else:
            raise ModelError(f"register 0x{address:02x} is not modelled for writes")

    def read_register(self, address):
        values = {
            REG_ID: 0x4F430001,
            REG_CONFIG: self.config,
            REG_KNEE: self.knee,
            REG_SEED: self.seed,
            REG_IRQ_ENABLE: self.irq_enable,
            REG_CANDIDATES: self.candidates,
            REG_ACCEPTS: self.accepts,
            REG_SIGNATURE: self.signature,
            REG_POSITION: self.position,
        }
        if REG_SCHEDULE <= address < REG_SCHEDULE + SCHEDULE_ENTRIES:
            return self.schedule[address - REG_SCHEDULE]
        if address not in values:
            raise ModelError(f"register 0x{address:02x} is not modelled for reads")
        return values[address]

    @property
    def n(self):
        return self.config & 0x3FF

    @property
    def bank_enable(self):
        return self.config >> 16 & 0xFF

    def state_word(self, word):
        return sum(self.x[32 * word + bit] << bit for bit in range(32))

    def constraint_data(self, bank, index):
        word = self.banks[bank][index]
        if word is None:
            raise ModelError(f"constraint {bank}/{index} read before it was loaded")
        return word

    # load port
    def load(self, stream):
        header = None
        buffer = []
        for word, last in stream:
            if header is None:
                kind = word >> 12
                if kind not in (PACKET_MEMBERSHIP, PACKET_CONSTRAINT, PACKET_STATE) or last:
                    self.packet_error = True
                    continue
                header = word
                target = word & {PACKET_MEMBERSHIP: 0x1FF, PACKET_CONSTRAINT: 0x7FF, PACKET_STATE: 0x1F}[kind]
                buffer = []
                continue

            kind = header >> 12
            buffer.append(word)
            if kind == PACKET_MEMBERSHIP and len(buffer) == 12:
                memories = [sum(buffer[4 * m + part] << 16 * part for part in range(4)) for m in range(3)]
                self.m0[target], self.m1[target], self.m2[target] = memories
                target = (target + 1) % MAX_VARIABLES
                buffer = []
            elif kind == PACKET_CONSTRAINT and len(buffer) == 2:
                bank, index = target >> 8, target & 0xFF
                if bank < NUM_BANKS:
                    self.banks[bank][index] = buffer[0] | buffer[1] << 16
                target = (target + 1) & 0x7FF
                buffer = []
            elif kind == PACKET_STATE:
                for bit in range(16):
                    self.x[16 * target + bit] = word >> bit & 1
                target = (target + 1) & 0x1F
                buffer = []

            if last:
                if buffer:
                    self.packet_error = True
                header = None
                buffer = []

    # annealing run
    def positions(self):
        """Yield (entry, sweep, variable) in issue order, then return the end position."""
        for entry in range(SCHEDULE_ENTRIES):
            sweeps = self.schedule[entry] >> 21
            if sweeps == 0:
                return entry, 0, 0
            for sweep in range(sweeps):
                for variable in range(self.n):
                    yield entry, sweep, variable
        return SCHEDULE_ENTRIES, 0, 0

    def lane_change(self, bank, index, coefficient, flip, recent):
        """Return (w * df, excess seen) for one member lane."""
        word = self.constraint_data(bank, index)
        exact = to_signed(word >> 8, 24)
        weight = word & 0xFF
        seen = exact - sum(delta for writes in recent for key, delta in writes if key == (bank, index))
        moved = seen + flip * coefficient
        if not (fits_signed(seen, 24) and fits_signed(moved, 24)):
            raise ModelError(f"excess of {bank}/{index} leaves 24 bits")
        difference = penalty(moved, self.knee) - penalty(seen, self.knee)
        if not fits_signed(difference, 15):
            raise ModelError("penalty difference leaves 15 bits")
        return weight * difference, seen

    def energy_change(self, flip, cost, changes):
        return flip * cost + sum(changes)

    def commit(self, bank, index, delta):
        word = self.constraint_data(bank, index)
        excess = to_signed(word >> 8, 24) + delta
        if not fits_signed(excess, 24):
            raise ModelError(f"committed excess of {bank}/{index} leaves 24 bits")
        self.banks[bank][index] = constraint_word(excess, word & 0xFF)

    def start(self, halt_after=None, keep_trace=False, observer=None):
        """Run from START to DONE, or stop issue after halt_after candidates.

        observer(chip, count) is called after each candidate has committed.
        """
        if not 16 <= self.n <= MAX_VARIABLES:
            raise ModelError("START refused: n out of range")
        self.candidates = 0
        self.accepts = 0
        self.signature = 0
        self.trace = []
        random_state = self.seed or 1
        recent = deque(maxlen=COMMIT_LAG - 1)
        sequence = self.positions()
        number = 0

        while True:
            try:
                entry, sweep, variable = next(sequence)
            except StopIteration as end:
                entry, sweep, variable = end.value
                break
            if halt_after is not None and number == halt_after:
                break

            # issue
            random_state = xorshift(random_state)
            r = random_state >> 24
            flip = 1 if self.x[variable] == 0 else -1
            memberships, cost = decode_record(self.m0[variable], self.m1[variable], self.m2[variable])
            writes = []
            lanes = {}

            # penalty lanes
            for bank, (index, coefficient) in enumerate(memberships):
                if not (self.bank_enable >> bank & 1) or coefficient == 0:
                    continue
                change, seen = self.lane_change(bank, index, coefficient, flip, recent)
                if not fits_signed(change, 22):
                    raise ModelError("lane change leaves 22 bits")
                writes.append(((bank, index), flip * coefficient))
                lanes[bank] = (index, seen, change)
            energy = self.energy_change(flip, cost, [change for _, _, change in lanes.values()])
            if not fits_signed(energy, 26):
                raise ModelError("energy change leaves 26 bits")

            # accept and commit
            word = self.schedule[entry]
            limit = threshold(word & 0xFFFF, word >> 16 & 0x1F, r)
            accepted = energy <= limit
            if accepted:
                for (bank, index), delta in writes:
                    self.commit(bank, index, delta)
                self.x[variable] ^= 1
                self.accepts += 1
                self.signature = rotl32(self.signature, 5) ^ (self.x[variable] << 9 | variable)
            recent.append(writes if accepted else [])
            if keep_trace:
                self.trace.append(Candidate(number, variable, entry, sweep, flip > 0, r, limit,
                                            energy, accepted, lanes))
            number += 1
            if observer:
                self.candidates = number
                observer(self, number)

        self.candidates = number
        self.position = (sweep & 0x7FF) << 20 | (entry & 0xF) << 16 | variable
        return self.trace


def expected_results(chip, problem):
    """Return the expectations (kind, address, data) after a load or a run."""
    results = [(1, address, chip.read_register(address))
               for address in (REG_CANDIDATES, REG_ACCEPTS, REG_SIGNATURE, REG_POSITION)]
    results += [(2, word, chip.state_word(word)) for word in range(16)]
    results += [(3, bank << 8 | index, chip.constraint_data(bank, index))
                for bank, index in problem.used_constraints()]
    return results
