import os

import pytest

from model.block import unpack_unit
from model.gen_cases import CASES, CASES_DIR, COUNTED, HEADER, generate, unit_statistics, build_case


def test_committed_vectors_match_a_fresh_generation(tmp_path):
    fresh = generate(str(tmp_path), quiet=True)
    for name, files in fresh.items():
        for file_name, text in files.items():
            path = os.path.join(CASES_DIR, name, file_name)
            assert os.path.exists(path), "missing %s; run python3 -m model.gen_cases" % path
            with open(path) as handle:
                assert handle.read() == text, "%s is stale; run python3 -m model.gen_cases" % path


def test_every_file_has_the_header():
    for name in CASES:
        names = ["meta.hex", "tu.hex", "ad.hex", "bs.hex", "ret.hex", "coef.hex", "rec.hex"]
        if name in COUNTED:
            names.append("bubbles.hex")
        for file_name in names:
            with open(os.path.join(CASES_DIR, name, file_name)) as handle:
                assert handle.readline().rstrip("\n") == HEADER


def test_meta_counts_agree_with_the_files():
    for name in CASES:
        def lines(file_name):
            with open(os.path.join(CASES_DIR, name, file_name)) as handle:
                return [line.strip() for line in handle if not line.startswith("//")]
        meta = [int(value, 16) for value in lines("meta.hex")]
        assert len(meta) == 8
        assert meta[0] == len(lines("tu.hex"))
        assert meta[1] == len(lines("ad.hex")) == len(lines("ret.hex"))
        assert meta[2] == len(lines("bs.hex"))
        assert meta[3] == len(lines("coef.hex"))
        assert meta[4] == len(lines("rec.hex"))
        ad = [int(value, 16) for value in lines("ad.hex")]
        assert sum((word >> 32) & 0xFFFF for word in ad) == meta[2]
        assert all(len(line) == 70 for line in lines("coef.hex") + lines("rec.hex"))


def test_output_volume_and_workload():
    total = 0
    for name in CASES:
        with open(os.path.join(CASES_DIR, name, "meta.hex")) as handle:
            meta = [int(line, 16) for line in handle if not line.startswith("//")]
        total += meta[3] + meta[4]
    assert total <= 40000
    _, run, _ = build_case("workload")
    low, mean, high = unit_statistics(run)
    assert len(run.units) == 16 and high < 300


def test_ts_sparse_mixes_skipped_chroma_blocks():
    _, run, _ = build_case("ts_sparse")
    skipped = []
    for unit in run.units:
        fields = unpack_unit(unit.word)
        assert (fields["log2_width"], fields["log2_height"]) == (6, 6) and not unit.output.error
        assert unit.output.ctx_bins + unit.output.bypass_bins < 192
        skipped.append(tuple(block.comp for block in unit.output.blocks if block.ts))
    assert len(skipped) == 12
    assert all(skipped.count(kind) >= 3 for kind in ((1,), (2,), (1, 2)))
    assert any(2 in first and 2 in second for first, second in zip(skipped, skipped[1:]))
