import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "driver_study.py"


def clock_pin(name, low, high):
    arcs = "".join(
        f"""
      timing() {{
        timing_sense : positive_unate;
        timing_type : {kind}_clock_tree_path;
        cell_rise(scalar) {{
          values("{value}");
        }}
        cell_fall(scalar) {{
          values("{value + 5}");
        }}
      }}"""
        for kind, value in (("min", low), ("max", high)))
    return f'    pin("{name}") {{\n      direction : input;\n      clock : true;{arcs}\n    }}\n'


def model(path, pins):
    path.parent.mkdir(parents=True, exist_ok=True)
    body = "".join(clock_pin(*pin) for pin in pins)
    path.write_text(f'library(x) {{\n  cell(vbp) {{\n    pin("fetch_valid") {{\n    }}\n{body}  }}\n}}\n')


def run(build):
    return subprocess.run([sys.executable, str(SCRIPT), str(build), "--corners", "SS"], capture_output=True, text=True)


def test_difference_of_each_clock_is_listed(tmp_path):
    model(tmp_path / "views" / "vbp_SS.lib", [("clk_core", 229.0, 272.1), ("hclk", 121.6, 135.1)])
    model(tmp_path / "driver_study" / "vbp_SS.lib", [("clk_core", 227.3, 269.5), ("hclk", 119.5, 132.1)])
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    rows = [line.split() for line in result.stdout.splitlines()[2:]]
    assert [row[:2] for row in rows] == [["SS", "clk_core"], ["SS", "hclk"]]
    assert rows[0][-2:] == ["1.7", "2.6"]


def test_missing_clock_pin_fails(tmp_path):
    model(tmp_path / "views" / "vbp_SS.lib", [("clk_core", 229.0, 272.1)])
    model(tmp_path / "driver_study" / "vbp_SS.lib", [("clk_core", 227.3, 269.5), ("hclk", 119.5, 132.1)])
    result = run(tmp_path)
    assert result.returncode == 1
    assert "has no clock pin hclk" in result.stdout


def test_longer_insertion_without_driver_fails(tmp_path):
    model(tmp_path / "views" / "vbp_SS.lib", [("clk_core", 229.0, 272.1), ("hclk", 121.6, 135.1)])
    model(tmp_path / "driver_study" / "vbp_SS.lib", [("clk_core", 227.3, 280.0), ("hclk", 119.5, 132.1)])
    result = run(tmp_path)
    assert result.returncode == 1
    assert "longer insertion" in result.stdout


def test_missing_model_fails(tmp_path):
    model(tmp_path / "views" / "vbp_SS.lib", [("clk_core", 229.0, 272.1), ("hclk", 121.6, 135.1)])
    result = run(tmp_path)
    assert result.returncode == 1
    assert "is missing" in result.stdout
