import unittest

import support
from pji_model.pointer import AIS, LOP, NORM, Interpreter, classify, encode_pointer


def feed(interpreter, pairs):
    return [interpreter.frame(*pair) for pair in pairs]


class ClassifyTest(unittest.TestCase):
    def test_encodings(self):
        self.assertEqual(encode_pointer(522), (0x62, 0x0A))
        self.assertEqual(classify(*encode_pointer(100, "inc"), accepted=100)[0], "inc")
        self.assertEqual(classify(*encode_pointer(100, "dec"), accepted=100)[0], "dec")
        self.assertEqual(classify(*encode_pointer(300, "ndf"), accepted=100), ("ndf", 300))
        self.assertEqual(classify(0xFF, 0xFF)[0], "ais")
        self.assertEqual(classify(0x63, 0x10)[0], "invalid")

    def test_ndf_single_bit_error(self):
        h1, h2 = encode_pointer(300, "ndf")
        self.assertEqual(classify(h1 ^ 0x80, h2)[0], "ndf")
        self.assertEqual(classify(h1 ^ 0xC0, h2)[0], "invalid")

    def test_justification_with_one_bit_error(self):
        h1, h2 = encode_pointer(100, "inc")
        self.assertEqual(classify(h1, h2 ^ 0x04, accepted=100)[0], "inc")
        h1, h2 = encode_pointer(302, "dec")
        self.assertEqual(classify(h1, h2 ^ 0x08, accepted=302)[0], "dec")

    def test_majority_of_bits(self):
        h1, h2 = encode_pointer(410 ^ 0x281, "inc")
        self.assertEqual(classify(h1, h2, accepted=410)[0], "inc")
        h1, h2 = encode_pointer(500 ^ 0x142, "dec")
        self.assertEqual(classify(h1, h2, accepted=500)[0], "dec")
        self.assertEqual(classify(*encode_pointer(100 ^ 0x3F, "normal"), accepted=100), ("new", 100 ^ 0x3F))

    def test_not_adjustable(self):
        self.assertEqual(classify(*encode_pointer(100, "inc"), accepted=100, adjustable=False), ("new", 100 ^ 0x2AA))


class InterpreterTest(unittest.TestCase):
    def setUp(self):
        self.interpreter = Interpreter()
        feed(self.interpreter, [encode_pointer(200)] * 3)

    def test_acquire(self):
        self.assertEqual((self.interpreter.state, self.interpreter.pointer), (NORM, 200))

    def test_two_equal_not_enough(self):
        interpreter = Interpreter()
        feed(interpreter, [encode_pointer(200)] * 2 + [encode_pointer(201)])
        self.assertEqual(interpreter.state, LOP)

    def test_increment_decrement(self):
        self.assertEqual(self.interpreter.frame(*encode_pointer(200, "inc")), "inc")
        self.assertEqual(self.interpreter.pointer, 201)
        feed(self.interpreter, [encode_pointer(201)] * 3)
        self.assertEqual(self.interpreter.frame(*encode_pointer(201, "dec")), "dec")
        self.assertEqual(self.interpreter.pointer, 200)

    def test_justification_with_one_bit_error(self):
        h1, h2 = encode_pointer(200, "inc")
        self.assertEqual(self.interpreter.frame(h1, h2 ^ 0x04), "inc")
        self.assertEqual(self.interpreter.pointer, 201)
        feed(self.interpreter, [encode_pointer(201)] * 3)
        h1, h2 = encode_pointer(201, "dec")
        self.assertEqual(self.interpreter.frame(h1, h2 ^ 0x08), "dec")
        self.assertEqual(self.interpreter.pointer, 200)

    def test_three_inverted_bits_and_one_other(self):
        self.assertEqual(self.interpreter.frame(*encode_pointer(200 ^ 0x2AA ^ 0x281)), "inc")
        feed(self.interpreter, [encode_pointer(201)] * 3)
        self.assertEqual(self.interpreter.frame(*encode_pointer(201 ^ 0x155 ^ 0x142)), "dec")
        self.assertEqual((self.interpreter.state, self.interpreter.pointer), (NORM, 200))

    def test_new_pointer_that_looks_like_an_increment(self):
        for old, new in ((63, 21), (191, 149), (319, 277), (447, 405), (575, 533), (703, 661)):
            interpreter = Interpreter()
            feed(interpreter, [encode_pointer(old)] * 8)
            events = feed(interpreter, [encode_pointer(new)] * 10)
            self.assertEqual(events, ["inc", None, None, "new"] + [None] * 6, (old, new))
            self.assertEqual((interpreter.state, interpreter.pointer), (NORM, new))

    def test_adjustments_four_frames_apart(self):
        self.assertEqual(self.interpreter.frame(*encode_pointer(200, "inc")), "inc")
        feed(self.interpreter, [encode_pointer(201)] * 2)
        self.assertIsNone(self.interpreter.frame(*encode_pointer(201, "inc")))
        self.assertEqual(self.interpreter.pointer, 201)
        self.assertEqual(self.interpreter.frame(*encode_pointer(201, "inc")), "inc")
        self.assertEqual(self.interpreter.pointer, 202)
        self.assertEqual(self.interpreter.frame(*encode_pointer(40, "ndf")), "ndf")
        feed(self.interpreter, [encode_pointer(40)] * 2)
        self.assertIsNone(self.interpreter.frame(*encode_pointer(40, "dec")))
        self.assertEqual(self.interpreter.frame(*encode_pointer(40, "dec")), "dec")
        self.assertEqual(self.interpreter.pointer, 39)

    def test_new_pointer_needs_three(self):
        events = feed(self.interpreter, [encode_pointer(600)] * 3)
        self.assertEqual(events, [None, None, "new"])
        self.assertEqual(self.interpreter.pointer, 600)

    def test_ndf_jump(self):
        self.assertEqual(self.interpreter.frame(*encode_pointer(40, "ndf")), "ndf")
        self.assertEqual(self.interpreter.pointer, 40)

    def test_loss_of_pointer(self):
        feed(self.interpreter, [(0x63, 0x10)] * 7)
        self.assertEqual(self.interpreter.state, NORM)
        self.interpreter.frame(0x63, 0x10)
        self.assertEqual(self.interpreter.state, LOP)

    def test_ais_and_return_by_ndf(self):
        feed(self.interpreter, [(0xFF, 0xFF)] * 3)
        self.assertEqual(self.interpreter.state, AIS)
        self.interpreter.frame(*encode_pointer(10, "ndf"))
        self.assertEqual((self.interpreter.state, self.interpreter.pointer), (NORM, 10))

    def test_ais_then_lop(self):
        feed(self.interpreter, [(0xFF, 0xFF)] * 3 + [(0x63, 0x10)] * 8)
        self.assertEqual(self.interpreter.state, LOP)


if __name__ == "__main__":
    unittest.main()
