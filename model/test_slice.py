# Cycle model self-tests

import unittest

from dbf_model import (
    Slice, Vector, PartialSum, Request, Response, Outcome, IDLE, UnwrittenWeight,
    pack_samples, pack_weight_word, pack_lanes, unpack_lanes, weight_address,
    sram_address, beam_output, round_field,
    ELEMENTS, BEAMS, ID_VALUE, ADDR_ID, ADDR_CTRL, ADDR_COMMAND, ADDR_STATUS,
    ADDR_ACCEPTED, ADDR_DROPPED, ADDR_FRAMES, CTRL_FIRST, CTRL_LAST,
    COMMAND_SWAP, STATUS_BANK, STATUS_PENDING, STATUS_RUN, STATUS_OVERRUN,
    STATUS_ALIGN_ERROR,
)

ZERO_SAMPLES = [(0, 0)] * ELEMENTS


def scheduled_psi(model, edge):
    """Return the psi that matches the group due at edge, data zero."""
    flight, group = model.due_group(edge)
    if flight is None:
        return IDLE
    return PartialSum(model.valid_mask, model.lanes * group, 0)


def tick(model, vector=None, request=None, psi=None, **resets):
    """Step one edge with psi on schedule unless psi is given."""
    if psi is None:
        psi = scheduled_psi(model, model.edge)
    return model.step(vector=vector, psi=psi, request=request, **resets)


def idle(model, edges):
    for _ in range(edges):
        tick(model)


def read(model, address):
    return tick(model, request=Request(False, address))[1]


def write(model, address, wdata):
    return tick(model, request=Request(True, address, wdata))[1]


def status(model):
    return read(model, ADDR_STATUS).rdata


def fill_bank(model, bank, subband, weight_of):
    """Load a bank directly into the SRAM array, as a test preset."""
    for element in range(ELEMENTS):
        for pair in range(BEAMS // 2):
            word = pack_weight_word(weight_of(element, 2 * pair),
                                    weight_of(element, 2 * pair + 1))
            model.sram[element][sram_address(bank, subband, pair)] = word


def zero_weight(element, beam):
    return (0, 0)


def write_shadow(test, model, subband, weight_of):
    for element in range(ELEMENTS):
        for pair in range(BEAMS // 2):
            word = pack_weight_word(weight_of(element, 2 * pair),
                                    weight_of(element, 2 * pair + 1))
            response = write(model, weight_address(element, subband, pair), word)
            test.assertEqual(response, Response(0, 0))


def start(test, model, subband=0, weight_of=zero_weight, ctrl=0, settle=True):
    """Write the shadow bank and CTRL, arm a swap and send the sync vector.

    Returns the edge that accepted the sync vector. With settle, the model
    is stepped until that vector has left.
    """
    write_shadow(test, model, subband, weight_of)
    test.assertEqual(write(model, ADDR_CTRL, ctrl), Response(0, 0))
    test.assertEqual(write(model, ADDR_COMMAND, COMMAND_SWAP), Response(0, 0))
    edge = model.edge
    tick(model, vector=Vector(pack_samples(ZERO_SAMPLES), subband, True))
    test.assertEqual(model.outcomes[-1].kind, "accepted")
    if settle:
        run_until(model, edge + 13 + model.groups)
    return edge


def expected_psi(model, accept_edge):
    """Return a psi driver for the schedule of the vector accepted at accept_edge."""
    def psi_of(edge):
        group = edge - accept_edge - 7
        if 0 <= group < model.groups:
            return PartialSum(model.valid_mask, model.lanes * group, 0)
        return IDLE
    return psi_of


def run_until(model, edge, psi_of=None, record=None):
    """Step up to and including edge, with psi from psi_of or on schedule."""
    while model.edge <= edge:
        psi = psi_of(model.edge) if psi_of else None
        pso, _ = tick(model, psi=psi)
        if record is not None:
            record[model.edge - 1] = pso


class Registers(unittest.TestCase):

    def test_reset_values(self):
        model = Slice()
        self.assertEqual(read(model, ADDR_ID), Response(0, ID_VALUE))
        for address in (ADDR_CTRL, ADDR_COMMAND, ADDR_STATUS, ADDR_ACCEPTED,
                        ADDR_DROPPED, ADDR_FRAMES):
            self.assertEqual(read(model, address), Response(0, 0), hex(address))
        self.assertEqual(read(model, weight_address(3, 4, 5)), Response(0, None))

    def test_refused_requests(self):
        model = Slice()
        for address in (ADDR_ID, ADDR_ACCEPTED, ADDR_DROPPED, ADDR_FRAMES):
            self.assertEqual(write(model, address, 1), Response(1, 0), hex(address))
        for address in (0x0007, 0x0010, 0x0FFF, 0x1800, 0x2000, 0xFFFF):
            self.assertEqual(read(model, address), Response(1, 0), hex(address))
            self.assertEqual(write(model, address, 1), Response(1, 0), hex(address))
        self.assertEqual(read(model, ADDR_ID), Response(0, ID_VALUE))

    def test_unused_bits(self):
        model = Slice()
        self.assertEqual(write(model, ADDR_CTRL, 0xFFFFFFFF), Response(0, 0))
        self.assertEqual(read(model, ADDR_CTRL).rdata, CTRL_FIRST | CTRL_LAST)
        self.assertEqual(write(model, ADDR_STATUS, 0xFFFFFFFF), Response(0, 0))
        self.assertEqual(status(model), 0)
        self.assertEqual(write(model, ADDR_COMMAND, 0xFFFFFFFE), Response(0, 0))
        self.assertEqual(status(model), 0)

    def test_swap_command(self):
        model = Slice()
        self.assertEqual(write(model, ADDR_COMMAND, COMMAND_SWAP), Response(0, 0))
        self.assertEqual(read(model, ADDR_COMMAND), Response(0, 0))
        self.assertEqual(status(model), STATUS_PENDING)
        self.assertEqual(write(model, ADDR_COMMAND, COMMAND_SWAP), Response(0, 0))
        self.assertEqual(status(model), STATUS_PENDING)

    def test_weight_write_while_pending(self):
        model = Slice()
        address = weight_address(2, 1, 6)
        self.assertEqual(write(model, address, 0x11223344), Response(0, 0))
        write(model, ADDR_COMMAND, COMMAND_SWAP)
        self.assertEqual(write(model, address, 0x55667788), Response(1, 0))
        self.assertEqual(read(model, address), Response(0, 0x11223344))
        self.assertEqual(model.sram[2][sram_address(1, 1, 6)], 0x11223344)
        self.assertIsNone(model.sram[2][sram_address(0, 1, 6)])

    def test_weight_read_follows_shadow_bank(self):
        model = Slice()
        address = weight_address(9, 7, 2)
        model.sram[9][sram_address(0, 7, 2)] = 0xA0A0A0A0
        write(model, address, 0xB1B1B1B1)
        start(self, model, subband=0)
        self.assertEqual(status(model), STATUS_BANK | STATUS_RUN)
        self.assertEqual(read(model, address), Response(0, 0xA0A0A0A0))
        self.assertEqual(write(model, address, 0xC2C2C2C2), Response(0, 0))
        self.assertEqual(model.sram[9][sram_address(0, 7, 2)], 0xC2C2C2C2)
        self.assertEqual(model.sram[9][sram_address(1, 7, 2)], 0xB1B1B1B1)

    def test_unwritten_weight_is_reported(self):
        model = Slice()
        start(self, model, subband=0)
        tick(model, vector=Vector(0, subband=1))
        with self.assertRaises(UnwrittenWeight):
            idle(model, 10)


class Datapath(unittest.TestCase):

    def test_hand_worked_beam(self):
        # Element 5 of beam 7 only: (3 - 2j)(4 + 5j) = 22 + 7j
        def weight_of(element, beam):
            return (4, 5) if (element, beam) == (5, 7) else (0, 0)

        model = Slice()
        start(self, model, subband=2, weight_of=weight_of)
        samples = list(ZERO_SAMPLES)
        samples[5] = (3, -2)
        accept = model.edge + 8
        idle(model, 8)
        tick(model, vector=Vector(pack_samples(samples), 2))

        def psi_of(edge):
            group = edge - accept - 7
            if 0 <= group < 8:
                upstream = [(1000 + group, -group), (100, -50)]
                return PartialSum(0b11, 2 * group, pack_lanes(upstream))
            return IDLE

        record = {}
        run_until(model, accept + 22, psi_of, record)
        pso = record[accept + 13 + 3]
        self.assertEqual(pso.valid, 0b11)
        self.assertEqual(pso.beam, 6)
        self.assertEqual(unpack_lanes(pso.data), [(1003, -3), (122, -43)])

        group_record = [entry for entry in model.trace
                        if entry.vector_edge == accept and entry.group == 3][0]
        self.assertEqual(group_record.tile_sums[1],
                         [(100, -50), (122, -43), (122, -43), (122, -43)])
        self.assertEqual(status(model) & STATUS_ALIGN_ERROR, 0)

    def test_latency_and_beam_order(self):
        model = Slice()
        start(self, model, subband=0, weight_of=lambda element, beam: (beam, 0))
        accept = model.edge + 8
        idle(model, 8)
        tick(model, vector=Vector(pack_samples([(1, 0)] * ELEMENTS), 0))
        record = {}
        run_until(model, accept + 30, None, record)
        for edge in range(accept + 1, accept + 31):
            group = edge - accept - 13
            if 0 <= group < 8:
                lanes = [(16 * 2 * group, 0), (16 * (2 * group + 1), 0)]
                self.assertEqual(record[edge], PartialSum(0b11, 2 * group, pack_lanes(lanes)))
            else:
                self.assertEqual(record[edge], IDLE, edge)

    def test_first_takes_upstream_as_zero(self):
        model = Slice()
        start(self, model, subband=3, weight_of=lambda element, beam: (1, 1), ctrl=CTRL_FIRST)
        accept = model.edge + 8
        idle(model, 8)
        samples = [(element, -element) for element in range(ELEMENTS)]
        tick(model, vector=Vector(pack_samples(samples), 3))

        # Drive garbage with a wrong beam tag, which FIRST must ignore
        garbage = PartialSum(0b10, 9, (1 << 96) - 12345)
        record = {}
        run_until(model, accept + 21, lambda edge: garbage, record)
        expected = beam_output(samples, [(1, 1)] * ELEMENTS)
        for group in range(8):
            self.assertEqual(unpack_lanes(record[accept + 13 + group].data),
                             [expected, expected])
        self.assertEqual(status(model) & STATUS_ALIGN_ERROR, 0)

    def test_last_rounds_every_field(self):
        model = Slice()
        start(self, model, subband=0, ctrl=CTRL_LAST)
        accept = model.edge + 8
        idle(model, 8)
        tick(model, vector=Vector(0, 0))
        ties = [(384, 640), (-384, -640), (0x7FFFFF, -0x800000), (383, 385)]

        def psi_of(edge):
            group = edge - accept - 7
            if 0 <= group < 8:
                lanes = [ties[group % 4], ties[(group + 1) % 4]]
                return PartialSum(0b11, 2 * group, pack_lanes(lanes))
            return IDLE

        record = {}
        run_until(model, accept + 21, psi_of, record)
        expected = {(384, 640): (2, 2), (-384, -640): (-2, -2),
                    (0x7FFFFF, -0x800000): (2047, -2048), (383, 385): (1, 2)}
        for group in range(8):
            lanes = unpack_lanes(record[accept + 13 + group].data)
            self.assertEqual(lanes, [expected[ties[group % 4]],
                                     expected[ties[(group + 1) % 4]]])


class Acceptance(unittest.TestCase):

    def test_ignored_until_first_swap(self):
        model = Slice()
        tick(model, vector=Vector(0, sync=False))
        tick(model, vector=Vector(0, sync=True))
        self.assertEqual([outcome.kind for outcome in model.outcomes], ["ignored", "ignored"])
        self.assertEqual(read(model, ADDR_FRAMES).rdata, 1)
        self.assertEqual(read(model, ADDR_ACCEPTED).rdata, 0)
        self.assertEqual(read(model, ADDR_DROPPED).rdata, 0)

        # A swap pending lets only a sync vector in
        write_shadow(self, model, 0, zero_weight)
        write(model, ADDR_COMMAND, COMMAND_SWAP)
        tick(model, vector=Vector(0, sync=False))
        self.assertEqual(model.outcomes[-1].kind, "ignored")
        tick(model, vector=Vector(0, sync=True))
        self.assertEqual(model.outcomes[-1].kind, "accepted")
        self.assertEqual(read(model, ADDR_FRAMES).rdata, 2 | 2 << 16)
        self.assertEqual(read(model, ADDR_ACCEPTED).rdata, 1)

    def check_spacing(self, lanes, offsets, kinds):
        model = Slice(lanes)
        first = start(self, model)
        idle(model, 40)
        base = model.edge
        for offset in range(max(offsets) + 1):
            vector = Vector(0, sync=False) if offset in offsets else None
            tick(model, vector=vector)
        got = [outcome.kind for outcome in model.outcomes if outcome.edge >= base]
        self.assertEqual(got, kinds)
        self.assertEqual(read(model, ADDR_ACCEPTED).rdata, 1 + kinds.count("accepted"))
        self.assertEqual(read(model, ADDR_DROPPED).rdata, kinds.count("dropped"))
        overrun = STATUS_OVERRUN if "dropped" in kinds else 0
        self.assertEqual(status(model) & STATUS_OVERRUN, overrun)
        return model, first

    def test_spacing_lanes_2(self):
        self.check_spacing(2, [0, 4, 7, 8, 15, 16, 24],
                           ["accepted", "dropped", "dropped", "accepted",
                            "dropped", "accepted", "accepted"])

    def test_spacing_lanes_1(self):
        self.check_spacing(1, [0, 8, 15, 16, 31, 32],
                           ["accepted", "dropped", "dropped", "accepted",
                            "dropped", "accepted"])

    def test_spacing_is_not_restarted_by_a_drop(self):
        self.check_spacing(2, [0, 7, 8], ["accepted", "dropped", "accepted"])

    def test_first_vector_after_swap_is_spaced(self):
        model = Slice()
        start(self, model, settle=False)
        idle(model, 6)
        tick(model, vector=Vector(0))
        self.assertEqual(model.outcomes[-1].kind, "dropped")
        tick(model, vector=Vector(0))
        self.assertEqual(model.outcomes[-1].kind, "accepted")

    def test_lanes_1_output(self):
        model = Slice(lanes=1)
        start(self, model, weight_of=lambda element, beam: (beam + 1, 0))
        accept = model.edge + 16
        idle(model, 16)
        tick(model, vector=Vector(pack_samples([(1, 0)] * ELEMENTS)))
        record = {}
        run_until(model, accept + 40, None, record)
        for group in range(16):
            pso = record[accept + 13 + group]
            self.assertEqual(pso.valid, 0b01)
            self.assertEqual(pso.beam, group)
            self.assertEqual(unpack_lanes(pso.data), [(16 * (group + 1), 0), (0, 0)])
        self.assertEqual(record[accept + 29], IDLE)
        self.assertEqual(status(model) & STATUS_ALIGN_ERROR, 0)

    def test_sync_dropped_while_pending_does_not_swap(self):
        model = Slice()
        start(self, model)
        write_shadow(self, model, 0, zero_weight)
        write(model, ADDR_COMMAND, COMMAND_SWAP)
        idle(model, 8)
        tick(model, vector=Vector(0))
        tick(model, vector=Vector(0, sync=True))
        self.assertEqual(model.outcomes[-1].kind, "dropped")
        self.assertEqual(status(model) & (STATUS_BANK | STATUS_PENDING),
                         STATUS_BANK | STATUS_PENDING)
        self.assertEqual(read(model, ADDR_FRAMES).rdata, 2 | 1 << 16)


class Swap(unittest.TestCase):

    def test_bank_per_vector(self):
        model = Slice()
        fill_bank(model, 0, 4, lambda element, beam: (2, 0))
        write_shadow(self, model, 4, lambda element, beam: (1, 0))
        write(model, ADDR_COMMAND, COMMAND_SWAP)
        ones = pack_samples([(1, 0)] * ELEMENTS)

        # The sync vector makes the swap to bank 1
        swap_edge = model.edge
        tick(model, vector=Vector(ones, 4, sync=True))
        self.assertEqual(status(model), STATUS_BANK | STATUS_RUN)

        # Rewrite bank 0 and arm the swap back
        write_shadow(self, model, 4, lambda element, beam: (3, 0))
        write(model, ADDR_COMMAND, COMMAND_SWAP)
        idle(model, 20)
        plain = model.edge
        tick(model, vector=Vector(ones, 4))
        idle(model, 7)
        swap_back = model.edge
        tick(model, vector=Vector(ones, 4, sync=True))
        self.assertEqual(status(model), STATUS_RUN)

        record = {}
        run_until(model, swap_back + 22, None, record)
        by_edge = {entry.vector_edge: entry for entry in model.trace if entry.group == 0}
        self.assertEqual(by_edge[swap_edge].tile_sums[0][-1], (16, 0))
        self.assertEqual(by_edge[plain].tile_sums[0][-1], (16, 0))
        self.assertEqual(by_edge[swap_back].tile_sums[0][-1], (48, 0))
        self.assertEqual(read(model, ADDR_FRAMES).rdata, 2 | 2 << 16)

    def test_swap_arriving_with_sync_waits(self):
        model = Slice()
        start(self, model)
        idle(model, 8)
        edge = model.edge
        tick(model, vector=Vector(0, sync=True), request=Request(True, ADDR_COMMAND, COMMAND_SWAP))
        self.assertEqual(model.outcomes[-1], Outcome("accepted", edge))
        self.assertEqual(status(model), STATUS_BANK | STATUS_PENDING | STATUS_RUN)
        self.assertEqual(read(model, ADDR_FRAMES).rdata, 2 | 1 << 16)
        idle(model, 8)
        tick(model, vector=Vector(0, sync=True))
        self.assertEqual(status(model), STATUS_RUN)
        self.assertEqual(read(model, ADDR_FRAMES).rdata, 3 | 3 << 16)


class ModeCapture(unittest.TestCase):

    def test_ctrl_change_during_vector(self):
        model = Slice()
        start(self, model, weight_of=lambda element, beam: (1, 0))
        samples = pack_samples([(100, 0)] * ELEMENTS)
        idle(model, 8)

        # Set LAST three edges into a plain vector
        before = model.edge
        tick(model, vector=Vector(samples))
        idle(model, 2)
        write(model, ADDR_CTRL, CTRL_LAST)
        idle(model, 4)

        # Clear LAST at the edge that accepts the next vector
        during = model.edge
        tick(model, vector=Vector(samples), request=Request(True, ADDR_CTRL, 0))
        idle(model, 7)
        after = model.edge
        tick(model, vector=Vector(samples))

        run_until(model, after + 22)
        results = {}
        for entry in model.trace:
            results.setdefault(entry.vector_edge, []).append(entry.pso.data)
        plain = pack_lanes([(1600, 0), (1600, 0)])
        rounded = pack_lanes([(6, 0), (6, 0)])
        self.assertEqual(results[before], [plain] * 8)
        self.assertEqual(results[during], [rounded] * 8)
        self.assertEqual(results[after], [plain] * 8)
        self.assertEqual(status(model) & STATUS_ALIGN_ERROR, 0)


class Alignment(unittest.TestCase):

    def running(self):
        model = Slice()
        start(self, model)
        idle(model, 30)
        return model

    def test_wrong_beam_tag(self):
        model = self.running()
        accept = model.edge
        tick(model, vector=Vector(0))
        right = expected_psi(model, accept)
        run_until(model, accept + 9, right)
        self.assertEqual(status(model) & STATUS_ALIGN_ERROR, 0)
        tick(model, psi=PartialSum(0b11, 2, 0))
        self.assertEqual(status(model) & STATUS_ALIGN_ERROR, STATUS_ALIGN_ERROR)

    def test_wrong_valid(self):
        model = self.running()
        accept = model.edge
        tick(model, vector=Vector(0))
        run_until(model, accept + 6)
        tick(model, psi=PartialSum(0b01, 0, 0))
        self.assertEqual(status(model) & STATUS_ALIGN_ERROR, STATUS_ALIGN_ERROR)

    def test_valid_while_idle(self):
        model = self.running()
        tick(model, psi=PartialSum(0b10, 0, 0))
        self.assertEqual(status(model) & STATUS_ALIGN_ERROR, STATUS_ALIGN_ERROR)

        # Clear it and check that FIRST silences the idle check
        write(model, ADDR_STATUS, STATUS_ALIGN_ERROR)
        self.assertEqual(status(model) & STATUS_ALIGN_ERROR, 0)
        write(model, ADDR_CTRL, CTRL_FIRST)
        tick(model, psi=PartialSum(0b11, 0, 0))
        self.assertEqual(status(model) & STATUS_ALIGN_ERROR, 0)

    def test_clear_at_same_edge_as_new_error(self):
        model = self.running()
        tick(model, psi=PartialSum(0b11, 0, 0))
        tick(model, psi=PartialSum(0b11, 0, 0),
                   request=Request(True, ADDR_STATUS, STATUS_ALIGN_ERROR))
        self.assertEqual(status(model) & STATUS_ALIGN_ERROR, STATUS_ALIGN_ERROR)
        write(model, ADDR_STATUS, STATUS_ALIGN_ERROR)
        self.assertEqual(status(model) & STATUS_ALIGN_ERROR, 0)

    def test_overrun_clear_at_same_edge_as_drop(self):
        model = self.running()
        tick(model, vector=Vector(0))
        tick(model, vector=Vector(0), request=Request(True, ADDR_STATUS, STATUS_OVERRUN))
        self.assertEqual(model.outcomes[-1].kind, "dropped")
        self.assertEqual(status(model) & STATUS_OVERRUN, STATUS_OVERRUN)
        write(model, ADDR_STATUS, STATUS_OVERRUN)
        self.assertEqual(status(model) & STATUS_OVERRUN, 0)


class Resets(unittest.TestCase):

    def busy(self):
        """Return a slice with LAST set, bank 1, counts and both errors."""
        model = Slice()
        start(self, model, weight_of=lambda element, beam: (1, 0), ctrl=CTRL_LAST)
        tick(model, vector=Vector(0))
        tick(model, vector=Vector(0))
        idle(model, 21)
        tick(model, psi=PartialSum(0b11, 5, 0))
        self.assertEqual(read(model, ADDR_ACCEPTED).rdata, 2)
        self.assertEqual(read(model, ADDR_DROPPED).rdata, 1)
        self.assertEqual(read(model, ADDR_FRAMES).rdata, 1 | 1 << 16)
        self.assertEqual(status(model), STATUS_BANK | STATUS_RUN | STATUS_OVERRUN | STATUS_ALIGN_ERROR)
        return model

    def test_core_reset_clears_counters_and_keeps_configuration(self):
        model = self.busy()
        accept = model.edge
        tick(model, vector=Vector(pack_samples([(1, 0)] * ELEMENTS)))
        idle(model, 14)

        # Hold core_rst_n low for 4 edges, from edge low1
        low1 = model.edge
        record = {}
        for index in range(4):
            pso, _ = tick(model, core_rst_n=0)
            record[model.edge - 1] = pso
        self.assertEqual(record[low1].valid, 0b11)
        self.assertEqual(record[low1 + 1].valid, 0b11)
        self.assertEqual(record[low1 + 2], IDLE)
        self.assertEqual(record[low1 + 3], IDLE)

        # The core is in reset until the second edge that samples it high
        high1 = model.edge
        pso, response = tick(model, vector=Vector(0, sync=True), request=Request(False, ADDR_ID))
        self.assertEqual(response, Response(1, 0))
        pso, response = tick(model, vector=Vector(0, sync=True), request=Request(False, ADDR_ID))
        self.assertEqual(response, Response(1, 0))
        self.assertEqual([outcome.kind for outcome in model.outcomes[-2:]], ["reset", "reset"])

        # The third edge high accepts at once, because RUN is kept
        tick(model, vector=Vector(0))
        self.assertEqual(model.outcomes[-1].kind, "accepted")
        self.assertEqual(model.outcomes[-1].edge, high1 + 2)
        self.assertEqual(read(model, ADDR_ACCEPTED).rdata, 1)
        self.assertEqual(read(model, ADDR_DROPPED).rdata, 0)
        self.assertEqual(read(model, ADDR_FRAMES).rdata, 0)
        self.assertEqual(status(model), STATUS_BANK | STATUS_RUN)
        self.assertEqual(read(model, ADDR_CTRL).rdata, CTRL_LAST)

    def test_request_at_third_low_edge_is_refused(self):
        model = self.busy()
        tick(model, core_rst_n=0, request=Request(False, ADDR_ID))
        tick(model, core_rst_n=0)
        _, response = tick(model, core_rst_n=0, request=Request(True, ADDR_CTRL, 0))
        self.assertEqual(response, Response(1, 0))
        tick(model, core_rst_n=0)
        idle(model, 2)
        self.assertEqual(read(model, ADDR_CTRL), Response(0, CTRL_LAST))

    def test_control_reset_keeps_counters(self):
        model = self.busy()
        idle(model, 8)
        accept = model.edge
        tick(model, vector=Vector(pack_samples([(-128, 0)] * ELEMENTS)))
        idle(model, 3)

        # Control reset while the vector is in flight
        for index in range(3):
            _, response = tick(model, ctrl_reset=True, request=Request(False, ADDR_ID))
            self.assertIsNone(response)
        self.assertEqual(read(model, ADDR_ACCEPTED).rdata, 3)
        self.assertEqual(read(model, ADDR_DROPPED).rdata, 1)
        self.assertEqual(read(model, ADDR_FRAMES).rdata, 1 | 1 << 16)
        self.assertEqual(status(model), STATUS_OVERRUN | STATUS_ALIGN_ERROR)
        self.assertEqual(read(model, ADDR_CTRL).rdata, 0)

        # The vector in flight keeps LAST and bank 1
        run_until(model, accept + 21)
        entries = [entry for entry in model.trace if entry.vector_edge == accept]
        self.assertEqual(len(entries), 8)
        rounded = pack_lanes([(round_field(-2048), 0)] * 2)
        self.assertEqual({entry.pso.data for entry in entries}, {rounded})

        # New vectors are ignored until the next swap, syncs still count
        tick(model, vector=Vector(0, sync=True))
        self.assertEqual(model.outcomes[-1].kind, "ignored")
        self.assertEqual(read(model, ADDR_FRAMES).rdata, 2 | 1 << 16)
        self.assertEqual(read(model, ADDR_ACCEPTED).rdata, 3)

    def test_both_resets(self):
        model = self.busy()
        for index in range(5):
            tick(model, core_rst_n=0, ctrl_reset=True)
        idle(model, 2)
        for address in (ADDR_CTRL, ADDR_STATUS, ADDR_ACCEPTED, ADDR_DROPPED, ADDR_FRAMES):
            self.assertEqual(read(model, address), Response(0, 0), hex(address))

    def test_counters_wrap(self):
        model = Slice()
        start(self, model)
        model.accepted = 0xFFFFFFFF
        model.syncs = 0xFFFF
        idle(model, 8)
        tick(model, vector=Vector(0, sync=True))
        self.assertEqual(read(model, ADDR_ACCEPTED).rdata, 0)
        self.assertEqual(read(model, ADDR_FRAMES).rdata, 1 << 16)


if __name__ == "__main__":
    unittest.main()
