#!/usr/bin/env python3
# ============================================================================
# check_schedule.py     Worst-case traceback schedule over read sequences
# ============================================================================

# The traceback's reads as the RTL makes them: one store read a cycle, to
# the oldest trace whose bank is not written in that cycle and that has not
# read in the slot; a unit reads again two cycles after a read and takes a
# request in the cycle after its last step. schedule_game searches every
# pattern of banks, of run and idle slots and of early trace ends for one
# unit behind two older ones. This script chains those searches over the
# segment traces of a long read and over read sequences, and fails when a
# run slot would be held by the store or capture rule.

import argparse
import os
import re
import subprocess
import sys

PRELOAD_SLOTS = 9
DRAIN_SLOTS = 4
CAPTURE_DELAY = 4
UNITS = 3
SLOT = 4


def fail(message):
    print(f"check_schedule: {message}")
    print("SCHEDULE FAIL")
    sys.exit(1)


def package_value(text, name):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if not match:
        fail(f"no {name} in the package")
    return int(match.group(1))


class Game:
    """Worst cycle of a unit's last read, from the exhaustive search."""

    def __init__(self, binary):
        self.process = subprocess.Popen([binary], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.memo = {}

    def last_read(self, reads, phase, older):
        key = (reads, phase, tuple(older))
        if key not in self.memo:
            fields = [reads, phase, 1, len(older)] + [value for entry in older for value in entry]
            self.process.stdin.write(" ".join(str(value) for value in fields) + "\n")
            self.process.stdin.flush()
            line = self.process.stdout.readline()
            if not line.strip():
                fail("the schedule search stopped")
            self.memo[key] = int(line)
        return self.memo[key]


def steady_state(game, segment, region):
    """Fixed point of the segment traces of one long read."""
    steps = segment + region
    period = SLOT * segment
    last = SLOT * steps
    for _ in range(100):
        worst = max(game.last_read(steps, (phase + 1) % SLOT,
                                   [(-10 ** 6, 0, last + 1 - 2 * period), (-10 ** 6, 0, last + 1 - period)])
                    for phase in (0, 1))
        if worst < 0:
            return None
        if worst <= last:
            return last
        last = worst
    return None


def read_sequence(lengths, segment, region):
    """Loop slots and requests of reads back to back, no slot held."""
    slot = 0
    number = 0
    numbers = []  # (loop slot, number) of each run slot
    requests = []
    for final in lengths:
        slot += PRELOAD_SLOTS
        first_run = slot
        for diagonal in range(final + 1):
            numbers.append((slot, number + diagonal))
            slot += 1
        slot += DRAIN_SLOTS
        traced = 0
        segment_index = 0
        while segment * segment_index + segment - 1 + region < final:
            start = segment * segment_index + segment - 1 + region
            requests.append(dict(capture=first_run + start + CAPTURE_DELAY, first=number + segment * segment_index,
                                 steps=segment + region, bases=segment // 2 + 2, final=False,
                                 read=len(lengths)))
            traced = segment * (segment_index + 1)
            segment_index += 1
        requests.append(dict(capture=first_run + final + CAPTURE_DELAY, first=number + traced,
                             steps=final - traced + 1, bases=(segment - 1 + region) // 2 + 2, final=True,
                             read=len(lengths)))
        number += final + 1
    return numbers, requests


def schedule(game, lengths, segment, region, depth):
    numbers, requests = read_sequence(lengths, segment, region)
    run_slots = set(slot for slot, _ in numbers)
    problems = []
    shifts = []  # (first nominal slot, slots added) for held drain slots
    drain_holds = 0

    def actual(slot):
        return slot + sum(added for start, added in shifts if slot >= start)

    for index, request in enumerate(requests):
        previous_on_unit = requests[index - UNITS] if index >= UNITS else None
        nominal = request["capture"]
        capture = actual(nominal)

        # Capture hold, decided in phase 0 of the slot before the capture:
        # the waiting request can't pass, or the capture of the slot before
        # goes to a unit that is still tracing.
        if index:
            before = requests[index - 1]
            unit_before = requests[index - 1 - UNITS]["handoff"] if index - 1 >= UNITS else 0
            while True:
                decision = SLOT * (capture - 1)
                blocked = before["capture"] < capture - 1 and before["dispatch"] > decision
                busy = before["capture"] == capture - 1 and unit_before > decision
                if not (blocked or busy):
                    break
                if nominal in run_slots:
                    problems.append(f"request {index}: capture in a run slot held")
                    return problems, drain_holds
                drain_holds += 1
                shifts.append((nominal, 1))
                capture += 1
        request["capture"] = capture

        ready = SLOT * (capture + 1)
        free = previous_on_unit["handoff"] if previous_on_unit else 0
        request["dispatch"] = max(ready, free)
        start = request["dispatch"] + 1

        # A step that emits waits until the unit's earlier bases are sent.
        cleared = previous_on_unit["sent"] if previous_on_unit else 0
        first_emit = 0 if request["final"] else SLOT * (region // 2 - 1)
        pause = 0
        if cleared > start + first_emit:
            pause = cleared
            start = cleared
        request["start"] = start
        request["pause"] = pause

        older = []
        for other in requests[max(0, index - 2):index]:
            end = other["last_read"] + 1 - start
            if end <= 0:
                continue
            older.append((other["start"] - start, other["pause"] - start, end))
        last = game.last_read(request["steps"], start % SLOT, older)
        if last < 0:
            problems.append(f"request {index} can starve")
            return problems, drain_holds
        request["last_read"] = start + last
        request["decision"] = request["last_read"] + 2
        sent_before = requests[index - 1]["sent"] if index else 0
        request["handoff"] = max(request["decision"] + 1, cleared)
        request["sent"] = max(request["handoff"] + 1, sent_before) + request["bases"] + 1

    # Store hold: the flag of phase 3 of slot m - 2 holds run slot m.
    placed = [(actual(slot), number) for slot, number in numbers]
    for index, request in enumerate(requests):
        last_slot = (request["decision"] - 3) // SLOT + 2
        newest = max((number for slot, number in placed if slot <= last_slot), default=-1)
        if newest >= request["first"] + depth:
            problems.append(f"request {index}: run slot of number {newest} held for first diagonal {request['first']}")
    return problems, drain_holds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", default="rtl/djd_pkg.sv")
    parser.add_argument("--traceback", default="rtl/djd_traceback.sv")
    parser.add_argument("--game", required=True)
    parser.add_argument("--segment", type=int)
    parser.add_argument("--region", type=int)
    options = parser.parse_args()

    try:
        package = open(options.package).read()
    except OSError as error:
        fail(str(error))
    segment = options.segment or package_value(package, "SEGMENT")
    region = options.region or package_value(package, "CONVERGENCE")
    depth = package_value(package, "STORE_DEPTH")
    try:
        units = package_value(open(options.traceback).read(), "UNITS")
    except OSError as error:
        fail(str(error))
    if units != UNITS:
        fail(f"the traceback has {units} trace units, and the search is written for {UNITS}")
    game = Game(options.game)
    failures = []

    last = steady_state(game, segment, region)
    period = SLOT * segment
    if last is None:
        failures.append("segment traces: no bound (a unit can starve)")
    else:
        free = last + 4
        decision_slot = (last + 3) // SLOT
        span = decision_slot + 2 + 5 + segment + region - 1
        print(f"segment traces (S = {segment}, L = {region}): last read {last} cycles after the unit starts, "
              f"unit free {free} cycles after it takes the request, next request of the unit at {3 * period}")
        print(f"  store span {span} slots of the {depth - 1} allowed")
        if free > 3 * period:
            failures.append(f"segment traces: unit free after {free} cycles, needed by {3 * period}")
        if span > depth - 1:
            failures.append(f"segment traces: store span {span}, at most {depth - 1}")

    long_read = segment * 12 + segment - 1 + region
    cases = []
    for end in range(1, segment + 1):
        cases.append([long_read + end, long_read + segment // 2, long_read])
        for short in range(1, segment - 1 + region + 1, 3):
            cases.append([long_read + end, short, long_read])
    for short in range(1, segment - 1 + region + 1):
        cases.append([short] * 6 + [long_read])
    for short in range(1, segment - 1 + region + 1, 5):
        cases.append([long_read, short, segment - 1 + region - short + 1, short, long_read])

    sequence_failures = 0
    held_sequences = 0
    held_slots = 0
    for lengths in cases:
        problems, drain_holds = schedule(game, lengths, segment, region, depth)
        held_sequences += int(drain_holds > 0)
        held_slots += drain_holds
        if problems:
            sequence_failures += 1
            if sequence_failures <= 10:
                failures.append(f"reads {lengths}: " + "; ".join(problems[:3]))
    print(f"read sequences: {len(cases)} run, {sequence_failures} with a held run slot; "
          f"{held_sequences} hold a drain slot's capture ({held_slots} slots in all); "
          f"{len(game.memo)} distinct unit searches")

    for line in failures:
        print(f"  {line}")
    print("SCHEDULE PASS" if not failures else "SCHEDULE FAIL")
    sys.exit(0 if not failures else 1)


if __name__ == "__main__":
    main()
