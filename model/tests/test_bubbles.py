import importlib.util
import os

import pytest

from model import context_tables as tables
from model.bubbles import SLOT, regfile_word
from model.gen_cases import build_case, case_bubbles

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def bubbles_of(name):
    _, run, _ = build_case(name)
    return case_bubbles(run)


def assert_row_reached(count, kind, decisions):
    """The case decodes at least `decisions` LPS bins at the step of this row of the bubble table."""
    assert count.lps[kind] >= decisions, "row %d reached with the LPS %d times" % (kind, count.lps[kind])


def test_slots_match_the_context_table_generator():
    spec = importlib.util.spec_from_file_location("gen_context_table",
                                                  os.path.join(ROOT, "scripts", "gen_context_table.py"))
    generator = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generator)
    assert generator.build_map() == dict(enumerate(SLOT))


def test_significance_pairs_share_a_word_except_increments_1_and_2():
    sig = tables.BASE["sig_coeff_flag"]
    for base in range(0, 60, 4):
        words = [regfile_word(sig + base + k) for k in range(4)]
        assert words[0] == words[1] and words[2] == words[3] and words[1] != words[2]


# The first row: counts of the unit bench's case table, where every bubble of a case is one of this row.
@pytest.mark.parametrize("name,bubbles", [("workload", 3), ("sizes", 2), ("tools", 5), ("wavefront", 1),
                                          ("dense", 1), ("isp", 0), ("malformed", 0), ("small", 0)])
def test_first_row_counts(name, bubbles):
    count = bubbles_of(name)
    assert count.bubbles[1] == bubbles
    assert count.total() == bubbles


def test_inferred_dc_reaches_the_second_row():
    count = bubbles_of("inferred_dc")
    assert_row_reached(count, 2, 150)

    # Scan position 1 and the DC have all-zero templates at this step. The subblock is never the one at
    # the origin, so the DC lies on diagonal 4, 8 or beyond and position 1 in the same diagonal class.
    assert count.split[2] == 0
    assert count.bubbles[2] == 0


def test_inferred_ts_last_reaches_the_third_row():
    count = bubbles_of("inferred_ts_last")
    assert_row_reached(count, 3, 150)

    # Positions 11, 12 and 13 are zero at this step and position 14 is zero on the branch that infers
    # position 15, so both sign contexts are context 0.
    assert count.split[3] == 0
    assert count.bubbles[3] == 0


def test_row_check_rejects_a_case_without_the_step():
    count = bubbles_of("small")
    for kind in (2, 3):
        with pytest.raises(AssertionError):
            assert_row_reached(count, kind, 1)
