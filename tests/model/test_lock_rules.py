# Lock tracker rules on fixed search results

import pytest

import rww_model as rm

DECISION = 1000
OFFSETS = rm.Config().offsets
H = OFFSETS // 2


def tracker(locked, result, delay=1024, moves=0, last_move=None):
    ports = rm.formatter_stream(1200, [(0, [(0x0100, 1100)])])
    wrap = rm.write_side(ports)[0]
    model = rm.TrackModel(0, rm.Config(delay=[delay] * rm.TRACKS), wrap)
    model.locked = locked
    model.moves = moves
    model.last_move = last_move
    for _ in range(rm.SEARCH_LATENCY):
        model.results.append(result)
    return model


def outcome(model):
    return [(event.kind, event.rule, model.locked) for event in model.events]


# Results are (B, S_B, S_L-1, S_L, S_L+1, U), at the reset thresholds 52, 24, 4.
# A track locked at H makes no move, so every rule below is seen alone.
RULES = [
    ("lock at the threshold", None, (H + 4, 52, 0, 0, 0, 64), [("lock", 1, H + 4)]),
    ("no lock below it", None, (H + 4, 51, 0, 0, 0, 64), []),
    ("drift step: loss only counted against the best neighbour", H, (H + 1, 50, 20, 30, 50, 64),
     [("follow", 4, H + 1)]),
    ("loss when all three alignments disagree", H, (H, 39, 20, 39, 20, 64), [("loss", 2, None)]),
    ("loss to a distant offset", H, (H + 9, 52, 48, 45, 30, 64), [("loss", 3, None)]),
    ("distant offset short of S_A + FOLLOW_TH", H, (H + 9, 52, 49, 47, 30, 64), []),
    ("follow on equal neighbours goes to L+1", H, (H - 1, 40, 40, 36, 40, 60), [("follow", 4, H + 1)]),
    ("follow to the higher neighbour", H, (H - 1, 41, 41, 36, 40, 60), [("follow", 4, H - 1)]),
    ("no follow short of FOLLOW_TH", H, (H - 1, 39, 39, 36, 30, 60), []),
]


@pytest.mark.parametrize("name, locked, result, expected", RULES, ids=[rule[0] for rule in RULES])
def test_rule(name, locked, result, expected):
    print(f"lock rules: {name}")
    model = tracker(locked, result)
    model.decide(DECISION)
    print(f"  L={locked}, result {result}: {outcome(model)}")
    assert outcome(model) == expected


def test_neighbour_outside_window():
    print("search result: a neighbour outside the window scores 0")
    model = tracker(OFFSETS - 1, (0,) * 6)
    model.scores[:] = range(1, OFFSETS + 1)
    assert model.locked_scores() == (OFFSETS - 1, OFFSETS, 0)
    model.locked = 0
    assert model.locked_scores() == (0, 1, 2)


def test_move_spacing():
    print("rule 5: a move at position n allows the next one at n+64")
    result = (H + 1, 40, 30, 40, 30, 64)
    early = tracker(H + 1, result, last_move=DECISION - rm.MOVE_SPACING + 1)
    early.decide(DECISION)
    spaced = tracker(H + 1, result, last_move=DECISION - rm.MOVE_SPACING)
    spaced.decide(DECISION)
    print(f"  63 positions after a move: {outcome(early)}, 64 positions after: {outcome(spaced)}")
    assert outcome(early) == [] and outcome(spaced) == [("move", 5, H)]
    assert spaced.moves == 1


def test_move_at_bound_not_made():
    print("rule 5: a move past the smallest effective delay is not made and lock is kept")
    e_min, _, d_min, _ = rm.delay_bounds(OFFSETS)
    moves = d_min - e_min
    toward = tracker(H + 1, (H + 1, 40, 30, 40, 30, 64), delay=d_min, moves=moves)
    toward.decide(DECISION)
    away = tracker(H - 1, (H - 1, 40, 30, 40, 30, 64), delay=d_min, moves=moves)
    away.decide(DECISION)
    print(f"  at D - m = {d_min - moves}: toward the bound {outcome(toward)}, away {outcome(away)}")
    assert outcome(toward) == [] and toward.moves == moves
    assert outcome(away) == [("move", 5, H)] and away.moves == moves - 1


@pytest.mark.parametrize("kind", ["lock", "loss", "follow", "move"])
def test_settling(kind):
    print(f"settling: no decision for 4 positions after a {kind}")
    start = {
        "lock": (None, (H + 4, 52, 0, 0, 0, 64)),
        "loss": (H, (H, 39, 20, 39, 20, 64)),
        "follow": (H, (H - 1, 41, 41, 36, 40, 60)),
        "move": (H + 1, (H + 1, 40, 30, 40, 30, 64)),
    }[kind]
    model = tracker(*start)
    model.decide(DECISION)
    assert [event.kind for event in model.events] == [kind]

    # offer a lock or a loss at every later position
    for n in range(DECISION + 1, DECISION + rm.SETTLE_POSITIONS + 2):
        offer = (H - 7, 60, 0, 0, 0, 64) if model.locked is None else (model.locked, 30, 0, 10, 0, 64)
        model.results.extend([offer] * rm.SEARCH_LATENCY)
        model.decide(n)
    cycles = [event.cycle - DECISION for event in model.events]
    print(f"  decisions at positions {cycles} relative to the {kind}")
    assert cycles == [0, rm.SETTLE_POSITIONS + 1]
