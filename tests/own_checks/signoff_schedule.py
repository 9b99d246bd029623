#!/usr/bin/env python3
# ============================================================================
# signoff_schedule.py - order of the steps of make signoff, from a stub run
# ============================================================================
# Usage: signoff_schedule.py CALL_LOG
#
# CALL_LOG is written by tests/own_checks/flow_stub.sh standing in for every
# flow step, signoff run, the hand-off and the own checks while make signoff
# runs with its usual -j3. The check fails unless:
#   - each step of the sign-off was called exactly once, and nothing else;
#   - the bank's flow ran at 8 threads and the top's at 12 (the counts that
#     the recorded databases and the metal ECO's entries come from), whatever
#     NUM_CORES was;
#   - no two steps of one level's flow ran at once, since they share its
#     build folder;
#   - each step started after the steps whose results it reads had ended;
#   - no sign-off run, hand-off or own check overlapped a flow step of a
#     level that it reads.
# Any line that it cannot read, or a step that started and never ended,
# fails the check.

import re
import sys

BANK_CORES = "8"
TOP_CORES = "12"

EXPECTED = [
    "bank.place", "bank.final", "bank.eco", "bank.eco_slew",
    "top.ideal_views", "top.synth", "top.place_report", "top.eco",
    "top.eco_patch_whole", "top.eco_drc",
    "signoff.lsq_bank", "signoff.freight_lsq", "handoff", "final_checks",
]

# (earlier, later): the later step reads what the earlier one writes
ORDER = [
    ("bank.place", "bank.final"), ("bank.final", "bank.eco"),
    ("bank.eco", "bank.eco_slew"), ("bank.eco_slew", "signoff.lsq_bank"),
    ("bank.place", "top.ideal_views"), ("top.ideal_views", "top.synth"),
    ("top.synth", "top.place_report"), ("bank.eco", "top.place_report"),
    ("top.place_report", "top.eco"), ("top.eco", "top.eco_patch_whole"),
    ("bank.eco_slew", "top.eco_patch_whole"),
    ("top.eco_patch_whole", "top.eco_drc"),
    ("top.eco_drc", "signoff.freight_lsq"),
    ("signoff.lsq_bank", "signoff.freight_lsq"),
    ("top.eco_drc", "handoff"), ("handoff", "final_checks"),
]

# Readers and the levels whose flow steps they must not overlap
READERS = {
    "signoff.lsq_bank": ("bank",),
    "signoff.freight_lsq": ("bank", "top"),
    "handoff": ("bank", "top"),
    "final_checks": ("bank", "top"),
}

FLOW_FILES = {"flow/lsq_bank/Makefile": "bank", "flow/freight_lsq/Makefile": "top"}


def name_of(args, errors):
    """Step name and thread count of one call."""
    role = args[0] if args else ""
    rest = args[1:]
    if role == "flow":
        level = None
        cores = None
        for index, arg in enumerate(rest):
            if arg == "-f" and index + 1 < len(rest):
                level = FLOW_FILES.get(rest[index + 1])
            if arg.startswith("NUM_CORES="):
                cores = arg.split("=", 1)[1]
        if level is None or not rest:
            errors.append(f"flow call of no known level: {' '.join(args)}")
            return None
        target = rest[-1]
        want = BANK_CORES if level == "bank" else TOP_CORES
        if cores != want:
            errors.append(f"{level}.{target} ran at NUM_CORES={cores}, not {want}")
        return f"{level}.{target}"
    if role == "signoff":
        if len(rest) >= 2 and rest[0] == "run":
            match = re.fullmatch(r"signoff/(lsq_bank|freight_lsq)\.toml", rest[1])
            if match:
                return f"signoff.{match.group(1)}"
        errors.append(f"signoff call not understood: {' '.join(args)}")
        return None
    if role in ("handoff", "final_checks"):
        return role
    errors.append(f"call of unknown role: {' '.join(args)}")
    return None


def main():
    if len(sys.argv) != 2:
        print("usage: signoff_schedule.py CALL_LOG", file=sys.stderr)
        return 2
    errors = []
    starts = {}
    ends = {}
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        print(f"signoff_schedule: FAIL: {error}")
        return 1
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) >= 4 and fields[0] == "start" and fields[2].isdigit():
            starts[fields[1]] = (int(fields[2]), fields[3:])
        elif len(fields) == 3 and fields[0] == "end" and fields[2].isdigit():
            ends[fields[1]] = int(fields[2])
        else:
            errors.append(f"line {number} not understood: {line!r}")

    steps = {}
    for call_id, (start, args) in starts.items():
        if call_id not in ends:
            errors.append(f"{' '.join(args)} started and never ended")
            continue
        name = name_of(args, errors)
        if name is None:
            continue
        steps.setdefault(name, []).append((start, ends[call_id]))
    for call_id in ends:
        if call_id not in starts:
            errors.append(f"call {call_id} ended without a start")

    for name in EXPECTED:
        count = len(steps.get(name, []))
        if count != 1:
            errors.append(f"{name} was called {count} times, not once")
    for name in steps:
        if name not in EXPECTED:
            errors.append(f"{name} is not a step of the sign-off")

    def spans(name):
        return steps.get(name, [])

    for earlier, later in ORDER:
        for _, earlier_end in spans(earlier):
            for later_start, _ in spans(later):
                if later_start < earlier_end:
                    errors.append(f"{later} started before {earlier} ended")

    def overlap(a, b):
        return a[0] < b[1] and b[0] < a[1]

    rank = {name: index for index, name in enumerate(EXPECTED)}
    flow_names = sorted((name for name in steps if name.startswith(("bank.", "top."))),
                        key=lambda name: rank.get(name, len(rank)))
    for index, first in enumerate(flow_names):
        for second in flow_names[index:]:
            if first.split(".")[0] != second.split(".")[0]:
                continue
            for a in spans(first):
                for b in spans(second):
                    if a is not b and overlap(a, b):
                        errors.append(f"{first} and {second} ran at once in one build folder")
    for reader, levels in READERS.items():
        for name in flow_names:
            if name.split(".")[0] not in levels:
                continue
            for a in spans(reader):
                for b in spans(name):
                    if overlap(a, b):
                        errors.append(f"{reader} ran while {name} was writing")

    parallel = sum(1 for i, a in enumerate(sorted(s for v in steps.values() for s in v))
                   for b in sorted(s for v in steps.values() for s in v)[i + 1:] if overlap(a, b))
    if errors:
        for error in dict.fromkeys(errors):
            print(f"signoff_schedule: {error}")
        print(f"signoff_schedule: FAIL, {len(dict.fromkeys(errors))} faults in {len(starts)} calls")
        return 1
    print(f"signoff_schedule: PASS, {len(starts)} calls in order, {parallel} pairs side by side")
    return 0


if __name__ == "__main__":
    sys.exit(main())
