# Abstract antenna check on a small LEF

import os
import pathlib
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "views" / "check_abstract.tcl"

GOOD_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO stoat_img
  FOREIGN stoat_img 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN cor_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.10920 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 4.9 0.72 5.1 ;
    END
  END cor_data[0]
  PIN cor_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.01540 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.10920 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 5.74 0.72 5.94 ;
    END
  END cor_data[1]
  PIN fmt_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.70860 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  9.9 0 10.1 0.72 ;
    END
  END fmt_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2 0 4 10 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  6 0 8 10 ;
    END
  END VSS
  OBS
      LAYER Metal1 ;
        RECT  1 1 19 9 ;
      LAYER Metal2 ;
        RECT  1 1 19 9 ;
      LAYER Metal3 ;
        RECT  1 1 19 9 ;
      LAYER Metal4 ;
        RECT  1 1 19 9 ;
      LAYER Metal5 ;
        RECT  1 1 19 9 ;
  END
END stoat_img

END LIBRARY
"""

PORTS = """die 0.000 0.000 20.000 10.000
port cor_data[0] INPUT SIGNAL
port cor_data[1] INPUT SIGNAL
port fmt_valid OUTPUT SIGNAL
port VDD INOUT POWER
port VSS INOUT GROUND
"""


def run_check(folder, lef_text):
    lef = folder / "stoat_img.lef"
    ports = folder / "ports.txt"
    lef.write_text(lef_text)
    ports.write_text(PORTS)
    environment = dict(os.environ)
    environment.update(
        VIEW_LEF=str(lef),
        VIEW_PORTS=str(ports),
        VIEW_PINS_CSV=str(folder / "stoat_img_pins.csv"),
        VIEW_PINS_TABLE=str(folder / "pins.rst"),
    )
    result = subprocess.run(
        ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(CHECK)],
        cwd=ROOT,
        env=environment,
        capture_output=True,
        text=True,
        timeout=120,
    )
    lines = [line for line in result.stdout.splitlines() if line.startswith("views: ")]
    print("\n".join(lines))
    return result.returncode, lines


def test_figures_on_every_pin_pass(tmp_path):
    code, lines = run_check(tmp_path, GOOD_LEF)
    assert code == 0
    assert "views: antenna figures on 2 input and 1 output abstract pins, 1 inputs with a diode" in lines
    assert lines[-1] == "views: PASS abstract"


@pytest.mark.parametrize(
    "removed, expected",
    [
        ("      ANTENNAGATEAREA 0.10920 LAYER Metal3 ;\n", "views: input pin cor_data[0] has no ANTENNAGATEAREA"),
        ("    ANTENNADIFFAREA 0.70860 LAYER Metal2 ;\n", "views: output pin fmt_valid has no ANTENNADIFFAREA"),
    ],
    ids=["input", "output"],
)
def test_missing_figure_fails(tmp_path, removed, expected):
    code, lines = run_check(tmp_path, GOOD_LEF.replace(removed, "", 1))
    assert code == 1
    assert expected in lines
    assert lines[-1].startswith("views: FAIL 0 lines not understood and 1 antenna figures missing")


@pytest.mark.parametrize(
    "replacement",
    [
        "      ANTENNAGATEAREA 0.10920 ;",
        "      ANTENNAGATEAREA 1.092e-1 LAYER Metal3 ;",
        "      ANTENNAGATEAREA 0.10920 LAYER Metal3 ;\n      ANTENNAGATEAREA 0.10920 LAYER Metal3 ;",
        "      ANTENNAGATEAREA 0.10920 LAYER Metal3 ;\n    ANTENNAPARTIALMETALAREA 1.2 LAYER Metal3 ;",
    ],
    ids=["no_layer", "exponent", "repeated", "partial_metal"],
)
def test_unread_line_fails(tmp_path, replacement):
    original = "      ANTENNAGATEAREA 0.10920 LAYER Metal3 ;"
    code, lines = run_check(tmp_path, GOOD_LEF.replace(original, replacement, 1))
    assert code == 1
    assert any(line.startswith("views: line ") and " in pin cor_data[0] is not understood: " in line
               for line in lines)


def test_figure_on_another_layer_fails(tmp_path):
    lef = GOOD_LEF.replace("ANTENNADIFFAREA 0.70860 LAYER Metal2", "ANTENNADIFFAREA 0.70860 LAYER Metal3")
    code, lines = run_check(tmp_path, lef)
    assert code == 1
    assert "views: pin fmt_valid has ANTENNADIFFAREA 0.70860 on Metal3, not a positive area on its own layer" in lines
