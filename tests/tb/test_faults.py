"""Fault-injection campaign on the top-level testbench"""

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tb" / "faults"))

import campaign  # noqa: E402

# Outside the CI set, which deselects long
pytestmark = [pytest.mark.faults, pytest.mark.long]


@pytest.fixture(scope="module")
def built():
    campaign.build()
    return campaign.BINARY


@pytest.mark.parametrize("name", ["registers", "negative", "memories", "split", "marks"])
def test_campaign(built, name):
    print(f"fault-injection set {name}", flush=True)
    assert campaign.main([name, "--no-build"]) == 0
