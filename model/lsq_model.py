#!/usr/bin/env python3
# ============================================================================
# lsq_model.py - program-order reference model for directed cases
# ============================================================================
"""Reads tests/cases/NAME.case and writes NAME.expect beside it.

Each load returns, for the bytes of its mask, the data of the youngest
program-order older store to those bytes, else the cache's initial word.
Bytes outside the mask are zero. A core reset starts a new segment: seq
numbers restart at 0 and the cache returns to its initial content.
"""

import argparse
import sys
from pathlib import Path

MASK64 = (1 << 64) - 1
ADDRESS_BITS = 45
WINDOW = 24

RESET_EVENTS = ("core_reset", "both_reset")
PLAIN_EVENTS = {
    "rsp_ready": 2,
    "squash_ready": 1,
    "cache_hold": 2,
    "cache_latency": 2,
    "expect_squash": 1,
    "expect_no_squash": 1,
    "expect_result": 1,
    "expect_written": 1,
    "core_reset": 0,
    "both_reset": 0,
    "ring_reset": 0,
    "mode": 1,
    "power_east": 1,
    "sib": 2,
    "ring_write": 1,
}


class CaseError(Exception):
    pass


# ============================================================================
# Memory
# ============================================================================

def initial_word(word_address):
    """Cache content of a word before any write, as the bench computes it."""
    return ((word_address + 1) * 0x9E3779B97F4A7C15) & MASK64


def byte_mask(mask):
    bits = 0
    for index in range(8):
        if mask >> index & 1:
            bits |= 0xFF << (8 * index)
    return bits


def merge(old, new, mask):
    bits = byte_mask(mask)
    return (old & ~bits & MASK64) | (new & bits)


# ============================================================================
# Case file
# ============================================================================

class Op:
    def __init__(self, cycle, port, seq, opid, is_store, address, mask, data, line):
        self.cycle = cycle
        self.port = port
        self.seq = seq
        self.opid = opid
        self.is_store = is_store
        self.address = address
        self.mask = mask
        self.data = data
        self.line = line

    @property
    def word(self):
        return self.address >> 3


def parse_op(fields, cycle, number):
    if len(fields) != 9:
        raise CaseError(f"line {number}: op needs 9 fields, has {len(fields)}")
    port, seq, opid = (int(text) for text in fields[2:5])
    kind = fields[5]
    address, mask, data = (int(text, 16) for text in fields[6:9])
    if port not in (0, 1):
        raise CaseError(f"line {number}: port {port}")
    if not 0 <= seq < 1 << 16 or not 0 <= opid < 256:
        raise CaseError(f"line {number}: seq or opid out of range")
    if kind not in ("L", "S"):
        raise CaseError(f"line {number}: kind {kind} is not L or S")
    if address >> ADDRESS_BITS or not 0 < mask < 256 or data >> 64:
        raise CaseError(f"line {number}: address, mask or data out of range")
    return Op(cycle, port, seq, opid, kind == "S", address, mask, data, number)


ARGUMENT_VALUES = {
    "rsp_ready": (("0", "1"), ("0", "1")),
    "squash_ready": (("0", "1"),),
    "cache_hold": (("0", "1", "2", "3"), ("0", "1")),
    "mode": (("half", "four"),),
    "power_east": (("off", "on"),),
    "sib": (("0", "1", "2", "3"), ("0", "1")),
}


def check_arguments(kind, arguments, number):
    for text, allowed in zip(arguments, ARGUMENT_VALUES.get(kind, ())):
        if text not in allowed:
            raise CaseError(f"line {number}: {kind} does not take {text}")
    if kind in ("cache_latency", "expect_squash", "expect_no_squash", "expect_result", "expect_written"):
        if not all(text.isdigit() for text in arguments):
            raise CaseError(f"line {number}: {kind} takes decimal numbers")
    if kind == "ring_write" and (len(arguments[0]) != 8 or set(arguments[0]) - {"0", "1"}):
        raise CaseError(f"line {number}: ring_write takes eight binary digits")
    if kind == "cache_latency" and int(arguments[0]) > int(arguments[1]):
        raise CaseError(f"line {number}: cache_latency minimum above maximum")


def parse_case(path):
    """Returns the segments, each a dict with its ops and expected squashes."""
    segments = [{"ops": {}, "squashes": []}]
    last_cycle = -1
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        text = text.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        try:
            cycle = int(fields[0])
        except ValueError:
            raise CaseError(f"line {number}: no cycle") from None
        if cycle < last_cycle:
            raise CaseError(f"line {number}: cycle {cycle} before {last_cycle}")
        last_cycle = cycle
        kind = fields[1] if len(fields) > 1 else ""
        segment = segments[-1]
        if kind == "op":
            op = parse_op(fields, cycle, number)
            if op.seq in segment["ops"]:
                raise CaseError(f"line {number}: seq {op.seq} given twice")
            segment["ops"][op.seq] = op
        elif kind in PLAIN_EVENTS:
            if len(fields) != 2 + PLAIN_EVENTS[kind]:
                raise CaseError(f"line {number}: {kind} needs {PLAIN_EVENTS[kind]} arguments")
            check_arguments(kind, fields[2:], number)
            if kind in ("expect_squash", "expect_no_squash", "expect_result", "expect_written"):
                segment["squashes"].append((int(fields[2]), kind, number))
            if kind in RESET_EVENTS:
                segments.append({"ops": {}, "squashes": []})
        else:
            raise CaseError(f"line {number}: unknown event {kind}")
    for index, segment in enumerate(segments):
        check_segment(index, segment)
    return segments


def check_segment(index, segment):
    ops = segment["ops"]
    if sorted(ops) != list(range(len(ops))):
        missing = sorted(set(range(max(ops, default=-1) + 1)) - set(ops))
        raise CaseError(f"segment {index}: seq numbers are not dense from 0 (missing {missing[:8]})")
    for seq, kind, number in segment["squashes"]:
        wanted = "store" if kind == "expect_written" else "load"
        if seq not in ops or ops[seq].is_store != (wanted == "store"):
            raise CaseError(f"line {number}: {kind} {seq} names no {wanted} of segment {index}")


# ============================================================================
# Program order
# ============================================================================

def evaluate(segment):
    """Returns each load's value and the final word of every stored word."""
    memory = {}
    loads = {}
    for seq in sorted(segment["ops"]):
        op = segment["ops"][seq]
        value = memory.get(op.word, initial_word(op.word))
        if op.is_store:
            memory[op.word] = merge(value, op.data, op.mask)
        else:
            loads[seq] = value & byte_mask(op.mask)
    return loads, memory


def expectation(case_path, segments):
    lines = [f"# generated by model/lsq_model.py from {Path(case_path).name}; do not edit",
             "# segment N final|partial, load SEQ DATA, mem WORD DATA (final segment only)"]
    for index, segment in enumerate(segments):
        final = index == len(segments) - 1
        loads, memory = evaluate(segment)
        lines.append(f"segment {index} {'final' if final else 'partial'}")
        lines.extend(f"load {seq} {value:016x}" for seq, value in sorted(loads.items()))
        if final:
            lines.extend(f"mem {word:011x} {value:016x}" for word, value in sorted(memory.items()))
    return "\n".join(lines) + "\n"


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cases", nargs="+", help="case files")
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed expectation files instead of writing them")
    arguments = parser.parse_args()
    status = 0
    for case in arguments.cases:
        path = Path(case)
        target = path.with_suffix(".expect")
        try:
            text = expectation(path, parse_case(path))
        except (CaseError, OSError) as problem:
            print(f"{path}: {problem}", file=sys.stderr)
            status = 1
            continue
        if arguments.check:
            if not target.exists() or target.read_text() != text:
                print(f"{target}: differs from the model", file=sys.stderr)
                status = 1
        else:
            target.write_text(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
