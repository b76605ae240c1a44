import unittest

import support
from pji_model.chip import Chip
from pji_model.engine import DEC, INC, LOOP, NDF, STOP, encode_word
from pji_model.monitor import b3_errors, spe_stream
from pji_model.parity import b1_errors, b2_errors
from pji_model.pointer import NORM
from pji_model.scrambler import descramble
from pji_model.source import J1_BYTE, SourceBuilder


def run(chip, source, count, actions=None):
    received = source.line(count, actions)
    return received, [chip.step(frame) for frame in received]


def carried(received, sent, slots):
    incoming, _ = spe_stream(received, slots)
    outgoing, events = spe_stream(sent, slots)
    return incoming, outgoing, events


class CleanTest(unittest.TestCase):
    def test_sts12_passes_payload(self):
        chip = Chip(12, groups=[1])
        received, sent = run(chip, SourceBuilder(12, groups=[1]), 9)
        for slots in [(0,), (1, 5, 9), (11,)]:
            incoming, outgoing, events = carried(received, sent, slots)
            self.assertGreaterEqual(len(outgoing), 4)
            self.assertTrue(all(spe in incoming for spe in outgoing))
            self.assertEqual(set(b3_errors(outgoing)), {0})
            self.assertIn("ndf", [event for _, _, event in events])
        for previous, current in zip(sent[1:], sent[2:]):
            self.assertEqual(b1_errors(previous, descramble(current)), 0)
            self.assertEqual(sum(b2_errors(descramble(previous), descramble(current))), 0)

    def test_sts48_slots(self):
        chip = Chip(48)
        received, sent = run(chip, SourceBuilder(48), 6)
        incoming, outgoing, _ = carried(received, sent, (47,))
        self.assertTrue(outgoing and all(spe in incoming for spe in outgoing))
        self.assertEqual(chip.counters[(None, "b1_errors")], 0)

    def test_payload_damage_seen(self):
        chip = Chip(12)
        received, sent = run(chip, SourceBuilder(12), 11)
        damaged = descramble(sent[6])
        damaged[6, 50, 3] ^= 0x01
        sent[6] = descramble(damaged)
        incoming, outgoing, _ = carried(received, sent, (3,))
        self.assertFalse(all(spe in incoming for spe in outgoing))
        self.assertIn(1, b3_errors(outgoing))


class InjectionTest(unittest.TestCase):
    def setUp(self):
        self.chip = Chip(12)
        self.source = SourceBuilder(12)
        self.received = []
        self.sent = []
        self.advance(9)

    def advance(self, count, actions=None):
        received, sent = run(self.chip, self.source, count, actions)
        self.received += received
        self.sent += sent

    def carried(self, slots):
        return carried(self.received, self.sent, slots)

    def start(self, words, slots=(2,)):
        self.chip.table[:len(words)] = words
        for slot in slots:
            self.chip.slot_cfg[slot].update(engine=3, seq_en=True)
        self.chip.engines[3].set_run(True, 0)
        self.chip.inject_en = True

    def test_increments_every_fourth_frame(self):
        self.start([encode_word(INC, frames=2), encode_word(LOOP, target=0)], slots=(2, 7))
        path = self.chip.paths[2]
        before = (path.tx_pointer, path.fill)
        self.advance(9)
        other = self.chip.paths[7]
        self.assertEqual(path.tx_pointer, before[0] + 3)
        self.assertIn(path.fill, (before[1] + 2, before[1] + 3))
        self.assertEqual((other.tx_pointer - other.fill) - (path.tx_pointer - path.fill), 61 * 5)
        incoming, outgoing, events = self.carried((2,))
        self.assertEqual([event for _, _, event in events[-9:]].count("inc"), 3)
        self.assertTrue(all(spe in incoming for spe in outgoing))

    def test_one_direction_to_guard(self):
        self.start([encode_word(INC), encode_word(LOOP, target=0)])
        self.advance(80)
        path = self.chip.paths[2]
        self.assertTrue(path.generator.held)
        self.assertLessEqual(path.fill, 36)
        self.assertGreaterEqual(path.fill, 34)

    def test_ndf_command(self):
        self.start([encode_word(NDF, arg=5), encode_word(STOP)])
        path = self.chip.paths[2]
        before = (path.tx_pointer, path.fill)
        self.advance(3)
        self.assertEqual((path.tx_pointer, path.fill), (before[0] + 5, before[1] + 5))
        self.assertEqual(descramble(self.sent[9])[3, 0, 2] >> 4, 0b1001)
        incoming, outgoing, events = self.carried((2,))
        self.assertEqual(events[9][1:], (before[0] + 5, "ndf"))
        padded = [spe for spe in outgoing if spe not in incoming]
        self.assertEqual(len(padded), 1)
        self.assertEqual(len(padded[0]), 783 + 5)
        self.assertEqual(padded[0][-5:], [(0,)] * 5)

    def test_received_justification_followed(self):
        self.advance(5, {self.source.count + 1: {4: "inc"}})
        self.assertEqual(self.chip.counters[(4, "rx_inc")], 1)
        incoming, outgoing, _ = self.carried((4,))
        self.assertTrue(all(spe in incoming for spe in outgoing))

    def test_b3_corruption(self):
        self.chip.b3_mask = 0x11
        self.chip.slot_cfg[6]["b3_corrupt"] = True
        self.advance(5)
        self.chip.slot_cfg[6]["b3_corrupt"] = False
        self.advance(3)
        _, outgoing, _ = self.carried((6,))
        self.assertEqual(b3_errors(outgoing)[-8:], [0, 2, 2, 2, 2, 2, 0, 0])

    def test_b1_b2_masks(self):
        self.chip.b1_mask = 0x80
        self.chip.b2_mask = 0x03
        self.chip.b2_slots = {9}
        self.advance(3)
        self.assertEqual(b1_errors(self.sent[-2], descramble(self.sent[-1])), 1)
        self.assertEqual(b2_errors(descramble(self.sent[-2]), descramble(self.sent[-1]))[9], 2)

    def test_underflow_reacquires(self):
        path = self.chip.paths[5]
        path.store.clear()
        path.discard = True
        self.advance(1)
        self.assertEqual(self.chip.counters[(None, "slips")], 1)
        self.assertTrue(path.slip)
        self.advance(4)
        self.assertFalse(path.reacquire)
        self.assertEqual(path.interpreter.state, NORM)


class DecrementFromZeroTest(unittest.TestCase):
    """Slot 2 and group 1 decrement from pointer 0, so the J1 is the byte in H3 and the pointer becomes 782."""

    def test_received(self):
        chip = Chip(12, groups=[1])
        source = SourceBuilder(12, groups=[1], pointers={1: 0, 2: 0})
        received, sent = run(chip, source, 8)
        more, more_sent = run(chip, source, 5, {source.count: {1: "dec", 2: "dec"}})
        received += more
        sent += more_sent
        for slots in [(2,), (1, 5, 9)]:
            lead = slots[0]
            self.assertEqual(descramble(more[0])[3, 2, lead], J1_BYTE)
            self.assertEqual(chip.counters[(lead, "rx_dec")], 1)
            self.assertEqual(chip.paths[lead].rx_pointer, 782)
            self.assertEqual(chip.counters[(lead, "b3_errors")], 0)
            incoming, outgoing, _ = carried(received, sent, slots)
            self.assertEqual({len(spe) for spe in incoming}, {783})
            self.assertEqual({spe[0][0] for spe in incoming}, {J1_BYTE})
            self.assertTrue(outgoing and all(spe in incoming for spe in outgoing))

    def test_transmitted_with_b3_corruption(self):
        chip = Chip(12, groups=[1])
        source = SourceBuilder(12, groups=[1], pointers={1: 770, 2: 770})
        received, sent = run(chip, source, 9)
        pointer = chip.paths[2].tx_pointer
        self.assertEqual(chip.paths[1].tx_pointer, pointer)
        chip.b3_mask = 0x11
        for slot in (1, 2):
            chip.slot_cfg[slot].update(engine=3, seq_en=True, b3_corrupt=True)
        chip.table[:2] = [encode_word(NDF, frames=3, arg=-pointer), encode_word(DEC, frames=100)]
        chip.engines[3].set_run(True, 0)
        chip.inject_en = True
        more, more_sent = run(chip, source, 9)
        received += more
        sent += more_sent
        for slots in [(2,), (1, 5, 9)]:
            lead = slots[0]
            self.assertEqual(descramble(more_sent[4])[3, 2, lead], J1_BYTE)
            self.assertEqual(chip.paths[lead].tx_pointer, 782)
            _, outgoing, events = carried(received, sent, slots)
            self.assertEqual([event for _, _, event in events[-9:]], ["ndf", None, None, None, "dec", None, None, None, None])
            self.assertEqual({len(spe) for spe in outgoing[-7:]}, {783})
            self.assertEqual(b3_errors(outgoing)[-7:], [2] * 7)


class OverheadTest(unittest.TestCase):
    def test_pass_through_and_m1(self):
        chip = Chip(12)
        source = SourceBuilder(12)
        received, sent = run(chip, source, 3)
        for index in (1, 2):
            previous = descramble(received[index - 1])
            current = descramble(sent[index])
            self.assertEqual(current[8, 1, 2], previous[8, 1, 2])
            self.assertEqual(current[0, 2, 0], previous[0, 2, 0])
            self.assertEqual(current[8, 1, 0], 0)

    def test_replace_precedence(self):
        chip = Chip(48)
        row, t = 8, 48 + 2
        chip.replace[36 * row + t // 4] = 0x00AB0000
        chip.replace[324 + 5 * row + t // 32] = 1 << (t % 32)
        chip.replace[0] = 0x11111111
        chip.replace[324] = 1
        _, sent = run(chip, SourceBuilder(48), 1)
        frame = descramble(sent[0])
        self.assertEqual(frame[8, 1, 2], 0xAB)
        self.assertEqual(frame[0, 0, 0], 0xF6)

    def test_capture_image(self):
        frames = SourceBuilder(48).line(1)
        image = Chip(48).capture(frames[0])
        self.assertEqual(len(image), 324)
        self.assertEqual(image[0], 0xF6F6F6F6)
        self.assertEqual(image[12], 0x28282828)


class GroupingTest(unittest.TestCase):
    def test_group_change_reacquires_unit(self):
        chip = Chip(12)
        source = SourceBuilder(12, groups=[2])
        run(chip, source, 6)
        chip.set_groups([2])
        path = chip.paths[2]
        self.assertEqual(path.slots, (2, 6, 10))
        self.assertTrue(path.reacquire)
        self.assertFalse(chip.paths[0].reacquire)
        received, sent = run(chip, source, 7)
        self.assertFalse(path.reacquire)
        incoming, outgoing, _ = carried(received, sent, (2, 6, 10))
        self.assertTrue(outgoing and all(spe in incoming for spe in outgoing))
        self.assertEqual(set(b3_errors(outgoing)), {0})


if __name__ == "__main__":
    unittest.main()
