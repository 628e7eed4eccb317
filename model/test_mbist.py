# -----------------------------------------------------------------------------
# test_mbist.py  Hand-derived checks of the self-test model
# -----------------------------------------------------------------------------

import json
import random
from collections import Counter

import pytest

import txseq_mbist as mbist

STRIP, SURFACE, LAW = mbist.MACROS[0], mbist.MACROS[4], mbist.MACROS[5]
ONES = (1 << 64) - 1
EVEN64 = 0x5555_5555_5555_5555
ODD64 = 0xAAAA_AAAA_AAAA_AAAA


def first_failure(macro, text, fill=0):
    result = mbist.run(macro, mbist.parse_fault(text, macro), fill)
    assert result.cycles == mbist.OPERATION_CYCLES
    return (result.element, result.bit, result.address) if result.fail else None


# -----------------------------------------------------------------------------
# Sequence
# -----------------------------------------------------------------------------

def test_cycles_per_element():
    counts = Counter(operation.element for operation in mbist.operations(STRIP))
    solid = [256, 512, 512, 512, 512, 256]
    assert [counts[element] for element in range(13)] == solid + solid + [1280]
    assert sum(counts.values()) == 6400


def test_operation_order():
    sequence = list(mbist.operations(STRIP))
    # Element 1 at addresses 0 and 1: r0, w1, r0
    assert sequence[256:259] == [(1, 0, False, 0, 0), (1, 0, True, ONES, ONES), (1, 1, False, 0, 0)]
    # Elements 3 and 4 run down from 255
    assert sequence[1280][:3] == (3, 255, False) and sequence[1791][:3] == (3, 0, True)
    # Checkerboard w0: 0x5555 on even, 0xAAAA on odd addresses
    assert sequence[2560:2562] == [(6, 0, True, EVEN64, ONES), (6, 1, True, ODD64, ONES)]
    # Element 7 reads the background and writes its inverse
    assert sequence[2816:2819] == [(7, 0, False, EVEN64, 0), (7, 0, True, ODD64, ONES), (7, 1, False, ODD64, 0)]
    # Mask element at address 0
    assert sequence[5120:5125] == [
        (12, 0, True, ONES, ONES),
        (12, 0, True, 0, EVEN64),
        (12, 0, False, ODD64, 0),
        (12, 0, True, EVEN64, ODD64),
        (12, 0, False, 0, 0),
    ]


def test_mask_element_with_tied_mask_pins():
    surface = list(mbist.operations(SURFACE))[5120:5125]
    assert surface == [
        (12, 0, True, 0xFFFF_FFFF, 0xFFFF_FFFF),
        (12, 0, True, 0, 0xFFFF_FFFF),
        (12, 0, False, 0, 0),
        (12, 0, True, 0x5555_5555, 0xFFFF_FFFF),
        (12, 0, False, 0x5555_5555, 0),
    ]
    law = list(mbist.operations(LAW))
    assert law[5120].data == 0x1_FFFF and law[5123].data == 0x1_5555
    assert all(operation.data <= 0x1_FFFF for operation in law if operation.write)


# -----------------------------------------------------------------------------
# Fault-free memories
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("macro", mbist.MACROS, ids=mbist.MACRO_KEYS)
def test_fault_free_passes(macro):
    for fill in (0, macro.ones, 0x1234_5678_9ABC_DEF0):
        result = mbist.run(macro, None, fill)
        assert not result.fail and result.word == 0
        assert result.cycles == 6400


# -----------------------------------------------------------------------------
# Each fault kind on each macro kind
# -----------------------------------------------------------------------------

# (macro, fault, expected first failure as element, bit, address)
#
# sa0 3:5 on a strip: element 1 reads 0 at address 3 and its w1 leaves bit 5
# at 0, so element 2's r1 at address 3 is the first read that differs.
# tff 128:1: element 1 raises the cell, element 2 cannot lower it, and the
# first read of 0 at address 128 is element 3's, running down from 255.
# af 10:11: element 1 writes ones into word 10 and then reads address 11,
# which reaches word 10, so every bit differs and bit 0 is reported.
# cw 100:7: element 1's w1 at address 100 inverts bit 7 of word 101, which
# the next read (r0 at 101) finds.
# cb 9:62: element 1's w1 at address 9 raises bit 62 and inverts bit 63
# after the write, so element 2 reads bit 63 as 0.
# mw 77:33 (odd): the write of 0 under the even-bit mask clears bit 33, and
# the read of 0xAAAA... finds it. mw 77:10 (even): the write of 0x5555...
# under the odd-bit mask sets bit 10, and the read of 0 finds it.
HAND_CASES = [
    (STRIP,   "sa0:3:5",     (2, 5, 3)),
    (STRIP,   "sa1:200:63",  (1, 63, 200)),
    (STRIP,   "tfr:17:30",   (2, 30, 17)),
    (STRIP,   "tff:128:1",   (3, 1, 128)),
    (STRIP,   "af:10:11",    (1, 0, 11)),
    (STRIP,   "af:255:0",    (1, 0, 255)),
    (STRIP,   "cw:100:7",    (1, 7, 101)),
    (STRIP,   "cb:9:62",     (2, 63, 9)),
    (STRIP,   "mw:77:33",    (12, 33, 77)),
    (STRIP,   "mw:77:10",    (12, 10, 77)),
    (SURFACE, "sa0:0:0",     (2, 0, 0)),
    (SURFACE, "sa1:255:31",  (1, 31, 255)),
    (SURFACE, "tfr:128:16",  (2, 16, 128)),
    (SURFACE, "tff:0:31",    (3, 31, 0)),
    (SURFACE, "af:11:10",    (1, 0, 11)),
    (SURFACE, "cw:254:31",   (1, 31, 255)),
    (SURFACE, "cb:6:30",     (2, 31, 6)),
    (LAW,     "sa0:5:16",    (2, 16, 5)),
    (LAW,     "sa1:6:0",     (1, 0, 6)),
    (LAW,     "tfr:64:3",    (2, 3, 64)),
    (LAW,     "tff:200:16",  (3, 16, 200)),
    (LAW,     "af:64:0",     (1, 0, 64)),
    (LAW,     "cw:40:16",    (1, 16, 41)),
    (LAW,     "cb:7:15",     (2, 16, 7)),
]


@pytest.mark.parametrize("macro, text, expected", HAND_CASES,
                         ids=[f"{macro.key}-{text}" for macro, text, _ in HAND_CASES])
def test_fault_found_where_derived(macro, text, expected):
    assert first_failure(macro, text) == expected


# The hand cases above as a rule for any address and bit
def expected_first_failure(macro, kind, first, second):
    if kind == "af":
        return (1, 0, max(first, second))
    element, address, bit = {
        "sa0": (2, first, second), "sa1": (1, first, second), "tfr": (2, first, second),
        "tff": (3, first, second), "cw": (1, first + 1, second), "cb": (2, first, second + 1),
        "mw": (12, first, second),
    }[kind]
    return (element, bit, address) if macro.compared >> bit & 1 else None


@pytest.mark.parametrize("macro", mbist.MACROS[3:], ids=mbist.MACRO_KEYS[3:])
def test_first_failure_rule_at_random_cells(macro):
    generator = random.Random(macro.key)
    for kind in mbist.KINDS:
        if kind == "mw" and not macro.mask_pins:
            continue
        for _ in range(6):
            first = generator.randrange(255)
            second = generator.randrange(255) if kind == "af" else generator.randrange(macro.width - 1)
            if kind == "af" and first == second:
                second = 255
            expected = expected_first_failure(macro, kind, first, second)
            assert first_failure(macro, f"{kind}:{first}:{second}") == expected, (kind, first, second)


def test_result_word_fields():
    assert mbist.run(STRIP, mbist.parse_fault("mw:77:33", STRIP)).word == 0x8C21_004D
    assert mbist.run(STRIP, mbist.parse_fault("sa1:200:63", STRIP)).word == 0x813F_00C8
    assert mbist.run(LAW, mbist.parse_fault("cw:40:16", LAW)).word == 0x8110_0029


@pytest.mark.parametrize("text", ["tff:128:1", "cw:100:7", "cb:9:62", "af:10:11", "mw:77:10", "tfr:17:30"])
def test_other_cells_start_unseen(text):
    # Only the faulty cells start at a fixed value.
    fills = [0, ONES] + [random.Random(seed).getrandbits(64) for seed in range(3)]
    assert {first_failure(STRIP, text, fill) for fill in fills} == {first_failure(STRIP, text)}


def test_address_fault_direction():
    memory = mbist.Memory(SURFACE, mbist.parse_fault("af:11:10", SURFACE))
    memory.write(11, 0x1111, 0xFFFF_FFFF)
    memory.write(10, 0x2222, 0xFFFF_FFFF)
    assert memory.read(11) == 0x2222 and memory.read(10) == 0x2222
    assert memory.words[10] == 0


# -----------------------------------------------------------------------------
# Mask faults (design review B4)
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("bit", [0, 10, 62, 1, 33, 63])
def test_mask_fault_on_even_and_odd_bits(bit):
    for strip in mbist.MACROS[:4]:
        assert first_failure(strip, f"mw:200:{bit}") == (12, bit, 200)


@pytest.mark.parametrize("macro", [SURFACE, LAW], ids=["surface", "law"])
def test_mask_fault_not_applicable_to_tied_mask_pins(macro):
    with pytest.raises(ValueError, match="mask pins are tied"):
        mbist.parse_fault("mw:3:4", macro)
    with pytest.raises(ValueError, match="mask pins are tied"):
        mbist.faults_from_plusargs([f"+sram_fault_{macro.key}=mw:3:4"])


# -----------------------------------------------------------------------------
# Law buffer bits 31..17
# -----------------------------------------------------------------------------

# The same faults on the surface store show what a compared bit would give.
@pytest.mark.parametrize("bit", range(17, 32))
def test_law_upper_bits_never_compared(bit):
    assert first_failure(LAW, f"sa1:6:{bit}") is None
    assert first_failure(LAW, f"cw:6:{bit}") is None
    assert first_failure(SURFACE, f"sa1:6:{bit}") == (1, bit, 6)
    assert first_failure(SURFACE, f"cw:6:{bit}") == (1, bit, 7)


def test_law_bit_coupling_into_bit_17_unseen():
    assert first_failure(LAW, "cb:6:16") is None
    assert first_failure(SURFACE, "cb:6:16") == (2, 17, 6)


# -----------------------------------------------------------------------------
# Fault text
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("macro, text", [
    (STRIP, "sa0:3"), (STRIP, "xx:1:2"), (STRIP, "sa0:256:0"), (STRIP, "sa0:0:64"),
    (SURFACE, "sa0:0:32"), (STRIP, "cw:255:3"), (STRIP, "cb:3:63"), (LAW, "cb:3:31"),
    (STRIP, "af:5:5"), (STRIP, "af:5:256"), (STRIP, "sa0:0x10:3"), (STRIP, "sa0:-1:3"),
])
def test_bad_fault_text_refused(macro, text):
    with pytest.raises(ValueError):
        mbist.parse_fault(text, macro)


def test_plusargs_name_each_macro_once():
    with pytest.raises(ValueError, match="names no macro"):
        mbist.faults_from_plusargs(["+sram_fault_strip4=sa0:0:0"])
    with pytest.raises(ValueError, match="second fault"):
        mbist.faults_from_plusargs(["+sram_fault_law=sa0:0:0", "+sram_fault_law=sa1:0:0"])


# -----------------------------------------------------------------------------
# Results file
# -----------------------------------------------------------------------------

def design_with(tmp_path, plusargs):
    path = tmp_path / "design.json"
    path.write_text(json.dumps({"bench": {"plusargs": plusargs}}))
    return path


def memory_lines(text):
    return [line for line in text.splitlines() if not line.startswith("//")]


def test_results_file_layout(tmp_path):
    design = design_with(tmp_path, [
        "+test=workload",
        "+test=apb +fault_set=2 +sram_fault_law=cw:40:16",
        "+test=focal +fault_set=1 +sram_fault_strip1=sa1:200:63 +sram_fault_surface=af:11:10",
    ])
    text = mbist.results_text(mbist.fault_sets(design))
    assert text.splitlines()[0].startswith("// Generated by python3 model/txseq_mbist.py --write")
    words = memory_lines(text)
    assert len(words) == 18
    assert words[0:6] == ["00000000"] * 6
    assert words[6:12] == ["00000000", "813F00C8", "00000000", "00000000", "8100000B", "00000000"]
    assert words[12:18] == ["00000000"] * 5 + ["81100029"]


@pytest.mark.parametrize("plusargs, message", [
    (["+test=apb +sram_fault_law=sa0:0:0"], "without \\+fault_set"),
    (["+test=apb +fault_set=2 +sram_fault_law=sa0:0:0"], "not numbered"),
    (["+test=apb +fault_set=0"], "N from 1"),
    (["+test=apb +fault_set=1 +sram_fault_law=sa0:0:0", "+test=focal +fault_set=1"], "two different"),
])
def test_bad_fault_sets_refused(tmp_path, plusargs, message):
    with pytest.raises(ValueError, match=message):
        mbist.fault_sets(design_with(tmp_path, plusargs))


def test_check_fails_on_a_changed_file(tmp_path, capsys):
    design = design_with(tmp_path, ["+test=apb +fault_set=1 +sram_fault_strip0=sa0:3:5"])
    out = tmp_path / "results.hex"
    assert mbist.main(["--design", str(design), "--out", str(out), "--check"]) == 1
    assert mbist.main(["--design", str(design), "--out", str(out), "--write"]) == 0
    assert mbist.main(["--design", str(design), "--out", str(out), "--check"]) == 0
    assert memory_lines(out.read_text())[6] == "82050003"
    out.write_text(out.read_text().replace("82050003", "82050004"))
    assert mbist.main(["--design", str(design), "--out", str(out), "--check"]) == 1


def test_committed_results_match_the_design():
    assert mbist.main(["--check"]) == 0
