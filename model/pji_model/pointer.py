from .parity import popcount

NORM, AIS, LOP = 0, 1, 2
I_BITS = 0x2AA
D_BITS = 0x155
MAX_POINTER = 782
AIS_BYTES = (0xFF, 0xFF)
CONCAT_BYTES = (0x93, 0xFF)


def encode_pointer(pointer, kind="normal"):
    """H1 and H2 for a pointer: normal, inc, dec (old pointer with bits inverted) or ndf."""
    value = pointer
    flag = 0b0110
    if kind == "inc":
        value ^= I_BITS
    elif kind == "dec":
        value ^= D_BITS
    elif kind == "ndf":
        flag = 0b1001
    elif kind != "normal":
        raise ValueError(kind)
    return (flag << 4) | (value >> 8), value & 0xFF


def classify(h1, h2, accepted=None, adjustable=True):
    """Indication of one frame's H1/H2. Increments and decrements need adjustable: the last NDF, increment or
    decrement more than three frames before."""
    if (h1, h2) == AIS_BYTES:
        return "ais", None
    flag = h1 >> 4
    value = ((h1 & 3) << 8) | h2
    if popcount(flag ^ 0b1001) <= 1:
        return ("ndf", value) if value <= MAX_POINTER else ("invalid", None)
    if popcount(flag ^ 0b0110) > 1:
        return "invalid", None
    if accepted is not None:
        diff = value ^ accepted
        inverted_i = popcount(diff & I_BITS)
        inverted_d = popcount(diff & D_BITS)
        if adjustable and inverted_i >= 3 and inverted_d < 3:
            return "inc", None
        if adjustable and inverted_d >= 3 and inverted_i < 3:
            return "dec", None
        if value == accepted:
            return "normal", value
    if value <= MAX_POINTER:
        return "new", value
    return "invalid", None


class Interpreter:
    def __init__(self):
        self.state = LOP
        self.pointer = 0
        self.candidate = None
        self.new_run = 0
        self.bad_run = 0
        self.ais_run = 0
        self.since_adjustment = None

    def frame(self, h1, h2):
        """Take one frame's H1/H2; return the event (inc, dec, ndf, new or None)."""
        if self.since_adjustment is not None:
            self.since_adjustment += 1
        adjustable = self.since_adjustment is None or self.since_adjustment > 3
        kind, value = classify(h1, h2, self.pointer if self.state == NORM else None, adjustable)
        if kind == "normal" and self.state != NORM:
            kind = "new"
        self.ais_run = self.ais_run + 1 if kind == "ais" else 0
        if kind == "new":
            self.new_run = self.new_run + 1 if value == self.candidate else 1
            self.candidate = value
        else:
            self.new_run = 0
            self.candidate = None
        bad = kind == "invalid" or (kind == "ndf" and self.state == NORM)
        self.bad_run = self.bad_run + 1 if bad else 0

        event = None
        if self.state == NORM:
            if kind == "inc":
                self.pointer = (self.pointer + 1) % (MAX_POINTER + 1)
                event = "inc"
            elif kind == "dec":
                self.pointer = (self.pointer - 1) % (MAX_POINTER + 1)
                event = "dec"
            elif kind == "ndf":
                self.pointer = value
                event = "ndf"
        elif self.state == AIS and kind == "ndf":
            self.pointer = value
            self.state = NORM
            event = "ndf"

        if event is not None:
            self.since_adjustment = 0
        if kind == "new" and self.new_run >= 3:
            self.pointer = value
            self.state = NORM
            self.new_run = 0
            event = "new"
        if self.bad_run >= 8 and self.state != LOP:
            self.state = LOP
            self.bad_run = 0
        if self.ais_run >= 3 and self.state != AIS:
            self.state = AIS
        return event
