"""scripts/reset_paths.py on small designs that yosys synthesizes and nextpnr-ecp5 packs, and on broken netlists."""

import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "reset_paths.py"
CASES = ROOT / "tests" / "cases" / "reset_paths"


@pytest.fixture(scope="module")
def packed(tmp_path_factory):
    """Netlist of a case as nextpnr-ecp5 packs it, or routes it with routed=True, made once per module, with the
    yosys netlist beside it."""
    folder = tmp_path_factory.mktemp("reset_paths")
    made = {}

    def make(case, routed=False):
        netlist = folder / f"{case}_{'routed' if routed else 'packed'}.json"
        if netlist in made:
            return netlist
        for tool in ("yosys", "nextpnr-ecp5"):
            assert shutil.which(tool), f"{tool} is not installed"
        synthesized = folder / f"{case}_synth.json"
        if not synthesized.exists():
            script = (f"read_slang --top {case} {ROOT / 'rtl' / 'common' / 'reset_sync.sv'} "
                      f"{CASES / f'{case}.sv'}; synth_ecp5 -nowidelut -top {case} -json {synthesized}")
            subprocess.run(["yosys", "-q", "-p", script], check=True, timeout=300)
        command = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7", "--out-of-context",
                   "--json", str(synthesized), "--write", str(netlist), "--quiet", "--log",
                   str(netlist.with_suffix(".log"))]
        command += ["--seed", "1", "--threads", "1"] if routed else ["--pack-only"]
        subprocess.run(command, check=True, timeout=300)
        made[netlist] = True
        return netlist

    return make


def run(netlist, *extra):
    return subprocess.run([sys.executable, str(SCRIPT), str(netlist), *extra], capture_output=True, text=True,
                          timeout=120)


@pytest.mark.parametrize("case, how", [
    ("hazard", "asynchronously"),
    ("hazard_synchronous", "synchronously on LSR"),
    ("hazard_net", "asynchronously"),
])
def test_side_reset_into_a_counter_fails(packed, case, how):
    result = run(packed(case))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "reset paths: 1 failed group, 8 capturing flops in them" in result.stdout
    assert "- Roots: pad reset_read, pad reset_write" in result.stdout
    assert f"8 capturing flops cleared {how} by count_reset" in result.stdout
    assert "whose roots lack pad reset_read" in result.stdout
    assert f"tests/cases/reset_paths/{case}.sv" in result.stdout and "count[0-7]" in result.stdout
    if case == "hazard_net":
        assert "The reset net itself is in the capturing flops' logic" in result.stdout
    else:
        assert "- Launching flops (1): " in result.stdout


@pytest.mark.parametrize("case, seen", [
    ("same_reset", None),
    ("implied", "paths came from a reset that the capturing flop's own reset implies"),
    ("synchronous", "from a reset that asserts synchronously"),
])
def test_safe_designs_pass(packed, case, seen):
    result = run(packed(case))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "reset paths: 0 failed groups, 0 capturing flops in them" in result.stdout
    if seen:
        count = result.stdout.split(seen)[0].split()[-1]
        assert int(count) >= 8, result.stdout


@pytest.mark.parametrize("case, code", [("hazard", 1), ("same_reset", 0)])
def test_routed_netlist_gives_the_packed_result(packed, case, code):
    packed_result, routed_result = run(packed(case)), run(packed(case, routed=True))
    assert routed_result.returncode == packed_result.returncode == code, routed_result.stdout + routed_result.stderr
    assert routed_result.stdout.splitlines()[2:] == packed_result.stdout.splitlines()[2:]


def test_report_file_matches_the_output(packed, tmp_path):
    out = tmp_path / "report" / "reset_paths.md"
    result = run(packed("hazard"), "--out", str(out))
    assert result.returncode == 1
    assert out.read_text() == result.stdout


def test_netlist_before_packing_is_an_error(packed):
    result = run(packed("same_reset").with_name("same_reset_synth.json"))
    assert result.returncode == 2, result.stdout + result.stderr
    assert "is not supported" in result.stderr and result.stdout == ""


def first_flop(module):
    return next(cell for cell in module["cells"].values() if cell["type"] == "TRELLIS_FF")


def unknown_type(module):
    first_flop(module)["type"] = "TRELLIS_SLICE"


def flop_mode(module):
    first_flop(module)["parameters"]["SRMODE"] = "SYNC"


def bad_bit(module):
    first_flop(module)["connections"]["CLK"] = [None]


def no_direction(module):
    first_flop(module)["port_directions"].pop("CLK")


def no_netnames(module):
    module.pop("netnames")


def cells_not_a_table(module):
    module["cells"] = []


@pytest.mark.parametrize("damage", [unknown_type, flop_mode, bad_bit, no_direction, no_netnames, cells_not_a_table])
def test_broken_netlist_is_an_error(packed, tmp_path, damage):
    design = json.loads(packed("same_reset").read_text())
    damage(next(iter(design["modules"].values())))
    broken = tmp_path / "broken.json"
    broken.write_text(json.dumps(design))
    result = run(broken)
    assert result.returncode == 2, result.stdout + result.stderr
    assert result.stderr.startswith("reset paths: ") and result.stdout == ""


@pytest.mark.parametrize("text", [None, '{"modules": {"top": ', "[]"])
def test_unreadable_netlist_is_an_error(tmp_path, text):
    netlist = tmp_path / "netlist.json"
    if text is not None:
        netlist.write_text(text)
    result = run(netlist)
    assert result.returncode == 2, result.stdout + result.stderr
    assert result.stderr.startswith("reset paths: cannot read the netlist")


@pytest.mark.parametrize("case, summary", [("hazard", "reset paths: 1 failed group,"),
                                           ("same_reset", "reset paths: 0 failed groups,")])
def test_crossing_listing_runs_the_check(packed, tmp_path, case, summary):
    netlist = packed(case)
    design = json.loads(netlist.read_text())
    cells = next(iter(design["modules"].values()))["cells"]
    sinks = [[name, port, 0] for name, cell in cells.items() for port, bits in cell["connections"].items()
             if cell["port_directions"][port] == "input" and bits]
    (tmp_path / "delays.json").write_text(json.dumps(sinks))
    (tmp_path / "nextpnr.log").write_text("Info: constraining clock net 'clk_write' to 100.00 MHz\n")
    out = tmp_path / "crossings.md"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "crossings.py"), str(netlist), "--delays",
                             str(tmp_path / "delays.json"), "--log", str(tmp_path / "nextpnr.log"), "--expect",
                             "watch.rx_reset_sync", "--out", str(out)], capture_output=True, text=True, timeout=120)
    # The synchronizer named in --expect is absent, so the crossing part fails on both designs
    assert result.returncode == 1, result.stdout + result.stderr
    assert summary in result.stdout and summary in out.read_text()
    assert result.stdout.rstrip().splitlines()[-1].startswith("crossings: ")
