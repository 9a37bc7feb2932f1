#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check.py  Judge the PHY, partner and sink unit log
# ----------------------------------------------------------------------------
"""Check tb_phy's log against its stimulus.

    check.py STIM LOG

Frame bytes are rebuilt here from the rules of the stimulus format with
zlib's CRC, so the frame builder of stim2vec is checked as well.  Exits 0
when every check holds, 1 on any failure and 2 when an input cannot be read.
"""

import os
import sys
import zlib
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
from stim2vec import split_stimulus  # noqa: E402  (tb/ is on the path above)

BYTE_PS = 8000
NOMINAL_PERIOD_PS = 8000
FRAGMENT_MAX = 36
START_WORDS = {"first", "next"}
END_WORDS = {"more", "last", "abort"}


def expected_frame(content):
    """Frame bytes, DA through FCS."""
    fixed = {}
    if content.da is not None:
        fixed.update(enumerate(content.da.to_bytes(6, "big")))
    if content.sa is not None:
        fixed.update((6 + k, b) for k, b in enumerate(content.sa.to_bytes(6, "big")))
    position = 12
    if content.tag is not None:
        fixed.update({12: 0x81, 13: 0x00, 14: content.tag >> 8, 15: content.tag & 0xFF})
        position = 16
    if content.ptp_type is not None:
        kind = 0x88F7
    elif content.ether_type is not None:
        kind = content.ether_type
    else:
        kind = 0x88B5
    fixed.update({position: kind >> 8, position + 1: kind & 0xFF})
    if content.ptp_type is not None:
        header = [content.ptp_type, 2, 0, 44, 0, 0, 0, 0] + list(content.correction.to_bytes(8, "big"))
        fixed.update((position + 2 + k, b) for k, b in enumerate(header))

    body = bytearray()
    for k in range(content.length - 4):
        if k in fixed:
            body.append(fixed[k])
        else:
            value = (content.seed * 167 + k * 13 + (k >> 8) * 59) % 256
            if k == 0 or k == 6:
                value &= 0xFE
            body.append(value)
    fcs = bytearray(zlib.crc32(bytes(body)).to_bytes(4, "little"))
    if content.fcs_err:
        fcs[0] ^= 1
    return bytes(body + fcs)


class Checker:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def expect(self, condition, text):
        self.checks += 1
        if not condition:
            self.failures += 1
            print("FAIL " + text)


def read_log(path):
    """(kind, words, line) for records and for '# word ...' comments."""
    records = []
    with open(path) as handle:
        for number, raw in enumerate(handle, start=1):
            body, _, comment = raw.partition("#")
            words = body.split()
            if words:
                records.append((words[0], words[1:], number))
            elif comment.split():
                words = comment.split()
                records.append(("#" + words[0], words[1:], number))
    return records


# ============================================================================
# PHY receive side looped into the transmit capture
# ============================================================================

def check_phys(check, eth, of):
    ethin = {}
    for words, _ in of("ethin"):
        ethin[int(words[2])] = (int(words[0]), Fraction(words[1]))
    captured = {}
    for words, _ in of("ethtx"):
        captured.setdefault(int(words[0]), []).append(words)
    cut = {int(words[2]) for words, _ in of("#ethcut")}

    for port in (0, 1):
        frames = sorted((f for f in eth.frames if f.port == port), key=lambda f: (f.time_ns, f.line))
        seen = captured.get(port, [])
        check.expect(len(seen) == len(frames),
                     "port %d: %d frames sent, %d captured" % (port, len(frames), len(seen)))
        previous = None
        for index, frame in enumerate(frames):
            name = "port %d stim:%d" % (port, frame.line)
            if frame.line not in ethin:
                check.expect(False, name + ": no ethin record")
                continue
            sfd_ns = ethin[frame.line][1]
            check.expect(ethin[frame.line][0] == port, name + ": ethin on the wrong port")
            check.expect(sfd_ns * 1000 + 1000 >= frame.time_ns * 1000, name + ": SFD ahead of its time")

            # Frames of one port are sent and captured in stimulus order
            if index < len(seen):
                _, time, preamble, sfd, length, er, data = seen[index]
                wanted = expected_frame(frame.content)
                got = b"" if data == "-" else bytes.fromhex(data)
                check.expect(Fraction(time) == sfd_ns, name + ": capture at %s, ethin %s" % (time, sfd_ns))
                check.expect(int(preamble) == frame.preamble and sfd == "d5",
                             name + ": preamble %s SFD %s" % (preamble, sfd))
                check.expect(int(length) == len(got), name + ": LEN %s for %d bytes" % (length, len(got)))
                wanted_er = -1 if frame.rx_er is None else frame.preamble + 1 + frame.rx_er
                if frame.line in cut:
                    # The byte under the clock stop is half sent, so its value
                    # and its TX_ER are whatever the stopped pins gave
                    check.expect(0 < len(got) < len(wanted) and wanted.startswith(got[:-1]),
                                 name + ": cut frame is not a prefix of the frame")
                    check.expect(int(er) in (wanted_er, frame.preamble + len(got)),
                                 name + ": ER %s in a cut frame" % er)
                else:
                    check.expect(got == wanted, name + ": bytes differ")
                    check.expect(int(er) == wanted_er, name + ": ER %s, want %d" % (er, wanted_er))

            # At the minimum gap the next SFD is a fixed number of bytes on
            if previous is not None and port == 0 and frame.time_ns == previous[0].time_ns:
                spacing = (sfd_ns - previous[1]) * 1000
                wanted_ps = (previous[0].content.length + frame.gap + 1 + frame.preamble) * BYTE_PS
                check.expect(spacing == wanted_ps, name + ": spacing %s ps, want %d" % (spacing, wanted_ps))
            previous = (frame, sfd_ns)

    check.expect(len(cut) == 1, "one frame cut by the clock stop, %d seen" % len(cut))


def check_clocks(check, eth, of):
    """RXC frequency between marks 1000 edges apart, inside one ppm step."""
    changes = {0: [], 1: []}
    for time_ns, port, milli_ppm, _ in eth.ppm:
        changes[port].append((time_ns * 1000, milli_ppm))
    stops = {0: [], 1: []}
    for time_ns, port, duration_ns, _ in eth.stops:
        stops[port].append((time_ns * 1000, (time_ns + duration_ns) * 1000))

    marks = {0: [], 1: []}
    for words, _ in of("#rxcedge"):
        if int(words[0]) in marks:
            marks[int(words[0])].append((int(words[1]), int(words[2])))

    for port in (0, 1):
        judged = 0
        for (count_a, time_a), (count_b, time_b) in zip(marks[port], marks[port][1:]):
            inside = [ppm for at, ppm in changes[port] if time_a - 8000 < at <= time_b]
            stopped = [1 for start, stop in stops[port] if start <= time_b and stop >= time_a]
            if inside or stopped:
                continue
            ppm = 0
            for at, value in changes[port]:
                if at <= time_a - 8000:
                    ppm = value
            period = Fraction(NOMINAL_PERIOD_PS * 10 ** 9, 10 ** 9 + ppm)
            wanted = period * (count_b - count_a)
            check.expect(abs(time_b - time_a - wanted) <= 2,
                         "port %d RXC %d edges in %d ps, want %.1f at %.3f ppm"
                         % (port, count_b - count_a, time_b - time_a, float(wanted), ppm / 1000))
            judged += 1
        check.expect(judged >= 8, "port %d: only %d RXC windows judged" % (port, judged))


def check_capture_faults(check, of):
    faults = {}
    for words, _ in of("ethfault"):
        faults.setdefault(int(words[0]), []).append(words[2])
    check.expect(0 not in faults, "port 0: line faults %s" % faults.get(0))
    check.expect("txc" in faults.get(1, []), "port 1: drifting TXC not reported")
    check.expect(faults.get(2) == ["er_idle", "txc"], "port 2: faults %s, want er_idle then txc" % faults.get(2))
    directed = [words for words, _ in of("ethtx") if words[0] == "2"]
    check.expect(len(directed) == 1 and directed[0][2:] == ["7", "d5", "4", "10", "01020304"],
                 "port 2: directed frame %s" % directed)


# ============================================================================
# Link partner into the sink
# ============================================================================

def check_fragments(check, eth, of, fail_lines):
    built = {}
    for frame_id, (content, _) in eth.control.items():
        built[frame_id] = expected_frame(content)

    sent = {int(words[2]): (int(words[0]), Fraction(words[1])) for words, _ in of("cfrx")}
    seen = {}
    for words, _ in of("cftx"):
        seen[(int(words[0]), Fraction(words[1]))] = words
    violations = {(int(words[0]), Fraction(words[1])) for words, _ in of("viol")}

    for fragment in eth.fragments:
        name = "link %d stim:%d" % (fragment.link, fragment.line)
        if fragment.line not in sent:
            check.expect(False, name + ": no cfrx record")
            continue
        link, time = sent[fragment.line]
        record = seen.get((link, time))
        check.expect(record is not None, name + ": no cftx at %s" % time)
        if record is None:
            continue
        _, _, start, count, end, data = record
        wanted = bytearray(built[fragment.frame_id][fragment.offset:fragment.offset + fragment.count])
        if fragment.flip is not None:
            wanted[fragment.flip] ^= 1
        if fragment.code_err is not None:
            del wanted[fragment.code_err]
        got = b"" if data == "-" else bytes.fromhex(data)
        check.expect(start == fragment.start and end == fragment.end,
                     name + ": %s ... %s, want %s ... %s" % (start, end, fragment.start, fragment.end))
        check.expect(int(count) == len(got) and got == bytes(wanted), name + ": bytes differ")
        check.expect(((link, time) in violations) == (fragment.count > FRAGMENT_MAX),
                     name + ": violation record does not match its length")
    check.expect(len(seen) == len(eth.fragments), "%d fragments seen, %d sent" % (len(seen), len(eth.fragments)))
    check.expect(len(violations) == sum(f.count > FRAGMENT_MAX for f in eth.fragments), "violation count")

    code_errors = sum(f.code_err is not None for f in eth.fragments)
    check.expect(fail_lines == code_errors, "%d sink failures, %d code errors planted" % (fail_lines, code_errors))

    frames_in = [Fraction(words[1]) for words, _ in of("rx")]
    frames_out = [Fraction(words[1]) for words, _ in of("tx") if words[2] == "good"]
    check.expect(frames_in == frames_out and len(frames_in) == 1, "IQ frame between fragments lost or moved")


def main(argv):
    if len(argv) != 3:
        sys.stderr.write("usage: check.py STIM LOG\n")
        return 2
    try:
        with open(argv[1]) as handle:
            _, eth = split_stimulus(handle.read())
        records = read_log(argv[2])
    except Exception as error:  # an unreadable input must never pass
        sys.stderr.write("check: %s\n" % error)
        return 2

    def of(kind):
        return [(words, number) for name, words, number in records if name == kind]

    check = Checker()
    try:
        check_phys(check, eth, of)
        check_clocks(check, eth, of)
        check_capture_faults(check, of)
        fail_lines = sum(1 for words, _ in of("#fail") if "code" in words)
        check_fragments(check, eth, of, fail_lines)
        others = [words for words, _ in of("#fail") if "code" not in words]
        check.expect(not others, "unexpected testbench failures %s" % others[:3])
    except (ValueError, IndexError, KeyError) as error:
        print("FAIL malformed record: %s" % error)
        return 1
    print("%d checks, %d failed" % (check.checks, check.failures))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
