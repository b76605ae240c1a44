from .frame import COLUMNS, PASS_THROUGH, ROW_PAYLOAD, ROWS, Frame, group_slots, space_position
from .parity import b1_of, b2_of
from .pointer import AIS_BYTES, CONCAT_BYTES, MAX_POINTER, encode_pointer
from .scrambler import scramble

TRACE = b"PJI-CHIP MODEL\r\n"
J1_BYTE = 0x4A


class SourcePath:
    def __init__(self, slots, pointer):
        self.slots = slots
        self.width = len(slots)
        self.pointer = pointer
        self.previous_pointer = None
        self.offset = None
        self.spe = 0
        self.bip = 0
        self.previous_bip = 0

    def byte(self, member):
        e = self.offset + member
        if e == 0:
            return J1_BYTE
        if e == ROW_PAYLOAD * self.width:
            return self.previous_bip
        return (self.spe * 37 + e * 11 + self.slots[0] * 5 + (e >> 4)) & 0xFF

    def next_bytes(self, q, space, j1=False):
        pointer = self.pointer if space == 0 else self.previous_pointer
        if j1 or q == pointer:
            if self.offset is not None:
                self.spe += 1
            self.offset = 0
            self.previous_bip, self.bip = self.bip, 0
        if self.offset is None:
            return [0] * self.width
        values = [self.byte(m) for m in range(self.width)]
        for value in values:
            self.bip ^= value
        self.offset += self.width
        return values


class SourceBuilder:
    """Line frames with SPEs placed by pointer, with justifications, NDF and AIS on demand."""

    def __init__(self, n=48, groups=(), pointers=None, seed=0):
        self.n = n
        self.count = 0
        self.seed = seed
        pointers = pointers or {}
        members = set()
        self.paths = {}
        for group in groups:
            slots = group_slots(group, n)
            members.update(slots[1:])
            self.paths[group] = SourcePath(slots, pointers.get(group, 0))
        for slot in range(n):
            if slot not in members and slot not in self.paths:
                self.paths[slot] = SourcePath((slot,), pointers.get(slot, (slot * 61 + seed) % 783))
        self.previous = None
        self.previous_scrambled = None

    def overhead(self, frame):
        frame.fill_framing()
        for index, (name, row, col, slot) in enumerate(PASS_THROUGH):
            if name == "J0":
                value = TRACE[self.count % 16]
            elif name == "M1":
                value = self.count & 0xFF
            else:
                value = (self.count * 7 + index * 13 + self.seed) & 0xFF
            frame[row, col, slot] = value

    def frame(self, actions=None):
        """Next frame before B1, B2 and scrambling."""
        actions = actions or {}
        frame = Frame(self.n)
        self.overhead(frame)
        for lead, path in self.paths.items():
            self.place(frame, path, actions.get(lead))
        self.count += 1
        return frame

    def place(self, frame, path, action):
        kind = action[0] if isinstance(action, tuple) else action
        old = path.pointer
        path.previous_pointer = old
        if kind == "inc":
            path.pointer = (old + 1) % (MAX_POINTER + 1)
            bytes_h = encode_pointer(old, "inc")
        elif kind == "dec":
            path.pointer = (old - 1) % (MAX_POINTER + 1)
            bytes_h = encode_pointer(old, "dec")
        elif kind == "ndf":
            path.pointer = action[1]
            bytes_h = encode_pointer(action[1], "ndf")
        elif kind == "ais":
            bytes_h = AIS_BYTES
        else:
            bytes_h = encode_pointer(old)
        for index, slot in enumerate(path.slots):
            h1, h2 = bytes_h if index == 0 or kind == "ais" else CONCAT_BYTES
            frame[3, 0, slot] = h1
            frame[3, 1, slot] = h2
            frame[3, 2, slot] = 0xFF if kind == "ais" else 0

        for row in range(ROWS):
            if row == 3 and kind == "dec":
                values = path.next_bytes(-1, 0, j1=old == 0)
                for slot, value in zip(path.slots, values):
                    frame[3, 2, slot] = value
            for col in range(3, COLUMNS):
                if kind == "ais":
                    for slot in path.slots:
                        frame[row, col, slot] = 0xFF
                    continue
                if row == 3 and col == 3 and kind == "inc":
                    continue
                space, q = space_position(row, col)
                values = path.next_bytes(q, space)
                for slot, value in zip(path.slots, values):
                    frame[row, col, slot] = value

    def line(self, count, actions=None):
        """count scrambled line frames with B1 and B2 set; actions maps frame number to slot actions."""
        actions = actions or {}
        frames = []
        for _ in range(count):
            frame = self.frame(actions.get(self.count))
            if self.previous is not None:
                for slot in range(self.n):
                    frame[4, 0, slot] = b2_of(self.previous, slot)
            if self.previous_scrambled is not None:
                frame[1, 0, 0] = b1_of(self.previous_scrambled)
            scrambled = scramble(frame)
            self.previous = frame
            self.previous_scrambled = scrambled
            frames.append(scrambled)
        return frames
