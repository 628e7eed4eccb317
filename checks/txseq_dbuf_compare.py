#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# txseq_dbuf_compare.py  Ordered trace comparison of release 1.7 and 1.6
# -----------------------------------------------------------------------------

import argparse
import bisect
import json
import os
import re
import sys
import traceback

# A run whose release 1.7 bench ends in BENCH FAIL exits as DIFFERENT,
# even when its trace equals release 1.6's.
EQUAL = 0
DIFFERENT = 1
INCOMPLETE = 2

# =============================================================================
# Registers
# =============================================================================

# CAP carries the release's version and the banked bit, and the self-test
# result registers hold per-macro fields that release 1.6 has only for six
# macros (0x068 to 0x074 are unmapped there), so neither is compared.
CAP_WORD = 0x000 >> 2
RESULT_WORDS = range(0x050 >> 2, (0x074 >> 2) + 1)

STATUS = 0x008
STATUS_LAW_READY = 1
STATUS_DRAIN_BUSY = 2
STATUS_SRF_LOADING = 4
STATUS_POINTS = 0x1FF << 16

BIST_STATUS = 0x04C
BIST_FAIL_BIT = 2
BIST_MACRO_BIT = 8
SURFACE_MACRO = 4

FAULT_KEY = re.compile(r"^\+sram_fault_(\w+)=")
BANK1_KEY = re.compile(r"^strip([4-7])$")
SURFACE_PORT = re.compile(r"^(\+sram_fault_surface=[^:]+:[^:]+:[^:]+):[ab]$")

# The sample pipe is refilled this many clk cycles after a core reset ends.
SAMPLE_SETTLE = 3

# Bench phases that check a deliberate change of release 1.7, left out of
# both sides' runs and named in each run's result
CHANGED_PHASES = {
    "+dbuf=ready": "srf_ready rises on the edge on which STATUS.busy falls, a cycle earlier than in "
                   "release 1.6 (interface specification, Section 12)",
}


def excluded(address):
    word = address >> 2
    return word == CAP_WORD or word in RESULT_WORDS


def bist_status_mask(plusargs):
    """BIST_STATUS bits that release 1.6 cannot produce under the run's faults.

    A fault keyed strip4 to strip7 sits in a bank 1 strip, which release 1.6
    does not have, so that macro's fail bit (8 + m, m = 6 to 9) rises only on
    release 1.7. The summary fail bit follows the macros' fail bits, so it is
    masked too when none of the six macros that both releases have carries
    a fault. A surface fault confined to one port runs on release 1.6 as a
    fault of its only port, which the self-test finds in another element, so
    the surface store's fail bit (12) rises at another poll and is masked.
    """
    arguments = plusargs.split()
    keys = [FAULT_KEY.match(argument).group(1) for argument in arguments if FAULT_KEY.match(argument)]
    bank1 = sorted(int(BANK1_KEY.match(key).group(1)) for key in keys if BANK1_KEY.match(key))
    reasons = []
    mask = 0
    if bank1:
        for strip in bank1:
            mask |= 1 << (BIST_MACRO_BIT + strip + 2)
        reasons.append("faults in bank 1 strips %s" % ",".join(str(strip - 4) for strip in bank1))
        if len(bank1) == len(keys):
            mask |= 1 << BIST_FAIL_BIT
    if any(SURFACE_PORT.match(argument) for argument in arguments):
        mask |= 1 << (BIST_MACRO_BIT + SURFACE_MACRO)
        reasons.append("surface fault confined to one port")
    if not mask:
        return 0, ""
    bits = ",".join(str(bit) for bit in range(32) if mask >> bit & 1)
    return mask, "BIST_STATUS bits %s masked (%s)" % (bits, ", ".join(reasons))


def status_mask(data):
    """STATUS bits whose polled value depends on the frame's schedule.

    law_ready and drain_busy change with every law, and a poll sees them at
    another phase of the law period once release 1.7 has moved the frame's
    timing, so a short state is caught on one release and missed on the
    other. While a surface loads, the point count moves every cycle, and
    the poll that ends a wait reads it at whatever point the stream has
    reached. Both are masked, the point count only while srf_loading is 1.
    """
    mask = 1 << STATUS_LAW_READY | 1 << STATUS_DRAIN_BUSY
    if data >> STATUS_SRF_LOADING & 1:
        mask |= STATUS_POINTS
    return mask


# =============================================================================
# Traces
# =============================================================================

class Segment:
    """Law words between two core resets."""

    def __init__(self):
        self.words = []
        self.last_start = None
        self.cut = False


class Trace:
    def __init__(self):
        self.verdict = "none"
        self.problem = None
        self.segments = [Segment()]
        self.law_words = 0
        self.scan_words = 0
        self.samples = []
        self.reads = []
        self.resets = []
        self.end = None


def read_trace(folder, run):
    trace = Trace()
    path = os.path.join(folder, run + ".trace")
    log = os.path.join(folder, run + ".log")
    status = os.path.join(folder, run + ".exit")
    if not os.path.exists(path):
        trace.problem = "no trace"
        return trace

    # Events are written in simulation order. Law words from a scan_en rise
    # to the next core reset are not compared: the shift runs with the clocks
    # on and, on release 1.7 alone, without SRAM accesses, so the laws in
    # flight are undefined until the reset that follows the shift.
    scan_window = False
    reset_from = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            kind = fields[0] if fields else ""
            if kind == "L" and len(fields) == 3:
                trace.law_words += 1
                if scan_window:
                    trace.scan_words += 1
                else:
                    trace.segments[-1].words.append(fields[2])
            elif kind == "S" and len(fields) == 3:
                trace.samples.append((int(fields[1]), fields[2]))
            elif kind == "R" and len(fields) == 6:
                trace.reads.append((int(fields[3], 16), int(fields[4], 16), int(fields[5])))
            elif kind == "F" and len(fields) == 2:
                trace.segments[-1].last_start = len(trace.segments[-1].words)
            elif kind == "C" and len(fields) == 3:
                if fields[2] == "0":
                    trace.segments[-1].cut = True
                    trace.segments.append(Segment())
                    scan_window = False
                    reset_from = int(fields[1])
                elif reset_from is not None:
                    trace.resets.append((reset_from, int(fields[1]) + SAMPLE_SETTLE))
                    reset_from = None
            elif kind == "T" and len(fields) == 3:
                scan_window = scan_window or fields[2] == "1"
            elif kind == "E" and len(fields) == 4:
                trace.end = (int(fields[1]), fields[2], int(fields[3]))
            else:
                trace.problem = "line %d unreadable" % number
                return trace
    if reset_from is not None and trace.end is not None:
        trace.resets.append((reset_from, trace.end[0]))

    # Completeness: the simulator's exit, the testbench's verdict and the
    # monitor's close must all be there, and the close must not be an abort.
    exit_code = open(status).read().strip() if os.path.exists(status) else ""
    verdicts = []
    if os.path.exists(log):
        verdicts = [line.strip() for line in open(log, errors="replace") if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    if verdicts:
        trace.verdict = verdicts[-1].split()[1]
    if exit_code != "0":
        trace.problem = "simulator exit %s" % (exit_code or "missing")
    elif trace.end is None:
        trace.problem = "trace not closed"
    elif trace.end[1] != "end":
        trace.problem = "run cut short at clk cycle %d" % trace.end[0]
    elif not verdicts:
        trace.problem = "no testbench verdict"
    elif len(verdicts) > 1:
        trace.problem = "%d testbench verdicts" % len(verdicts)
    return trace


# =============================================================================
# Comparison
# =============================================================================

def first_difference(left, right):
    for index, (one, other) in enumerate(zip(left, right)):
        if one != other:
            return index
    return min(len(left), len(right))


def item(sequence, index, show=str):
    return show(sequence[index]) if index < len(sequence) else "absent"


def compare_laws(candidate, reference):
    """Law words in order, segment by segment between core resets.

    A reset that cuts a frame comes at a time the bench sets, so the two
    releases may have handed over different numbers of that frame's words.
    In a segment that a reset ends, the shorter list must therefore begin
    the longer, and must hold at least every word that either release gave
    before the segment's last accepted frame start. The last segment, which
    the run's end closes, must match exactly.
    """
    if len(candidate.segments) != len(reference.segments):
        return ["%d core resets, release 1.6 has %d" % (len(candidate.segments) - 1, len(reference.segments) - 1)]
    offset = 0
    for number, (left, right) in enumerate(zip(candidate.segments, reference.segments)):
        index = first_difference(left.words, right.words)
        if not left.cut and left.words != right.words:
            return ["law word %d is %s, release 1.6 has %s (%d against %d words after the last reset)" % (
                offset + index, item(left.words, index), item(right.words, index), len(left.words), len(right.words))]
        if index < min(len(left.words), len(right.words)):
            return ["law word %d is %s, release 1.6 has %s (before core reset %d)" % (
                offset + index, left.words[index], right.words[index], number + 1)]
        before_start = max(left.last_start or 0, right.last_start or 0)
        if left.cut and min(len(left.words), len(right.words)) < before_start:
            return ["%d against %d law words before core reset %d, %d given before its frame's start" % (
                len(left.words), len(right.words), number + 1, before_start)]
        offset += max(len(left.words), len(right.words))
    return []


def settled(samples, *resets_of_sides):
    """Sample words out of every side's core reset windows."""
    windows = []
    for start, end in sorted(window for resets in resets_of_sides for window in resets):
        if windows and start <= windows[-1][1] + 1:
            windows[-1] = (windows[-1][0], max(end, windows[-1][1]))
        else:
            windows.append((start, end))
    starts = [start for start, _ in windows]
    kept = []
    for cycle, word in samples:
        position = bisect.bisect_right(starts, cycle) - 1
        if position < 0 or cycle > windows[position][1]:
            kept.append((cycle, word))
    return kept


def compare_samples(candidate, reference):
    """Sample-bus words clk cycle for cycle over the span both runs cover.

    The bench drives smp_in from a generator that steps every clk cycle
    from time 0, so both releases see the same word in the same cycle, and
    the sample pipe's timing is unchanged. The runs end and reset the core
    at different cycles, since release 1.7's frames are shorter, so words
    after the shorter run's end and in either run's reset windows are left
    out. Every other word must match in cycle and value.
    """
    span = min(candidate.end[0], reference.end[0])
    left = settled([sample for sample in candidate.samples if sample[0] < span], candidate.resets, reference.resets)
    right = settled([sample for sample in reference.samples if sample[0] < span], candidate.resets, reference.resets)
    if left == right:
        return [], len(left)
    index = first_difference(left, right)
    return ["sample word %d of the common span: %s, release 1.6 has %s" % (
        index, item(left, index, lambda sample: "cycle %d %s" % sample),
        item(right, index, lambda sample: "cycle %d %s" % sample))], len(left)


def read_sequences(reads, bist_mask):
    """Distinct read values of each compared address, repeats collapsed."""
    sequences = {}
    for address, data, error in reads:
        if excluded(address):
            continue
        if address == STATUS:
            data &= ~status_mask(data)
        if address == BIST_STATUS:
            data &= ~bist_mask
        sequence = sequences.setdefault(address, [])
        if not sequence or sequence[-1] != (data, error):
            sequence.append((data, error))
    return sequences


def show_read(value):
    return "%08x%s" % (value[0], " error" if value[1] else "")


def compare(candidate, reference, plusargs):
    differences = compare_laws(candidate, reference)
    sample_differences, sample_count = compare_samples(candidate, reference)
    differences += sample_differences

    bist_mask, reason = bist_status_mask(plusargs)
    candidate_reads = read_sequences(candidate.reads, bist_mask)
    reference_reads = read_sequences(reference.reads, bist_mask)
    for address in sorted(set(candidate_reads) | set(reference_reads)):
        left = candidate_reads.get(address, [])
        right = reference_reads.get(address, [])
        if left != right:
            index = first_difference(left, right)
            differences.append("reads of %03x: value %d is %s, release 1.6 has %s (%d against %d values)" % (
                address, index, item(left, index, show_read), item(right, index, show_read), len(left), len(right)))

    counts = "laws %d/%d (%d in scan shifts), samples %d of %d/%d, reads %d/%d at %d addresses" % (
        candidate.law_words, reference.law_words, candidate.scan_words + reference.scan_words, sample_count,
        len(candidate.samples), len(reference.samples), len(candidate.reads), len(reference.reads),
        len(candidate_reads))
    return differences, counts, reason


# =============================================================================
# Run arguments
# =============================================================================

def reference_plusargs(entry):
    """Release 1.6's arguments of a run.

    Release 1.6's surface store is a single-port macro, whose model refuses a
    fault confined to port A or B and would stop the run. Such a fault is
    planted on its only port instead, where the self-test finds it as well.
    """
    return " ".join(SURFACE_PORT.sub(r"\1", argument) for argument in entry.split())


def design_runs(design):
    runs = {}
    for entry in json.load(open(design))["bench"]["plusargs"]:
        runs[entry.split()[0].removeprefix("+test=")] = entry
    return runs


def changed_phases(entry):
    return [argument for argument in entry.split() if argument in CHANGED_PHASES]


def compared_plusargs(entry):
    return " ".join(argument for argument in entry.split() if argument not in CHANGED_PHASES)


def write_plusargs(args):
    os.makedirs(args.out, exist_ok=True)
    for run, entry in design_runs(args.design).items():
        with open(os.path.join(args.out, run), "w") as handle:
            entry = compared_plusargs(entry)
            handle.write((reference_plusargs(entry) if args.reference else entry) + "\n")
    return EQUAL


def compare_runs(args):
    plusargs = design_runs(args.design)
    runs = args.runs or list(plusargs)
    unknown = [run for run in runs if run not in plusargs]
    if unknown:
        print("compare: runs %s are not in %s" % (" ".join(unknown), args.design))
        return INCOMPLETE

    # Release 1.7's own verdict must be BENCH PASS. Release 1.6 runs under
    # release 1.7's bench, which checks release 1.7's timing, registers and
    # results, and without its assertions, so its verdict only shows that
    # the run reached its end and its value is printed, not judged.
    verdict = EQUAL
    tally = {"EQUAL": 0, "DIFFERENT": 0, "FAILED": 0, "INCOMPLETE": 0}
    for run in runs:
        candidate = read_trace(args.candidate, run)
        reference = read_trace(args.reference, run)
        problems = ["release 1.7 %s" % candidate.problem] if candidate.problem else []
        problems += ["release 1.6 %s" % reference.problem] if reference.problem else []
        if problems:
            print("%-18s INCOMPLETE %s" % (run, ", ".join(problems)))
            tally["INCOMPLETE"] += 1
            verdict = INCOMPLETE
            continue

        differences, counts, reason = compare(candidate, reference, plusargs[run])
        bench_failed = candidate.verdict != "PASS"
        word = "DIFFERENT" if differences else "FAILED" if bench_failed else "EQUAL"
        print("%-18s %-10s %s, bench %s/%s%s" % (
            run, word, counts, candidate.verdict, reference.verdict, "; " + reason if reason else ""))
        if bench_failed:
            print("  release 1.7's bench ends in BENCH %s" % candidate.verdict)
        for difference in differences:
            print("  " + difference)
        for phase in changed_phases(plusargs[run]):
            print("  phase %s left out: %s" % (phase, CHANGED_PHASES[phase]))
        tally[word] += 1
        if word != "EQUAL" and verdict == EQUAL:
            verdict = DIFFERENT
    print("compare: %s of %d runs" % (", ".join("%d %s" % (count, word.lower()) for word, count in tally.items()
                                                 if count), len(runs)))
    return verdict


def main():
    parser = argparse.ArgumentParser(description="Ordered comparison of release 1.7 against release 1.6")
    commands = parser.add_subparsers(dest="command", required=True)

    plusargs = commands.add_parser("plusargs", help="write each run's arguments to a file of its name")
    plusargs.add_argument("--design", required=True)
    plusargs.add_argument("--out", required=True)
    plusargs.add_argument("--reference", action="store_true", help="arguments for release 1.6")

    compare_parser = commands.add_parser("compare", help="compare the traces run by run")
    compare_parser.add_argument("--design", required=True, help="design file whose bench runs are compared")
    compare_parser.add_argument("--candidate", required=True, help="trace folder of release 1.7")
    compare_parser.add_argument("--reference", required=True, help="trace folder of release 1.6")
    compare_parser.add_argument("--runs", nargs="*", help="runs to compare, by default all")

    # A crash must not end as a difference, which the fault check takes for
    # a pass, so it ends as an incomplete comparison.
    args = parser.parse_args()
    try:
        return write_plusargs(args) if args.command == "plusargs" else compare_runs(args)
    except Exception:
        traceback.print_exc()
        return INCOMPLETE


if __name__ == "__main__":
    sys.exit(main())
