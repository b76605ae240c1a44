from .frame import COLUMNS, ROW_PAYLOAD, ROWS, space_position
from .parity import bip8, popcount
from .pointer import MAX_POINTER, NORM, Interpreter
from .scrambler import descramble


def spe_stream(line_frames, slots):
    """Complete SPEs of a slot or group, each a list of byte tuples from J1, with the pointer events seen."""
    interpreter = Interpreter()
    spes = []
    current = None
    pointer = None
    events = []
    for scrambled in line_frames:
        frame = descramble(scrambled)
        event = None
        for row in range(ROWS):
            for col in range(COLUMNS):
                if row == 3 and col == 1:
                    event = interpreter.frame(frame[3, 0, slots[0]], frame[3, 1, slots[0]])
                    events.append((interpreter.state, interpreter.pointer, event))
                    pointer = interpreter.pointer if interpreter.state == NORM else None
                    if pointer is None:
                        current = None
                    continue
                if row == 3 and col == 2:
                    if event == "dec" and pointer == MAX_POINTER:
                        if current is not None:
                            spes.append(current)
                        current = []
                    if event == "dec" and current is not None:
                        current.append(tuple(frame[3, 2, s] for s in slots))
                    continue
                if col < 3 or (row == 3 and col == 3 and event == "inc"):
                    continue
                _, q = space_position(row, col)
                if pointer is not None and q == pointer:
                    if current is not None:
                        spes.append(current)
                    current = []
                if current is not None:
                    current.append(tuple(frame[row, col, s] for s in slots))
    return spes, events


def b3_errors(spes):
    """B3 error bits of every SPE after the first."""
    errors = []
    for previous, spe in zip(spes, spes[1:]):
        expected = bip8(value for column in previous for value in column)
        errors.append(popcount(spe[ROW_PAYLOAD][0] ^ expected))
    return errors
