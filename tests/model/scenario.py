# Single-track scenarios

import numpy as np

import rww_model as rm

START = 10
TAIL = 200


def build(lengths, head, config=None, track=0, first_tag=0x0100, seed=5):
    config = config or rm.Config()
    drift = sum(abs(step) for _, step in head.drift)
    cycles = START + sum(lengths) + max(head.delay, config.programmed_delay(track)) + drift + TAIL
    sets = [(first_tag + i, length) for i, length in enumerate(lengths)]
    ports = rm.formatter_stream(cycles, [(START, sets)], seed=seed)
    rm.detector_stream(ports, {track: head}, seed=seed + 1)
    return ports, config


def run(ports, config, track=0, trace=True):
    _, models = rm.simulate_tracks(ports, config, tracks=[track], trace=[track] if trace else [])
    return models[track, 0]


def verify_cycle(head, position):
    return START + head.delay + position


def set_starts(lengths):
    return [int(p) for p in np.cumsum([0] + list(lengths))]


def true_positions(model, head, cycles):
    return cycles - START - head.true_delay(cycles.max() + 1)[cycles]


def reference_scores(model):
    """Scores counted directly from the verify bits of the last 64 positions."""
    trace = model.trace_arrays()
    bits = model.wrap.bits[model.track].astype(np.int64)
    q, moves = trace["q"], trace["moves"]
    usable, bit = trace["usable"].astype(bool), trace["bit"]
    offsets, nominal = model.offsets, model.nominal
    scores = np.zeros((len(q), offsets), np.int64)
    for i in range(len(q)):
        source = i - np.arange(min(rm.WINDOW, i + 1))
        offset = np.arange(offsets)[None, :] + (moves[i] - moves[source])[:, None]
        position = q[source][:, None] + offset - nominal
        inside = (offset >= 0) & (offset < offsets) & (position >= 0) & (position < len(bits))
        written = bits[np.clip(position, 0, len(bits) - 1)]
        agree = inside & usable[source][:, None] & (written == bit[source][:, None])
        scores[i] = agree.sum(axis=0)
    return scores


def events(model, *kinds):
    return [event for event in model.events if event.kind in kinds]
