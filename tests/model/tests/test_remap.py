# ----------------------------------------------------------------------------
# test_remap.py  Banks, swaps, refusals and selection across a swap
# ----------------------------------------------------------------------------

import io

from fhs_model import compare
from fhs_model.model import router_cycles
from slice_case import EPOCH_NS, Case, by_line, counter, frames_of, link_counter, no_issues

BASE = 200032                  # s = BASE + 48 is 0 mod 80, a cycle that 20 ns grids reach
REFUSED = 384 + 3
SWAP_TIME = 0x0010
CTRL = 0x0002


def remap_counter(output):
    return 672 + output


def t_rx_at(cycle, symbol=1, step=20):
    """Largest T_rx on a 20 ns grid whose symbol reaches the router in exactly cycle."""
    t_rx = cycle - 20 * symbol - 200
    t_rx -= t_rx % step
    found = None
    while router_cycles(t_rx, symbol)[0] <= cycle:
        if router_cycles(t_rx, symbol) == (cycle, cycle):
            found = t_rx
        t_rx += step
    assert found is not None
    return found


def both_banks(case, output, source, latency=2000, mode=0, latency_new=None, source_new=None, mode_new=None):
    case.output(output, mode=mode, source=source, latency=latency, bank=0)
    case.output(output, mode=mode if mode_new is None else mode_new,
                source=source if source_new is None else source_new,
                latency=latency if latency_new is None else latency_new, bank=1)


def timed_swap(case, target):
    """SWAP_TIME and CTRL.swap_at_time at the cursor; returns cycle s."""
    case.write(SWAP_TIME, target)
    case.write(CTRL, 0x4)
    assert case.quiet() - EPOCH_NS < target
    return target + 48


# ---- Bank of each frame -----------------------------------------------------

def test_timed_swap_takes_new_bank_from_cycle_s():
    case = Case(end_ns=400000)
    case.link(0)
    case.path(0, 5, 0x001, bank=0)
    case.path(0, 5, 0x001, bank=1)
    both_banks(case, 0, 0, latency=2000, latency_new=3000)
    s = timed_swap(case, BASE)
    early = case.frame(0, t_rx_at(s - 16), 5, 64)
    late = case.frame(0, t_rx_at(s) + 4000, 5, 64, seed=2)
    prediction = case.predict()
    assert no_issues(prediction) == []
    assert by_line(prediction, early).departure - by_line(prediction, early).t_rx < 2020
    assert 3000 <= by_line(prediction, late).departure - by_line(prediction, late).t_rx < 3020
    assert prediction.swaps[0][0].s == (s, s)


def test_first_header_byte_in_cycle_s_takes_new_bank():
    case = Case(end_ns=400000)
    for link in (0, 1):
        case.link(link)
        case.path(link, 5, 0x001, bank=0)
        case.path(link, 5, 0x002, bank=1)
    both_banks(case, 0, 0)
    both_banks(case, 1, 1)
    s = timed_swap(case, BASE)
    before = case.frame(0, t_rx_at(s - 16), 5, 64)
    at = case.frame(1, t_rx_at(s), 5, 64, seed=2)
    prediction = case.predict()
    assert no_issues(prediction) == []
    assert [frame.label for frame in frames_of(prediction, 0)] == ["stim:%d" % before]
    assert [frame.label for frame in frames_of(prediction, 1)] == ["stim:%d" % at]


# ---- Refusals ---------------------------------------------------------------

def test_refusals_counted():
    case = Case(end_ns=600000)
    case.link(0)
    case.path(0, 5, 0x001, bank=0)
    case.path(0, 5, 0x001, bank=1)
    both_banks(case, 0, 0)
    s = timed_swap(case, BASE)
    case.write(0x0201, 2500)                            # bank 0 while armed
    case.frame(0, s - 4000, 5, 2048)                    # in progress at s, pending for 41 us
    case.host_ns = EPOCH_NS + s + 1000
    case.write(CTRL, 0x2)                               # second swap while pending
    case.write(0x0201, 2500)                            # shadow write while pending
    case.write(SWAP_TIME, 5)                            # SWAP_TIME while pending
    case.host_ns = EPOCH_NS + s + 60000
    case.write(0x0209, 2600)                            # active bank 1 after completion
    case.write(0x0201, 2700)                            # shadow bank 0, taken
    prediction = case.predict()
    assert no_issues(prediction) == []
    assert counter(prediction, REFUSED) == 5
    assert prediction.swaps[0][0].new_bank == 1
    assert len(prediction.swaps[0]) == 1


def test_swap_before_protection_is_never_refused():
    case = Case(end_ns=300000)
    case.link(0)
    case.write(0x0201, 2500)
    case.write(CTRL, 0x2)
    prediction = case.predict()
    assert no_issues(prediction) == []
    assert counter(prediction, REFUSED) == 0
    assert len(prediction.swaps[0]) == 1


def test_cancel_disarms():
    case = Case(end_ns=400000)
    case.link(0)
    case.write(SWAP_TIME, BASE)
    case.write(CTRL, 0x4)
    case.write(CTRL, 0x8)
    assert case.quiet() - EPOCH_NS < BASE
    prediction = case.predict()
    assert no_issues(prediction) == []
    assert prediction.swaps[0] == []


# ---- Changed outputs --------------------------------------------------------

def changed_case(old_mask_bit=True):
    """Output 0 moves from link 0 to link 1 while a long frame of link 0 is in progress at s."""
    case = Case(end_ns=500000)
    case.link(0)
    case.link(1)
    case.path(0, 5, 0x001 if old_mask_bit else 0x002, bank=0)
    case.path(1, 6, 0x000, enable=False, bank=0)
    case.path(1, 6, 0x001, bank=1)
    both_banks(case, 0, 0, source_new=1)
    both_banks(case, 1, 0)
    s = timed_swap(case, BASE)
    long_frame = case.frame(0, s - 2000, 5, 2048)
    lost = [case.frame(1, s + 1000 + 3000 * k, 6, 64, seed=10 + k) for k in range(4)]
    taken = case.frame(1, s + 45000, 6, 64, seed=20)
    return case, long_frame, lost, taken


def test_changed_output_held_by_old_frame_counts_lost_starts():
    case, long_frame, lost, taken = changed_case()
    prediction = case.predict()
    assert no_issues(prediction) == []
    assert [frame.label for frame in frames_of(prediction, 0)] == ["stim:%d" % long_frame, "stim:%d" % taken]
    assert counter(prediction, remap_counter(0)) == len(lost)


def test_changed_output_not_held_by_frame_for_another_output():
    case, long_frame, lost, taken = changed_case(old_mask_bit=False)
    prediction = case.predict()
    assert no_issues(prediction) == []
    assert [frame.label for frame in frames_of(prediction, 0)] == ["stim:%d" % n for n in lost + [taken]]
    assert counter(prediction, remap_counter(0)) == 0


def test_new_start_one_cycle_after_old_end_is_taken():
    case = Case(end_ns=400000)
    case.link(0)
    case.link(1)
    case.path(0, 5, 0x001, bank=0)
    case.path(1, 6, 0x001, bank=1)
    both_banks(case, 0, 0, source_new=1, latency_new=2100)
    s = timed_swap(case, BASE)
    old = case.frame(0, t_rx_at(s - 16, symbol=77), 5, 64)
    new = case.frame(1, t_rx_at(s), 6, 64, seed=2)
    prediction = case.predict()
    assert no_issues(prediction) == []
    assert [frame.label for frame in frames_of(prediction, 0)] == ["stim:%d" % old, "stim:%d" % new]
    assert counter(prediction, remap_counter(0)) == 0


def held_to(after_end):
    """Old frame addressed to output 0 ends in cycle s + 5, link 1 starts after_end cycles later."""
    case = Case(end_ns=400000)
    case.link(0)
    case.link(1)
    case.path(0, 5, 0x001, bank=0)
    case.path(1, 6, 0x001, bank=1)
    both_banks(case, 0, 0, source_new=1, latency_new=2100)
    s = timed_swap(case, BASE)
    end = s + 80
    old = case.frame(0, t_rx_at(end, symbol=77), 5, 64)
    new = case.frame(1, t_rx_at(end + 16 * after_end), 6, 64, seed=2)
    return case.predict(), old, new


def test_new_start_in_cycle_of_old_end_is_lost():
    prediction, old, new = held_to(0)
    assert no_issues(prediction) == []
    assert [frame.label for frame in frames_of(prediction, 0)] == ["stim:%d" % old]
    assert counter(prediction, remap_counter(0)) == 1


def test_new_start_in_cycle_after_old_end_is_taken():
    prediction, old, new = held_to(1)
    assert no_issues(prediction) == []
    assert [frame.label for frame in frames_of(prediction, 0)] == ["stim:%d" % old, "stim:%d" % new]
    assert counter(prediction, remap_counter(0)) == 0


# ---- Release and held frames ------------------------------------------------

def test_held_frame_counted_when_latency_falls_without_gap():
    case = Case(end_ns=400000)
    case.link(0)
    case.path(0, 5, 0x001, bank=0)
    case.path(0, 5, 0x001, bank=1)
    both_banks(case, 0, 0, latency=4000, latency_new=2000)
    s = timed_swap(case, BASE)
    old = case.frame(0, s - 2000, 5, 64)
    new = case.frame(0, s + 200, 5, 64, seed=2)
    prediction = case.predict()
    assert no_issues(prediction) == []
    held = by_line(prediction, new)
    assert held.departure - held.release > 20
    assert by_line(prediction, old).departure - by_line(prediction, old).t_rx == 4000
    assert counter(prediction, remap_counter(0)) == 1


# ---- Undecided frames -------------------------------------------------------

def undecided_case():
    """A T_rx of 6 mod 16 whose header byte window holds cycle s, on an output whose L changes."""
    case = Case(end_ns=400000)
    case.link(0, rxphase=14)
    case.path(0, 5, 0x001, bank=0)
    case.path(0, 5, 0x001, bank=1)
    both_banks(case, 0, 0, latency=2000, latency_new=2400)
    s = timed_swap(case, BASE)
    t_rx = next(t for t in range(s - 260, s - 60) if t % 20 == 14 and router_cycles(t, 1) == (s - 16, s))
    line = case.frame(0, t_rx, 5, 64)
    return case, line


def test_undecided_frame_permits_both_banks():
    case, line = undecided_case()
    prediction = case.predict()
    assert no_issues(prediction) == []
    frame = by_line(prediction, line)
    assert prediction.undecided == 1
    assert [moment - frame.t_rx for moment in [frame.departure] + [m for m, _ in frame.alternatives]] \
        == [2006, 2406]


def compare_with(case, departure_shift, folder):
    """Exit status and text of compare with the case's one frame logged at a permitted departure plus shift."""
    frame = case.predict().frames[0]
    moment, data = frame.alternatives[0] if departure_shift == 1 else (frame.departure, frame.data)
    moment += departure_shift if departure_shift > 1 else 0
    extra = [(EPOCH_NS + moment, 4, "tx 0 %s good %s" % (moment, data.hex()))]
    stim_path, log_path = folder / "case.stim", folder / "case.log"
    stim_path.write_text(case.stim_text())
    log_path.write_text(case.log_text(extra))
    stream = io.StringIO()
    status = compare.run(str(stim_path), str(log_path), stream)
    return status, stream.getvalue()


def test_compare_accepts_either_permitted_departure(tmp_path):
    case, _ = undecided_case()
    assert compare_with(case, 0, tmp_path)[0] == 0
    assert compare_with(case, 1, tmp_path)[0] == 0


def test_compare_rejects_a_departure_no_bank_gives(tmp_path):
    case, _ = undecided_case()
    status, text = compare_with(case, 200, tmp_path)
    assert status == 1
    assert "departure" in text


# ---- Core reset -------------------------------------------------------------

def test_path_entries_kept_across_core_reset():
    case = Case(end_ns=700000)
    case.link(0)
    case.path(0, 5, 0x001)
    case.line("event %d reset core" % (EPOCH_NS + 100000))
    reset_epoch = EPOCH_NS + 103000
    case.record(reset_epoch, 0, "epoch %d" % (reset_epoch * 1000))
    case.record(reset_epoch, 1, "txslot 0")
    case.record(reset_epoch + 2000, 2, "rxphase 0 0")
    case.host_ns = reset_epoch + 20000
    case.output(0, mode=0, latency=2000)
    local = 200000
    line = case.line("frame 0 %d path 5 len 64 seed 1 stamp 0x00000000" % (reset_epoch + local - 1))
    case.record(reset_epoch + local, 3, "rx 0 %d 5" % local)
    prediction = case.predict()
    assert no_issues(prediction) == []
    assert [(item.segment, item.label) for item in prediction.frames] == [(1, "stim:%d" % line)]
