# -----------------------------------------------------------------------------
# txseq_dbuf_compare_test.py  Compare script on altered traces
# -----------------------------------------------------------------------------

import argparse
import json
import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(__file__))
import txseq_dbuf_compare as compare  # noqa: E402

FAULTS = "+sram_fault_strip0=sa0:1:1 +sram_fault_strip4=sa0:5:3 +sram_fault_surface=sa0:100:4:b"


# =============================================================================
# Trace builder
# =============================================================================

def base_events():
    """A short run: reset, a frame of three law words, a cut frame, a frame."""
    events = ["C 0 0", "C 8 1"]
    events += ["S %d %048x" % (cycle, cycle * 7) for cycle in range(12, 40)]
    events += ["R 20 3 008 00000008 0", "F 30", "L 50 00800001", "L 51 00810002", "L 60 00820003"]
    events += ["R 70 9 008 00000009 0", "R 71 10 008 00000009 0", "R 80 12 00c 00000811 0"]
    events += ["R 82 13 000 04104002 0", "R 84 14 050 80000000 0", "R 86 15 04c 00000106 0"]
    events += ["F 90", "L 100 00800001", "L 101 00810002", "C 110 0", "C 121 1"]
    events += ["F 130", "L 140 00800001", "L 141 00810002", "L 150 00820003"]
    events += ["S %d %048x" % (cycle, cycle * 7) for cycle in range(160, 200)]
    events += ["E 220 end 0"]
    return events


def write_side(folder, events, exit_code="0", verdict="BENCH PASS"):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "run.trace"), "w") as handle:
        handle.write("\n".join(events) + "\n")
    with open(os.path.join(folder, "run.exit"), "w") as handle:
        handle.write(exit_code + "\n")
    with open(os.path.join(folder, "run.log"), "w") as handle:
        handle.write(verdict + "\n")


def verdict(tmp_path, candidate, reference=None, plusargs="+test=run", reference_verdict="BENCH PASS", **side):
    design = tmp_path / "design.json"
    design.write_text(json.dumps({"bench": {"plusargs": [plusargs]}}))
    write_side(str(tmp_path / "candidate"), candidate, **side)
    write_side(str(tmp_path / "reference"), reference or base_events(), verdict=reference_verdict)
    args = argparse.Namespace(design=str(design), candidate=str(tmp_path / "candidate"),
                              reference=str(tmp_path / "reference"), runs=None)
    return compare.compare_runs(args)


def replaced(events, old, new):
    assert old in events
    return [new if event == old else event for event in events]


# =============================================================================
# Cases
# =============================================================================

def test_same_trace_is_equal(tmp_path):
    assert verdict(tmp_path, base_events()) == compare.EQUAL


def test_law_word_changed(tmp_path):
    events = replaced(base_events(), "L 150 00820003", "L 150 00820007")
    assert verdict(tmp_path, events) == compare.DIFFERENT


def test_law_word_missing_at_run_end(tmp_path):
    events = [event for event in base_events() if event != "L 150 00820003"]
    assert verdict(tmp_path, events) == compare.DIFFERENT


def test_law_words_later_are_equal(tmp_path):
    events = [event.replace("L 5", "L 6") if event.startswith("L 5") else event for event in base_events()]
    assert verdict(tmp_path, events) == compare.EQUAL


def test_reset_cuts_frame_at_another_word(tmp_path):
    events = [event for event in base_events() if event != "L 101 00810002"]
    assert verdict(tmp_path, events) == compare.EQUAL


def test_reset_cut_word_changed(tmp_path):
    events = replaced(base_events(), "L 101 00810002", "L 101 00810009")
    assert verdict(tmp_path, events) == compare.DIFFERENT


def test_words_before_a_cut_frame_missing(tmp_path):
    events = [event for event in base_events() if event not in ("L 60 00820003", "F 90", "L 100 00800001",
                                                                "L 101 00810002")]
    assert verdict(tmp_path, events) == compare.DIFFERENT


def test_reset_count_differs(tmp_path):
    events = base_events()[:-1] + ["C 210 0", "C 215 1", "E 220 end 0"]
    assert verdict(tmp_path, events) == compare.DIFFERENT


def test_scan_window_words_are_left_out(tmp_path):
    reference = replaced(base_events(), "F 90", "T 92 1")
    events = replaced(reference, "L 100 00800001", "L 100 0080dead")
    events = [event for event in events if event != "L 101 00810002"]
    assert verdict(tmp_path, events, reference) == compare.EQUAL


def test_sample_bit_flipped(tmp_path):
    events = replaced(base_events(), "S 30 %048x" % 210, "S 30 %048x" % 211)
    assert verdict(tmp_path, events) == compare.DIFFERENT


def test_sample_one_cycle_late(tmp_path):
    events = [event for event in base_events() if not event.startswith("S 1")]
    events += ["S %d %048x" % (cycle + 1, cycle * 7) for cycle in range(12, 20)]
    assert verdict(tmp_path, events) == compare.DIFFERENT


def test_sample_missing(tmp_path):
    events = [event for event in base_events() if event != "S 25 %048x" % 175]
    assert verdict(tmp_path, events) == compare.DIFFERENT


def sample_cycle(event):
    return int(event.split()[1]) if event.startswith("S ") else None


def test_samples_in_a_reset_window_are_left_out(tmp_path):
    events = base_events()[:-1] + ["C 170 0", "C 176 1", "E 220 end 0"]
    events = [event for event in events if not 170 <= (sample_cycle(event) or 0) < 180]
    reference = base_events()[:-1] + ["C 185 0", "C 190 1", "E 220 end 0"]
    assert verdict(tmp_path, events, reference) == compare.EQUAL


def test_samples_after_the_shorter_run_are_left_out(tmp_path):
    events = [event for event in base_events() if (sample_cycle(event) or 0) < 190]
    events = replaced(events, "E 220 end 0", "E 190 end 0")
    assert verdict(tmp_path, events) == compare.EQUAL


def test_repeated_read_collapsed(tmp_path):
    events = [event for event in base_events() if event != "R 71 10 008 00000009 0"]
    assert verdict(tmp_path, events) == compare.EQUAL


def test_read_value_changed(tmp_path):
    events = replaced(base_events(), "R 80 12 00c 00000811 0", "R 80 12 00c 00000812 0")
    assert verdict(tmp_path, events) == compare.DIFFERENT


def test_read_error_changed(tmp_path):
    events = replaced(base_events(), "R 80 12 00c 00000811 0", "R 80 12 00c 00000811 1")
    assert verdict(tmp_path, events) == compare.DIFFERENT


def test_status_law_bits_masked(tmp_path):
    events = replaced(base_events(), "R 70 9 008 00000009 0", "R 70 9 008 0000000f 0")
    assert verdict(tmp_path, events) == compare.EQUAL


def test_status_valid_bit_compared(tmp_path):
    events = replaced(base_events(), "R 20 3 008 00000008 0", "R 20 3 008 00000000 0")
    assert verdict(tmp_path, events) == compare.DIFFERENT


def test_status_points_masked_only_while_loading(tmp_path):
    loading = replaced(base_events(), "R 20 3 008 00000008 0", "R 20 3 008 00070018 0")
    reference = replaced(base_events(), "R 20 3 008 00000008 0", "R 20 3 008 00090018 0")
    assert verdict(tmp_path, loading, reference) == compare.EQUAL
    loaded = replaced(base_events(), "R 20 3 008 00000008 0", "R 20 3 008 00070008 0")
    reference = replaced(base_events(), "R 20 3 008 00000008 0", "R 20 3 008 00090008 0")
    assert verdict(tmp_path, loaded, reference) == compare.DIFFERENT


def test_cap_and_results_left_out(tmp_path):
    events = replaced(base_events(), "R 82 13 000 04104002 0", "R 82 13 000 05104012 0")
    events = replaced(events, "R 84 14 050 80000000 0", "R 84 14 050 90000000 0")
    events = events[:-1] + ["R 210 30 070 00000000 0", "E 220 end 0"]
    assert verdict(tmp_path, events) == compare.EQUAL


def test_bank1_fail_bit_masked_only_with_its_fault(tmp_path):
    events = replaced(base_events(), "R 86 15 04c 00000106 0", "R 86 15 04c 00004106 0")
    assert verdict(tmp_path, events, plusargs="+test=run " + FAULTS) == compare.EQUAL
    assert verdict(tmp_path, events) == compare.DIFFERENT


def test_shared_macro_fail_bit_compared(tmp_path):
    events = replaced(base_events(), "R 86 15 04c 00000106 0", "R 86 15 04c 00000306 0")
    assert verdict(tmp_path, events, plusargs="+test=run " + FAULTS) == compare.DIFFERENT


def test_summary_bit_masked_with_bank1_faults_alone(tmp_path):
    events = replaced(base_events(), "R 86 15 04c 00000106 0", "R 86 15 04c 00004106 0")
    reference = replaced(base_events(), "R 86 15 04c 00000106 0", "R 86 15 04c 00000102 0")
    assert verdict(tmp_path, events, reference, plusargs="+test=run +sram_fault_strip4=sa0:5:3") == compare.EQUAL
    assert verdict(tmp_path, events, reference, plusargs="+test=run " + FAULTS) == compare.DIFFERENT


def test_cut_run_is_incomplete(tmp_path):
    events = replaced(base_events(), "E 220 end 0", "E 220 cut 1")
    assert verdict(tmp_path, events) == compare.INCOMPLETE


@pytest.mark.parametrize("side", [{"exit_code": "1"}, {"verdict": "running"}, {"verdict": ""},
                                  {"verdict": "BENCH FAIL\nBENCH PASS"}])
def test_failed_simulation_is_incomplete(tmp_path, side):
    assert verdict(tmp_path, base_events(), **side) == compare.INCOMPLETE


# The bench ends a failing run with $finish, so the simulator exits 0 and
# only the verdict line tells.
def test_failing_bench_with_equal_trace_fails(tmp_path, capsys):
    assert verdict(tmp_path, base_events(), verdict="BENCH FAIL") == compare.DIFFERENT
    output = capsys.readouterr().out
    assert output.split()[:2] == ["run", "FAILED"]
    assert "release 1.7's bench ends in BENCH FAIL" in output


def test_failing_bench_with_different_trace_differs(tmp_path, capsys):
    events = replaced(base_events(), "L 150 00820003", "L 150 00820007")
    assert verdict(tmp_path, events, verdict="BENCH FAIL") == compare.DIFFERENT
    assert " DIFFERENT " in capsys.readouterr().out


def test_reference_verdict_present_but_not_judged(tmp_path):
    assert verdict(tmp_path, base_events(), reference_verdict="BENCH FAIL") == compare.EQUAL
    assert verdict(tmp_path, base_events(), reference_verdict="running") == compare.INCOMPLETE


def test_unclosed_trace_is_incomplete(tmp_path):
    assert verdict(tmp_path, base_events()[:-1]) == compare.INCOMPLETE


def test_reference_plusargs_drop_the_port():
    assert compare.reference_plusargs(FAULTS) == \
        "+sram_fault_strip0=sa0:1:1 +sram_fault_strip4=sa0:5:3 +sram_fault_surface=sa0:100:4"


# A changed phase runs on neither side and is named in the run's result.
def test_changed_phase_left_out_and_named(tmp_path, capsys):
    design = tmp_path / "design.json"
    design.write_text(json.dumps({"bench": {"plusargs": ["+test=run +bist=pass +dbuf=ready", "+test=other"]}}))
    for side, reference in (("dbuf", False), ("bist", True)):
        args = argparse.Namespace(design=str(design), out=str(tmp_path / side), reference=reference)
        compare.write_plusargs(args)
        assert (tmp_path / side / "run").read_text() == "+test=run +bist=pass\n"
    assert verdict(tmp_path, base_events(), plusargs="+test=run +dbuf=ready") == compare.EQUAL
    assert "phase +dbuf=ready left out: srf_ready rises" in capsys.readouterr().out
