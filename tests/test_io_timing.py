"""scripts/io_timing.py on a small routed netlist and on bad inputs."""

import json
import subprocess
import sys
from pathlib import Path

import pytest

import crossing_netlists

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "io_timing.py"


SIDEBAND_PINS = 'LOCATE COMP "sb_link_reset_n" SITE "C17";\nLOCATE COMP "sb_link_up" SITE "E17";\n'


def run(folder, pins=crossing_netlists.INTERFACE_PINS, extra=()):
    (folder / "pins.lpf").write_text(pins)
    command = [sys.executable, str(SCRIPT), str(folder / "routed.json"), "--delays", str(folder / "delays.json"),
               "--lpf", str(folder / "pins.lpf"), *extra]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def sideband(output_driver="SIOLOGIC"):
    """The link reset input taken by a register in its I/O cell, and the link output driven from one, as nextpnr
    packs flip-flops marked syn_useioff on the top bank."""
    netlist = crossing_netlists.Netlist()
    netlist.ports = {}
    netlist.pad("osc_clk", "input", "osc_clk$TRELLIS_IO_IN")
    netlist.cell("clocks.osc_buffer", "DCCA", {"CLKI": ("input", "osc_clk$TRELLIS_IO_IN"),
                                               "CLKO": ("output", "$glbnet$clk_osc")})
    netlist.pad("sb_link_reset_n", "input", "sb_link_reset_n$TRELLIS_IO_IN")
    netlist.cell("sb_link_reset_n$tr_io$IOL", "SIOLOGIC",
                 {"PADDI": ("input", "sb_link_reset_n$TRELLIS_IO_IN"), "CLK": ("input", "$glbnet$clk_osc"),
                  "INFF": ("output", "watch.link_reset_n_pin")},
                 {"MODE": "IREG_OREG", "FF.INREGMODE": "FF", "DELAY.DEL_VALUE": "0000000"}, delay=40)
    netlist.flop("watch.link_reset_n_sync_TRELLIS_FF_Q", "clk_osc", "watch.link_reset_n_pin",
                 "watch.link_reset_n_sync")
    netlist.lut("watch.link_up_LUT4_Z", ["watch.link_reset_n_sync"], "watch.link_up_next")
    output = {"TXDATA0": ("input", "watch.link_up_next"), "CLK": ("input", "$glbnet$clk_osc"),
              "IOLDO": ("output", "sb_link_up$IOLDO")}
    if output_driver == "SIOLOGIC":
        netlist.cell("sb_link_up$tr_io$IOL", "SIOLOGIC", output, {"MODE": "IREG_OREG", "OUTREG.OUTREGMODE": "FF"},
                     delay=60)
    else:
        netlist.lut("sb_link_up_LUT4_Z", ["watch.link_up_next"], "sb_link_up$IOLDO")
    netlist.cell("sb_link_up$tr_io", "TRELLIS_IO", {"B": ("inout", "sb_link_up"),
                                                    "IOLDO": ("input", "sb_link_up$IOLDO")}, delay=20)
    netlist.cells["sb_link_up$tr_io"]["attributes"]["IO_TYPE"] = "LVCMOS33"
    netlist.ports["sb_link_up"] = {"direction": "output", "bits": [netlist.net("sb_link_up")]}
    return netlist


def row(output, pin):
    return next(line for line in output.splitlines() if line.startswith(f"| ") and f"| {pin} |" in line)


def test_interfaces(tmp_path):
    result = run(crossing_netlists.interfaces().write(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    # LVCMOS33 input buffer 0.96 to 1.06 ns and 3.5 ns of wire
    assert "| SPI port | spi_sck | A18 | in | 1 (port.pin_crossing.data_meta_TRELLIS_FF_Q) |" in row(result.stdout,
                                                                                           "spi_sck")
    assert "| 4.46 to 4.55 |" in row(result.stdout, "spi_sck")
    # Clock to Q 0.38 to 0.46 ns, 0.3 ns of wire, LVCMOS33 output buffer 1.90 to 2.43 ns
    assert "| out | 1 (port.miso_TRELLIS_FF_Q) |" in row(result.stdout, "spi_miso")
    assert "| 2.58 to 3.19 | 0.15 | register to pad |" in row(result.stdout, "spi_miso")
    assert "| in | 1 (rx_data_p[0]$tr_io$IOL) |" in row(result.stdout, "rx_data_p[0]")
    assert "3 pins, 3 rows" in result.stdout


def test_registers_in_io_cells(tmp_path):
    folder = sideband().write(tmp_path)
    result = run(folder, SIDEBAND_PINS, ["--json", str(tmp_path / "pads.json")])
    assert result.returncode == 0, result.stdout + result.stderr
    # LVCMOS33 input buffer 0.96 to 1.06 ns and 40 ps to the SIOLOGIC. The oscillator clock comes from its pad
    # (input buffer 1.06 ns at most) through the DCCA (300 ps) and the global net (150 ps).
    assert "| sideband | sb_link_reset_n | C17 | in | 1 (sb_link_reset_n$tr_io$IOL) | pad osc_clk | 1.00 to 1.09 | " \
           "1.50 | register in the I/O cell |" in result.stdout
    # IOLOGIC OREG clock to IOLDO 1.11 ns, 20 ps to the pad, LVCMOS33 output buffer 1.90 to 2.43 ns
    assert "| sideband | sb_link_up | E17 | out | 1 (sb_link_up$tr_io$IOL) | pad osc_clk | 3.03 to 3.56 | 1.50 | " \
           "register in the I/O cell to pad |" in result.stdout
    rows = {row["pin"]: row for row in json.loads((tmp_path / "pads.json").read_text())["rows"]}
    assert rows["sb_link_reset_n"]["kind"] == "SIOLOGIC" and rows["sb_link_reset_n"]["pad"] == [996, 1095]
    assert rows["sb_link_reset_n"]["clock"] == [1505, 1505]
    assert rows["sb_link_up"]["parts"] == {"launch": [1109, 1109], "wire": 20, "buffer": [1903, 2433]}
    assert rows["sb_link_up"]["pad"] == [3032, 3562]


def test_output_driven_at_ioldo_by_fabric_fails(tmp_path):
    folder = sideband(output_driver="fabric").write(tmp_path)
    result = run(folder, SIDEBAND_PINS, ["--json", str(tmp_path / "pads.json")])
    assert result.returncode == 2, result.stdout + result.stderr
    assert "output pin sb_link_up is driven at IOLDO by sb_link_up_LUT4_Z, not by an I/O cell" in result.stderr
    assert not (tmp_path / "pads.json").exists()


@pytest.mark.parametrize("damage", ["pin without a pad", "no pin file", "truncated", "input reaching nothing",
                                    "no sink delay"])
def test_bad_inputs_fail(tmp_path, damage):
    netlist = crossing_netlists.interfaces()
    pins = crossing_netlists.INTERFACE_PINS
    if damage == "pin without a pad":
        pins += 'LOCATE COMP "sb_link_up" SITE "E17";\n'
    if damage == "input reaching nothing":
        netlist.pad("sb_link_reset_n", "input", "sb_link_reset_n$TRELLIS_IO_IN")
        pins += 'LOCATE COMP "sb_link_reset_n" SITE "C17";\n'
    if damage == "no sink delay":
        netlist.delays = [entry for entry in netlist.delays if entry[0] != "port.miso_TRELLIS_FF_Q"]
    folder = netlist.write(tmp_path)
    if damage == "truncated":
        text = (folder / "routed.json").read_text()
        (folder / "routed.json").write_text(text[:-40])
    if damage == "no pin file":
        pins = None
    if pins is None:
        command = [sys.executable, str(SCRIPT), str(folder / "routed.json"), "--delays",
                   str(folder / "delays.json"), "--lpf", str(folder / "absent.lpf")]
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    else:
        result = run(folder, pins)
    assert result.returncode == 2, result.stdout + result.stderr
    assert result.stderr.startswith("io_timing: ")
