"""Lock-step drift of two slice pipes fed by one compressed input port that alternates strictly."""

import sys
from dataclasses import dataclass

from .block import route_input
from .casefile import read_case
from .codec import Geometry
from .constants import INPUT_FIFO_WORDS
from .stream import decode_slice


@dataclass
class DriftResult:
    completed: bool
    cycles: int
    slots: int
    peak_occupancy: dict


def lockstep(demands, port_pipes, depth):
    """Run the slots of both pipes against input FIFOs of the given depth.

    demands[pipe][slot] says whether the pipe's decoder takes a word before that slot.
    port_pipes lists the pipe of every word on the port, in port order. A slot is
    admitted to every pipe at once, and only when each pipe holds the word it demands.
    A word written in one cycle can be taken in the next. The port moves at most one
    word a cycle and waits while the FIFO of the pipe whose turn it is is full.
    """
    pipes = sorted(demands)
    total = len(demands[pipes[0]])
    occupancy = {p: 0 for p in pipes}
    peak = {p: 0 for p in pipes}
    slot = 0
    sent = 0
    cycles = 0

    while slot < total:
        cycles += 1
        moved = False

        # admission
        if all(occupancy[p] > 0 or not demands[p][slot] for p in pipes):
            for p in pipes:
                if demands[p][slot]:
                    occupancy[p] -= 1
            slot += 1
            moved = True

        # port
        if sent < len(port_pipes):
            pipe = port_pipes[sent]
            if occupancy[pipe] < depth:
                occupancy[pipe] += 1
                peak[pipe] = max(peak[pipe], occupancy[pipe])
                sent += 1
                moved = True

        # nothing can change after a cycle without a move
        if not moved:
            return DriftResult(False, cycles, slot, peak)

    return DriftResult(True, cycles, slot, peak)


def demand_drift(demands):
    """Largest lead of one pipe's word demand over the other's at the same slot."""
    count = {p: 0 for p in demands}
    lead = 0
    for flags in zip(*(demands[p] for p in sorted(demands))):
        for p, flag in zip(sorted(demands), flags):
            count[p] += flag
        values = list(count.values())
        lead = max(lead, max(values) - min(values))
    return lead


def smallest_depth(demands, port_pipes, limit=64):
    for depth in range(1, limit + 1):
        if lockstep(demands, port_pipes, depth).completed:
            return depth
    return None


def case_demands(folder):
    case = read_case(folder)
    geometry = Geometry(case["width"], case["height"])
    streams, _ = route_input(case["cin"], case["pipes"])
    demands = {p: decode_slice(words, geometry, case["rows"]).demands
               for p, words in streams.items()}
    return demands, [w.pipe for w in case["cin"]]


def main(argv):
    for folder in argv:
        demands, port_pipes = case_demands(folder)
        run = lockstep(demands, port_pipes, INPUT_FIFO_WORDS)
        print(f"{folder}: lead {demand_drift(demands)} words, smallest depth "
              f"{smallest_depth(demands, port_pipes)}, depth {INPUT_FIFO_WORDS} "
              f"{'completes' if run.completed else 'deadlocks'} in {run.cycles} cycles "
              f"with peak occupancy {run.peak_occupancy}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
