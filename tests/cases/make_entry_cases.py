#!/usr/bin/env python3
# ============================================================================
# make_entry_cases.py - directed cases for queue entries and age pairs
# ============================================================================
"""Usage: tests/cases/make_entry_cases.py [FOLDER]"""
import random
import sys
from pathlib import Path

OUT = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent


class Case:
    def __init__(self, name, title, seed):
        self.name = name
        self.title = title
        self.lines = []          # (cycle, order, text)
        self.seq = 0
        self.order = 0
        self.rng = random.Random(seed)
        self.load_opid = 0
        self.store_opid = 128
        self.word_next = {}

    def new_seq(self):
        seq = self.seq
        self.seq += 1
        return seq

    def word(self, region, bank=0):
        # word addresses of one bank, region picks the high bits
        index = self.word_next.get(region, 0)
        self.word_next[region] = index + 1
        return (region << 20) | (index << 2) | bank

    def data(self):
        return self.rng.getrandbits(64)

    def emit(self, cycle, text):
        self.lines.append((cycle, self.order, text))
        self.order += 1

    def comment(self, cycle, text):
        import textwrap
        joined = " ".join(line.strip() for line in text.strip().splitlines())
        for line in textwrap.wrap(joined, 72, break_on_hyphens=False):
            self.emit(cycle, "# " + line)

    def blank(self, cycle):
        self.emit(cycle, "")

    def op(self, cycle, port, seq, kind, word, mask, data=0, opid=None):
        if opid is None:
            if kind == "L":
                opid = self.load_opid
                self.load_opid = (self.load_opid + 1) % 100
            else:
                opid = self.store_opid
                self.store_opid = 128 + (self.store_opid + 1) % 128
        self.emit(cycle, f"{cycle:<5} op {port} {seq:<3} {opid:<3} {kind} {word << 3:012x} {mask:02x} {data:016x}")

    def event(self, cycle, text):
        self.emit(cycle, f"{cycle:<5} {text}")

    def write(self):
        header = ["# " + "=" * 76, f"# {self.name}.case - {self.title}", "# " + "=" * 76, "",
                  "# Written by tests/cases/make_entry_cases.py.", ""]
        body = []
        for cycle, order, text in sorted(self.lines, key=lambda item: (item[0], item[1])):
            body.append(text)
        # collapse double blanks
        text = []
        for line in header + body:
            if line == "" and (not text or text[-1] == ""):
                continue
            text.append(line)
        (OUT / f"{self.name}.case").write_text("\n".join(text).rstrip() + "\n")


# ============================================================================
# Load-queue age pairs
# ============================================================================

def load_pair(case, start, row, column, younger_port=0, late_filler=False):
    """Older load A at entry row, younger load B at entry column."""
    fillers = row
    between = column - row - 1
    case.blank(start)
    text = (f"Pair {row} and {column}. With link 0 held, {fillers} loads fill the entries below {row}, "
            f"load A takes entry {row} and store S follows it to A's word. ")
    if between:
        text += (f"Load B, younger than S but older than the {between} loads that take the entries "
                 f"between, arrives last at entry {column}.")
    else:
        text += f"Load B, younger than S, arrives last at entry {column}."
    if late_filler:
        text += " One filler older than A arrives after B on port 0."
    text += " A must read the cache before S is written."
    case.comment(start, text)
    case.event(start, "cache_hold 0 1")
    cycle = start + 1
    filler_seqs = [case.new_seq() for _ in range(row + (1 if late_filler else 0))]
    late_seq = None
    if late_filler:
        late_seq = filler_seqs[-1]
    for index, seq in enumerate(filler_seqs[:row]):
        case.op(cycle, index % 2, seq, "L", case.word(0x30), 0xFF)
        cycle += 1
    seq_a = case.new_seq()
    seq_s = case.new_seq()
    seq_b = case.new_seq()
    word_a = case.word(0x41)
    word_b = case.word(0x82)
    case.op(cycle, 0, seq_a, "L", word_a, 0xFF)
    cycle += 1
    case.op(cycle, 1, seq_s, "S", word_a, 0xFF, case.data())
    cycle += 1
    for index in range(between):
        case.op(cycle, index % 2, case.new_seq(), "L", case.word(0x30), 0xFF)
        cycle += 1
    cycle += 8
    case.op(cycle, younger_port, seq_b, "L", word_b, 0xFF)
    if late_filler:
        cycle += 8
        case.op(cycle, 0, late_seq, "L", case.word(0x30), 0xFF)
    case.event(start + 90, "cache_hold 0 0")


def load_pairs():
    case = Case("load_age_pairs", "load-queue age pairs above entry 8", 11)
    start = 0
    pairs = [
        (10, 29, 0, False),
        (8, 27, 0, False),
        (15, 27, 0, False),
        (17, 31, 0, False),
        (14, 31, 0, False),
        (13, 21, 1, True),
        (29, 30, 0, False),
        (26, 27, 0, False),
    ]
    for row, column, port, late in pairs:
        load_pair(case, start, row, column, port, late)
        start += 250
    case.write()


# ============================================================================
# Store-queue pair and partial cover of byte 6
# ============================================================================

def store_cases():
    case = Case("store_entry_corners", "store-queue age pair, release rate, byte 6 and reuse", 12)

    # Age pair 19 and 22
    start = 0
    case.comment(start, """Pair 19 and 22. With link 0 held, four loads use its request
credits and stores fill the store queue. Stores X at entry 19 and Y at
entry 22 write one word, and Y arrives after the two younger stores that
take entries 20 and 21. Load L to that word must forward from Y alone.""")
    case.event(start, "cache_hold 0 1")
    cycle = start + 1
    for index in range(4):
        case.op(cycle, index % 2, case.new_seq(), "L", case.word(0x30), 0xFF)
        cycle += 1
    for index in range(19):
        case.op(cycle, index % 2, case.new_seq(), "S", case.word(0x31), 0xFF, case.data())
        cycle += 1
    word = case.word(0x44)
    case.op(cycle, 0, case.new_seq(), "S", word, 0xFF, case.data())
    seq_y = case.new_seq()
    cycle += 1
    case.op(cycle, 0, case.new_seq(), "S", case.word(0x31), 0xFF, case.data())
    cycle += 1
    case.op(cycle, 1, case.new_seq(), "S", case.word(0x31), 0xFF, case.data())
    seq_l = case.new_seq()
    cycle += 8
    case.op(cycle, 0, seq_y, "S", word, 0xFF, case.data())
    cycle += 8
    case.op(cycle, 0, seq_l, "L", word, 0xFF)
    case.event(start + 90, "cache_hold 0 0")
    last_store = seq_l - 1
    case.blank(start + 133)
    case.comment(start + 133, f"""Once the link is released, the 23 stores leave in bursts of four
back-to-back writes, one burst for each return of the four request
credits at a latency of 2, so store {last_store} reaches the cache by cycle 133.
A release that misses the next candidate adds a cycle.""")
    case.event(start + 133, f"expect_written {last_store}")

    # Byte 6 sweep over every store entry
    start = 300
    case.blank(start)
    case.comment(start, """Byte 6 in every entry. With link 0 held, four loads use its request
credits, then 24 stores that leave byte 6 of their word unwritten fill the
store queue, each followed by a load of the whole word. Every load must
wait for its store and read byte 6 from the cache.""")
    case.event(start, "cache_hold 0 1")
    cycle = start + 1
    for index in range(4):
        case.op(cycle, index % 2, case.new_seq(), "L", case.word(0x30), 0xFF)
        cycle += 1
    for index in range(24):
        word = case.word(0x45)
        case.op(cycle, 0, case.new_seq(), "S", word, 0xBF, case.data())
        cycle += 1
        case.op(cycle, 1, case.new_seq(), "L", word, 0xFF)
        cycle += 1
    case.event(start + 90, "cache_hold 0 0")

    # Store queue refilled around two held entries in bank 2
    start = 500
    case.blank(start)
    case.comment(start, """Reused store entries in bank 2. With results held and link 2 held, two
loads of bank 0 fill the result registers, four loads of bank 2 use its
request credits, and four loads that forward from the first store of bank
2 fill its return buffer and leave it without a return credit. Stores then
fill the 24 store entries, and load F binds to the store at entry 22, which
cannot leave while F has not read its data. Once link 2 is released, the
stores before entry 22 leave and 22 new stores refill entries 0 to 21.
When results are taken again, the store at entry 23 must leave ahead of
the stores below it.""")
    case.event(start, "rsp_ready 0 0")
    case.event(start, "rsp_ready 1 0")
    case.event(start, "cache_hold 2 1")
    cycle = start + 1
    for index in range(2):
        case.op(cycle, index, case.new_seq(), "L", case.word(0x32, 0), 0xFF)
    cycle += 20
    for index in range(4):
        case.op(cycle, index % 2, case.new_seq(), "L", case.word(0x32, 2), 0xFF)
        cycle += 1
    held_word = None
    source_word = None
    for index in range(24):
        word = case.word(0x33, 2)
        if index == 0:
            source_word = word
        if index == 22:
            held_word = word
        case.op(cycle, 0, case.new_seq(), "S", word, 0xFF, case.data())
        cycle += 1
        if index == 0:
            for other in range(4):
                case.op(cycle, 1, case.new_seq(), "L", source_word, 0xFF)
                cycle += 1
    case.op(cycle, 0, case.new_seq(), "L", held_word, 0xFF)
    cycle += 1
    case.event(start + 80, "cache_hold 2 0")
    for index in range(22):
        case.op(cycle, index % 2, case.new_seq(), "S", case.word(0x34, 2), 0xFF, case.data())
        cycle += 1
    case.event(start + 200, "rsp_ready 0 1")
    case.event(start + 200, "rsp_ready 1 1")
    case.write()


# ============================================================================
# Late stores at high load entries
# ============================================================================

def load_entry_cases():
    case = Case("load_entry_corners", "late stores, moves and reuse in high load entries", 13)

    def fill(cycle, count):
        for index in range(count):
            case.op(cycle, index % 2, case.new_seq(), "L", case.word(0x30), 0xFF)
            cycle += 1
        return cycle

    # Older load high, younger load in a reused low entry
    start = 0
    for entry in (29, 26):
        case.blank(start)
        case.comment(start, f"""Entry {entry} and a reused low entry. With link 0 held, {entry} loads fill
the entries below, load A takes entry {entry} and store S follows it to A's
word. The link is released, and load B, younger than S, arrives while the
fillers are still being read and takes the lowest entry that they free. A
must read the cache before S is written.""")
        case.event(start, "cache_hold 0 1")
        cycle = fill(start + 1, entry)
        word_a = case.word(0x49)
        case.op(cycle, 0, case.new_seq(), "L", word_a, 0xFF)
        cycle += 1
        case.op(cycle, 1, case.new_seq(), "S", word_a, 0xFF, case.data())
        case.event(start + 60, "cache_hold 0 0")
        case.op(start + 80, 0, case.new_seq(), "L", case.word(0x8A), 0xFF)
        start += 250

    # Moves at entries 28 and 14
    for entry in (28, 14):
        case.blank(start)
        case.comment(start, f"""Move at entry {entry}. With link 0 held, {entry} loads fill the entries below,
and load W at entry {entry} waits on the partial store P. Store N, younger than
P, takes over the wait while store M and load K between them are held
back. P leaves once the link is released, M arrives and leaves, and N
stays unsafe until K arrives. W must keep waiting on N throughout.""")
        case.event(start, "cache_hold 0 1")
        cycle = fill(start + 1, entry)
        word = case.word(0x46)
        seq_p = case.new_seq()
        seq_m = case.new_seq()
        seq_k = case.new_seq()
        seq_n = case.new_seq()
        seq_w = case.new_seq()
        case.op(cycle, 0, seq_p, "S", word, 0x0F, case.data())
        cycle += 1
        case.op(cycle, 0, seq_w, "L", word, 0xFF)
        cycle += 8
        case.op(cycle, 0, seq_n, "S", word, 0xF0, case.data())
        case.event(cycle, f"expect_no_squash {seq_w}")
        case.event(start + 60, "cache_hold 0 0")
        case.op(start + 140, 0, seq_m, "S", word, 0x3C, case.data())
        case.op(start + 180, 0, seq_k, "L", case.word(0x30), 0xFF)
        start += 300

    # Forwarded load at entry 25 and a store older than its source
    case.blank(start)
    case.comment(start, """Forward at entry 25. With link 0 held, 25 loads fill the entries below.
Load F at entry 25 forwards from store Q, and store P, older than Q,
arrives later. The source of F is younger than P, so F must not be
squashed.""")
    case.event(start, "cache_hold 0 1")
    cycle = fill(start + 1, 25)
    word = case.word(0x4B)
    seq_p = case.new_seq()
    seq_q = case.new_seq()
    seq_f = case.new_seq()
    case.op(cycle, 0, seq_q, "S", word, 0xFF, case.data())
    cycle += 1
    case.op(cycle, 0, seq_f, "L", word, 0xFF)
    cycle += 8
    case.op(cycle, 0, seq_p, "S", word, 0xFF, case.data())
    case.event(cycle, f"expect_no_squash {seq_f}")
    case.event(start + 90, "cache_hold 0 0")
    start += 250

    # Back-to-back bind and older store at entry 17
    case.blank(start)
    case.comment(start, """Bind at entry 17. With link 0 held, 17 loads fill the entries below. Load F at
entry 17 forwards from store P, and store Q, between them, reaches the
bank in the next cycle, while the source of F is still being written.
F must be squashed.""")
    case.event(start, "cache_hold 0 1")
    cycle = fill(start + 1, 17)
    word = case.word(0x47)
    seq_p = case.new_seq()
    seq_q = case.new_seq()
    seq_f = case.new_seq()
    case.op(cycle, 0, seq_p, "S", word, 0xFF, case.data())
    cycle += 8
    case.op(cycle, 0, seq_f, "L", word, 0xFF, opid=120)
    cycle += 1
    case.op(cycle, 0, seq_q, "S", word, 0xFF, case.data(), opid=250)
    case.event(cycle, f"expect_squash {seq_f}")
    case.event(start + 60, "cache_hold 0 0")
    start += 250

    # Violation at entry 30
    case.blank(start)
    case.comment(start, """Violation at entry 30. With link 0 held, 30 loads fill the entries
below, and load V at entry 30 reads a word whose older store T arrives after it. V must be
squashed.""")
    case.event(start, "cache_hold 0 1")
    cycle = fill(start + 1, 30)
    word = case.word(0x48)
    seq_t = case.new_seq()
    seq_v = case.new_seq()
    case.op(cycle, 0, seq_v, "L", word, 0xFF, opid=121)
    cycle += 8
    case.op(cycle, 0, seq_t, "S", word, 0xFF, case.data(), opid=251)
    case.event(cycle, f"expect_squash {seq_v}")
    case.event(start + 90, "cache_hold 0 0")
    case.write()


# ============================================================================
# Load-queue credits of bank 0
# ============================================================================

def load_credit_cases():
    case = Case("load_queue_credits", "load-queue credits at its depth and at the head", 14)

    # More loads than entries while results are held
    start = 0
    case.comment(start, """Loads beyond the depth. With results held, 44 loads read fresh words of
bank 0. The first are answered into the result registers and the return
buffer of bank 0, the next 32 fill the load queue, and the rest must wait
at the top for a load-queue credit until results are taken again.""")
    case.event(start, "rsp_ready 0 0")
    case.event(start, "rsp_ready 1 0")
    cycle = start + 1
    for index in range(44):
        case.op(cycle, index % 2, case.new_seq(), "L", case.word(0x50), 0xFF)
        cycle += index % 2
    case.event(start + 150, "rsp_ready 0 1")
    case.event(start + 150, "rsp_ready 1 1")

    # Entry of a forwarded load at the head
    start = 400
    case.blank(start)
    case.comment(start, """Forwarded load at the head in entry 29. With link 0 held, 29 loads that
read the cache fill the entries below 29. Store P and load L, which
forwards from it, follow, and L is accepted at the dispatch head and takes
entry 29. Two younger loads fill the last entries, and load M waits at
the top for a load-queue credit, which comes back only once the safe head
has passed L. Store Q to the word of M, between L and M in age, is sent
6 cycles after M. It reaches the compare stage before M, so M forwards
from it. An entry freed while the safe head still equals the seq of L
would let M in 4 cycles early, and Q would then squash it.""")
    case.event(start, "cache_hold 0 1")
    cycle = start + 1
    for index in range(29):
        case.op(cycle, index % 2, case.new_seq(), "L", case.word(0x51), 0xFF)
        cycle += 1
    word_l = case.word(0x52)
    word_m = case.word(0x53)
    seq_p = case.new_seq()
    seq_l = case.new_seq()
    seqs_younger = [case.new_seq() for _ in range(2)]
    seq_q = case.new_seq()
    seq_m = case.new_seq()
    case.op(cycle, 0, seq_p, "S", word_l, 0xFF, case.data())
    cycle += 4
    case.op(cycle, 0, seq_l, "L", word_l, 0xFF)
    for index, seq in enumerate(seqs_younger):
        case.op(cycle + 1 + index, 1, seq, "L", case.word(0x51), 0xFF)
    cycle += 3
    case.op(cycle, 0, seq_m, "L", word_m, 0xFF)
    case.op(cycle + 6, 1, seq_q, "S", word_m, 0xFF, case.data())
    case.event(cycle + 6, f"expect_no_squash {seq_m}")
    case.event(start + 120, "cache_hold 0 0")
    case.write()


# ============================================================================
# Predictor tables and the wait buffer of port 1
# ============================================================================

def predictor_cases():
    case = Case("wait_buffer_port1", "predictor skips, decay and wait slots on port 1", 15)
    trained = 120
    first_store = 250
    second_store = 251

    def recent_fillers(cycle, count):
        for index in range(count):
            case.op(cycle, index % 2, case.new_seq(), "S", case.word(0x60, index % 4), 0xFF, case.data(),
                    opid=200)
            cycle += index % 2
        return cycle + 1

    # First training
    start = 0
    case.comment(start, f"""Training. Load A reads the cache before its older store, and the squash
trains opid {trained} to wait for store opid {first_store}.""")
    seq_s = case.new_seq()
    seq_a = case.new_seq()
    word = case.word(0x61)
    case.op(start, 0, seq_a, "L", word, 0xFF, opid=trained)
    case.op(start + 10, 1, seq_s, "S", word, 0xFF, case.data(), opid=first_store)
    case.event(start + 10, f"expect_squash {seq_a}")

    # Lookup skipped for a training write
    start = 60
    case.blank(start)
    case.comment(start, f"""Training write and port-1 lookups. Eight stores push the first store
out of the recent list. Load O is held back so that the dispatch head stays
below every load here. Store T of opid {first_store} is dispatched, so that
load X of opid {trained} finds it in the recent list and issues at once.
Store Z of opid {second_store}, older than X, then squashes X and trains
opid {trained} again. Loads of untrained opids arrive on port 1 one a cycle
around the training write, and the one whose lookup meets the write must
skip it and issue at once. The word that it would read predicts store opid
{first_store}, and no such store older than these loads is ever sent, so a
load that waited would be held until O is sent. Each must be answered long
before that.""")
    start = recent_fillers(start, 8)
    seq_o = case.new_seq()
    seqs_untrained = [case.new_seq() for _ in range(6)]
    seq_t = case.new_seq()
    seq_z = case.new_seq()
    seq_x = case.new_seq()
    word_x = case.word(0x62)
    case.op(start, 0, seq_t, "S", case.word(0x63), 0xFF, case.data(), opid=first_store)
    case.op(start + 4, 0, seq_x, "L", word_x, 0xFF, opid=trained)
    case.op(start + 14, 0, seq_z, "S", word_x, 0xFF, case.data(), opid=second_store)
    case.event(start + 14, f"expect_squash {seq_x}")
    for index, seq in enumerate(seqs_untrained):
        case.op(start + 17 + index, 1, seq, "L", case.word(0x64, index % 4), 0xFF, opid=110 + index)
    for seq in seqs_untrained:
        case.event(start + 60, f"expect_result {seq}")
    case.op(start + 80, 0, seq_o, "L", case.word(0x65), 0xFF, opid=109)

    # Decay on port 1
    start = 160
    case.blank(start)
    case.comment(start, f"""Decay and a later wait on port 1. Eight stores push store Z out of the
recent list. Load B of opid {trained} then waits on port 1 behind the held
store E, and when E is sent, the dispatch head reaches B and lowers the
confidence of opid {trained} on port 1. Load C of opid {trained} on port 1
must still wait, for its older store D of opid {second_store}, and forward
from it rather than be squashed.""")
    cycle = recent_fillers(start, 8)
    seq_e = case.new_seq()
    seq_b = case.new_seq()
    seq_d = case.new_seq()
    seq_c = case.new_seq()
    word_c = case.word(0x66)
    case.op(cycle + 4, 1, seq_b, "L", case.word(0x67), 0xFF, opid=trained)
    case.op(cycle + 30, 0, seq_e, "S", case.word(0x68), 0xFF, case.data(), opid=201)
    case.op(cycle + 50, 1, seq_c, "L", word_c, 0xFF, opid=trained)
    case.op(cycle + 60, 0, seq_d, "S", word_c, 0xFF, case.data(), opid=second_store)
    case.event(cycle + 60, f"expect_no_squash {seq_c}")

    # Wait slot 2 above seq 128
    start = 300
    case.blank(start)
    count = 129 - case.seq
    case.comment(start, f"""Wait slot 2. {count} stores take the seq numbers up to 128. Load H is
held back, and loads W0, W1 and W2 of opid {trained} wait on port 1 in
slots 0, 1 and 2. Store V of opid {second_store} on port 1, older than all
three and less than 128 below W2, releases them. W2 must be answered long
before H is sent.""")
    cycle = recent_fillers(start, count)
    seq_h = case.new_seq()
    seq_v = case.new_seq()
    seqs_waiting = [case.new_seq() for _ in range(3)]
    for index, seq in enumerate(seqs_waiting):
        case.op(cycle + 4 + index, 1, seq, "L", case.word(0x69, index), 0xFF, opid=trained)
    case.op(cycle + 20, 1, seq_v, "S", case.word(0x6A), 0xFF, case.data(), opid=second_store)
    case.event(cycle + 60, f"expect_result {seqs_waiting[2]}")
    case.op(cycle + 90, 0, seq_h, "L", case.word(0x6B), 0xFF, opid=108)
    case.write()


load_pairs()
store_cases()
load_entry_cases()
load_credit_cases()
predictor_cases()
