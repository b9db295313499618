"""scripts/handoff_figures.py on a small synthetic run folder, and on the same folder with a part missing or wrong."""

import importlib.util
import json
import subprocess
import sys
from pathlib import Path

import pytest

import crossing_netlists

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "handoff_figures.py"

PLL = {"CLKI_DIV": 2, "CLKFB_DIV": 5, "CLKOP_DIV": 3, "CLKOS_DIV": 10, "CLKOS2_DIV": 15, "CLKOS3_DIV": 8,
       "CLKOP_CPHASE": 2, "CLKOS_CPHASE": 9, "CLKOS2_CPHASE": 14, "CLKOS3_CPHASE": 0, "CLKOP_FPHASE": 0,
       "CLKOS_FPHASE": 0, "CLKOS2_FPHASE": 0, "CLKOS3_FPHASE": 0}

PINS = """BANK 1 VCCIO 3.3 V;
BANK 3 VCCIO 2.5 V;
BANK 6 VCCIO 2.5 V;
LOCATE COMP "osc_clk" SITE "A24";
IOBUF PORT "osc_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "osc_clk" 100 MHz;
LOCATE COMP "spi_sck" SITE "A18";
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "spi_miso" SITE "A22";
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "spi_mosi" SITE "A21";
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "rx_clk_p" SITE "H2";
IOBUF PORT "rx_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_p[0]" SITE "H3";
IOBUF PORT "rx_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "tx_clk_p" SITE "P23";
IOBUF PORT "tx_clk_p" IO_TYPE=LVDS;
LOCATE COMP "tx_data_p[0]" SITE "H24";
IOBUF PORT "tx_data_p[0]" IO_TYPE=LVDS;
LOCATE COMP "sb_board_reset_n" SITE "B17";
IOBUF PORT "sb_board_reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "sb_link_reset_n" SITE "C17";
IOBUF PORT "sb_link_reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "sb_rx_trained" SITE "D17";
IOBUF PORT "sb_rx_trained" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sb_link_up" SITE "E17";
IOBUF PORT "sb_link_up" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sb_irq_n" SITE "C18";
IOBUF PORT "sb_irq_n" IO_TYPE=LVCMOS33 OPENDRAIN=ON;
"""

TABLE = """port,direction,site,bank,io_type,vccio,clock
osc_clk,in,A24,1,LVCMOS33,3.3,osc
spi_sck,in,A18,1,LVCMOS33,3.3,
spi_miso,out,A22,1,LVCMOS33,3.3,
spi_mosi,in,A21,1,LVCMOS33,3.3,
rx_clk_p,in,H2,6,LVDS,2.5,rx_eclk
rx_clk_n,in,H1,6,LVDS,2.5,rx_eclk
rx_data_p[0],in,H3,6,LVDS,2.5,
rx_data_n[0],in,J3,6,LVDS,2.5,
tx_clk_p,out,P23,3,LVDS,2.5,
tx_clk_n,out,P22,3,LVDS,2.5,
tx_data_p[0],out,H24,3,LVDS,2.5,
tx_data_n[0],out,J24,3,LVDS,2.5,
sb_board_reset_n,in,B17,1,LVCMOS33,3.3,
sb_link_reset_n,in,C17,1,LVCMOS33,3.3,
sb_rx_trained,out,D17,1,LVCMOS33,3.3,
sb_link_up,out,E17,1,LVCMOS33,3.3,
sb_irq_n,out,C18,1,LVCMOS33,3.3,
"""

TOP = """module small_top (
  input  logic osc_clk,
  input  logic spi_sck,  // sampled
  output logic spi_miso,
  input  logic spi_mosi,
  input  logic rx_clk_p,
  input  logic [0:0] rx_data_p,
  output logic tx_clk_p,
  output logic [0:0] tx_data_p,
  input  logic sb_board_reset_n,
  input  logic sb_link_reset_n,
  output logic sb_rx_trained,
  output logic sb_link_up,
  output logic sb_irq_n
);
endmodule
"""

FLOORPLAN = """ctx.createRectangularRegion("port.", 100, 1, 110, 10)
for name, cell in ctx.cells:
    if name.startswith("port."):
        ctx.constrainCellToRegion(name, "port.")
print("floorplan: done")
"""

SITES = {"TRELLIS_COMB 104 5": 8, "TRELLIS_FF 104 5": 8, "TRELLIS_COMB 50 50": 8, "TRELLIS_FF 50 50": 8,
         "TRELLIS_RAMW 104 5": 2, "DP16KD 104 9": 1, "DP16KD 50 22": 1, "MULT18X18D 104 6": 2}

FMAX = {"$glbnet$clk_ctrl": (140.25, 50.0), "$glbnet$clk_osc": (212.5, 100.0)}


def netlist(link_reset_wire=645, irq_crossing=True, dropped=None):
    design = crossing_netlists.Netlist()
    design.ports = {}
    design.pad("osc_clk", "input", "osc_clk$TRELLIS_IO_IN")
    parameters = {key: format(value, "032b") for key, value in PLL.items()}
    parameters.update({"FEEDBK_PATH": "CLKOP", "CLKOP_ENABLE": "ENABLED", "CLKOS2_ENABLE": "ENABLED",
                       "CLKOS_ENABLE": "DISABLED", "CLKOS3_ENABLE": "DISABLED"})
    design.cell("clocks.pll", "EHXPLLL", {"CLKI": ("input", "osc_clk$TRELLIS_IO_IN"),
                                          "CLKFB": ("input", "clocks.clk_tx_pll"),
                                          "CLKOP": ("output", "clocks.clk_tx_pll"),
                                          "CLKOS2": ("output", "clk_ctrl")}, parameters)
    design.cell("$gbuf$clk_ctrl", "DCCA", {"CLKI": ("input", "clk_ctrl"), "CLKO": ("output", "$glbnet$clk_ctrl")})
    design.cell("clocks.osc_buffer", "DCCA", {"CLKI": ("input", "osc_clk$TRELLIS_IO_IN"),
                                              "CLKO": ("output", "$glbnet$clk_osc")})

    # Reset of ctrl from an osc register, released through its synchronizer
    design.flop("watch.hold_ctrl_TRELLIS_FF_Q", "clk_osc", "watch.hold_next", "watch.hold_ctrl")
    design.lut("watch.hold_LUT4_Z", ["watch.hold_ctrl"], "watch.hold_next")
    design.flop("watch.ctrl_reset_sync.hold_meta_TRELLIS_FF_Q", "clk_ctrl", "constant_zero",
                "watch.ctrl_reset_sync.hold_meta", reset="watch.hold_ctrl")
    design.flop("watch.ctrl_reset_sync.hold_sync_TRELLIS_FF_Q", "clk_ctrl", "watch.ctrl_reset_sync.hold_meta",
                "reset_ctrl", reset="watch.hold_ctrl")

    # SPI clock in through its synchronizer, MISO out from a register
    design.pad("spi_sck", "input", "spi_sck$TRELLIS_IO_IN")
    design.flop("port.pin_crossing.data_meta_TRELLIS_FF_Q", "clk_ctrl", "spi_sck$TRELLIS_IO_IN",
                "port.pin_crossing.data_meta", delay=3500)
    design.flop("port.miso_TRELLIS_FF_Q", "clk_ctrl", "port.miso_next", "spi_miso$TRELLIS_IO_OUT",
                reset="reset_ctrl")
    design.lut("port.miso_LUT4_Z", ["port.pin_crossing.data_meta"], "port.miso_next")
    design.pad("spi_miso", "output", "spi_miso$TRELLIS_IO_OUT")

    # SPI data in, the receive pair into its input gearing and the transmit pairs out of their output gearing
    design.pad("spi_mosi", "input", "spi_mosi$TRELLIS_IO_IN")
    design.flop("port.pin_crossing.data_meta_TRELLIS_FF_Q_1", "clk_ctrl", "spi_mosi$TRELLIS_IO_IN",
                "port.pin_crossing.data_meta[1]", delay=3900)
    design.pad("rx_clk_p", "input", "rx_clk_p$TRELLIS_IO_IN", "LVDS")
    design.pad("rx_data_p[0]", "input", "rx_data_p[0]$TRELLIS_IO_IN", "LVDS")
    design.cell("rx_data_p[0]$tr_io$IOL", "IOLOGIC", {"DI": ("input", "rx_data_p[0]$TRELLIS_IO_IN"),
                                                      "ECLK": ("input", "rx_clk_p$TRELLIS_IO_IN")},
                {"MODE": "IDDRXN", "DELAY.DEL_VALUE": "0000000"}, delay=50)
    for port in ("tx_clk_p", "tx_data_p[0]"):
        design.cell(f"{port}$tr_io$IOL", "IOLOGIC", {"ECLK": ("input", "clocks.clk_tx_pll"),
                                                     "IOLDO": ("output", f"{port}$IOLDO")}, {"MODE": "ODDRX2F"})
        design.cell(f"{port}$tr_io", "TRELLIS_IO", {"B": ("inout", port), "IOLDO": ("input", f"{port}$IOLDO")},
                    delay=100)
        design.cells[f"{port}$tr_io"]["attributes"]["IO_TYPE"] = "LVDS"
        design.ports[port] = {"direction": "output", "bits": [design.net(port)]}

    # Sideband: board reset into its synchronizer, link reset through a two-flop synchronizer to both link
    # outputs, and an interrupt enable from ctrl into the oscillator domain
    design.pad("sb_board_reset_n", "input", "sb_board_reset_n$TRELLIS_IO_IN")
    design.lut("watch.board_reset_LUT4_Z", ["sb_board_reset_n$TRELLIS_IO_IN"], "watch.board_reset")
    design.flop("watch.osc_reset_sync.hold_meta_TRELLIS_FF_Q", "clk_osc", "constant_zero",
                "watch.osc_reset_sync.hold_meta", reset="watch.board_reset")
    design.flop("watch.osc_reset_sync.hold_sync_TRELLIS_FF_Q", "clk_osc", "watch.osc_reset_sync.hold_meta",
                "reset_osc", reset="watch.board_reset")
    design.pad("sb_link_reset_n", "input", "sb_link_reset_n$TRELLIS_IO_IN")
    design.flop("watch.level_crossing.data_meta_TRELLIS_FF_Q_1", "clk_osc", "sb_link_reset_n$TRELLIS_IO_IN",
                "watch.level_crossing.data_meta[1]", delay=link_reset_wire)
    outputs = (("sb_rx_trained", "sb_rx_trained_TRELLIS_FF_Q"), ("sb_link_up", "watch.sb_link_up_TRELLIS_FF_Q"))
    for port, cell in outputs:
        if port == dropped:
            continue
        design.flop(cell, "clk_osc", "watch.level_crossing.data_meta[1]", f"{port}$TRELLIS_IO_OUT",
                    reset="reset_osc")
        design.pad(port, "output", f"{port}$TRELLIS_IO_OUT")
    if irq_crossing:
        design.flop("control.irq_enable_TRELLIS_FF_Q", "clk_ctrl", "control.irq_enable_next", "control.irq_enable")
        design.lut("control.irq_enable_LUT4_Z", ["control.irq_enable"], "control.irq_enable_next")
        design.flop("watch.register_crossing.data_meta_TRELLIS_FF_Q", "clk_osc", "control.irq_enable",
                    "watch.register_crossing.data_meta", delay=900)
    else:
        design.flop("watch.register_crossing.data_meta_TRELLIS_FF_Q", "clk_osc", "watch.osc_reset_sync.hold_meta",
                    "watch.register_crossing.data_meta")
    design.flop("watch.register_crossing.data_sync_TRELLIS_FF_Q", "clk_osc", "watch.register_crossing.data_meta",
                "watch.register_crossing.data_sync")
    design.lut("watch.irq_LUT4_Z", ["watch.register_crossing.data_sync"], "watch.irq_next")
    design.flop("sb_irq_n_TRELLIS_FF_Q", "clk_osc", "watch.irq_next", "sb_irq_n$TRELLIS_IO_OUT")
    design.pad("sb_irq_n", "output", "sb_irq_n$TRELLIS_IO_OUT")

    places = {"osc_clk$tr_io": "X121/Y0/PIOA", "spi_sck$tr_io": "X107/Y0/PIOA", "spi_miso$tr_io": "X110/Y0/PIOB",
              "clocks.pll": "X125/Y4/EHXPLL_UR", "$gbuf$clk_ctrl": "X67/Y0/TDCC2",
              "clocks.osc_buffer": "X123/Y46/RDCC0", "spi_mosi$tr_io": "X110/Y0/PIOA",
              "rx_clk_p$tr_io": "X0/Y47/PIOC", "rx_data_p[0]$tr_io": "X0/Y47/PIOA",
              "rx_data_p[0]$tr_io$IOL": "X0/Y47/IOLOGICA", "tx_clk_p$tr_io": "X126/Y71/PIOA",
              "tx_clk_p$tr_io$IOL": "X126/Y71/IOLOGICA", "tx_data_p[0]$tr_io": "X126/Y47/PIOA",
              "tx_data_p[0]$tr_io$IOL": "X126/Y47/IOLOGICA", "sb_board_reset_n$tr_io": "X96/Y0/PIOA",
              "sb_link_reset_n$tr_io": "X96/Y0/PIOB", "sb_rx_trained$tr_io": "X98/Y0/PIOA",
              "sb_link_up$tr_io": "X98/Y0/PIOB", "sb_irq_n$tr_io": "X101/Y0/PIOA"}
    for index, name in enumerate(sorted(design.cells)):
        kind = "FF" if design.cells[name]["type"] == "TRELLIS_FF" else "K"
        where = "X104/Y5" if name.startswith("port.") else "X50/Y50"
        design.cells[name]["attributes"]["NEXTPNR_BEL"] = places.get(name, f"{where}/SLICEA.{kind}{index}")
    return design


def log_text(design):
    used = {kind: sum(cell["type"] == kind for cell in design.cells.values())
            for kind in ("TRELLIS_IO", "DCCA", "EHXPLLL", "TRELLIS_FF", "TRELLIS_COMB")}
    available = {"TRELLIS_IO": 365, "DCCA": 56, "EHXPLLL": 4, "TRELLIS_FF": 16, "TRELLIS_COMB": 16}
    lines = [f"Info: constraining clock net '{name}' to {megahertz:.2f} MHz"
             for name, megahertz in crossing_netlists.CLOCKS.items()]
    lines += ["Info: constraining clock net 'osc_clk' to 100.00 MHz",
              "Info: placed PLL 'clocks.pll' at bel 'X125/Y4/EHXPLL_UR'",
              "Info:     Derived frequency constraint of 250.0 MHz for net clocks.clk_tx_pll",
              "Info:     promoting clock net clk_ctrl to global network", "", "Info: Device utilisation:"]
    lines += [f"Info: \t{kind:>20}: {count:>7}/{available[kind]:>7} {100 * count // available[kind]:>5}%"
              for kind, count in used.items()]
    lines += ["", "Info: Routing complete.", ""]
    lines += [f"Info: Max frequency for clock '{clock}': {value:.2f} MHz (PASS at {target:.2f} MHz)"
              for clock, (value, target) in FMAX.items()]
    lines += ["", "Info: Max delay posedge $glbnet$clk_osc -> posedge $glbnet$clk_ctrl: 1.25 ns", "",
              "Info: Program finished normally."]
    report = {"fmax": {clock: {"achieved": value, "constraint": target} for clock, (value, target) in FMAX.items()},
              "utilization": {kind: {"used": used[kind], "available": available[kind]} for kind in used}}
    return "\n".join(lines) + "\n", report


def synthetic_run(tmp_path, design=None, dropped=None):
    """The run folder and its inputs, without the port dropped if one is named."""
    design = design or netlist(dropped=dropped)
    run = tmp_path / "full"
    seed = design.write(run / "seed1")
    text, report = log_text(design)
    (seed / "nextpnr.log").write_text(text)
    (seed / "report.json").write_text(json.dumps(report))
    (run / "stat.txt").write_text("=== small_top ===\n\n        9 wires\n        6 cells\n"
                                  "        1   EHXPLLL\n        2   LUT4\n        3   TRELLIS_FF\n\n")
    inputs = tmp_path / "inputs"
    inputs.mkdir()
    for name, text in (("pins.lpf", PINS), ("pins.csv", TABLE), ("top.sv", TOP), ("floorplan.py", FLOORPLAN),
                       ("sites.json", json.dumps(SITES))):
        if dropped:
            text = "".join(line for line in text.splitlines(keepends=True)
                           if f'"{dropped}"' not in line and not line.startswith(f"{dropped},")
                           and not line.rstrip().endswith(f" {dropped},"))
        (inputs / name).write_text(text)
    specification = importlib.util.spec_from_file_location("flow", ROOT / "syn" / "flow.py")
    flow = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(flow)
    flow.placement_png(seed / "routed.json", inputs / "2026-12-20-full-pnr-9.png", 2)
    return run, inputs


def generate(run, inputs, out, **changes):
    options = {"--run": run, "--commit": "0123abc", "--name": "run 9", "--out": out, "--lpf": inputs / "pins.lpf",
               "--pins": inputs / "pins.csv", "--top": inputs / "top.sv", "--floorplan": inputs / "floorplan.py",
               "--picture": inputs / "2026-12-20-full-pnr-9.png", "--delays": run / "seed1" / "delays.json",
               "--bels": inputs / "sites.json"}
    options.update(changes)
    command = [sys.executable, str(SCRIPT)] + [str(part) for option in options.items() for part in option]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


def test_figures(tmp_path):
    run, inputs = synthetic_run(tmp_path)
    out = tmp_path / "generated"
    result = generate(run, inputs, out)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "13 ports, 14 pad rows" in result.stdout and "sideband margin 5.11 ns" in result.stdout
    files = {path.name: path.read_text() for path in out.iterdir()}
    assert sorted(files) == ["budget_oscillator.rst", "budget_receive.rst", "budget_sideband.rst", "budget_spi.rst",
                             "budget_transmit.rst", "clocks.rst", "crossings.rst", "floorplan.rst", "pad_timing.rst",
                             "pins.rst", "resets.rst"]
    for text in files.values():
        assert text.startswith(f".. Generated by scripts/handoff_figures.py from {run}/seed1 (run 9, commit 0123abc)")
    assert "   spi_miso                     out  A22        1     3.3 V  LVCMOS33, DRIVE 8, SLEWRATE SLOW" \
        in files["pins.rst"]
    assert "   rx_clk_p / rx_clk_n          in   H2 / H1    6     2.5 V  LVDS, DIFFRESISTOR 100" in files["pins.rst"]
    assert "URC_GPLL1T_IN" in files["pins.rst"]
    assert "   1     top    3.3 V  9 of 40     9 pins" in files["pins.rst"]
    # LVCMOS33 input buffer 0.96 to 1.06 ns and 3.5 ns of wire, as in the pad timing script's own test
    assert "spi_sck           A18   in" in files["pad_timing.rst"] and "4.46 to 4.55" in files["pad_timing.rst"]
    assert "$glbnet$clk\\_ctrl      50.00         140.25      PASS" not in files["clocks.rst"]
    assert "$glbnet$clk_ctrl      50.00         140.25      PASS" in files["clocks.rst"]
    assert "VCO at 750.00 MHz" in files["clocks.rst"]
    assert "   CLKOS2  yes      15       50.00" in files["clocks.rst"]
    assert "reset_ctrl  watch.ctrl_reset_sync  clk_ctrl     1 flip-flop reset" in files["resets.rst"]
    assert "found 6 crossing groups, 0 of them with no synchronizer" in files["crossings.rst"]
    assert "   clk_osc               clk_ctrl     watch.ctrl_reset_sync    reset synchronizer  2     0.76      " \
           "0.76 <= 20.00  pass" in files["crossings.rst"]
    assert "   pad spi_sck           clk_ctrl     1       two-flop            1     3.50        pass" \
        in files["crossings.rst"]
    assert "   port.         100 to 110  1 to 10  ``port.*``  4          0               0            1/8 (12%)     " \
           "3/8 (38%)    0/1 (0%)" in files["floorplan.rst"]
    assert "   whole device  -           -        every cell  -          -               -            5/16 (31%)    " \
           "15/16 (94%)" in files["floorplan.rst"]
    assert ".. figure:: " in files["floorplan.rst"] and "2026-12-20-full-pnr-9.png" in files["floorplan.rst"]

    # Budgets. The link reset pad: LVCMOS33 input buffer 0.96 to 1.06 ns and 0.645 ns of wire. Each link output:
    # clock to Q 0.38 to 0.46 ns, 0.3 ns of wire and the output buffer 1.90 to 2.43 ns. The oscillator clock
    # reaches every flip-flop on the same wires, so it adds nothing.
    sideband = files["budget_sideband.rst"]
    assert "Sideband budget of run 9, seed 1" in sideband
    assert "sb_link_reset_n pad to the first synchronizer flop, in the fabric (1.60 to 1.70)      1.70   routed" \
        in sideband
    assert "Oscillator clock at the output registers less at the first flop, at most              0.00   routed" \
        in sideband
    assert "Latest fall at the pins                                                               94.89" in sideband
    assert "   Margin                                                                                5.11   met" \
        in sideband
    # The interrupt enable reaches its first oscillator flop after clock to Q 0.46 ns and 0.9 ns of wire
    assert "IRQ register to the first oscillator flop, the longest crossing path  1.36" in sideband
    assert "IRQ register change to sb_irq_n pulled low at the pin                 34.65" in sideband
    # ODDRX2F 1.131 to 1.141 ns, 100 ps of wire and the LVDS driver 1.011 to 1.013 ns
    assert "Edge clock to pad, 2 sites                            2,242 to 2,254  routed" \
        in files["budget_transmit.rst"]
    assert "Margin, split either side of the host's sampling point                              1,058  +/-529, met" \
        in files["budget_transmit.rst"]
    # Clock and data both through LVDS input buffers (0.465 to 0.467 ns) and 50 ps of wire
    assert "against pad to the 1 data inputs (515 to 517 ps)  -2 to +2     routed" in files["budget_receive.rst"]
    assert "MOSI pad to flop (4.86 to 4.96) beyond SCK pad to flop (4.46 to 4.55), at most  -0.50  routed" \
        in files["budget_spi.rst"]
    assert "Setup margin, since the sampling instant is at or after SCK reaches its flop    34.50  met" \
        in files["budget_spi.rst"]
    assert "VCO, CLKFB_DIV 5 on CLKOP at divider 3                       750.00 MHz" in files["budget_oscillator.rst"]
    for name in ("budget_receive.rst", "budget_transmit.rst", "budget_spi.rst", "budget_oscillator.rst",
                 "budget_sideband.rst"):
        assert "assumed" in files[name] and "not met" not in files[name]


def test_sideband_over_its_bound(tmp_path):
    """A link reset pad 8 ns from its flop takes the response past 100 ns, which must show as not met."""
    run, inputs = synthetic_run(tmp_path, netlist(link_reset_wire=8000))
    out = tmp_path / "generated"
    result = generate(run, inputs, out)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "sideband margin -2.25 ns" in result.stdout
    sideband = (out / "budget_sideband.rst").read_text()
    assert "in the fabric (8.96 to 9.05)      9.05    routed" in sideband
    assert "Latest fall at the pins                                                               102.25  -" in sideband
    assert "   Margin                                                                                -2.25   not met" \
        in sideband


def damage_log(run, old, new):
    log = run / "seed1" / "nextpnr.log"
    text = log.read_text()
    assert old in text
    log.write_text(text.replace(old, new))


@pytest.mark.parametrize("damage, message", [
    ("no Fmax section", "no Fmax line after routing"),
    ("no utilisation section", "no device utilisation section"),
    ("unfinished run", "no 'Routing complete.' line"),
    ("unparsed Fmax line", "unparsed Fmax line"),
    ("unparsed utilisation line", "unparsed utilisation line"),
    ("report disagrees", "Fmax of $glbnet$clk_ctrl is 139.0"),
    ("no report", "report.json is missing"),
    ("no synthesis statistics", "stat.txt is missing"),
    ("picture of another run", "is not the placement of"),
    ("pad off its pin", "port spi_sck: placed at X107/Y0/PIOB"),
    ("other floorplan", "cells of region port. are placed outside it"),
    ("port without a pin", "port spi_cs_n of small_top has no LOCATE"),
    ("commit not a hash", "is not a commit hash"),
    ("budget pin not in the design", "budget: no out row for pin sb_link_up"),
    ("no interrupt crossing", "budget: no crossing group watch.register_crossing from clk_ctrl to clk_osc"),
])
def test_bad_run_fails(tmp_path, damage, message):
    if damage == "budget pin not in the design":
        run, inputs = synthetic_run(tmp_path, dropped="sb_link_up")
    elif damage == "no interrupt crossing":
        run, inputs = synthetic_run(tmp_path, netlist(irq_crossing=False))
    else:
        run, inputs = synthetic_run(tmp_path)
    changes = {}
    if damage == "no Fmax section":
        for clock, (value, target) in FMAX.items():
            damage_log(run, f"Info: Max frequency for clock '{clock}': {value:.2f} MHz (PASS at {target:.2f} MHz)\n",
                       "")
    if damage == "no utilisation section":
        damage_log(run, "Info: Device utilisation:", "Info: Checksum: 0x1234")
    if damage == "unfinished run":
        damage_log(run, "Info: Routing complete.", "Info: Routing 50%")
    if damage == "unparsed Fmax line":
        damage_log(run, "'$glbnet$clk_ctrl': 140.25 MHz", "'$glbnet$clk_ctrl': fast")
    if damage == "unparsed utilisation line":
        damage_log(run, "Info: Device utilisation:\n", "Info: Device utilisation:\nInfo: \t  GSR: none\n")
    if damage == "report disagrees":
        report = json.loads((run / "seed1" / "report.json").read_text())
        report["fmax"]["$glbnet$clk_ctrl"]["achieved"] = 139.0
        (run / "seed1" / "report.json").write_text(json.dumps(report))
    if damage == "no report":
        (run / "seed1" / "report.json").unlink()
    if damage == "no synthesis statistics":
        (run / "stat.txt").unlink()
    if damage == "picture of another run":
        other = inputs / "2026-12-20-full-pnr-8.png"
        other.write_bytes((inputs / "2026-12-20-full-pnr-9.png").read_bytes()[:-12] + b"\0" * 12)
        changes["--picture"] = other
    if damage == "pad off its pin":
        routed = run / "seed1" / "routed.json"
        data = json.loads(routed.read_text())
        data["modules"]["top"]["cells"]["spi_sck$tr_io"]["attributes"]["NEXTPNR_BEL"] = "X107/Y0/PIOB"
        routed.write_text(json.dumps(data))
    if damage == "other floorplan":
        (inputs / "floorplan.py").write_text(FLOORPLAN.replace("100, 1, 110, 10", "1, 1, 40, 94"))
    if damage == "port without a pin":
        (inputs / "top.sv").write_text(TOP.replace("output logic spi_miso", "input logic spi_cs_n,\n"
                                                                            "  output logic spi_miso"))
    if damage == "commit not a hash":
        changes["--commit"] = "latest"
    out = tmp_path / "generated"
    result = generate(run, inputs, out, **changes)
    assert result.returncode == 2, result.stdout + result.stderr
    assert result.stderr.startswith("handoff_figures: ")
    assert message in result.stderr
    assert not out.exists()


def test_budget_without_a_timing_data_section():
    """The receive budget reads the IDDRX2F's setup and hold, and timing data without them must stop it."""
    sys.path.insert(0, str(ROOT / "scripts"))
    import io_budgets
    from crossings import InputError
    rows = [{"pin": "rx_clk_p", "direction": "clock", "kind": "IOLOGIC.ECLK", "count": 1, "pad": [815, 817]},
            {"pin": "rx_data_p[0]", "direction": "in", "kind": "IOLOGIC", "count": 1, "pad": [515, 517]}]
    width = {"clock": ["posedge", "ECLK"], "type": "Width", "width": [1524, 1524, 1524]}
    delays = {"cells": {"IOLOGIC:MODE=IDDRX2F": [width]}, "path": "cells.json"}
    with pytest.raises(InputError, match="cells.json has no setup and hold of IOLOGIC:MODE=IDDRX2F DI at ECLK"):
        io_budgets.receive(lambda title, columns, rows: [], delays, io_budgets.Pads(rows))
