"""Lock-step drift of two slice pipes fed by one compressed input port that alternates strictly."""

from dataclasses import dataclass

from .block import alternate
from .constants import INPUT_FIFO_WORDS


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


def job_drift(result, depth=INPUT_FIFO_WORDS):
    """Drift figures of a job run through the block model (both pipes enabled)."""
    demands = {p: result.slices_in[p].demands for p in result.slices_in}
    port_pipes = [w.pipe for w in alternate({p: result.slices_in[p].words for p in demands})]
    return (lockstep(demands, port_pipes, depth), smallest_depth(demands, port_pipes),
            demand_drift(demands))
