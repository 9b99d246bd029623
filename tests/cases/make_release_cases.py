#!/usr/bin/env python3
# ============================================================================
# make_release_cases.py - directed cases for traffic at a bank's release
# ============================================================================
"""Usage: tests/cases/make_release_cases.py [FOLDER]"""
import random
import sys
import textwrap
from pathlib import Path

OUT = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent


class Case:
    def __init__(self, name, title, seed):
        self.name = name
        self.title = title
        self.lines = []
        self.seq = 0
        self.rng = random.Random(seed)
        self.load_opid = 0
        self.store_opid = 128

    def comment(self, text):
        joined = " ".join(line.strip() for line in text.strip().splitlines())
        self.lines.extend("# " + line for line in textwrap.wrap(joined, 72, break_on_hyphens=False))

    def event(self, cycle, text):
        self.lines.append(f"{cycle:<5} {text}")

    def op(self, cycle, port, is_store, word):
        if is_store:
            opid = self.store_opid
            self.store_opid = 128 + (self.store_opid + 1) % 128
            kind, data = "S", self.rng.getrandbits(64)
        else:
            opid = self.load_opid
            self.load_opid = (self.load_opid + 1) % 100
            kind, data = "L", 0
        self.lines.append(f"{cycle:<5} op {port} {self.seq:<3} {opid:<3} {kind} {word << 3:012x} ff {data:016x}")
        self.seq += 1

    def write(self):
        header = ["# " + "=" * 76, f"# {self.name}.case - {self.title}", "# " + "=" * 76, "",
                  "# Written by tests/cases/make_release_cases.py.", ""]
        (OUT / f"{self.name}.case").write_text("\n".join(header + self.lines) + "\n")


# Word address in bank slot `bank` of four-bank mode; in half mode its bank
# is {0, bank[0]}.
def word(row, bank):
    return (0x5000 + row) << 2 | bank


# ============================================================================
# A bank's hold set and cleared while drained, then traffic at once
# ============================================================================

def traffic(case, start, count, held_words, other_words):
    """Stores and loads in turn, two of every three to the held bank."""
    for index in range(count):
        if index % 3 == 2:
            address = case.rng.choice(other_words)
        else:
            address = case.rng.choice(held_words)
        case.op(start + index // 2, index % 2, index % 2 == 0, address)


def hold_release(name, bank, half, gap, seed):
    mode = "half-capacity" if half else "four-bank"
    case = Case(name, f"bank {bank} released into waiting traffic, {mode} mode", seed)
    base = "01100111" if half else "00000000"
    held = base[:4 - bank] + "1" + base[5 - bank:]
    held_words = [word(row, bank) for row in range(4)]
    other_words = [word(row, slot) for row in range(4, 6) for slot in range(4)]
    case.comment(f"""Bank {bank} is held while the block is drained in {mode} mode and
released {gap} cycles later. At once 24 stores and loads in turn, two of
every three to one of four words of bank {bank}, wait at the top while the
bank spends BANK_HOLD cycles in reset and its synchronizer releases it.
Every one must reach the bank and complete once, in program order.""")
    case.lines.append("")
    start = 10
    if half:
        case.event(start, "power_east off")
    case.event(start, f"ring_write {held}")
    case.event(start + gap, f"ring_write {base}")
    traffic(case, start + gap + 1, 24, held_words, other_words)
    case.write()


# ============================================================================
# The east pair's on sequence with its last two steps in one write
# ============================================================================

def east_on_one_write():
    case = Case("east_on_one_write", "east holds and four-bank mode in one write", 29)
    case.comment("""The east pair is off in half-capacity mode. One write opens its
clamps, and 100 cycles later one write clears both holds and selects four
banks. At once 200 stores and loads in turn go to all four banks, and
those for banks 2 and 3 wait while the banks leave reset.""")
    case.lines.append("")
    case.event(10, "power_east off")
    case.event(10, "ring_write 01100001")
    case.event(110, "ring_write 00000000")
    words = [word(row, slot) for row in range(8, 12) for slot in range(4)]
    for index in range(200):
        case.op(111 + index // 2, index % 2, index % 2 == 0, case.rng.choice(words))
    case.write()


hold_release("hold_release_bank0_four", 0, False, 40, 21)
hold_release("hold_release_bank1_four", 1, False, 80, 22)
hold_release("hold_release_bank0_half", 0, True, 55, 23)
hold_release("hold_release_bank1_half", 1, True, 70, 24)
east_on_one_write()
