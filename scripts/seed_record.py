#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# seed_record.py  Release record lines of one place-and-route seed
# ----------------------------------------------------------------------------
"""usage: seed_record.py routed SEED_DIR USERCODE
       seed_record.py stopped NEXTPNR_LOG
       seed_record.py packed NEXTPNR_LOG

routed prints a finished seed's router time, routed clocks, hold result,
crossing summary and bitstream. stopped prints how far a stopped seed got, and
packed the packed cell counts. Every line is written for the release record.
Exit 0 when every figure was read, 2 when a file, a line or a figure is
missing or cannot be parsed.
"""

import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_timing import FREQ_RE, HOLD_RE  # noqa: E402

ROUTER_TIME_RE = re.compile(r"^Info: Router[12] time ([\d.]+)s\s*$")
ROUTER_ROW_RE  = re.compile(r"^Info:\s+(\d+) \|\s+\d+\s+\d+ \|\s+-?\d+\s+-?\d+ \|\s+(\d+)\|\s+[\d.]+\s+([\d.]+)\|\s*$")
PACKED_RE      = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%\s*$")
CROSSINGS_RE   = re.compile(r"^\d+ crossing items on \d+ endpoint inputs, \d+ rows, \d+ failed$")
PACKED_CELLS   = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD")


class CannotRecord(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise CannotRecord(f"cannot read {path}: {error.strerror}")


# ============================================================================
# Finished seed
# ============================================================================

def routed(seed_dir, usercode):
    log = os.path.join(seed_dir, "nextpnr.log")
    lines = read_lines(log)
    ends = [index for index, line in enumerate(lines) if line.startswith("Info: Routing complete")]
    if not ends:
        raise CannotRecord(f"{log} has no completed routing")
    out = []

    times = [ROUTER_TIME_RE.match(line) for line in lines[ends[-1]:] if "time" in line and "Router" in line]
    if len(times) != 1 or times[0] is None:
        raise CannotRecord(f"{log} has no single router time after routing")
    out.append(f"  router time    {float(times[0].group(1)):9.0f} s")

    clocks = {}
    for line in lines[ends[-1]:]:
        if "Max frequency for clock" in line:
            match = FREQ_RE.match(line)
            if not match:
                raise CannotRecord(f"{log}: unparsed line: {line}")
            clocks[match.group(1).replace("$glbnet$", "")] = match
    if not clocks:
        raise CannotRecord(f"{log} has no routed clock summary")
    for clock, match in sorted(clocks.items()):
        out.append(f"  {clock:26} {float(match.group(2)):8.2f} MHz  target {float(match.group(4)):7.2f} MHz  "
                   f"{match.group(3).lower()}")

    holds = [line for line in lines if HOLD_RE.search(line)]
    out.append("  hold           no violation" if not holds else f"  hold           {len(holds)} violation lines, first: {holds[0]}")

    crossings = os.path.join(seed_dir, "crossings.txt")
    summary = [line for line in read_lines(crossings) if line.strip()]
    if not summary or not CROSSINGS_RE.match(summary[-1]):
        raise CannotRecord(f"{crossings} has no summary line")
    out.append(f"  crossings      {summary[-1]}")

    if not re.fullmatch(r"0x[0-9a-f]{8}", usercode):
        raise CannotRecord(f"user code {usercode!r} is not eight hex digits")
    bitstream = os.path.join(seed_dir, "fhs_top.bit")
    try:
        with open(bitstream, "rb") as handle:
            data = handle.read()
    except OSError as error:
        raise CannotRecord(f"cannot read {bitstream}: {error.strerror}")

    # The user code command is C2, three option bytes, then the code itself.
    if not re.search(b"\xc2[\x00\x80]\x00\x00" + re.escape(bytes.fromhex(usercode[2:])), data):
        raise CannotRecord(f"{bitstream} does not carry user code {usercode}")
    out.append(f"  bitstream      {len(data)} bytes  user code {usercode}  sha256 {hashlib.sha256(data).hexdigest()}")
    return out


# ============================================================================
# Stopped seed and packed counts
# ============================================================================

def stopped(log):
    lines = read_lines(log)
    rows = [line for line in lines if re.match(r"^Info:\s+\d+ \|", line)]
    if not rows:
        started = any(line.startswith("Info: Routing..") for line in lines)
        return ["  progress       routing started, no router row yet" if started else "  progress       routing not started"]
    match = ROUTER_ROW_RE.match(rows[-1])
    if not match:
        raise CannotRecord(f"{log}: unparsed router row: {rows[-1]}")
    return [f"  progress       router iteration {match.group(1)}, {match.group(2)} arcs left "
            f"after {float(match.group(3)):.0f} s of routing"]


def packed(log):
    lines = read_lines(log)
    starts = [index for index, line in enumerate(lines) if line.startswith("Info: Device utilisation:")]
    if not starts:
        raise CannotRecord(f"{log} has no device utilisation section")
    counts = {}
    for line in lines[starts[0] + 1:]:
        if not line.startswith("Info: \t"):
            break
        match = PACKED_RE.match(line)
        if not match:
            raise CannotRecord(f"{log}: unparsed line: {line}")
        counts[match.group(1)] = match
    missing = [cell for cell in PACKED_CELLS if cell not in counts]
    if missing:
        raise CannotRecord(f"{log} has no packed count of {' '.join(missing)}")
    return ["  packed         " + ", ".join(f"{cell} {counts[cell].group(2)}/{counts[cell].group(3)} "
                                           f"({counts[cell].group(4)} %)" for cell in PACKED_CELLS)]


def main(argv):
    modes = {"routed": (routed, 2), "stopped": (stopped, 1), "packed": (packed, 1)}
    if not argv or argv[0] not in modes or len(argv) - 1 != modes[argv[0]][1]:
        print(__doc__.strip())
        return 2
    function = modes[argv[0]][0]
    try:
        lines = function(*argv[1:])
    except CannotRecord as error:
        print(f"  cannot record: {error}  FAIL")
        return 2
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
