# Power breakdown report on a made-up block

import os
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[1] / "scripts" / "power_report.py"

# A three-level clk_core tree with one gate and one SRAM, a clk_fmt register
# on its port, a little logic, repair buffers and a fill cell
INSTANCES = [
    ("clock_root", "sg13g2_buf_16", "clock_root_net", 1.0e-3),
    ("clock_tap_a", "sg13g2_buf_8", "tap_a_net", 2.0e-4),
    ("clock_tap_b", "sg13g2_buf_8", "tap_b_net", 3.0e-4),
    ("clkbuf_leaf_a", "sg13g2_buf_2", "leaf_a_net", 5.0e-5),
    ("clkbuf_leaf_b", "sg13g2_buf_2", "leaf_b_net", 6.0e-5),
    ("u_engine.u_gate.u_cell", "sg13g2_slgcp_1", "gated_net", 1.0e-5),
    ("clkbuf_gated", "sg13g2_buf_4", "gated_leaf_net", 7.0e-5),
    ("u_engine.a_reg", "sg13g2_sdfrbp_1", "a_q", 1.0e-4),
    ("u_engine.b_reg", "sg13g2_sdfrbp_1", "b_q", 1.1e-4),
    ("u_engine.d_reg", "sg13g2_sdfrbp_1", "d_q", 1.2e-4),
    ("u_engine.e_reg", "sg13g2_sdfrbp_1", "e_q", 1.3e-4),
    ("u_crossbar.c_reg", "sg13g2_sdfrbp_1", "c_q", 1.4e-4),
    ("u_fifo.f_reg", "sg13g2_sdfrbp_1", "f_q", 1.5e-4),
    ("u_crossbar.g_bank[0].u_bank.u_ram", "RM_IHPSG13_1P_256x64_c2_bm_bist", "dout_0", 2.0e-3),
    ("_10_", "sg13g2_nand2_1", "n10", 1.0e-6),
    ("place5", "sg13g2_buf_1", "p5", 2.0e-6),
    ("hold7", "sg13g2_dlygate4sd3_1", "h7", 3.0e-6),
    ("mystery_buffer9", "sg13g2_buf_2", "m9", 4.0e-6),
    ("fill1", "sg13g2_fill_1", "-", 0.0),
]

NETS = [
    ("clk_core", "port:clk_core", "clock_root/A", 1),
    ("clock_root_net", "clock_root/X", "clock_tap_a/A clock_tap_b/A", 1),
    ("tap_a_net", "clock_tap_a/X", "clkbuf_leaf_a/A u_engine.u_gate.u_cell/CLK", 1),
    ("tap_b_net", "clock_tap_b/X", "clkbuf_leaf_b/A u_crossbar.g_bank[0].u_bank.u_ram/A_CLK", 1),
    ("leaf_a_net", "clkbuf_leaf_a/X", "u_engine.a_reg/CLK u_engine.b_reg/CLK", 1),
    ("leaf_b_net", "clkbuf_leaf_b/X", "u_crossbar.c_reg/CLK", 1),
    ("gated_net", "u_engine.u_gate.u_cell/GCLK", "clkbuf_gated/A", 1),
    ("gated_leaf_net", "clkbuf_gated/X", "u_engine.d_reg/CLK u_engine.e_reg/CLK", 1),
    ("clk_fmt", "port:clk_fmt", "u_fifo.f_reg/CLK", 1),
    ("a_q", "u_engine.a_reg/Q", "_10_/A", 0),
    ("b_q", "u_engine.b_reg/Q", "_10_/B", 0),
    ("n10", "_10_/Y", "place5/A", 0),
    ("p5", "place5/X", "u_engine.d_reg/D hold7/A", 0),
    ("h7", "hold7/X", "u_engine.e_reg/D", 0),
    ("dout_0", "u_crossbar.g_bank[0].u_bank.u_ram/A_DOUT[0]", "u_crossbar.c_reg/D", 0),
    ("c_q", "u_crossbar.c_reg/Q", "mystery_buffer9/A", 0),
    ("m9", "mystery_buffer9/X", "u_fifo.f_reg/D", 0),
    ("d_q", "u_engine.d_reg/Q", "u_engine.u_gate.u_cell/GATE", 0),
    ("e_q", "u_engine.e_reg/Q", "port:data_out", 0),
    ("f_q", "u_fifo.f_reg/Q", "-", 0),
]

ACTIVITY = [
    'set "::so::activity(clk_core)" {2.66664e+08 0.5}',
    'set "::so::activity(clk_fmt)" {2e+08 0.5}',
    'set "::so::activity(u_engine.u_gate.u_cell.GATE)" {1e+07 0.25}',
    'set "::so::activity(u_engine.u_gate.u_cell.GCLK)" {6.6666e+07 0.125}',
    'set "::so::activity(u_crossbar.g_bank\\[0\\].u_bank.u_ram.A_MEN)" {1e+07 0.5}',
    'set "::so::activity(u_crossbar.g_bank\\[0\\].u_bank.u_ram.A_WEN)" {1e+07 0.2}',
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {",
    "    foreach object $objects {",
    '        set name [string map {\\\\ {} / .} [get_full_name $object]]',
    "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "    }",
    "}",
]

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def write_inputs(tmp_path, power_header=POWER_HEADER, activity=ACTIVITY, instances=INSTANCES):
    rows = ["\t".join(power_header)]
    for name, master, _, total in instances:
        values = {"instance": name, "cell": master, "internal_w": repr(total * 0.6),
                  "switching_w": repr(total * 0.4), "leakage_w": "0.0", "total_w": repr(total)}
        rows.append("\t".join(values[column] for column in power_header))
    (tmp_path / "instances.tsv").write_text("\n".join(rows) + "\n")
    dump = ["instance\tname\tmaster\tx_um\ty_um\toutputs", "net\tname\tdriver\tloads\twire_um\twire\tload_ff\tclock"]
    for index, (name, master, output, _) in enumerate(instances):
        dump.append(f"instance\t{name}\t{master}\t{10.0 * index:.3f}\t5.000\t{output}")
    for index, (name, driver, loads, clock) in enumerate(NETS):
        dump.append(f"net\t{name}\t{driver}\t{loads}\t{20.0 + index:.3f}\trouted\t{2.0 + index:.4f}\t{clock}")
    (tmp_path / "dump.tsv").write_text("\n".join(dump) + "\n")
    (tmp_path / "activity.tcl").write_text("\n".join(activity) + "\n")


def run(tmp_path):
    environment = dict(os.environ, POWER_INSTANCES=str(tmp_path / "instances.tsv"),
                       POWER_DUMP=str(tmp_path / "dump.tsv"), POWER_ACTIVITY=str(tmp_path / "activity.tcl"),
                       POWER_REPORT=str(tmp_path / "report.txt"))
    return subprocess.run([sys.executable, str(SCRIPT)], capture_output=True, text=True, timeout=120,
                          env=environment)


def section(report, title):
    lines = report.splitlines()
    start = next(index for index, line in enumerate(lines) if line.startswith(title))
    end = next((index for index in range(start + 1, len(lines)) if not lines[index].strip()), len(lines))
    return lines[start:end]


def test_report_is_made(tmp_path):
    write_inputs(tmp_path)
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    report = (tmp_path / "report.txt").read_text()
    assert report.startswith("Generated by scripts/power_report.py from ")
    assert "Check units: 4.450 mW against 4.450 mW, equal" in report
    assert "Total: 4.450 mW over the units, the sum of total_w is 4.450 mW" in report


def test_clock_tree_level_sums(tmp_path):
    write_inputs(tmp_path)
    assert run(tmp_path).returncode == 0
    rows = section((tmp_path / "report.txt").read_text(), "  clk_core, ")[2:]
    power = {row.split()[0]: row.split()[-2] for row in rows}
    assert power == {"port": "0.000", "1": "1.000", "2": "0.500", "3": "0.110"}, rows
    assert rows[2].split()[-1] == "buf_8:2"
    gated = section((tmp_path / "report.txt").read_text(), "Gated branches")[3:5]
    assert [row.split()[-2] for row in gated] == ["0.010", "0.070"], gated


def test_gate_and_sram_figures(tmp_path):
    write_inputs(tmp_path)
    assert run(tmp_path).returncode == 0
    report = (tmp_path / "report.txt").read_text()
    gate = next(line for line in report.splitlines() if line.startswith("  u_engine.u_gate.u_cell"))
    assert gate.split()[1:] == ["clk_core", "0.250", "0.250", "2", "1", "0.250", "0.070", "0.010", "0.320"]
    sram = next(line for line in report.splitlines() if line.startswith("  u_crossbar.g_bank[0].u_bank.u_ram"))
    assert sram.split()[1:7] == ["u_crossbar", "0.500", "0.200", "0.300", "1.000", "2.000"]
    assert "  clk_core        3 registers     0.350 mW" in report


def test_unknown_prefix_is_listed(tmp_path):
    write_inputs(tmp_path)
    assert run(tmp_path).returncode == 0
    report = (tmp_path / "report.txt").read_text()
    assert any(line.split()[:3] == ["unknown", "mystery_bufferN", "1"] for line in report.splitlines())
    causes = section(report, "Buffers and delay cells")
    unknown = next(line for line in causes if line.split()[0] == "unknown")
    assert unknown.split()[1:3] == ["1", "0.004"]
    assert next(line for line in causes if line.split()[0] == "all").split()[1:3] == ["3", "0.009"]


def test_missing_column_fails(tmp_path):
    write_inputs(tmp_path, power_header=[column for column in POWER_HEADER if column != "leakage_w"])
    result = run(tmp_path)
    assert result.returncode == 1
    assert "power report: FAIL" in result.stdout and "has no column leakage_w" in result.stdout
    assert not (tmp_path / "report.txt").exists()


def test_unparsed_activity_line_fails(tmp_path):
    write_inputs(tmp_path, activity=ACTIVITY[:3] + ["set ::so::activity(u_engine.a_reg.Q) 0.5"] + ACTIVITY[3:])
    result = run(tmp_path)
    assert result.returncode == 1
    assert "activity.tcl line 4 not understood" in result.stdout
    assert not (tmp_path / "report.txt").exists()


def test_missing_activity_pin_fails(tmp_path):
    write_inputs(tmp_path, activity=[line for line in ACTIVITY if "A_WEN" not in line])
    result = run(tmp_path)
    assert result.returncode == 1
    assert "no entry for u_crossbar.g_bank[0].u_bank.u_ram.A_WEN" in result.stdout


def test_layout_without_power_fails(tmp_path):
    write_inputs(tmp_path)
    rows = (tmp_path / "instances.tsv").read_text().splitlines()
    (tmp_path / "instances.tsv").write_text("\n".join(row for row in rows if not row.startswith("hold7")) + "\n")
    result = run(tmp_path)
    assert result.returncode == 1
    assert "the power table and the layout disagree" in result.stdout


def test_sections_that_do_not_add_up_fail(tmp_path, monkeypatch, capsys):
    sys.path.insert(0, str(SCRIPT.parent))
    import power_report

    # Move one cell to a unit that the table does not list
    assign_units = power_report.assign_units

    def losing_units(*arguments):
        units, named = assign_units(*arguments)
        units["hold7"] = "lost"
        return units, named

    monkeypatch.setattr(power_report, "assign_units", losing_units)
    write_inputs(tmp_path)
    monkeypatch.setenv("POWER_INSTANCES", str(tmp_path / "instances.tsv"))
    monkeypatch.setenv("POWER_DUMP", str(tmp_path / "dump.tsv"))
    monkeypatch.setenv("POWER_ACTIVITY", str(tmp_path / "activity.tcl"))
    monkeypatch.setenv("POWER_REPORT", str(tmp_path / "report.txt"))
    assert power_report.main() == 1
    output = capsys.readouterr().out
    assert "power report: FAIL units add up to" in output
    assert not (tmp_path / "report.txt").exists()
