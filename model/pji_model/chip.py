from collections import Counter, deque

from .frame import A1, A2, COLUMNS, PASS_THROUGH, ROWS, Frame, group_slots, image_byte, space_position
from .generator import CAPACITY, FILL_CENTRE, SlotGenerator
from .parity import b1_errors, b1_of, b2_errors, b2_of, popcount
from .pointer import AIS_BYTES, CONCAT_BYTES, MAX_POINTER, NORM, Interpreter, encode_pointer
from .scrambler import descramble, scramble
from .frame import ROW_PAYLOAD

AIS = 0xFF


class SlotPath:
    """Receive, elastic store and transmit of one STS-1 slot or one STS-3c group."""

    def __init__(self, slots, chip):
        self.slots = slots
        self.lead = slots[0]
        self.width = len(slots)
        self.chip = chip
        self.interpreter = Interpreter()
        self.generator = SlotGenerator()
        self.store = deque()
        self.rx_event = None
        self.rx_pointer = None
        self.b3_bip = 0
        self.b3_previous = None
        self.b3_count = None
        self.tx_pointer = 0
        self.action = None
        self.hold = None
        self.skip = None
        self.corrupt_count = None
        self.fill = 0
        self.slip = False
        self.enter_reacquire()

    def count(self, name, amount=1):
        self.chip.counters[(self.lead, name)] += amount

    def enter_reacquire(self):
        self.store.clear()
        self.discard = True
        self.reacquire = True
        self.read_started = False
        self.release_at_h3 = False
        self.ndf_next = False
        self.generator.reset()
        self.b3_offset = 0

    # receive side

    def rx_position(self, frame, row, col):
        if row == 3 and col == 1:
            before = self.interpreter.state
            event = self.interpreter.frame(frame[3, 0, self.lead], frame[3, 1, self.lead])
            if event in ("inc", "dec", "ndf"):
                self.count("rx_" + event)
            self.rx_event = event
            state = self.interpreter.state
            self.rx_pointer = self.interpreter.pointer if state == NORM else None
            if state != NORM and before == NORM:
                self.enter_reacquire()
            if state != NORM:
                self.b3_count = None
                self.b3_previous = None
        elif row == 3 and col == 2:
            # the pointer is already one lower, so 782 marks a decrement from 0, whose J1 is the byte in H3
            if self.rx_event == "dec":
                self.write([frame[3, 2, s] for s in self.slots], self.rx_pointer == MAX_POINTER)
        elif col >= 3:
            if row == 3 and col == 3 and self.rx_event == "inc":
                return
            _, q = space_position(row, col)
            j1 = self.rx_pointer is not None and q == self.rx_pointer
            self.write([frame[row, col, s] for s in self.slots], j1)

    def check_b3(self, values, j1):
        if self.interpreter.state != NORM:
            return
        if j1:
            self.b3_previous = self.b3_bip if self.b3_count is not None else None
            self.b3_bip = 0
            self.b3_count = 0
        elif self.b3_count is not None:
            self.b3_count += 1
        for value in values:
            self.b3_bip ^= value
        if self.b3_count == ROW_PAYLOAD and self.b3_previous is not None:
            self.count("b3_errors", popcount(values[0] ^ self.b3_previous))

    def write(self, values, j1):
        self.check_b3(values, j1)
        if self.discard:
            if not (j1 and self.interpreter.state == NORM):
                return
            self.discard = False
        if len(self.store) >= CAPACITY:
            self.slip_event()
            return
        self.store.append((values, j1))

    def slip_event(self):
        self.slip = True
        self.chip.counters[(None, "slips")] += 1
        self.enter_reacquire()

    # transmit side

    def put(self, out, row, col, values):
        for slot, value in zip(self.slots, values):
            out[row, col, slot] = value

    def put_pointer(self, out, pair):
        for index, slot in enumerate(self.slots):
            h1, h2 = pair if index == 0 or pair == AIS_BYTES else CONCAT_BYTES
            out[3, 0, slot] = h1
            out[3, 1, slot] = h2

    def read(self):
        if not self.store:
            self.slip_event()
            return None, False
        return self.store.popleft()

    def announce_ndf(self, out):
        self.put_pointer(out, encode_pointer(self.tx_pointer, "ndf"))
        self.ndf_next = False
        self.generator.quiet = 0
        self.count("tx_adjust")

    def tx_h1(self, out):
        self.fill = len(self.store)
        self.action = None
        self.hold = None
        self.skip = None
        if self.reacquire:
            if self.read_started:
                self.announce_ndf(out)
                self.release_at_h3 = True
            else:
                self.put_pointer(out, AIS_BYTES)
            return
        command = self.chip.command_for(self.lead)
        if self.ndf_next:
            self.generator.take(command)
            self.announce_ndf(out)
            return
        running = self.chip.running(self.lead)
        pointer = self.tx_pointer
        action = self.generator.frame(self.fill, command, running, pointer)
        self.action = action
        kind = action[0] if action else "normal"
        if kind == "inc":
            self.tx_pointer = (pointer + 1) % 783
        elif kind == "dec":
            self.tx_pointer = (pointer - 1) % 783
        elif kind == "ndf":
            delta = action[1]
            self.tx_pointer = pointer + delta
            if delta > 0:
                self.hold = (pointer, pointer + delta)
            elif delta < 0:
                self.skip = (pointer + delta, -delta)
            self.put_pointer(out, encode_pointer(self.tx_pointer, "ndf"))
            self.count("tx_adjust")
            return
        self.put_pointer(out, encode_pointer(pointer, kind))
        if action:
            self.count("tx_adjust")

    def tx_position(self, out, row, col):
        if row == 3 and col == 0:
            self.tx_h1(out)
            return
        if row == 3 and col == 1:
            return
        if row == 3 and col == 2:
            if self.reacquire:
                values = [AIS] * self.width
            elif self.action == ("dec",):
                values, j1 = self.read()
                values = values or [AIS] * self.width
                if j1:
                    self.corrupt_count = 0
            else:
                values = [0] * self.width
            self.put(out, 3, 2, values)
            if self.release_at_h3:
                self.reacquire = False
                self.release_at_h3 = False
            return
        if col < 3:
            return
        _, q = space_position(row, col)
        if self.reacquire:
            if not self.read_started and not self.discard and len(self.store) >= FILL_CENTRE:
                self.store.popleft()
                self.read_started = True
                self.tx_pointer = q
                self.corrupt_count = 0
            elif self.read_started:
                self.read()
            self.put(out, row, col, [AIS] * self.width)
            return
        if row == 3 and col == 3 and self.action == ("inc",):
            self.put(out, row, col, [0] * self.width)
            return
        if self.hold and self.hold[0] <= q < self.hold[1]:
            self.put(out, row, col, [0] * self.width)
            return
        if self.skip and q == self.skip[0]:
            for _ in range(self.skip[1]):
                self.read()
            self.skip = None
        values, j1 = self.read()
        if values is None:
            self.put(out, row, col, [AIS] * self.width)
            return
        values = list(values)
        if j1:
            if q != self.tx_pointer:
                self.tx_pointer = q
                self.ndf_next = True
            self.corrupt_count = 0
        elif self.corrupt_count is not None:
            self.corrupt_count += 1
            if self.corrupt_count == ROW_PAYLOAD:
                if self.chip.slot_cfg[self.lead]["b3_corrupt"]:
                    self.b3_offset ^= self.chip.b3_mask
                values[0] ^= self.b3_offset
        self.put(out, row, col, values)


class Chip:
    def __init__(self, n=48, groups=(), n_engines=16):
        from .engine import Engine
        self.n = n
        self.n_engines = n_engines
        self.table = [0] * 256
        self.engines = [Engine(self.table) for _ in range(n_engines)]
        self.slot_cfg = {s: {"engine": 0, "seq_en": False, "b3_corrupt": False} for s in range(n)}
        self.b1_mask = 0
        self.b2_mask = 0
        self.b3_mask = 0
        self.b2_slots = set()
        self.inject_en = False
        self.replace = [0] * 512
        self.counters = Counter()
        self.groups = set()
        self.paths = {}
        self.commands = {}
        self.passthrough = {name: 0 for name, *_ in PASS_THROUGH}
        self.previous_tx = None
        self.previous_tx_scrambled = None
        self.previous_rx = None
        self.previous_rx_scrambled = None
        self.set_groups(groups)

    def set_groups(self, groups):
        """Change the STS-3c grouping; the slots of every changed group re-acquire."""
        groups = set(groups)
        changed = groups ^ self.groups
        self.groups = groups
        members = {s: g for g in groups for s in group_slots(g, self.n)}
        touched = {s for g in changed for s in group_slots(g, self.n)}
        for slot in range(self.n):
            if slot in self.paths and slot not in touched:
                continue
            self.paths.pop(slot, None)
            if slot in members:
                if members[slot] == slot:
                    self.paths[slot] = SlotPath(group_slots(slot, self.n), self)
            else:
                self.paths[slot] = SlotPath((slot,), self)

    def command_for(self, lead):
        config = self.slot_cfg[lead]
        if not config["seq_en"] or config["engine"] >= self.n_engines:
            return None
        return self.commands.get(config["engine"])

    def running(self, lead):
        config = self.slot_cfg[lead]
        return (self.inject_en and config["seq_en"] and config["engine"] < self.n_engines
                and self.engines[config["engine"]].active)

    def replace_bit(self, row, t):
        return (self.replace[324 + 5 * row + t // 32] >> (t % 32)) & 1

    def replace_byte(self, row, t):
        return (self.replace[36 * row + t // 4] >> (8 * (t % 4))) & 0xFF

    def overhead(self, out):
        generated = {(0, 0), (0, 1), (3, 0), (3, 1), (3, 2), (4, 0)}
        passthrough = {(row, col, slot): name for name, row, col, slot in PASS_THROUGH}
        for row in range(ROWS):
            for col in range(3):
                for slot in range(self.n):
                    if (row, col) in generated or (row, col, slot) == (1, 0, 0):
                        continue
                    t = image_byte(col, slot)
                    if self.replace_bit(row, t):
                        out[row, col, slot] = self.replace_byte(row, t)
                    elif (row, col, slot) in passthrough:
                        out[row, col, slot] = self.passthrough[passthrough[(row, col, slot)]]
                    else:
                        out[row, col, slot] = 0
        out.fill_framing()
        for slot in range(self.n):
            value = b2_of(self.previous_tx, slot) if self.previous_tx else 0
            if slot in self.b2_slots:
                value ^= self.b2_mask
            out[4, 0, slot] = value
        value = b1_of(self.previous_tx_scrambled) if self.previous_tx_scrambled else 0
        out[1, 0, 0] = value ^ self.b1_mask

    def receive_checks(self, rx_scrambled, rx):
        if self.previous_rx_scrambled is not None:
            self.counters[(None, "b1_errors")] += b1_errors(self.previous_rx_scrambled, rx)
            self.counters[(None, "b2_errors")] += sum(b2_errors(self.previous_rx, rx))
        self.counters[(None, "frames_rx")] += 1

    def step(self, rx_scrambled):
        """One received line frame in, one transmitted line frame out."""
        rx = descramble(rx_scrambled)
        rx.check_framing()
        self.receive_checks(rx_scrambled, rx)
        self.commands = {e: engine.frame(self.inject_en) for e, engine in enumerate(self.engines)}

        out = Frame(self.n)
        paths = list(self.paths.values())
        for row in range(ROWS):
            for col in range(COLUMNS):
                for path in paths:
                    path.rx_position(rx, row, col)
                    path.tx_position(out, row, col)
        self.overhead(out)
        for name, row, col, slot in PASS_THROUGH:
            self.passthrough[name] = rx[row, col, slot]

        scrambled = scramble(out)
        self.previous_rx, self.previous_rx_scrambled = rx, rx_scrambled
        self.previous_tx, self.previous_tx_scrambled = out, scrambled
        self.counters[(None, "frames_tx")] += 1
        return scrambled

    def capture(self, rx_scrambled):
        return descramble(rx_scrambled).toh_image()
