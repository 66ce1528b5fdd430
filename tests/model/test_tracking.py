# Lock tracker and correlator tests

import functools

import numpy as np
import pytest

import rww_model as rm
import scenario
from scenario import START

# Enough drift steps to reach the bound with 256 moves and then carry the
# alignment two bits past the last offset.
BOUND_STEPS = rm.DRIFT_ALLOWANCE + rm.Config().offsets // 2 + 3


def locked_alignment(model, head):
    trace = model.trace_arrays()
    locked = trace["locked"] >= 0
    truth = scenario.true_positions(model, head, trace["cycle"])
    return (trace["x"] - truth)[locked]


@functools.lru_cache(maxsize=None)
def drift_run():
    delay = 2048
    head = rm.HeadTrack(delay=delay)
    first = scenario.verify_cycle(head, 600)
    head.drift = [(first + 150 * i, -1) for i in range(45)]
    head.drift += [(first + 150 * (45 + i), +1) for i in range(90)]
    lengths = [1050] * 21
    ports, config = scenario.build(lengths, head, rm.Config(delay=[delay] * rm.TRACKS))
    return scenario.run(ports, config), head


@functools.lru_cache(maxsize=None)
def bound_run(side):
    written = 0 if side == "min" else 0x3FFF
    config = rm.Config(delay=[written] * rm.TRACKS)
    delay = config.programmed_delay(0)
    head = rm.HeadTrack(delay=delay)
    first = scenario.verify_cycle(head, 300)
    step = -1 if side == "min" else +1
    head.drift = [(first + 70 * i, step) for i in range(BOUND_STEPS)]

    # End the wrap about 200 positions after the loss. A track with no
    # alignment in its window can still lock by chance, rarely at the
    # default LOCK_TH, and then loses lock again.
    length = 300 + 70 * BOUND_STEPS + 230
    sets = (length - rm.MIN_SET_BITS) // 1060
    ports, config = scenario.build([1060] * sets + [length - 1060 * sets], head, config)
    return scenario.run(ports, config), head


def window_offsets(model, head):
    """True alignment of every position as an offset of the current window."""
    trace = model.trace_arrays()
    truth = scenario.true_positions(model, head, trace["cycle"])
    return trace["cycle"], truth - trace["q"] + model.nominal


def test_phy_gaps_keep_lock():
    print("R3: PHY gaps of 1 to 64 positions on a locked track keep lock and alignment")
    head = rm.HeadTrack(delay=1021)
    lengths = [640] * 22
    gap_positions = []
    position = 800
    for length in range(1, 65):
        head.gaps.append((scenario.verify_cycle(head, position), length))
        gap_positions += range(position, position + length)
        position += length + 140
    ports, config = scenario.build(lengths, head)
    model = scenario.run(ports, config)

    kinds = [(e.kind, e.rule) for e in model.events]
    print(f"  decisions: {kinds}")
    assert kinds == [("lock", 1)] + [("move", 5)] * 3
    assert model.events[0].offset == model.nominal + 3
    offsets = locked_alignment(model, head)
    print(f"  compare position minus true position while locked: {set(offsets.tolist())}")
    assert set(offsets.tolist()) == {0}

    # classify each set from the gap positions it holds
    starts = scenario.set_starts(lengths)
    gaps = np.array(gap_positions)
    for report in model.reports[1:]:
        low, high = starts[report.sequence], starts[report.sequence + 1]
        flagged = int(((gaps >= low) & (gaps < high)).sum())
        expected = rm.DROPOUT if flagged > config.drop_th else rm.CLEAN
        print(f"  set 0x{report.tag:04x}: {flagged} gap positions, reported {report.name} "
              f"F={report.flagged} errors={report.errors}")
        assert (report.flagged, report.code, report.errors) == (flagged, expected, 0)
    assert len(model.reports) == len(lengths)


def test_drift_keeps_lock():
    print("R8: drift of 45 moves forward, then 90 back, keeps lock")
    model, head = drift_run()
    kinds = decision_counts(model)
    print(f"  decisions {kinds}, net moves from {model.moves_low} to {model.moves_high}, final {model.moves}")
    assert kinds.get("loss", 0) == 0 and kinds["lock"] == 1
    assert model.moves_high >= 40 and model.moves_low <= -40

    offsets = locked_alignment(model, head)
    print(f"  compare position minus true position while locked: {sorted(set(offsets.tolist()))}")
    assert set(offsets.tolist()) <= {-1, 0, 1}
    dropouts = [r.tag for r in model.reports[1:] if r.code == rm.DROPOUT]
    print(f"  reports {len(model.reports)}, dropouts after the first set {dropouts}, "
          f"largest error count {max(r.errors for r in model.reports[1:])}")
    assert not dropouts and len(model.reports) == 21


def decision_counts(model):
    counts = {}
    for event in model.events:
        counts[event.kind] = counts.get(event.kind, 0) + 1
    return counts


@pytest.mark.parametrize("run", ["drift", "min", "max"])
def test_scores_stay_in_range(run):
    print(f"R9: scores in the {run} run stay within 0 to 64 and match a direct count")
    model, _ = drift_run() if run == "drift" else bound_run(run)
    reference = scenario.reference_scores(model)
    scores = np.array(model.trace["scores"])
    print(f"  {len(scores)} positions, scores from {scores.min()} to {scores.max()}, "
          f"{len(scenario.events(model, 'move'))} moves")
    assert scores.min() >= 0 and scores.max() <= rm.WINDOW
    mismatch = np.flatnonzero((scores != reference).any(axis=1))
    assert mismatch.size == 0, f"first mismatch at position {mismatch[:1]}"


@pytest.mark.parametrize("side", ["min", "max"])
def test_drift_to_delay_bound(side):
    model, head = bound_run(side)
    e_min, e_max, _, _ = rm.delay_bounds(model.offsets)
    bound = e_min if side == "min" else e_max
    print(f"R10: drift from D={model.delay} toward the bound {bound}: the window stops, one loss")

    # the window stops at the bound
    moves = scenario.events(model, "move")
    effective = [model.delay - move.moves for move in moves]
    print(f"  {len(moves)} moves, effective delay from {effective[0]} to {effective[-1]}, "
          f"last move at cycle {moves[-1].cycle}")
    assert all(e_min <= e <= e_max for e in effective)
    assert effective[-1] == bound and len(moves) == rm.DRIFT_ALLOWANCE
    follows = [e.offset for e in scenario.events(model, "follow") if e.cycle > moves[-1].cycle]
    print(f"  after the last move the track follows from offset {follows[0]} to {follows[-1]}")
    assert follows[-1] in (0, model.offsets - 1)

    # lock holds while the alignment is inside the window
    cycles, offsets = window_offsets(model, head)
    trace = model.trace_arrays()
    inside = (offsets >= 0) & (offsets < model.offsets)
    leave = int(cycles[np.flatnonzero(~inside)[0]])
    acquired = scenario.events(model, "lock")[0].cycle
    held = (cycles >= acquired) & (cycles < leave)
    print(f"  locked at cycle {acquired}, alignment leaves the window at cycle {leave} "
          f"(offset {int(offsets[cycles == leave][0])})")
    assert inside[cycles < leave].all() and (trace["locked"][held] >= 0).all()
    before_leave = cycles[trace["locked"] >= 0] < leave
    assert set(locked_alignment(model, head)[before_leave].tolist()) <= {-1, 0, 1}

    # exactly one loss, by rule 2, once the alignment has left
    losses = scenario.events(model, "loss")
    print(f"  losses (cycle, rule): {[(e.cycle, e.rule) for e in losses]}, "
          f"{losses[0].cycle - leave} positions after the alignment left")
    assert [e.rule for e in losses] == [2]
    assert leave < losses[0].cycle <= leave + rm.WINDOW + rm.SEARCH_LATENCY + rm.SETTLE_POSITIONS
    assert len(scenario.events(model, "lock")) == 1

    # every position was checked against the buffer contents
    assert model.moves_low >= -rm.DRIFT_ALLOWANCE and model.moves_high <= rm.DRIFT_ALLOWANCE
    print(f"  buffer checked at {len(cycles)} positions: no unwritten or overwritten word read")


@pytest.mark.parametrize("shift", [-1, +1])
def test_gap_after_move(shift):
    print(f"(c) move of {'+1' if shift < 0 else '-1'}, 63 valid bits, then a 64-position PHY gap")
    lengths = [600] * 4
    head = rm.HeadTrack(delay=1024 + shift)
    ports, config = scenario.build(lengths, head)
    plain = scenario.run(ports, config)
    move = scenario.events(plain, "move")[0].cycle

    head.gaps.append((move + 63, 64))
    ports, config = scenario.build(lengths, head)
    model = scenario.run(ports, config)
    before = [(e.cycle, e.kind, e.offset) for e in plain.events]
    after = [(e.cycle, e.kind, e.offset) for e in model.events]
    print(f"  decisions without the gap {before}")
    print(f"  decisions with the gap    {after}")
    assert after == before

    reference = scenario.reference_scores(model)
    scores = np.array(model.trace["scores"])
    edge = 0 if shift > 0 else model.offsets - 1
    index = list(model.trace["cycle"]).index(move)
    print(f"  edge offset {edge} score from the move to 200 positions later: "
          f"{scores[index:index + 200:20, edge].tolist()}")
    assert scores.min() >= 0 and scores.max() <= rm.WINDOW
    assert np.array_equal(scores, reference)


@pytest.mark.parametrize("jump", [+10, -10])
def test_acquisition_over_boundary(jump):
    print(f"(d) acquisition jumping {jump:+d} across the first set boundary")
    lengths = [512, 600, 600, 600]
    head = rm.HeadTrack(delay=1024 - jump)
    first_usable = 455 if jump > 0 else 465
    head.gaps.append((START + 1024, first_usable))
    ports, config = scenario.build(lengths, head)
    model = scenario.run(ports, config)

    # the lock must move the compare position across position 512
    lock = scenario.events(model, "lock")[0]
    trace = model.trace_arrays()
    i = list(trace["cycle"]).index(lock.cycle)
    before, after = trace["x"][i - 1], trace["x"][i]
    print(f"  lock at cycle {lock.cycle} on offset {lock.offset}: compare position {before} -> {after}")
    assert min(before, after) < 512 <= max(before, after)

    tags = [r.tag for r in model.reports]
    print("  reports " + ", ".join(f"0x{r.tag:04x} {r.name}" for r in model.reports))
    assert tags == [0x0100 + i for i in range(len(lengths))]
    assert model.reports[0].code == rm.DROPOUT
    assert [r.code for r in model.reports[1:]] == [rm.DROPOUT, rm.CLEAN, rm.CLEAN]
    if jump > 0:
        # the jump closes the first set and opens the second without their skipped bits
        assert not model.reports[0].with_bit
        assert model.reports[1].unlocked and model.reports[1].flagged == 0


def test_active_start():
    print("active start: the track starts once q - m - H reaches 0, earlier bits are ignored")
    lengths = [600] * 3
    head = rm.HeadTrack(delay=1027)
    ports, config = scenario.build(lengths, head)
    clean = scenario.run(ports, config)

    # the first processed position has its lowest offset at position 0
    trace = clean.trace_arrays()
    first = int(trace["cycle"][0])
    print(f"  first position at cycle {first}, q {trace['q'][0]}, lowest compared position "
          f"{int((trace['q'] - clean.nominal).min())}")
    assert first == START + config.programmed_delay(0) + clean.nominal
    assert trace["q"][0] - trace["moves"][0] - clean.nominal == 0
    assert (trace["q"] - clean.nominal >= 0).all()

    # random bits before the start change nothing
    head.bursts.append((first - 40, 40))
    noisy_ports, config = scenario.build(lengths, head)
    changed = int(((noisy_ports.det_bit ^ ports.det_bit) & 1).sum())
    noisy = scenario.run(noisy_ports, config)
    before = [(e.cycle, e.kind, e.offset) for e in clean.events]
    after = [(e.cycle, e.kind, e.offset) for e in noisy.events]
    print(f"  {changed} verify bits changed before the start, decisions {before}")
    assert changed > 0 and after == before
    summary = [(r.code, r.errors, r.cycle) for r in clean.reports]
    assert [(r.code, r.errors, r.cycle) for r in noisy.reports] == summary
    assert np.array_equal(np.array(noisy.trace["scores"]), scenario.reference_scores(noisy))

    # the first set is opened in step 1 at the first position and reported dropout
    print(f"  first set opened at cycle {clean.pass_cycles[0]}, reported {clean.reports[0].name}")
    assert clean.pass_cycles[0] == first and clean.reports[0].code == rm.DROPOUT


def burst_over_end(lengths, head):
    # Pick the first burst start whose loss of lock jumps the compare position
    # over the end of the second set. The drift of the head is over before the
    # burst, so the burst is placed at its final delay.
    end = lengths[0] + lengths[1]
    drift = sum(step for _, step in head.drift)
    for position in range(end - 80, end - 30, 2):
        trial = rm.HeadTrack(delay=head.delay, drift=list(head.drift), gaps=list(head.gaps))
        trial.bursts.append((scenario.verify_cycle(trial, position) + drift, 80))
        ports, config = scenario.build(lengths, trial)
        model = scenario.run(ports, config)
        if not model.reports[1].with_bit:
            return model, position
    raise AssertionError("no burst start gives a jump over the end of the set")


def test_skipped_bits_dropout():
    print("jump rules: a set closed in step 1 is dropout, the set opened there starts unlocked")
    lengths = [512, 600, 600]
    nominal = rm.Config().offsets // 2
    head = rm.HeadTrack(delay=1024 + nominal - 1)

    # Lock late at offset 1, so the second set starts locked with L well below H.
    # Unlocked, the compare position runs H - 1 bits ahead of the true one, so
    # the gap ends H + 64 positions before the second set.
    head.gaps.append((scenario.verify_cycle(head, 0), lengths[0] - nominal - 64))

    # Lengthen the delay by one bit every 80 positions through the second set.
    # Each step takes L down by one, so the moves toward H leave L well below
    # it at the end of the set, whatever the value of OFFSETS.
    first = scenario.verify_cycle(head, 520)
    head.drift = [(first + 80 * i, +1) for i in range(7)]

    model, position = burst_over_end(lengths, head)
    loss = scenario.events(model, "loss")[0]
    trace = model.trace_arrays()
    index = list(trace["cycle"]).index(loss.cycle)
    before, after = int(trace["x"][index - 1]), int(trace["x"][index])
    locked = int(trace["locked"][index - 1])
    print(f"  80-bit burst at position {position}, loss at cycle {loss.cycle} from L={locked}: "
          f"compare position {before} -> {after}, set end {sum(lengths[:2])}")
    assert before + 1 < sum(lengths[:2]) <= after

    # the second set saw only locked, usable bits and is dropout for its skipped bits
    skipped, opened = model.reports[1], model.reports[2]
    print(f"  set 0x{skipped.tag:04x}: {skipped.name}, closed without its last bits, unlocked flag "
          f"{skipped.unlocked}, F={skipped.flagged}, errors={skipped.errors}")
    assert skipped.code == rm.DROPOUT and not skipped.with_bit
    assert not skipped.unlocked and skipped.flagged == 0
    print(f"  set 0x{opened.tag:04x}: {opened.name}, unlocked flag {opened.unlocked}")
    assert opened.unlocked and opened.code == rm.DROPOUT


def test_flagged_count_saturates():
    print("F: 1,200 unusable bits in one set saturate the flagged count at 1,023")
    lengths = [512, 1400, 600]
    head = rm.HeadTrack(delay=1024)
    head.gaps.append((scenario.verify_cycle(head, 600), 1200))
    ports, config = scenario.build(lengths, head)
    model = scenario.run(ports, config)
    print("  reports " + ", ".join(f"0x{r.tag:04x} {r.name} F={r.flagged}" for r in model.reports))
    assert model.reports[1].flagged == rm.COUNT_LIMIT and model.reports[1].code == rm.DROPOUT
    assert not scenario.events(model, "loss") and model.reports[2].code == rm.CLEAN


def test_first_codeword_with_errors():
    print("(e) 20 bit errors in the first 60 bits of the first codeword")
    lengths = [600] * 4
    head = rm.HeadTrack(delay=1019)
    rng = np.random.default_rng(7)
    positions = rng.choice(60, 20, replace=False)
    head.errors = [scenario.verify_cycle(head, int(p)) for p in positions]
    ports, config = scenario.build(lengths, head)
    model = scenario.run(ports, config)

    lock = scenario.events(model, "lock")
    print(f"  locks {[(e.cycle, e.offset) for e in lock]}, losses {len(scenario.events(model, 'loss'))}")
    print("  reports " + ", ".join(f"0x{r.tag:04x} {r.name}" for r in model.reports))
    assert len(lock) == 1 and lock[0].offset == model.nominal + 5
    assert not scenario.events(model, "loss")
    assert model.reports[0].code == rm.DROPOUT
    assert [r.code for r in model.reports[1:]] == [rm.CLEAN] * 3


def burst_seed(lengths, head, config, cycle, length):
    # Pick the first seed whose burst has more wrong bits than BURST_TH.
    for seed in range(100):
        ports, _ = scenario.build(lengths, head, config, seed=seed)
        delay = head.true_delay(ports.cycles)
        cycles = np.arange(cycle, cycle + length)
        written = ports.fmt_bit[cycles - delay[cycles]] & 1
        wrong = int(((ports.det_bit[cycles] & 1) != written).sum())
        if wrong > config.burst_th:
            return seed, wrong
    raise AssertionError("no seed gives a burst above BURST_TH")


def test_drift_step_and_burst():
    print("(f) a one-bit drift step leaves a codeword clean, a 16-bit random burst is still burst")
    lengths = [600] * 5
    config = rm.Config()
    head = rm.HeadTrack(delay=1024)
    head.drift = [(scenario.verify_cycle(head, 1500), -1)]
    burst = scenario.verify_cycle(head, 2100) - 1
    head.bursts = [(burst, 16)]
    seed, wrong = burst_seed(lengths, head, config, burst, 16)
    ports, _ = scenario.build(lengths, head, config, seed=seed)
    model = scenario.run(ports, config)

    print("  reports " + ", ".join(f"0x{r.tag:04x} {r.name} errors={r.errors}" for r in model.reports))
    print(f"  decisions {[(e.kind, e.offset) for e in model.events]}")
    step_set, burst_set = model.reports[2], model.reports[3]
    assert step_set.code == rm.CLEAN and step_set.errors <= rm.STEP_COST
    assert scenario.events(model, "follow")
    print(f"  burst with {wrong} wrong bits of 16 (seed {seed}) reported with {burst_set.errors} errors")
    assert burst_set.code == rm.BURST and burst_set.errors > config.burst_th
    assert [r.code for r in model.reports[4:]] == [rm.CLEAN]
