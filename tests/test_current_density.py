# Current density judge on made-up grids and clock nets

import pathlib
import subprocess
import sys

JUDGE = pathlib.Path(__file__).resolve().parents[1] / "scripts" / "current_density.py"

# Figures of the SG13G2 Process Specification, section 2.15, laid out as pdftotext writes them
SPECIFICATION = """\
2.15    Maximum Current Densities........................................... 16

                                                                   Page 15 of 26
2.15 Maximum Current Densities
       (11 years @105°C)

Parameter              Name          Unit      Min          Max          Comment
Metal1                 IMAXM1          mA                   0.36    A.v   w = 0.16 ... 0.36 µm

Metal1                 JMAXM1         mA/µm                   1     A.v   w > 0.36 µm

Metal2                 IMAXM2          mA                    0.6    A.v   w = 0.2 … 0.3 µm

Metal2                 JMAXM2         mA/µm                   2     A.v   w > 0.3 µm

Metal3                 IMAXM3          mA                    0.6    A.v   w = 0.2 … 0.3 µm

Metal3                 JMAXM3         mA/µm                   2     A.v   w > 0.3 µm

Metal4                 IMAXM4          mA                    0.6    A.v   w = 0.2 … 0.3 µm

Metal4                 JMAXM4         mA/µm                   2     A.v   w > 0.3 µm

Metal5                 IMAXM5          mA                    0.6    A.v   w = 0.2 … 0.3 µm

Metal5                 JMAXM5         mA/µm                   2     A.v   w > 0.3 µm

TopMetal1              JMAXM6         mA/µm                  15     A.v

TopMetal2              JMAXM7         mA/µm                  16     A.v

Contact                JMAXCNT        mA/Cnt                 0.3    A.v

Via1                   JMAXVIA1       mA/Via                 0.4    A.v

Via2                   JMAXVIA2       mA/Via                 0.4    A.v

Via3                   JMAXVIA3       mA/Via                 0.4    A.v

Via4                   JMAXVIA4       mA/Via                 0.4    A.v

TopVia1                JMAXTVIA1      mA/Via                 1.4    A.v

TopVia2                JMAXTVIA2      mA/Via                 10     A.v

2.16 Layer Thickness Values
"""

LEF_FIGURES = {"Metal1": 1, "Via1": 0.4, "Metal2": 2, "Via2": 0.4, "Metal3": 2, "Via3": 0.4, "Metal4": 2,
               "Via4": 0.4, "Metal5": 2, "TopVia1": 1.4, "TopMetal1": 15, "TopVia2": 10, "TopMetal2": 16}

# A VDD rail 0.44 um wide, a 0.26 um finger, a TopMetal1 strap and a via stack of five and two cuts
SHAPES = [
    "VDD,wire,Metal1,,,0,0,3560,100000,4000",
    "VDD,cell,Metal1,,,0,20000,2000,20260,4000",
    "VDD,wire,TopMetal1,,,0,49000,0,51200,100000",
    "VDD,via,Via1,Metal1,Metal2,5,49130,3685,50970,3875",
    "VDD,via,Via2,Metal2,Metal3,5,49130,3685,50970,3875",
    "VDD,via,Via3,Metal3,Metal4,5,49130,3685,50970,3875",
    "VDD,via,Via4,Metal4,Metal5,5,49130,3685,50970,3875",
    "VDD,via,TopVia1,Metal5,TopMetal1,2,49470,3570,50730,3990",
]

SEGMENTS = [
    ("Metal1", 10.0, 3.78, "Metal1", 20.13, 3.78, 1.0e-4),
    ("Metal1", 20.13, 3.78, "Metal1", 20.13, 2.5, 5.0e-5),
    ("Metal1", 48.0, 3.78, "Metal2", 50.05, 3.78, 3.0e-4),
    ("Metal2", 50.05, 3.78, "Metal3", 50.05, 3.78, 3.0e-4),
    ("Metal3", 50.05, 3.78, "Metal4", 50.05, 3.78, 3.0e-4),
    ("Metal4", 50.05, 3.78, "Metal5", 50.05, 3.78, 3.0e-4),
    ("Metal5", 50.05, 3.78, "TopMetal1", 50.05, 2.0, 3.0e-4),
    ("TopMetal1", 50.05, 2.0, "TopMetal1", 50.05, 12.0, 3.0e-4),
]

CLOCK_COLUMNS = "net,clock,period_ns,corner,volts,wire_pf,pin_pf,driver,driver_slew_ns,loads,layers"
CORNERS = {"slow": 1.08, "typ": 1.2, "fast": 1.32}


def write_limits(tmp_path, specification=SPECIFICATION, lef_figures=LEF_FIGURES):
    (tmp_path / "specification.txt").write_text(specification)
    lines = ["VERSION 5.8 ;", "UNITS", "  DATABASE MICRONS 1000 ;", "END UNITS"]
    for layer, figure in lef_figures.items():
        kind = "CUT" if "Via" in layer else "ROUTING"
        lines += [f"LAYER {layer}", f"  TYPE {kind} ;", f"  DCCURRENTDENSITY AVERAGE {figure} ;", f"END {layer}"]
    (tmp_path / "tech.lef").write_text("\n".join(lines) + "\n")
    return ["--specification", str(tmp_path / "specification.txt"), "--technology-lef", str(tmp_path / "tech.lef")]


def run(arguments):
    result = subprocess.run([sys.executable, str(JUDGE), *arguments], capture_output=True, text=True, timeout=120)
    print(result.stdout)
    return result


def supply(tmp_path, segments=SEGMENTS, shapes=SHAPES, **limits):
    (tmp_path / "shapes.csv").write_text("net,kind,layer,bottom,top,cuts,x0,y0,x1,y1\n" + "\n".join(shapes) + "\n")
    rows = ["Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"]
    rows += [f"{a},{b:.4f},{c:.4f},{d},{e:.4f},{f:.4f},{g:.3e}" for a, b, c, d, e, f, g in segments]
    (tmp_path / "VDD.current.csv").write_text("\n".join(rows) + "\n")
    return run(["supply", *write_limits(tmp_path, **limits), "--shapes", str(tmp_path / "shapes.csv"),
                "--current", f"VDD={tmp_path / 'VDD.current.csv'}", "--report", str(tmp_path / "supply.txt")])


def clocks(tmp_path, wire_pf=0.05, slew_ns=0.1, corners=CORNERS, layers="Metal2:0.200:4 Via1:1:2", **limits):
    rows = [CLOCK_COLUMNS]
    for corner, volts in corners.items():
        rows.append(f"leaf_net,clk_core,7.5,{corner},{volts},{wire_pf},0.02,leaf_buffer/X,{slew_ns},8,{layers}")
    (tmp_path / "clock_nets.csv").write_text("\n".join(rows) + "\n")
    return run(["clocks", *write_limits(tmp_path, **limits), "--clock-nets", str(tmp_path / "clock_nets.csv"),
                "--report", str(tmp_path / "clocks.txt")])


def changed(segments, index, current):
    segments = list(segments)
    segments[index] = segments[index][:6] + (current,)
    return segments


def test_grid_within_limits_passes(tmp_path):
    result = supply(tmp_path)
    assert result.returncode == 0
    assert "current density: Metal1 rails: worst ratio 0.2273" in result.stdout
    assert "current density: Via1: worst ratio 0.1500" in result.stdout
    assert result.stdout.splitlines()[-1].startswith("current density: supply check PASS")


def test_rail_over_limit_fails(tmp_path):
    result = supply(tmp_path, changed(SEGMENTS, 0, 4.5e-4))
    assert result.returncode == 1
    assert "FAIL Metal1 rails segment (10.0000, 3.7800)-(20.1300, 3.7800) on VDD carries 0.4500 mA" in result.stdout


def test_narrow_finger_takes_the_fixed_limit(tmp_path):
    assert supply(tmp_path, changed(SEGMENTS, 1, 3.5e-4)).returncode == 0
    result = supply(tmp_path, changed(SEGMENTS, 1, 3.7e-4))
    assert result.returncode == 1
    assert "FAIL Metal1 cell pins segment (20.1300, 3.7800)-(20.1300, 2.5000) on VDD carries 0.3700 mA, limit 0.3600 mA" \
        in result.stdout


def test_via_array_over_limit_fails(tmp_path):
    result = supply(tmp_path, changed(SEGMENTS, 2, 2.1e-3))
    assert result.returncode == 1
    assert "FAIL Via1 array of 5 cuts at (50.050, 3.780) on VDD carries 2.1000 mA, limit 2.0000 mA" in result.stdout


def test_segment_off_the_grid_fails(tmp_path):
    segments = SEGMENTS + [("Metal1", 10.0, 8.0, "Metal1", 12.0, 8.0, 1.0e-6)]
    result = supply(tmp_path, segments)
    assert result.returncode == 1
    assert "FAIL no Metal1 shape of VDD under segment (10.0000, 8.0000)-(12.0000, 8.0000)" in result.stdout


def test_via_segment_without_array_fails(tmp_path):
    segments = SEGMENTS + [("Metal1", 80.0, 3.78, "Metal2", 80.0, 3.78, 1.0e-6)]
    result = supply(tmp_path, segments)
    assert result.returncode == 1
    assert "FAIL no via array of VDD between Metal1 and Metal2 at segment (80.0000, 3.7800)-(80.0000, 3.7800)" \
        in result.stdout


def test_missing_section_fails(tmp_path):
    result = supply(tmp_path, specification=SPECIFICATION.replace("2.15 Maximum Current Densities\n", "2.15 Other\n"))
    assert result.returncode == 1
    assert "FAIL no heading '2.15 Maximum Current Densities'" in result.stdout


def test_missing_row_fails(tmp_path):
    specification = "\n".join(line for line in SPECIFICATION.splitlines() if not line.startswith("TopVia1"))
    result = supply(tmp_path, specification=specification)
    assert result.returncode == 1
    assert "FAIL no row for TopVia1" in result.stdout


def test_missing_specification_fails(tmp_path):
    arguments = write_limits(tmp_path)
    arguments[1] = str(tmp_path / "absent.pdf")
    result = run(["limits", *arguments])
    assert result.returncode == 1
    assert "absent.pdf is missing" in result.stdout


def test_disagreeing_lef_fails(tmp_path):
    result = supply(tmp_path, lef_figures=dict(LEF_FIGURES, Via2=0.5))
    assert result.returncode == 1
    assert "FAIL limits disagree, Via2: 0.4 in the table, 0.5 in the technology LEF" in result.stdout


def test_small_clock_net_passes(tmp_path):
    result = clocks(tmp_path)
    assert result.returncode == 0
    assert "0 over the DC limit by average current" in result.stdout
    assert "0 nets above the DC average limit" in result.stdout


def test_clock_net_over_average_limit_fails(tmp_path):
    result = clocks(tmp_path, wire_pf=3.0, slew_ns=5.0)
    assert result.returncode == 1
    assert "FAIL clock net leaf_net average 0.5315 mA each way on Via1 (1 cut), limit 0.4000 mA" in result.stdout


def test_clock_net_rms_above_the_average_limit_is_listed_not_judged(tmp_path):
    result = clocks(tmp_path, wire_pf=0.3)
    assert result.returncode == 0
    assert "RMS current not judged, since the specification gives no RMS limit: 1 nets" in result.stdout
    report = (tmp_path / "clocks.txt").read_text()
    assert "Nets whose RMS current lies above the DC average limit, not judged: 1" in report
    assert "FAIL" not in result.stdout


def test_clock_net_without_a_corner_fails(tmp_path):
    rows = [CLOCK_COLUMNS,
            "leaf_net,clk_core,7.5,slow,1.08,0.05,0.02,leaf_buffer/X,0.1,8,Metal2:0.200:4",
            "other_net,clk_core,7.5,slow,1.08,0.05,0.02,other_buffer/X,0.1,8,Metal2:0.200:4",
            "other_net,clk_core,7.5,fast,1.32,0.05,0.02,other_buffer/X,0.1,8,Metal2:0.200:4"]
    (tmp_path / "clock_nets.csv").write_text("\n".join(rows) + "\n")
    result = run(["clocks", *write_limits(tmp_path), "--clock-nets", str(tmp_path / "clock_nets.csv"),
                  "--report", str(tmp_path / "clocks.txt")])
    assert result.returncode == 1
    assert "FAIL clock net leaf_net lacks the corners fast" in result.stdout
