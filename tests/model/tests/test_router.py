# ----------------------------------------------------------------------------
# test_router.py  Header discards, path-table banks and source changes
# ----------------------------------------------------------------------------

from slice_case import EPOCH_NS, Case, by_line, counter, egress, frames_of, link_counter, no_issues

BASE = 120000
GAP = 10000


# ---- Header discards --------------------------------------------------------

def test_header_discards():
    case = Case(end_ns=400000)
    case.link(0)
    case.path(0, 3, 0x001)
    case.path(0, 6, 0x001, enable=False)
    case.output(0, mode=0, latency=2000)
    times = iter(BASE + GAP * k for k in range(20))
    good = [case.frame(0, next(times), 3, 64), case.frame(0, next(times), 3, 2048, seed=2)]
    wrong_path = [case.frame(0, next(times), 0x0103, 64), case.frame(0, next(times), 4, 64),
                  case.frame(0, next(times), 6, 64)]
    next(times)
    wrong_length = [case.frame(0, next(times), 3, length) for length in (60, 66, 0, 2052)]
    prediction = case.predict()
    assert no_issues(prediction) == []
    assert sorted(frame.label for frame in frames_of(prediction, 0)) == sorted("stim:%d" % n for n in good)
    assert counter(prediction, link_counter(0, 9)) == len(wrong_path)
    assert counter(prediction, link_counter(0, 10)) == len(wrong_length)


def test_runaway_frame_counts_length_error():
    # A 2052-byte payload is 2064 bytes without an end symbol, which is past the
    # runaway limit of 8 + 2048 + 4, so the receiver forces an end with LEN.
    case = Case(end_ns=300000)
    case.link(0)
    case.path(0, 3, 0x001)
    case.output(0, mode=0, latency=2000)
    case.frame(0, BASE, 3, 2052)
    prediction = case.predict()
    assert frames_of(prediction, 0) == []
    assert counter(prediction, link_counter(0, 10)) == 1
    assert counter(prediction, link_counter(0, 3)) == 1
    assert counter(prediction, link_counter(0, 0)) == 0


# ---- Banks ------------------------------------------------------------------

def test_bank_swap_takes_effect_at_next_frame():
    case = Case(end_ns=400000)
    case.link(0)
    case.path(0, 5, 0x002, bank=0)
    case.path(0, 5, 0x004, bank=1)
    for bank in (0, 1):
        case.output(1, mode=0, latency=2000, bank=bank)
        case.output(2, mode=0, latency=2000, bank=bank)
    before = case.frame(0, BASE, 5, 2048)
    case.write(0x0002, 0x2, at=EPOCH_NS + BASE - 11000 + 6000)
    after = case.frame(0, BASE + 50000, 5, 64, seed=2)
    case.write(0x0002, 0x2, at=EPOCH_NS + BASE + 60000)
    back = case.frame(0, BASE + 90000, 5, 64, seed=3)
    prediction = case.predict()
    assert no_issues(prediction) == []
    assert [frame.label for frame in frames_of(prediction, 1)] == ["stim:%d" % before, "stim:%d" % back]
    assert [frame.label for frame in frames_of(prediction, 2)] == ["stim:%d" % after]
    assert by_line(prediction, before).data == egress(5, BASE + 2000, 2048, 1)


def test_shadow_bank_write_does_not_route():
    case = Case(end_ns=300000)
    case.link(0)
    case.path(0, 5, 0x004, bank=1)
    case.output(2, mode=0, latency=2000)
    case.frame(0, BASE, 5, 64)
    prediction = case.predict()
    assert prediction.frames == []
    assert counter(prediction, link_counter(0, 9)) == 1


# ---- Source change between frames -------------------------------------------

def test_source_change_waits_for_frame_end():
    case = Case(end_ns=400000)
    case.link(0)
    case.link(1, rxphase=4)
    case.path(0, 1, 0x001)
    case.path(1, 2, 0x001)
    case.output(0, mode=0, latency=2000)
    assert case.quiet() < EPOCH_NS + BASE

    # The write lands about 6 us into a 41 us frame on link 0.
    old = case.frame(0, BASE, 1, 2048)
    case.write(0x0200, 0x0101, at=EPOCH_NS + BASE - 11000 + 6000)
    crossing = case.frame(1, BASE + 10004, 2, 2048, seed=2)
    late_old = case.frame(0, BASE + 60000, 1, 64, seed=3)
    new = case.frame(1, BASE + 80004, 2, 64, seed=4)
    prediction = case.predict()
    assert no_issues(prediction) == []
    labels = [frame.label for frame in frames_of(prediction, 0)]
    assert labels == ["stim:%d" % old, "stim:%d" % new]
    frame = by_line(prediction, old)
    assert frame.end_kind == "good" and frame.exact_length
    assert frame.data == egress(1, BASE + 2000, 2048, 1)
    assert by_line(prediction, new).data == egress(2, BASE + 80004 + 2000 + 16, 64, 4)
    assert crossing and late_old


# ---- Link disable -----------------------------------------------------------

def test_link_disable_refused_only_on_a_link_line():
    case = Case(end_ns=100000)
    case.link(0)
    partnered = case.write(0x0100, 0x0)
    case.write(0x0110, 0x4)
    issues = [issue for issue in case.predict().issues if issue.got == "link disable not modelled"]
    assert [issue.frame for issue in issues] == ["stim:%d" % partnered]
