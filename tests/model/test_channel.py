# Channel, mapper and counter tests

import types

import numpy as np

import rww_model as rm

START = 10


def channel(lengths, first_tag, config, shifts, faults, tail=60, seed=41):
    sets = [(first_tag + i, length) for i, length in enumerate(lengths)]
    heads = {t: rm.HeadTrack(delay=config.programmed_delay(t) + shifts[t]) for t in range(rm.TRACKS)}
    starts = np.cumsum([0] + list(lengths))
    for track, kind, set_index, offset, length in faults:
        cycle = START + heads[track].delay + int(starts[set_index]) + offset
        if kind == "errors":
            heads[track].errors += [cycle + 37 * i for i in range(length)]
        else:
            getattr(heads[track], kind).append((cycle, length))
    cycles = START + sum(lengths) + max(h.delay for h in heads.values()) + tail
    ports = rm.formatter_stream(cycles, [(START, sets)], seed=seed)
    rm.detector_stream(ports, heads, seed=seed + 1)
    return ports, heads


def test_last_set_of_wrap():
    print("(a) the last set of a wrap is reported and requested once its last verify bit is in")
    lengths = [560, 600, 520, 640]
    config = rm.Config(delay=[500 + 40 * t for t in range(rm.TRACKS)])
    shifts = [t % 7 - 3 for t in range(rm.TRACKS)]
    faults = [(6, "bursts", 3, 300, 40), (9, "dropouts", 3, 200, 30)]
    ports, heads = channel(lengths, 0x0200, config, shifts, faults)
    result = rm.run_channel(ports, config)

    # every track closes the last set with the last verify bit of the wrap
    last_cycles = []
    for track in range(rm.TRACKS):
        report = result.tracks[track, 0].reports[-1]
        expected = START + heads[track].delay + sum(lengths) - 1
        last_cycles.append(report.cycle)
        assert (report.tag, report.cycle, report.with_bit) == (0x0203, expected, True), track
    print(f"  last reports at the cycles of the last verify bits, {min(last_cycles)} to {max(last_cycles)}")

    request = result.requests[-1]
    print(f"  last request tag 0x{request.tag:04x} mask 0x{request.mask:04x}, completed at cycle "
          f"{request.complete_cycle}, on the ports at {request.output_cycle}")
    assert (request.tag, request.mask) == (0x0203, 1 << 6 | 1 << 9)
    assert request.complete_cycle == max(last_cycles) + rm.MAPPER_ARRIVAL
    assert request.output_cycle - max(last_cycles) == 10
    assert not result.unfinished


def test_tags_masks_and_counters():
    print("R1: requests carry all 16 tag bits across a 256 boundary, masks leave out disabled tracks")
    lengths = [600, 560, 640, 600, 580]
    enable = 0xFFFF & ~(1 << 12 | 1 << 13)
    config = rm.Config(delay=[420 + 53 * t for t in range(rm.TRACKS)], track_enable=enable)
    half = config.offsets // 2
    shifts = [(5 * t) % (config.offsets - 1) - (half - 1) for t in range(rm.TRACKS)]
    faults = [
        (2, "bursts", 1, 200, 40),
        (5, "dropouts", 2, 100, 30),
        (7, "errors", 3, 100, 3),
        (12, "bursts", 2, 300, 40),
        (0, "gaps", 4, 250, 20),
    ]
    ports, _ = channel(lengths, 0x02FE, config, shifts, faults)
    result = rm.run_channel(ports, config)

    words = result.request_words()
    print("  requests " + ", ".join(f"0x{tag:04x}/0x{mask:04x}" for tag, mask in words))
    assert words == [(0x02FE, enable), (0x02FF, 1 << 2), (0x0300, 1 << 5), (0x0302, 1 << 0)]

    counters = result.counter_words()
    print(f"  counters of tracks 0, 2, 5, 7, 12: {[counters[t] for t in (0, 2, 5, 7, 12)]}")
    burst_errors = result.tracks[2, 0].reports[1].errors
    assert counters[2] == [burst_errors, 1, 1, 0]
    assert counters[5] == [0, 0, 2, 0]
    assert counters[7] == [3, 0, 1, 0]
    assert counters[12][1:] == [1, 1, 0]
    assert counters[0] == [0, 0, 2, 0]
    assert all(counters[t] == [0, 0, 1, 0] for t in (1, 3, 4, 6, 8, 9, 10, 11, 13, 14, 15))


def report(track, cycle, sequence, tag, code):
    return rm.Report(track, cycle, 0, sequence, tag, code, 0, 0, False, True)


def test_mapper_order():
    print("mapper: lowest track first, same-tag reports merged, clearing write, disabled track ignored")
    config = rm.Config(track_enable=0b0111)
    reports = [
        report(0, 100, 0, 0x10, rm.CLEAN),
        report(3, 100, 0, 0x10, rm.BURST),
        report(0, 300, 1, 0x11, rm.DROPOUT),
        report(1, 300, 0, 0x10, rm.CLEAN),
        report(2, 300, 0, 0x10, rm.BURST),
        report(2, 302, 1, 0x11, rm.BURST),
        report(1, 400, 1, 0x11, rm.CLEAN),
        report(0, 600, 2, 0x12, rm.CLEAN),
        report(1, 600, 2, 0x12, rm.CLEAN),
        report(2, 601, 2, 0x12, rm.CLEAN),
    ]
    requests, overflow = rm.run_mapper(reports, config, 1000)
    summary = [(r.tag, r.mask, r.complete_cycle, r.output_cycle) for r in requests]
    print(f"  requests (tag, mask, completed, on the ports): {summary}")
    assert summary == [(0x10, 0b100, 306, 311), (0x11, 0b101, 405, 410)]
    assert overflow == 0


def test_queue_overflow():
    print("rewrite queue: 256 entries behind the output register, overflow counted, order kept")
    requests = [rm.Request(i, 1, 0, i, 2 * i, 2 * i + 5) for i in range(300)]
    overflow = rm.queue_requests(requests, 2000, ready=lambda cycle: False)
    shown = [r.tag for r in requests if r.output_cycle is not None]
    print(f"  ready held low: {len(shown)} request on the ports, {overflow} dropped")
    assert shown == [0] and overflow == 300 - 1 - rm.QUEUE_DEPTH

    requests = [rm.Request(i, 1, 0, i, 0, 2 * i) for i in range(300)]
    overflow = rm.queue_requests(requests, 5000, ready=lambda cycle: cycle % 3 == 0)
    cycles = [r.output_cycle for r in requests]
    print(f"  ready one cycle in three: last request on the ports at cycle {cycles[-1]}, {overflow} dropped")
    assert overflow == 0 and cycles == sorted(cycles) and len(set(cycles)) == len(cycles)


def test_counter_saturation():
    print("counters: bit errors saturate at 24 bits, the others at 16 bits")
    reports = [report(0, 0, i, 0, rm.BURST) for i in range(70000)]
    for item in reports:
        item.errors = 1023
    reports += [report(0, 0, 0, 0, rm.DROPOUT)] * 70000
    events = [rm.Event(0, "loss", 2, None, 0)] * 70000
    counters = rm.count_events({(0, 0): types.SimpleNamespace(reports=reports, events=events)})
    print(f"  track 0: {counters[0]}")
    assert counters[0] == dict(bit_errors=0xFFFFFF, bursts=0xFFFF, dropouts=0xFFFF, lock_losses=0xFFFF)


def test_delay_clamp():
    print("DELAY: bits 13:0 are kept and clamped to the programmed delay range")
    config = rm.Config()
    _, _, d_min, d_max = rm.delay_bounds(config.offsets)
    writes = [0, d_min - 1, d_min, d_min + 1, d_max, d_max + 1, 0x3FFF, 0x4000 | 100, 0xFFFF]
    config.delay = writes + [1024] * (rm.TRACKS - len(writes))
    delays = [config.programmed_delay(t) for t in range(len(writes))]
    print(f"  range {d_min} to {d_max} at OFFSETS = {config.offsets}: writes {writes} give {delays}")
    assert delays == [d_min, d_min, d_min, d_min + 1, d_max, d_max, d_max, d_min, d_max]

    # check the bounds across the legal range of OFFSETS
    for offsets, expected in ((24, (152, 16232, 408, 15976)), (32, (160, 16224, 416, 15968)),
                              (48, (176, 16208, 432, 15952))):
        assert rm.delay_bounds(offsets) == expected
    assert 24 <= config.offsets <= 48

    words = rm.Config.from_words([1024] * rm.TRACKS, 0x00041834, 0x00100008, 0xFFFF0000)
    assert (words.lock_th, words.loss_th, words.follow_th, words.burst_th, words.drop_th) == (52, 24, 4, 8, 16)
    assert (words.lock_word, words.classify_word, words.ctrl_word) == (0x00041834, 0x00100008, 0xFFFF0000)
