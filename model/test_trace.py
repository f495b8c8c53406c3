from pathlib import Path

import pytest

from . import trace

VECTORS = Path(__file__).resolve().parent.parent / "tb" / "vectors"
FILES = ("trace_config.hex", "trace_stimulus.hex", "trace_expected.hex")


@pytest.fixture(scope="module")
def result():
    return trace.run(trace.SEED)


def test_committed_vectors_are_current(result, tmp_path):
    trace.write_files(result, tmp_path, trace.SEED)
    for name in FILES:
        assert (tmp_path / name).read_text() == (VECTORS / name).read_text(), \
            f"{name} differs from the model, run 'make traces'"


def test_plan_reaches_every_input_and_output(result):
    assert result["missing"] == []


def test_every_router_sees_each_search_step(result):
    for router in result["cluster"].routers:
        assert min(router.decisions.values()) > 0, router.name
        assert min(router.contended) > 0, router.name
        assert router.extra_sends > 0 and router.credit_stalls > 0 and router.full_cycles > 0
        assert router.drop_count > 0, router.name


def test_wrong_trace_differs_in_one_flit(result, tmp_path):
    trace.write_expected(result, tmp_path / "right.hex", trace.SEED)
    trace.write_expected(result, tmp_path / "wrong.hex", trace.SEED, skew=(200, trace.LINKS.index("mesh_e0")))
    right = (tmp_path / "right.hex").read_text().splitlines()[1:]
    wrong = (tmp_path / "wrong.hex").read_text().splitlines()[1:]
    assert len(right) == len(wrong) and len(set(right) ^ set(wrong)) == 2
