import functools
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path[:0] = [str(ROOT / "sw"), str(ROOT / "tests" / "cases")]


def pytest_configure(config):
    config.addinivalue_line("markers", "slow: 1 MB objects, left out of CI")


@functools.lru_cache(maxsize=None)
def _model_run(name, repeat_tables=True):
    import generate
    import zmodel
    return zmodel.compress_with_trace(generate.case(name), repeat_tables=repeat_tables)


@pytest.fixture(scope="session")
def model_run():
    """Frame and trace of a catalog case, compressed once per session and mode."""
    return lambda name, repeat_tables=True: _model_run(name, repeat_tables)
