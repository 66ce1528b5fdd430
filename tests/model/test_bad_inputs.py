# Model checks on bad inputs

import pytest

import rww_model as rm
import scenario


def test_short_set_rejected():
    print("input rule: a set shorter than 512 bits is rejected")
    ports = rm.formatter_stream(3000, [(10, [(1, 600), (2, 300), (3, 600)])])
    with pytest.raises(rm.ModelInputError, match="300 bits long"):
        rm.write_side(ports)


def test_early_wrap_rejected():
    print("input rule: a wrap that starts before every track has reported the last set is rejected")
    lengths = [(1, 600), (2, 600)]
    ports = rm.formatter_stream(6000, [(10, lengths), (1300, [(3, 600), (4, 600)])])
    heads = {t: rm.HeadTrack(delay=1024) for t in range(rm.TRACKS)}
    rm.detector_stream(ports, heads)
    with pytest.raises(rm.ModelInputError, match="before track"):
        rm.run_channel(ports, rm.Config())


def test_tag_reuse_rejected():
    print("input rule: the low tag bits of a set that is not complete are not used again")
    config = rm.Config(track_enable=0b11)
    reports = [
        rm.Report(0, 100, 0, 0, 0x0110, rm.CLEAN, 0, 0, False, True),
        rm.Report(0, 700, 0, 1, 0x0210, rm.CLEAN, 0, 0, False, True),
    ]
    with pytest.raises(rm.ModelInputError, match="reuses index 0x10"):
        rm.run_mapper(reports, config, 1000)


def test_score_restart_caught(monkeypatch):
    print("R9 check: a window move that restarts the scores and keeps the histories is caught")

    def restart(self, direction):
        self.scores[:] = 0

    monkeypatch.setattr(rm.TrackModel, "shift_window", restart)
    head = rm.HeadTrack(delay=1020)
    ports, config = scenario.build([600] * 3, head)
    with pytest.raises(rm.ModelCheckError, match="scores"):
        scenario.run(ports, config, trace=False)


def test_unwritten_read_caught(monkeypatch):
    print("R10 check: a window that drifts into the word being written is caught")
    _, e_max, _, d_max = rm.delay_bounds(rm.Config().offsets)
    monkeypatch.setattr(rm, "delay_bounds", lambda offsets: (40, e_max, 60, d_max))
    config = rm.Config(delay=[100] * rm.TRACKS)
    head = rm.HeadTrack(delay=100)
    first = scenario.verify_cycle(head, 300)
    head.drift = [(first + 80 * i, -1) for i in range(40)]
    ports, config = scenario.build([1000] * 4, head, config)
    with pytest.raises(rm.ModelCheckError, match="unwritten word"):
        scenario.run(ports, config, trace=False)


def test_overwritten_read_caught(monkeypatch):
    print("R10 check: a window older than the buffer keeps is caught")
    e_min, _, d_min, _ = rm.delay_bounds(rm.Config().offsets)
    monkeypatch.setattr(rm, "delay_bounds", lambda offsets: (e_min, 17000, d_min, 16383))
    config = rm.Config(delay=[16383] * rm.TRACKS)
    head = rm.HeadTrack(delay=16383)
    ports, config = scenario.build([600] * 29, head, config)
    with pytest.raises(rm.ModelCheckError, match="overwritten"):
        scenario.run(ports, config, trace=False)
