# Peridotite-DBF reference model

from dataclasses import dataclass

ELEMENTS = 16
BEAMS = 16
SUBBANDS = 16
TILES = 4
ELEMENTS_PER_TILE = ELEMENTS // TILES
FIELD_BITS = 24
ROUND_SHIFT = 8
OUTPUT_MIN = -2048
OUTPUT_MAX = 2047
PSI_EDGE = 7
PSO_EDGE = 13

# Register map
ID_VALUE = 0x44424601
ADDR_ID = 0x0000
ADDR_CTRL = 0x0001
ADDR_COMMAND = 0x0002
ADDR_STATUS = 0x0003
ADDR_ACCEPTED = 0x0004
ADDR_DROPPED = 0x0005
ADDR_FRAMES = 0x0006
ADDR_WEIGHT = 0x1000
WEIGHT_WORDS = 0x0800

CTRL_FIRST = 1 << 0
CTRL_LAST = 1 << 1
COMMAND_SWAP = 1 << 0
STATUS_BANK = 1 << 0
STATUS_PENDING = 1 << 1
STATUS_RUN = 1 << 2
STATUS_OVERRUN = 1 << 8
STATUS_ALIGN_ERROR = 1 << 9


# Two's complement helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def wrap_field(value):
    return to_signed(value, FIELD_BITS)


# Arithmetic

def complex_product(sample, weight):
    sample_i, sample_q = sample
    weight_i, weight_q = weight
    return (sample_i * weight_i - sample_q * weight_q,
            sample_i * weight_q + sample_q * weight_i)


def element_sum(samples, weights, elements):
    total_i = 0
    total_q = 0
    for element in elements:
        product_i, product_q = complex_product(samples[element], weights[element])
        total_i += product_i
        total_q += product_q
    return total_i, total_q


def cascade(samples, weights, upstream=(0, 0)):
    """Return the partial sum (I, Q) leaving each tile for one beam.

    samples and weights hold one (I, Q) pair per element. Every tile adds
    its four elements to the sum from the tile before it, modulo 2^24.
    """
    partial_i, partial_q = wrap_field(upstream[0]), wrap_field(upstream[1])
    sums = []
    for tile in range(TILES):
        elements = range(tile * ELEMENTS_PER_TILE, (tile + 1) * ELEMENTS_PER_TILE)
        local_i, local_q = element_sum(samples, weights, elements)
        partial_i = wrap_field(partial_i + local_i)
        partial_q = wrap_field(partial_q + local_q)
        sums.append((partial_i, partial_q))
    return sums


def round_field(value):
    """Round a 24-bit field to 12 bits, half to even, and saturate."""
    value = wrap_field(value)
    quotient = value >> ROUND_SHIFT
    remainder = value & ((1 << ROUND_SHIFT) - 1)
    half = 1 << (ROUND_SHIFT - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return min(max(quotient, OUTPUT_MIN), OUTPUT_MAX)


def beam_output(samples, weights, upstream=(0, 0), first=False, last=False):
    if first:
        upstream = (0, 0)
    value_i, value_q = cascade(samples, weights, upstream)[-1]
    if last:
        return round_field(value_i), round_field(value_q)
    return value_i, value_q


# Bus packing

def unpack_samples(data):
    return [(to_signed(data >> (16 * element), 8),
             to_signed(data >> (16 * element + 8), 8))
            for element in range(ELEMENTS)]


def pack_samples(samples):
    data = 0
    for element, (sample_i, sample_q) in enumerate(samples):
        data |= to_unsigned(sample_i, 8) << (16 * element)
        data |= to_unsigned(sample_q, 8) << (16 * element + 8)
    return data


def pack_weight(weight):
    return to_unsigned(weight[0], 8) | to_unsigned(weight[1], 8) << 8


def pack_weight_word(even_beam, odd_beam):
    return pack_weight(even_beam) | pack_weight(odd_beam) << 16


def unpack_weight_word(word):
    return ((to_signed(word, 8), to_signed(word >> 8, 8)),
            (to_signed(word >> 16, 8), to_signed(word >> 24, 8)))


def weight_address(element, subband, pair):
    return ADDR_WEIGHT | element << 7 | subband << 3 | pair


def sram_address(bank, subband, pair):
    return bank << 7 | subband << 3 | pair


def pack_lanes(lanes):
    data = 0
    for lane, (value_i, value_q) in enumerate(lanes):
        data |= to_unsigned(value_i, FIELD_BITS) << (48 * lane)
        data |= to_unsigned(value_q, FIELD_BITS) << (48 * lane + FIELD_BITS)
    return data


def unpack_lanes(data, count=2):
    return [(to_signed(data >> (48 * lane), FIELD_BITS),
             to_signed(data >> (48 * lane + FIELD_BITS), FIELD_BITS))
            for lane in range(count)]


# Cycle-level slice

@dataclass(frozen=True)
class Vector:
    data: int
    subband: int = 0
    sync: bool = False


@dataclass(frozen=True)
class PartialSum:
    valid: int = 0
    beam: int = 0
    data: int = 0


IDLE = PartialSum()


@dataclass(frozen=True)
class Request:
    write: bool
    address: int
    wdata: int = 0


@dataclass(frozen=True)
class Response:
    err: int
    rdata: int


@dataclass
class Flight:
    edge: int
    subband: int
    sync: bool
    bank: int
    first: bool
    last: bool
    samples: list
    words: list


@dataclass
class GroupRecord:
    vector_edge: int
    group: int
    beams: list
    tile_sums: list
    upstream: list
    pso: PartialSum
    load_edge: int


@dataclass
class Outcome:
    kind: str
    edge: int


class UnwrittenWeight(Exception):
    pass


class Slice:
    """Cycle model of dbf_slice in core_clk edges.

    Each call of step() is one edge. Its inputs are the values that the edge
    samples, and it returns the pso register after the edge, which is what
    the next edge samples.
    """

    def __init__(self, lanes=2):
        if lanes not in (1, 2):
            raise ValueError("LANES must be 1 or 2")
        self.lanes = lanes
        self.groups = BEAMS // lanes
        self.valid_mask = (1 << lanes) - 1
        self.sram = [[None] * 256 for _ in range(ELEMENTS)]
        self.edge = 0
        self.reset_samples = [1, 1]
        self.trace = []
        self.outcomes = []
        self.reset_configuration()
        self.reset_core()

    def reset_configuration(self):
        self.first = False
        self.last = False
        self.bank = 0
        self.pending = False
        self.run = False

    def reset_core(self):
        self.flights = []
        self.loads = {}
        self.last_accepted = None
        self.accepted = 0
        self.dropped = 0
        self.syncs = 0
        self.swap_frame = 0
        self.overrun = False
        self.align_error = False
        self.pso = IDLE

    @property
    def in_reset(self):
        return not self.reset_samples[0]

    def step(self, vector=None, psi=IDLE, core_rst_n=1, ctrl_reset=False, request=None):
        """Advance one edge; return (pso, response).

        response is None when no request is given or the control side is in
        reset. A request is applied after the vector and psi of the same
        edge have been handled.
        """
        edge = self.edge
        self.edge += 1

        # Advance the core reset synchronizer
        in_reset = self.in_reset
        self.reset_samples = [self.reset_samples[1], 1 if core_rst_n else 0]

        if ctrl_reset:
            self.reset_configuration()

        if in_reset:
            self.reset_core()
            if vector is not None:
                self.outcomes.append(Outcome("reset", edge))
            if request is None or ctrl_reset:
                return self.pso, None
            return self.pso, Response(1, 0)

        # Check and add the upstream sum
        align_now = self.check_alignment(edge, psi)
        self.sample_psi(edge, psi)

        overrun_now = False
        if vector is not None:
            overrun_now = self.take_vector(edge, vector)

        # Load pso
        self.pso = self.loads.pop(edge, IDLE)
        self.flights = [flight for flight in self.flights
                        if edge < flight.edge + PSI_EDGE + self.groups - 1]

        self.overrun = self.overrun or overrun_now
        self.align_error = self.align_error or align_now

        if request is None or ctrl_reset:
            return self.pso, None
        return self.pso, self.serve(request, overrun_now, align_now)

    def due_group(self, edge):
        for flight in self.flights:
            group = edge - flight.edge - PSI_EDGE
            if 0 <= group < self.groups:
                return flight, group
        return None, None

    def check_alignment(self, edge, psi):
        flight, group = self.due_group(edge)
        if flight is not None and not flight.first:
            return psi.valid != self.valid_mask or psi.beam != self.lanes * group
        return not self.first and psi.valid != 0

    def sample_psi(self, edge, psi):
        flight, group = self.due_group(edge)
        if flight is None:
            return
        upstream = unpack_lanes(psi.data, self.lanes)
        if flight.first:
            upstream = [(0, 0)] * self.lanes
        beams = [self.lanes * group + lane for lane in range(self.lanes)]
        tile_sums = []
        fields = []
        for lane, beam in enumerate(beams):
            weights = self.beam_weights(flight, beam)
            sums = cascade(flight.samples, weights, upstream[lane])
            tile_sums.append(sums)
            value = sums[-1]
            if flight.last:
                value = (round_field(value[0]), round_field(value[1]))
            fields.append(value)
        pso = PartialSum(self.valid_mask, self.lanes * group, pack_lanes(fields))
        load_edge = flight.edge + PSO_EDGE + group
        self.loads[load_edge] = pso
        self.trace.append(GroupRecord(flight.edge, group, beams, tile_sums,
                                      upstream, pso, load_edge))

    def beam_weights(self, flight, beam):
        weights = []
        for element in range(ELEMENTS):
            word = flight.words[element][beam >> 1]
            if word is None:
                raise UnwrittenWeight(
                    f"element {element} subband {flight.subband} beam {beam} "
                    f"bank {flight.bank} was never written")
            weights.append(unpack_weight_word(word)[beam & 1])
        return weights

    def take_vector(self, edge, vector):
        # Rule 2: not running and no swap to make
        if not self.run and not (vector.sync and self.pending):
            if vector.sync:
                self.count_sync()
            self.outcomes.append(Outcome("ignored", edge))
            return False

        # Rule 3: too close to the last accepted vector
        if self.last_accepted is not None and edge - self.last_accepted < self.groups:
            if vector.sync:
                self.count_sync()
            self.dropped = to_unsigned(self.dropped + 1, 32)
            self.outcomes.append(Outcome("dropped", edge))
            return True

        # Rule 4: accept, swapping banks on a sync
        if vector.sync:
            self.count_sync()
            if self.pending:
                self.bank ^= 1
                self.pending = False
                self.run = True
                self.swap_frame = self.syncs
        self.accepted = to_unsigned(self.accepted + 1, 32)
        self.last_accepted = edge
        words = [[self.sram[element][sram_address(self.bank, vector.subband & 0xF, pair)]
                  for pair in range(BEAMS // 2)]
                 for element in range(ELEMENTS)]
        self.flights.append(Flight(edge, vector.subband & 0xF, bool(vector.sync),
                                   self.bank, self.first, self.last,
                                   unpack_samples(vector.data), words))
        self.outcomes.append(Outcome("accepted", edge))
        return False

    def count_sync(self):
        self.syncs = to_unsigned(self.syncs + 1, 16)

    def status(self):
        return (self.bank * STATUS_BANK
                | self.pending * STATUS_PENDING
                | self.run * STATUS_RUN
                | self.overrun * STATUS_OVERRUN
                | self.align_error * STATUS_ALIGN_ERROR)

    def serve(self, request, overrun_now=False, align_now=False):
        address = request.address & 0xFFFF
        wdata = request.wdata & 0xFFFFFFFF
        refused = Response(1, 0)

        # Weights of the shadow bank
        if ADDR_WEIGHT <= address < ADDR_WEIGHT + WEIGHT_WORDS:
            element = (address >> 7) & 0xF
            word = sram_address(self.bank ^ 1, (address >> 3) & 0xF, address & 0x7)
            if not request.write:
                return Response(0, self.sram[element][word])
            if self.pending:
                return refused
            self.sram[element][word] = wdata
            return Response(0, 0)

        if address == ADDR_ID:
            return refused if request.write else Response(0, ID_VALUE)

        if address == ADDR_CTRL:
            if request.write:
                self.first = bool(wdata & CTRL_FIRST)
                self.last = bool(wdata & CTRL_LAST)
                return Response(0, 0)
            return Response(0, self.first * CTRL_FIRST | self.last * CTRL_LAST)

        if address == ADDR_COMMAND:
            if request.write and wdata & COMMAND_SWAP:
                self.pending = True
            return Response(0, 0)

        # A bit set at this edge stays set against a clear at the same edge
        if address == ADDR_STATUS:
            if request.write:
                if wdata & STATUS_OVERRUN and not overrun_now:
                    self.overrun = False
                if wdata & STATUS_ALIGN_ERROR and not align_now:
                    self.align_error = False
                return Response(0, 0)
            return Response(0, self.status())

        counters = {
            ADDR_ACCEPTED: lambda: self.accepted,
            ADDR_DROPPED: lambda: self.dropped,
            ADDR_FRAMES: lambda: self.syncs | self.swap_frame << 16,
        }
        if address in counters:
            return refused if request.write else Response(0, counters[address]())

        return refused

    # Convenience for tests and the case generator

    def idle(self, edges=1):
        for _ in range(edges):
            self.step()

    def access(self, request):
        return self.step(request=request)[1]

    def read(self, address):
        return self.access(Request(False, address))

    def write(self, address, wdata):
        return self.access(Request(True, address, wdata))
