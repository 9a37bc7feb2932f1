#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_top.py  Judge a tb_top log taken on the stand-in slice
# ----------------------------------------------------------------------------
"""Check the records tb_top writes around the RGMII ports.

    check_top.py STIM LOG

The stand-in commits every frame of 64 bytes or more and sends it back on
its own port, so every such ethin line needs one rxcommit and one ethtx
with the same bytes.  Exits 0 when every check holds, else 1 (2 when an
input cannot be read).
"""

import os
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
from check import Checker, expected_frame, read_log  # noqa: E402
from stim2vec import split_stimulus  # noqa: E402

LINKS = 12


def main(argv):
    if len(argv) != 3:
        sys.stderr.write("usage: check_top.py STIM LOG\n")
        return 2
    try:
        with open(argv[1]) as handle:
            _, eth = split_stimulus(handle.read())
        records = read_log(argv[2])
    except Exception as error:  # an unreadable input must never pass
        sys.stderr.write("check_top: %s\n" % error)
        return 2

    def of(kind):
        return [words for name, words, _ in records if name == kind]

    check = Checker()
    ethin = {int(words[2]): (int(words[0]), Fraction(words[1])) for words in of("ethin")}
    commits = of("rxcommit")
    captured = {0: [], 1: []}
    for words in of("ethtx"):
        captured[int(words[0])].append(words)

    for port in (0, 1):
        frames = sorted((f for f in eth.frames if f.port == port), key=lambda f: (f.time_ns, f.line))
        kept = [f for f in frames if f.content.length >= 64]
        mine = [words for words in commits if int(words[0]) == port]
        check.expect(len(mine) == len(kept), "port %d: %d commits for %d frames" % (port, len(mine), len(kept)))
        check.expect(len(captured[port]) == len(kept),
                     "port %d: %d frames looped back, %d sent" % (port, len(captured[port]), len(kept)))
        for frame, commit, looped in zip(kept, mine, captured[port]):
            name = "port %d stim:%d" % (port, frame.line)
            check.expect(frame.line in ethin, name + ": no ethin")
            check.expect(int(commit[2]) == frame.line, name + ": commit names line %s" % commit[2])
            check.expect(int(commit[4], 16) & 0x7FF == frame.content.length, name + ": HEAD %s" % commit[4])
            if frame.line in ethin:
                delay = Fraction(commit[1]) - ethin[frame.line][1]
                check.expect(0 < delay < frame.content.length * 8 + 200, name + ": commit %s ns after SFD" % delay)
            check.expect(looped[2:5] == ["7", "d5", str(frame.content.length)] and looped[5] == "-1"
                         and looped[6] == expected_frame(frame.content).hex(), name + ": looped frame differs")

    aligned = of("align")
    lost = of("#unaligned")
    resets = len(of("epoch"))
    check.expect(len(aligned) == LINKS * resets, "%d align records for %d epochs" % (len(aligned), resets))
    check.expect(len(lost) == LINKS * (resets - 1), "%d unaligned records" % len(lost))
    check.expect(len(of("rxphase")) == len(aligned), "align and rxphase records differ in number")
    check.expect(len(of("read")) == 1, "host read after the reset not logged")
    check.expect(not of("ethfault"), "line faults %s" % of("ethfault")[:3])
    failures = [words for words in of("#fail")]
    check.expect(not failures, "testbench failures %s" % failures[:3])
    print("%d checks, %d failed" % (check.checks, check.failures))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
