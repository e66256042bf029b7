"""The committed testbench vectors are what the generator writes."""

import filecmp
import os
import re
from dataclasses import replace

import numpy as np
import pytest

import gen_cases

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
FILES = {"n.hex": 8, "cfg.hex": 8, "chips.hex": 6, "resp.hex": 8, "expect.hex": 16, "pivot.hex": 4}


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_regenerated_case_is_identical(name, tmp_path):
    gen_cases.write_case(str(tmp_path), name, gen_cases.CASES[name])
    for file_name in FILES:
        committed = os.path.join(CASES_DIR, name, file_name)
        assert os.path.exists(committed), committed
        assert filecmp.cmp(tmp_path / name / file_name, committed, shallow=False), file_name
    late = tmp_path / name / "late.hex"
    assert late.exists() == os.path.exists(os.path.join(CASES_DIR, name, "late.hex"))
    if late.exists():
        assert filecmp.cmp(late, os.path.join(CASES_DIR, name, "late.hex"), shallow=False)


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_case_format(name):
    lines = {}
    for file_name, digits in FILES.items():
        with open(os.path.join(CASES_DIR, name, file_name)) as handle:
            lines[file_name] = handle.read().splitlines()
        pattern = re.compile(f"[0-9a-f]{{{digits}}}")
        assert all(pattern.fullmatch(line) for line in lines[file_name]), file_name

    slots = int(lines["n.hex"][0], 16)
    assert len(lines["n.hex"]) == 1
    assert len(lines["cfg.hex"]) == slots
    assert len(lines["pivot.hex"]) == slots
    assert len(lines["chips.hex"]) == slots * 2 * 367
    assert len(lines["resp.hex"]) == slots * 496
    masks = [int(line, 16) >> 16 for line in lines["cfg.hex"]]
    assert len(lines["expect.hex"]) == sum(44 * bin(mask).count("1") for mask in masks)
    lasts = [int(line, 16) >> 48 for line in lines["expect.hex"]]
    assert sum(lasts) == sum(1 for mask in masks if mask)


def test_late_drop_case_drops_exactly_the_slot_after_the_late_response():
    words = [int(line, 16) for line in open(os.path.join(CASES_DIR, "late_drop", "late.hex"))]
    assert [word & 0xFFFF for word in words] == [0, 12000, 0, 0]
    assert [word >> 16 for word in words] == [0, 0, 1, 0]


@pytest.mark.parametrize("cells", [2, 3, 4])
def test_late_drop_case_holds_at_every_size(cells):
    words = [int(line, 16) for line in open(os.path.join(CASES_DIR, "late_drop", "late.hex"))]
    assert gen_cases.late_words(gen_cases.CASES["late_drop"], cells) == words


def test_late_drop_lateness_near_the_drop_is_refused():
    # at R = 2 the third slot first drops with the second response 2,328
    # cycles late, so 3,000 is inside the margin
    plans = [replace(plan, late=3000 if plan.late else 0) for plan in gen_cases.CASES["late_drop"]]
    with pytest.raises(ValueError, match="drops change"):
        gen_cases.late_words(plans, 2)


def test_saturate_case_reaches_every_clamp(monkeypatch):
    """The saturate case drives each clamp of the gain correction, reciprocal and back-substitution."""
    import jd_fixed as fx

    hits = {"gain": 0, "reciprocal": 0, "row_sum": 0, "symbol": 0}
    gh, reciprocal, backsub_symbol = fx.gh, fx.reciprocal, fx.backsub_symbol

    def counted_gh(value):
        total = value + (value >> 2) - (value >> 5) - (value >> 7) - (value >> 8) + (value >> 11)
        total = np.asarray(fx.wrap(total, fx.GH_BITS))
        hits["gain"] += int(np.count_nonzero(total != fx.sat(total, fx.DATA_BITS)))
        return gh(value)

    def counted_reciprocal(diagonal):
        if diagonal > fx.PIVOT_MIN // 2 and (1 << 24) // diagonal > 65535:
            hits["reciprocal"] += 1
        return reciprocal(diagonal)

    def counted_backsub(z_word, terms, recip):
        sums = [z_word[0] << 12, z_word[1] << 12]
        for (r_re, r_im), (d_re, d_im) in terms:
            sums[0] = fx.wrap(sums[0] - (r_re * d_re - r_im * d_im), fx.ACC_BITS)
            sums[1] = fx.wrap(sums[1] - (r_re * d_im + r_im * d_re), fx.ACC_BITS)
        for total in sums:
            row_sum = fx.sat(total >> 8, 24)
            hits["row_sum"] += int(row_sum != total >> 8)
            hits["symbol"] += int(fx.sat((row_sum * recip) >> 16, fx.STORE_BITS) != (row_sum * recip) >> 16)
        return backsub_symbol(z_word, terms, recip)

    monkeypatch.setattr(fx, "gh", counted_gh)
    monkeypatch.setattr(fx, "reciprocal", counted_reciprocal)
    monkeypatch.setattr(fx, "backsub_symbol", counted_backsub)
    for plan in gen_cases.CASES["saturate"]:
        gen_cases.slot_files(plan)
    assert all(hits.values()), hits
