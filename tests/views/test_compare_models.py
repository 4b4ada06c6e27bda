# Timing model judge on made-up tables

import pathlib
import subprocess
import sys

import pytest

JUDGE = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "views" / "compare_models.py"

FIGURES = {
    ("setup", "clk_core", "cor_valid", "rise"): -0.21373,
    ("setup", "clk_core", "cor_valid", "fall"): -0.47393,
    ("hold", "clk_core", "cor_valid", "rise"): 1.31703,
    ("hold", "clk_fmt", "fmt_ready", "fall"): 0.29583,
    ("clock_to_output", "clk_core", "cor_ready", "rise"): 3.00000,
    ("clock_to_output", "clk_fmt", "fmt_valid", "fall"): 2.03055,
    ("clock_tree", "clk_core", "clk_core", "max_rise"): 2.77369,
    ("clock_tree", "clk_fmt", "clk_fmt", "min_fall"): 1.28743,
}


def write_table(path, side, figures, corner="slow", extra=()):
    lines = [f"# stoat_img {side} timing at the {corner} corner"]
    lines += [f"{' '.join(key)} {value:.5f}" for key, value in sorted(figures.items())]
    lines += list(extra)
    path.write_text("\n".join(lines) + "\n")
    return path


def judge(tmp_path, model_figures, *options, flat_figures=FIGURES, extra=()):
    flat = write_table(tmp_path / "flat_slow.txt", "flat", flat_figures)
    model = write_table(tmp_path / "model_slow.txt", "model", model_figures, extra=extra)
    result = subprocess.run([sys.executable, str(JUDGE), "judge", str(flat), str(model), *options],
                            capture_output=True, text=True, timeout=60)
    print(result.stdout)
    return result


def shifted(key, shift):
    figures = dict(FIGURES)
    figures[key] += shift
    return figures


def test_equal_tables_pass(tmp_path):
    result = judge(tmp_path, FIGURES)
    assert result.returncode == 0
    assert result.stdout.splitlines()[-1] == "compare_models: PASS"


def test_setup_beyond_five_picoseconds_fails(tmp_path):
    key = ("setup", "clk_core", "cor_valid", "rise")
    result = judge(tmp_path, shifted(key, 0.006))
    assert result.returncode == 1
    assert "slow setup clk_core cor_valid rise out of tolerance" in result.stdout
    assert "FAIL 1 arcs out of tolerance" in result.stdout


def test_hold_within_five_picoseconds_passes(tmp_path):
    result = judge(tmp_path, shifted(("hold", "clk_core", "cor_valid", "rise"), -0.004))
    assert result.returncode == 0


@pytest.mark.parametrize("shift, passes", [(0.025, True), (-0.029, True), (0.031, False)])
def test_clock_to_output_allows_one_percent(tmp_path, shift, passes):
    result = judge(tmp_path, shifted(("clock_to_output", "clk_core", "cor_ready", "rise"), shift))
    assert (result.returncode == 0) == passes


def test_missing_arc_fails(tmp_path):
    figures = dict(FIGURES)
    del figures[("clock_tree", "clk_fmt", "clk_fmt", "min_fall")]
    result = judge(tmp_path, figures)
    assert result.returncode == 1
    assert "no arc in the model" in result.stdout


def test_extra_model_arc_fails(tmp_path):
    figures = dict(FIGURES)
    figures[("setup", "clk_fmt", "fmt_ready", "rise")] = 2.2
    result = judge(tmp_path, figures)
    assert result.returncode == 1
    assert "no flat path" in result.stdout


def test_unparsed_line_fails(tmp_path):
    result = judge(tmp_path, FIGURES, extra=["setup clk_core cor_valid"])
    assert result.returncode == 1
    assert "can't parse" in result.stdout


def test_missing_class_fails(tmp_path):
    figures = {key: value for key, value in FIGURES.items() if key[0] != "hold"}
    result = judge(tmp_path, figures, flat_figures=figures)
    assert result.returncode == 1
    assert "has no hold figure" in result.stdout


def test_missing_table_fails(tmp_path):
    flat = write_table(tmp_path / "flat_slow.txt", "flat", FIGURES)
    result = subprocess.run([sys.executable, str(JUDGE), "judge", str(flat), str(tmp_path / "none.txt")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "can't be read" in result.stdout


def test_expected_failure_must_be_the_only_one(tmp_path):
    key = ("setup", "clk_core", "cor_valid", "rise")
    expected = "--expect-failure=setup:clk_core:cor_valid:rise"
    assert judge(tmp_path, shifted(key, 0.1), expected).returncode == 0
    assert judge(tmp_path, FIGURES, expected).returncode == 1
    figures = shifted(key, 0.1)
    figures[("hold", "clk_core", "cor_valid", "rise")] += 0.1
    assert judge(tmp_path, figures, expected).returncode == 1


def test_alter_shifts_one_table(tmp_path):
    model = tmp_path / "block.lib"
    model.write_text("""library (block_slow) {
  cell ("block") {
    pin("cor_valid") {
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("1.31703");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.21373");
        }
        fall_constraint(scalar) {
          values("-0.47393");
        }
      }
    }
  }
}
""")
    altered = tmp_path / "altered.lib"
    command = [sys.executable, str(JUDGE), "alter", str(model), str(altered), "--pin", "cor_valid",
               "--timing-type", "setup_rising", "--table", "rise_constraint", "--add", "0.1"]
    assert subprocess.run(command, capture_output=True, text=True, timeout=60).returncode == 0
    before = model.read_text().splitlines()
    after = altered.read_text().splitlines()
    changed = [(old, new) for old, new in zip(before, after) if old != new]
    assert changed == [('          values("-0.21373");', '          values("-0.11373");')]
    command[command.index("rise_constraint")] = "cell_rise"
    assert subprocess.run(command, capture_output=True, text=True, timeout=60).returncode == 1


def margins(tmp_path, derated_figures):
    derated = write_table(tmp_path / "derated_slow.txt", "derated", derated_figures)
    model = write_table(tmp_path / "model_slow.txt", "model", FIGURES)
    output = tmp_path / "margins.txt"
    result = subprocess.run([sys.executable, str(JUDGE), "margins", str(output), str(derated), str(model)],
                            capture_output=True, text=True, timeout=60)
    print(result.stdout)
    return result, output


def test_margins_report_the_worst_pin_of_each_class(tmp_path):
    derated = {key: value * 1.05 for key, value in FIGURES.items()}
    result, output = margins(tmp_path, derated)
    assert result.returncode == 0
    lines = output.read_text().splitlines()
    assert lines[1].startswith("slow setup ")
    assert "slow clock_to_output 0.15000 clk_core cor_ready rise" in lines


def test_margins_fail_on_different_arcs(tmp_path):
    derated = dict(FIGURES)
    del derated[("hold", "clk_fmt", "fmt_ready", "fall")]
    result, output = margins(tmp_path, derated)
    assert result.returncode == 1
    assert "hold different arcs" in result.stdout
    assert not output.exists()
