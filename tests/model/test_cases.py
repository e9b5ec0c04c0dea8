# ---------------------------------------------------------------------------
# test_cases.py   Committed bench vectors match their generator
# ---------------------------------------------------------------------------

import filecmp

import pytest

from model import make_cases

CASES = make_cases.CASE_ROOT


@pytest.mark.parametrize("name", sorted(make_cases.CASES))
def test_case_is_current(name, tmp_path):
    make_cases.CASES[name](tmp_path)
    for file in ("stim.hex", "expect.hex", "meta.txt"):
        assert (CASES / name / file).exists(), f"{name}/{file} missing: run model/make_cases.py"
        assert filecmp.cmp(tmp_path / name / file, CASES / name / file, shallow=False), \
            f"{name}/{file} is stale: run model/make_cases.py"
